# A pass-2 RAM turned on its side
set ram [[ord::get_db_block] findInst u_agg2.u_ram0.u_macro]
$ram setPlacementStatus PLACED
$ram setOrient R90
$ram setPlacementStatus FIRM

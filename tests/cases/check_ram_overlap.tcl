# The pass-1 pair moved together until its RAMs overlap
set ram [[ord::get_db_block] findInst u_agg1.u_ram1.u_macro]
set other [[ord::get_db_block] findInst u_agg1.u_ram0.u_macro]
$ram setPlacementStatus PLACED
$ram setLocation [expr {[[$other getBBox] xMax] - 2160}] [lindex [$ram getLocation] 1]
$ram setPlacementStatus FIRM

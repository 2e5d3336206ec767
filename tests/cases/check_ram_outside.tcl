# The south-east RAM pushed past the east edge of the core
set ram [[ord::get_db_block] findInst u_agg2.u_ram1.u_macro]
$ram setPlacementStatus PLACED
lassign [$ram getLocation] x y
$ram setLocation [expr {$x + 5400}] $y
$ram setPlacementStatus FIRM

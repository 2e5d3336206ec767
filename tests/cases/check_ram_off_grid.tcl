# A line-buffer RAM moved up by 10 nm, off the M4 tracks
set ram [[ord::get_db_block] findInst u_lb.u_ram1.u_macro]
$ram setPlacementStatus PLACED
lassign [$ram getLocation] x y
$ram setLocation $x [expr {$y + 10}]
$ram setPlacementStatus FIRM

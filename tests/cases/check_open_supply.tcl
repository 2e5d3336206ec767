# One RAM and one register cut off from VDD
[[[ord::get_db_block] findInst u_lb.u_ram0.u_macro] findITerm VDD] disconnect
[[[ord::get_db_block] findInst u_rst.stage2\$_DFF_P_] findITerm VDD] disconnect

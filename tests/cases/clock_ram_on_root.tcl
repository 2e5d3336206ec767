# A line-buffer RAM clocked straight from the clock port, ahead of the tree
set pin [[[ord::get_db_block] findInst u_lb.u_ram1.u_macro] findITerm clk]
$pin disconnect
$pin connect [[[ord::get_db_block] findBTerm core_clk] getNet]

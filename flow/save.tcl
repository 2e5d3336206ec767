# Save the stage as database, DEF and netlist

write_db $stage_output/dnr.odb
write_def $stage_output/dnr.def
write_verilog $stage_output/dnr.v

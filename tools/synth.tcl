# Synthesis of dnr with gatesyn, run as: gatesyn tools/synth.tcl OUT_DIR
# The make include passes the sources, constraints and Vt list in the environment.

set out [lindex $argv 0]
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries at the slow corner
# The SRAM view is read last because the first file sets the units (ps, fF).
foreach vt $::env(SYNTH_VT) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}
read_liberty $libs/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Cells
# DFFHQx4 has no scan twin and the scan swap only knows DFFHQN to SDFH, so
# every flop must come out as DFFHQN. The thin xp cells are allowed: the
# platform leaves them out, but with them the block routed without a
# violation and lost a tenth of its cell area.
set_dont_use {*x1p*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# Registers keep their names and polarity for the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top dnr -include rtl {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock has margin after layout, so area counts first
synthesize -goal area -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt
report_estimate > $out/estimate.rpt
write_netlist $out/dnr.v

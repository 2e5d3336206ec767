# Synthesis of dnr with each module kept, for the breakdown by unit, run as:
# gatesyn tools/synth_units.tcl OUT_DIR. Same libraries, cells and register
# rules as tools/synth.tcl.

set out [lindex $argv 0]
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries at the slow corner, SRAM view last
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
set_dont_use {*x1p*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# Registers as in the flat run
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module stays, but logic is optimized across the borders as in the
# flat run and only then grouped into modules, so the totals match it.
set_keep_hierarchy -all -across

read_rtl -top dnr -include rtl {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -goal area

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_cell_usage -flat > $out/cell_usage_flat.rpt
write_netlist $out/dnr.v

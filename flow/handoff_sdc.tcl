# Constraints of one mode for the hand-off, written from the final layout
# with every port budget as a number

# Database and extracted wires come before the constraints, because the
# budgets count from the clock at one register, chosen by its latency over
# both corners. Scan enable keeps its case analysis here.
set ::clock_tree_built 1
source flow/settings.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
}
read_db $::env(STAGE_INPUT)
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
set source_sdc $::env(MODE_SDC)

# Clock gates in shift mode
# A plain OpenSTA timer passes no clock through a clock gate whose test
# enable is held at 1, so in shift mode the registers behind the gates have
# no clock there, while this tool clocks them. Their budgets would then count
# from a register that the parent's timer cannot see. The gates' clock arcs
# are disabled while the constraints are read, so the reference register is
# one on an ungated branch, and enabled again before writing.
set file [open $source_sdc]
set gates_held [regexp -line {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]} [read $file]]
close $file
set gates [get_lib_cells -quiet */ICG*]
if {$gates_held} { set_disable_timing -from CLK -to GCLK $gates }
read_sdc $source_sdc
if {$gates_held} { unset_disable_timing -from CLK -to GCLK $gates }

# Written constraints
# The driving cell is written with the slow corner's library name, which a
# fast-corner session does not have, so the name is dropped and the cell is
# found in whichever library is loaded.
set mode [string map {dnr_ ""} [file rootname [file tail $source_sdc]]]
set written $::env(STAGE_OUTPUT)/written.sdc
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
regsub -all -- {-library \S+ } $text {} text

set file [open $::env(STAGE_OUTPUT)/dnr_$mode.sdc w]
puts $file "# Written from $source_sdc on $::env(STAGE_INPUT) and $::env(SPEF) by flow/handoff_sdc.tcl"
puts -nonewline $file $text
close $file

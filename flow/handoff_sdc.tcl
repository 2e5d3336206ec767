# Constraints of one mode for the hand-off, written from the final layout
# with every port budget as a number

# Database and extracted wires come before the constraints, because the
# budgets count from the clock at one register, chosen by its latency over
# both corners. The written file holds scan_en as the source does: low by
# case analysis in function mode, free and timed in shift mode.
set ::clock_tree_built 1
source flow/settings.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
}
read_db $::env(STAGE_INPUT)
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
set source_sdc $::env(MODE_SDC)

read_sdc $source_sdc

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

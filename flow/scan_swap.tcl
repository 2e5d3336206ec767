# Scan flops: every register but the reset synchronizer becomes an SDFH of
# the same size and Vt, with its scan enable on scan_en

source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The platform has no swap between masters of unlike pins, so each flop is
# rebuilt under its own name with its connections, place and status.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $scan_master_pattern [[$inst getMaster] getName] -> drive vt]} continue
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr swapped
}
global_connect

# The synchronizer must stay out of the chains, so a netlist in which its
# flops are not found by name stops here.
if {[llength $kept] != [llength $scan_exclude]} {
    error "synchronizer flops not found: $scan_exclude matched {$kept}"
}
puts "scan swap: $swapped flops, left out: $kept"

source flow/save.tcl

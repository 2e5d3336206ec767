# Scan stitch by place: equal chains in west-to-east strips, each running
# south on the west half of its strip and back north on the east half

source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Scan flops and their centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $scan_chains} { error "only $count scan flops for $scan_chains chains" }
set flops [lsort -integer -index 1 $flops]

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# A net left without loads loses its driver too, and the tie cells and
# buffers behind it in turn.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
        error "[$driver getName] drives a scan output with logic, not a constant"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_unloaded $input }
}

# The chain order is written out for the shift simulation. SDFH has only QN,
# so each flop takes the inverse of the one before it: a flop at an odd
# position, counted from 0, holds the inverse of the bit that entered.
set order [open $stage_output/scan_chains.txt w]
puts $order "# chain position flop inverted"
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $scan_chains}]
    set strip [lrange $flops $first [expr {$last - 1}]]
    set first $last
    set half [expr {[llength $strip] / 2}]
    set south [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set north [lsort -integer -index 2 [lrange $strip $half end]]

    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach entry [concat $south $north] {
        set inst [lindex $entry 0]
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $previous
        set previous [pin_net $inst QN]
        puts $order "$chain $position [$inst getName] [expr {$position % 2}]"
        incr position
    }

    # The end cell restores the polarity of scan_in at scan_out. The RTL
    # ties scan_out low, often on a net shared with other constants, so each
    # port gets a net of its own.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        if {[$tied getName] eq [$port getName]} { $tied rename "[$port getName]_tied" }
        remove_unloaded $tied
    }
    set port_net [odb::dbNet_create $block [$port getName]]
    $port connect $port_net
    set end_master [$db findMaster [lindex $scan_end_cells [expr {$position % 2}]]]
    set end_cell [odb::dbInst_create $block $end_master "scan_end_$chain"]
    [$end_cell findITerm A] connect $previous
    [$end_cell findITerm Y] connect $port_net
    $end_cell setLocation {*}[[lindex $north end 0] getLocation]
    $end_cell setPlacementStatus PLACED
    puts "chain $chain: $position flops"
}
close $order
global_connect

# Scan pins move over the ends of their chains
source flow/pins.tcl
detailed_placement

source flow/save.tcl

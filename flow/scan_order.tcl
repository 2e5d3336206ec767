# Scan order by clock leaf, sourced by the clock tree stage once the tree
# is built
#
# Hold on a shift path fails wherever two neighbours in a chain hang on
# different leaves of the tree, and repair then pads the path with buffers.
# Each chain keeps its flops and its length, so its end cell and the chain
# lengths stay valid, but the flops are regrouped so that those on one leaf
# follow each other.

set block [ord::get_db_block]

# Repair at placement treats SI like any load, so a chain may run through
# the buffers and inverters of a functional net, clock inverters included. The next stop from a net is
# found through them: the SI pins and chain end pins that an even number of
# inversions reach.
proc next_stops {net} {
    set stops {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inverted
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || [string match scan_end_* [$inst getName]]} {
                if {!$inverted} { lappend stops $iterm }
            } elseif {[regexp {^(BUF|INV|CKINV)} $cell kind]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$kind ne "BUF" ? !$inverted : $inverted}]]
                    }
                }
            }
        }
    }
    return $stops
}

# Buffers and inverters that drive nothing once the chain is rewired
proc remove_unloaded {inst} {
    set block [ord::get_db_block]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} return
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} return
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        } elseif {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    if {$input eq "" || $input eq "NULL"} return
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} { remove_unloaded [$iterm getInst] }
    }
}

set order_file [open $stage_output/scan_chains.txt w]
puts $order_file "# chain position flop inverted"
set reordered 0
set hops_before 0
set hops_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end_cell [$block findInst "scan_end_$chain"]
    set end_pin [$end_cell findITerm A]

    # Walk the chain as stitched
    set flops {}
    set net $start
    set whole 0
    while {[llength $flops] <= 100000} {
        set stops [next_stops $net]
        if {[llength $stops] != 1} break
        set stop [lindex $stops 0]
        if {[$stop getInst] eq $end_cell} {
            set whole 1
            break
        }
        lappend flops [$stop getInst]
        set net [[[$stop getInst] findITerm QN] getNet]
    }
    if {!$whole} {
        puts "chain $chain: broken after [llength $flops] flops, order kept"
        continue
    }

    # Group by leaf net, the leaves in the order in which the chain meets them
    set leaves {}
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict lappend leaves $leaf $flop
    }
    set previous_leaf ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$leaf ne $previous_leaf} { incr hops_before }
        set previous_leaf $leaf
    }
    set ordered {}
    dict for {leaf members} $leaves {
        lappend ordered {*}$members
        incr hops_after
    }

    # Wire the new order straight from QN to SI, and drop the buffers that
    # served only the old order
    set dropped {}
    set previous $start
    set position 0
    foreach flop [concat $ordered [list $end_cell]] {
        set pin [expr {$flop eq $end_cell ? $end_pin : [$flop findITerm SI]}]
        set old_net [$pin getNet]
        $pin disconnect
        $pin connect $previous
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} { lappend dropped [[$iterm getInst] getName] }
        }
        if {$flop eq $end_cell} break
        set previous [[$flop findITerm QN] getNet]
        puts $order_file "$chain $position [$flop getName] [expr {$position % 2}]"
        incr position
    }
    foreach name $dropped {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { remove_unloaded $inst }
    }
    incr reordered
}
close $order_file
puts "scan order by leaf: $reordered chains, changes of leaf along the chains $hops_before before, $hops_after after"

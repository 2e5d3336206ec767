# Endpoint slack by unit, and the worst setup paths by class, on the sign-off
# run's parasitics at one corner (REPORT_CORNER), for a speed grade's limits

source scripts/signoff_session.tcl

set report [open $stage_output/slack_classes_$report_corner.txt w]
proc say {line} { global report; puts $report $line; puts $line }

# Every endpoint within 100 ps, worst path to each
set path_ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max 100 -sort_by_slack]
if {[llength $path_ends] == 0} { error "no setup endpoint within 100 ps" }

# Class of a path: RAM, port and register-file paths by their ends, then
# clock skew where the capture clock comes 20 ps or more before the launch
# clock once the common part of the tree is credited, and logic depth for
# the rest. Without that credit every path in the block reads about 40 ps
# of skew, which is the 5% derate on the shared 300 ps of insertion delay.
proc class_of {from to skew} {
    if {[string match RAM* $from] || [string match RAM* $to]} { return "RAM" }
    if {$from eq "port" || $to eq "port"} { return "port" }
    if {$from eq "register file" || $to eq "register file"} { return "register file" }
    if {$skew ne "--" && $skew <= -20.0} { return "clock skew" }
    return "logic depth"
}

# Register group of a pin: the instance without its bit index and cell suffix
proc group_of {pin_name} {
    set instance [lindex [split $pin_name /] 0]
    regsub {\$_[A-Z_]+_$} $instance {} instance
    regsub {\[[0-9]+\]$} $instance {} instance
    return $instance
}

set bins {-1e9 -40 -30 -20 -10 0 10 20 30 40 50 60 70 80 90}
array set histogram {}
array set units {}
array set classes {}
set rows {}
foreach path_end $path_ends {
    lassign [describe $path_end max] start end slack depth cell wire skew from to crpr
    set skew [expr {$skew eq "--" ? "--" : [format %.1f [expr {$skew + $crpr}]]}]
    set class [class_of $from $to $skew]
    lappend rows [list $start $end $slack $depth $cell $wire $skew $from $to $class]
    set bin 0
    for {set index 1} {$index < [llength $bins]} {incr index} {
        if {$slack >= [lindex $bins $index]} { set bin $index }
    }
    incr histogram($to,$bin)
    incr units($to)
    lappend classes($class) [list $slack $depth $skew [group_of $start] [group_of $end]]
}

say "setup endpoints within 100 ps at $report_corner: [llength $rows], worst [lindex $rows 0 2] ps"
say "\nendpoints by unit and slack (ps), each column from its bound up to the next"
set header [format "%-20s" unit]
foreach bound [lrange $bins 1 end] { append header [format " %5s" [expr {int($bound)}]] }
say "[format "%-20s %5s" unit "<-40"][string range $header 20 end]    all"
foreach unit [lsort [array names units]] {
    set line [format "%-20s" $unit]
    for {set index 0} {$index < [llength $bins]} {incr index} {
        set count [expr {[info exists histogram($unit,$index)] ? $histogram($unit,$index) : 0}]
        append line [format " %5s" [expr {$count ? $count : "."}]]
    }
    say "$line [format %6d $units($unit)]"
}

# Classes over the worst paths
set worst_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 300}]
set worst [lrange $rows 0 [expr {$worst_count - 1}]]
say "\nthe worst [llength $worst] endpoints by class"
say "(skew is capture minus launch clock latency with the reconvergence credit)"
say [format "%-14s %6s %8s %8s %12s %12s" class paths worst median "median depth" "median skew"]
foreach class {"clock skew" "logic depth" "RAM" "port" "register file"} {
    set members [lsearch -all -inline -index 9 $worst $class]
    if {[llength $members] == 0} {
        say [format "%-14s %6d" $class 0]
        continue
    }
    set slacks [lsort -real [lmap row $members { lindex $row 2 }]]
    set depths [lsort -integer [lmap row $members { lindex $row 3 }]]
    set skews [lsort -real [lmap row $members { expr {[lindex $row 6] eq "--" ? 0.0 : [lindex $row 6]} }]]
    set middle [expr {[llength $members] / 2}]
    say [format "%-14s %6d %8.1f %8.1f %12d %12.1f" $class [llength $members] [lindex $slacks 0] \
        [lindex $slacks $middle] [lindex $depths $middle] [lindex $skews $middle]]
}

# Register groups at the ends of the worst paths
say "\nregister groups at the ends of the worst [llength $worst] endpoints"
array set ends {}
foreach row $worst { lappend ends([group_of [lindex $row 1]]) [lindex $row 2] }
set groups [lsort -real -index 1 [lmap name [array names ends] { list $name [lindex [lsort -real $ends($name)] 0] [llength $ends($name)] }]]
foreach entry [lrange $groups 0 19] {
    lassign $entry name slack count
    say [format "%-60s %5d paths, worst %7.1f" $name $count $slack]
}

# RAM, port and register-file paths beyond the window, found by their ends
set rams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
set rf_registers [get_cells -quiet -filter "is_sequential" {u_core.u_rf.*}]
foreach {class side objects} [list \
    "RAM" -from [get_cells $rams] "RAM" -to [get_cells $rams] \
    "port" -from [all_inputs] "port" -to [all_outputs] \
    "register file" -from $rf_registers "register file" -to $rf_registers] {
    if {[llength $objects] == 0} { error "no objects for the $class paths" }
    set path_end [lindex [find_timing_paths -path_delay max $side $objects] 0]
    if {$path_end eq ""} { error "no $class path $side its objects" }
    lassign [describe $path_end max] start end slack depth cell wire skew from to crpr
    if {$slack <= 100} continue
    set skew [expr {$skew eq "--" ? "--" : [format %.1f [expr {$skew + $crpr}]]}]
    lappend rows [list $start $end $slack $depth $cell $wire $skew $from $to $class]
}

# The worst paths of each class
foreach class {"clock skew" "logic depth" "RAM" "port" "register file"} {
    set members [lrange [lsort -real -index 2 [lsearch -all -inline -index 9 $rows $class]] 0 4]
    say "\nworst paths, $class"
    say [format "%-46s %-46s %8s %5s %7s %7s %7s  %s" start end slack depth cell wire skew units]
    foreach row $members {
        lassign $row start end slack depth cell wire skew from to
        say [format "%-46s %-46s %8s %5d %7s %7s %7s  %s -> %s" $start $end $slack $depth $cell $wire $skew $from $to]
    }
}

# Clock arrival spread under each clock gate
# Each register is traced up its clock net through buffers to the gate or
# the port that drives its branch, and the spread of late arrivals at the
# registers of each branch is given for the gates of the lanes and the
# widest others.
proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return port }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
            return [[$driver getInst] getName]
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    error "clock of [$inst getName] traced through 32 buffers"
}
array set arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    lappend arrivals([branch_of $inst]) [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}
set branches {}
foreach branch [array names arrivals] {
    set sorted [lsort -real $arrivals($branch)]
    lappend branches [list $branch [llength $sorted] [lindex $sorted 0] [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
say "\nlate clock arrival at the registers of each gated branch, $report_corner (ps)"
say [format "%-58s %6s %8s %8s %7s" branch registers earliest latest spread]
foreach entry [lsort -real -decreasing -index 4 $branches] {
    lassign $entry branch count earliest latest spread
    if {![string match *gen_lane* $branch] && $count < 200} continue
    say [format "%-58s %6d %8.1f %8.1f %7.1f" $branch $count $earliest $latest $spread]
}
close $report

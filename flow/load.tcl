# Open the design of the previous stage, with its libraries and constraints

source flow/settings.tcl

# Hooks of the tool in use, if the make include names a file of them
proc run_hook {name args} {
    if {[llength [info procs ::hook_$name]]} { ::hook_$name {*}$args }
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} { source $::env(LAYOUT_HOOKS) }
set stage_input $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)
file mkdir $stage_output

# Libraries
# Stages from the clock tree on set timing_corners to both corners before
# they source this file, for hold at the fast one, and a timing view to the
# one corner it is written for.
if {![info exists timing_corners]} { set timing_corners slow }
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib [set ${timing_corners}_libs] { read_liberty $lib }
}
if {[file extension $stage_input] eq ".v"} {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $sram_lef
    read_verilog $stage_input
    link_design dnr
} else {
    read_db $stage_input
}

# Constraints
# A name that matches nothing is only a warning in the timer, so the read is
# captured and such a warning stops the stage. STAGE_SDC replaces the
# function-mode file, for the bad cases of the checks.
if {[info exists ::env(STAGE_SDC)] && $::env(STAGE_SDC) ne ""} { set sdc $::env(STAGE_SDC) }
proc read_constraints {} {
    global sdc
    with_output_to_variable sdc_log { read_sdc $sdc }
    puts $sdc_log
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found} $sdc_log found]} {
        error "constraint matches nothing: $found"
    }

    # Scan enable is left free in layout, so that shift paths also get hold
    # repair, and its own paths are timed at the function period, which is
    # tighter than their shift budget. Sign-off holds it low in mode func
    # and times it in mode shift.
    unset_case_analysis [get_ports scan_en]
}
read_constraints

# Place a cell inside the core next to a port's pin, for the buffers at the
# pins
proc place_at_pin {inst bterm} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    place_inst -name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Extraction rules, scaled by layer to agree with the sign-off's extraction
set stage_rules $stage_output/extraction.rules
exec python3 scripts/scale_rules.py $rcx_rules $stage_rules {*}[lmap {layer factor} $rule_factors { string cat $layer = $factor }]
set rcx_rules $stage_rules

# Extraction of routed wires for the timer, which takes them as SPEF
proc extract_wires {spef} {
    global rcx_rules timing_corners
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    if {[llength $timing_corners] > 1} {
        foreach corner $timing_corners { read_spef -corner $corner $spef }
    } else {
        read_spef $spef
    }
}

source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use

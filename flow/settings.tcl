# Layout settings of dnr, by stage

# Platform
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_lef $platform/lef/fakeram_256x128.lef
set sram_master fakeram_256x128
# Liberty of the slow (SS) and fast (FF) corners. The RAM has a typical view
# alone, which serves both with the derate of the constraints.
set lib_versions {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach {corner process} {slow SS fast FF} {
    set ${corner}_libs {}
    foreach vt {RVT LVT SLVT} {
        foreach {group version} $lib_versions {
            lappend ${corner}_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${version}.lib*]
        }
    }
    lappend ${corner}_libs $platform/lib/NLDM/fakeram_256x128.lib
}
set rc_script $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
# Capacitance factors on the kit's extraction rules, by routing layer
# The router's extractor reads 9.8% more capacitance than the sign-off's
# from the same rules, most of it on M2 and on short nets. These factors,
# fitted on release 1.1's layout, bring each layer's capacitance per um to
# the sign-off's (specification, section Extraction).
set rule_factors {M2 0.806 M3 0.910 M4 0.931 M5 0.935 M6 1.004 M7 1.046}
set tracks_script $platform/openRoad/make_tracks.tcl
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
# The thin xp cells are free, as in synthesis. The HB delay cells stay out:
# hold repair with them took 11,575 cells and 708 um2, against 4,744 and
# 387 um2 with buffers.
set dont_use {*x1p*_ASAP7* HB*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set sdc constraints/dnr_func.sdc

# Outline, from the build's DNR_OUTLINE: standard for both speed grades,
# compact for the derivative
set outline standard
if {[info exists ::env(DNR_OUTLINE)]} { set outline $::env(DNR_OUTLINE) }
if {$outline ni {standard compact}} { error "DNR_OUTLINE is standard or compact, not '$outline'" }
set compact [expr {$outline eq "compact"}]

# Floorplan
# The standard outline is 2:1, long axis west to east, sized for 50%
# utilization of cells and macros over the core. It was fixed at RTL freeze
# from the frozen netlist (17,607 um2 of cells, 8,427 um2 of RAMs and room
# for the taps). The compact outline is 2:1 as well, sized for 70% of the
# same. With die_size empty the floorplan sizes it from the netlist again.
set tap_distance 25
set core_margin 1.08
set macro_halo_x 3.0
set macro_halo_y 2.0
if {$compact} {
    set utilization 0.70
    set aspect_ratio 2.0
    set die_size {278.64 139.32}
    set line_buffer_channel 6.0
    set sum_channel 24.0
    set pass2_channel 40.0
    set sum_pair_gap 6.0
} else {
    set utilization 0.50
    set aspect_ratio 2.0
    set die_size {329.40 164.70}
    set line_buffer_channel 20.0
    set sum_channel 30.0
    set pass2_channel 30.0
    set sum_pair_gap 20.0
}

# Speed grade, from the period that the build gives the constraints
set period_ps 889
if {[info exists ::env(DNR_PERIOD_PS)]} { set period_ps $::env(DNR_PERIOD_PS) }
set fast_grade [expr {$period_ps == 800}]

# Pins
# The pins are frozen at release 1.2's, which the top's floorplan holds,
# and both grades take them from the table. Placed by the pin placer, they
# follow the first placement: the 1.25 GHz grade's own netlist moved 48 of
# them, and the default grade's moved again with the grid's row-end straps.
# The derivative's table keeps release 1.3's order on each edge at places
# of its own.
set pin_places [expr {$compact ? "flow/pin_places_compact.txt" : "flow/pin_places.txt"}]
set pin_layer_west_east M4
set pin_layer_north M5
set west_pins {in_valid in_ctrl in_data[*]}
set east_pins {out_valid out_ctrl out_data[*] out_err}
set north_pins {core_clk rst_n scan_en scan_in[*] scan_out[*]}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layers {M8 M9}

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set m9_strap {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
# A strap pair just inside every row end beside a RAM that lies farther than
# this from a regular M5 strap
set row_end_feed 1.5
set row_end_inset 0.3

# Scan
set scan_chains 16
set scan_master_pattern {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$}
set scan_exclude {u_rst?stage1* u_rst?stage2*}
set scan_end_cells {BUFx2_ASAP7_75t_R INVx2_ASAP7_75t_R}

# Placement
# Whether global placement keeps the west pocket empty (flow/pocket.tcl):
# on the compact outline only
if {$compact} {
    set place_density 0.72
    set timing_density 0.74
    set pocket_empty 1
} else {
    set place_density 0.60
    set timing_density 0.62
    set pocket_empty 0
}

# Repair
set setup_margin 0
set hold_margin 5
set max_utilization 75
# Setup slack that every build keeps at each cell whose SLVT flavor goes
# back to LVT after routing
set vt_recovery_margin 15

# Clock tree
# Low-Vt buffers keep the insertion delay short, so that hold at the RAMs
# and the port budgets move little from the ideal clock.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# A RAM's own clock gate drives the macro's clock pin in place of a leaf
# buffer, and the tree builder does not size it
set ram_clock_gate ICGx4_ASAP7_75t_L
# With the pins from the table and the grid's row-end straps, a bound of
# 40 ps left the default grade at 61.8 ps over registers and RAMs, with 30
# pins late (19 line-buffer registers and 11 spare flops); 30 ps gave 38.9
# ps. Any bound from about 31.2 ps up gives the same lighter tree, so no
# bound between the two saves clock power (run record clock-01). The 1.25
# GHz grade and the compact derivative meet their skew with 40 and 30 ps.
set clock_max_skew [expr {$fast_grade ? 40 : 30}]
set clock_cluster_size 24
# A RAM's clock gate whose three taps all land farther than this from the
# registers' mean arrival also tries the leaf nets of this many more of the
# nearest leaf buffers. Both grades' gates landed within 25 ps.
set ram_tap_window 30
set ram_tap_leaves 8

# Routing and fill
set fill_cells {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# Own clock check on the final layout, RAM clock pins included
set clock_skew_limit 60
set clock_latency_limit 400

# laypnr's own reports, called by name from the layout scripts

# Failing and nearly failing registers, with the share of logic, wire and
# skew in each, and a routability verdict on the placement
proc hook_placed_reports {folder} {
    report_failing_paths -format tsv -slack_max 30 -max_count 200 -file $folder/near_paths.tsv
    check_routability -allow_congestion -report_file $folder/routability.rpt
}

# A session that reads the sign-off's timing times as the sign-off's timer
# does. That timer times a gate's inputs one at a time; laypnr by default
# times inputs that carry one signal as switching together, which adds a
# delay where such a signal reconverges on a gate. On release 1.4's default
# grade that read the gain unit's root_partial[0] to sigma[0] path at
# +10.2 ps where the sign-off reads it at +21.5 ps; timed one at a time, the
# session reads +21.6 ps and the sign-off's worst slack within 0.05 ps.
# The layout stages keep laypnr's default, which is the more pessimistic.
proc hook_signoff_timing {} {
    set_joint_inputs 0
}

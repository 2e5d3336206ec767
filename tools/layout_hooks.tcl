# laypnr's own reports, called by name from the layout scripts

# Failing and nearly failing registers, with the share of logic, wire and
# skew in each, and a routability verdict on the placement
proc hook_placed_reports {folder} {
    report_failing_paths -format tsv -slack_max 30 -max_count 200 -file $folder/near_paths.tsv
    check_routability -allow_congestion -report_file $folder/routability.rpt
}

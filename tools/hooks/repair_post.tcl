# =============================================================================
# repair_post.tcl : laypnr's failing-path causes after placement repair
# =============================================================================

report_failing_paths -format tsv -slack_max 200 -max_count 400 -file $::env(REPORTS_DIR)/3_2_place_failing.tsv

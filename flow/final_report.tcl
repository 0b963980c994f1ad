# Routed timing at each corner from the extracted parasitics

source $::env(FLOW_DIR)/zones.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/cell_report.tcl
set reports $::env(REPORTS_DIR)

# The stage reads its SPEF once for all corners; each corner takes it again
# under its own name, as sign-off does.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Constraints again, so that the port budgets count from the routed tree's
# mean arrival, as sign-off reads them, and not from the placed tree's
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

set out [open $reports/6_summary.txt w]
foreach corner {slow fast} {
  puts $out [format "%s corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $out
report_design_area >> $reports/6_summary.txt
write_clock_report $reports/6_clock.txt
write_cell_report $reports/6_cells.txt
report_clock_skew > $reports/6_clock_skew.txt
report_checks -corner slow -path_delay max -group_count 10 -format end > $reports/6_paths.txt
report_checks -corner fast -path_delay min -group_count 10 -format end >> $reports/6_paths.txt
report_checks -corner slow -path_delay max -path_group clk -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/6_worst.txt

# FINAL TIMING
# The flow's final report loads the constraints as the tree step wrote them and times both
# corners in one session, and it prints one path a clock group, from whichever corner is worst.
# Here, ahead of it, the constraints are read again on the routed layout's extracted parasitics,
# so that what follows the tree (port budgets against the mean clock arrival, and the top's
# partner hold offset at the fast corner, the top's constraints, section TONE STREAM AND REPORT)
# stands as sign-off will see it, and each corner that the flow gate judges gets its own
# report: setup at the slow corner, hold at the slow and the fast one. The stock report then
# extracts the same parasitics again.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set final_spef $::env(RESULTS_DIR)/6_final_timing.spef
write_spef $final_spef
read_spef $final_spef
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set final_report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach {delay corner} {max slow min slow min fast} {
  set title "report_checks -path_delay $delay -corner $corner"
  puts $final_report "final $title"
  puts $final_report [string repeat - 70]
  with_output_to_variable text {report_checks -path_delay $delay -corner $corner -format full -digits 2}
  puts $final_report $text
  puts $final_report [string repeat = 70]
}
close $final_report

# Final timing at each corner from the extracted parasitics
#
# The stock report reads the SPEF once, for the first corner only, which left
# the fast corner's hold a few ps off sign-off's. So it is read again for each.

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_final_corners.rpt w]
foreach corner $::env(CORNERS) {
  puts $report [format "%-5s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_final_corners.rpt]

foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $::env(REPORTS_DIR)/6_final_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $::env(REPORTS_DIR)/6_final_hold_$corner.rpt
}
report_clock_skew > $::env(REPORTS_DIR)/6_final_clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/6_final_electrical.rpt

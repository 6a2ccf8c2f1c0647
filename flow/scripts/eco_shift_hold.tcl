# ECO on the routed database, second session: hold in scan shift
#
# The port budgets of the sign-off sdc.tcl refuse a second set of input
# delays in one session, so the shift mode is repaired here and the
# functional mode in eco_repair.tcl, which then legalises every session's
# changes for eco_route.tcl. With ECO_REPORT_ONLY = 1 it only reports the
# database that ECO_SOURCE names.

source [file join [file dirname [info script]] eco_load.tcl]

set report_only [expr {[env_var_exists_and_non_empty ECO_REPORT_ONLY] && $::env(ECO_REPORT_ONLY)}]
set source $::env(RESULTS_DIR)/5_4_eco_clock.odb
if {$report_only} {
  set source $::env(ECO_SOURCE)
}
eco_read $source $::env(SHIFT_SDC_FILE)
eco_extract 5_4_eco_shift
eco_report [expr {$report_only ? "after" : "before"}] shift
if {$report_only} {
  exit
}

# Repair starts only from a violation, so that a clean database passes
# through unchanged, and then works to the flow's margin.
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -verbose
  eco_report "repaired, before routing" shift
} else {
  puts "eco_repair: no hold violation in shift, no repair"
}

write_db $::env(RESULTS_DIR)/5_4_eco_shift.odb

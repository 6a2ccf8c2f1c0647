# ECO on the routed database, first session: hold in scan shift
#
# The port budgets of the sign-off sdc.tcl refuse a second set of input
# delays in one session, so the shift mode is repaired here and the
# functional mode in eco_repair.tcl, which then legalises both sessions'
# changes for eco_route.tcl. This session also records the routed placement
# and each net's pins, from which the later ones find what changed. With
# ECO_REPORT_ONLY = 1 it only reports the database that ECO_SOURCE names.

source [file join [file dirname [info script]] eco_load.tcl]

set source $::env(RESULTS_DIR)/5_route.odb
if {[env_var_exists_and_non_empty ECO_SOURCE]} {
  set source $::env(ECO_SOURCE)
}
eco_read $source $::env(SHIFT_SDC_FILE)
eco_extract 5_4_eco_shift
set report_only [expr {[env_var_exists_and_non_empty ECO_REPORT_ONLY] && $::env(ECO_REPORT_ONLY)}]
eco_report [expr {$report_only ? "after" : "before"}] shift
if {$report_only} {
  exit
}

# routed state
set block [ord::get_db_block]
set snapshot [open $::env(RESULTS_DIR)/5_4_eco_routed.state w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $snapshot [list inst [$inst getName] {*}[eco_inst_state $inst]]
  }
}
foreach net [$block getNets] {
  if {[eco_signal_net $net]} {
    puts $snapshot [list net [$net getName] [eco_net_pins $net]]
  }
}
close $snapshot

# Repair starts only from a violation, so that a clean database passes
# through unchanged, and then works to the flow's margin.
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -verbose
  eco_report "repaired, before routing" shift
} else {
  puts "eco_repair: no hold violation in shift, no repair"
}

write_db $::env(RESULTS_DIR)/5_4_eco_shift.odb

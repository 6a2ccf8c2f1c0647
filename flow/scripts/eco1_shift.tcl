# ECO 1, second session: hold in scan shift on the new chain hops
#
# The shift constraints need a session of their own, as in eco_shift_hold.tcl.
# Reads 5_5_eco1_insert.odb and writes 5_5_eco1_shift.odb.

source [file join [file dirname [info script]] eco1_load.tcl]

eco_read $::env(RESULTS_DIR)/5_5_eco1_insert.odb $::env(SHIFT_SDC_FILE)
set state [eco1_read_state]
eco1_parasitics -placement
eco1_report placed shift

# Repair starts only from a miss on the new paths, and then works to the
# flow's shift margin with every released cell and net held.
set endpoints [eco1_endpoints]
set repair 0
foreach corner $::env(CORNERS) {
  if {[eco1_slack $endpoints $corner min] < 0} {
    set repair 1
  }
}
if {$repair} {
  eco1_hold_released $state 1
  repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -verbose
  eco1_hold_released $state 0
  eco1_legalize $state
  global_connect
  eco1_parasitics -placement
  eco1_report repaired shift
} else {
  puts "eco1: no hold miss on the new paths in shift, no repair"
}

write_db $::env(RESULTS_DIR)/5_5_eco1_shift.odb

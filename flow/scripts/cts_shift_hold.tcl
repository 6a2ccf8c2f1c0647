# Hold repair for scan shift, after the tree
#
# The flow's constraints time the functional clocks, which leave every
# crossing without a hold check. In shift the tester clock reaches the site
# registers through the scan_clk port and the site clock mux, about 120 ps
# after it reaches the core registers through core_clk, so the crossings into
# the site domain and the ingress ports missed hold by up to 60 ps at sign-off.
# So this session reads the shift mode's constraints on the built tree and
# repairs hold alone. Run through ORFS's 'run' target on 4_cts.odb, and the
# Makefile puts 4_2_shift_hold.odb in its place.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

foreach corner $::env(CORNERS) {
  puts [format "cts_shift_hold: before, %s hold WNS %.1f ps" $corner [worst_slack -corner $corner -min]]
}
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
foreach corner $::env(CORNERS) {
  puts [format "cts_shift_hold: after, %s setup WNS %.1f hold WNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb

# Views of the routed partition for the top: the abstract and one corner's Liberty
#
# Run through ORFS's 'run' target with CORNERS set to one corner. With several
# corners loaded, the fast view got the slow corner's clock to output.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# write_timing_model counts an input's driving cell into every arc from it,
# about 25 ps, and the top times its own port drivers. So the constraints are
# read with set_driving_cell left out.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

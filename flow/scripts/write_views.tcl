# Views of the routed partition for the top: the abstract and one corner's Liberty
#
# Run through ORFS's 'run' target with CORNERS set to one corner. With several
# corners loaded, the fast view got the slow corner's clock to output.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] liberty_order.tcl]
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
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# input transition limit
# write_timing_model gives the pins no limit, so the level above neither
# repairs nor checks the slew that its wires bring in, and the first cells
# inside then see it (up to 577 ps at the partition's hold buffers in run r20).
# Every data input gets half of the cells' 320 ps. That leaves room for the
# wire inside, and keeps the view's checks, which are taken at a sharp edge,
# close to what flat timing reads.
set input_limit 160.0
set file [open $view]
set lines [sort_timing_groups [split [read $file] "\n"]]
close $file
set limited {}
set inputs 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  lappend limited $line
  if {[string trim $line] eq "direction : input;" &&
      [string trim [lindex $lines [expr {$index + 1}]]] ne "clock : true;"} {
    regexp {^\s*} $line indent
    lappend limited "${indent}max_transition : $input_limit;"
    incr inputs
  }
}
if {$inputs == 0} {
  error "write_views: no data input found in $view"
}
set file [open $view w]
puts -nonewline $file [join $limited "\n"]
close $file
puts "write_views: max_transition $input_limit ps on $inputs inputs of $view"

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# ECO 1, third session: fill, and the incremental global route of the changed nets
#
# Reads 5_5_eco1_shift.odb and writes 5_5_eco1_grt.odb for eco1_route.tcl.

source [file join [file dirname [info script]] eco1_load.tcl]

eco_read $::env(RESULTS_DIR)/5_5_eco1_shift.odb $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set state [eco1_read_state]

# The incremental route takes a net again only where a pin moved to another
# routing cell since it started. So each new cell steps 20 um aside first,
# and goes back to its site once the route has started. A step of one unit
# and the legaliser, as in eco_repair.tcl, marked 4 of the 642 nets.
set places {}
set step [expr {20 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![dict exists $state insts [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict set places $inst [list $x $y]
    $inst setLocation [expr {$x + $step}] $y
  }
}

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental
dict for {inst place} $places {
  $inst setLocation {*}$place
}
eco1_legalize $state
puts "eco1: [dict size $places] new cells"

# fill
# Fill goes back ahead of the router, as at the routing stage. It fills each
# gap on its own, so every gap that no new cell touches gets the released
# pieces again, under new names, and the count below shows it.
filler_placement $::env(FILL_CELLS)
set released_fill {}
set file [open $::env(RESULTS_DIR)/5_5_eco1_fill.txt]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    dict set released_fill [lrange $line 1 4] 1
  }
}
close $file
set same 0
set other 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    if {[dict exists $released_fill [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]]} {
      incr same
    } else {
      incr other
    }
  }
}
puts "eco1: fill, [dict size $released_fill] pieces released, $same of them again in place, $other new pieces beside the new cells"
check_placement -verbose
global_connect

# changed nets
# A released net with a new or lost pin loses its wires and is routed again
# in full. Every other released net keeps its wires and its route.
set changed 0
set new_nets 0
foreach net [$block getNets] {
  if {![eco_signal_net $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $state nets $name]} {
    incr new_nets
  } elseif {[lindex [dict get $state nets $name] 2] ne [eco_net_pins $net]} {
    incr changed
    eco_destroy_wires [list $net]
  }
}
puts "eco1: $new_nets new nets, $changed released nets with changed pins, their wires removed"

# The router takes the kept wires as obstructions and stops on overflow
# (GRT-0116), and its congestion report goes to the log.
set congestion $::env(REPORTS_DIR)/5_5_eco1_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion -verbose
write_db $::env(RESULTS_DIR)/5_5_eco1_grt.odb

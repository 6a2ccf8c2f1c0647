# ECO 1, last session: detailed routing of the new and changed nets
#
# Reads 5_5_eco1_grt.odb and writes 5_5_eco1.odb, which the final stage takes
# in 5_route.odb's place, and the chain report of the ECO'd top.

source [file join [file dirname [info script]] eco1_load.tcl]

set output $::env(RESULTS_DIR)/5_5_eco1.odb
file delete $output
eco_read $::env(RESULTS_DIR)/5_5_eco1_grt.odb $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]
set state [eco1_read_state]

# The new paths are judged on the global route first, and a miss at either
# corner stops the session ahead of the router.
eco1_parasitics -global_routing
eco1_report "global route" func
set endpoints [eco1_endpoints]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    if {[eco1_slack $endpoints $corner $side] < 0} {
      error "eco1: the new paths miss at $corner ($side) on the global route"
    }
  }
}

# A slew fault on a new cell's pin stops the session here too: the final
# stage's slew swap cannot find a pin whose cell name holds brackets.
foreach corner $::env(CORNERS) {
  sta::redirect_string_begin
  report_check_types -scenes $corner -max_slew -violators
  set faults [regexp -all -line "^[string map {. \\.} $::eco1_prefix]\\S+\\s.*\\(VIOLATED\\)" [sta::redirect_string_end]]
  if {$faults > 0} {
    error "eco1: $faults pins of new cells over the slew limit at $corner on the global route"
  }
}

# nets
# Only the new nets and the released ones whose pins changed are without
# wires. The router takes a net that has wires as routed and routes the
# others, but it still moves kept wires in its way, the clock trunks over
# the new cells among them, and the figures below count those too.
set signal_nets {}
set open_nets {}
set kept 0
foreach net [$block getNets] {
  if {![eco_signal_net $net] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend signal_nets $net
  set name [$net getName]
  if {[$net getWire] eq "NULL"} {
    lappend open_nets $net
  } elseif {![dict exists $state nets $name] || [lindex [dict get $state nets $name] 0] ne [eco1_wire $net]} {
    error "eco1: $name has wires that the released top did not have"
  } else {
    incr kept
  }
}
set before_um [eco1_wire_um]
puts [format "eco1: %d nets to route, %d keep their wires, %.1f um of wire" [llength $open_nets] $kept $before_um]

# The incremental global route gives no guides to some short new nets, as
# in eco_route.tcl: such a net, up to 60 um across, gets guides on M1 to M5
# over its pins, grown by a micron on each side. A longer one stops the
# session.
set local_layers [lmap name {M1 M2 M3 M4 M5} {[ord::get_db_tech] findLayer $name}]
set grow [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set made 0
set unguided {}
foreach net $open_nets {
  if {[llength [$net getGuides]] > 0} {
    continue
  }
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  if {$x_max - $x_min > 60 * $grow || $y_max - $y_min > 60 * $grow} {
    lappend unguided [$net getName]
    continue
  }
  foreach layer $local_layers {
    odb::dbGuide_create $net $layer $layer \
      [odb::new_Rect [expr {$x_min - $grow}] [expr {$y_min - $grow}] [expr {$x_max + $grow}] [expr {$y_max + $grow}]] 0
  }
  incr made
}
puts "eco1: guides made for $made nets without them"
if {[llength $unguided]} {
  error "eco1: [llength $unguided] long nets without guides: [lrange $unguided 0 9]"
}

# detailed route, with the flow's settings
set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend drt_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set drt_args $::env(DETAILED_ROUTE_ARGS)
}
set drc_report $::env(REPORTS_DIR)/5_5_eco1_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/5_5_eco1_maze.log {*}$drt_args

if {![design_is_routed]} {
  error "eco1: unrouted nets after detailed routing"
}
if {![file exists $drc_report]} {
  error "eco1: no routing violation report $drc_report"
}
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco1: $violations routing violations after detailed routing ([detailed_route_num_drvs] by the router)"
if {$violations > 0 || [detailed_route_num_drvs] > 0} {
  write_db $::env(RESULTS_DIR)/5_5_eco1-failed.odb
  error "eco1: routing violations left, see $drc_report"
}
global_connect
write_db $output

# figures
# A net counts as rerouted when its wires differ from the released ones.
set rerouted 0
set touched {}
foreach net $signal_nets {
  set name [$net getName]
  if {![dict exists $state nets $name]} {
    incr rerouted
  } elseif {[lindex [dict get $state nets $name] 0] ne [eco1_wire $net]} {
    incr rerouted
    if {[lsearch -exact $open_nets $net] < 0} {
      lappend touched $name
    }
  }
}
puts [format "eco1: %d nets rerouted, %d of them kept nets that the router changed %s" $rerouted [llength $touched] \
  [lrange $touched 0 9]]
puts [format "eco1: wire %.1f um, %.1f um on the kept nets before routing" [eco1_wire_um] $before_um]

eco_extract 5_5_eco1_after
eco1_report "routed, extracted" func
eco_report after func
puts "eco1: [check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco1_antennas.log] antenna violations"

# scan chains
# The stitcher only traces a database whose chains are all stitched, and
# fails on any scan flop outside a chain.
set ::env(SCAN_CHAIN_REPORT) $::env(REPORTS_DIR)/5_5_eco1_scan_chains.rpt
source [file join [file dirname [info script]] scan_stitch.tcl]

# ECO on the routed database, last session: routing after repair
#
# Reads eco_repair.tcl's 5_4_eco_placed.odb and writes 5_4_eco.odb, which the
# Makefile puts in 5_route.odb's place.

source [file join [file dirname [info script]] eco_load.tcl]

set source $::env(RESULTS_DIR)/5_route.odb
if {[env_var_exists_and_non_empty ECO_SOURCE]} {
  set source $::env(ECO_SOURCE)
}
set output $::env(RESULTS_DIR)/5_4_eco.odb
file delete $output

eco_read $::env(RESULTS_DIR)/5_4_eco_placed.odb $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]

# changes against the routed state
set state [eco_routed_state]
set placed [dict get $state insts]
set routed_pins [dict get $state nets]
set changed 0
set present {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $placed $name] || [dict get $placed $name] ne [eco_inst_state $inst]} {
    incr changed
  }
}
foreach name [dict keys $placed] {
  if {![dict exists $present $name]} {
    incr changed
  }
}
set changed_nets 0
set unrouted 0
set signal_nets {}
foreach net [$block getNets] {
  if {![eco_signal_net $net]} {
    continue
  }
  lappend signal_nets $net
  set name [$net getName]
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [eco_net_pins $net]} {
    incr changed_nets
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {[dict size $routed_pins] != [llength $signal_nets]} {
  incr changed_nets
}
puts "eco_repair: $changed cells and $changed_nets nets changed, $unrouted nets without wires"

# With nothing changed, the routed input is copied as it stands, since this
# session's database carries the renamed nets and the new fill.
if {$changed == 0 && $changed_nets == 0 && $unrouted == 0} {
  puts "eco_repair: nothing changed, no routing"
  file copy $source $output
  eco_extract 5_4_eco_after
  eco_report after func
  exit
}

# The router takes a net that still has wires as routed and, in its first
# passes, routes only the others, which on the top left thousands of kept
# nets open and then crashed. So every signal net, the clock tree's too,
# loses its wires here, and keeps its guides: those of the changed nets come
# from the incremental global route of eco_repair.tcl, and every other net
# keeps the guides that it was first routed on. A full global route instead
# gave the closed paths new routes and cost 35 ps of setup at SS (r13). The
# grid's special wires stay.
#
# The incremental global route leaves some short new nets without guides
# (160 nets of r14's ECO, all under 4 um from end to end, one of 6.6 um
# between two hold buffers in r16's, and one of 30.5 um from a hold buffer
# to a north port buffer in r23's), where the flow's full global route
# gives them a few cells on the lower layers. Such a net, up to 60 um
# across, gets guides on M1 to M5 over its pins, grown by a micron on each
# side. A longer one stays without and stops the session below.
set local_layers [lmap name {M1 M2 M3 M4 M5} {[ord::get_db_tech] findLayer $name}]
set grow [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set made 0
foreach net $signal_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]] > 0} {
    continue
  }
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  if {$x_max - $x_min > 60 * $grow || $y_max - $y_min > 60 * $grow} {
    continue
  }
  foreach layer $local_layers {
    odb::dbGuide_create $net $layer $layer \
      [odb::new_Rect [expr {$x_min - $grow}] [expr {$y_min - $grow}] [expr {$x_max + $grow}] [expr {$y_max + $grow}]] 0
  }
  incr made
}
puts "eco_repair: guides made for $made nets without them"

set unguided 0
foreach net $signal_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
    if {$unguided <= 10} {
      puts "eco_repair: no guides on [$net getName]"
    }
  }
}
if {$unguided > 0} {
  error "eco_repair: $unguided nets without guides"
}
set removed [eco_destroy_wires $signal_nets]
puts "eco_repair: wires of $removed nets removed, guides kept"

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
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log {*}$drt_args

if {![design_is_routed]} {
  error "eco_repair: unrouted nets after detailed routing"
}
if {![file exists $drc_report]} {
  error "eco_repair: no routing violation report $drc_report"
}
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco_repair: $violations routing violations after detailed routing ([detailed_route_num_drvs] by the router)"
if {$violations > 0 || [detailed_route_num_drvs] > 0} {
  error "eco_repair: routing violations left, see $drc_report"
}
global_connect

write_db $output

eco_extract 5_4_eco_after
eco_report after func
puts "eco_repair: [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log] antenna violations"

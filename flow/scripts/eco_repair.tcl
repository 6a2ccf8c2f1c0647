# ECO on the routed database, second session: functional repair and legal placement
#
# Runs on eco_shift_hold.tcl's 5_4_eco_shift.odb and writes 5_4_eco_placed.odb,
# which eco_route.tcl routes.

source [file join [file dirname [info script]] eco_load.tcl]

# With ECO_REPORT_ONLY = 1 this only reports the database that ECO_SOURCE
# names, which gives the functional figures of the routed input.
if {[env_var_exists_and_non_empty ECO_REPORT_ONLY] && $::env(ECO_REPORT_ONLY)} {
  eco_read $::env(ECO_SOURCE) $::env(FLOW_SDC_FILE)
  eco_extract 5_4_eco_before
  eco_report before func
  exit
}

eco_read $::env(RESULTS_DIR)/5_4_eco_shift.odb $::env(FLOW_SDC_FILE)
eco_extract 5_4_eco_repair
eco_report "shift repaired" func

set block [ord::get_db_block]
set state [eco_routed_state]
set placed [dict get $state insts]
set routed_pins [dict get $state nets]

# repair
remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# The shift session's buffers came in before the incremental routing was
# started, so each is moved by one unit to mark its nets for it. The
# legalisation below puts them on a site.
set shift_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 1}] $y
    incr shift_buffers
  }
}
puts "eco_repair: $shift_buffers cells from the shift session"

# each repair only from a violation, as in the shift session
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$electrical > 0} {
  repair_design_helper
}
if {[worst_slack -max] < 0} {
  repair_timing_helper -setup
}
if {[worst_slack -min] < 0} {
  repair_timing_helper -hold
}

# legal placement
# Only new and resized cells may move, so every other placed cell is locked
# around the legaliser and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [eco_inst_state $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padding 0
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set_placement_padding -global -left $padding -right $padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill goes back ahead of the router, as at the routing stage, so that it
# sees the decap cells' M1 shapes.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# changed nets, whose wires the incremental global route must not keep
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[eco_signal_net $net] && (![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [eco_net_pins $net])} {
    dict set changed_nets $name $net
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE_SPACER" &&
      (![dict exists $placed $name] || [dict get $placed $name] ne [eco_inst_state $inst])} {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [eco_signal_net $net]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
set destroyed [eco_destroy_wires [dict values $changed_nets]]
puts "eco_repair: $moved cells new, resized or moved, [dict size $changed_nets] nets changed, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_repair_congestion.rpt
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb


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

# wide nets
# repair_design sees a new net without wires (EST-0027), so on a net whose
# loads spread far it sizes the driver up, and the wire's resistance keeps
# the far loads' slew over the limit after routing. Such a net, found by its
# extracted slew, gets its loads split into groups along its long side, each
# group behind a buffer at its centre.
proc eco_split_wide_nets {slew_limit min_loads group_um group_loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $slew_limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[eco_signal_net $net] && [$net getSigType] ne "CLOCK"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set count 0
  dict for {name net} $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
      }
    }
    if {[llength $loads] < $min_loads || [llength [$net getBTerms]] > 0} {
      continue
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]

    set groups {}
    set group {}
    foreach load [lsort -integer -index $axis $loads] {
      if {[llength $group] > 0 && ([lindex $load $axis] - [lindex $group 0 $axis] > $group_um * $dbu ||
          [llength $group] >= $group_loads)} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
    if {[llength $groups] < 2} {
      continue
    }
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]) / $dbu}]
      # Each pin is found by its own name, since a list of names as one
      # string doubles the escapes of their brackets.
      set pins {}
      foreach load $group {
        set pin [get_pins -quiet [lindex $load 0]]
        if {$pin eq ""} {
          error "eco_repair: load [lindex $load 0] of $name not found"
        }
        lappend pins $pin
      }
      insert_buffer -net [get_nets $name] -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins \
        -location [list $x $y] -buffer_name eco_split_$count -net_name eco_split_net_$count
      incr count
    }
    puts "eco_repair: $name split into [llength $groups] groups of its [llength $loads] loads"
  }
  set inserted [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_split_*]]
  if {$inserted != $count} {
    error "eco_repair: $inserted of $count split buffers inserted"
  }
  return $count
}

set slew_limit [expr {320.0 * (100 - $::env(SLEW_MARGIN)) / 100}]
puts "eco_repair: [eco_split_wide_nets $slew_limit 8 20 16] buffers on wide nets"

# driver, loads, and the loads' mean distance from the driver in um
proc eco_net_span {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    return ""
  }
  set load_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
  set load_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads])}]
  set distance [expr {(abs([lindex $driver 0] - $load_x) + abs([lindex $driver 1] - $load_y)) / double($dbu)}]
  return [list $driver $loads $distance $load_x $load_y]
}

# loads of a span at far_um or more from its driver
proc eco_far_loads {span far_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $span driver loads
  set far {}
  foreach load $loads {
    set distance [expr {(abs([lindex $driver 0] - [lindex $load 1]) + abs([lindex $driver 1] - [lindex $load 2])) / double($dbu)}]
    if {$distance >= $far_um} {
      lappend far $load
    }
  }
  return $far
}

proc eco_repeatable {net} {
  set name [$net getName]
  return [expr {[eco_signal_net $net] && [$net getSigType] ne "CLOCK" && [llength [$net getBTerms]] == 0 &&
    ![string match eco_split_net_* $name] && ![string match eco_repeat_net_* $name]}]
}

# long nets
# A net with few loads whose extracted slew is still over the limit, less the
# margin, is one long wire: after routing, 170 um down the egress channel to
# a port buffer, and 60 to 110 um to a partition's pins, whose views allow
# 160 ps (run r21). Such a net, with its loads 40 um or more from the driver,
# gets a buffer halfway, which takes over every load. A shorter one is left
# to repair_design's sizing.
#
# The ECO's routing gives every net new wires, and their slew then rose by up
# to 2.8 times on the egress channel's M3 (output618/A from 155 to 433 ps at
# SS) and 1.4 times at a partition pin (u_site3/reg_wdata[22] from 121 to
# 171 ps) in run r21. So every load far_um or more from its driver is
# repeated whatever its slew, and a partition pin's limit takes twice the
# margin of a cell's. In run r23 a 138 um wire to a port buffer and a
# BUFx24 with one of its two partition pins 122 um away were still over
# after routing, so a far load on a net with near ones gets a buffer of its
# own, and a buffer that drives partition pins is a size larger.
proc eco_repeat_long_nets {cell_limit partition_limit max_loads min_um far_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    if {![eco_repeatable $net]} {
      continue
    }
    set span [eco_net_span $net]
    if {$span ne "" && [llength [lindex $span 1]] <= $max_loads && [llength [eco_far_loads $span $far_um]] > 0} {
      dict set nets [$net getName] far
    }
  }
  set far [dict size $nets]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    set limit [expr {[$master isBlock] ? $partition_limit : $cell_limit}]
    if {[get_property $pin slew_max] > $limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[eco_repeatable $net] && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] slew
      }
    }
  }
  puts "eco_repair: [dict size $nets] long nets, $far of them with a load $far_um um or more away"
  set count 0
  dict for {name reason} $nets {
    set net [$block findNet $name]
    set span [eco_net_span $net]
    if {$span eq ""} {
      continue
    }
    lassign $span driver loads distance load_x load_y
    if {[llength $loads] > $max_loads} {
      continue
    }
    if {$reason eq "far"} {
      set loads [eco_far_loads $span $far_um]
      set load_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
      set load_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads])}]
      set distance [expr {(abs([lindex $driver 0] - $load_x) + abs([lindex $driver 1] - $load_y)) / double($dbu)}]
    } elseif {$distance < $min_um} {
      continue
    }
    set x [expr {([lindex $driver 0] + $load_x) / 2.0 / $dbu}]
    set y [expr {([lindex $driver 1] + $load_y) / 2.0 / $dbu}]
    set pins {}
    set cell BUFx4f_ASAP7_75t_L
    foreach load $loads {
      set pin [get_pins -quiet [lindex $load 0]]
      if {$pin eq ""} {
        error "eco_repair: load [lindex $load 0] of $name not found"
      }
      lappend pins $pin
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        set cell BUFx6f_ASAP7_75t_L
      }
    }
    insert_buffer -net [get_nets $name] -buffer_cell $cell -load_pins $pins \
      -location [list $x $y] -buffer_name eco_repeat_$count -net_name eco_repeat_net_$count
    puts [format "eco_repair: %s (%s), %d of its loads %.1f um away, repeated at (%.1f, %.1f) by %s" $name $reason \
      [llength $loads] $distance $x $y [string map {_ASAP7_75t_L ""} $cell]]
    incr count
  }
  set inserted [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_repeat_*]]
  if {$inserted != $count} {
    error "eco_repair: $inserted of $count repeaters inserted"
  }
  return $count
}

set partition_limit [expr {160.0 * (100 - 2 * $::env(SLEW_MARGIN)) / 100}]
puts "eco_repair: [eco_repeat_long_nets $slew_limit $partition_limit 7 40 120] repeaters on long nets"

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


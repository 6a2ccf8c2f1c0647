# After the clock tree: scan order, macro clock pins, the constraints again,
# and repair

source [file join [file dirname [info script]] scan_restitch.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc cell_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

# Buffers of the tree below a net that drive at least one register. A buffer
# that drives only hardened blocks belongs to the macro tree, whose arrival is
# earlier by the blocks' own insertion delay.
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![tree_cell $inst]} {
        continue
      }
      set output [cell_pin $inst OUTPUT]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set below [$output getNet]
      set sinks 0
      foreach load [$below getITerms] {
        set sink [$load getInst]
        if {[$load getIoType] eq "INPUT" && ![tree_cell $sink] && ![[$sink getMaster] isBlock]} {
          incr sinks
        }
      }
      if {$sinks} {
        lappend leaves $inst
      } else {
        lappend pending $below
      }
    }
  }
  return $leaves
}

# macro clock pins onto the register tree
# Each pin gets a buffer of its own, of the master of the nearest leaf buffer
# of its clock and fed from the same net, so the macro is clocked about when
# the registers around it are. The buffer stands 3 um outside the macro's
# edge, clear of its 2 um keep-out.
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm net
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf [leaf_buffers $net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts_post: no leaf buffer below [$net getName] for [$macro getName]"
  }

  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master macro_clkbuf_$index]
  [cell_pin $buffer INPUT] connect [[cell_pin $nearest INPUT] getNet]
  set leaf_net [odb::dbNet_create $block macro_clk_$index]
  $leaf_net setSigType CLOCK
  [cell_pin $buffer OUTPUT] connect $leaf_net
  $iterm connect $leaf_net

  set box [$macro getBBox]
  set gap [expr {round(3.0 * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts_post: %s/%s on %s (%s, %.1f um from the pin)" [$macro getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [[$nearest getMaster] getName] [expr {double($nearest_distance) / $dbu}]]
  incr index
}
detailed_placement

# The port budgets count from the mean arrival at the registers, which the
# constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# The sine tables' address bits reached fanouts of 100, whose wire the
# global route estimate put 20 ps short of the extraction. A fanout limit
# makes repair at global route split them. It lives in the flow's
# constraints only.
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

foreach corner $::env(CORNERS) {
  puts [format "cts_post: %s setup WNS %.1f TNS %.1f hold WNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}
report_clock_skew

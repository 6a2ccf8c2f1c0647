# Scan chains reordered by clock leaf once the tree is built, in the tree
# stage's hook
#
# The chains were stitched by location before the tree existed, so about a
# third of the hops joined flops on different leaf buffers, and the leaves'
# skew then set those hops' hold. Each chain keeps its flops, its ports and
# its scan_out buffer. Its flops are grouped by the net on their clock pins,
# the groups follow each other in the order of their mean place in the old
# chain, and each group is walked nearest flop first, so the walk stays
# short and only one hop per group crosses to another leaf.

set block [ord::get_db_block]

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc restitch_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Next scan input along a net, through the buffers that repair put on it.
# A port that feeds a hardened block's chain gives BLOCK.
proc restitch_next {net} {
  set found {}
  set blocks 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        incr blocks
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match scan_out_buffer_* [$inst getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {[llength $found] == 0 && $blocks} {
    return BLOCK
  }
  if {[llength $found] != 1} {
    error "scan_restitch: net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> port]} {
    lappend ports $port
  }
}
if {![llength $ports]} {
  error "scan_restitch: [$block getName] has no scan_in port"
}

set moved_hops 0
set removed_buffers 0
set other_leaf_before 0
set other_leaf_after 0
foreach port [lsort -integer $ports] {
  # old chain, from the scan input's net to the scan_out buffer
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  set chain {}
  set head_net ""
  while 1 {
    set sink [restitch_next $net]
    if {$sink eq "BLOCK"} {
      if {[llength $chain]} {
        error "scan_restitch: chain $port runs into a hardened block after [[lindex $chain end] getName]"
      }
      break
    }
    if {[string match {*BTerm*} $sink]} {
      error "scan_restitch: chain $port reaches [$sink getName] without its scan_out buffer"
    }
    set inst [$sink getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      set out_buffer $inst
      break
    }
    if {$head_net eq ""} {
      set head_net [$sink getNet]
    }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan_restitch: chain $port is open after [$inst getName]"
    }
  }
  if {![llength $chain]} {
    continue
  }
  if {[$out_buffer getName] ne "scan_out_buffer_$port"} {
    error "scan_restitch: chain $port ends on [$out_buffer getName]"
  }
  if {[llength $chain] < 2} {
    continue
  }

  # leaf groups in the order of their mean place in the old chain, each
  # walked from the flop nearest to the last one
  set members {}
  set index 0
  foreach inst $chain {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
    incr index
  }
  set groups {}
  dict for {leaf entries} $members {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 0]
    }
    lappend groups [list [expr {double($sum) / [llength $entries]}] $entries]
  }
  set order {}
  lassign [restitch_point [lindex $chain 0]] x y
  foreach group [lsort -real -index 0 $groups] {
    set left [lmap entry [lindex $group 1] {lindex $entry 1}]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach inst $left {
        lassign [restitch_point $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [restitch_point $inst] x y
    }
  }

  # A flop whose output is a port keeps off the chain's end, as in stitching.
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [llength [[[[lindex $order $last] findITerm QN] getNet] getBTerms]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan_restitch: every flop of chain $port drives a port"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  foreach previous [lrange $chain 0 end-1] inst [lrange $chain 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr other_leaf_before
    }
  }
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr other_leaf_after
    }
  }

  # rewire
  # Buffers that repair put between two flops of the old chain drive nothing
  # once their loads move, so they go.
  set stale {}
  foreach inst $chain {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    set driver [restitch_driver $old]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      lappend stale $old
    }
  }
  set out_input [$out_buffer findITerm A]
  set old [$out_input getNet]
  $out_input disconnect
  set driver [restitch_driver $old]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    lappend stale $old
  }

  [[lindex $order 0] findITerm SI] connect $head_net
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
  }
  $out_input connect [[[lindex $order end] findITerm QN] getNet]
  foreach previous $chain inst $order {
    if {$previous ne $inst} {
      incr moved_hops
    }
  }

  while {[llength $stale]} {
    set stale [lassign $stale net]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    set buffer [restitch_driver $net]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed_buffers
    set driver [restitch_driver $input]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      lappend stale $input
    }
  }
}

puts "scan_restitch: hops to another leaf $other_leaf_before before, $other_leaf_after after,\
  $moved_hops flops moved, $removed_buffers buffers removed"

# trace and report the new chains
source [file join [file dirname [info script]] scan_stitch.tcl]

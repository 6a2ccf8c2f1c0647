# mce_top before the clock tree: the core_clk H-tree and the register tree's root

# wire model and the covariance SRAMs' clock pins, as in the partition
source [file join [file dirname [info script]] cts_pre.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Puts an instance on the row under y, with x on the row's site grid and
# clear of fixed cells such as taps. Placed cells that it covers are moved by
# the next legalisation.
proc place_on_row {inst x y} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    error "top_cts_pre: no row under ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [$inst getName]"
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
    set left [expr {$start + $step * $site}]
    set right [expr {$left + $width}]
    set free 1
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || $other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMin] < $right && [$other_box xMax] > $left &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "top_cts_pre: no free sites near [$inst getName]"
}

proc add_buffer {name master_name input_net output_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  place_on_row $inst $x $y
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# partitions' clock pins
set partition_pins {}
foreach index {0 1 2 3} {
  set iterm [[$block findInst u_site$index] findITerm core_clk]
  lappend partition_pins $iterm
}
set core_clock [[lindex $partition_pins 0] getNet]
foreach iterm $partition_pins {
  if {[$iterm getNet] ne $core_clock} {
    error "top_cts_pre: the partitions' core_clk pins are not on one net"
  }
}
set pin_xs {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pin_xs $x
  set pin_y $y
}

# H-tree
# The trunk runs 8 um above the partitions, with its root midway between the
# two branch buffers and each branch buffer midway between its two
# partitions' pins, so both levels see equal wire on either side. A tap
# buffer just above each pin gives the partition a sharp edge, where the
# branch wire alone left a slew of 110 ps. The H-tree is SLVT: at RVT it
# reached the pins 241 ps after the port, and its cells hardly count in the
# SLVT share.
#
# Each half of the trunk, 112 um, has a repeater at its middle. In r14 the
# router put the west half on M4 and the east half on M6, whose resistance
# is 60% of M4's, and the west branch came 13 ps late. A wire's own delay
# grows with the square of its length, so two 56 um pieces take a quarter of
# that difference each.
set trunk_y [expr {$pin_y + round(8.0 * $dbu)}]
set tap_y [expr {$pin_y + round(2.6 * $dbu)}]
set west_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2}]
set east_x [expr {([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2}]
set root_x [expr {($west_x + $east_x) / 2}]

proc add_htree {prefix input_net root_x west_x east_x trunk_y tap_y pin_xs} {
  set trunk [new_clock_net ${prefix}_trunk]
  add_buffer ${prefix}_root BUFx24_ASAP7_75t_SL $input_net $trunk $root_x $trunk_y
  set branches {}
  foreach side {west east} x [list $west_x $east_x] {
    set middle [new_clock_net ${prefix}_${side}_middle]
    add_buffer ${prefix}_${side}_middle BUFx16f_ASAP7_75t_SL $trunk $middle [expr {($root_x + $x) / 2}] $trunk_y
    set branch [new_clock_net ${prefix}_$side]
    add_buffer ${prefix}_$side BUFx16f_ASAP7_75t_SL $middle $branch $x $trunk_y
    lappend branches $branch $branch
  }
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set taps {}
  foreach x $pin_xs index {0 1 2 3} branch $branches {
    set tap [new_clock_net ${prefix}_tap$index]
    add_buffer ${prefix}_tap$index BUFx12f_ASAP7_75t_SL $branch $tap [expr {$x - [$master getWidth] / 2}] $tap_y
    lappend taps $tap
  }
  return $taps
}

set taps [add_htree core_clk_htree $core_clock $root_x $west_x $east_x $trunk_y $tap_y $pin_xs]
foreach iterm $partition_pins tap $taps {
  $iterm disconnect
  $iterm connect $tap
}

# The placer leaves the scan mux by the port, from where its AO21x1 took
# 90 ps to drive the wire down to the root. It stands beside the root
# instead, larger and in SLVT, and the port's own driver takes the wire.
set mux [[$core_clock getFirstOutput] getInst]
$mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
place_on_row $mux [expr {$root_x - round(2.0 * $dbu)}] [expr {$trunk_y + round(2.0 * $dbu)}]
puts [format "top_cts_pre: H-tree root at (%.2f, %.2f), branches at x %.2f and %.2f, pins at x %s" \
  [expr {double($root_x) / $dbu}] [expr {double($trunk_y) / $dbu}] [expr {double($west_x) / $dbu}] \
  [expr {double($east_x) / $dbu}] [join [lmap x $pin_xs {format %.2f [expr {double($x) / $dbu}]}] " "]]

# scan clock to the partitions
# In shift, scan_clk reaches each partition's core_clk pin through an AND
# gate, the clock mux and the H-tree, and its scan_clk pin, which clocks the
# site registers, through the buffers that repair left on the port's net. In
# r14 the scan_clk pins came 20 to 86 ps ahead at FF, and a site-to-core
# synchronizer input inside a partition missed hold by 38.8 ps in flat
# timing, which the partition alone can't show. So the scan_clk pins get an
# H-tree of their own, a copy of core_clk's in cells and wire, fed from the
# AND gate's input through two buffers, one by the gate and one by the mux,
# that stand for the gate and the mux. Its cells and nets are marked
# dont_touch, since the flow's constraints define no scan_clk and repair
# would treat them as data.
set port_nets [dict create [[$block findBTerm scan_clk] getNet] 1]
set frontier [dict keys $port_nets]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $port_nets $output]} {
        dict set port_nets $output 1
        lappend next $output
      }
    }
  }
  set frontier $next
}
set gate ""
foreach iterm [$mux getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [dict exists $port_nets [$input getNet]]} {
      set gate [$driver getInst]
      set scan_feed [$input getNet]
    }
  }
}
if {$gate eq ""} {
  error "top_cts_pre: found no gate between the scan_clk port and the clock mux"
}
lassign [$gate getLocation] gate_x gate_y
set gate_copy [new_clock_net scan_clk_htree_gate]
add_buffer scan_clk_htree_gate BUFx2_ASAP7_75t_SL $scan_feed $gate_copy $gate_x [expr {$gate_y + round(0.3 * $dbu)}]
set mux_copy [new_clock_net scan_clk_htree_mux]
add_buffer scan_clk_htree_mux BUFx2_ASAP7_75t_SL $gate_copy $mux_copy $root_x [expr {$trunk_y + round(4.0 * $dbu)}]
set scan_taps [add_htree scan_clk_htree $mux_copy $root_x $west_x $east_x \
  [expr {$trunk_y + round(2.7 * $dbu)}] [expr {$tap_y + round(1.0 * $dbu)}] $pin_xs]

set old_nets {}
foreach index {0 1 2 3} tap $scan_taps {
  set iterm [[$block findInst u_site$index] findITerm scan_clk]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $tap
}

# buffers that fed only the scan_clk pins
# The nets are taken in the order found, since a sorted list of handles
# follows their addresses, and the order of removal sets the slots that later
# cells and nets take.
proc unique_objects {objects} {
  set found {}
  foreach object $objects {
    if {$object ni $found} {
      lappend found $object
    }
  }
  return $found
}

set removed 0
set frontier [unique_objects $old_nets]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[$net getBTerms] ne "" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend next $input
    }
  }
  set frontier [unique_objects $next]
}
foreach inst [$block getInsts] {
  if {[string match scan_clk_htree_* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts "top_cts_pre: scan_clk H-tree from [$gate getName]'s input [$scan_feed getName], $removed buffers removed"

# site clocks
# buffer_ports leaves clock inputs alone, so each site_clk gets its port
# buffer here, in the strip straight above its pin.
foreach index {0 1 2 3} {
  set bterm [$block findBTerm site_clk$index]
  set port_net [$bterm getNet]
  set site_net [new_clock_net site_clk${index}_buffered]
  set iterm [[$block findInst u_site$index] findITerm site_clk]
  $iterm disconnect
  $iterm connect $site_net
  lassign [$bterm getFirstPinLocation] found x y
  add_buffer site_clk${index}_port_buffer BUFx4_ASAP7_75t_R $port_net $site_net $x [expr {$y + round(1.0 * $dbu)}]
}

# register trees
# The top's registers are split into four regions at the branch buffers and
# the root, each on a root buffer beside its partition's tap, fed from the
# tap's net. Each lane's registers between the branch buffers get a tree of
# their own beside the tap nearest them, and the lane's column in the SRAMs'
# pin channel stays with its region. The tree builder grows a tree in each,
# and top_cts_post.tcl then delays each root until its registers meet the
# partitions' arrival window. One tree over the whole band put a branch
# buffer 90 um from the lanes between the SRAMs, which came 90 ps late. In
# the four regions alone the second region's tree hung the west end of the
# first lane on a buffer 45 um away, 60 ps after the rest of its tree. Six
# regions split at x instead cut both lanes, whose paths between trees took
# about 660 more hold buffers, and a lane's tree that took in its column
# reached the column 40 ps after the rest of the lane.

set bounds [list $west_x $root_x $east_x]
set region_sinks [dict create]
set lane_xs [dict create]
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || [$inst getName] eq "core_clk_htree_root"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $west_x && $x < $east_x && [regexp {^g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    set region [expr {4 + $lane}]
    dict lappend lane_xs $region $x
  } else {
    set region 0
    foreach bound $bounds {
      if {$x >= $bound} {
        incr region
      }
    }
  }
  dict lappend region_sinks $region $iterm
}

# clock net slots
# The tree builder keeps its -clk_nets in a set ordered by address. New nets
# take freed slots of the net table first, in pages whose addresses follow
# the work folder's path, so two checkouts built the trees in another order
# and their tops differed from the tree on (run r21). The tree's nets are
# made in fresh, consecutive slots of one page (128 nets), so that their
# order is the order in which they are made. Spare nets take the freed slots
# and the rest of the page first, and are removed after.
proc reserve_net_slots {count} {
  set block [ord::get_db_block]
  set last_id 0
  foreach net [$block getNets] {
    set last_id [expr {max($last_id, [$net getId])}]
  }
  set spares {}
  while {[llength $spares] < 1000000} {
    set net [odb::dbNet_create $block clock_net_slot_[llength $spares]]
    lappend spares $net
    set id [$net getId]
    if {$id > $last_id && (($id + 1) >> 7) == (($id + $count) >> 7)} {
      return $spares
    }
  }
  error "top_cts_pre: no page with $count free net slots"
}

proc renew_net {name} {
  set block [ord::get_db_block]
  set old [$block findNet $name]
  if {[llength [$old getBTerms]] > 0} {
    error "top_cts_pre: $name has ports"
  }
  set new [odb::dbNet_create $block ${name}_renewed]
  $new setSigType [$old getSigType]
  foreach iterm [$old getITerms] {
    $iterm disconnect
    $iterm connect $new
  }
  odb::dbNet_destroy $old
  $new rename $name
  return $new
}

set slot_spares [reserve_net_slots [expr {[dict size $region_sinks] + 1}]]

set moved {}
set register_nets {}
foreach region [lsort -integer [dict keys $region_sinks]] {
  if {$region < 4} {
    set tap_index $region
    set offset 2.0
  } else {
    set lane_x [expr {[tcl::mathop::+ {*}[dict get $lane_xs $region]] / double([llength [dict get $lane_xs $region]])}]
    set tap_index 0
    foreach x $pin_xs index {0 1 2 3} {
      if {abs($x - $lane_x) < abs([lindex $pin_xs $tap_index] - $lane_x)} {
        set tap_index $index
      }
    }
    set offset -4.0
  }
  set tap [[$block findInst core_clk_htree_tap$tap_index] findITerm Y]
  set net [new_clock_net core_clk_registers$region]
  add_buffer core_clk_register_root$region BUFx4_ASAP7_75t_R [$tap getNet] $net \
    [expr {[lindex $pin_xs $tap_index] + round($offset * $dbu)}] $tap_y
  lappend register_nets $net
  foreach iterm [dict get $region_sinks $region] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend moved "$region:[llength [dict get $region_sinks $region]] (tap $tap_index)"
}
puts "top_cts_pre: core_clk sinks moved to the register trees: [join $moved {, }]"

# The tree builder builds only the listed nets, so the H-tree stays as it is,
# each site_clk keeps its port buffer alone, and hclk gets a tree of its own.
# The port may have a buffer ahead of the hclk mux.
set host_clock ""
set net [[$block findBTerm hclk] getNet]
while {$host_clock eq "" && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [$output getNet]
    } else {
      set host_clock [[$output getNet] getName]
    }
  }
  set net $next
}
if {$host_clock eq ""} {
  error "top_cts_pre: found no net behind the hclk port"
}
set ::host_clock_net $host_clock
set clock_nets [concat $register_nets [renew_net $host_clock]]
foreach net $slot_spares {
  odb::dbNet_destroy $net
}
puts "top_cts_pre: clock nets in net slots [join [lmap net $clock_nets {$net getId}] { }]"
# LVT buffers took the register trees from about 440 to 310 ps.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L \
  -clk_nets [concat [lmap net $register_nets {$net getName}] $host_clock]]
puts "top_cts_pre: clock_tree_synthesis $::env(CTS_ARGS)"

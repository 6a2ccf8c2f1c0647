# ECO 1, first session: the late counters into the released top
#
# Reads the released final database (ECO_SOURCE) and late_counts' synthesized
# database (ECO1_MODULE), and writes 5_5_eco1_insert.odb for eco1_shift.tcl.

source [file join [file dirname [info script]] eco1_load.tcl]
source [file join [file dirname [info script]] top_clock_figures.tcl]

eco_read $::env(ECO_SOURCE) $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::eco1_prefix

proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

eco1_write_state
set state [eco1_read_state]
puts [format "eco1: released wire %.1f um" [eco1_wire_um]]
eco1_parasitics -placement
eco1_report released func

# fill
# The legaliser needs the free sites, so fill comes out here, and goes back
# in the global route session. The record shows there how much of it came
# back in its released place.
set fill [open $::env(RESULTS_DIR)/5_5_eco1_fill.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    puts $fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
close $fill
remove_fillers

# module cells and nets
# Each flop becomes the scan flop of its drive and threshold voltage, as in
# scan_replace.tcl. The clock net stays out until the flops are placed.
set module_db [odb::dbDatabase_create]
odb::read_db $module_db $::env(ECO1_MODULE)
set module [[$module_db getChip] getBlock]
if {[$module getName] ne "late_counts"} {
  error "eco1: $::env(ECO1_MODULE) holds [$module getName], not late_counts"
}

set copies {}
set flops {}
foreach inst [$module getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    set master_name SDFHx${drive}_ASAP7_75t_$flavour
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name for [$inst getName]"
  }
  set copy [odb::dbInst_create $block $master $prefix[$inst getName]]
  if {$copy eq "NULL"} {
    error "eco1: cannot create $prefix[$inst getName]"
  }
  dict set copies [$inst getName] $copy
  if {[string match SDFH* $master_name]} {
    lappend flops $copy
  }
}

set port_nets {}
set clock_pins {}
foreach net [$module getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] > 1} {
    error "eco1: module net [$net getName] joins [llength $bterms] ports"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[dict get $copies [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
  }
  if {[llength $bterms] == 1 && [[lindex $bterms 0] getName] eq "clk"} {
    set clock_pins $pins
    continue
  }
  if {[llength $bterms] == 1} {
    set port [[lindex $bterms 0] getName]
    set target [odb::dbNet_create $block $prefix[escaped $port]]
    dict set port_nets $port $target
  } else {
    set target [odb::dbNet_create $block $prefix[$net getName]]
  }
  if {$target eq "NULL"} {
    error "eco1: cannot create the net of [$net getName]"
  }
  foreach pin $pins {
    $pin connect $target
  }
}
if {[llength $clock_pins] != [llength $flops]} {
  error "eco1: the module's clock reaches [llength $clock_pins] pins, and it has [llength $flops] flops"
}
odb::dbDatabase_destroy $module_db
puts "eco1: [dict size $copies] module cells, [llength $flops] of them flops"

# taps
# Each input comes from a released flop's QN pin through an inverter beside
# it, since the flops have no Q. The reset is the core's last reset stage.
set taps [dict create rst_n {core_rst_n_q2$_DFF_P_} access_valid {u_cfg_bridge.access_valid$_SDFF_PN0_} \
  access_write {u_cfg_bridge.access_write$_DFFE_PP_} timeout_pulse {u_reg_master.timeout_pulse$_SDFF_PN0_}]
for {set bit 2} {$bit < 12} {incr bit} {
  dict set taps "access_addr\[$bit\]" "u_cfg_bridge.access_addr\\\[$bit\\\]\$_DFFE_PP_"
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set taps "drop_pulse\[$bit\]" "u_reg_master.drop_pulse\\\[$bit\\\]\$_SDFF_PN0_"
}
if {[lsort [dict keys $taps]] ne [lsort [lsearch -all -inline -not [dict keys $port_nets] late_rdata*]]} {
  error "eco1: the taps [lsort [dict keys $taps]] do not match the module's inputs"
}

set inverter [$db findMaster INVx1_ASAP7_75t_R]
dict for {port flop_name} $taps {
  set flop [$block findInst $flop_name]
  if {$flop eq "NULL" || [$flop findITerm QN] eq "NULL" || [$flop findITerm Q] ne "NULL"} {
    error "eco1: no QN-only flop $flop_name for $port"
  }
  set output [$flop findITerm QN]
  set tapped [$output getNet]
  if {$tapped eq "NULL"} {
    error "eco1: $flop_name/QN drives nothing"
  }
  set tap [odb::dbInst_create $block $inverter ${prefix}eco1_tap_[escaped $port]]
  [$tap findITerm A] connect $tapped
  [$tap findITerm Y] connect [dict get $port_nets $port]
  place_at $tap {*}[$flop getLocation]
}

# read data
# Each of the bridge's read data flops bits 0 to 15 takes its D from an
# AOI21 that holds the flop on A1 and A2 and loads B, the load enable ANDed
# with the inverse of the register master's read data. The module's read
# data, inverted, is ANDed into B, which ORs it into the read data ahead of
# the load enable as the RTL does. The gates sit on a released path with
# 96 ps of setup at SS, which lost 68 ps in run r29's first routing, so they
# are LVT.
set and2 [$db findMaster AND2x2_ASAP7_75t_L]
set read_inverter [$db findMaster INVx1_ASAP7_75t_L]
for {set bit 0} {$bit < 16} {incr bit} {
  set flop_name "u_cfg_bridge.host_rdata\\\[$bit\\\]\$_DFFE_PP_"
  set flop [$block findInst $flop_name]
  if {$flop eq "NULL"} {
    error "eco1: no $flop_name"
  }
  set merge [driver [[$flop findITerm D] getNet]]
  if {$merge eq "NULL" || ![string match AOI21* [[$merge getMaster] getName]] ||
      [[$merge findITerm A1] getNet] ne [[$flop findITerm QN] getNet]} {
    error "eco1: $flop_name/D is not an AOI21 that holds the flop"
  }
  set data_pin [$merge findITerm B]
  set read_net [$data_pin getNet]
  if {[llength [$read_net getITerms]] != 2} {
    error "eco1: [$read_net getName] into [$merge getName]/B has other loads"
  }
  lassign [$merge getLocation] x y

  set late_n [odb::dbNet_create $block "${prefix}eco1_late_n\\\[$bit\\\]"]
  set invert [odb::dbInst_create $block $read_inverter "${prefix}eco1_rdata_inv\\\[$bit\\\]"]
  [$invert findITerm A] connect [dict get $port_nets "late_rdata\[$bit\]"]
  [$invert findITerm Y] connect $late_n
  place_at $invert $x $y

  set merged [odb::dbNet_create $block "${prefix}eco1_rdata\\\[$bit\\\]"]
  set gate [odb::dbInst_create $block $and2 "${prefix}eco1_rdata_and\\\[$bit\\\]"]
  [$gate findITerm A] connect $read_net
  [$gate findITerm B] connect $late_n
  [$gate findITerm Y] connect $merged
  $data_pin disconnect
  $data_pin connect $merged
  place_at $gate $x $y
}

# wanted places
# Each module cell goes to the mean of the cells that it shares nets with,
# in rounds from the centroid of the taps and read data gates, which stay
# where they are. The legaliser then spreads the cells into free sites.
set anchors {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}eco1_* [$inst getName]]} {
    lappend anchors [centre $inst]
  }
}
set start_x [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 0}]] / double([llength $anchors])}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 1}]] / double([llength $anchors])}]
set places {}
dict for {name copy} $copies {
  dict set places $copy [list $start_x $start_y]
}
for {set round 0} {$round < 30} {incr round} {
  set next {}
  dict for {copy point} $places {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$copy getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![eco_signal_net $net]} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $copy} {
          continue
        }
        if {[dict exists $places $inst]} {
          lassign [dict get $places $inst] x y
        } else {
          lassign [centre $inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next $copy [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set next $copy $point
    }
  }
  set places $next
}

# Placed among the released logic there, the module's pins sat under kept
# wires, and the router changed 436 released nets to reach them (in the
# first routing of run r29). So the module goes, as the mean has arranged
# it, to the centre of the nearest 15 um window within 40 um that is no more
# than a tenth full, and only the taps and read data gates stay beside the
# released logic. The window's fill is taken from the released cells, the
# partitions and SRAMs among them, and from placement blockages.
set sum_x 0.0
set sum_y 0.0
dict for {copy point} $places {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set wanted_x [expr {$sum_x / [dict size $places]}]
set wanted_y [expr {$sum_y / [dict size $places]}]

set bin [expr {round(1.5 * $dbu)}]
set window 10
set reach [expr {40 * $dbu}]
set count [expr {2 * (($reach + $window * $bin) / $bin) + 1}]
set origin_x [expr {round($wanted_x) - ($count / 2) * $bin}]
set origin_y [expr {round($wanted_y) - ($count / 2) * $bin}]
proc add_area {grid box origin_x origin_y bin count} {
  upvar $grid cells
  set first_i [expr {max(0, ([$box xMin] - $origin_x) / $bin)}]
  set last_i [expr {min($count - 1, ([$box xMax] - 1 - $origin_x) / $bin)}]
  set first_j [expr {max(0, ([$box yMin] - $origin_y) / $bin)}]
  set last_j [expr {min($count - 1, ([$box yMax] - 1 - $origin_y) / $bin)}]
  for {set i $first_i} {$i <= $last_i} {incr i} {
    set x0 [expr {max([$box xMin], $origin_x + $i * $bin)}]
    set x1 [expr {min([$box xMax], $origin_x + ($i + 1) * $bin)}]
    for {set j $first_j} {$j <= $last_j} {incr j} {
      set y0 [expr {max([$box yMin], $origin_y + $j * $bin)}]
      set y1 [expr {min([$box yMax], $origin_y + ($j + 1) * $bin)}]
      if {$x1 > $x0 && $y1 > $y0} {
        set cells($i,$j) [expr {$cells($i,$j) + double($x1 - $x0) * ($y1 - $y0)}]
      }
    }
  }
}
for {set i 0} {$i < $count} {incr i} {
  for {set j 0} {$j < $count} {incr j} {
    set used($i,$j) 0.0
    set rows($i,$j) 0.0
  }
}
set limit_x [expr {$origin_x + $count * $bin}]
set limit_y [expr {$origin_y + $count * $bin}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $state insts [$inst getName]] && [$box xMax] > $origin_x && [$box xMin] < $limit_x &&
      [$box yMax] > $origin_y && [$box yMin] < $limit_y} {
    add_area used $box $origin_x $origin_y $bin $count
  }
}
foreach blockage [$block getBlockages] {
  add_area used [$blockage getBBox] $origin_x $origin_y $bin $count
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $origin_x && [$box xMin] < $limit_x && [$box yMax] > $origin_y && [$box yMin] < $limit_y} {
    add_area rows $box $origin_x $origin_y $bin $count
  }
}
set best ""
for {set i 0} {$i + $window <= $count} {incr i} {
  for {set j 0} {$j + $window <= $count} {incr j} {
    set centre_x [expr {$origin_x + ($i + $window / 2.0) * $bin}]
    set centre_y [expr {$origin_y + ($j + $window / 2.0) * $bin}]
    set distance [expr {hypot($centre_x - $wanted_x, $centre_y - $wanted_y)}]
    if {$distance > $reach} {
      continue
    }
    set filled 0.0
    set area 0.0
    for {set a $i} {$a < $i + $window} {incr a} {
      for {set b $j} {$b < $j + $window} {incr b} {
        set filled [expr {$filled + $used($a,$b)}]
        set area [expr {$area + $rows($a,$b)}]
      }
    }
    if {$area < 0.95 * pow($window * $bin, 2)} {
      continue
    }
    set fill [expr {$filled / $area}]
    if {$fill <= 0.10 && ($best eq "" || $distance < [lindex $best 2])} {
      set best [list $centre_x $centre_y $distance $fill]
    }
  }
}
set target_x $wanted_x
set target_y $wanted_y
if {$best ne ""} {
  lassign $best target_x target_y distance fill
}
puts [format "eco1: module wanted at (%.1f, %.1f), placed around (%.1f, %.1f) in a window %.0f%% full" \
  [expr {$wanted_x / $dbu}] [expr {$wanted_y / $dbu}] [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] \
  [expr {$best eq "" ? -1 : 100 * [lindex $best 3]}]]
dict for {copy point} $places {
  lassign $point x y
  set x [expr {$x - $wanted_x + $target_x - [[$copy getMaster] getWidth] / 2}]
  set y [expr {$y - $wanted_y + $target_y - [[$copy getMaster] getHeight] / 2}]
  place_at $copy $x $y
}
eco1_legalize $state

set sum_x 0.0
set sum_y 0.0
foreach flop $flops {
  lassign [centre $flop] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set flops_x [expr {$sum_x / [llength $flops]}]
set flops_y [expr {$sum_y / [llength $flops]}]
puts [format "eco1: module placed, flops around (%.1f, %.1f)" [expr {$flops_x / $dbu}] [expr {$flops_y / $dbu}]]

# clock
# Each new flop hangs on the nearest leaf that has room, of the one register
# tree whose leaf is nearest the flops. The trees' leaves stand up to 55 ps
# apart at FF, which the new chain hops, with no logic between the flops,
# could not take. max_sinks keeps a leaf within the sizes that the tree
# builder made (up to 34 sinks).
set max_sinks 30
set tree ""
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_core_clk_registers([0-9]+)$} [$inst getName] -> index]} {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
    if {$tree eq "" || $distance < $tree_distance} {
      set tree $index
      set tree_distance $distance
    }
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp "^clkbuf_leaf_\[0-9\]+_core_clk_registers$tree\$" [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    dict set leaves $inst [expr {[llength [$net getITerms]] - 1}]
  }
}
set hung {}
set leaf_flops {}
foreach pin $clock_pins {
  lassign [centre [$pin getInst]] x y
  set nearest ""
  dict for {leaf sinks} $leaves {
    if {$sinks >= $max_sinks} {
      continue
    }
    lassign [centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  $pin connect [[$nearest findITerm Y] getNet]
  dict incr leaves $nearest
  dict incr hung [$nearest getName]
  dict lappend leaf_flops $nearest [$pin getInst]
}
puts "eco1: new flops on leaves of register tree $tree: [join [lmap {name count} $hung {string cat $name " " $count}] {, }]"

# scan chain
# The new flops go into the chain of the nearest released scan flop on the
# same register tree, just ahead of it, in a nearest-neighbour walk from the
# driver of its scan input. Their SE pins hang on a buffer of their own, on
# that flop's scan enable net.
set nearest ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![eco1_released $state $inst]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![regexp "^clknet_leaf_\[0-9\]+_core_clk_registers$tree\$" [$clock_net getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
set follower $nearest
set scan_in [$follower findITerm SI]
set hop [$scan_in getNet]
set from [centre $follower]
if {[driver $hop] ne "NULL"} {
  set from [centre [driver $hop]]
}

# The leaves of one tree still stand up to 40 ps apart at FF, so the walk
# takes the leaves from the latest to the earliest, and no hop inside the
# new flops captures later than it launches.
global_connect
eco1_parasitics -placement
sta::worst_slack_cmd max
set arrivals {}
dict for {leaf members} $leaf_flops {
  lappend arrivals [list $leaf [clock_arrival "[$leaf getName]/Y" fast min]]
}
set order {}
foreach entry [lsort -real -decreasing -index 1 $arrivals] {
  set left [dict get $leaf_flops [lindex $entry 0]]
  while {[llength $left]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [centre [lindex $left $index]] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $flop
    set from [centre $flop]
  }
}
puts "eco1: leaf arrivals at FF [join [lmap entry [lsort -real -decreasing -index 1 $arrivals] {format %.1f [lindex $entry 1]}] { }] ps"
$scan_in disconnect
set net $hop
foreach flop $order {
  [$flop findITerm SI] connect $net
  set net [[$flop findITerm QN] getNet]
}
$scan_in connect $net
puts "eco1: [llength $order] flops into the chain ahead of [$follower getName], from [$hop getName]"

# One buffer on all 64 SE pins came out of run r29's first routing at
# 327 ps at SS, over the limit of 320 ps. So the enable branches to four
# buffers of 16 pins each, a quarter of the flops from west to east.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $buffer_master ${prefix}eco1_scan_enable_buffer]
set enable [odb::dbNet_create $block ${prefix}eco1_scan_enable]
[$buffer findITerm A] connect [[$follower findITerm SE] getNet]
[$buffer findITerm Y] connect $enable
place_at $buffer $flops_x $flops_y
set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [centre $flop] 0] [lindex [centre $flop] 1]}]]
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set members [lrange $by_x [expr {$quarter * [llength $by_x] / 4}] [expr {($quarter + 1) * [llength $by_x] / 4 - 1}]]
  set branch [odb::dbInst_create $block $buffer_master ${prefix}eco1_scan_enable_buffer_$quarter]
  set branch_net [odb::dbNet_create $block ${prefix}eco1_scan_enable_$quarter]
  [$branch findITerm A] connect $enable
  [$branch findITerm Y] connect $branch_net
  foreach member $members {
    [[lindex $member 0] findITerm SE] connect $branch_net
  }
  place_at $branch [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}] \
    [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])}]
}
eco1_legalize $state

# repair
# Only the ECO's cells and nets are free, and each repair starts only from
# a miss on the new paths or an electrical fault on a new net, as in
# eco_repair.tcl, and then works to the flow's margins.
global_connect
eco1_parasitics -placement
eco1_report placed func
eco1_hold_released $state 1
repair_design_helper
eco1_parasitics -placement
set endpoints [eco1_endpoints]
foreach corner $::env(CORNERS) {
  if {[eco1_slack $endpoints $corner max] < 0} {
    repair_timing_helper -setup
    break
  }
}
foreach corner $::env(CORNERS) {
  if {[eco1_slack $endpoints $corner min] < 0} {
    repair_timing_helper -hold
    break
  }
}
eco1_hold_released $state 0
eco1_legalize $state
global_connect
eco1_parasitics -placement
eco1_report repaired func

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $state insts [$inst getName]]} {
    incr added
  }
}
puts "eco1: $added cells added"

# own equivalence
# Every register of the netlist against the patched synthesis, the released
# netlist beside it. The ECO's registers and the read data flops must be
# proved, and no register that the released netlist proves may fail.
# The database is written first, so that a failed check leaves it to look at.
set output $::env(RESULTS_DIR)/5_5_eco1_insert.odb
write_db $output
set netlist $::env(OBJECTS_DIR)/5_5_eco1_insert.v
write_verilog -remove_cells [find_physical_only_masters] $netlist
set ::env(GATE) $netlist
set ::env(WORK) $::env(OBJECTS_DIR)/eco1_equiv
set failed [catch {exec yosys -c [file join [file dirname [info script]] eco1_equiv.tcl] \
  > $::env(LOG_DIR)/5_5_eco1_equiv.log 2>@1}]
puts [exec grep {^eco1_equiv:} $::env(LOG_DIR)/5_5_eco1_equiv.log]
if {$failed} {
  file rename -force $output $::env(RESULTS_DIR)/5_5_eco1_insert-failed.odb
  error "eco1: the own equivalence check failed, see $::env(LOG_DIR)/5_5_eco1_equiv.log"
}

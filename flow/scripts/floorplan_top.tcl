# mce_top floorplan: partitions, covariance SRAMs and pins, sourced once the
# core and tracks exist

source [file join [file dirname [info script]] pin_list.tcl]
source [file join [file dirname [info script]] macro_tracks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_centre [expr {($core_left + $core_right) / 2}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc width_of {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc height_of {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# partitions
# A row along the south edge, in instance order from west to east, unmirrored,
# above a strip of 15 rows for the port buffers. The channels are the rest of
# the core's width shared out evenly, and stay on the site grid.
set partitions [instances_of mce_site]
if {[llength $partitions] != 4} {
  error "expected four mce_site partitions, found [llength $partitions]"
}
set strip [expr {15 * 0.27}]
set partition_width [width_of [lindex $partitions 0]]
# The partitions move right by up to a track pitch to put their pins on the
# top's tracks, so 0.2 um of the row is kept for that.
set channel [expr {($core_right - $core_left - 0.2 - 4 * $partition_width) / 3}]
set channel [expr {floor($channel / 0.054 + 1e-6) * 0.054}]
if {$channel > 12.0} {
  error "partition channels would be $channel um, more than 12 um"
}
set partition_bottom [expr {$core_bottom + $strip}]
foreach partition $partitions index {0 1 2 3} {
  set x [expr {$core_left + $index * ($partition_width + $channel)}]
  set location [track_aligned_location $partition $x $partition_bottom R0 1 1]
  place_macro -macro_name [$partition getName] -location $location -orientation R0 -exact
}

# channels
# The placer filled the centre channel with the egress logic, whose nets could
# then leave only horizontally over the partitions, where no horizontal layer
# is free, and global routing overflowed there and at the channel's mouth.
# Soft blockages keep the placer out of the channels and still let repair put
# buffers on the wires that run down them.
foreach left [lrange $partitions 0 2] right [lrange $partitions 1 3] {
  set blockage [odb::dbBlockage_create $block [[$left getBBox] xMax] [[$left getBBox] yMin] \
    [[$right getBBox] xMin] [[$left getBBox] yMax]]
  $blockage setSoft
}

# covariance SRAMs
# Two groups of three along the north edge, group g holding lane g's entries
# in SRAMs 3g to 3g+2, over partitions 0-1 and 2-3 so that the aligner, grid
# reader and egress keep the middle above the egress channel.
# The pins are on the left edge, so the first SRAM of a group faces the
# second across the lane, and the third stands beyond the second with a
# routing channel for its own pins. The west group is the east group's
# mirror image, so that both lanes and their first SRAMs stand next to the
# middle: with the same order in both, the west group's read data crossed
# two SRAMs on its way to the egress mux, and global routing overflowed over
# them.
set srams [instances_of fakeram7_64x256]
if {[llength $srams] != 6} {
  error "expected six fakeram7_64x256 covariance SRAMs, found [llength $srams]"
}
# The groups' first SRAMs stand 86.4 um apart across the middle. The pin
# channel of 16 um leaves room for the third SRAM's hold buffers and the
# repair's cells: at 8 um, legalisation after the repair at global route
# found no free sites at its north end (DPL-0036).
set middle_gap 86.4
set lane_gap 24.0
set pin_gap 16.0
set sram_width [width_of [lindex $srams 0]]
set sram_bottom [expr {$core_top - [height_of [lindex $srams 0]]}]
foreach group {0 1} {
  set first [expr {$core_centre + $middle_gap / 2}]
  set second [expr {$first + $sram_width + $lane_gap}]
  set third [expr {$second + $sram_width + $pin_gap}]
  set xs [list $first $second $third]
  set orientations {MY R0 R0}
  if {$group == 0} {
    set xs [lmap x $xs {expr {2 * $core_centre - $x - $sram_width}}]
    set orientations {R0 MY MY}
  }
  foreach member {0 1 2} x $xs orientation $orientations {
    set sram [lindex $srams [expr {3 * $group + $member}]]
    set location [track_aligned_location $sram $x $sram_bottom $orientation]
    place_macro -macro_name [$sram getName] -location $location -orientation $orientation -exact
  }
}

# Tapcell cuts the rows 2 um around every macro, as in the partition.
foreach inst [concat $partitions $srams] {
  $inst setPlacementStatus FIRM
}

# pins
set pins [read_pin_list $::env(PIN_LIST)]
check_pin_list_complete $pins

# Each site group stands straight below its partition: a top pin takes the x
# of the partition pin that its net reaches.
set site_pins {}
foreach pin [pin_layers [edge_pins $pins south]] {
  lassign $pin edge layer port
  if {![regexp {^(s[0-3]_axis_|site_(clk|rst)[0-3])} $port]} {
    continue
  }
  set bterm [$block findBTerm $port]
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "$port reaches no partition pin"
  }
  lassign [$target getAvgXY] found x y
  place_edge_pin $port $layer south [track_x $layer [expr {double($x) / $dbu}]]
  lappend site_pins $port
}

# The egress group fills the mouth of the centre channel, on M5 and M7 in turn.
set egress {}
foreach pin [edge_pins $pins south] {
  if {[lindex $pin 2] ni $site_pins} {
    lappend egress $pin
  }
}
set channel_centre [expr {$core_left + 2 * $partition_width + 1.5 * $channel}]
place_pin_row $egress south $channel_centre 0.072 ""

# North: core_clk at the middle of the edge, AHB to its west, test to its east.
place_pin_row $pins north $core_centre 0.192 core_clk

# mce_top after the clock tree: register tree delay, then the shared post-tree steps

source [file join [file dirname [info script]] top_clock_figures.tcl]

set site_lib ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {[file tail $lib] eq "mce_site_slow.lib"} {
    set site_lib $lib
  }
}
if {$site_lib eq ""} {
  error "top_cts_post: no mce_site_slow.lib in SLOW_LIB_FILES"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# covariance SRAM clocks
# The SRAMs ask for 50 ps of hold on some 1,600 inputs, and at the registers'
# arrival that took some 4,700 hold buffers into the lanes between them,
# where legalisation then failed (DPL-0036). Their inputs had 360 ps of
# setup slack or more, and their 218 ps clock to output covers hold behind
# them, so each SRAM is clocked about 100 ps ahead of the registers around
# it. At 60 ps about 800 inputs still took a hold buffer, which crowded the
# 8 um channel at the third SRAM's pins until legalisation after global
# routing failed there. The SRAM's buffer is fed from the first net above
# the nearest leaf buffer that arrives that much earlier, at most the net
# below the tree's first buffer. The buffers go in ahead of the register tree
# delay, which then counts their load, and cts_post.tcl finds no pins left
# to hang.
set sram_lead 100.0
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_core_clk_registers* [$inst getName]]} {
    lappend leaves $inst
  }
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
sta::worst_slack_cmd max
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm net
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set wanted [expr {[clock_arrival [$nearest getName]/A slow max] - $sram_lead}]
  while 1 {
    set driver [net_driver $feed]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [string match clkbuf_0_* [$driver getName]] ||
        [clock_arrival [$driver getName]/Y slow max] <= $wanted} {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
  [$buffer findITerm A] connect $feed
  set sram_net [odb::dbNet_create $block sram_clk_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  set box [$macro getBBox]
  set gap [expr {round(3.0 * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "top_cts_post: %s/clk on %s, fed from %s above %s" [$macro getName] [$buffer getName] \
    [$feed getName] [$nearest getName]]
  incr index
}
set ::macro_clock_pins {}
estimate_parasitics -placement

# register tree delay
# Buffers go in ahead of each register tree's root, one round at a time,
# until its registers sit at the partitions' mean arrival at the slow
# corner. A BUFx2 with one BUFx2 load adds about 23 ps, so the last one
# leaves less than half of that.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set trees [register_trees]
set counts [lmap region $trees {expr 0}]
set shorts $counts
for {set round 0} {$round < 40} {incr round} {
  lassign [report_top_clock slow $site_lib] target means
  set added 0
  foreach region $trees mean $means {
    if {$mean eq ""} {
      continue
    }
    lset shorts $region [expr {$target - $mean}]
    if {$target - $mean < 12.0} {
      continue
    }
    set root [$block findInst core_clk_register_root$region]
    set input [$root findITerm A]
    set count [lindex $counts $region]
    set name core_clk_register_delay${region}_$count
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master $name]
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    lassign [$root getLocation] x y
    $buffer setLocation [expr {$x + ($count + 1) * [$delay_master getWidth] + round(1.0 * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    lset counts $region [expr {$count + 1}]
    incr added
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "top_cts_post: delay buffers ahead of the register trees $counts, left\
[join [lmap short $shorts {format %.1f $short}] " "] ps short of the partitions' mean"

# root buffer trim
# The last delay buffer can still leave a tree 12 ps from the partitions'
# mean, so each root buffer is then sized to move its tree's first buffer
# nearest the remaining shortfall.
proc tree_entry_arrival {region} {
  sta::worst_slack_cmd max
  set pin core_clk_register_root$region/Y
  if {[llength [get_pins -quiet clkbuf_0_core_clk_registers$region/Y]]} {
    set pin clkbuf_0_core_clk_registers$region/Y
  }
  return [expr {([clock_arrival $pin slow max] + [clock_arrival $pin slow min]) / 2}]
}
set root_sizes {}
foreach region $trees short $shorts {
  set root [$block findInst core_clk_register_root$region]
  set start_master [$root getMaster]
  set start [tree_entry_arrival $region]
  set best $start_master
  set best_error [expr {abs($short)}]
  foreach name {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
    if {$master eq "NULL" || $master eq $start_master} {
      continue
    }
    $root swapMaster $master
    set error [expr {abs($short - ([tree_entry_arrival $region] - $start))}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  $root swapMaster $best
  lappend root_sizes [format "%s %.1f" [string map {_ASAP7_75t_R ""} [$best getName]] $best_error]
}
puts "top_cts_post: register tree roots, and the shortfall left: [join $root_sizes {, }] ps"
detailed_placement
estimate_parasitics -placement
report_top_clock fast [string map {_slow.lib _fast.lib} $site_lib]

# hclk delay
# In scan shift hclk's registers and ours share scan_clk, and the stock hclk
# tree reached them about 250 ps before ours, so every path from the hclk
# side needed some ten hold buffers (worst -218 ps) and the shift session's
# 5,900 buffers did not fit in the band. hclk is asynchronous to core_clk in
# the functional mode, and its port budgets count from its own mean, so its
# tree is delayed to our registers' mean arrival as well.
set mux_output ""
foreach iterm [[$block findNet $::host_clock_net] getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux_output $iterm
  }
}
set host_count 0
for {set round 0} {$round < 20} {incr round} {
  set host_short [expr {$target - [host_clock_mean slow]}]
  if {$host_short < 12.0} {
    break
  }
  set name host_clock_delay$host_count
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $delay_master $name]
  set feed [$mux_output getNet]
  $mux_output disconnect
  $mux_output connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  lassign [[$mux_output getInst] getLocation] x y
  $buffer setLocation [expr {$x + ($host_count + 1) * [$delay_master getWidth] + round(1.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  incr host_count
  estimate_parasitics -placement
}
puts [format "top_cts_post: %d delay buffers ahead of the hclk tree, %.1f ps short of our mean" $host_count $host_short]

# Hold repair still needs about 4,000 buffers, mostly on the partitions'
# ingress pins, whose views ask for 40 to 85 ps of hold, and on scan hops.
# With the SRAMs on the registers' arrival it needed 8,700, and the default
# cap of 20% of the instances stopped it at 7,113 (RSZ-0060), so the cap is
# raised for this repair.
if {[info commands orfs_repair_timing_helper] eq ""} {
  rename repair_timing_helper orfs_repair_timing_helper
  proc repair_timing_helper {args} {
    orfs_repair_timing_helper -max_buffer_percent 40 {*}$args
  }
}
source [file join [file dirname [info script]] cts_post.tcl]

report_top_clock slow $site_lib
report_top_clock fast [string map {_slow.lib _fast.lib} $site_lib]

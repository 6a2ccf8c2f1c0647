# ECO on the routed database, first session: core_clk balance after routing
#
# Records the routed placement and each net's pins, from which the later
# sessions find what changed, and writes 5_4_eco_clock.odb for
# eco_shift_hold.tcl. With ECO_REPORT_ONLY = 1 it only reports the clock
# figures of the database that ECO_SOURCE names.

source [file join [file dirname [info script]] eco_load.tcl]
source [file join [file dirname [info script]] top_clock_figures.tcl]

set source $::env(RESULTS_DIR)/5_route.odb
if {[env_var_exists_and_non_empty ECO_SOURCE]} {
  set source $::env(ECO_SOURCE)
}
eco_read $source $::env(FLOW_SDC_FILE)
eco_extract 5_4_eco_clock
set report_only [expr {[env_var_exists_and_non_empty ECO_REPORT_ONLY] && $::env(ECO_REPORT_ONLY)}]

# routed state
set block [ord::get_db_block]
if {!$report_only} {
  set snapshot [open $::env(RESULTS_DIR)/5_4_eco_routed.state w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      puts $snapshot [list inst [$inst getName] {*}[eco_inst_state $inst]]
    }
  }
  foreach net [$block getNets] {
    if {[eco_signal_net $net]} {
      puts $snapshot [list net [$net getName] [eco_net_pins $net]]
    }
  }
  close $snapshot
}

set trees [register_trees]
if {[llength $trees] == 0} {
  puts "eco_clock: no register trees, no change"
  if {!$report_only} {
    write_db $::env(RESULTS_DIR)/5_4_eco_clock.odb
  }
  exit
}

set site_lib ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {[file tail $lib] eq "mce_site_slow.lib"} {
    set site_lib $lib
  }
}
if {$site_lib eq ""} {
  error "eco_clock: no mce_site_slow.lib in SLOW_LIB_FILES"
}

# SRAM clock pins, each on its own buffer from top_cts_post.tcl
proc sram_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sram_clkbuf_[0-9]+$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]]
}

proc sram_figures {corner} {
  sta::worst_slack_cmd max
  set figures {}
  foreach entry [sram_buffers] {
    lassign $entry name buffer
    set pin ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set arrival [expr {([clock_arrival $pin $corner max] + [clock_arrival $pin $corner min]) / 2}]
    lappend figures [list $name $buffer $pin $arrival [register_region $pin]]
  }
  return $figures
}

proc tree_means {lib_file} {
  lassign [report_top_clock slow $lib_file] target means
  set by_tree [dict create]
  foreach region [register_trees] mean $means {
    dict set by_tree $region $mean
  }
  return [list $target $by_tree]
}

proc report_srams {means} {
  foreach entry [sram_figures slow] {
    lassign $entry name buffer pin arrival region
    puts [format "eco_clock: %s at %.1f ps, %.1f ps ahead of register tree %d" $pin $arrival \
      [expr {[dict get $means $region] - $arrival}] $region]
  }
}

lassign [tree_means $site_lib] target means
report_srams $means
if {$report_only} {
  exit
}

# H-tree taps
# Routing left the H-tree's branches apart by up to 21 ps at SS in r14,
# beyond the 15 ps that the plan gives them, and only the extracted layout
# shows it. Each tap that reaches its partition early gets the smaller
# buffer that brings it nearest the latest one. The trees hung on a tap are
# delayed with it and come back in the next step.
set tap_names {BUFx12f BUFx10 BUFx8 BUFx6f}
lassign [htree_figures slow] late early mismatch
set latest [tcl::mathfunc::max {*}$late]
set tap_sizes {}
foreach index {0 1 2 3} {
  set tap [$block findInst core_clk_htree_tap$index]
  set best [$tap getMaster]
  set best_error [expr {$latest - [lindex $late $index]}]
  foreach name $tap_names {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_SL]
    if {$master eq "NULL"} {
      error "eco_clock: no master ${name}_ASAP7_75t_SL"
    }
    $tap swapMaster $master
    sta::worst_slack_cmd max
    set error [expr {abs($latest - [clock_arrival u_site$index/core_clk slow max])}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  $tap swapMaster $best
  lappend tap_sizes [format "%s %.1f" [string map {_ASAP7_75t_SL ""} [$best getName]] $best_error]
}
puts "eco_clock: H-tree taps, and their distance from the latest: [join $tap_sizes {, }] ps"
lassign [htree_figures slow] late early mismatch
puts [format "eco_clock: H-tree pins late %s ps, branch mismatch with OCV %.1f ps" \
  [join [lmap value $late {format %.1f $value}] " "] $mismatch]

# clock pin slew
# A register that the tree builder clustered far from its leaf buffer got a
# long leaf wire, and in r14 one such pin read 65.7 ps at TT against the
# kit's 60 (74.5 ps at SS, where the next was 48.4). Each pin over 60 ps at
# SS moves to the nearest leaf buffer of its own tree.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_core_clk_registers([0-9]+)$} [$inst getName] -> region]} {
    dict lappend leaves $region $inst
  }
}
sta::worst_slack_cmd max
set moved_pins {}
foreach pin [get_pins [all_registers -clock_pins -clock core_clk]] {
  set slew [get_property $pin slew_max]
  if {$slew <= 60.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set region [register_region [get_full_name $pin]]
  if {![dict exists $leaves $region]} {
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf [dict get $leaves $region] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set target [[$nearest findITerm Y] getNet]
  if {$target ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $target
    lappend moved_pins [format "%s (%.1f ps) to %s" [get_full_name $pin] $slew [$nearest getName]]
  }
}
puts "eco_clock: clock pins moved to a nearer leaf: [llength $moved_pins] [join $moved_pins {, }]"

lassign [tree_means $site_lib] target means

# register tree delay
# The trees were balanced into the partitions' window on placement
# parasitics, and the routed trees came out up to 30 ps apart, since the
# router gave their upper nets different layers. Each tree that the
# extracted layout shows early gets BUFx2 stages ahead of its root, as in
# top_cts_post.tcl, until it is within half a stage of the partitions'
# mean. A tree that came out late by more than half a stage loses the
# stage next to its root, if it has one. In run r23 the egress tree stood
# 15 ps after the mean with two stages, and its registers closed the core_clk
# window 20 ps after the partitions' latest.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set stage 23.0
proc insert_ahead {block master input name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lassign [[$input getInst] getLocation] x y
  $buffer setLocation [expr {$x - [$master getWidth] - 200}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_ahead {root region} {
  set input [$root findITerm A]
  set net [$input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp "^core_clk_register_(delay|eco)${region}_\\d+\$" [$driver getName]]} {
    return ""
  }
  set name [$driver getName]
  set upstream [[$driver findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return $name
}

set added [dict create]
set removed {}
foreach region $trees {
  dict set added $region 0
}
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach region $trees {
    set mean [dict get $means $region]
    if {$mean eq ""} {
      continue
    }
    set root [$block findInst core_clk_register_root$region]
    if {$mean - $target > $stage / 2 && [dict get $added $region] == 0} {
      set name [remove_ahead $root $region]
      if {$name ne ""} {
        lappend removed $name
        dict set added $region -1
        incr changed
      }
      continue
    }
    if {$target - $mean < $stage / 2 || [dict get $added $region] < 0} {
      continue
    }
    set count [dict get $added $region]
    insert_ahead $block $delay_master [$root findITerm A] core_clk_register_eco${region}_$count
    dict set added $region [expr {$count + 1}]
    incr changed
  }
  if {$changed == 0} {
    break
  }
  lassign [tree_means $site_lib] target means
}
puts "eco_clock: delay stages added ahead of the register trees [dict values $added], removed: [llength $removed] $removed"

# SRAM lead
# top_cts_post.tcl hangs each SRAM well ahead of its registers for the
# macro's hold, but the lead it could find was set by the depth of the tree,
# and on the routed top it ranged from 36 to 71 ps. The early ones alone set
# the top's skew across the hierarchy, so each SRAM more than sram_lead ps
# ahead of its tree's mean gets stages ahead of its buffer. Their inputs had
# 35 ps of hold slack at FF, and hold repair follows in the next sessions.
set sram_lead 45.0
set sram_added {}
foreach entry [sram_figures slow] {
  lassign $entry name buffer pin arrival region
  set count 0
  while {[dict get $means $region] - $arrival - $sram_lead > $stage / 2 && $count < 4} {
    insert_ahead $block $delay_master [$buffer findITerm A] ${name}_eco_$count
    incr count
    sta::worst_slack_cmd max
    set arrival [expr {([clock_arrival $pin slow max] + [clock_arrival $pin slow min]) / 2}]
  }
  lappend sram_added $count
}
puts "eco_clock: delay stages added ahead of the SRAM clock buffers $sram_added"

lassign [tree_means $site_lib] target means
report_srams $means
report_top_clock fast [string map {_slow.lib _fast.lib} $site_lib]

write_db $::env(RESULTS_DIR)/5_4_eco_clock.odb

# core_clk figures of the top: H-tree arrivals and the register tree against the partitions' window
# Sourced by top_cts_post.tcl.

# Rise arrival of a clock at a pin in ps, for one corner, late (max) or early (min).
proc clock_arrival {pin corner side {clock_name core_clk}} {
  set found ""
  foreach vertex [[get_pins $pin] vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock] ||
          $path_corner ne $corner || $clock ne $clock_name} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    error "no $side clock arrival at $pin in corner $corner"
  }
  return $found
}

# The partitions' own insertion delay, midway between the view's min and
# max clock tree path at core_clk, in ps.
proc partition_insertion {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "no core_clk pin in $lib_file"
  }
  set text [string range $text $start end]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "no $type for core_clk in $lib_file"
    }
    lappend values $value
  }
  return $values
}

# Top registers on a clock, the partitions and SRAMs left out.
proc top_register_pins {{clock_name core_clk}} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock $clock_name]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {mce_site fakeram7_64x256}} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc htree_figures {corner} {
  sta::worst_slack_cmd max
  set taps {u_site0/core_clk u_site1/core_clk u_site2/core_clk u_site3/core_clk}
  set late {}
  set early {}
  foreach pin $taps {
    lappend late [clock_arrival $pin $corner max]
    lappend early [clock_arrival $pin $corner min]
  }
  # Branches diverge at the root's output (west against east) or at a
  # branch buffer's output (within a side), and OCV below that point counts.
  set worst 0
  foreach i {0 1 2 3} {
    foreach j {0 1 2 3} {
      if {$i == $j} {
        continue
      }
      set split [expr {$i / 2 == $j / 2 ? ($i < 2 ? "core_clk_htree_west/Y" : "core_clk_htree_east/Y") : "core_clk_htree_root/Y"}]
      set common [expr {[clock_arrival $split $corner max] - [clock_arrival $split $corner min]}]
      set mismatch [expr {[lindex $late $i] - [lindex $early $j] - $common}]
      set worst [expr {max($worst, $mismatch)}]
    }
  }
  return [list $late $early $worst]
}

# Indices of the register trees' root buffers.
proc register_trees {} {
  set indices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^core_clk_register_root([0-9]+)$} [$inst getName] -> index]} {
      lappend indices $index
    }
  }
  return [lsort -integer $indices]
}

# The register tree above a register clock pin: the index of the root
# buffer that it hangs from, or -1.
proc register_region {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[regexp {^core_clk_register_root([0-9]+)$} [$driver getName] -> index]} {
      return $index
    }
    set net [[$driver findITerm A] getNet]
  }
  return -1
}

# {count earliest mean latest} over the top's registers at the midpoint of
# early and late arrival, the mean of each register tree, and the late and
# early arrivals' ranges {late_min late_max early_min early_max}.
proc register_figures {corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  set lates {}
  set earlies {}
  set trees [register_trees]
  set by_region [dict create -1 {}]
  foreach region $trees {
    dict set by_region $region {}
  }
  foreach pin [top_register_pins] {
    set late [clock_arrival $pin $corner max]
    set early [clock_arrival $pin $corner min]
    lappend lates $late
    lappend earlies $early
    set arrival [expr {($late + $early) / 2}]
    lappend arrivals $arrival
    if {![info exists ::register_regions($pin)]} {
      set ::register_regions($pin) [register_region $pin]
    }
    dict lappend by_region $::register_regions($pin) $arrival
  }
  set means {}
  foreach region $trees {
    set values [dict get $by_region $region]
    lappend means [expr {[llength $values] ? [mean $values] : ""}]
  }
  set ranges [list [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
    [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$earlies]]
  return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $means $ranges]
}

# Mean arrival of hclk at its registers, in ps.
proc host_clock_mean {corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [top_register_pins hclk] {
    lappend arrivals [expr {([clock_arrival $pin $corner max hclk] + [clock_arrival $pin $corner min hclk]) / 2}]
  }
  return [mean $arrivals]
}

proc report_top_clock {corner lib_file} {
  lassign [htree_figures $corner] late early mismatch
  lassign [partition_insertion $lib_file] inner_min inner_max
  set taps [mean [lmap a $late b $early {expr {($a + $b) / 2}}]]
  set window_min [expr {[tcl::mathfunc::min {*}$early] + $inner_min}]
  set window_max [expr {[tcl::mathfunc::max {*}$late] + $inner_max}]
  set window_mean [expr {$taps + ($inner_min + $inner_max) / 2}]
  lassign [register_figures $corner] count earliest average latest means ranges
  lassign $ranges late_min late_max early_min early_max
  puts [format "top_clock: %s H-tree pins late %s early %s ps, branch mismatch with OCV %.1f ps" $corner \
    [join [lmap value $late {format %.1f $value}] " "] [join [lmap value $early {format %.1f $value}] " "] $mismatch]
  puts [format "top_clock: %s partitions' registers %.1f to %.1f ps (mean %.1f, view's tree %.1f to %.1f)" $corner \
    $window_min $window_max $window_mean $inner_min $inner_max]
  puts [format "top_clock: %s top registers %d, %.1f to %.1f ps, mean %.1f, %+.1f ps from the partitions' mean" \
    $corner $count $earliest $latest $average [expr {$average - $window_mean}]]
  puts [format "top_clock: %s top registers late %.1f to %.1f ps (%.1f), early %.1f to %.1f ps (%.1f)" $corner \
    $late_min $late_max [expr {$late_max - $late_min}] $early_min $early_max [expr {$early_max - $early_min}]]
  puts [format "top_clock: %s register tree means %s ps" $corner \
    [join [lmap value $means {expr {$value eq "" ? "-" : [format %.1f $value]}}] " "]]
  set first [expr {min($earliest, $window_min)}]
  set last [expr {max($latest, $window_max)}]
  puts [format "top_clock: %s every core_clk register %.1f to %.1f ps, skew %.1f ps" $corner $first $last \
    [expr {$last - $first}]]
  return [list $window_mean $means]
}

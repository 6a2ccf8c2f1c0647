# Timing groups of each pin in a fixed order
#
# write_timing_model gives a pin's timing groups in the order that it meets the
# clocks, and that order has differed between machines for the same database
# (scan_en's site_clk2 and site_clk3 groups). Each run of consecutive timing
# groups is sorted by related pin and then by timing type, which no two groups
# of one pin share, so a view's text depends only on its content. The types
# go in the order that the writer gives them within one clock, so that a view
# already in order keeps its bytes.
set timing_type_order {
  min_clock_tree_path max_clock_tree_path
  hold_rising hold_falling setup_rising setup_falling
  rising_edge falling_edge combinational
}

proc timing_group_key {group} {
  set related ""
  set type ""
  foreach line $group {
    regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type
  }
  set rank [lsearch -exact $::timing_type_order $type]
  if {$rank < 0} {
    set rank [llength $::timing_type_order]
  }
  return [list $related [format %02d $rank] $type]
}

proc sort_timing_groups {lines} {
  set sorted {}
  set run {}
  set count [llength $lines]
  set index 0
  while {$index < $count} {
    set line [lindex $lines $index]
    if {![regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} $line]} {
      foreach entry [lsort -index 0 $run] {
        lappend sorted {*}[lindex $entry 1]
      }
      set run {}
      lappend sorted $line
      incr index
      continue
    }

    # one timing group, up to its closing brace
    set group {}
    set depth 0
    while {$index < $count} {
      set line [lindex $lines $index]
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      incr index
      if {$depth == 0} break
    }
    if {$depth != 0} {
      error "sort_timing_groups: unclosed timing group at line $index"
    }
    set key [timing_group_key $group]
    foreach other $run {
      if {[lindex $other 0] eq $key} {
        error "sort_timing_groups: two timing groups with related pin and type $key"
      }
    }
    lappend run [list $key $group]
  }
  foreach entry [lsort -index 0 $run] {
    lappend sorted {*}[lindex $entry 1]
  }
  return $sorted
}

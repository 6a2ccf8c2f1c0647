# ECO 1 sessions: the released state, legal placement and the new paths' figures

source [file join [file dirname [info script]] eco_load.tcl]

set ::eco1_prefix u_reg_master.u_late_counts.
set ::eco1_state $::env(RESULTS_DIR)/5_5_eco1_released.state

proc eco1_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return "[$wire count] [$wire length]"
}

# detailed route wire of the whole design
proc eco1_wire_um {} {
  sta::redirect_string_begin
  report_wire_length -detailed_route -summary
  set total 0.0
  foreach {match length} [regexp -all -inline {([0-9.]+)um} [sta::redirect_string_end]] {
    set total [expr {$total + $length}]
  }
  return $total
}

# released state
# The first session records every cell but fill, with its placement status
# and dont_touch mark, and every signal net with its pins and the size of its
# wire. The later sessions tell the ECO's cells and nets from it.
proc eco1_write_state {} {
  set block [ord::get_db_block]
  set file [open $::eco1_state w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      puts $file [list inst [$inst getName] {*}[eco_inst_state $inst] [$inst getPlacementStatus] [$inst isDoNotTouch]]
    }
  }
  foreach net [$block getNets] {
    if {[eco_signal_net $net]} {
      puts $file [list net [$net getName] [eco1_wire $net] [$net isDoNotTouch] [eco_net_pins $net]]
    }
  }
  close $file
}

proc eco1_read_state {} {
  set insts {}
  set nets {}
  set file [open $::eco1_state]
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    set rest [lassign $line kind name]
    switch $kind {
      inst {dict set insts $name $rest}
      net {dict set nets $name $rest}
      default {error "eco1: unknown line in the released state: $line"}
    }
  }
  close $file
  return [dict create insts $insts nets $nets]
}

proc eco1_released {state inst} {
  set name [$inst getName]
  return [expr {[dict exists $state insts $name] &&
    [lrange [dict get $state insts $name] 0 3] eq [eco_inst_state $inst]}]
}

# Released cells are locked around the legaliser, which then moves only the
# ECO's own cells, and get their status back after it.
proc eco1_legalize {state} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco1_released $state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $state insts $name] && ![eco1_released $state $inst]} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco1: $moved released cells moved or resized"
  }
}

# Only the ECO's cells and nets may change in repair, so every released
# cell and net is dont_touch for its length, and gets its own mark back.
proc eco1_hold_released {state hold} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $state insts $name]} {
      $inst setDoNotTouch [expr {$hold ? 1 : [lindex [dict get $state insts $name] 5]}]
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $state nets $name]} {
      $net setDoNotTouch [expr {$hold ? 1 : [lindex [dict get $state nets $name] 1]}]
    }
  }
}

# parasitics
# Every net gets an estimate from its placement or global route, and then
# the released nets get their extracted values back from the release's SPEF.
# A released net with a new pin keeps its released values.
proc eco1_parasitics {source} {
  estimate_parasitics $source
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO1_SPEF)
  }
}

# new paths: into the ECO's flops, into the read data flops it rewired, and
# into the released scan flop that follows the new ones in their chain. The
# timer finds a pin by its plain name, without the database's escapes.
proc eco1_endpoints {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $::eco1_prefix $name] != 0 || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lappend pins "$name/D" "$name/SI"
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
      set other [string map {\\ {}} [[$load getInst] getName]]
      if {[[$load getMTerm] getName] eq "SI" && [string first $::eco1_prefix $other] != 0} {
        lappend pins "$other/SI"
      }
    }
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend pins "u_cfg_bridge.host_rdata\[$bit\]\$_DFFE_PP_/D"
  }
  return [get_pins $pins]
}

# worst slack over the pins, of every path group
proc eco1_slack {pins corner side} {
  sta::redirect_string_begin
  report_checks -to $pins -scenes $corner -path_delay $side -format end
  set slacks [regexp -all -inline {\s-?[0-9.]+(?= \((?:MET|VIOLATED)\))} [sta::redirect_string_end]]
  if {![llength $slacks]} {
    return none
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc eco1_report {when mode} {
  set pins [eco1_endpoints]
  foreach corner $::env(CORNERS) {
    puts [format "eco1: %s, %s %s new paths setup %s hold %s ps, design setup WNS %.1f hold WNS %.1f ps" \
      $when $mode $corner [eco1_slack $pins $corner max] [eco1_slack $pins $corner min] \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

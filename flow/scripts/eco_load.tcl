# ECO sessions: the routed database with extracted parasitics, and the figures

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc eco_read {odb sdc} {
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  define_process_corner -ext_model_index 0 X

  # A SPEF node of a net that has an instance's name (the clock delay
  # buffers' and the H-tree's) reads back as a pin of that instance and is
  # lost, so such nets get the suffix that final_pre_report.tcl gives them.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
}

# The rules hold one model, so its SPEF is read for each corner, as in the
# final report. Extraction leaves a .totCap file in the working folder, which
# is the project's root here.
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file delete $::env(DESIGN_NAME).totCap
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report {when mode} {
  set total 0
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -violators
    set slew_pins [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
    incr total $slew_pins
    puts [format "eco_repair: %s, %s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps, %d slew pins" \
      $when $mode $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min] $slew_pins]
  }
  if {$total == 0 && [sta::max_slew_violation_count] > 0} {
    error "eco_repair: [sta::max_slew_violation_count] slew violations, none found in report_check_types"
  }
}

# instance state and net pins, to find what an ECO changed
proc eco_inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc eco_signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# placement and net pins of the routed database, from eco_shift_hold.tcl
proc eco_routed_state {} {
  set insts {}
  set nets {}
  set file [open $::env(RESULTS_DIR)/5_4_eco_routed.state]
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    set rest [lassign $line kind name]
    switch $kind {
      inst {dict set insts $name $rest}
      net {dict set nets $name [lindex $rest 0]}
      default {error "eco: unknown line in the routed state: $line"}
    }
  }
  close $file
  return [dict create insts $insts nets $nets]
}

proc eco_destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Before the final report

# The platform leaves M8 and M9 without resistance, and the drop analysis
# stops on them (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# net names
# The H-tree's nets carry the names of the buffers that drive them, which a
# Verilog netlist can't hold (a wire and an instance of one name), so such
# nets get a suffix before the netlist and SPEF are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "final_pre_report: $renamed nets renamed apart from their instances"

# supply pins of dont_touch cells
# The scan_clk H-tree's cells are marked dont_touch in the tree stage, and
# global_connect leaves such cells alone, so in r17 their 22 supply pins were
# on no net although the cells sit on the rails. Nothing repairs after this
# point, so the mark comes off any cell with a free supply pin, and the
# final report's global_connect then ties it.
set freed 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      $inst setDoNotTouch 0
      incr freed
      break
    }
  }
}
puts "final_pre_report: $freed dont_touch cells freed for global_connect"

# setup on the filled layout
# Fill adds coupling, which took the top from +1.8 ps of setup after the
# ECO's routing to -0.1 ps in the final report (run r20). Cells on paths
# within a few ps of a miss at SS move to a faster threshold voltage. Every
# flavour of a cell has the same outline and pins, so no wire moves.
set_propagated_clock [all_clocks]
# The extraction runs in a session of its own on a copy. extract_parasitics
# rewrites the wires of the database that it runs on, and in run r21 that
# dropped the router's patches from the final layout (22,800 routing faults).
set copy $::env(OBJECTS_DIR)/6_pre_report.odb
set spef $::env(OBJECTS_DIR)/6_pre_report.spef
write_db $copy
set script [open $::env(OBJECTS_DIR)/6_pre_report_extract.tcl w]
puts $script "read_db $copy"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $spef"
close $script
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $::env(OBJECTS_DIR)/6_pre_report_extract.tcl \
  > $::env(LOG_DIR)/6_pre_report_extract.log 2>@1
file delete $copy $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -corner fast -min]
# repair_timing -sequence vt_swap stopped with a segmentation fault on this
# database, so the swap is done here, a round at a time.
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

set block [ord::get_db_block]
set swaps {}
set swapped 0
for {set round 0} {$round < 4 && [worst_slack -corner slow -max] < 5.0} {incr round} {
  sta::redirect_string_begin
  report_checks -corner slow -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 5.0
  set paths [sta::redirect_string_end]
  set insts {}
  foreach line [split $paths \n] {
    if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)/\S+\s+\((\S+)\)} $line -> inst cell] &&
        ![string match {SDF*} $cell] && ![string match {DFF*} $cell]} {
      dict set insts $inst 1
    }
  }
  set count 0
  foreach name [dict keys $insts] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [faster_master [[$inst getMaster] getName]]
    if {$master ne "NULL"} {
      lappend swaps $inst [$inst getMaster]
      $inst swapMaster $master
      incr count
    }
  }
  incr swapped $count
  if {$count == 0} {
    break
  }
}
puts "final_pre_report: $swapped cells moved to a faster threshold voltage"

# The drivers of pins over the slew limit get a faster flavour too, whose
# stronger output brings a long wire's far end under the limit.
set drivers 0
for {set round 0} {$round < 2} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slews [sta::redirect_string_end]
  set count 0
  foreach line [split $slews \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set slash [string last / $pin_name]
    if {$slash < 0} {
      set load [$block findBTerm $pin_name]
    } else {
      set load [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$load ne "NULL"} {
        set load [$load findITerm [string range $pin_name [expr {$slash + 1}] end]]
      }
    }
    if {$load eq "NULL"} {
      error "final_pre_report: slew pin $pin_name not found"
    }
    set net [$load getNet]
    set inst NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      set master [faster_master [[$inst getMaster] getName]]
      if {$master ne "NULL"} {
        lappend swaps $inst [$inst getMaster]
        $inst swapMaster $master
        incr count
      }
    }
  }
  incr drivers $count
  if {$count == 0} {
    break
  }
}
puts "final_pre_report: $drivers drivers of slew faults moved to a faster threshold voltage"

# A faster cell also shortens the early paths through it. Should hold at FF
# end below zero, every swap is taken back, latest first.
set hold_after [worst_slack -corner fast -min]
if {$hold_after < 0 && $hold_after < $hold_before} {
  foreach {master inst} [lreverse $swaps] {
    $inst swapMaster $master
  }
  puts [format "final_pre_report: hold at FF %.1f ps after the swaps, so all %d were taken back" \
    $hold_after [expr {[llength $swaps] / 2}]]
}
puts [format "final_pre_report: setup at SS %.1f to %.1f ps, hold at FF %.1f to %.1f ps" \
  $setup_before [worst_slack -corner slow -max] $hold_before [worst_slack -corner fast -min]]

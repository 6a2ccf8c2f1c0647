# Flat timing of mce_top with its four partitions, one mode at one corner
#
# sta -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl   (from the project root)
#   MODE          func or shift (default func)
#   CORNER        slow or fast (default slow)
#   TOP_NETLIST   default build/mce_top/6_final.v, and TOP_SPEF build/mce_top/6_final.spef
#   SITE_NETLIST  default build/mce_site/6_final.v, and SITE_SPEF build/mce_site/6_final.spef
#   SDC           default constraints/mce_top.MODE.sdc, or a hand-off file of the mode and corner
#   OUT           folder for the path and arrival reports (default build/flat_timing)

# The constraints are read at the global level, where they set variables of
# their own (inputs, site), so this script keeps its state in one array.
array set flat {
  insertion_limit 600.0
  insertion_aim 580.0
  skew_limit 100.0
  gray_delay_limit 600.0
  gray_spread_limit 150.0
  sites {u_site0 u_site1 u_site2 u_site3}
}

proc finish {verdict text} {
  puts "flat_timing: $verdict $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flat(mode) [setting MODE func]
set flat(corner) [setting CORNER slow]
set flat(out) [setting OUT build/flat_timing]
set flat(inputs) [dict create \
  TOP_NETLIST [setting TOP_NETLIST build/mce_top/6_final.v] \
  TOP_SPEF [setting TOP_SPEF build/mce_top/6_final.spef] \
  SITE_NETLIST [setting SITE_NETLIST build/mce_site/6_final.v] \
  SITE_SPEF [setting SITE_SPEF build/mce_site/6_final.spef] \
  SDC [setting SDC constraints/mce_top.$flat(mode).sdc]]
set flat(session) "$flat(mode) $flat(corner)"

if {$flat(mode) ni {func shift}} {
  finish ERROR "unknown MODE $flat(mode)"
}
if {![dict exists {slow SS fast FF} $flat(corner)]} {
  finish ERROR "unknown CORNER $flat(corner)"
}
dict for {name path} $flat(inputs) {
  if {![file readable $path]} {
    finish ERROR "$flat(session): cannot read $name $path"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  finish ERROR "$flat(session): FLOW_HOME is not set"
}
file mkdir $flat(out)
set flat(started) [clock milliseconds]
proc elapsed {} {
  format "%.0f s" [expr {([clock milliseconds] - $::flat(started)) / 1000.0}]
}

# Liberty
# The standard cells at the corner in every Vt, as the flow lists them, and the
# macros' typical views, which are all there is.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $flat(corner)]
set lib_files {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      finish ERROR "$flat(session): no single Liberty file for $group $vt $process in $lib_dir"
    }
    lappend lib_files [lindex $found 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_64x256} {
  lappend lib_files $lib_dir/$macro.lib
}
foreach lib $lib_files {
  if {[catch {read_liberty $lib} message]} {
    finish ERROR "$flat(session): read_liberty $lib failed: $message"
  }
}

# netlists
# The partition's final netlist defines mce_site, so the top links it as a
# module rather than as the abstract's Liberty cell, which is not read.
foreach name {SITE_NETLIST TOP_NETLIST} {
  if {[catch {read_verilog [dict get $flat(inputs) $name]} message]} {
    finish ERROR "$flat(session): read_verilog [dict get $flat(inputs) $name] failed: $message"
  }
}
if {[catch {link_design -no_black_boxes mce_top} message] || ![sta::network_is_linked]} {
  finish ERROR "$flat(session): link_design mce_top failed, see the warnings above ($message)"
}
foreach site $flat(sites) {
  set cell [get_cells -quiet $site]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "mce_site" || [$cell is_leaf]} {
    finish ERROR "$flat(session): $site is not a linked mce_site module"
  }
}
puts "linked mce_top with [join $flat(sites) {, }] ([elapsed])"

# parasitics
# Each level's own extraction, the partition's once for each instance. Read
# before the constraints, whose port budgets measure the tree.
if {[catch {read_spef [dict get $flat(inputs) TOP_SPEF]} message]} {
  finish ERROR "$flat(session): read_spef [dict get $flat(inputs) TOP_SPEF] failed: $message"
}
foreach site $flat(sites) {
  if {[catch {read_spef -path $site [dict get $flat(inputs) SITE_SPEF]} message]} {
    finish ERROR "$flat(session): read_spef -path $site [dict get $flat(inputs) SITE_SPEF] failed: $message"
  }
}
puts "read SPEF for the top and four partitions ([elapsed])"

# constraints
# The top's mode constraints with clocks propagated, as sign-off reads them.
# The partition's own mode file makes its ports clocks and budgets, which the
# top replaces, so only what acts inside it is added: the 10% derate on its
# typical-only macros and, in func, its crossing bounds in each instance. Its
# reset bound starts at its site_rst_n pin, which the top's bound from the
# site_rst ports already covers.
set ::clock_tree_built 1
if {[catch {read_sdc [dict get $flat(inputs) SDC]} message]} {
  finish ERROR "$flat(session): read_sdc [dict get $flat(inputs) SDC] failed: $message"
}
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
if {$flat(mode) eq "func"} {
  foreach site $flat(sites) {
    current_instance $site
    if {[catch {source constraints/mce_site.crossings.sdc} message]} {
      current_instance
      finish ERROR "$flat(session): the partition's crossings in $site failed: $message"
    }
    current_instance
  }
}
set_propagated_clock [all_clocks]
puts "read [dict get $flat(inputs) SDC] ([elapsed])"

set flat(faults) 0
proc fault {text} {
  puts "FAULT $text"
  incr ::flat(faults)
}

# annotation
# A driver with no load, such as an unused macro output, needs no parasitics.
proc drives_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  fault "annotation report not understood: [string range [string trim $annotation] 0 200]"
}
set unannotated {}
set loadless 0
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)\s*$} $line -> name]} {
    if {[drives_load $name]} {
      lappend unannotated $name
    } else {
      incr loadless
    }
  }
}
if {[llength $unannotated] > 0} {
  fault "[llength $unannotated] drivers with loads lack parasitics, first [lrange $unannotated 0 4]"
}
puts "drivers without parasitics: [llength $unannotated] with loads, $loadless without"

# slack
# Every check with a required time: setup, recovery and gating at max, their
# early twins at min. Slack in ps.
set figures [dict create]
foreach {side label} {max setup min hold} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  dict set figures $label [list $worst $total]
  puts [format "%-5s WNS %8.1f ps  TNS %10.1f ps" $label $worst $total]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $flat(out)/$flat(mode)_$flat(corner)_$label.rpt
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 4] {
    set path [$end path]
    puts [format "  %8.1f ps  %s -> %s" [expr {[$end slack] * 1e12}] \
      [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]]
  }
}
puts "timed ([elapsed])"

# Gray pointer buses
# Each partition instance's buses, measured as scripts/gray_report.tcl
# measures them in the partition alone: the data path of every bit into a
# first synchronizer stage of two bits or more, without clock latency. The
# partition's crossing bounds read above give each bit its path.
if {$flat(mode) eq "func"} {
  set buses [dict create]
  foreach cell [all_registers -cells] {
    if {[regexp {^(.*)sync_stage1} [get_full_name $cell] -> prefix]} {
      dict lappend buses $prefix $cell
    }
  }
  set gray_buses 0
  dict for {prefix cells} $buses {
    if {[llength $cells] < 2} {
      continue
    }
    set delays {}
    foreach cell $cells {
      set pin [get_pins -of_objects $cell -filter "direction==input && is_register_clock==0"]
      set path [find_timing_paths -to $pin -path_delay max]
      if {$path eq "" || [$path is_unconstrained] || ![$path is_path_delay]} {
        fault "[get_full_name $pin] is not timed as a bounded crossing"
        continue
      }
      lappend delays [expr {[$path data_arrival_time] * 1e12}]
    }
    if {[llength $delays] == 0} {
      continue
    }
    incr gray_buses
    set name [string trimright $prefix .]
    set longest [tcl::mathfunc::max {*}$delays]
    set spread [expr {$longest - [tcl::mathfunc::min {*}$delays]}]
    puts [format "gray %-44s %2d bits  delay %6.1f ps  spread %5.1f ps" $name [llength $cells] $longest $spread]
    if {$longest > $flat(gray_delay_limit)} {
      fault [format "gray bus %s delay %.1f ps over %.0f ps" $name $longest $flat(gray_delay_limit)]
    }
    if {$spread > $flat(gray_spread_limit)} {
      fault [format "gray bus %s spread %.1f ps over %.0f ps" $name $spread $flat(gray_spread_limit)]
    }
  }
  if {$gray_buses == 0} {
    fault "no Gray bus found"
  }
  puts "measured $gray_buses Gray buses ([elapsed])"
}

# core_clk arrivals
# From the core_clk port to the active edge at every core_clk register of the
# top and the partitions, early and late, with the derates. Skew is the spread
# of the late arrivals, and of the early ones, whichever is wider. The SRAMs
# and the register file are registers to the timer, and count as such.
proc active_edge {pin} {
  set edge rise
  foreach vertex [$pin vertices] {
    set arcs [$vertex out_edge_iterator]
    while {[$arcs has_next]} {
      set arc [$arcs next]
      if {[$arc role] eq "Reg Clk to Q" || [$arc role] eq "Latch En to Q"} {
        set edge [expr {[[lindex [$arc timing_arcs] 0] from_edge_name] eq "fall" ? "fall" : "rise"}]
      }
    }
    $arcs finish
  }
  return $edge
}

# Earliest early or latest late arrival of one edge at a pin, in ps.
proc arrival {pin edge side} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set time [expr {[[$paths next] arrival] * 1e12}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

proc level_of {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::flat(sites) ? $first : "top"}]
}

set clock_text ""
if {[llength [get_clocks -quiet core_clk]] == 0} {
  puts "note: no core_clk in mode $flat(mode), so its arrivals are not measured"
} else {
  set port [sta::get_port_pin [get_ports core_clk]]
  set port_early [arrival $port rise min]
  set port_late [arrival $port rise max]
  set table [open $flat(out)/$flat(mode)_$flat(corner)_core_clk.txt w]
  puts $table "# core_clk arrival from the port, ps: pin early late (mode $flat(mode), corner $flat(corner))"
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"core_clk" ni $clocks} {
      continue
    }
    set name [get_full_name $pin]
    if {[llength $clocks] > 1} {
      fault "$name sees several clocks: $clocks"
      continue
    }
    set edge [active_edge $pin]
    set early [arrival $pin $edge min]
    set late [arrival $pin $edge max]
    if {$early eq "" || $late eq ""} {
      fault "no core_clk arrival at $name"
      continue
    }
    set early [expr {$early - $port_early}]
    set late [expr {$late - $port_late}]
    puts $table [format "%s %.1f %.1f" $name $early $late]
    dict lappend registers [level_of $name] [list $early $late]
    dict lappend registers all [list $early $late]
  }
  close $table
  puts [format "core_clk port arrival %.1f / %.1f ps (early / late), counted from there" $port_early $port_late]

  if {![dict exists $registers all]} {
    fault "no core_clk register reached"
  } else {
    foreach level [concat top $flat(sites) all] {
      if {![dict exists $registers $level]} {
        fault "no core_clk register in $level"
        continue
      }
      set early [lmap pair [dict get $registers $level] {lindex $pair 0}]
      set late [lmap pair [dict get $registers $level] {lindex $pair 1}]
      set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
      set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
      set skew [expr {max($early_spread, $late_spread)}]
      set insertion [tcl::mathfunc::max {*}$late]
      puts [format "core_clk %-8s %6d registers  early %6.1f to %6.1f  late %6.1f to %6.1f ps  skew %5.1f ps" \
        $level [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
        [tcl::mathfunc::min {*}$late] $insertion $skew]
    }
    if {$insertion > $flat(insertion_limit)} {
      fault [format "core_clk insertion %.1f ps over %.0f ps" $insertion $flat(insertion_limit)]
    } elseif {$insertion > $flat(insertion_aim)} {
      puts [format "note: core_clk insertion %.1f ps is over the %.0f ps that the plan aims at" $insertion $flat(insertion_aim)]
    }
    if {$skew > $flat(skew_limit)} {
      fault [format "core_clk skew %.1f ps over %.0f ps" $skew $flat(skew_limit)]
    }
    set clock_text [format ", core_clk insertion %.1f ps, skew %.1f ps" $insertion $skew]
  }
}

# slew and capacitance
# The top's sign-off reads the partitions as Liberty cells, so the cells just
# inside a partition's pins are checked against their limits only here.
set slew_pins [sta::max_slew_violation_count]
set capacitance_pins [sta::max_capacitance_violation_count]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 1
set electrical [sta::redirect_string_end]
set table [open $flat(out)/$flat(mode)_$flat(corner)_electrical.rpt w]
puts $table $electrical
close $table
puts "slew over the limit on $slew_pins pins, capacitance on $capacitance_pins pins"
if {$slew_pins > 0 || $capacitance_pins > 0} {
  set worst [lrange [lsearch -all -inline -regexp [split $electrical "\n"] {VIOLATED}] 0 2]
  fault "slew over the limit on $slew_pins pins and capacitance on $capacitance_pins pins, worst [join [lmap line $worst {lindex $line 0}] {, }]"
}

lassign [dict get $figures setup] setup_worst setup_total
lassign [dict get $figures hold] hold_worst hold_total
if {$setup_worst < 0} {
  fault [format "setup WNS %.1f ps, TNS %.1f ps" $setup_worst $setup_total]
}
if {$hold_worst < 0} {
  fault [format "hold WNS %.1f ps, TNS %.1f ps" $hold_worst $hold_total]
}

set text [format "%s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps, %d slew and %d capacitance pins%s (%s)" \
  $flat(session) $setup_worst $setup_total $hold_worst $hold_total $slew_pins $capacitance_pins $clock_text [elapsed]]
if {$flat(faults) > 0} {
  finish FAIL $text
}
finish PASS $text

# Clock tree figures per domain: insertion delay from the clock port and skew at the registers
#
# openroad -exit -no_splash -threads 2 scripts/clock_report.tcl
#   ODB        database after clock tree synthesis (required)
#   SDC        one mode's constraints (required)
#   SPEF       extracted parasitics; without it they are estimated from placement
#   CORNER     slow or fast (default slow)
#   LIB_FILES  Liberty files beyond the platform's views, such as a partition's
#   LIMITS     "clock skew insertion ..." in ps; default by design name below

# Skew is global, the spread of rise arrivals over every register of the domain.
# The memories' clock pins count as registers and are listed as well. A
# hardened partition's clock pin is not a register: its registers arrive
# after the pin by its view's clock tree path, and they count that way.
set limits_by_design {
  mce_site {core_clk {80 350} site_clk {80 350}}
  mce_top  {core_clk {100 600}}
}
set partitions_by_design {
  mce_top {mce_site}
}

proc finish {verdict text} {
  puts "clock_report: $verdict $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach name {ODB SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    finish ERROR "cannot read $name ([expr {[info exists ::env($name)] ? $::env($name) : {not set}}])"
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne "" && ![file readable $::env(SPEF)]} {
  finish ERROR "cannot read SPEF $::env(SPEF)"
}

# database
if {[catch {read_db $::env(ODB)} message]} {
  finish ERROR "read_db failed: $message"
}
set block [ord::get_db_block]
set design [$block getName]

if {[info exists ::env(LIMITS)] && $::env(LIMITS) ne ""} {
  set limits [dict create]
  foreach {clock skew insertion} $::env(LIMITS) {
    dict set limits $clock [list $skew $insertion]
  }
} elseif {[dict exists $limits_by_design $design]} {
  set limits [dict get $limits_by_design $design]
} else {
  finish ERROR "no limits for design $design (set LIMITS)"
}

# Liberty
# The platform's views at the corner of every Vt in use, in the versions that
# the flow reads, and its macros' typical views come first. LIB_FILES adds the
# rest, such as a hardened partition's view.
suppress_message STA 1212
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corner $::env(CORNER)
}
if {![dict exists {slow SS fast FF} $corner]} {
  finish ERROR "unknown CORNER $corner"
}
set process [dict get {slow SS fast FF} $corner]
set lib_files {}
set vts {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  if {[$master isBlock]} {
    set lib $platform_dir/lib/NLDM/$name.lib
    if {[file exists $lib] && $lib ni $lib_files} {
      lappend lib_files $lib
    }
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] && $vt ni $vts} {
    lappend vts $vt
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        finish ERROR "no single Liberty file for $group ${vt}VT $process"
      }
      set lib_files [concat $found $lib_files]
    }
  }
}
if {[info exists ::env(LIB_FILES)]} {
  foreach lib $::env(LIB_FILES) {
    if {![file readable $lib]} {
      finish ERROR "cannot read Liberty $lib"
    }
    if {[file normalize $lib] ni [lmap file $lib_files {file normalize $file}]} {
      lappend lib_files $lib
    }
  }
}
foreach lib $lib_files {
  if {[catch {read_liberty $lib} message]} {
    finish ERROR "read_liberty $lib failed: $message"
  }
}
dict for {name master} $masters {
  if {[$master isBlock] && [get_lib_cells -quiet */$name] eq {}} {
    finish ERROR "no Liberty for macro $name (add it to LIB_FILES)"
  }
}

# hardened partitions
# Each partition's view must give the rise values of min_clock_tree_path and
# max_clock_tree_path on its clock pins, which are read from the Liberty text.
proc view_tree_paths {lib_file cell_name} {
  set channel [open $lib_file]
  set paths [dict create]
  set cell ""
  set pin ""
  set type ""
  set rise 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
      set pin ""
    } elseif {$cell ne $cell_name} {
      continue
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> side]} {
      set type $side
      set rise 0
    } elseif {[regexp {timing_type\s*:} $line]} {
      set type ""
    } elseif {$type ne "" && [regexp {^\s*cell_rise\s*\(} $line]} {
      set rise 1
    } elseif {$type ne "" && [regexp {^\s*cell_fall\s*\(} $line]} {
      set rise 0
    } elseif {$type ne "" && $rise && [regexp {values\s*\(\s*"([-0-9.eE+]+)"\s*\)} $line -> value]} {
      dict set paths $pin $type $value
      set rise 0
    }
  }
  close $channel
  return $paths
}

set partitions [dict create]
set partition_masters {}
if {[dict exists $partitions_by_design $design]} {
  set partition_masters [dict get $partitions_by_design $design]
}
foreach name $partition_masters {
  if {![dict exists $masters $name]} {
    finish ERROR "$design has no instance of the partition $name"
  }
  foreach lib $lib_files {
    if {[string match *.gz $lib]} {
      continue
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {[string first "cell (\"$name\")" $text] < 0 && [string first "cell ($name)" $text] < 0} {
      continue
    }
    if {[catch {view_tree_paths $lib $name} paths]} {
      finish ERROR "cannot read Liberty $lib: $paths"
    }
    dict set partitions $name $paths
  }
  if {![dict exists $partitions $name] || [dict size [dict get $partitions $name]] == 0} {
    finish ERROR "no clock tree paths for the partition $name in its Liberty view (add it to LIB_FILES)"
  }
}

# constraints
if {[catch {read_sdc $::env(SDC)} message]} {
  finish ERROR "read_sdc failed: $message"
}

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {[catch {read_spef $::env(SPEF)} message]} {
    finish ERROR "read_spef failed: $message"
  }
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# Latest rise arrival at a pin, in ps.
proc rise_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set arrival [expr {[[$iterator next] arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $iterator finish
  }
  return $latest
}

# A register clock net with more loads than a tree leaf would drive means CTS has not run.
set faults 0
set registers [all_registers -cells]
set register_pins [get_pins -quiet -of_objects $registers -filter "is_register_clock==1"]
set clock_loads 0
set worst_net ""
foreach pin $register_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [$net getITermCount] > $clock_loads} {
    set clock_loads [$net getITermCount]
    set worst_net [$net getName]
  }
}
if {$clock_loads > 64} {
  finish FAIL "$design: no clock tree, net $worst_net drives $clock_loads register clock pins"
}

# sinks by clock, and the partitions' clock pins
set sinks [dict create]
set partition_pins [dict create]
foreach pin $register_pins {
  set clocks [get_property $pin clocks]
  set master_name [get_property [get_cells -of_objects $pin] ref_name]
  if {[dict exists $partitions $master_name]} {
    set port [get_property $pin lib_pin_name]
    set paths [dict get $partitions $master_name]
    if {![dict exists $paths $port min] || ![dict exists $paths $port max]} {
      puts "FAULT [get_full_name $pin]: no min and max clock tree path for $port in the view of $master_name"
      incr faults
      continue
    }
    foreach clock $clocks {
      dict lappend partition_pins [get_name $clock] [list $pin [dict get $paths $port min] [dict get $paths $port max]]
    }
    continue
  }
  if {[llength $clocks] > 1} {
    puts "FAULT [get_full_name $pin] sees several clocks: [lmap clock $clocks {get_name $clock}]"
    incr faults
    continue
  }
  if {[llength $clocks] == 1} {
    dict lappend sinks [get_name [lindex $clocks 0]] $pin
  }
}

set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0 &&
      ![dict exists $partitions [$master getName]]} {
    lappend macro_masters [$master getName]
  }
}
set macro_pins {}
foreach master $macro_masters {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name==$master" *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 1} {
        lappend macro_pins [list [get_name [lindex $clocks 0]] $pin]
      }
    }
  }
}

# per domain
set summary {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set origin [rise_arrival $source]
  if {$origin eq ""} {
    set origin 0.0
  }
  set arrivals {}
  if {[dict exists $sinks $clock_name]} {
    foreach pin [dict get $sinks $clock_name] {
      set arrival [rise_arrival $pin]
      if {$arrival eq ""} {
        puts "FAULT $clock_name: no clock arrival at [get_full_name $pin]"
        incr faults
        continue
      }
      lappend arrivals [expr {$arrival - $origin}]
    }
  }
  set reached [llength $arrivals]
  set partition_lines {}
  if {[dict exists $partition_pins $clock_name]} {
    foreach entry [dict get $partition_pins $clock_name] {
      lassign $entry pin inner_min inner_max
      set arrival [rise_arrival $pin]
      if {$arrival eq ""} {
        puts "FAULT $clock_name: no clock arrival at [get_full_name $pin]"
        incr faults
        continue
      }
      set arrival [expr {$arrival - $origin}]
      lappend arrivals [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]
      lappend partition_lines [format "  partition %-32s pin %6.1f ps, registers %6.1f to %6.1f ps (view's tree %.1f to %.1f)" \
        [get_full_name $pin] $arrival [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}] $inner_min $inner_max]
    }
  }
  set limited [dict exists $limits $clock_name]
  if {[llength $arrivals] == 0} {
    if {$limited} {
      puts "FAULT $clock_name: no register reached"
      incr faults
    }
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  set line [format "clock %-10s %6d registers  insertion %6.1f to %6.1f ps  skew %5.1f ps" \
    $clock_name $reached $earliest $latest $skew]
  if {[llength $partition_lines]} {
    append line [format "  (and %d partitions)" [llength $partition_lines]]
  }
  if {$limited} {
    lassign [dict get $limits $clock_name] skew_limit insertion_limit
    set over {}
    if {$skew > $skew_limit} {
      lappend over [format "skew %.1f ps over %s ps" $skew $skew_limit]
    }
    if {$latest > $insertion_limit} {
      lappend over [format "insertion %.1f ps over %s ps" $latest $insertion_limit]
    }
    append line [format "  (limits %s and %s ps)  %s" $skew_limit $insertion_limit [expr {[llength $over] ? "FAIL" : "ok"}]]
    puts $line
    foreach text $over {
      puts "  FAULT $text"
      incr faults
    }
    lappend summary [format "%s skew %.1f insertion %.1f" $clock_name $skew $latest]
  } else {
    puts "$line  (no limit)"
  }

  foreach text $partition_lines {
    puts $text
  }
  foreach entry $macro_pins {
    lassign $entry macro_clock pin
    if {$macro_clock eq $clock_name} {
      set arrival [rise_arrival $pin]
      if {$arrival ne ""} {
        puts [format "  macro %-40s insertion %6.1f ps" [get_full_name $pin] [expr {$arrival - $origin}]]
      }
    }
  }
}

dict for {clock_name limit} $limits {
  if {[llength [get_clocks -quiet $clock_name]] == 0} {
    puts "FAULT clock $clock_name is not defined"
    incr faults
  }
}

set text "$design $corner ($parasitics): [join $summary {, }]"
if {$faults > 0} {
  finish FAIL $text
}
finish PASS $text

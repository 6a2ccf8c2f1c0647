# Hand-off constraints of one mode at one corner, from the routed database
#
# Run through ORFS's 'run' target with CORNERS set to one corner and MODE to
# func or shift. The project's mode file is read as sign-off reads it, and
# every constraint command that it calls is written again with its objects
# named and its comment carried over. A port delay against a register's clock
# pin (at_mean_arrival) becomes a plain number from the clock port, with that
# pin's clock arrival at this corner counted in as sign-off counts it. So the
# file reads with the netlist and Liberty alone.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set mode $::env(MODE)
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set source_sdc constraints/$design.$mode.sdc
set target $::env(RESULTS_DIR)/$design.$mode.$corner.sdc

# commands that are written again
# Every other command in the mode's files, apart from Tcl itself and the
# object queries, stops the script, so that nothing is left out unseen.
set recorded_commands {
  create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
  set_timing_derate set_max_delay set_false_path set_input_delay set_output_delay
}
set query_commands {get_ports get_pins get_cells get_clocks get_lib_cells all_inputs all_outputs}
set tcl_words {set foreach if proc return source concat expr lappend}

proc sdc_files {file} {
  set files [list $file]
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
      lappend files {*}[sdc_files $inner]
    }
  }
  return $files
}

foreach file [sdc_files $source_sdc] {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set ::file_lines($file) $lines
  foreach line $lines {
    if {![regexp {^\s*([a-z_]+)\M} $line -> word]} continue
    if {[regexp {^\s*#} $line]} continue
    if {$word in $recorded_commands || $word in $query_commands || $word in $tcl_words} continue
    if {[regexp {^(set|create|unset|group|remove|reset)_} $word]} {
      error "write_handoff_sdc: $file uses $word, which this script does not write"
    }
  }
}

# object queries
# Each query's result is kept with its text, so that a command given that
# exact list writes the query again, and each object with its kind and name
# for lists that were put together in Tcl.
set ::query_text [dict create]
set ::object_name [dict create]
foreach query $query_commands {
  rename $query handoff_$query
  proc $query {args} [string map [list QUERY $query] {
    set objects [uplevel 1 [linsert $args 0 handoff_QUERY]]
    dict set ::query_text $objects [linsert $args 0 QUERY]
    foreach object $objects {
      switch QUERY {
        get_ports - all_inputs - all_outputs { dict set ::object_name $object [list get_ports [sta::get_full_name $object]] }
        get_pins { dict set ::object_name $object [list get_pins [sta::get_full_name $object]] }
        get_cells { dict set ::object_name $object [list get_cells [sta::get_full_name $object]] }
        get_clocks { dict set ::object_name $object [list get_clocks [sta::get_name $object]] }
      }
    }
    return $objects
  }]
}

proc object_words {objects} {
  if {[dict exists $::query_text $objects]} {
    return "\[[dict get $::query_text $objects]\]"
  }
  set kinds [dict create]
  foreach object $objects {
    if {![dict exists $::object_name $object]} {
      error "write_handoff_sdc: $object came from no object query"
    }
    lassign [dict get $::object_name $object] kind name
    dict lappend kinds $kind $name
  }
  set words {}
  dict for {kind names} $kinds {
    set rows {}
    set names [lsort -dictionary -unique $names]
    for {set first 0} {$first < [llength $names]} {incr first 6} {
      lappend rows [lrange $names $first [expr {$first + 5}]]
    }
    if {[llength $rows] == 1} {
      lappend words "\[$kind [list $names]\]"
    } else {
      lappend words "\[$kind \{\n  [join $rows "\n  "]\n\}\]"
    }
  }
  return [join $words " "]
}

# recording
# OpenSTA reads the first word of each calling frame's text as a list, so the
# wrappers avoid {*} in the lines that call through. The comment block above a command's line, or above the loop that holds
# it, goes out once, ahead of the first command that it belongs to.
set ::records {}

proc source_line {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source"} continue
    set file [dict get $frame file]
    foreach known [array names ::file_lines] {
      if {[file normalize $known] eq [file normalize $file]} {
        return [list $known [dict get $frame line]]
      }
    }
  }
  return {}
}

proc comment_above {file line} {
  set lines $::file_lines($file)
  set index [expr {$line - 2}]
  while {$index >= 0 && [string trim [lindex $lines $index]] ne "" &&
         ![regexp {^\s*#} [lindex $lines $index]]} {
    incr index -1
  }
  set last $index
  while {$index >= 0 && [regexp {^\s*#} [lindex $lines $index]]} {
    incr index -1
  }
  if {$last < 0 || $index == $last} {
    return {}
  }
  return [list "$file:[expr {$index + 2}]" [lrange $lines [expr {$index + 1}] $last]]
}

foreach command $recorded_commands {
  rename $command handoff_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::records [list COMMAND $args [source_line]]
    uplevel 1 [linsert $args 0 handoff_COMMAND]
  }]
}

# the mode as sign-off reads it
# The file is sourced, not given to read_sdc, because read_sdc evaluates it
# line by line and the frames would then hold no file lines for the comments.
set ::clock_tree_built 1
source $source_sdc
foreach command $recorded_commands {
  rename $command {}
  rename handoff_$command $command
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# clock arrival of a reference pin, in ps, at its rising edge
proc pin_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name]} continue
    if {$name ne $clock} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "write_handoff_sdc: no $side arrival of $clock at [sta::get_full_name $pin]"
  }
  return [sta::time_sta_ui $found]
}

# port delays
# Gives one line per side. Sign-off counts a -max delay from the reference
# pin's late arrival and a -min delay from its early one, for inputs and
# outputs alike. An input launches there, so the arrival is added to its
# budget, and an output is captured there, so it is taken off.
proc port_delay_lines {command words} {
  set clock ""
  set reference ""
  set sides {}
  set flags {}
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [lindex $words [incr index]] }
      -reference_pin { set reference [lindex $words [incr index]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -add_delay { lappend flags $word }
      default {
        if {[string index $word 0] eq "-"} {
          error "write_handoff_sdc: $command $word is not written"
        }
        lappend values $word
      }
    }
  }
  lassign $values delay ports
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set value $delay
    if {$reference ne "" && $command eq "set_input_delay"} {
      set value [expr {$delay + [pin_arrival $reference $clock $side]}]
    } elseif {$reference ne ""} {
      set value [expr {$delay - [pin_arrival $reference $clock $side]}]
    }
    lappend lines [concat $command -clock $clock -$side $flags [format %.3f $value] [object_words $ports]]
  }
  return $lines
}

proc command_line {command words} {
  set line $command
  foreach word $words {
    if {[dict exists $::query_text $word] || [dict exists $::object_name [lindex $word 0]]} {
      append line " " [object_words $word]
    } elseif {[string is double -strict $word] || [regexp {^-?[A-Za-z_]\w*$} $word]} {
      append line " " $word
    } else {
      append line " " [list $word]
    }
  }
  return $line
}

# writing
set output [open $target w]
puts $output "# Generated by flow/scripts/write_handoff_sdc.tcl (make $design-views) from the routed $design, $mode mode, $corner corner"
puts $output "#"
puts $output "# Port delays count from the clock port. Each budget holds the clock arrival"
puts $output "# at this corner of the register that it is counted from, added for an input"
puts $output "# and taken off for an output. Times in ps, capacitance in fF, as in the"
puts $output "# Liberty views."
puts $output ""
puts $output "set_units -time ps -capacitance fF"
puts $output ""
puts $output "# Sign-off times the block on chip variation, with removal and recovery checks"
puts $output "# on, and so should a reader."
puts $output "set_operating_conditions -analysis_type on_chip_variation"
set written {}
set delays 0
set clocks {}
foreach record $::records {
  lassign $record command words place
  if {[llength $place] && [lindex $place 0] ni $written} {
    lappend written [lindex $place 0] "[lindex $place 0]:1"
    set heading {}
    foreach line $::file_lines([lindex $place 0]) {
      if {![regexp {^\s*#} $line]} break
      lappend heading $line
    }
    if {[llength $heading]} {
      puts $output ""
      puts $output [join $heading "\n"]
    }
  }
  if {[llength $place]} {
    set comment [comment_above {*}$place]
    if {[llength $comment] && [lindex $comment 0] ni $written} {
      lappend written [lindex $comment 0]
      puts $output ""
      puts $output [join [lindex $comment 1] "\n"]
    }
  }
  if {$command in {set_input_delay set_output_delay}} {
    foreach line [port_delay_lines $command $words] {
      puts $output $line
      incr delays
    }
    continue
  }
  puts $output [command_line $command $words]
  if {$command eq "create_clock"} {
    lappend clocks [lindex $words [expr {[lsearch -exact $words -name] + 1}]]
  }
}
puts $output ""
puts $output "# routed clock trees"
puts $output "set_propagated_clock \[get_clocks [list $clocks]\]"
close $output
puts "write_handoff_sdc: [llength $::records] commands, $delays port delay lines, clocks $clocks, to $target"

# ECO 1: the ECO's netlist against the patched synthesis, register by register
#
# Run as yosys -c with ECO1_GOLD (the patched synthesis), GATE (the ECO's
# netlist), ECO1_BASE (the released netlist) and WORK (a scratch folder).
# Each register's next state is proved from matched register outputs, one
# step deep. The partitions and SRAMs are black boxes, so the registers that
# they feed stay unproved in both netlists; the check compares the two.

yosys -import
set work $::env(WORK)
file mkdir $work

# cells
foreach library [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{RVT,LVT,SLVT}_TT_nldm_2*.lib*]] {
  read_liberty -ignore_miss_func $library
}
foreach library $::env(ADDITIONAL_LIBS) {
  read_liberty -lib $library
}

# netlists
# The layout's scan flops are compared in functional mode, with SE low.
# Only flops and ports keep their names, so that nothing else is matched by
# a gate name that the two syntheses gave to different gates.
#
# Synthesis clones a few registers, two of access_addr[3:2] in the patched
# top, and a clone has another name in each synthesis. So of the plain flops
# that share their clock and D nets, the first named one stays, and the
# others' outputs become its own.
proc merge_clones {text} {
  set pattern {(DFFHQNx[0-9]_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(\s*\.CLK\(([^)]*)\),\s*\.D\(([^)]*)\),\s*\.QN\(([^)]*)\)\s*\);}
  set groups {}
  foreach {whole cell name clock data output} [regexp -all -indices -inline $pattern $text] {
    dict lappend groups "[string range $text {*}$clock] [string range $text {*}$data]" \
      [list $whole [string range $text {*}$name] [string range $text {*}$output]]
  }
  set cuts {}
  set aliases {}
  dict for {key flops} $groups {
    if {[llength $flops] < 2} {
      continue
    }
    set keep [lindex $flops 0]
    foreach flop $flops {
      if {![regexp {^_[0-9]+_$} [lindex $flop 1]]} {
        set keep $flop
        break
      }
    }
    foreach flop $flops {
      if {$flop ne $keep} {
        lappend cuts [lindex $flop 0]
        lappend aliases "  assign [lindex $flop 2] = [lindex $keep 2];"
      }
    }
  }
  foreach range [lsort -integer -decreasing -index 0 $cuts] {
    set text [string replace $text {*}$range ""]
  }
  set end [string last endmodule $text]
  return "[string range $text 0 [expr {$end - 1}]][join $aliases \n]\n[string range $text $end end]"
}

proc read_netlist {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {\.SE\([^)]*\)} $text ".SE(1'b0)" text
  set text [merge_clones $text]
  set copy $::work/$name.v
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_verilog $copy
  yosys rename mce_top $name
  yosys rename -hide $name/w:* $name/x:* %d
  yosys rename -hide $name/c:* $name/t:DFF* $name/t:SDF* %u %d
}
read_netlist $::env(ECO1_GOLD) gold
read_netlist $::env(GATE) gate
read_netlist $::env(ECO1_BASE) base
flatten gold gate base
async2sync


# Each flop's state (IQN in the kit's models) and the ports are the points.
foreach design {gold gate base} {
  yosys rename -hide $design/w:* $design/w:*.IQN %d $design/x:* %d
}

foreach design {gate base} {
  equiv_make gold $design equiv_$design
  equiv_simple equiv_$design
  tee -q -o $work/$design.status equiv_status equiv_$design
}

proc unproven {design} {
  set channel [open $::work/$design.status]
  set points {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*Unproven \$equiv [^ ]+ (.*)$} $line -> signals]} {
      regsub -all {_(gold|gate|base)( |$)} $signals {\2} signals
      set tokens [regexp -all -inline {\S+} $signals]
      set key [lindex $tokens end]
      if {[string index $key 0] eq "\["} {
        set key "[lindex $tokens end-1] $key"
      }
      dict set points $key 1
    }
  }
  close $channel
  return $points
}

proc count {selection} {
  tee -q -o $::work/count.txt select -count $selection
  set channel [open $::work/count.txt]
  regexp {([0-9]+) objects} [read $channel] -> found
  close $channel
  return $found
}

set gate [unproven gate]
set base [unproven base]
set new {}
set changed {}
foreach key [lsort [dict keys $gate]] {
  if {![dict exists $base $key]} {
    lappend new $key
  }
  if {[regexp {^\\u_reg_master\.u_late_counts\.|^\\u_cfg_bridge\.host_rdata\[([0-9]|1[0-5])\]} $key]} {
    lappend changed $key
  }
}
set counters [count {equiv_gate/w:u_reg_master.u_late_counts.*.IQN}]
set read_flops [count {equiv_gate/w:u_cfg_bridge.host_rdata*.IQN}]
set fixed [expr {[dict size $base] - [dict size $gate] + [llength $new]}]

log "eco1_equiv: $counters counter and $read_flops read data registers matched, [llength $changed] of them unproved"
log "eco1_equiv: [dict size $gate] points unproved, [dict size $base] in the released netlist, $fixed proved now, [llength $new] new"
foreach key [lrange [concat $changed $new] 0 19] {
  log "eco1_equiv: unproved $key"
}
if {$counters != 64 || $read_flops != 32 || [llength $changed] || [llength $new]} {
  log "eco1_equiv: FAIL"
  exit 1
}
log "eco1_equiv: PASS"

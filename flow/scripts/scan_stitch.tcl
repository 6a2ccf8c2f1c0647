# Scan chains stitched by placement, as POST_GLOBAL_PLACE_TCL or alone on a
# copy (SCAN_STITCH_ODB, SCAN_CHAIN_REPORT)

if {[info exists ::env(SCAN_STITCH_ODB)]} {
  read_db $::env(SCAN_STITCH_ODB)
}
set block [ord::get_db_block]
set design [$block getName]
array unset ::scan_stitch_cone
set dbu [$block getDbUnitsPerMicron]

# chains of each level
# Each entry pairs the clock domains with the scan port indices they share.
# Several domains on one set of ports split the chains by flop count.
set chain_plans {
  mce_site {{core_clk} {0 1 2} {site_clk} {3}}
  mce_top  {{core_clk hclk} {16 17 18 19 20 21 22 23}}
}
if {![dict exists $chain_plans $design]} {
  error "scan_stitch: no chain plan for design $design"
}
set plan [dict get $chain_plans $design]

proc scan_stitch_sequential {master} {
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

# Input ports in the fan-in of a clock net, through every gate up to the ports.
# A clock gate is followed through its clock pin only.
proc scan_stitch_clock_ports {net} {
  if {[info exists ::scan_stitch_cone($net)]} {
    return $::scan_stitch_cone($net)
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[scan_stitch_sequential $master]} {
      error "scan_stitch: clock net [$net getName] is driven by [$inst getName] ([$master getName])"
    } else {
      set inputs [$inst getITerms]
    }
    foreach input $inputs {
      set input_net [$input getNet]
      if {[$input getIoType] ne "INPUT" || $input_net eq "NULL"} {
        continue
      }
      if {[$input_net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend ports {*}[scan_stitch_clock_ports $input_net]
    }
  }
  set ::scan_stitch_cone($net) [lsort -unique $ports]
  return $::scan_stitch_cone($net)
}

# SI pins and scan_out ports that a net reaches directly or through buffers
# and inverters
proc scan_stitch_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Remove a tie or buffer chain that drives nothing any more
proc scan_stitch_prune {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    if {[$input getSigType] ni {POWER GROUND}} {
      scan_stitch_prune $input
    }
  }
}

proc scan_stitch_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops and their domains
# A domain is the functional clock port behind the flop's clock pin. The test
# clock and the mux select are in every domain's cone in shift mode.
set synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*\.)sync_stage1} [$inst getName] -> prefix]} {
    dict set synchronizers $prefix 1
  }
}

set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  dict for {prefix unused} $synchronizers {
    if {[string first $prefix $name] == 0} {
      error "scan_stitch: $name is a synchronizer flop and must not be scanned"
    }
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: $name has no clock"
  }
  set ports [scan_stitch_clock_ports $clock_net]
  set functional [lsearch -all -inline -not -regexp $ports {^scan_(clk|mode)$}]
  if {[llength $functional] != 1} {
    error "scan_stitch: $name is clocked from {$ports}, not from one functional clock"
  }
  dict set domain_of $inst [lindex $functional 0]
  lappend flops $inst
}
set planned_domains [concat {*}[dict keys $plan]]
dict for {inst domain} $domain_of {
  if {$domain ni $planned_domains} {
    error "scan_stitch: [$inst getName] is in domain $domain, which has no chain"
  }
}

set open_inputs 0
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs != 0 && $open_inputs != [llength $flops]} {
  error "scan_stitch: $open_inputs of [llength $flops] SI pins are open, the chains are partly stitched"
}

# stitching
# On a database that is stitched already, nothing changes and the chains are
# only traced and reported.
if {$open_inputs} {
  set chain_domains {}
  set chain_flops {}
  dict for {domains ports} $plan {
    # chains per domain, in proportion to the flops
    set counts {}
    set total 0
    foreach domain $domains {
      set count 0
      dict for {inst flop_domain} $domain_of {
        if {$flop_domain eq $domain} {
          incr count
        }
      }
      dict set counts $domain $count
      incr total $count
    }
    set chains {}
    set remainders {}
    set given 0
    foreach domain $domains {
      set exact [expr {double([llength $ports]) * [dict get $counts $domain] / max($total, 1)}]
      set whole [expr {int($exact)}]
      if {$whole == 0 && [dict get $counts $domain] > 0} {
        set whole 1
      }
      dict set chains $domain $whole
      lappend remainders [list $domain [expr {$exact - $whole}]]
      incr given $whole
    }
    foreach entry [lsort -real -decreasing -index 1 $remainders] {
      if {$given >= [llength $ports]} {
        break
      }
      dict incr chains [lindex $entry 0]
      incr given
    }
    foreach entry [lsort -real -increasing -index 1 $remainders] {
      set domain [lindex $entry 0]
      if {$given > [llength $ports] && [dict get $chains $domain] > 1} {
        dict incr chains $domain -1
        incr given -1
      }
    }

    set next_port 0
    foreach domain $domains {
      set count [dict get $chains $domain]
      set points {}
      dict for {inst flop_domain} $domain_of {
        if {$flop_domain eq $domain} {
          lappend points [list $inst {*}[scan_stitch_point $inst]]
        }
      }
      set points [lsort -integer -index 1 $points]

      # strips of equal count, west to east
      # Each strip is walked in columns, down and up again, so that its chain
      # starts and ends at the north edge, where the scan ports are.
      for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * [llength $points] / $count}]
        set last [expr {($strip + 1) * [llength $points] / $count - 1}]
        set members [lrange $points $first $last]
        set port [lindex $ports $next_port]
        incr next_port
        dict set chain_domains $port $domain
        if {![llength $members]} {
          dict set chain_flops $port {}
          continue
        }

        # column width for the shortest walk, about sqrt(3 * area / flops)
        set xs [lsort -integer [lmap member $members {lindex $member 1}]]
        set ys [lsort -integer [lmap member $members {lindex $member 2}]]
        set width [expr {max([lindex $xs end] - [lindex $xs 0], 1)}]
        set height [expr {max([lindex $ys end] - [lindex $ys 0], 1)}]
        set columns [expr {2 * max(1, round(sqrt([llength $members] * double($width) / (3.0 * $height)) / 2.0))}]
        set by_column {}
        foreach member $members {
          set column [expr {min($columns - 1, ([lindex $member 1] - [lindex $xs 0]) * $columns / $width)}]
          dict lappend by_column $column $member
        }
        set order {}
        for {set column 0} {$column < $columns} {incr column} {
          if {![dict exists $by_column $column]} {
            continue
          }
          set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
          foreach member [lsort -integer $direction -index 2 [dict get $by_column $column]] {
            lappend order [lindex $member 0]
          }
        }
        dict set chain_flops $port $order
      }
    }
  }

  set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set core [$block getCoreArea]
  dict for {port order} $chain_flops {
    if {![llength $order]} {
      error "scan_stitch: chain $port ([dict get $chain_domains $port]) would be empty"
    }
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: $design has no scan_in\[$port\] or scan_out\[$port\]"
    }

    # A flop that drives a port already would short it to scan_out, so the
    # latest flop that drives none moves to the end of the chain.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0} {
      set output_net [[[lindex $order $last] findITerm QN] getNet]
      if {$output_net eq "NULL" || ![llength [$output_net getBTerms]]} {
        break
      }
      incr last -1
    }
    if {$last < 0} {
      error "scan_stitch: every flop of chain $port drives a port"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    # The RTL ties scan_out low: drop the tie and its buffers.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL"} {
      scan_stitch_prune $tie_net
    }

    # The ports were buffered before the chains existed, and the last flop
    # also drives logic, so scan_out gets a buffer of its own at the port.
    # Detailed placement legalizes it.
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_port_$port"]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    lassign [scan_stitch_point $scan_out] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# chain tracing
# The report comes from the database, so it also serves a later stage.
set traced {}
set lines {}
set total_wire 0.0
dict for {domains ports} $plan {
  foreach port $ports {
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: $design has no scan_in\[$port\] or scan_out\[$port\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      error "scan_stitch: chain $port is empty, scan_in\[$port\] is open"
    }
    set previous [scan_stitch_point $scan_in]
    set chain {}
    set domain ""
    set wire 0
    while 1 {
      set sinks [scan_stitch_sinks $net]
      if {[llength $sinks] != 1} {
        error "scan_stitch: chain $port reaches [llength $sinks] scan inputs from net [$net getName]"
      }
      set sink [lindex $sinks 0]
      if {[string match {*BTerm*} $sink]} {
        if {[$sink getName] ne "scan_out\[$port\]"} {
          error "scan_stitch: chain $port ends on [$sink getName]"
        }
        lassign [scan_stitch_point $sink] x y
        incr wire [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        break
      }
      set inst [$sink getInst]
      if {[dict exists $traced $inst]} {
        error "scan_stitch: chain $port meets [$inst getName] a second time"
      }
      dict set traced $inst $port
      set flop_domain [dict get $domain_of $inst]
      if {$domain eq ""} {
        set domain $flop_domain
      } elseif {$flop_domain ne $domain} {
        error "scan_stitch: chain $port mixes $domain and $flop_domain at [$inst getName]"
      }
      lassign [scan_stitch_point $inst] x y
      incr wire [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      set previous [list $x $y]
      lappend chain $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan_stitch: chain $port is open after [$inst getName]"
      }
    }
    if {![llength $chain]} {
      error "scan_stitch: chain $port is empty"
    }
    if {$domain ni $domains} {
      error "scan_stitch: chain $port runs in $domain, planned for {$domains}"
    }
    set wire_um [expr {double($wire) / $dbu}]
    set total_wire [expr {$total_wire + $wire_um}]
    lappend lines [format "%-5s  %-8s  %6d  %8.0f  %s  %s" $port $domain [llength $chain] $wire_um \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}

foreach inst $flops {
  if {![dict exists $traced $inst]} {
    error "scan_stitch: [$inst getName] is in no chain"
  }
}

# report
if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  set report_file $::env(SCAN_CHAIN_REPORT)
} else {
  set report_file $::env(REPORTS_DIR)/scan_chains.rpt
}
set report [open $report_file w]
puts $report "# scan chains of $design, [llength $flops] flops, [format %.0f $total_wire] um of chain wire"
puts $report "# chain  domain  length  wire_um  first  last"
foreach line $lines {
  puts $report $line
}
close $report
puts "scan_stitch: [llength $lines] chains, [llength $flops] flops, [format %.0f $total_wire] um, report in $report_file"

if {[info exists ::env(SCAN_STITCH_ODB)]} {
  write_db $::env(SCAN_STITCH_ODB)
}

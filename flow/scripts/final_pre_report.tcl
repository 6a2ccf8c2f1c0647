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

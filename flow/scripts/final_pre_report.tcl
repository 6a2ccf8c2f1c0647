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

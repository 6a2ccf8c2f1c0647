# Puts 30 buffers in front of u_site0's core_clk pin and writes the top's netlist: ODB_IN to NETLIST_OUT.
read_db $::env(ODB_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster BUFx2_ASAP7_75t_R]

set partition [$block findInst u_site0]
if {$partition eq "NULL"} {
  error "no instance u_site0"
}
set clock [$partition findITerm core_clk]
set net [$clock getNet]
$clock disconnect
lassign [$partition getLocation] x y
for {set i 0} {$i < 30} {incr i} {
  set buffer [odb::dbInst_create $block $master late_partition_buffer_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_partition_net_$i]
  [$buffer findITerm Y] connect $net
}
$clock connect $net
puts "inserted 30 buffers before u_site0/core_clk"

# Physical-only cells stay out, as in the flow's final netlist.
set physical {}
foreach lib [$db getLibs] {
  foreach cell [$lib getMasters] {
    if {[$cell getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} && [$cell getName] ni $physical} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

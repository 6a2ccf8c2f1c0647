# Swaps the buffer that drives the partition's widest signal net for the weakest inverter and writes its netlist: ODB_IN to NETLIST_OUT.
read_db $::env(ODB_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set widest ""
set widest_loads 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && $loads > $widest_loads} {
    set widest $driver
    set widest_loads $loads
  }
}
if {$widest eq ""} {
  error "no net driven by a buffer"
}
set weak [$db findMaster INVxp33_ASAP7_75t_R]
puts "[$widest getName]: [[$widest getMaster] getName] with $widest_loads loads swapped for [$weak getName]"
$widest swapMaster $weak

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

# Puts a chain of buffers (BUFFERS, default 40) in front of bit 0 of the first Gray
# pointer synchronizer: ODB_IN to ODB_OUT.
read_db $::env(ODB_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster BUFx2_ASAP7_75t_R]
set buffers 40
if {[info exists ::env(BUFFERS)]} {
  set buffers $::env(BUFFERS)
}

set target NULL
foreach inst [$block getInsts] {
  if {[regexp {gray.*sync_stage1\\?\[0\\?\]} [$inst getName]]} {
    set target $inst
    break
  }
}
if {$target eq "NULL"} {
  error "no Gray synchronizer stage found"
}

set data [$target findITerm D]
set net [$data getNet]
$data disconnect
lassign [$target getLocation] x y
for {set i 0} {$i < $buffers} {incr i} {
  set buffer [odb::dbInst_create $block $master slow_bit_buffer_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block slow_bit_net_$i]
  [$buffer findITerm Y] connect $net
}
$data connect $net
puts "inserted $buffers buffers before [$target getName]/D"

write_db $::env(ODB_OUT)

# The flat report's copy reads the partition as a netlist.
if {[info exists ::env(NETLIST_OUT)]} {
  set physical {}
  foreach lib [$db getLibs] {
    foreach cell [$lib getMasters] {
      if {[$cell getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} && [$cell getName] ni $physical} {
        lappend physical [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST_OUT)
}

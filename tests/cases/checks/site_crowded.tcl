# Adds unconnected buffers worth 5% of the core at its centre: ODB_IN to ODB_OUT.
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]

set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set core_area [expr {double([$core dx]) * [$core dy]}]
set count [expr {int(ceil(0.05 * $core_area / ([$master getWidth] * double([$master getHeight]))))}]
for {set i 0} {$i < $count} {incr i} {
  set inst [odb::dbInst_create $block $master crowding_buffer_$i]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "added $count [$master getName] at the core centre"

write_db $::env(ODB_OUT)

# Moves the second partition from the west 1 um further west, which widens the channel east of it: ODB_IN to ODB_OUT.
read_db $::env(ODB_IN)
set block [ord::get_db_block]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mce_site"} {
    lappend partitions [list [lindex [$inst getLocation] 0] $inst]
  }
}
if {[llength $partitions] < 3} {
  error "fewer than three partitions found"
}
set moved [lindex [lsort -integer -index 0 $partitions] 1 1]
lassign [$moved getLocation] x y
set step [[$block getTech] getDbUnitsPerMicron]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - $step}] $y
$moved setPlacementStatus FIRM
puts "moved [$moved getName] 1 um west"

write_db $::env(ODB_OUT)

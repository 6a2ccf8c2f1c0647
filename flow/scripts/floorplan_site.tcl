# mce_site floorplan: macros and pins, sourced once the core and tracks exist

source [file join [file dirname [info script]] pin_list.tcl]
source [file join [file dirname [info script]] macro_tracks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_centre [expr {($core_left + $core_right) / 2}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# grid SRAMs
# Two columns in the north of the core, flush with its west and east edges.
# The pins are on each SRAM's left edge, so the west column is mirrored and
# both columns face the writer and the read port between them. Bank 0 (SRAMs
# 0 and 1) takes the west column, bank 1 the east.
set grid_srams [macros_of fakeram_256x64]
if {[llength $grid_srams] != 4} {
  error "expected four fakeram_256x64 grid SRAMs, found [llength $grid_srams]"
}
foreach sram $grid_srams index {0 1 2 3} {
  lassign [master_size $sram] width height
  set column [expr {$index / 2}]
  set level [expr {$index % 2}]
  # Two rows between the SRAMs of a column, since a wire on the upper one's
  # bottom pin broke M4 spacing to the lower one where they abutted.
  set y [expr {$core_top - ($level + 1) * $height - $level * 2 * 0.27}]
  if {$column == 0} {
    set x $core_left
    set orientation MY
  } else {
    set x [expr {$core_right - $width}]
    set orientation R0
  }
  set location [track_aligned_location $sram $x $y $orientation]
  place_macro -macro_name [$sram getName] -location $location -orientation $orientation -exact
}

# elastic buffer register file
# In the middle of the south edge, where the ingress pins come in.
set buffers [macros_of fakeregfile_64x64]
if {[llength $buffers] != 1} {
  error "expected one fakeregfile_64x64, found [llength $buffers]"
}
set buffer [lindex $buffers 0]
lassign [master_size $buffer] width height
set x [expr {$core_centre - $width / 2}]
set x [expr {$core_left + round(($x - $core_left) / 0.054) * 0.054}]
# Eleven rows stay free under it: the ingress pins below the macro must leave
# sideways, and with the macro flush on the core edge global routing
# overflowed there (35 tiles on M2 to M5).
set location [track_aligned_location $buffer $x [expr {$core_bottom + 11 * 0.27}] R0 -1 1]
place_macro -macro_name [$buffer getName] -location $location -orientation R0 -exact

# Tapcell cuts the rows 2 um around every macro (MACRO_ROWS_HALO_X and _Y),
# which keeps standard cells out of that ring.
foreach inst [concat $grid_srams $buffers] {
  $inst setPlacementStatus FIRM
}

# pins
# Ingress enters at the south edge, with site_clk in the middle of its group.
# Everything else leaves at the north edge between the SRAM columns, with
# core_clk near the middle.
set pins [read_pin_list $::env(PIN_LIST)]
check_pin_list_complete $pins
place_pin_row $pins south $core_centre 0.48 site_clk
place_pin_row $pins north $core_centre 0.24 core_clk

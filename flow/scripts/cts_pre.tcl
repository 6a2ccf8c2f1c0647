# Before the clock tree

# The platform estimates clock wires at 51 ohm/um, and the tree's upper levels
# run on M5 at 19, so the tree builder and every repair in this stage use M5.
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder would put the memories on a macro tree of their own,
# balanced apart from the registers, so the clock pins of the masters in
# REGISTER_TREE_MACROS leave their nets here and cts_post.tcl hangs them on
# the register tree. A hardened partition stays on the macro tree, which
# allows for its own insertion delay.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || $master_name ni $::env(REGISTER_TREE_MACROS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![llength [get_property $pin clocks]]} {
      continue
    }
    lappend ::macro_clock_pins [list $iterm $net]
  }
}
foreach entry $::macro_clock_pins {
  lassign $entry iterm net
  puts "cts_pre: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] off [$net getName]"
  $iterm disconnect
}

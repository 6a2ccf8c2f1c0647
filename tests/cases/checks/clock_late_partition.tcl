# Bad copy of a partition's view: core_clk's max_clock_tree_path rise 300 ps later
set channel [open $::env(LIB_IN)]
set text [read $channel]
close $channel
set pin [string first {pin("core_clk")} $text]
set path [string first {max_clock_tree_path} $text $pin]
if {$pin < 0 || $path < 0 || ![regexp -start $path -indices {values\("([0-9.]+)"\)} $text -> range]} {
  error "clock_late_partition: no max_clock_tree_path on core_clk in $::env(LIB_IN)"
}
set value [string range $text {*}$range]
set text [string replace $text {*}$range [format %.5f [expr {$value + 300.0}]]]
set channel [open $::env(LIB_OUT) w]
puts -nonewline $channel $text
close $channel
puts "clock_late_partition: core_clk max_clock_tree_path $value -> [expr {$value + 300.0}] ps"

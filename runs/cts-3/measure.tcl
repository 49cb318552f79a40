# Clock-pin slews of the slice at SS on placement estimates, sourced at the
# end of the slice's tree stage (after its own timing repair): every
# register clock pin and every clock gate's CLK pin, the count over 90 and
# over 60 ps, the worst six, the skew report and the hold buffer count.
set values {}
foreach pin [all_registers -clock_pins] {
  lappend values [list [get_property $pin slew_max] [get_full_name $pin]]
}
foreach pin [get_pins -hier */CLK] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend values [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
set values [lsort -real -decreasing -index 0 $values]
set over90 0
set over60 0
foreach value $values {
  if {[lindex $value 0] > 90} {
    incr over90
  }
  if {[lindex $value 0] > 60} {
    incr over60
  }
}
puts "clock pins [llength $values], over 90 ps at SS: $over90, over 60 ps: $over60"
foreach value [lrange $values 0 5] {
  puts "  $value"
}
report_clock_skew -setup
puts "hold buffers: [llength [get_cells hold*]]"

source $::env(FLOW_DIR)/common/synth.tcl

# OpenSTA reads no parameters on a black box instance. The slices take
# their defaults, so the parameter lists are dropped from the netlist.
set file [open $netlist r]
set text [read $file]
close $file
set count [regsub -all {rsu_slice #\(.*?\n  \) (u_slice\d) \(} $text {rsu_slice \1 (} text]
if {$count != 8} {
  error "found $count parameterized slice instances, expected 8"
}
set file [open $netlist w]
puts -nonewline $file $text
close $file

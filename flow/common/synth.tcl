yosys -import
source [file dirname [info script]]/platform.tcl

set level $::env(LEVEL)
set netlist $::env(NETLIST)
set report_dir $::env(REPORT_DIR)
set period_ps $::env(PERIOD_PS)

# cell views
foreach lib $libs(slow) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# black boxes: the macro and any hardened block
set black_boxes [list fakeram_256x64]
if {[info exists ::env(BLACK_BOXES)]} {
  lappend black_boxes {*}$::env(BLACK_BOXES)
}
set box_args {}
foreach box $black_boxes {
  lappend box_args --blackboxed-module $box
}

read_slang -D SYNTHESIS --top $level --ignore-assertions {*}$box_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# No state machine is recoded (-nofsm): its registers then keep the RTL's
# names and encoding, which the sign-off rtl check matches by name. With the
# slice's fragment_mode recoded to one-hot, two of whose registers lost
# their names, that check found no partner for them and failed whenever
# the scan chain ran through them in certain orders (run route-15), while
# the equiv check proved the netlist equal to the synthesized one.
synth -top $level -flatten -noabc -nofsm -run :check
opt_clean -purge

# keep the register names of the rtl on the flops
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic over all three vt flavors at the slow corner
set constraints $report_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $min_buffer 0]"
puts $file "set_load 3.898"
close $file

set lib_args {}
foreach lib $libs(slow) {
  if {$lib ne $macro_lib} {
    lappend lib_args -liberty $lib
  }
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
insbuf -buf {*}$min_buffer

# OpenSTA reads no parameters on a black box instance, and every box takes
# its defaults, so the parameter lists are dropped from the netlist.
set dump $report_dir/black_box_cells.txt
foreach box $black_boxes {
  tee -q -o $dump dump t:$box
  set file [open $dump r]
  set text [read $file]
  close $file
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$box
  }
}

tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$lib_args -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec $netlist

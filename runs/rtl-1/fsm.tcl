# Experiment rtl-1: restitch chain 1 with fragment_mode[1..3], _77228_ and
# _77229_ in a row (MODE=together) or 200 places apart (MODE=spread).
source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/slice/chain_order.tcl
source $::env(SETTINGS)
load_views
read_db $::env(IN)
set held {}
set chain 1
set members [chain_members $chain]
set head [[[lindex $members 0 0] findITerm SI] getNet]
set tail [chain_tail $chain]
set names [lmap m $members {[lindex $m 0] getName}]
set mode $::env(MODE)
set fsm {}
foreach n {{u_fragment_pipe.fragment_mode\[1\]$_DFF_P_} _77229_ {u_fragment_pipe.fragment_mode\[3\]$_DFF_P_} _77228_ {u_fragment_pipe.fragment_mode\[2\]$_DFF_P_}} {
  set i [lsearch -exact $names $n]
  if {$i < 0} { error "no $n" }
  lappend fsm [lindex $members $i]
}
set rest {}
foreach m $members { if {[lsearch -exact {_77228_ _77229_ {u_fragment_pipe.fragment_mode\[1\]$_DFF_P_} {u_fragment_pipe.fragment_mode\[2\]$_DFF_P_} {u_fragment_pipe.fragment_mode\[3\]$_DFF_P_}} [[lindex $m 0] getName]] < 0} {lappend rest $m} }
if {$mode eq "together"} {
  # the five state registers in a row, in the leaf order's sequence, at the old place of the first
  set at [lsearch -exact $names {u_fragment_pipe.fragment_mode\[1\]$_DFF_P_}]
  set order [concat [lrange $rest 0 [expr {$at-1}]] $fsm [lrange $rest $at end]]
} else {
  # spread: each state register 200 places apart
  set order $rest
  set k 100
  foreach m $fsm { set order [linsert $order $k $m]; incr k 200 }
}
set last [stitch_members $head $order]
$tail disconnect
$tail connect $last
puts "restitched [llength $order] mode $mode"
write_db $::env(OUT)

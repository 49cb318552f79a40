# Experiment rtl-1: restitch chain 1 with the registers named in MOVE
# taken out of their places and put 200 places apart.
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
# move the named registers to positions 100, 300, ...
set move $::env(MOVE)
set picked {}
set rest {}
foreach m $members {
  if {[lsearch -exact $move [[lindex $m 0] getName]] >= 0} {lappend picked $m} else {lappend rest $m}
}
if {[llength $picked] != [llength $move]} { error "picked [llength $picked]" }
set order $rest
set k 100
foreach m $picked { set order [linsert $order $k $m]; incr k 200 }
set last [stitch_members $head $order]
$tail disconnect
$tail connect $last
puts "restitched [llength $order] moved [llength $picked]"
write_db $::env(OUT)

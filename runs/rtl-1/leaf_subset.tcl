# Experiment rtl-1: stitch the chains named in CHAINS again in the tree
# stage's clock root and leaf order (a scratch copy of its loop).
source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/slice/chain_order.tcl
source $::env(SETTINGS)
load_views
read_db $::env(IN)
set held {}
foreach chain $::env(CHAINS) {
  set members [chain_members $chain]
  set head [[[lindex $members 0 0] findITerm SI] getNet]
  set tail [chain_tail $chain]
  set start [port_centre "scan_in\[$chain\]"]
  set end [port_centre "scan_out\[$chain\]"]
  set order [grouped_path $members $start $end {4 3}]
  set last [stitch_members $head $order]
  $tail disconnect
  $tail connect $last
  puts "chain $chain restitched [llength $order]"
}
puts "removed [remove_unloaded_drivers $held]"
write_db $::env(OUT)

source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/common/chains.tcl
source $::env(SETTINGS)

load_views
read_db $::env(IN)

set block [ord::get_db_block]

# chain membership
# Scan flops are split by x into equal quarters, chain 0 the westmost, so
# that the chains differ in length by one register at most.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# stitching
# The scan pins stand together at the south edge, so each chain leaves its
# pin through the south half of its quarter, away from the pins, and comes
# back through the north half.
set held {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members [lsort -integer -index 2 [lrange $flops $first $last]]
  set half [expr {[llength $members] / 2}]
  set south [lrange $members 0 [expr {$half - 1}]]
  set north [lrange $members $half end]

  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set order [concat [lreverse [strip_order $south $pin_x -decreasing]] \
    [strip_order $north $pin_x -decreasing]]

  lappend held {*}[stitch_chain [port_net "scan_in\[$chain\]"] $order "scan_out\[$chain\]"]
  puts [format "chain %d: %d registers" $chain [llength $order]]
}
puts "removed [remove_unloaded_drivers $held] tie and buffer cells"

global_connect
check_supply_pins

write_db $::env(OUT)

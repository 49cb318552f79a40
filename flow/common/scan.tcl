source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(SETTINGS)

load_views
read_db $::env(IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan inputs held low until the chains are stitched
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie [odb::dbInst_create $block $tie_master scan_in_tie]
set scan_low [odb::dbNet_create $block scan_in_low]
[$tie findITerm [lindex $tie_low 1]] connect $scan_low

# flop swap
# Each DFFHQN is rebuilt as the SDFH of the same drive and Vt under the
# same name, since swapMaster needs identical pins.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 30 "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $scan_low
  incr swapped
}
puts "swapped $swapped flops to scan flops"

# One tie cell per scan flop keeps the held-low net local; stitching
# removes them.
set tie_lib_cell [get_lib_cells */[lindex $tie_low 0]]
repair_tie_fanout [get_full_name [lindex $tie_lib_cell 0]]/[lindex $tie_low 1]

global_connect
check_supply_pins

# every register a scan flop
# A level may keep named registers plain, such as the reset synchronizers,
# since no scan flop has an asynchronous reset.
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDF)} $name] || [string match SDFH* $name]} {
    continue
  }
  set kept 0
  foreach pattern $plain_registers {
    if {[string match $pattern $name]} {
      set kept 1
    }
  }
  if {!$kept} {
    puts "register [$inst getName] is $name"
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 31 "$plain register(s) without scan"
}

write_db $::env(OUT)

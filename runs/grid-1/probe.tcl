# Grid experiment on the routed slice: take away its signal wires and, for
# a variant, its grid; build the variant's grid with the slice grid's
# straps at the pitches given; give every instance its power from the
# virus run; solve the static drop of one net with OpenROAD's solver, fed
# over the M7 pins. The layer resistances are the kit's values that
# sign-off uses (its ir log of run signoff-1 lists them).
#
# IN        routed slice database
# NET       VDD or VSS
# WATTS     instance power list, written by watts.py
# OUT_CSV   drop at every instance supply pin
# VARIANT   "asis" (the slice's own grid) or "grid"
# M5_PITCH, M6_PITCH, M6_WIDTH  core-grid straps of the variant, in um
read_db $::env(IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(NET)
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
if {$::env(VARIANT) eq "grid"} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          odb::dbBPin_destroy $bpin
        }
      }
    }
  }
  # the slice's grid with the variant's M5 and M6 core straps
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH) -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width $::env(M6_WIDTH) -spacing 0.096 -pitch $::env(M6_PITCH) -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
  add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
  add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
  pdngen
} elseif {$::env(VARIANT) ne "asis"} {
  utl::error GRD 1 "unknown variant $::env(VARIANT)"
}
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# instance power of the virus run
set file [open $::env(WATTS) r]
array set power [read $file]
close $file
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists power($name)]} {
    psm::set_inst_power $inst [sta::cmd_scene] $power($name)
    incr powered
  }
}
if {$powered != [array size power]} {
  utl::error GRD 2 "[array size power] powers listed, $powered instances found"
}
puts "powered $powered instances"

# the net's M7 pins, as one source pin
set net [$block findNet $net_name]
set boxes {}
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend boxes $shape
      odb::dbSBox_create $wire {*}$shape STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach shape $boxes {
  odb::dbBox_create $pin {*}$shape
}
$pin setPlacementStatus FIRM
puts "sources: [llength $boxes] M7 pins"
analyze_power_grid -net $net_name -voltage_file $::env(OUT_CSV)

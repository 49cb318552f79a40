source [file dirname [info script]]/platform.tcl

set_thread_count $::env(NUM_THREADS)

proc load_views {{corners {slow fast}}} {
  global tech_lef cell_lefs macro_lefs libs platform_dir block_views
  source $platform_dir/liberty_suppressions.tcl
  # The kit's RVT FF library describes some XOR and half-adder arcs that its
  # SS library splits differently; the warning repeats for every arc.
  suppress_message STA 1111
  # The macro's one library serves every corner.
  suppress_message STA 1140
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }

  # hardened blocks, from the views written for this level
  set views {}
  if {[info exists block_views]} {
    set views $block_views
  }
  foreach {name dir} $views {
    read_lef $dir/$name.lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
    foreach {name dir} $views {
      read_liberty -corner $corner $dir/${name}_$corner.lib
    }
  }
}

proc set_parasitic_estimates {} {
  global rc_script signal_layers clock_layers
  source $rc_script
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Read the constraints and stop on any name that matches nothing, since
# OpenSTA only warns and drops the constraint.
proc read_constraints {sdc} {
  set log [file rootname $::env(STAGE_LOG)].sdc.log
  utl::redirectFileBegin $log
  set status [catch {read_sdc $sdc} message]
  utl::redirectFileEnd
  set file [open $log r]
  set text [read $file]
  close $file
  puts -nonewline $text
  if {$status} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set misses [regexp -all -line {not found|matches no|no .* match} $text]
  if {$misses > 0} {
    utl::error FLW 2 "$misses name(s) in $sdc match nothing"
  }
}

proc check_constrained {} {
  set log [file rootname $::env(STAGE_LOG)].check_setup.log
  utl::redirectFileBegin $log
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  utl::redirectFileEnd
  set file [open $log r]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    puts $text
    utl::error FLW 3 "check_setup is not clean, see $log"
  }
}

proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set sig [[$iterm getMTerm] getSigType]
      if {$sig ne "POWER" && $sig ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $sig} {
        incr open
        if {$open <= 20} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 4 "$open supply pin(s) are not on a supply net of their kind"
  }
}

proc check_macro_overlaps {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro [$macro getName] is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro [$macro getName] lies outside the core"
      incr faults
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 5 "$faults macro placement fault(s)"
  }
}

set root [file normalize [file dirname [info script]]/..]
cd $root

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {text} {
  puts "ERROR $text"
  puts "RESET-REACH FAIL"
  exit 1
}

proc names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return [lsort $result]
}

set netlist [env_or NETLIST build/rsu_top/1_synth.v]
set views [env_or SLICE_VIEWS build/rsu_top/slice]
set slice_view $views/rsu_slice_slow.lib
set reset_ports {core_rst_n reg_rst_n}

# reg_ack falls with its reset pin, so that it is low from power-up on, and
# the register port records its value as the requester sees it. That output
# and the one register that samples it are the only other loads allowed.
array set allowed_outputs {core_rst_n {} reg_rst_n {reg_ack}}

foreach file [list $netlist $slice_view] {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}
if {[catch {source flow/common/platform.tcl} message]} {
  give_up "platform: $message"
}

# Every warning or error of a read fails the check, because a cell that is
# missing or a black box hides the paths through it.
proc read_step {label script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  set faults [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {$status} {
    lappend faults $message
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    give_up "$label: [llength $faults] warning(s) or error(s)"
  }
}

proc library_names {} {
  set result {}
  foreach library [get_libs -quiet *] {
    lappend result [get_name $library]
  }
  return $result
}

# libraries
# The kit's own libraries repeat warning 1212 on output timing groups.
suppress_msg 1212
read_step "cell libraries" {
  foreach lib $libs(slow) {
    if {$lib ne $macro_lib} {
      read_liberty $lib
    }
  }
}
set cell_libraries [library_names]
read_step "macro libraries" {
  read_liberty $macro_lib
  read_liberty $slice_view
}
set macro_libraries {}
foreach library [library_names] {
  if {$library ni $cell_libraries} {
    lappend macro_libraries $library
  }
}
if {[llength $macro_libraries] != 2} {
  give_up "macro libraries read as '$macro_libraries'"
}

# netlist
read_step netlist {
  read_verilog $netlist
  if {![link_design -no_black_boxes rsu_top]} {
    error "rsu_top does not link"
  }
}

# The fanout search crosses only wires and combinational arcs, and stops at
# every timing check, so the clear-to-output arcs of the flops are followed
# here.
proc clear_outputs {pin} {
  set outputs {}
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] eq "Reg Set/Clr"} {
      lappend outputs [$edge to_pin]
    }
  }
  return $outputs
}

proc pin_class {pin} {
  if {[get_property $pin is_port]} {
    if {[get_property $pin direction] eq "output"} {
      return output
    }
    return unexpected
  }
  set cell [get_property [get_cells -of_objects $pin] liberty_cell]
  if {[get_name [get_property $cell library]] in $::macro_libraries} {
    return macro
  }
  if {[llength [clear_outputs $pin]] > 0} {
    return asynchronous
  }
  if {[get_property $pin is_register_clock]} {
    return clock
  }
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] in {setup hold}} {
      return data
    }
  }
  return unexpected
}

# endpoints reached from the port, as a dictionary from pin name to the
# pin and its class
proc reach {port} {
  set endpoints [dict create]
  set visited {}
  set frontier [list $port]
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin [get_fanout -from $frontier -flat -endpoints_only -trace_arcs all] {
      set name [get_full_name $pin]
      if {[dict exists $endpoints $name]} {
        continue
      }
      set class [pin_class $pin]
      dict set endpoints $name [list $pin $class]
      if {$class ne "asynchronous"} {
        continue
      }
      foreach output [clear_outputs $pin] {
        if {[get_full_name $output] ni $visited} {
          lappend visited [get_full_name $output]
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $endpoints
}

# A flop whose clear or preset sits on the port's own net and is asserted by
# its falling edge is held while the reset is low, so its data input cannot
# sample the assertion. This is the synchronizer's second stage.
proc held_by {pin port_name} {
  set net [get_nets -of_objects $pin]
  if {[names [get_ports -quiet -of_objects $net]] ne [list $port_name]} {
    return 0
  }
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] ne "Reg Set/Clr"} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      if {[$arc from_edge] ne "v"} {
        return 0
      }
    }
  }
  return 1
}

proc clock_sources {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      set net [get_nets -of_objects $pin]
      return [names [get_fanin -to $net -flat -startpoints_only -trace_arcs all]]
    }
  }
  return {}
}

# data pins reached through the net of an output port
proc samplers {port_name} {
  set result {}
  set net [get_nets -quiet $port_name]
  if {$net eq ""} {
    return $result
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    return $result
  }
  foreach pin [get_fanout -from $drivers -flat -endpoints_only -trace_arcs all] {
    if {![get_property $pin is_port]} {
      lappend result [get_full_name $pin]
    }
  }
  return $result
}

set classes {asynchronous held data port sampler output macro clock unexpected}
set failed 0
foreach port_name $reset_ports {
  set port [get_ports -quiet $port_name]
  set faults {}
  set endpoints [dict create]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    lappend faults "no input port $port_name"
  } else {
    set endpoints [reach $port]
  }

  # classes
  foreach class $classes {
    set found($class) {}
  }
  set cleared {}
  set held {}
  dict for {name entry} $endpoints {
    lassign $entry pin class
    if {$class eq "asynchronous"} {
      set instance [get_cells -of_objects $pin]
      dict set cleared [get_full_name $instance] $instance
      if {[held_by $pin $port_name]} {
        lappend held [get_full_name $instance]
      }
    }
  }
  set sampled {}
  foreach output $allowed_outputs($port_name) {
    lappend sampled {*}[samplers $output]
  }
  set data_pins {}
  dict for {name entry} $endpoints {
    lassign $entry pin class
    if {$class eq "output" && $name in $allowed_outputs($port_name)} {
      set class port
    }
    if {$class eq "data"} {
      if {[get_full_name [get_cells -of_objects $pin]] in $held} {
        set class held
      } elseif {$name in $sampled} {
        set class sampler
      } else {
        lappend data_pins $pin
      }
    }
    lappend found($class) $name
  }

  set counts {}
  foreach class $classes {
    set found($class) [lsort $found($class)]
    lappend counts "[llength $found($class)] $class"
  }
  puts "$port_name: [join $counts {, }]"
  foreach class $classes {
    foreach name $found($class) {
      puts [format "  %-12s %s" $class $name]
    }
  }

  # verdict
  if {$port ne "" && [dict size $endpoints] == 0} {
    lappend faults "reaches no endpoint"
  }
  if {[dict size $cleared] == 0} {
    lappend faults "clears no flop asynchronously"
  }
  foreach class {output macro clock unexpected} {
    if {[llength $found($class)] > 0} {
      lappend faults "reaches [llength $found($class)] $class pin(s)"
    }
  }
  if {[llength $found(sampler)] > [llength $allowed_outputs($port_name)]} {
    lappend faults "[llength $found(sampler)] registers sample [join $allowed_outputs($port_name) {, }]"
  }
  if {[llength $data_pins] != 1} {
    lappend faults "reaches [llength $data_pins] data pins, not one"
  } else {
    set register [get_cells -of_objects [lindex $data_pins 0]]
    set register_name [get_full_name $register]
    set sources [clock_sources $register]
    if {[llength $sources] == 0} {
      lappend faults "$register_name is not a flop"
    }
    dict for {name instance} $cleared {
      set own [clock_sources $instance]
      if {$own ne $sources} {
        lappend faults "$register_name is clocked from [join $sources {, }], $name from [join $own {, }]"
      }
    }
    puts "$port_name: register $register_name, [llength $found(asynchronous)] asynchronous pins"
  }

  foreach fault $faults {
    puts "$port_name: $fault"
  }
  if {[llength $faults] > 0} {
    puts "RESET-REACH FAIL $port_name"
    set failed 1
  } else {
    puts "RESET-REACH PASS $port_name"
  }
}

if {$failed} {
  puts "RESET-REACH FAIL"
  exit 1
}
puts "RESET-REACH PASS"

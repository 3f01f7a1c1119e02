source flow/setup.tcl

read_verilog $::env(UPF_NETLIST)
link_design -hier $::env(DESIGN)

# names in the power intent
# The files run in an interpreter of their own, in which each command of theirs only records the
# names it gives, so that the Tcl of the files (clamp_fields) expands as in any reader. A command
# that is not listed here stops the check.
set instances {}
set signals {}
set pairs {}
set ports {}
set cells {}

proc option {options key} {
  return [expr {[dict exists $options $key] ? [dict get $options $key] : {}}]
}

# An option takes the next word as its value unless that word is an option too, as after -update.
proc record {command args} {
  set options [dict create]
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    set next [lindex $args [expr {$index + 1}]]
    if {[regexp {^-[a-z]} $word] && $index + 1 < [llength $args] && ![regexp {^-[a-z]} $next]} {
      dict lappend options $word $next
      incr index
    }
  }
  foreach key {-elements -exclude_elements} {
    foreach value [option $options $key] {
      foreach element $value {
        lappend ::instances [list $element $command]
      }
    }
  }
  foreach value [option $options -isolation_signal] {
    lappend ::signals [list $value $command]
  }
  foreach value [option $options -instance] {
    foreach pair $value {
      lappend ::pairs [list {*}$pair $command]
    }
  }
  foreach value [option $options -lib_cells] {
    lappend ::cells {*}$value
  }
  if {$command eq "set_port_attributes"} {
    foreach value [option $options -ports] {
      foreach port $value {
        lappend ::ports [list $port $command]
      }
    }
  }

  # Names of the design in a logic expression hold a slash, the others name domains and states.
  foreach value [option $options -state] {
    set expression [option [lrange $value 1 end] -logic_expr]
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_/.\[\]]*} $expression] {
      if {[string first / $name] >= 0} {
        lappend ::signals [list $name $command]
      }
    }
  }
}

interp create upf
foreach command {
  upf_version create_power_domain set_isolation set_level_shifter use_interface_cell
  set_port_attributes add_power_state create_power_state_group create_supply_port create_supply_net
  connect_supply_net create_supply_set add_supply_state
} {
  upf alias $command record $command
}
upf alias load_upf upf_load

proc upf_load {path} {
  upf eval [list source $path]
}

foreach file $::env(UPF_FILES) {
  if {[catch {upf_load $file} message]} {
    puts "Error: $file: $message"
    exit 1
  }
}
puts "power intent: [llength $instances] instances, [llength $signals] signals, [llength $pairs] clamps\
  with their sources, [llength $ports] ports, [llength $cells] library cells"
if {![llength $pairs] || ![llength $signals]} {
  puts "Error: the power intent names no clamp or no isolation signal"
  exit 1
}

# A path of the power intent follows the RTL's scopes. The netlist writes a generate scope and the
# names below it as one name joined by dots, such as g_bit[3].u_and for g_bit[3]/u_and.
proc find_instance {path} {
  set parts [split $path /]
  set scope ""
  set cell ""
  set first 0
  while {$first < [llength $parts]} {
    set cell ""
    for {set last $first} {$last < [llength $parts]} {incr last} {
      set name [join [lrange $parts $first $last] .]
      set found [get_cells -quiet [expr {$scope eq "" ? $name : "$scope/$name"}]]
      if {[llength $found] == 1} {
        set cell $found
        break
      }
    }
    if {$cell eq ""} {
      return ""
    }
    set scope [get_full_name $cell]
    set first [expr {$last + 1}]
  }
  return $cell
}

proc find_pin {path} {
  set slash [string last / $path]
  if {$slash < 0} {
    return [get_ports -quiet $path]
  }
  set cell [find_instance [string range $path 0 [expr {$slash - 1}]]]
  if {$cell eq ""} {
    return ""
  }
  return [get_pins -quiet [get_full_name $cell]/[string range $path [expr {$slash + 1}] end]]
}

# leaf pins on the net of a pin, through the hierarchy
proc leaf_pins {pin} {
  set pins {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return $pins
  }
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf]} {
      lappend pins $other
    }
  }
  $iterator finish
  return $pins
}

set missing 0
proc report_missing {kind name command} {
  incr ::missing
  if {$::missing <= 20} {
    puts "Error: $command names $kind $name, which the netlist does not have"
  }
}

# instances, ports and library cells
foreach item $instances {
  lassign $item name command
  if {$name ne "." && [find_instance $name] eq ""} {
    report_missing instance $name $command
  }
}
foreach item $ports {
  lassign $item name command
  if {$name ne "*" && [get_ports -quiet $name] eq ""} {
    report_missing port $name $command
  }
}
foreach cell [lsort -unique $cells] {
  if {[get_lib_cells -quiet */$cell] eq ""} {
    report_missing "library cell" $cell use_interface_cell
  }
}

# isolation signals, each with a driver
foreach item $signals {
  lassign $item name command
  set pin [find_pin $name]
  if {$pin eq ""} {
    set pin [get_nets -quiet $name]
  }
  if {$pin eq ""} {
    report_missing signal $name $command
    continue
  }
  set drivers [lmap other [leaf_pins $pin] {expr {[$other is_driver] ? $other : [continue]}}]
  if {![llength $drivers]} {
    puts "Error: signal $name has no driver"
    incr missing
  }
}

# clamps, each a library cell of the strategy on the net of its source pin
set checked 0
foreach item $pairs {
  lassign $item clamp source command
  set cell [find_instance $clamp]
  set pin [find_pin $source]
  if {$cell eq ""} {
    report_missing clamp $clamp $command
    continue
  }
  if {$pin eq ""} {
    report_missing "source pin" $source $command
    continue
  }
  set master [get_name [get_lib_cells -of_objects $cell]]
  if {[llength $cells] && $master ni $cells} {
    puts "Error: clamp $clamp is a $master, which no interface cell names"
    incr missing
  }
  set prefix [get_full_name $cell]/
  if {![llength [lmap other [leaf_pins $pin] {expr {[string first $prefix [get_full_name $other]] == 0 ? 1 : [continue]}}]]} {
    puts "Error: clamp $clamp does not take $source"
    incr missing
  }
  incr checked
}

# Outputs of the switched domain that no clamp of the strategy takes, and cells of the interface
# cell's kind outside the domain that take a switched output but that the power intent does not
# name. Either is an isolation that the chip's tools would not know of, and fails.
set clamped [dict create]
set named [dict create]
foreach item $pairs {
  dict set clamped [lindex $item 1] 1
  set cell [find_instance [lindex $item 0]]
  if {$cell ne ""} {
    dict set named [get_full_name $cell] 1
  }
}
set switched {}
foreach item $instances {
  lassign $item name command
  if {$command ne "create_power_domain" || $name eq "."} {
    continue
  }
  set cell [find_instance $name]
  if {$cell eq ""} {
    continue
  }
  lappend switched [get_full_name $cell]/
  set open {}
  foreach pin [get_pins -quiet [get_full_name $cell]/* -filter "direction == output"] {
    set port [string range [get_full_name $pin] [string length [get_full_name $cell]/] end]
    if {![dict exists $clamped $name/$port]} {
      lappend open $port
    }
  }
  if {[llength $open]} {
    puts "Error: [llength $open] outputs of $name have no clamp in the power intent: [lrange $open 0 19]"
    incr missing
  }
}

proc in_switched {name} {
  foreach prefix $::switched {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

set isolation_cells 0
set unnamed 0
foreach master [lsort -unique $cells] {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    set name [get_full_name $cell]
    if {[in_switched $name]} {
      continue
    }
    set from_switched 0
    foreach pin [get_pins -quiet $name/* -filter "direction == input"] {
      foreach other [leaf_pins $pin] {
        if {[$other is_driver] && [in_switched [get_full_name $other]]} {
          set from_switched 1
        }
      }
    }
    if {!$from_switched} {
      continue
    }
    incr isolation_cells
    if {![dict exists $named $name]} {
      incr unnamed
      incr missing
      if {$unnamed <= 20} {
        puts "Error: isolation cell $name takes a switched output, and the power intent does not name it"
      }
    }
  }
}
puts "isolation cells: $isolation_cells take a switched output outside the domain, $unnamed of them unnamed"
if {!$isolation_cells} {
  puts "Error: no cell of [lsort -unique $cells] takes a switched output"
  incr missing
}

puts "upf check: $checked clamps with their sources, [llength $signals] signals, [llength $instances]\
  instances, [llength $ports] ports; $missing errors"
if {$missing} {
  exit 1
}

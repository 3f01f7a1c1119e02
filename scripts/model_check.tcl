proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
  return $::env($name)
}

set design [need MODEL_CHECK_DESIGN]
set out [need MODEL_CHECK_OUT]

foreach lib [need MODEL_CHECK_LIBS] {
  read_liberty $lib
}
read_verilog [need MODEL_CHECK_NETLIST]
link_design [need MODEL_CHECK_TOP]
if {$design eq "flat"} {
  read_spef [need MODEL_CHECK_SPEF]
}
set ::clock_tree_built 1
read_sdc [need MODEL_CHECK_SDC]
report_worst_slack -max
report_worst_slack -min

set channel [open $out.part w]

# budgets' reference register of each clock, found again as the constraints find it
if {$design eq "flat"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      puts "Error: clock $name has no reference register for its budgets"
      exit 1
    }
    set pin [lindex $words $index+1]
    puts $channel [join [list reference $name [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  }
}

# slacks at each port, by the port's edge, from one timing update
# An input that reaches no check reads as slack against a required time of 0, so such a port
# is traced once to tell it from a real path. In the wrapper each port is also traced for the
# clock of its budget, which costs little there.
set ports [concat [all_inputs -no_clocks] [all_outputs]]
set untimed 0
foreach port $ports {
  set direction [get_property $port direction]
  set pin [sta::get_port_pin $port]
  set slacks {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend slacks [get_property $port $property]
  }

  if {$direction eq "input"} {
    set open [expr {[sta::pin_case_logic_value $pin] in {0 1}}]
    if {!$open && "INF" ni $slacks} {
      set required [expr {[lindex $slacks 0] + [get_property $pin arrival_max_rise]}]
      if {abs($required) < 1e-3 && ![llength [find_timing_paths -from $port -path_delay min_max]]} {
        set open 1
      }
    }
    if {$open} {
      set slacks {INF INF INF INF}
      incr untimed
    }
  }

  set clock ""
  if {$design eq "model" && "INF" ni $slacks} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay max]
      set property startpoint_clock
    } else {
      set ends [find_timing_paths -to $port -path_delay max]
      set property endpoint_clock
    }
    if {[llength $ends]} {
      set clock [get_name [get_property [lindex $ends 0] $property]]
    }
  }
  puts $channel [join [concat port [get_full_name $port] $direction $slacks [list $clock]] \t]
}

# The wrapper's budgets count from the model's clock pin. That holds only while no path runs
# from an input to an output port.
if {$design eq "model"} {
  set through [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -unconstrained]
  if {[llength $through]} {
    puts "Error: the model has a path from [get_full_name [get_property [lindex $through 0] startpoint]]\
      to [get_full_name [get_property [lindex $through 0] endpoint]]"
    exit 1
  }
}

close $channel
file rename -force $out.part $out
puts "model check: [llength $ports] ports of the $design design, $untimed inputs that reach no check,\
  written to $out"

# setup.tcl reads LIB_FILES, so a fast session puts the fast libraries in their place
set corner $::env(CLOCK_ARCS_CORNER)
if {$corner eq "ff"} {
  set ::env(LIB_FILES) $::env(FAST_LIB_FILES)
}
source flow/setup.tcl

# the session of the timing models, without derates
read_db $::env(CLOCK_DATABASE)
read_spef $::env(CLOCK_ARCS_SPEF)
time_inputs_alone
set ::clock_tree_built 1
read_sdc $::env(CLOCK_ARCS_SDC)
unset_timing_derate
set_input_transition 0 [get_ports {clk clk_aon}]

# Clock pins of registers and SRAMs. The register files' read clocks hold no register, so
# the macros' pins are taken from the clock network as well.
set pins [dict create]
foreach clock {clk clk_aon} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set pins [get_full_name $pin] [list $clock $pin]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    foreach iterm [$inst getITerms] {
      set pin [sta::db_to_sta_pin $iterm]
      if {[$iterm isInputSignal] && [get_property $pin is_clock]} {
        dict set pins [get_full_name $pin] [list [get_name [lindex [get_property $pin clocks] 0]] $pin]
      }
    }
  }
}
set sinks {}
dict for {name entry} $pins {
  lassign $entry clock pin
  set kind [expr {[[[sta::sta_to_db_pin $pin] getInst] isBlock] ? "sram" : "register"}]
  lappend sinks [list $clock $kind $name]
}

set scene [[lindex [sta::scenes] 0] name]
proc arrivals {sinks} {
  lmap sink $sinks {
    lassign $sink clock kind name
    set pair [clock_arrival $name $clock $::scene]
    expr {[llength $pair] ? $pair : {- -}}
  }
}

set bare [arrivals $sinks]

# The driving cell lines of the full constraints are taken on their own, so that the rest of
# the session stays as the model saw it. The driving cell replaces the 0 transition set above.
set channel [open $::env(CLOCK_ARCS_DRIVE)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    eval $line
  }
}
close $channel
set driven [arrivals $sinks]

set channel [open $::env(CLOCK_ARCS_OUT) w]
foreach sink $sinks without $bare with $driven {
  puts $channel [join [concat $sink $without $with] \t]
}
close $channel
puts "clock arcs $corner: [llength $sinks] clock pins in $::env(CLOCK_ARCS_OUT)"

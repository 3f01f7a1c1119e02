proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "trace_cost: $name is not set" }
  return $::env($name)
}

set mode [need TRACE_MODE]
set here [file normalize [file dirname [info script]]/..]
foreach lib [need TRACE_LIBS] { read_liberty $lib }
read_db [need TRACE_ODB]
# the parasitics name hierarchy with their own divider, which the layout's flat names hold as characters
set spef [need TRACE_SPEF]
set file [open $spef]
set divider /
while {[gets $file line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $file
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# TRACE_EXCEPTIONS=held leaves the path exceptions out, as an audit's first census does
set held {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set exceptions [expr {[info exists ::env(TRACE_EXCEPTIONS)] ? $::env(TRACE_EXCEPTIONS) : "applied"}]
if {$exceptions eq "held"} {
  foreach command $held {
    rename $command real_$command
    proc $command {args} {}
  }
}

set ::clock_tree_built 1
set start [clock milliseconds]
source $here/constraints/$mode.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# TRACE_CLOCK_DERATE=unity takes the early and late derates off the clock network, which leaves no
# pessimism to remove; it shows how the clock paths' spread keeps tags alive, and is no timing setting
if {[info exists ::env(TRACE_CLOCK_DERATE)] && $::env(TRACE_CLOCK_DERATE) eq "unity"} {
  set_timing_derate -clock -early -cell_delay 1.0
  set_timing_derate -clock -late -cell_delay 1.0
  set_timing_derate -clock -early -net_delay 1.0
  set_timing_derate -clock -late -net_delay 1.0
}
set sdc_s [expr {([clock milliseconds] - $start) / 1000.0}]

set start [clock milliseconds]
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set base_s [expr {([clock milliseconds] - $start) / 1000.0}]

set out [open [need TRACE_OUT] w]
puts $out "# mode $mode, exceptions $exceptions: constraints in $sdc_s s, every arrival in $base_s s, tags [sta::tag_count], tag groups [sta::tag_group_count], clock infos [sta::clk_info_count]"
puts $out [join {mode port direction crpr seconds paths tags tag_groups clk_infos} \t]
flush $out

# one trace a sampled port, with clock reconvergence pessimism removal on and then off
set switches [dict get {on {1} off {0} both {1 0}} [need TRACE_CRPR]]
foreach crpr $switches {
  sta::set_crpr_enabled $crpr
  sta::worst_slack_cmd max
  foreach name [need TRACE_PORTS] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set start [clock milliseconds]
    set ends [sta::find_timing_paths -path_delay min_max $option $port]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts $out [join [list $mode $name $direction [expr {$crpr ? "on" : "off"}] $seconds [llength $ends] \
                       [sta::tag_count] [sta::tag_group_count] [sta::clk_info_count]] \t]
    flush $out
  }
}
close $out

# paths held at each vertex, as a histogram, when asked
if {[info exists ::env(TRACE_HISTOGRAM)] && $::env(TRACE_HISTOGRAM)} {
  sta::worst_slack_cmd max
  sta::report_path_count_histogram
}

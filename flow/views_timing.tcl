set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)

# One corner a session, because a model written with both corners loaded can take the slow
# corner's clock-to-output.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set libraries [dict get [list ss $::env(LIB_FILES) ff $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
  read_liberty $lib
}
set out $::env(OUT_DIR)
set views $out/views
read_db $out/8_route.odb
read_spef $views/$design.spef

# The sign-off timer times each input of a gate on its own, also where one signal drives
# several inputs. Timed together, the hold of rst_n and axi_awready read up to 8.7 ps lower.
time_inputs_alone

# The constraints have no driving cell on the inputs, so that no arc carries the clock port's
# driver.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# A port on one clock that feeds a synchronizer of the other is bounded by set_max_delay, which
# a Liberty cell can't hold, and the model would check it against the other clock (rst_n into
# the reset synchronizer on clk_aon, 1,064 ps worse than flat timing at SS). The check arcs of
# such first stages are disabled, and a first stage that also takes a port of its own clock
# stops the run.
set crossed {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [first_stages $name] {
    set clocks {}
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -to $pin -group_path_count 100 \
                   -endpoint_path_count 100] {
      lappend clocks [get_name [get_property $end startpoint_clock]]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] && $name ni $clocks} {
      lappend crossed $pin
    } elseif {[llength $clocks] > 1} {
      puts "Error: [get_full_name $pin] takes ports of [join $clocks { and }]"
      exit 1
    }
  }
}
foreach pin $crossed {
  set_disable_timing -to [get_property $pin lib_pin_name] [get_cells -of_objects $pin]
}
puts "first stages fed by a port of the other clock: [llength $crossed]"

set model [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views/${design}_$corner.lib"}]
file mkdir [file dirname $model]
write_timing_model -library_name ${design}_$corner -cell_name $design $model

report_worst_slack -max
report_worst_slack -min

# The part of the warning time after the clk edge that sets the isolation register: clock tree,
# register, iso_en tree, clamps and output buffers, at SS with the constraints' derates.
source flow/setup.tcl
read_db $::env(WARNING_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $platform/setRC.tcl
extract_parasitics {*}$::env(EXTRACT_TIMING_OPTIONS) -ext_model_file $platform/rcx_patterns.rules

set start [get_pins -hierarchical {u_aon/u_seq.iso_q*/CLK}]
puts "start: [get_full_name $start]"

# latest arrival at every output that the register reaches
set ends [find_timing_paths -from $start -to [all_outputs] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set rows {}
foreach path_end $ends {
  set points [get_property $path_end points]
  set last [lindex $points end]
  set port [get_full_name [get_property $last pin]]
  lappend rows [list [get_property $last arrival] $port]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "outputs reached: [llength $rows]"
foreach row [lrange $rows 0 9] {
  puts [format "arrival %8.1f ps  %s" [lindex $row 0] [lindex $row 1]]
}
puts [format "earliest of the latest: %8.1f ps  %s" {*}[lindex $rows end]]

# by edge group
foreach pattern {mesh_* axi_* scan_out*} {
  set worst {0 -}
  foreach row $rows {
    if {[string match $pattern [lindex $row 1]] && [lindex $row 0] > [lindex $worst 0]} {
      set worst $row
    }
  }
  puts [format "latest %-10s %8.1f ps  %s" $pattern {*}$worst]
}

# the status clamps, which always-on registers read
set status_ends [find_timing_paths -from $start -through [get_pins -hierarchical {u_aon/u_clamp_status*/Y}] \
  -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set latest 0
foreach path_end $status_ends {
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    if {[string match {u_aon/u_clamp_status*/Y} $pin] && [get_property $point arrival] > $latest} {
      set latest [get_property $point arrival]
      set latest_pin $pin
    }
  }
}
puts [format "latest status clamp output %8.1f ps  %s" $latest $latest_pin]

# the whole path to the latest output, clock tree included
report_checks -from $start -to [get_ports [lindex $rows 0 1]] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

# the input path of pwr_good to its first stage on clk_aon, for comparison with the new one on clk
report_checks -from [get_ports pwr_good] -path_delay max -format full -digits 1

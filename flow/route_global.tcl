set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
open_stage 8_1_trim
source $platform/setRC.tcl

set block [ord::get_db_block]
set netlist [names_of_cells]

set_routing_resources

file mkdir $out/reports
global_route

# Hold is repaired again on the routes, since the clock nets' estimate from placement was
# taken on M5 alone.
estimate_parasitics -global_routing
report_corner_slack $out/reports/8_2_grt_before_repair.txt
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
assign_new_cells $netlist
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/8_2_congestion.rpt
write_guides $out/8_2_grt.guide

# capacity kept for detailed routing that the routes use
set channel [open $out/reports/8_2_congestion.rpt]
set overflow [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "gcell edges over the adjusted capacity: $overflow"

check_placement -verbose
set failed [check_design]
if {[check_regions]} {
  set failed 1
}
save_stage 8_2_grt
if {$failed} {
  exit 1
}

# functional timing on the global routes
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -global_routing
report_corner_slack $out/reports/8_2_grt_slack.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/reports/8_2_grt_timing.txt
report_design_area

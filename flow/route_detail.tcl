set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
open_stage 8_2_grt
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
read_guides $out/8_2_grt.guide

set block [ord::get_db_block]
file mkdir $out/reports
detailed_route -output_drc $out/reports/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# fill
# Fill in the strips joins their groups, so that it goes on VDD_AON like the cells beside it.
# each threshold voltage has its own implant, so each gets its own fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set boxes [always_on_boxes]
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach {strip area} $boxes {
    lassign $area lx ly ux uy
    if {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] >= $ly && [$box yMax] <= $uy} {
      [$block findGroup $strip] addInst $inst
      incr fill
    }
  }
}
puts "always-on fill cells: $fill"

# supplies
# global_connect puts every VDD pin on the first rule's net, so the strips are moved back.
global_connect
connect_always_on

# checks
set failed [check_design]
if {[check_regions]} {
  set failed 1
}
check_placement -verbose
puts "antenna violations: [check_antennas]"
set opens [count_wiring_faults]
puts "wiring faults: $opens"
set violations 0
if {[file exists $out/reports/8_route_drc.rpt]} {
  set channel [open $out/reports/8_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "router violations: $violations"
if {$violations > 0 || $opens > 0} {
  set failed 1
}

# The DEF goes out before extraction, which drops the router's patches.
save_stage 8_route
write_def $out/8_route.def
write_verilog $out/8_route.v

# functional timing on extracted wires
read_sdc $::env(FUNC_SDC_FILE)
extract_parasitics {*}$::env(EXTRACT_TIMING_OPTIONS) -ext_model_file $platform/rcx_patterns.rules
report_corner_slack $out/reports/8_route_slack.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/reports/8_route_timing.txt
report_design_area
if {$failed} {
  exit 1
}

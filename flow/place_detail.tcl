source flow/setup.tcl
open_stage 6_scan_stitch
source $platform/setRC.tcl

set block [ord::get_db_block]

# The half-density strips beside the SRAM pins have kept global placement thin there. The
# placement check counts the taps under them as errors, so they go before legalizing.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# always-on nets across strips
set netlist [names_of_cells]
split_always_on_nets BUFx4f_ASAP7_75t_R

# slew, capacitance and fanout
# scan_mode is held by case analysis and would keep all its loads without -case_ports.
estimate_parasitics -placement
repair_design -case_ports
assign_new_cells $netlist
detailed_placement

# A second pass mends the nets whose buffers moved into the strips.
estimate_parasitics -placement
repair_design -case_ports
assign_new_cells $netlist

# setup, with 20 ps in hand for the clock tree and routing
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
assign_new_cells $netlist

detailed_placement
check_placement -verbose

set failed [check_design]
if {[check_regions]} {
  set failed 1
}
save_stage 7_place
write_def $out/7_place.def
write_verilog $out/7_place.v
if {$failed} {
  exit 1
}

# placed timing at the slow corner in the functional mode, which holds scan_en low
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
file mkdir $out/reports
set report $out/reports/7_place_timing.txt
report_worst_slack -max
report_tns
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end
report_failing_paths -format tsv -slack_max 150 -max_count 200 -file $out/reports/7_place_paths.tsv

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

detailed_placement
check_placement -verbose

set failed [check_design]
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
report_wns
report_tns
report_wns > $out/reports/7_place_timing.txt
report_tns >> $out/reports/7_place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $out/reports/7_place_timing.txt
report_checks -path_delay max -group_path_count 3 -digits 1

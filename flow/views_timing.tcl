set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)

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
set design $::env(DESIGN)
read_db $out/8_route.odb
read_spef $views/$design.spef

# The constraints have no driving cell on the inputs, so that no arc carries the clock port's
# driver.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

report_worst_slack -max
report_worst_slack -min

set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(FUNC_SDC_FILE)

# Routed parasitics where a SPEF is given, placement estimates otherwise. A SPEF names its
# hierarchy with its own divider, which the layout's flat names may hold as a character, so it is
# read under that divider.
if {$::env(POWER_SPEF) ne ""} {
  set file [open $::env(POWER_SPEF)]
  set divider /
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $file
  sta::set_path_divider $divider
  read_spef $::env(POWER_SPEF)
  sta::set_path_divider /
  report_parasitic_annotation
  puts "parasitics: read from $::env(POWER_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power

# Totals by group, each internal, switching, leakage and total. The macros are left out of
# the standard-cell figure, because the SRAMs have a typical view only and are counted apart.
set power [sta::design_power [sta::cmd_scene]]
set groups {total sequential combinational clock macro pad}
set result [open $::env(POWER_RESULT) w]
foreach group $groups {
  set index [expr {4 * [lsearch $groups $group]}]
  puts $result "$group [lrange $power $index [expr {$index + 3}]]"
}
set cells 0.0
foreach group {sequential combinational clock pad} {
  set cells [expr {$cells + [lindex $power [expr {4 * [lsearch $groups $group] + 3}]]}]
}
puts $result "standard_cells $cells"
close $result
puts "standard-cell power [format %.4f [expr {$cells * 1e3}]] mW"

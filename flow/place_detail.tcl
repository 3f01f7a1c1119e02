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

set netlist [names_of_cells]

# port buffers
# Every port but the clock inputs, whose trees start with a buffer, gets a buffer of its own at
# its pin. They are added cells, so each takes the supply and strip of what it connects.
# dont_touch on the port nets keeps repair from removing them or buffering ahead of them, and
# leaves it free to size them.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set width [$port_master getWidth]
set height [$port_master getHeight]
set core [$block getCoreArea]
set port_buffers 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }

  # the always-on scan outputs leave through a buffer at their pin already
  set only [lindex $iterms 0]
  if {[llength $iterms] == 1 && [string match BUF* [[[$only getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    continue
  }

  # The cells move to a net of their own, and the port keeps its net. Clamps and the clock
  # gate are dont_touch, which refuses any connection, so it is lifted for the move.
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_master ${name}_port_buffer]
  set inner [odb::dbNet_create $block ${name}_inner]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $inner
    $inst setDoNotTouch $keep
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax] - $width) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - $height) / 2}]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr port_buffers
}
puts "port buffers: $port_buffers"
assign_new_cells $netlist

# always-on nets across strips
split_always_on_nets BUFx4f_ASAP7_75t_R

# switched loads of always-on nets
split_switched_loads BUFx4f_ASAP7_75t_R
assign_new_cells $netlist

# slew, capacitance and fanout
# scan_mode is held by case analysis and would keep all its loads otherwise.
estimate_parasitics -placement
repair_design_with_case_ports
assign_new_cells $netlist
detailed_placement

# A second pass mends the nets whose buffers moved into the strips.
estimate_parasitics -placement
repair_design_with_case_ports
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
write_path_table $out/reports/7_place_paths.tsv 150 200

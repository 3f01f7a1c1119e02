# The layout tool's own commands and options, behind the names that the flow's scripts call.

# tree builder with a skew bound, clock gates kept single
proc build_clock_tree {buffers root skew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $skew -no_gate_clones
}

# rebalance of the built tree, without timing repair
proc balance_clock_tree {skew} {
  repair_clock_tree -max_skew $skew -no_timing
}

# slew, capacitance and fanout, on the nets of inputs under case analysis too
proc repair_design_with_case_ports {} {
  repair_design -case_ports
}

# the worst paths as a table
proc write_path_table {file slack count} {
  report_failing_paths -format tsv -slack_max $slack -max_count $count -file $file
}

# the constraints of one mode
proc write_mode_sdc {mode file} {
  write_sdc -mode $mode $file
}

# open or broken wires on the routed design, as a count
proc count_wiring_faults {} {
  return [check_wiring]
}

# each input of a gate timed on its own, as the sign-off timer does
proc time_inputs_alone {} {
  set_joint_inputs 0
}

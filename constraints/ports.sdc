source /opt/signoff/sdc.tcl

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
proc port_budget {pattern reference budget} {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

set fabric [at_mean_arrival clk]
set always_on [at_mean_arrival clk_aon]

# mesh links, west edge
port_budget mesh_* $fabric 470

# AXI master, east edge
port_budget axi_* $fabric 590

# AHB slave, resets and scan, south edge
port_budget ahb_* $fabric 530
port_budget rst_n $fabric 530
port_budget {scan_en scan_mode} $fabric 530

# power handshake and the always-on reset, south edge
port_budget pwr_* $always_on 530
port_budget aon_rst_n $always_on 530

# scan chains: 0 to 8 shift on clk, 9 on clk_aon
foreach chain {0 1 2 3 4 5 6 7 8} {
  port_budget [list scan_in\[$chain\] scan_out\[$chain\]] $fabric 530
}
port_budget {scan_in[9] scan_out[9]} $always_on 530

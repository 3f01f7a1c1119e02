# isolation strategy
set_isolation iso_sw_outputs -domain PD_SW -update \
  -isolation_signal u_aon/u_seq/iso_en \
  -isolation_sense high \
  -location parent

set_isolation iso_sw_outputs -domain PD_SW -update -isolation_supply PD_AON.primary

# VDD_AON and VDD_SW have the same voltage, so no signal between the domains is shifted
set_level_shifter no_shift_sw -domain PD_SW -applies_to both -no_shift

# no retention, because u_core restarts from reset after every power-up

# clamps in the RTL
# Every output of u_core already passes one AND2 in u_aon (g_bit[i] of a clamp takes bit i of
# its input vector, listed here from the most significant field), so the strategy is bound to
# those instances and nothing is inserted.
set clamp_fields {
  u_aon/u_clamp_req_credit {mesh_req_credit 1}
  u_aon/u_clamp_rsp {mesh_rsp_valid 1 mesh_rsp_opcode 2 mesh_rsp_core 7 mesh_rsp_txn 6
                     mesh_rsp_status 2 mesh_rsp_data 256}
  u_aon/u_clamp_aw {axi_awvalid 1 axi_awid 5 axi_awaddr 48 axi_awlen 8 axi_awsize 3
                    axi_awburst 2 axi_awlock 1 axi_awcache 4 axi_awprot 3}
  u_aon/u_clamp_w {axi_wvalid 1 axi_wdata 256 axi_wstrb 32 axi_wlast 1}
  u_aon/u_clamp_ar {axi_arvalid 1 axi_arid 5 axi_araddr 48 axi_arlen 8 axi_arsize 3
                    axi_arburst 2 axi_arlock 1 axi_arcache 4 axi_arprot 3}
  u_aon/u_clamp_ready {axi_bready 1 axi_rready 1}
  u_aon/u_clamp_status {idle 1 drained 1 entries 7 errors 2}
}

set clamp_instances {}
foreach {clamp fields} $clamp_fields {
  set bit 0
  foreach {width port} [lreverse $fields] {
    for {set index 0} {$index < $width} {incr index} {
      set source [expr {$width == 1 ? "u_core/$port" : "u_core/$port\[$index\]"}]
      lappend clamp_instances [list $clamp/g_bit\[$bit\]/u_and $source]
      incr bit
    }
  }
}

# The eight switched scan chains leave u_core through clamps that the scan stitch adds at the
# top (scan_out_clamp_0 to 7), the same AND2 on a buffered copy of the same enable. The
# hierarchical netlist names the u_core port of chain i scan_out[i].
for {set chain 0} {$chain < 8} {incr chain} {
  lappend clamp_instances [list scan_out_clamp_$chain u_core/scan_out\[$chain\]]
}

set_isolation iso_sw_outputs -domain PD_SW -update -instance $clamp_instances

# The clamp is a plain AND2 of the kit without an isolation attribute in its Liberty view, so
# the cell is named with -force_function.
use_interface_cell clamp_and2 -domain PD_SW -strategy {iso_sw_outputs} \
  -lib_cells {AND2x2_ASAP7_75t_R} -force_function

# SW_OFF is legal only with isolation raised
add_power_state block_states -group -update \
  -state {SW_OFF -logic_expr {u_aon/u_seq/iso_en == 1}} \
  -complete

{
  "top": "luffa_omb",
  "files": [
    "rtl/omb_pkg.sv",
    "rtl/omb_sync.sv",
    "rtl/omb_iso_clamp.sv",
    "rtl/omb_clock_gate.sv",
    "rtl/omb_sram_64x256.sv",
    "rtl/omb_rf_128x64.sv",
    "rtl/omb_window_first.sv",
    "rtl/omb_window_mux.sv",
    "rtl/omb_window_lists.sv",
    "rtl/omb_window.sv",
    "rtl/omb_channel_buffer.sv",
    "rtl/omb_ingress.sv",
    "rtl/omb_issue.sv",
    "rtl/omb_retire.sv",
    "rtl/omb_resp.sv",
    "rtl/omb_idle.sv",
    "rtl/omb_core.sv",
    "rtl/omb_ahb_regs.sv",
    "rtl/omb_pwr_ctrl.sv",
    "rtl/omb_pwr_seq.sv",
    "rtl/omb_aon.sv",
    "rtl/luffa_omb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_aon",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aon_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "luffa_omb_tb",
    "files": [
      "tb/omb_tb_pkg.sv",
      "tb/omb_tb_mesh.sv",
      "tb/omb_tb_fabric.sv",
      "tb/omb_tb_ahb.sv",
      "tb/omb_tb_scoreboard.sv",
      "tb/luffa_omb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke,ahb",
      "+test=order",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors,reset_core",
      "+test=reset_aon,reset_aon_power",
      "+test=power,supply_fault",
      "+test=workload",
      "+test=shared_queue",
      "+test=credits,gate_ports",
      "+test=regions",
      "+test=fault_states,fault_pulses,fault_hold,reset_ports"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/omb_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

`timescale 1ns/1ps

module isolation_tb;

  `include "netlist_ports.svh"
  `include "isolation_probes.svh"

  localparam realtime CLK_HALF = 0.588;
  localparam realtime AON_HALF = 5.0;
  localparam int HANDSHAKE_LIMIT = 400;
  localparam int FAULT_ACK_LIMIT = 8;

  typedef enum int {
    RESET,
    RUNNING,
    FAULT,
    DRAINING,
    ISOLATED,
    POWER_UP,
    RESTORED
  } phase_t;

  phase_t phase = RESET;
  int errors = 0;
  int isolated_cycles = 0;
  int kept_samples = 0;
  bit [OUTPUT_BITS-1:0] known_before;
  bit [OUTPUT_BITS-1:0] unknown_after;
  bit [AON_FLOPS-1:0] flop_reported;
  bit [OUTPUT_BITS-1:0] output_reported;
  bit [CONTROL_BITS-1:0] control_reported;

  always #CLK_HALF clk = ~clk;

  initial begin
    #1.3;
    forever #AON_HALF clk_aon = ~clk_aon;
  end

  function automatic void report(string what, string clock);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %s unknown at %0.3f ns (%s) in phase %s", what, $realtime, clock, phase.name());
    end
  endfunction

  // Outputs are held to the isolation clamps from pwr_ack's rise to pwr_req's fall. Before the
  // power-down and after it, an output bit may be unknown only where an unreset datapath
  // register drives it, so it must be known afterwards wherever it was known before.
  function automatic void check(string clock);
    if (phase == RESET) begin
      return;
    end
    if (phase == ISOLATED) begin
      isolated_cycles++;
    end
    for (int k = 0; k < AON_FLOPS; k++) begin
      if ($isunknown(aon_state[k]) && !flop_reported[k]) begin
        flop_reported[k] = 1;
        report($sformatf("always-on register %s", AON_NAMES[k]), clock);
      end
    end
    for (int k = 0; k < CONTROL_BITS; k++) begin
      if ($isunknown(control_outputs[CONTROL_BITS-1-k]) && !control_reported[k]) begin
        control_reported[k] = 1;
        report($sformatf("control output %s", CONTROL_NAMES[k]), clock);
      end
    end
    for (int k = 0; k < OUTPUT_BITS; k++) begin
      if (phase >= POWER_UP) begin
        unknown_after[k] |= $isunknown(block_outputs[k]);
      end
      if ((phase == ISOLATED || (phase >= POWER_UP && known_before[k])) && $isunknown(block_outputs[k])
          && !output_reported[k]) begin
        output_reported[k] = 1;
        report($sformatf("output %s", output_bit_name(k)), clock);
      end
    end
  endfunction

  always @(negedge clk) check("clk");

  always @(negedge clk_aon) check("clk_aon");

  task automatic wait_ack(bit level, int limit);
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge clk_aon);
      if (pwr_ack === level) begin
        return;
      end
    end
    errors++;
    $display("ERROR pwr_ack not %b within %0d clk_aon cycles", level, limit);
  endtask

  // VDD_SW off, with every output of the switched region unknown and its state lost, then back
  // on and the power-up handshake
  task automatic switched_supply_cycle();
    force_switched_outputs();
    lose_switched_state();
    #0.001;
    kept_samples = 0;
    for (int k = 0; k < LOST_SAMPLES; k++) begin
      kept_samples += !$isunknown(lost_sample[k]);
    end
    if (kept_samples != 0) begin
      errors++;
      $display("ERROR switched state kept at power-down: %0d of %0d sampled register outputs known",
               kept_samples, LOST_SAMPLES);
    end
    repeat (5) @(posedge clk_aon);
    pwr_good <= 1'b0;
    repeat (20) @(posedge clk_aon);

    // After a fault pwr_req is already low, so the power-up starts with pwr_good.
    release_switched_outputs();
    repeat (5) @(posedge clk_aon);
    pwr_good <= 1'b1;
    if (!pwr_req) begin
      phase = POWER_UP;
    end
    repeat (5) @(posedge clk_aon);
    pwr_req <= 1'b0;
    phase = POWER_UP;
    wait_ack(1'b0, HANDSHAKE_LIMIT);
    phase = RESTORED;
    repeat (50) @(posedge clk_aon);
    @(negedge clk);
  endtask

  // payloads stay unknown throughout
  initial begin
    {rst_n, aon_rst_n} = 'x;
    {mesh_req_opcode, mesh_req_core, mesh_req_txn, mesh_req_serialize, mesh_req_cache, mesh_req_prot} = 'x;
    {mesh_req_addr, mesh_req_size, mesh_req_be, mesh_req_data} = 'x;
    {axi_bid, axi_bresp, axi_rid, axi_rdata, axi_rresp, axi_rlast} = 'x;
    {ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata} = 'x;
    {mesh_req_valid, mesh_rsp_credit, axi_bvalid, axi_rvalid, ahb_hsel, ahb_htrans, pwr_req, pwr_good} = 'x;

    // power-on reset, with the supply good
    repeat (4) @(posedge clk_aon);
    aon_rst_n <= 1'b0;
    {mesh_req_valid, mesh_rsp_credit, axi_bvalid, axi_rvalid, ahb_hsel, ahb_htrans, pwr_req} <= '0;
    {axi_awready, axi_wready, axi_arready, ahb_hready} <= '1;
    pwr_good <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk_aon);
    aon_rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    phase = RUNNING;

    // running, idle
    repeat (20) @(posedge clk_aon);
    @(negedge clk);
    for (int k = 0; k < OUTPUT_BITS; k++) begin
      known_before[k] = !$isunknown(block_outputs[k]);
    end

    // power-down handshake
    @(posedge clk_aon);
    pwr_req <= 1'b1;
    phase = DRAINING;
    wait_ack(1'b1, HANDSHAKE_LIMIT);
    @(negedge clk);
    phase = ISOLATED;
    switched_supply_cycle();

    // supply fault while running, with VDD_SW taken off once the fault is acknowledged
    @(posedge clk_aon);
    pwr_good <= 1'b0;
    phase = FAULT;
    // a level set at an edge is seen at the next one
    wait_ack(1'b1, FAULT_ACK_LIMIT + 1);
    @(negedge clk);
    phase = ISOLATED;
    switched_supply_cycle();

    if (errors != 0) begin
      $display("isolation result: FAIL, %0d unknown signals", errors);
      $error("isolation simulation failed");
    end else begin
      $display("isolation result: %s, %0d output bits unknown after as before, PASS",
               $sformatf("%0d block output bits and %0d always-on registers known over %0d isolated samples",
                         OUTPUT_BITS, AON_FLOPS, isolated_cycles),
               $countones(unknown_after));
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module reset_tb;

  `include "netlist_ports.svh"

  localparam realtime CLK_HALF = 0.588;
  localparam realtime AON_HALF = 5.0;
  localparam int IDLE_AON_CYCLES = 300;

  bit rst_first;
  int errors = 0;
  int clk_cycles = 0;
  bit checking = 0;
  bit reported [CONTROL_BITS];
  bit [OUTPUT_BITS-1:0] unknown_outputs;

  always #CLK_HALF clk = ~clk;

  initial begin
    #1.3;
    forever #AON_HALF clk_aon = ~clk_aon;
  end

  function automatic void check_controls(string clock);
    for (int k = 0; k < CONTROL_BITS; k++) begin
      if ($isunknown(control_outputs[CONTROL_BITS-1-k])) begin
        errors++;
        if (!reported[k]) begin
          reported[k] = 1;
          $display("ERROR %s is %b at %0.3f ns (%s), %0d clk cycles after reset", CONTROL_NAMES[k],
                   control_outputs[CONTROL_BITS-1-k], $realtime, clock, clk_cycles);
        end
      end
    end
    for (int k = 0; k < OUTPUT_BITS; k++) begin
      unknown_outputs[k] = $isunknown(block_outputs[k]);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      clk_cycles++;
      check_controls("clk");
    end
  end

  always @(negedge clk_aon) begin
    if (checking) begin
      check_controls("clk_aon");
    end
  end

  // Every input is unknown at first, with the state, and the payloads stay unknown. Both
  // resets are then asserted and held low together for the shortest time that the
  // specification allows, 4 clk_aon cycles. By default aon_rst_n is released first, and
  // +rst_first releases rst_n while aon_rst_n is still low.
  initial begin
    {rst_n, aon_rst_n, scan_en, scan_mode, scan_in} = 'x;
    {mesh_req_opcode, mesh_req_core, mesh_req_txn, mesh_req_serialize, mesh_req_cache, mesh_req_prot} = 'x;
    {mesh_req_addr, mesh_req_size, mesh_req_be, mesh_req_data} = 'x;
    {axi_bid, axi_bresp, axi_rid, axi_rdata, axi_rresp, axi_rlast} = 'x;
    {ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata} = 'x;
    {mesh_req_valid, mesh_rsp_credit, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} = 'x;
    {ahb_hsel, ahb_htrans, ahb_hready, pwr_req, pwr_good} = 'x;
    rst_first = $test$plusargs("rst_first");
    repeat (4) @(posedge clk_aon);

    @(posedge clk_aon);
    aon_rst_n <= 1'b0;
    {scan_en, scan_mode, scan_in} <= '0;
    {mesh_req_valid, mesh_rsp_credit, axi_bvalid, axi_rvalid} <= '0;
    {axi_awready, axi_wready, axi_arready} <= '1;
    {ahb_hsel, ahb_htrans, pwr_req} <= '0;
    ahb_hready <= 1'b1;
    pwr_good <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk_aon);
    if (rst_first) begin
      rst_n <= 1'b1;
      repeat (3) @(posedge clk_aon);
      aon_rst_n <= 1'b1;
    end else begin
      aon_rst_n <= 1'b1;
      repeat (2) @(posedge clk);
      rst_n <= 1'b1;
    end
    @(posedge clk);
    checking = 1;

    repeat (IDLE_AON_CYCLES) @(posedge clk_aon);
    @(negedge clk);
    if (errors != 0) begin
      $display("reset result: FAIL, %0d samples of a control output unknown after reset", errors);
      $error("reset simulation failed");
    end else begin
      $display("reset result: %s, %0d of %0d output bits unknown, PASS",
               $sformatf("%0d control outputs known over %0d clk and %0d clk_aon cycles after reset",
                         CONTROL_BITS, clk_cycles, IDLE_AON_CYCLES),
               $countones(unknown_outputs), OUTPUT_BITS);
    end
    $finish;
  end

endmodule

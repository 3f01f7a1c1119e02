`timescale 1ns/1ps

module idle_power_tb;

  `include "netlist_ports.svh"

  localparam realtime CLK_HALF = 0.588;
  localparam realtime AON_HALF = 5.0;
  localparam int STREAMS = 64;
  localparam int READ_LATENCY = 16;
  localparam int RAMP_CYCLES = 400;
  localparam int DRAIN_LIMIT = 2000;
  localparam int MIN_ISSUE_PERCENT = 95;

  typedef struct {
    int due;
    logic [4:0] id;
  } read_t;

  int window_cycles;
  string vcd;
  bit gate_open;
  int edge_no = 0;
  int errors = 0;

  // mesh stop
  bit sending = 0;
  int credits = 0;
  logic credit_seen = 0;
  int sent = 0;
  int responses = 0;
  logic response_seen = 0;

  // fabric
  read_t reads[$];
  logic [4:0] r_id;

  // window counters
  bit counting = 0;
  int window_issued = 0;
  int window_returned = 0;
  int window_responses = 0;
  int window_captured = 0;

  always #CLK_HALF clk = ~clk;

  initial begin
    #1.3;
    forever #AON_HALF clk_aon = ~clk_aon;
  end

  always @(posedge clk) edge_no++;

  // Every input changes on the falling edge of clk. A DUT output seen there is what the
  // coming rising edge samples, so a handshake is counted when its valid and ready are seen.
  always @(negedge clk) begin
    if (rst_n) begin
      if (axi_awvalid === 1'b1 || axi_wvalid === 1'b1) begin
        errors++;
        $display("ERROR write channel active at cycle %0d", edge_no);
      end

      // request link, a credit is usable from the cycle after it is seen
      if (mesh_req_valid) begin
        sent++;
        window_captured += counting;
      end
      credits += credit_seen;
      credit_seen = mesh_req_credit === 1'b1;
      if (sending && credits > 0) begin
        credits--;
        drive_read(sent);
      end else begin
        mesh_req_valid <= 1'b0;
      end

      // response link, each credit returned one cycle after its flit
      mesh_rsp_credit <= response_seen;
      response_seen = mesh_rsp_valid === 1'b1;
      if (response_seen) begin
        responses++;
        window_responses += counting;
        if (mesh_rsp_opcode !== 2'd0 || mesh_rsp_status !== 2'd0) begin
          errors++;
          $display("ERROR response opcode %b status %b at cycle %0d", mesh_rsp_opcode, mesh_rsp_status, edge_no);
        end
      end

      // AXI reads, returned after a fixed latency in AR order
      if (axi_rvalid && axi_rready === 1'b1)
        window_returned += counting;
      if (axi_arvalid === 1'b1) begin
        window_issued += counting;
        reads.push_back('{due: edge_no + 1 + READ_LATENCY, id: axi_arid});
      end
      if (!axi_rvalid || axi_rready === 1'b1) begin
        if (reads.size() != 0 && reads[0].due <= edge_no + 1) begin
          r_id = reads.pop_front().id;
          axi_rvalid <= 1'b1;
          axi_rid <= r_id;
          axi_rdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          axi_rresp <= 2'd0;
          axi_rlast <= 1'b1;
        end else begin
          axi_rvalid <= 1'b0;
        end
      end
    end
  end

  // Normal reads of 32 bytes, stream i % 64 from cores 64 to 127; the ignored byte enables and
  // data carry noise, as they would on the link
  task automatic drive_read(int index);
    logic [3:0] cache;
    cache = 4'($urandom);
    cache[1] = 1'b1;
    mesh_req_valid <= 1'b1;
    mesh_req_opcode <= 2'd0;
    mesh_req_core <= 7'(64 + index % STREAMS);
    mesh_req_txn <= 6'((index % STREAMS) * 7);
    mesh_req_serialize <= 1'b0;
    mesh_req_cache <= cache;
    mesh_req_prot <= 3'($urandom);
    mesh_req_addr <= 48'h1000_0000 + 48'(index * 32);
    mesh_req_size <= 3'd5;
    mesh_req_be <= $urandom;
    mesh_req_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  // one AHB transfer without wait states, judged in the middle of its data phase
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge clk);
    {ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hsize} <= {1'b1, 2'b10, write, address, 3'd2};
    @(negedge clk);
    {ahb_hsel, ahb_htrans, ahb_hwrite} <= '0;
    ahb_hwdata <= data;
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1) begin
      errors++;
      $display("ERROR AHB access to %h answered hresp %b hreadyout %b", address, ahb_hresp, ahb_hreadyout);
    end
  endtask

  task automatic report_window(string name);
    $display("window %s: %0d cycles, %0d captured, %0d AR, %0d R, %0d responses, from %0.3f ns", name,
             window_cycles, window_captured, window_issued, window_returned, window_responses,
             $realtime - window_cycles * 2 * CLK_HALF);
    {window_captured, window_issued, window_returned, window_responses} = '0;
  endtask

  initial begin
    logic [31:0] status;
    if (!$value$plusargs("cycles=%d", window_cycles))
      window_cycles = 1000;
    if (!$value$plusargs("vcd=%s", vcd))
      vcd = "activity.vcd";
    gate_open = $test$plusargs("gate_open");
    pwr_good = 1'b1;
    ahb_hready = 1'b1;

    // reset, always-on domain first
    repeat (4) @(posedge clk_aon);
    aon_rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    {axi_awready, axi_wready, axi_arready} <= '1;

    // full load
    repeat (40) @(negedge clk);
    sending = 1;
    repeat (RAMP_CYCLES) @(negedge clk);
    $dumpfile(vcd);
    $dumpvars(1, dut);
    counting = 1;
    repeat (window_cycles) @(negedge clk);
    $dumpoff;
    counting = 0;
    if (window_issued * 100 < window_cycles * MIN_ISSUE_PERCENT) begin
      errors++;
      $display("ERROR %0d reads issued in %0d cycles, not full load", window_issued, window_cycles);
    end
    report_window("load");

    // drain, with the root clock gate forced open for a damaged run
    sending = 0;
    if (gate_open)
      ahb_transfer(1, 12'h004, 32'h0, status);
    for (int i = 0; i < DRAIN_LIMIT && responses != sent; i++)
      @(negedge clk);
    repeat (100) @(negedge clk);
    ahb_transfer(0, 12'h00c, 32'h0, status);
    if (responses != sent || reads.size() != 0 || status[0] !== 1'b1) begin
      errors++;
      $display("ERROR not idle before the idle window: %0d sent, %0d answered, STATUS %h", sent, responses,
               status);
    end

    // idle, clocks running and nothing arriving
    $dumpon;
    counting = 1;
    repeat (window_cycles) @(negedge clk);
    $dumpoff;
    if (window_issued != 0 || window_responses != 0 || credit_seen) begin
      errors++;
      $display("ERROR traffic in the idle window");
    end
    report_window("idle");
    ahb_transfer(0, 12'h004, 32'h0, status);
    $display("CTRL %h", status);

    if (errors != 0) begin
      $display("idle power simulation: FAIL, %0d errors", errors);
      $error("idle power simulation failed");
    end else begin
      $display("idle power simulation: PASS, %0d requests answered", responses);
    end
    $finish;
  end

endmodule

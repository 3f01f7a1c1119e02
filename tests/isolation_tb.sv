`timescale 1ns/1ps

module isolation_tb;

  `include "netlist_ports.svh"
  `include "isolation_probes.svh"

  localparam realtime CLK_HALF = 0.588;
  localparam realtime AON_HALF = 5.0;
  localparam realtime SAMPLE_LEAD = 0.010;
  localparam int HANDSHAKE_LIMIT = 400;
  localparam int FAULT_ACK_LIMIT = 8;
  localparam int CREDIT_LIMIT = 200;
  localparam int ANSWER_LIMIT = 2000;
  localparam int READ_LATENCY = 20;
  localparam int WRITE_LATENCY = 24;
  localparam int STREAMS = 64;
  localparam logic [11:0] STATUS = 12'h00c;

  typedef enum int {
    RESET,
    RUNNING,
    FAULT,
    DRAINING,
    ISOLATED,
    POWER_UP,
    RESTORED
  } phase_t;

  typedef struct {
    int due;
    logic [4:0] id;
  } response_t;

  phase_t phase = RESET;
  int errors = 0;
  int unknowns = 0;
  int isolated_cycles = 0;
  int kept_samples = 0;
  bit [OUTPUT_BITS-1:0] known_before;
  bit [OUTPUT_BITS-1:0] unknown_after;
  bit [AON_FLOPS-1:0] flop_reported;
  bit [OUTPUT_BITS-1:0] output_reported;
  bit [CONTROL_BITS-1:0] control_reported;

  bit collapse;
  realtime warning;

  always #CLK_HALF clk = ~clk;

  initial begin
    #1.3;
    forever #AON_HALF clk_aon = ~clk_aon;
  end

  // unknown always-on registers, control outputs and output bits, each kind shown up to a limit
  int unknown_kinds [3] = '{0, 0, 0};

  function automatic void report(int kind, string what, string clock);
    errors++;
    unknowns++;
    unknown_kinds[kind]++;
    if (unknown_kinds[kind] <= 12) begin
      $display("ERROR %s unknown at %0.3f ns (%s) in phase %s", what, $realtime, clock, phase.name());
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s", message);
  endfunction

  // Every output is known while VDD_SW is off, until pwr_ack falls. Before the power-down and
  // after it, an output bit may be unknown only where an unreset datapath register drives it, so
  // it must be known afterwards wherever it was known before.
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
        report(0, $sformatf("always-on register %s", AON_NAMES[k]), clock);
      end
    end
    for (int k = 0; k < CONTROL_BITS; k++) begin
      if ($isunknown(control_outputs[CONTROL_BITS-1-k]) && !control_reported[k]) begin
        control_reported[k] = 1;
        report(1, $sformatf("control output %s", CONTROL_NAMES[k]), clock);
      end
    end
    for (int k = 0; k < OUTPUT_BITS; k++) begin
      if (phase >= POWER_UP) begin
        unknown_after[k] |= $isunknown(block_outputs[k]);
      end
      if ((phase == ISOLATED || (phase >= POWER_UP && known_before[k])) && $isunknown(block_outputs[k])
          && !output_reported[k]) begin
        output_reported[k] = 1;
        report(2, $sformatf("output %s", output_bit_name(k)), clock);
      end
    end
  endfunction

  // the values that each rising edge samples
  always @(negedge clk) begin
    #(CLK_HALF - SAMPLE_LEAD);
    check("clk");
  end

  always @(negedge clk_aon) begin
    #(AON_HALF - SAMPLE_LEAD);
    check("clk_aon");
  end

  // handshake lengths
  realtime ack_rose = 0;
  realtime ack_fell = 0;
  realtime first_credit = 0;
  bit credit_watch = 0;

  always @(posedge pwr_ack) ack_rose = $realtime;

  always @(negedge pwr_ack) ack_fell = $realtime;

  always @(posedge mesh_req_credit) begin
    if (credit_watch) begin
      first_credit = $realtime;
      credit_watch = 0;
    end
  end

  function automatic void measure(string what, realtime start, realtime stop);
    $display("measured %s: %0.3f ns, %0.1f clk cycles, %0.2f clk_aon cycles", what, stop - start,
             (stop - start) / (2 * CLK_HALF), (stop - start) / (2 * AON_HALF));
  endfunction

  // The clamps count as closed from the last change that brings every clamped output to its
  // clamp value after pwr_good falls, as long as they all stay there.
  bit clamp_watch = 0;
  bit clamps_closed = 0;
  realtime clamps_closed_at = 0;

  always @(clamped_outputs or clamp_watch) begin
    if (clamp_watch) begin
      if (clamped_outputs === CLAMP_VALUES && !clamps_closed) begin
        clamps_closed_at = $realtime;
      end
      clamps_closed = clamped_outputs === CLAMP_VALUES;
    end
  end

  task automatic wait_ack(bit level, int limit);
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge clk_aon);
      if (pwr_ack === level) begin
        return;
      end
    end
    fail($sformatf("pwr_ack not %b within %0d clk_aon cycles", level, limit));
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
      fail($sformatf("AHB access to %h answered hresp %b hreadyout %b", address, ahb_hresp, ahb_hreadyout));
    end
    if (!write && $isunknown(read_data)) begin
      fail($sformatf("AHB read of %h returned %h", address, read_data));
    end
  endtask

  // STATUS with VDD_SW off has ISO, CORE_RESET and PWR_ACK set and the switched fields at 0
  task automatic check_status_off(string when, bit fault, bit check_fault);
    logic [31:0] status;
    ahb_transfer(0, STATUS, '0, status);
    $display("STATUS %h with VDD_SW off %s", status, when);
    if (status[3:0] !== 4'b1110 || status[4] !== 1'b0 || status[14:8] !== '0) begin
      fail($sformatf("STATUS %h with VDD_SW off %s, ISO, CORE_RESET and PWR_ACK not set alone", status, when));
    end
    if (check_fault && status[5] !== fault) begin
      fail($sformatf("STATUS %h with VDD_SW off %s, FAULT (bit 5) not %b", status, when, fault));
    end
  endtask

  // VDD_SW leaves its range, so every output of the switched region goes unknown and its state is lost
  task automatic supply_off();
    force_switched_outputs();
    lose_switched_state();
    #0.001;
    kept_samples = 0;
    for (int k = 0; k < LOST_SAMPLES; k++) begin
      kept_samples += !$isunknown(lost_sample[k]);
    end
    if (kept_samples != 0) begin
      fail($sformatf("switched state kept at power-down: %0d of %0d sampled register outputs known",
                     kept_samples, LOST_SAMPLES));
    end
  endtask

  // planned power-up after VDD_SW is back, with the first request credit
  task automatic planned_power_up();
    realtime start;
    @(posedge clk_aon);
    pwr_req <= 1'b0;
    start = $realtime;
    credit_watch = 1;
    phase = POWER_UP;
    wait_ack(1'b0, HANDSHAKE_LIMIT);
    measure("planned power-up, pwr_req fall to pwr_ack fall", start, ack_fell);
    for (int cycle = 0; cycle < CREDIT_LIMIT && credit_watch; cycle++) begin
      @(negedge clk);
    end
    if (credit_watch) begin
      credit_watch = 0;
      fail($sformatf("no request credit within %0d clk cycles of the planned power-up", CREDIT_LIMIT));
    end else begin
      measure("planned power-up, pwr_req fall to the first request credit", start, first_credit);
    end
  endtask

  // VDD_SW off, with every output of the switched region unknown and its state lost, then back
  // on and the power-up handshake
  task automatic switched_supply_cycle(bit after_fault);
    supply_off();
    repeat (5) @(posedge clk_aon);
    pwr_good <= 1'b0;
    repeat (20) @(posedge clk_aon);
    check_status_off(after_fault ? "after the supply fault" : "after the power-down", 0, 0);

    // After a fault FAULT is cleared first, and pwr_req is already low, so the power-up starts
    // with pwr_good. A netlist without the FAULT bit ignores the write.
    if (after_fault) begin
      clear_fault();
    end
    release_switched_outputs();
    repeat (5) @(posedge clk_aon);
    pwr_good <= 1'b1;
    if (after_fault) begin
      phase = POWER_UP;
      wait_ack(1'b0, HANDSHAKE_LIMIT);
    end else begin
      repeat (4) @(posedge clk_aon);
      planned_power_up();
    end
    phase = RESTORED;
    repeat (50) @(posedge clk_aon);
    @(negedge clk);
  endtask

  task automatic clear_fault();
    logic [31:0] status;
    ahb_transfer(1, STATUS, 32'h20, status);
    ahb_transfer(0, STATUS, '0, status);
    if (status[5] !== 1'b0) begin
      fail($sformatf("STATUS %h after FAULT was cleared", status));
    end
  endtask

  // mesh stop
  int edge_no = 0;
  bit sending = 0;
  int credits = 0;
  logic credit_seen = 0;
  int sent = 0;
  int responses = 0;
  logic response_seen = 0;
  realtime last_capture = 0;

  // fabric
  response_t reads[$];
  response_t writes[$];
  logic [4:0] aw_ids[$];
  int w_count = 0;
  bit fabric_on = 0;
  bit ready_now;

  always @(posedge clk) edge_no++;

  // Every input changes on the falling edge of clk. A DUT output seen there is what the coming
  // rising edge samples, so a handshake is counted when its valid and the ready driven with it
  // are both high. The fabric's ready inputs take random values so that AW and W complete apart.
  always @(negedge clk) begin
    if (fabric_on) begin
      // request link, a credit is usable from the cycle after it is seen
      if (mesh_req_valid) begin
        sent++;
        last_capture = $realtime + CLK_HALF;
      end
      credits += credit_seen;
      credit_seen = mesh_req_credit === 1'b1;
      if (sending && credits > 0) begin
        credits--;
        drive_request(sent);
      end else begin
        mesh_req_valid <= 1'b0;
      end

      // response link, each credit returned one cycle after its flit
      mesh_rsp_credit <= response_seen;
      response_seen = mesh_rsp_valid === 1'b1;
      responses += response_seen;

      // AXI requests
      ready_now = $urandom_range(3) != 0;
      axi_arready <= ready_now;
      if (axi_arvalid === 1'b1 && ready_now) begin
        reads.push_back('{due: edge_no + 1 + READ_LATENCY, id: axi_arid});
      end
      ready_now = $urandom_range(3) != 0;
      axi_awready <= ready_now;
      if (axi_awvalid === 1'b1 && ready_now) begin
        aw_ids.push_back(axi_awid);
      end
      ready_now = $urandom_range(3) != 0;
      axi_wready <= ready_now;
      if (axi_wvalid === 1'b1 && ready_now) begin
        w_count++;
      end
      while (aw_ids.size() != 0 && w_count != 0) begin
        writes.push_back('{due: edge_no + 1 + WRITE_LATENCY, id: aw_ids.pop_front()});
        w_count--;
      end

      // R and B in the order of their requests
      if (!axi_rvalid || axi_rready === 1'b1) begin
        if (reads.size() != 0 && reads[0].due <= edge_no + 1) begin
          axi_rvalid <= 1'b1;
          axi_rid <= reads.pop_front().id;
          axi_rdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end else begin
          axi_rvalid <= 1'b0;
        end
      end
      if (!axi_bvalid || axi_bready === 1'b1) begin
        if (writes.size() != 0 && writes[0].due <= edge_no + 1) begin
          axi_bvalid <= 1'b1;
          axi_bid <= writes.pop_front().id;
        end else begin
          axi_bvalid <= 1'b0;
        end
      end
    end
  end

  // Even requests are Normal reads from cores 64 to 127 and odd ones Normal writes from cores 0
  // to 63, so that no stream mixes reads and writes.
  task automatic drive_request(int index);
    int stream;
    stream = (index / 2) % STREAMS;
    mesh_req_valid <= 1'b1;
    mesh_req_opcode <= 2'(index % 2);
    mesh_req_core <= 7'(stream + (index % 2 ? 0 : 64));
    mesh_req_txn <= 6'(stream * 7);
    mesh_req_serialize <= 1'b0;
    mesh_req_cache <= 4'b0011;
    mesh_req_prot <= 3'($urandom);
    mesh_req_addr <= 48'h1000_0000 + 48'(index * 32);
    mesh_req_size <= 3'd5;
    mesh_req_be <= '1;
    mesh_req_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  // R and B owed by the fabric, writes counted from their first accepted half
  function automatic int reads_owed();
    return reads.size() + (axi_rvalid === 1'b1);
  endfunction

  function automatic int writes_owed();
    return writes.size() + (aw_ids.size() > w_count ? aw_ids.size() : w_count) + (axi_bvalid === 1'b1);
  endfunction

  // The mesh stop and the fabric's interconnect are reset after a fault, before FAULT is
  // cleared, and drop their side of the traffic.
  task automatic reset_traffic();
    @(negedge clk);
    sending = 0;
    {credits, sent, responses, w_count} = '0;
    credit_seen = 0;
    response_seen = 0;
    reads.delete();
    writes.delete();
    aw_ids.delete();
    {mesh_req_valid, mesh_rsp_credit, axi_rvalid, axi_bvalid} <= '0;
  endtask

  // every request sent since the last reset answered
  task automatic wait_answered(string when);
    for (int cycle = 0; cycle < ANSWER_LIMIT && responses != sent; cycle++) begin
      @(negedge clk);
    end
    if (responses != sent) begin
      fail($sformatf("%0d of %0d requests answered %s", responses, sent, when));
    end
  endtask

  // VDD_SW collapses the warning time after pwr_good falls, with traffic in flight
  task automatic fault_in_traffic();
    realtime fall;
    realtime rise;
    logic [31:0] status;

    phase = RUNNING;
    sending = 1;
    repeat (300) @(negedge clk);
    fork
      repeat (8) ahb_transfer(0, STATUS, '0, status);
      begin
        repeat (3) @(posedge clk);
        // just after a rising edge, the latest phase for the synchronizer on clk
        #0.050;
        pwr_good = 1'b0;
        fall = $realtime;
        phase = FAULT;
        clamps_closed = 0;
        clamp_watch = 1;
        $display("traffic at the supply fault: %0d requests sent, %0d answered, %0d R and %0d B owed, %s",
                 sent, responses, reads_owed(), writes_owed(),
                 $sformatf("last capture %0.3f ns before, AHB reads of STATUS across it", fall - last_capture));
        if (reads_owed() == 0 || writes_owed() == 0 || fall - last_capture > 2 * CLK_HALF) begin
          fail("no traffic in flight at the supply fault");
        end
        #(warning);
        supply_off();
        phase = ISOLATED;
        $display("supply fault: pwr_good fell at %0.3f ns, VDD_SW collapsed at %0.3f ns", fall, $realtime);
      end
      wait_ack(1'b1, FAULT_ACK_LIMIT + 1);
    join
    clamp_watch = 0;
    if (pwr_ack === 1'b1) begin
      measure("fault sequence, pwr_good fall to pwr_ack rise", fall, ack_rose);
    end
    if (clamps_closed) begin
      measure("clamp close, pwr_good fall to the last block output at its clamp value", fall, clamps_closed_at);
    end else begin
      fail("clamped outputs not all at their clamp values when pwr_ack rose");
    end

    // VDD_SW off
    sending = 0;
    repeat (10) @(posedge clk_aon);
    check_status_off("after the supply fault", 1, 1);
    reset_traffic();
    clear_fault();
    check_status_off("after FAULT was cleared", 0, 1);

    // VDD_SW back, and the power-up with pwr_req low
    release_switched_outputs();
    repeat (5) @(posedge clk_aon);
    pwr_good = 1'b1;
    rise = $realtime;
    credit_watch = 1;
    phase = POWER_UP;
    wait_ack(1'b0, HANDSHAKE_LIMIT);
    measure("power-up after the fault, pwr_good rise to pwr_ack fall", rise, ack_fell);
    phase = RESTORED;
    repeat (20) @(posedge clk_aon);

    // a short burst of traffic, all of it answered
    @(negedge clk);
    phase = RUNNING;
    if (credit_watch) begin
      fail("no request credit after the power-up that followed the fault");
    end
    sending = 1;
    repeat (40) @(negedge clk);
    sending = 0;
    wait_answered("after the power-up that followed the fault");
    $display("traffic after the fault: %0d requests sent and answered", sent);
  endtask

  // planned power-down with responses owed, VDD_SW off and on, and the planned power-up
  task automatic planned_cycle_in_traffic();
    realtime start;

    phase = RUNNING;
    sending = 1;
    repeat (300) @(negedge clk);

    // the mesh stop stops sending before pwr_req rises
    sending = 0;
    repeat (4) @(negedge clk);
    @(posedge clk_aon);
    pwr_req <= 1'b1;
    start = $realtime;
    phase = DRAINING;
    $display("traffic at the power-down request: %0d requests sent, %0d answered, %0d R and %0d B owed",
             sent, responses, reads_owed(), writes_owed());
    wait_ack(1'b1, HANDSHAKE_LIMIT);
    measure("planned power-down, pwr_req rise to pwr_ack rise", start, ack_rose);
    if (responses != sent) begin
      fail($sformatf("drain ended with %0d of %0d requests answered", responses, sent));
    end
    @(negedge clk);
    credits = 0;
    credit_seen = 0;
    phase = ISOLATED;

    // VDD_SW leaves its range the warning time after pwr_good falls
    repeat (2) @(posedge clk_aon);
    pwr_good = 1'b0;
    #(warning);
    supply_off();
    repeat (10) @(posedge clk_aon);
    check_status_off("after the power-down", 0, 1);

    // VDD_SW back, then pwr_req falls
    release_switched_outputs();
    repeat (5) @(posedge clk_aon);
    pwr_good <= 1'b1;
    repeat (4) @(posedge clk_aon);
    planned_power_up();
    phase = RESTORED;
    repeat (20) @(posedge clk_aon);
    @(negedge clk);
  endtask

  initial begin
    realtime start;
    int warning_ps;
    string kinds;

    collapse = $test$plusargs("collapse");
    if (!$value$plusargs("warning_ps=%d", warning_ps)) begin
      warning_ps = 5000;
    end
    warning = warning_ps / 1000.0;

    // Payloads stay unknown throughout the idle sequence. Traffic needs known ones.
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
    if (collapse) begin
      {mesh_req_opcode, mesh_req_core, mesh_req_txn, mesh_req_serialize, mesh_req_cache, mesh_req_prot} <= '0;
      {mesh_req_addr, mesh_req_size, mesh_req_be, mesh_req_data} <= '0;
      {axi_bid, axi_bresp, axi_rid, axi_rdata, axi_rresp} <= '0;
      axi_rlast <= 1'b1;
      {ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata} <= '0;
    end
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk_aon);
    aon_rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    phase = RUNNING;
    fabric_on = collapse;

    // running, idle
    repeat (20) @(posedge clk_aon);
    @(negedge clk);
    for (int k = 0; k < OUTPUT_BITS; k++) begin
      known_before[k] = !$isunknown(block_outputs[k]);
    end

    if (collapse) begin
      $display("VDD_SW collapses %0.3f ns after pwr_good falls", warning);
      planned_cycle_in_traffic();
      fault_in_traffic();
    end else begin
      // power-down handshake
      @(posedge clk_aon);
      pwr_req <= 1'b1;
      start = $realtime;
      phase = DRAINING;
      wait_ack(1'b1, HANDSHAKE_LIMIT);
      measure("planned power-down, pwr_req rise to pwr_ack rise", start, ack_rose);
      @(negedge clk);
      phase = ISOLATED;
      switched_supply_cycle(0);

      // supply fault while running, with VDD_SW taken off once the fault is acknowledged
      @(posedge clk_aon);
      pwr_good <= 1'b0;
      start = $realtime;
      phase = FAULT;
      clamps_closed = 0;
      clamp_watch = 1;
      // a level set at an edge is seen at the next one
      wait_ack(1'b1, FAULT_ACK_LIMIT + 1);
      clamp_watch = 0;
      measure("fault sequence, pwr_good fall to pwr_ack rise", start, ack_rose);
      if (clamps_closed) begin
        measure("clamp close, pwr_good fall to the last block output at its clamp value", start,
                clamps_closed_at);
      end
      @(negedge clk);
      phase = ISOLATED;
      switched_supply_cycle(1);
    end

    if (errors != 0) begin
      kinds = $sformatf("%0d always-on registers, %0d control outputs, %0d output bits", unknown_kinds[0],
                        unknown_kinds[1], unknown_kinds[2]);
      $display("isolation result: FAIL, %0d unknown signals (%s), %0d other errors", unknowns, kinds,
               errors - unknowns);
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

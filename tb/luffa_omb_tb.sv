`timescale 1ns/1ps

module luffa_omb_tb;
  import omb_tb_pkg::*;

  localparam int NEVER = 32'h3fff_ffff;

  real period_ns;
  real quarter;
  logic clk;
  logic sample_clk;
  logic clk_aon;
  logic rst_n;
  logic aon_rst_n;
  logic pwr_req;
  logic pwr_good;
  int unsigned edge_no = 0;
  string test;
  int seed;
  int max_cycles = 12000;
  stimulus stim;
  string tests[$];
  int test_start = 0;

  // ports
  logic [9:0] scan_out;
  logic mesh_req_valid;
  logic [1:0] mesh_req_opcode;
  logic [6:0] mesh_req_core;
  logic [5:0] mesh_req_txn;
  logic mesh_req_serialize;
  logic [3:0] mesh_req_cache;
  logic [2:0] mesh_req_prot;
  logic [47:0] mesh_req_addr;
  logic [2:0] mesh_req_size;
  logic [31:0] mesh_req_be;
  logic [255:0] mesh_req_data;
  logic mesh_req_credit;
  logic mesh_rsp_valid;
  logic [1:0] mesh_rsp_opcode;
  logic [6:0] mesh_rsp_core;
  logic [5:0] mesh_rsp_txn;
  logic [1:0] mesh_rsp_status;
  logic [255:0] mesh_rsp_data;
  logic mesh_rsp_credit;
  logic axi_awvalid;
  logic axi_awready;
  logic [4:0] axi_awid;
  logic [47:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awlock;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [4:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [4:0] axi_arid;
  logic [47:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arlock;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [4:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic pwr_ack;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  logic [7:0] rsp_limit;
  assign rsp_limit = sb.rsp_credits;

  luffa_omb dut (
    .clk(clk),
    .clk_aon(clk_aon),
    .rst_n(rst_n),
    .aon_rst_n(aon_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(10'b0),
    .scan_out(scan_out),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_opcode(mesh_req_opcode),
    .mesh_req_core(mesh_req_core),
    .mesh_req_txn(mesh_req_txn),
    .mesh_req_serialize(mesh_req_serialize),
    .mesh_req_cache(mesh_req_cache),
    .mesh_req_prot(mesh_req_prot),
    .mesh_req_addr(mesh_req_addr),
    .mesh_req_size(mesh_req_size),
    .mesh_req_be(mesh_req_be),
    .mesh_req_data(mesh_req_data),
    .mesh_req_credit(mesh_req_credit),
    .mesh_rsp_valid(mesh_rsp_valid),
    .mesh_rsp_opcode(mesh_rsp_opcode),
    .mesh_rsp_core(mesh_rsp_core),
    .mesh_rsp_txn(mesh_rsp_txn),
    .mesh_rsp_status(mesh_rsp_status),
    .mesh_rsp_data(mesh_rsp_data),
    .mesh_rsp_credit(mesh_rsp_credit),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .pwr_req(pwr_req),
    .pwr_good(pwr_good),
    .pwr_ack(pwr_ack)
  );

  omb_tb_mesh mesh (
    .clk(clk),
    .sample_clk(sample_clk),
    .rst_n(rst_n),
    .edge_no(edge_no),
    .pwr_ack(pwr_ack),
    .req_valid(mesh_req_valid),
    .req_opcode(mesh_req_opcode),
    .req_core(mesh_req_core),
    .req_txn(mesh_req_txn),
    .req_serialize(mesh_req_serialize),
    .req_cache(mesh_req_cache),
    .req_prot(mesh_req_prot),
    .req_addr(mesh_req_addr),
    .req_size(mesh_req_size),
    .req_be(mesh_req_be),
    .req_data(mesh_req_data),
    .req_credit(mesh_req_credit),
    .rsp_valid(mesh_rsp_valid),
    .rsp_credit(mesh_rsp_credit),
    .rsp_limit(rsp_limit)
  );

  omb_tb_fabric fabric (
    .clk(clk),
    .sample_clk(sample_clk),
    .rst_n(rst_n),
    .edge_no(edge_no),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awid(axi_awid),
    .awaddr(axi_awaddr),
    .awcache(axi_awcache),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bid(axi_bid),
    .bresp(axi_bresp),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .arsize(axi_arsize),
    .arcache(axi_arcache),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast)
  );

  omb_tb_ahb ahb (
    .clk(clk),
    .sample_clk(sample_clk),
    .rst_n(rst_n),
    .edge_no(edge_no),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  omb_tb_scoreboard sb (
    .sample_clk(sample_clk),
    .rst_n(rst_n),
    .edge_no(edge_no),
    .pwr_req(pwr_req),
    .pwr_good(pwr_good),
    .pwr_ack(pwr_ack),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_opcode(mesh_req_opcode),
    .mesh_req_core(mesh_req_core),
    .mesh_req_txn(mesh_req_txn),
    .mesh_req_serialize(mesh_req_serialize),
    .mesh_req_cache(mesh_req_cache),
    .mesh_req_prot(mesh_req_prot),
    .mesh_req_addr(mesh_req_addr),
    .mesh_req_size(mesh_req_size),
    .mesh_req_be(mesh_req_be),
    .mesh_req_data(mesh_req_data),
    .mesh_req_credit(mesh_req_credit),
    .mesh_rsp_valid(mesh_rsp_valid),
    .mesh_rsp_opcode(mesh_rsp_opcode),
    .mesh_rsp_core(mesh_rsp_core),
    .mesh_rsp_txn(mesh_rsp_txn),
    .mesh_rsp_status(mesh_rsp_status),
    .mesh_rsp_data(mesh_rsp_data),
    .mesh_rsp_credit(mesh_rsp_credit),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // models drive on the falling edge and judge a quarter period before the rising edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    quarter = period_ns / 4.0;
    clk = 0;
    sample_clk = 0;
    #(1.0);
    forever begin
      clk = 1;
      #(quarter);
      sample_clk = 0;
      #(quarter);
      clk = 0;
      #(quarter);
      sample_clk = 1;
      #(quarter);
    end
  end

  initial begin
    clk_aon = 0;
    #(3.217);
    forever begin
      clk_aon = 1;
      #(5.0);
      clk_aon = 0;
      #(5.0);
    end
  end

  always @(posedge clk) begin
    edge_no = edge_no + 1;
    if (int'(edge_no) - test_start > max_cycles) begin
      $display("BENCH FAIL watchdog: %s ran past %0d cycles", test, max_cycles);
      $fatal(1, "watchdog");
    end
  end

  // helpers for the test sequences

  localparam int UNTIL_ISSUED = 0;
  localparam int UNTIL_ANSWERED = 1;
  localparam int UNTIL_CREDITS = 2;
  localparam int UNTIL_DRAINED = 3;
  localparam int UNTIL_ROOM = 4;
  localparam int UNTIL_ACK_HIGH = 5;
  localparam int UNTIL_ACK_LOW = 6;
  localparam int UNTIL_LIVE = 7;
  localparam int UNTIL_OWED_ABOVE = 8;
  localparam int UNTIL_OWED_BELOW = 9;
  localparam int UNTIL_AHB = 10;
  localparam int UNTIL_DONE = 11;
  localparam int UNTIL_ALL_ANSWERED = 12;
  localparam int UNTIL_HALF_WRITE = 13;
  localparam int UNTIL_ISOLATING = 14;
  localparam int UNTIL_RELEASING = 15;
  localparam int UNTIL_HELD = 16;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_VALUE = 2;

  logic [31:0] ahb_data;
  int ahb_id;

  // the last value of STATUS that the poller read
  logic [31:0] status_last;
  bit status_seen = 0;

  // set while pwr_good stays low after a fault: once STATUS has shown ISO and CORE_RESET in two
  // reads, they must stay set
  bit status_held_watch = 0;
  int status_held_reads;

  task automatic fail(string message);
    $display("BENCH FAIL edge %0d: %s", edge_no, message);
    $fatal(1, "test");
  endtask

  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
    #(quarter);
  endtask

  task automatic aon_tick(int n = 1);
    repeat (n) @(posedge clk_aon);
    #(1.0);
  endtask

  function automatic bit drained();
    return mesh.pending.size() == 0 && sb.idle() && fabric.idle() && mesh.rsp_owed == 0 && mesh.credits == WINDOW;
  endfunction

  function automatic bit condition(int kind, int arg);
    case (kind)
      UNTIL_ISSUED: return arg < sb.captured && sb.records[arg].issued;
      UNTIL_ANSWERED: return arg < sb.captured && sb.records[arg].answered;
      UNTIL_CREDITS: return mesh.credits == WINDOW;
      UNTIL_DRAINED: return drained();
      UNTIL_ROOM: return mesh.pending.size() <= arg;
      UNTIL_ACK_HIGH: return pwr_ack === 1'b1;
      UNTIL_ACK_LOW: return pwr_ack === 1'b0;
      UNTIL_LIVE: return sb.live.size() >= arg;
      UNTIL_OWED_ABOVE: return mesh.rsp_owed >= arg;
      UNTIL_OWED_BELOW: return mesh.rsp_owed <= arg;
      UNTIL_AHB: return ahb.finished(arg);
      UNTIL_DONE: return arg < sb.captured && sb.records[arg].done;
      UNTIL_ALL_ANSWERED: return mesh.pending.size() == 0 && sb.live.size() == 0;
      UNTIL_HELD: return fabric.reads_held() >= 2 && fabric.writes_held() >= 2;
      UNTIL_HALF_WRITE: return fabric.reads_held() != 0 && fabric.writes_held() != 0 &&
                               (arg == 0 ? fabric.aw_wait.size() != 0 : fabric.w_wait.size() != 0);
      UNTIL_ISOLATING: return status_seen && status_last[1] === 1'b1 && status_last[3] === 1'b0 && pwr_ack === 1'b0;
      UNTIL_RELEASING: return status_seen && status_last[2:1] === 2'b00 && pwr_ack === 1'b1;
      default: return 1;
    endcase
  endfunction

  function automatic string state();
    return $sformatf("%0d flits to send, %0d requests unanswered (oldest %s), %0d response credits out, %0d request credits held",
                     mesh.pending.size(), sb.live.size(), sb.live.size() != 0 ? sb.describe(sb.live[0]) : "none",
                     mesh.rsp_owed, mesh.credits);
  endfunction

  // one process polls every wait, so that the waits stay small where the tests call them
  bit waiting = 0;
  int wait_kind;
  int wait_arg;
  int wait_timeout;
  string wait_what;

  always begin
    int n;
    wait (waiting);
    n = 0;
    while (!condition(wait_kind, wait_arg)) begin
      tick(1);
      n++;
      if (n > wait_timeout)
        fail($sformatf("%s: not reached within %0d cycles; %s", wait_what, wait_timeout, state()));
    end
    waiting = 0;
  end

  task automatic wait_for(int kind, int arg, int timeout, string what);
    wait_kind = kind;
    wait_arg = arg;
    wait_timeout = timeout;
    wait_what = what;
    waiting = 1;
    wait (!waiting);
  endtask

  // one AHB transfer through the bus model, with its response checked
  task automatic ahb_access(bit write, logic [11:0] addr, logic [31:0] data, int check, logic [31:0] expected, string what,
                     logic [2:0] size = 3'd2);
    ahb_id = ahb.push(write, addr, data, size, 0);
    wait_for(UNTIL_AHB, ahb_id, 100, what);
    ahb_data = ahb.read_data[ahb_id];
    if (ahb.error_seen[ahb_id] != (check == AHB_ERROR))
      fail($sformatf("%s: AHB transfer (write %0d) to %h answered with hresp %0d", what, write, addr,
                     ahb.error_seen[ahb_id]));
    if (check == AHB_VALUE && ahb_data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, ahb_data, expected));
  endtask

  // region n over address bits [47:16] in the bridge and in the fabric model, which has the same peripherals
  task automatic set_region(int n, logic [31:0] base, logic [31:0] mask);
    ahb_access(1, 12'(32'h020 + 8 * n), base, AHB_OKAY, '0, "REGION_BASE");
    ahb_access(1, 12'(32'h024 + 8 * n), mask, AHB_OKAY, '0, "REGION_MASK");
    fabric.region_base[n] = base;
    fabric.region_mask[n] = mask;
  endtask

  task automatic enable_regions(logic [3:0] enable);
    ahb_access(1, 12'h018, 32'(enable), AHB_OKAY, '0, "REGION_EN");
    fabric.region_enable = enable;
  endtask

  // capture order number of the flit
  function automatic int send(request_t r, int gap = 0, int at_edge = 0);
    flit_t f;
    int seq;
    seq = mesh.captured + mesh.pending.size();
    f.request = r;
    f.gap = gap;
    f.at_edge = at_edge;
    mesh.pending.push_back(f);
    return seq;
  endfunction

  function automatic void default_fabric();
    fabric.aw_ready_pct = 100;
    fabric.w_ready_pct = 100;
    fabric.ar_ready_pct = 100;
    fabric.read_latency_min = 3;
    fabric.read_latency_max = 10;
    fabric.write_latency_min = 3;
    fabric.write_latency_max = 10;
    fabric.error_pct = 0;
    fabric.bubble_pct = 0;
    fabric.reorder = 0;
    fabric.slow_ready_pct = 100;
    fabric.slow_delay_min = 0;
    fabric.slow_delay_max = 0;
    for (int i = 0; i < QUEUES; i++) begin
      fabric.r_release[i] = 0;
      fabric.b_release[i] = 0;
    end
    mesh.rsp_delay_min = 1;
    mesh.rsp_delay_max = 3;
    mesh.rsp_withhold = 0;
    mesh.hold = 0;
  endfunction

  function automatic void random_fabric();
    fabric.aw_ready_pct = stim.range(40, 100);
    fabric.w_ready_pct = stim.range(40, 100);
    fabric.ar_ready_pct = stim.range(40, 100);
    fabric.read_latency_min = stim.range(1, 10);
    fabric.read_latency_max = fabric.read_latency_min + stim.range(0, 35);
    fabric.write_latency_min = stim.range(1, 10);
    fabric.write_latency_max = fabric.write_latency_min + stim.range(0, 35);
    fabric.bubble_pct = stim.range(0, 20);
    mesh.rsp_delay_min = stim.range(0, 4);
    mesh.rsp_delay_max = mesh.rsp_delay_min + stim.range(0, 20);
  endfunction

  // everything answered, every credit back, and the bridge holds no credit back
  task automatic drain(int timeout);
    wait_for(UNTIL_DRAINED, 0, timeout, "drain");
    if (sb.captured != mesh.captured)
      fail("bench error: capture counts differ");
    tick(30);
    if (mesh.credits != WINDOW || sb.req_credits_held != WINDOW)
      fail($sformatf("request credits %0d after the drain, expected W", mesh.credits));
  endtask

  task automatic random_phase(int count, int fence_pct, int serialize_pct);
    for (int i = 0; i < count; i++) begin
      int gap;
      gap = stim.range(1, 4);
      if (stim.chance(70))
        gap = 0;
      if (stim.chance(1))
        gap = stim.range(30, 60);
      void'(send(stim.random_request(fence_pct, serialize_pct), gap));
      if (i % 150 == 149)
        random_fabric();
      wait_for(UNTIL_ROOM, 8, 4000, "random traffic");
    end
  endtask

  task automatic expect_waiting(int seq, string what);
    if (seq < sb.captured && sb.records[seq].offered)
      fail($sformatf("%s: %s was offered too early", what, sb.describe(seq)));
  endtask

  // region 1 lies inside region 2 and takes the lines of both, and region 3 is not enabled. Of the
  // random lines two fall in region 0, two in region 1, one in region 2 and one in none.
  task automatic region_lines();
    set_region(0, 32'h1200_0000, 32'hff00_0000);
    set_region(1, 32'h3480_0000, 32'hfff0_0000);
    set_region(2, 32'h3400_0000, 32'hff00_0000);
    set_region(3, 32'h5600_0000, 32'hff00_0000);
    enable_regions(4'b0111);
    stim.set_line(0, 48'h1234_5678_9a00);
    stim.set_line(1, 48'h12ff_0000_0040);
    stim.set_line(2, 48'h3400_1111_0080);
    stim.set_line(3, 48'h3485_2222_00c0);
    stim.set_line(4, 48'h348f_ffff_ffe0);
    stim.set_line(5, 48'h5600_3333_0100);
  endtask

  // sizes from OMB_ID
  int window = WINDOW;
  int slots = SLOTS;

  task automatic read_sizes();
    ahb_access(0, 12'h000, '0, AHB_OKAY, '0, "OMB_ID");
    window = int'(ahb_data[7:0]);
    slots = int'(ahb_data[15:8]);
  endtask

  function automatic void hold_returns();
    for (int i = 0; i < QUEUES; i++) begin
      fabric.r_release[i] = NEVER;
      fabric.b_release[i] = NEVER;
    end
  endfunction

  // R and B come back queue by queue at scattered times
  function automatic void release_scrambled(int spread);
    for (int i = 0; i < QUEUES; i++) begin
      fabric.r_release[i] = int'(edge_no) + stim.range(0, spread);
      fabric.b_release[i] = int'(edge_no) + stim.range(0, spread);
    end
  endfunction

  // whether the ordering rules let a request issue now, given what has issued and completed
  function automatic bit may_issue(int b);
    record_t rb;
    rb = sb.records[b];
    foreach (sb.live[i]) begin
      int a;
      bit fenced;
      a = sb.live[i];
      if (a >= b || sb.records[a].fence || sb.records[a].done || sb.records[a].request.core != rb.request.core)
        continue;
      if (sb.records[a].serialize || rb.serialize)
        return 0;
      fenced = 0;
      foreach (sb.live[k])
        if (sb.live[k] > a && sb.live[k] < b && sb.records[sb.live[k]].fence &&
            sb.records[sb.live[k]].request.core == rb.request.core)
          fenced = 1;
      if (fenced)
        return 0;
      if (sb.records[a].request.txn == rb.request.txn && !(sb.same_region_pair(a, b) && sb.records[a].issued))
        return 0;
    end
    return 1;
  endfunction

  // with every channel ready, a request that no rule holds is on AXI within a few cycles
  task automatic expect_free_issued(string what);
    foreach (sb.live[i]) begin
      int s;
      s = sb.live[i];
      if (!sb.records[s].fence && !sb.records[s].offered && may_issue(s))
        fail($sformatf("%s: %s not issued, though no rule holds it", what, sb.describe(s)));
    end
  endtask

  // three Device streams in turn, two of reads and one of writes
  function automatic request_t chain_request(int stream, int n);
    logic [47:0] addr;
    addr = 48'h0009_0000 + 48'(n * 64);
    case (stream)
      0: return stim.read_request(7'd40, 6'd1, addr, 3'd5, 1);
      1: return stim.write_request(7'd40, 6'd2, addr, 3'd5, 1);
      default: return stim.read_request(7'd41, 6'd1, addr, 3'd4, 1);
    endcase
  endfunction

  // background of a full window: four cores with fences, serialized requests and streams of both types
  function automatic request_t filler_request(int n, ref bit opened[4]);
    request_t r;
    int c;
    logic [47:0] addr;
    c = stim.range(0, 3);
    addr = 48'h000a_0000 + 48'(n * 64);
    if (opened[c] && stim.chance(15)) begin
      r = stim.fence_request(7'(112 + c), 6'(stim.range(0, 2)));
    end else begin
      if (stim.chance(50))
        r = stim.read_request(7'(112 + c), 6'(stim.range(0, 2)), addr, 3'(stim.range(0, 5)), stim.chance(50));
      else
        r = stim.write_request(7'(112 + c), 6'(stim.range(0, 2)), addr, 3'(stim.range(0, 5)), stim.chance(50));
      r.serialize = stim.chance(8);
      opened[c] = 1;
    end
    return r;
  endfunction

  // AHB traffic beside the request traffic, checked by the register model
  bit background_ahb = 0;
  always begin
    int id;
    wait (background_ahb);
    tick(stim.range(5, 60));
    if (background_ahb) begin
      case (stim.range(0, 6))
        6: id = ahb.push(0, 12'(32'h018 + 4 * stim.range(0, 9)), '0, 3'd2, 0);
        0: id = ahb.push(1, 12'h014, 32'(stim.rnd()), 3'd2, 0);
        1: id = ahb.push(0, 12'h014, '0, 3'd2, 0);
        2: id = ahb.push(0, 12'h00c, '0, 3'd2, 0);
        3: id = ahb.push(0, 12'h010, '0, 3'd2, 0);
        4: id = ahb.push(0, 12'h000, '0, 3'd2, 0);
        default: id = ahb.push(0, 12'h008, '0, 3'd2, 0);
      endcase
      while (!ahb.finished(id))
        tick(1);
    end
  end

  task automatic quiet_ahb();
    background_ahb = 0;
    tick(100);
  endtask

  // every stream acts on its targets in capture order, whatever rule ordered the pair
  int effects_checked = 0;

  task automatic check_effects();
    int last [int];
    for (int i = effects_checked; i < fabric.effects.size(); i++) begin
      int s;
      int handshake;
      handshake = fabric.effects[i].handshake;
      if (fabric.effects[i].write) begin
        if (handshake >= sb.write_by_handshake.size())
          fail($sformatf("bench error: write effect of AW handshake %0d not seen by the scoreboard", handshake));
        s = sb.write_by_handshake[handshake];
      end else begin
        if (handshake >= sb.read_by_handshake.size())
          fail($sformatf("bench error: read effect of AR handshake %0d not seen by the scoreboard", handshake));
        s = sb.read_by_handshake[handshake];
      end
      sb.records[s].effect_seen = 1;
      sb.records[s].effect_order = i;
    end
    effects_checked = fabric.effects.size();
    for (int s = 0; s < sb.captured; s++) begin
      int stream;
      if (sb.records[s].fence || !sb.records[s].answered)
        continue;
      if (!sb.records[s].effect_seen)
        fail($sformatf("%s answered, but never reached its target", sb.describe(s)));
      stream = int'({sb.records[s].request.core, sb.records[s].request.txn});
      if (last.exists(stream) && sb.records[last[stream]].effect_order > sb.records[s].effect_order)
        fail($sformatf("%s reached its target before the older %s of its stream", sb.describe(s),
                       sb.describe(last[stream])));
      last[stream] = s;
    end
  endtask

  // pwr_ack stays low through a power-on with the supply good and no power-down requested
  bit ack_low_watch = 0;
  string ack_low_what;
  int first_credit_edge = 0;

  always @(posedge sample_clk) begin
    if (ack_low_watch && pwr_ack !== 1'b0)
      fail($sformatf("%s: pwr_ack is %b", ack_low_what, pwr_ack));
    if (first_credit_edge == 0 && mesh_req_credit === 1'b1)
      first_credit_edge = int'(edge_no) + 1;
  end

  // the switched region runs on, with R and B taken and pwr_ack low
  bit run_watch = 0;
  string run_what;

  always @(posedge sample_clk) begin
    if (run_watch && (pwr_ack !== 1'b0 || axi_rready !== 1'b1 || axi_bready !== 1'b1))
      fail($sformatf("%s: pwr_ack %b, rready %b, bready %b while the bridge must run on", run_what, pwr_ack,
                     axi_rready, axi_bready));
  end

  // every output but the AHB read data, which the STATUS reads below change
  function automatic logic [767:0] outputs_now();
    return {mesh_req_credit, mesh_rsp_valid, mesh_rsp_opcode, mesh_rsp_core, mesh_rsp_txn, mesh_rsp_status,
            mesh_rsp_data, axi_awvalid, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock,
            axi_awcache, axi_awprot, axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready, axi_arvalid, axi_arid,
            axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot, axi_rready,
            ahb_hreadyout, ahb_hresp, pwr_ack, scan_out};
  endfunction

  bit output_watch = 0;
  string output_what;
  logic [767:0] outputs_held;

  always @(posedge sample_clk) begin
    if (output_watch && outputs_now() !== outputs_held)
      fail($sformatf("%s: outputs changed (%h, were %h)", output_what, outputs_now() ^ outputs_held, outputs_held));
  end

  // bank clock edges at each edge, the last edge with any, and the last edge that loaded a valid or credit
  int bank_edges_now = 0;
  int unsigned bank_edges_seen = 0;
  int bank_last_edge = 0;
  int bank_start_edge = 0;
  int output_last_edge = 0;

  // with clock_watch set, the bank clocks must run at every edge (clock_running) or at none
  bit clock_watch = 0;
  bit clock_running;
  string clock_what;

  always @(posedge sample_clk) begin
    bank_edges_now = int'(bank_clock_edges - bank_edges_seen);
    bank_edges_seen = bank_clock_edges;
    if (bank_edges_now != 0 && bank_last_edge != int'(edge_no) - 1)
      bank_start_edge = int'(edge_no);
    if (bank_edges_now != 0)
      bank_last_edge = int'(edge_no);
    if (mesh_req_credit === 1'b1 || mesh_rsp_valid === 1'b1 || axi_awvalid === 1'b1 || axi_wvalid === 1'b1 ||
        axi_arvalid === 1'b1)
      output_last_edge = int'(edge_no);
    if (clock_watch && bank_edges_now != (clock_running ? bank_probes : 0))
      fail($sformatf("%s: %0d of %0d bank clocks rose at edge %0d, expected %0s", clock_what, bank_edges_now,
                     bank_probes, edge_no, clock_running ? "all" : "none"));
  end

  // STATUS read in every cycle. Each value must match under the mask, ISO never clears while
  // CORE_RESET is set, and the first read that shows both clear is kept.
  bit status_poll = 0;
  string status_what;
  logic [31:0] status_mask;
  logic [31:0] status_expect;
  int status_released_edge;
  int status_reads;

  // Outputs that accept or offer a transfer, by the edge that samples them. A STATUS read taken at
  // edge n shows the state of the cycle before it, so ISO in that read must find them all 0 at n.
  logic [6:0] accepting [64];

  always @(posedge sample_clk)
    accepting[(int'(edge_no) + 1) % 64] = {axi_rready, axi_bready, mesh_req_credit, axi_arvalid, axi_awvalid,
                                           axi_wvalid, mesh_rsp_valid};

  always begin
    int ids[$];
    int last_done;
    wait (status_poll);
    ids.delete();
    last_done = 0;
    status_released_edge = 0;
    status_reads = 0;
    status_seen = 0;
    status_held_reads = 0;
    while (status_poll || ids.size() != 0) begin
      if (status_poll)
        ids.push_back(ahb.push(0, 12'h00c, '0, 3'd2, 0));
      tick(1);
      while (ids.size() != 0 && ahb.finished(ids[0])) begin
        logic [31:0] value;
        value = ahb.read_data[ids[0]];
        if (ahb.error_seen[ids[0]])
          fail($sformatf("%s: STATUS read answered with ERROR", status_what));
        if (last_done != 0 && ahb.done_edge[ids[0]] != last_done + 1)
          fail($sformatf("%s: STATUS reads not served in consecutive cycles (edge %0d after %0d)", status_what,
                         ahb.done_edge[ids[0]], last_done));
        if ((value & status_mask) !== status_expect)
          fail($sformatf("%s: STATUS %h, expected %h under mask %h", status_what, value, status_expect, status_mask));
        if (value[1] === 1'b0 && value[2] === 1'b1)
          fail($sformatf("%s: STATUS %h, isolation released while the core is held in reset", status_what, value));
        if (status_released_edge == 0 && value[1] === 1'b0 && value[2] === 1'b0)
          status_released_edge = ahb.done_edge[ids[0]];
        if (value[1] === 1'b1 && accepting[(ahb.done_edge[ids[0]] - 1) % 64] !== '0)
          fail($sformatf("%s: STATUS %h shows isolation, and rready, bready, request credit, valids are %b",
                         status_what, value, accepting[(ahb.done_edge[ids[0]] - 1) % 64]));
        if (status_held_watch && status_held_reads >= 2 && value[2:1] !== 2'b11)
          fail($sformatf("%s: STATUS %h, isolation or the core reset ended after a supply fault", status_what, value));
        status_held_reads = status_held_watch && value[2:1] === 2'b11 ? status_held_reads + 1 : 0;
        status_last = value;
        status_seen = 1;
        last_done = ahb.done_edge[ids[0]];
        status_reads++;
        void'(ids.pop_front());
      end
    end
  end

  task automatic start_status(string what, logic [31:0] mask, logic [31:0] expect_value);
    status_what = what;
    status_mask = mask;
    status_expect = expect_value;
    status_poll = 1;
    tick(4);
  endtask

  task automatic stop_status();
    status_poll = 0;
    tick(4);
    status_held_watch = 0;
  endtask

  // pwr_ack falls only after STATUS has shown isolation and the core reset released
  bit ack_fall_watch = 0;
  int ack_fall_edge;
  logic ack_seen;

  always @(posedge sample_clk) begin
    if (ack_fall_watch && ack_seen === 1'b1 && pwr_ack === 1'b0) begin
      ack_fall_edge = int'(edge_no) + 1;
      if (status_released_edge == 0 || status_released_edge >= ack_fall_edge)
        fail($sformatf("%s: pwr_ack fell at edge %0d before STATUS showed isolation and reset released",
                       status_what, ack_fall_edge));
    end
    ack_seen = pwr_ack;
  end

  // both resets low together for 4 clk_aon cycles, each asserted and released on its own clock. With
  // rst_first, rst_n rises first and aon_rst_n follows aon_extra clk_aon cycles later.
  task automatic power_on(bit rst_first = 0, int aon_extra = 0);
    int rise;
    if (aon_rst_n !== 1'b0 || rst_n !== 1'b0) begin
      aon_tick(1);
      aon_rst_n = 0;
      tick(1);
      rst_n = 0;
    end
    aon_tick(4);
    ack_low_what = "power-on";
    ack_low_watch = pwr_req === 1'b0 && pwr_good === 1'b1;
    first_credit_edge = 0;
    if (rst_first) begin
      tick(1);
      rst_n = 1;
      rise = int'(edge_no) + 1;
      aon_tick(aon_extra);
      aon_rst_n = 1;
    end else begin
      aon_rst_n = 1;
      tick(6);
      rst_n = 1;
      rise = int'(edge_no) + 1;
    end
    if (pwr_req === 1'b0 && pwr_good === 1'b1) begin
      wait_for(UNTIL_CREDITS, 0, 300, "request credits after power-on");
      if (first_credit_edge < rise + 17)
        fail($sformatf("power-on: first request credit at edge %0d, rst_n rose at edge %0d", first_credit_edge, rise));
      tick(40);
      ack_low_watch = 0;
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "smoke": run_smoke();
      "order": run_order();
      "random": run_random();
      "errors": run_errors();
      "reset_core": run_reset_core();
      "reset_aon": run_reset_aon();
      "reset_aon_power": run_reset_aon_power();
      "power": run_power();
      "supply_fault": run_supply_fault();
      "workload": run_workload();
      "ahb": run_ahb();
      "shared_queue": run_shared_queue();
      "credits": run_credits();
      "gate_ports": run_gate_ports();
      "regions": run_regions();
      "clock_gate": run_clock_gate();
      "fault_states": run_fault_states();
      "fault_pulses": run_fault_pulses();
      "fault_hold": run_fault_hold();
      "reset_ports": run_reset_ports();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // the tests named in +test, in turn, each from a power-on
  initial begin
    string list;
    int from;
    rst_n = 0;
    aon_rst_n = 0;
    pwr_req = 0;
    pwr_good = 1;
    if (!$value$plusargs("test=%s", list))
      list = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 12000;
    stim = new(64'(seed) * 64'h9e37_79b9_7f4a_7c15 + 64'h1);
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end

    foreach (tests[i]) begin
      int requests, responses, lost;
      test = tests[i];
      test_start = int'(edge_no);
      requests = sb.captured;
      responses = sb.responses;
      lost = sb.lost;
      power_on();
      default_fabric();
      run_test(test);
      background_ahb = 0;
      check_effects();
      $display("%s: %0d requests, %0d responses, %0d cycles", test, sb.captured - requests, sb.responses - responses,
               int'(edge_no) - test_start);
      if (sb.lost != lost)
        $display("%s: %0d requests lost in supply faults", test, sb.lost - lost);
    end
    $display("BENCH PASS");
    $finish;
  end

  // smoke test
  task automatic run_smoke();
    int w1, r1, w2, r2;
    logic [255:0] mask;
    request_t r;
    w1 = send(stim.write_request(7'd1, 6'd1, 48'h1000_0040, 3'd5, 0));
    r1 = send(stim.read_request(7'd1, 6'd1, 48'h1000_0040, 3'd5, 0));
    w2 = send(stim.write_request(7'd2, 6'd3, 48'h2000_0008, 3'd3, 1));
    r2 = send(stim.read_request(7'd2, 6'd3, 48'h2000_0008, 3'd3, 1));
    void'(send(stim.fence_request(7'd2, 6'd5)));
    void'(send(stim.read_request(7'd2, 6'd6, 48'h2000_0010, 3'd2, 0), 2));
    r = stim.fence_request(7'd3, 6'd0);
    r.opcode = OP_RESERVED;
    void'(send(r));
    r = stim.write_request(7'd3, 6'd1, 48'h3000_0001, 3'd0, 1);
    r.serialize = 1;
    void'(send(r));
    void'(send(stim.read_request(7'd3, 6'd2, 48'h3000_0002, 3'd1, 0), 5));
    for (int i = 0; i < 12; i++)
      void'(send(stim.read_request(7'(10 + i), 6'(i), 48'h4000_0000 + 48'(i * 64), 3'(i % 6), (i % 2) == 1), i % 3));
    drain(2000);

    // a read after a write of its stream returns the written bytes
    mask = lane_mask(sb.records[w1].request.be);
    if ((sb.records[r1].rdata & mask) !== (sb.records[w1].request.data & mask))
      fail("smoke: 32-byte read does not return the data written before it");
    mask = lane_mask(sb.records[w2].request.be);
    if ((sb.records[r2].rdata & mask) !== (sb.records[w2].request.data & mask))
      fail("smoke: 8-byte read does not return the data written before it");

    tick(40);
    ahb_access(0, 12'h00c, '0, AHB_VALUE, 32'h1, "smoke: STATUS when idle");
  endtask

  // Pairs of one stream, the younger captured two edges after its elder so that it meets the elder
  // in the window and not in stage 1. Kind 0 is a Device pair in one region, which goes out back to
  // back. The younger waits for the elder's completion in the others: a Device pair of two
  // directions in one region (1), a Normal elder in the region of a Device younger (2), a Device
  // elder in no region before one in a region (3), and two Device requests in two regions (4).
  localparam int PAIR_KINDS = 5;
  localparam logic [6:0] PAIR_CORE = 7'd90;
  localparam logic [6:0] PAIR_FILLER_CORE = 7'd91;

  function automatic logic [47:0] pair_base(int region);
    case (region)
      0: return 48'h0000_000e_0000;
      1: return 48'h0000_0110_0000;
      2: return 48'h0000_0120_0000;
      3: return 48'h0000_0130_0000;
      default: return 48'h0000_0140_0000;
    endcase
  endfunction

  function automatic request_t pair_request(int kind, int k, bit younger, int round);
    bit write;
    bit device;
    int region;
    logic [47:0] addr;
    write = k % 2 == 1;
    device = 1;
    region = k % 4;
    if (younger && kind == 1)
      write = !write;
    if (!younger && kind == 2)
      device = 0;
    if (!younger && kind == 3)
      region = 4;
    if (younger && kind == 4)
      region = (k + 1) % 4;
    addr = pair_base(region) + 48'((round * 128 + k * 2 + int'(younger)) * 64);
    if (write)
      return stim.write_request(PAIR_CORE, 6'(k), addr, 3'd5, device);
    return stim.read_request(PAIR_CORE, 6'(k), addr, 3'd5, device);
  endfunction

  // From an empty window entries are taken lowest first, so with every response held the pairs fill
  // the window in capture order, elders in the even entries. A shifted round puts a filler into
  // entry 0 and the elders into the odd entries, and its last elder takes the top entry. Its younger
  // comes in when the filler completes and leaves entry 0 free.
  task automatic pair_round(int kind, bit shifted, int round);
    int elders[32];
    int youngers[32];
    int pairs;
    int filler;
    logic [5:0] filler_txn;
    string what;
    what = $sformatf("window fill 3, pair kind %0d%s", kind, shifted ? ", elders in odd entries" : "");
    pairs = window / 2;
    filler_txn = 6'd0;
    for (int t = 63; t >= 0; t--) begin
      bit taken;
      taken = 0;
      for (int k = 0; k < pairs; k++)
        if (queue_of(PAIR_FILLER_CORE, 6'(t)) == queue_of(PAIR_CORE, 6'(k)))
          taken = 1;
      if (!taken)
        filler_txn = 6'(t);
    end
    default_fabric();
    hold_returns();
    filler = -1;
    if (shifted)
      filler = send(stim.read_request(PAIR_FILLER_CORE, filler_txn, pair_base(4) + 48'h8_0000 + 48'(round * 64), 3'd5, 0));
    for (int k = 0; k < pairs; k++) begin
      elders[k] = send(pair_request(kind, k, 0, round));
      youngers[k] = send(pair_request(kind, k, 1, round), 1);
    end
    wait_for(UNTIL_LIVE, window, 300, what);
    if (shifted) begin
      tick(20);
      fabric.r_release[queue_of(PAIR_FILLER_CORE, filler_txn)] = 0;
      wait_for(UNTIL_ANSWERED, filler, 100, what);
      wait_for(UNTIL_ROOM, 0, 100, what);
    end
    tick(20);
    for (int k = 0; k < pairs; k++) begin
      if (sb.records[youngers[k]].capture_edge < sb.records[elders[k]].capture_edge + 2)
        fail($sformatf("bench error: %s: %s captured less than two edges after its elder", what,
                       sb.describe(youngers[k])));
      if (!sb.records[elders[k]].issued)
        fail($sformatf("%s: %s not issued, though no rule holds it", what, sb.describe(elders[k])));
      if (kind == 0) begin
        wait_for(UNTIL_ISSUED, youngers[k], 60, {what, ", younger request with its elder's response held"});
        if (sb.records[elders[k]].done)
          fail($sformatf("%s: %s completed with its response held", what, sb.describe(elders[k])));
      end else begin
        expect_waiting(youngers[k], what);
      end
    end
    default_fabric();
    drain(1000);
  endtask

  // ordering rules and the races found in review
  task automatic run_order();
    logic [6:0] core;
    logic [5:0] txn;
    logic [4:0] q;
    int a, b, c, d, f, s, start, top;
    int seqs[4];
    int chain[128];
    bit opened[4];
    request_t r;

    // no region is enabled after reset, so Device writes of one stream wait for the B
    q = queue_of(7'd4, 6'd1);
    fabric.b_release[q] = NEVER;
    a = send(stim.write_request(7'd4, 6'd1, 48'h0001_0000, 3'd5, 1));
    b = send(stim.write_request(7'd4, 6'd1, 48'h0001_0040, 3'd5, 1));
    wait_for(UNTIL_ISSUED, a, 60, "rule 2: Device write with no region");
    tick(40);
    expect_waiting(b, "rule 2: Device write with no region behind a Device write of its stream");
    fabric.b_release[q] = 0;
    drain(500);

    // one region over the addresses below 0x10_0000, which every case that follows uses
    set_region(0, 32'h0000_0000, 32'hffff_fff0);
    enable_regions(4'b0001);

    // rule 1, Device writes and reads of one stream do not wait for B or R
    q = queue_of(7'd4, 6'd1);
    fabric.b_release[q] = NEVER;
    for (int i = 0; i < 4; i++)
      seqs[i] = send(stim.write_request(7'd4, 6'd1, 48'h0001_0000 + 48'(i * 32'h40), 3'd5, 1));
    wait_for(UNTIL_ISSUED, seqs[3], 60, "rule 1: Device writes of one stream with B held");
    q = queue_of(7'd4, 6'd2);
    fabric.r_release[q] = NEVER;
    for (int i = 0; i < 4; i++)
      seqs[i] = send(stim.read_request(7'd4, 6'd2, 48'h0001_1000 + 48'(i * 32'h40), 3'd4, 1));
    wait_for(UNTIL_ISSUED, seqs[3], 60, "rule 1: Device reads of one stream with R held");
    default_fabric();
    drain(500);

    // rule 2 and R2, Normal writes of one stream to different addresses wait for the B
    q = queue_of(7'd5, 6'd2);
    fabric.b_release[q] = NEVER;
    a = send(stim.write_request(7'd5, 6'd2, 48'h0002_0000, 3'd5, 0));
    b = send(stim.write_request(7'd5, 6'd2, 48'h0002_1000, 3'd5, 0));
    void'(send(stim.write_request(7'd5, 6'd2, 48'h0002_0000, 3'd2, 0)));
    wait_for(UNTIL_ISSUED, a, 60, "rule 2: first Normal write");
    tick(40);
    expect_waiting(b, "rule 2: Normal write behind a Normal write of its stream");
    fabric.b_release[q] = 0;
    drain(500);

    // rule 2, a Device read after a Device write and a Normal write after a read
    q = queue_of(7'd5, 6'd3);
    fabric.b_release[q] = NEVER;
    fabric.r_release[q] = NEVER;
    a = send(stim.write_request(7'd5, 6'd3, 48'h0002_2000, 3'd5, 1));
    b = send(stim.read_request(7'd5, 6'd3, 48'h0002_2000, 3'd5, 1));
    wait_for(UNTIL_ISSUED, a, 60, "rule 2: Device write");
    tick(40);
    expect_waiting(b, "rule 2: Device read behind a Device write of its stream");
    fabric.b_release[q] = 0;
    wait_for(UNTIL_ISSUED, b, 60, "rule 2: Device read");
    c = send(stim.write_request(7'd5, 6'd3, 48'h0002_3000, 3'd5, 0));
    tick(40);
    expect_waiting(c, "rule 2: Normal write behind a Device read of its stream");
    fabric.r_release[q] = 0;
    drain(500);

    // rule 3, a fence holds younger requests of its own core only
    fabric.r_release[queue_of(7'd6, 6'd1)] = NEVER;
    fabric.b_release[queue_of(7'd6, 6'd2)] = NEVER;
    void'(send(stim.read_request(7'd6, 6'd1, 48'h0003_0000, 3'd3, 0)));
    b = send(stim.write_request(7'd6, 6'd2, 48'h0003_1000, 3'd3, 1));
    f = send(stim.fence_request(7'd6, 6'd3));
    c = send(stim.read_request(7'd6, 6'd4, 48'h0003_2000, 3'd5, 0));
    d = send(stim.read_request(7'd7, 6'd1, 48'h0003_3000, 3'd5, 0));
    wait_for(UNTIL_ISSUED, b, 60, "rule 3: write older than a fence");
    wait_for(UNTIL_ISSUED, d, 60, "rule 5: read of another core beside a fence");
    tick(30);
    expect_waiting(c, "rule 3: read behind a fence");
    fabric.r_release[queue_of(7'd6, 6'd1)] = 0;
    tick(30);
    expect_waiting(c, "rule 3: read behind a fence");
    if (sb.records[f].answered)
      fail("rule 3: fence answered before its older write completed");
    fabric.b_release[queue_of(7'd6, 6'd2)] = 0;
    drain(500);

    // rule 4, serialized write
    fabric.r_release[queue_of(7'd8, 6'd1)] = NEVER;
    a = send(stim.read_request(7'd8, 6'd1, 48'h0004_0000, 3'd5, 0));
    r = stim.write_request(7'd8, 6'd2, 48'h0004_1000, 3'd5, 0);
    r.serialize = 1;
    s = send(r);
    b = send(stim.read_request(7'd8, 6'd3, 48'h0004_2000, 3'd5, 1));
    wait_for(UNTIL_ISSUED, a, 60, "rule 4: read older than a serialized write");
    tick(30);
    expect_waiting(s, "rule 4: serialized write behind an older read of its core");
    fabric.b_release[queue_of(7'd8, 6'd2)] = NEVER;
    fabric.r_release[queue_of(7'd8, 6'd1)] = 0;
    wait_for(UNTIL_ISSUED, s, 60, "rule 4: serialized write");
    tick(30);
    expect_waiting(b, "rule 4: read behind a serialized write of its core");
    fabric.b_release[queue_of(7'd8, 6'd2)] = 0;
    drain(500);

    // R1, write, fence and read of one core captured on consecutive cycles
    fabric.b_release[queue_of(7'd9, 6'd1)] = NEVER;
    a = send(stim.write_request(7'd9, 6'd1, 48'h0005_0000, 3'd5, 0));
    f = send(stim.fence_request(7'd9, 6'd2));
    b = send(stim.read_request(7'd9, 6'd3, 48'h0005_1000, 3'd5, 1));
    wait_for(UNTIL_ISSUED, a, 60, "R1: write before a fence");
    if (sb.records[f].capture_edge != sb.records[a].capture_edge + 1 ||
        sb.records[b].capture_edge != sb.records[f].capture_edge + 1)
      fail("R1: write, fence and read not captured on consecutive cycles");
    tick(40);
    if (sb.records[f].answered)
      fail("R1: fence answered before the write's B");
    expect_waiting(b, "R1: read behind a fence");
    fabric.b_release[queue_of(7'd9, 6'd1)] = 0;
    drain(500);

    // R1, read after a write of one stream on consecutive cycles
    fabric.b_release[queue_of(7'd10, 6'd1)] = NEVER;
    a = send(stim.write_request(7'd10, 6'd1, 48'h0006_0000, 3'd4, 1));
    b = send(stim.read_request(7'd10, 6'd1, 48'h0006_0000, 3'd4, 1));
    wait_for(UNTIL_ISSUED, a, 60, "R1: write before a read of its stream");
    if (sb.records[b].capture_edge != sb.records[a].capture_edge + 1)
      fail("R1: write and read not captured on consecutive cycles");
    tick(40);
    expect_waiting(b, "R1: read behind a write of its stream");
    fabric.b_release[queue_of(7'd10, 6'd1)] = 0;
    drain(500);

    // R1, the older request completes around the cycle in which a dependent one is captured
    // (read of its stream, Normal write, fence, serialized read)
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = -3; offset <= 4; offset++) begin
        core = 7'(11 + kind);
        q = queue_of(core, 6'd1);
        fabric.r_release[q] = NEVER;
        fabric.b_release[q] = NEVER;
        if (kind == 1)
          r = stim.write_request(core, 6'd1, 48'h0007_0000, 3'd5, 0);
        else
          r = stim.read_request(core, 6'd1, 48'h0007_0000, 3'd5, kind == 3);
        r.serialize = kind == 3;
        a = send(r);
        wait_for(UNTIL_ISSUED, a, 60, "R1: older request");
        tick(12);
        start = int'(edge_no) + 8;
        if (kind == 2)
          b = send(stim.fence_request(core, 6'd2), 0, start);
        else
          b = send(stim.read_request(core, kind == 0 ? 6'd1 : 6'd3, 48'h0007_1000, 3'd5, 0), 0, start);
        if (kind == 2)
          void'(send(stim.write_request(core, 6'd4, 48'h0007_2000, 3'd5, 0)));
        fabric.r_release[q] = start + offset;
        fabric.b_release[q] = start + offset;
        wait_for(UNTIL_ANSWERED, b, 200, "R1: request captured while its older one completes");
        if (sb.records[b].capture_edge != start || sb.records[a].done_edge != start + offset)
          fail($sformatf("R1: race not formed (capture at %0d, completion at %0d, wanted %0d and %0d)",
                         sb.records[b].capture_edge, sb.records[a].done_edge, start, start + offset));
        drain(300);
      end
    end

    // R11, two streams share a queue and the older one waits, so the younger one's read
    // issues first and its R must not go to the older
    core = 7'd20;
    q = queue_of(core, 6'd5);
    txn = 6'd0;
    for (int t = 0; t < 64; t++)
      if (queue_of(7'd21, 6'(t)) == q)
        txn = 6'(t);
    if (queue_of(7'd21, txn) != q)
      fail("bench error: no stream of core 21 in the queue");
    fabric.b_release[q] = NEVER;
    a = send(stim.write_request(core, 6'd5, 48'h0008_0000, 3'd5, 0));
    b = send(stim.read_request(core, 6'd5, 48'h0008_1000, 3'd5, 0));
    c = send(stim.read_request(7'd21, txn, 48'h0008_2000, 3'd5, 0));
    wait_for(UNTIL_ISSUED, c, 60, "R11: read of the younger stream");
    if (sb.records[b].offered)
      fail("R11: read of the older stream issued before its write's B");
    tick(40);
    if (!sb.records[c].done)
      fail("R11: read of the younger stream not completed");
    if (sb.records[c].answered)
      fail("R11: younger request answered before the older request of its queue");
    fabric.b_release[q] = 0;
    drain(500);

    // R11 again, the older stream behind a serialized write of its core
    fabric.b_release[q] = NEVER;
    r = stim.write_request(core, 6'd7, 48'h0008_3000, 3'd5, 0);
    r.serialize = 1;
    void'(send(r));
    void'(send(stim.read_request(core, 6'd5, 48'h0008_4000, 3'd2, 1)));
    void'(send(stim.read_request(7'd21, txn, 48'h0008_5000, 3'd2, 1)));
    d = send(stim.read_request(7'd21, txn, 48'h0008_6000, 3'd2, 1));
    wait_for(UNTIL_ISSUED, d, 60, "R11: reads of the younger stream");
    fabric.b_release[q] = 0;
    drain(500);

    // credits counted from free entries alone: with RSP_CREDITS 0, reads and fences complete and
    // free their entries, but the slots stay taken and the credits stop after SLOTS captures
    read_sizes();
    if (window < 40 || window > 64 || slots != SLOTS)
      fail($sformatf("bench error: OMB_ID gives %0d entries and %0d slots", window, slots));
    ahb_access(1, 12'h008, 32'd0, AHB_OKAY, '0, "RSP_CREDITS");
    start = mesh.captured;
    a = sb.responses;
    for (int i = 0; i < slots + 12; i++) begin
      if (i % 9 == 8)
        void'(send(stim.fence_request(7'(70 + i % 5), 6'(i % 4))));
      else
        void'(send(stim.read_request(7'(70 + i % 5), 6'(i % 4), 48'h000c_0000 + 48'(i * 64), 3'(i % 6), i % 2 == 1)));
    end
    wait_for(UNTIL_ROOM, 12, 3000, "slots taken with the response link stopped");
    tick(150);
    if (mesh.captured - start != slots || mesh.pending.size() != 12 || mesh.credits != 0 || sb.responses != a)
      fail($sformatf("slots: %0d captured, %0d credits held and %0d responses with RSP_CREDITS 0, expected %0d, 0 and 0",
                     mesh.captured - start, mesh.credits, sb.responses - a, slots));
    ahb_access(1, 12'h008, 32'd16, AHB_OKAY, '0, "RSP_CREDITS");
    drain(3000);

    // select of any ready entry: two Device reads of one stream wait together for room on AR,
    // the younger in a lower entry than the elder, and the elder's AR must still come first
    fabric.ar_ready_pct = 0;
    for (int i = 0; i < 4; i++)
      void'(send(stim.read_request(7'd61, 6'(i), 48'h000b_0000 + 48'(i * 64), 3'd5, 0)));
    fabric.b_release[queue_of(7'd62, 6'd0)] = NEVER;
    a = send(stim.write_request(7'd62, 6'd0, 48'h000b_1000, 3'd5, 0));
    b = send(stim.read_request(7'd63, 6'd1, 48'h000b_2000, 3'd5, 1));
    wait_for(UNTIL_ISSUED, a, 60, "write beside a full AR channel");
    fabric.b_release[queue_of(7'd62, 6'd0)] = 0;
    wait_for(UNTIL_ANSWERED, a, 60, "write beside a full AR channel");
    c = send(stim.read_request(7'd63, 6'd1, 48'h000b_3000, 3'd5, 1));
    wait_for(UNTIL_LIVE, 6, 60, "second Device read");
    tick(20);
    expect_waiting(b, "AR channel full");
    expect_waiting(c, "AR channel full");
    fabric.ar_ready_pct = 100;
    wait_for(UNTIL_ISSUED, c, 60, "Device reads after the AR channel had room");
    drain(500);

    // window fill 1: three Device streams take the entries in turn with R and B held, so that every
    // entry holds the elder of pairs whose younger requests compare against it, and every request issues
    hold_returns();
    for (int k = 0; k < window; k++)
      chain[k] = send(chain_request(k % 3, k));
    wait_for(UNTIL_LIVE, window, 200, "window fill 1");
    tick(80);
    if (mesh.credits != 0 || mesh.pending.size() != 0)
      fail($sformatf("window fill 1: %0d credits held with every entry in use", mesh.credits));
    expect_free_issued("window fill 1");
    ahb_access(0, 12'h00c, '0, AHB_VALUE, 32'(window) << 8, "STATUS with the window full");

    // the oldest of two streams complete, and younger requests of all three land in the low
    // entries beside the top ones
    fabric.r_release[queue_of(7'd40, 6'd1)] = 0;
    wait_for(UNTIL_DONE, chain[21], 100, "window fill 1, first reads");
    fabric.r_release[queue_of(7'd40, 6'd1)] = NEVER;
    fabric.b_release[queue_of(7'd40, 6'd2)] = 0;
    wait_for(UNTIL_DONE, chain[22], 100, "window fill 1, first writes");
    fabric.b_release[queue_of(7'd40, 6'd2)] = NEVER;
    tick(40);
    f = mesh.credits;
    if (f < 16)
      fail($sformatf("window fill 1: %0d credits after 16 completions", f));
    for (int k = 0; k < f; k++)
      chain[window + k] = send(chain_request(k % 3, window + k));
    wait_for(UNTIL_ROOM, 0, 200, "window fill 1, younger requests");
    tick(80);
    expect_free_issued("window fill 1 after the first completions");
    release_scrambled(200);
    drain(3000);
    default_fabric();

    // window fill 2: waits across many entries and onto the top entries, among requests of
    // four cores with fences and serialized requests; then a scrambled release with new traffic
    top = window - 1;
    hold_returns();
    for (int n = 0; n < 4; n++)
      opened[n] = 0;
    for (int k = 0; k < window; k++) begin
      logic [47:0] addr;
      addr = 48'h000d_0000 + 48'(k * 64);
      if (k == top - 26)
        r = stim.write_request(7'd100, 6'd1, addr, 3'd5, 0);
      else if (k == top - 7)
        r = stim.read_request(7'd100, 6'd1, addr, 3'd5, 0);
      else if (k == top)
        r = stim.fence_request(7'd100, 6'd2);
      else if (k == top - 39)
        r = stim.read_request(7'd101, 6'd1, addr, 3'd3, 0);
      else if (k == top - 17)
        r = stim.write_request(7'd101, 6'd1, addr, 3'd3, 1);
      else if (k == top - 37)
        r = stim.write_request(7'd102, 6'd1, addr, 3'd2, 1);
      else if (k == top - 13)
        r = stim.read_request(7'd102, 6'd1, addr, 3'd2, 1);
      else if (k == top - 34 || k == top - 32 || k == top - 31)
        r = stim.read_request(7'd103, 6'd1, addr, 3'd5, 1);
      else if (k == top - 12 || k == top - 10 || k == top - 9)
        r = stim.write_request(7'd104, 6'd1, addr, 3'd5, 1);
      else if (k == top - 5)
        r = stim.read_request(7'd107, 6'd1, addr, 3'd5, 1);
      else if (k == top - 4) begin
        r = stim.read_request(7'd105, 6'd1, addr, 3'd5, 0);
        r.serialize = 1;
      end else if (k == top - 2)
        r = stim.read_request(7'd105, 6'd2, addr, 3'd5, 0);
      else if (k == top - 3)
        r = stim.write_request(7'd106, 6'd1, addr, 3'd5, 0);
      else if (k == top - 1)
        r = stim.write_request(7'd106, 6'd1, addr + 48'h20, 3'd5, 1);
      else
        r = filler_request(k, opened);
      chain[k] = send(r);
    end
    wait_for(UNTIL_LIVE, window, 200, "window fill 2");
    tick(80);
    if (mesh.credits != 0 || mesh.pending.size() != 0)
      fail($sformatf("window fill 2: %0d credits held with every entry in use", mesh.credits));
    expect_free_issued("window fill 2");
    expect_waiting(chain[top - 7], "window fill 2, read behind a write of its stream");
    expect_waiting(chain[top - 2], "window fill 2, read behind a serialized read of its core");
    expect_waiting(chain[top - 1], "window fill 2, Device write behind a Normal write of its stream");
    release_scrambled(300);
    random_phase(120, 10, 8);
    drain(4000);

    // window fill 3: every entry holds in turn the elder of each kind of pair
    set_region(1, 32'h0000_0110, 32'hffff_fff0);
    set_region(2, 32'h0000_0120, 32'hffff_fff0);
    set_region(3, 32'h0000_0130, 32'hffff_fff0);
    enable_regions(4'b1111);
    if (window % 2 != 0)
      fail($sformatf("bench error: window fill 3 needs an even window, OMB_ID gives %0d", window));
    for (int kind = 0; kind < PAIR_KINDS; kind++)
      for (int shifted = 0; shifted < 2; shifted++)
        pair_round(kind, shifted == 1, 2 * kind + shifted);
  endtask

  // random traffic
  task automatic run_random();
    random_fabric();
    fabric.error_pct = 3;
    background_ahb = 1;
    random_phase(300, 10, 5);

    // response credits changed under traffic
    quiet_ahb();
    ahb_access(1, 12'h008, 32'd3, AHB_OKAY, '0, "RSP_CREDITS");
    random_phase(150, 10, 5);
    ahb_access(1, 12'h008, 32'd0, AHB_OKAY, '0, "RSP_CREDITS");
    random_phase(20, 10, 5);
    tick(60);
    ahb_access(1, 12'h008, 32'd40, AHB_OKAY, '0, "RSP_CREDITS");
    if (seed % 2 == 0)
      ahb_access(1, 12'h004, 32'd0, AHB_OKAY, '0, "CTRL");
    random_phase(300, 12, 8);
    ahb_access(1, 12'h008, 32'd16, AHB_OKAY, '0, "RSP_CREDITS");

    // idle gaps let the core clock stop
    for (int i = 0; i < 4; i++) begin
      drain(4000);
      tick(stim.range(20, 60));
      random_phase(stim.range(20, 60), 10, 5);
    end
    ahb_access(1, 12'h004, 32'd1, AHB_OKAY, '0, "CTRL");
    background_ahb = 1;
    random_phase(300, 8, 3);
    quiet_ahb();
    drain(4000);

    // regions over most lines, with a fabric that keeps Device order only within a region
    region_lines();
    fabric.reorder = 1;
    fabric.slow_region = stim.range(0, 2);
    fabric.slow_ready_pct = 50;
    fabric.slow_delay_min = 0;
    fabric.slow_delay_max = 40;
    background_ahb = 1;
    random_phase(300, 8, 3);
    quiet_ahb();
    drain(4000);
    enable_regions(4'b0000);
    random_phase(100, 8, 3);
    drain(4000);
  endtask

  // SLVERR and DECERR on R and B
  task automatic run_errors();
    int id;
    fabric.error_pct = 40;
    fabric.read_latency_max = 20;
    fabric.write_latency_max = 20;
    random_phase(250, 8, 6);
    drain(3000);
    tick(20);
    if (sb.err_count == 0)
      fail("errors: no error responses were produced");
    ahb_access(0, 12'h010, '0, AHB_VALUE, 32'(sb.err_count), "ERR_COUNT after errors");

    // a write of any value clears, and a read in the next cycle sees the cleared count
    void'(ahb.push(1, 12'h010, 32'hdead_beef, 3'd2, 0));
    id = ahb.push(0, 12'h010, '0, 3'd2, 0);
    wait_for(UNTIL_AHB, id, 100, "ERR_COUNT clear");
    if (ahb.read_data[id] !== 32'h0 || ahb.done_edge[id] != ahb.done_edge[id - 1] + 1)
      fail($sformatf("ERR_COUNT reads %h in the cycle after a clear", ahb.read_data[id]));
    fabric.error_pct = 20;
    random_phase(150, 8, 6);
    drain(3000);
    tick(20);
    if (sb.err_count == 0)
      fail("errors: no error responses after the clear");
    ahb_access(0, 12'h010, '0, AHB_VALUE, 32'(sb.err_count), "ERR_COUNT after the clear");

    // rst_n clears it
    rst_n = 0;
    tick(4);
    rst_n = 1;
    tick(4);
    ahb_access(0, 12'h010, '0, AHB_VALUE, 32'h0, "ERR_COUNT after rst_n");
    wait_for(UNTIL_CREDITS, 0, 200, "request credits after rst_n");
    fabric.error_pct = 50;
    random_phase(40, 0, 0);
    drain(2000);
    tick(20);
    ahb_access(0, 12'h010, '0, AHB_VALUE, 32'(sb.err_count), "ERR_COUNT after rst_n and more errors");
  endtask

  // rst_n alone in mid-traffic
  task automatic run_reset_core();
    int id_write, id_read, rise;
    random_fabric();
    ahb_access(1, 12'h014, 32'hcafe_f00d, AHB_OKAY, '0, "SCRATCH");
    ahb_access(1, 12'h004, 32'h0, AHB_OKAY, '0, "CTRL");
    ahb_access(1, 12'h008, 32'd7, AHB_OKAY, '0, "RSP_CREDITS");
    random_phase(200, 10, 5);
    mesh.hold = 1;
    wait_for(UNTIL_LIVE, 20, 400, "requests in flight before rst_n");
    mesh.hold = 0;
    void'(send(stim.random_request(10, 5)));
    rst_n = 0;
    tick(8);
    rise = int'(edge_no) + 1;
    rst_n = 1;
    id_write = ahb.push(1, 12'h014, 32'h1234_5678, 3'd2, rise);
    id_read = ahb.push(0, 12'h014, '0, 3'd2, 0);
    wait_for(UNTIL_AHB, id_read, 100, "AHB after rst_n");
    if (ahb.done_edge[id_write] != rise + 1 || ahb.done_edge[id_read] != rise + 2)
      fail("reset_core: AHB transfers in the first cycles after rst_n not served at once");
    if (ahb.read_data[id_read] !== 32'h1234_5678)
      fail($sformatf("reset_core: SCRATCH reads %h after a write in the first cycle after rst_n", ahb.read_data[id_read]));
    ahb_access(0, 12'h004, '0, AHB_VALUE, 32'h1, "CTRL after rst_n");
    ahb_access(0, 12'h008, '0, AHB_VALUE, 32'd16, "RSP_CREDITS after rst_n");
    wait_for(UNTIL_CREDITS, 0, 200, "request credits after rst_n");
    random_fabric();
    random_phase(200, 10, 5);

    // a second reset with a read in the first cycle after it
    mesh.hold = 1;
    wait_for(UNTIL_LIVE, 10, 400, "requests in flight before rst_n");
    rst_n = 0;
    mesh.hold = 0;
    tick(5);
    rise = int'(edge_no) + 1;
    rst_n = 1;
    id_read = ahb.push(0, 12'h014, '0, 3'd2, rise);
    wait_for(UNTIL_AHB, id_read, 100, "AHB after rst_n");
    if (ahb.done_edge[id_read] != rise + 1)
      fail("reset_core: AHB read in the first cycle after rst_n not served at once");
    if (ahb.read_data[id_read] !== 32'h0)
      fail($sformatf("reset_core: SCRATCH reads %h in the first cycle after rst_n", ahb.read_data[id_read]));
    wait_for(UNTIL_CREDITS, 0, 200, "request credits after rst_n");
    random_phase(200, 10, 5);
    drain(4000);
  endtask

  // aon_rst_n alone
  task automatic run_reset_aon();
    random_fabric();
    ahb_access(1, 12'h014, 32'h5a5a_0001, AHB_OKAY, '0, "SCRATCH");
    ahb_access(1, 12'h008, 32'd9, AHB_OKAY, '0, "RSP_CREDITS");
    random_phase(150, 10, 5);

    // aon_rst_n alone changes nothing, with no isolation, core reset, drain or acknowledge, and
    // STATUS reads go on from the first cycle after it
    run_what = "reset_aon: aon_rst_n in mid-traffic";
    run_watch = 1;
    start_status(run_what, 32'h0000_001e, 32'h0);
    for (int i = 0; i < 3; i++) begin
      aon_tick(1);
      aon_rst_n = 0;
      fork
        random_phase(60, 10, 5);
        begin
          aon_tick(2 + 2 * i);
          aon_rst_n = 1;
        end
      join
    end
    random_phase(40, 10, 5);
    stop_status();
    run_watch = 0;
    random_phase(100, 10, 5);
    drain(4000);
    ahb_access(0, 12'h014, '0, AHB_VALUE, 32'h5a5a_0001, "SCRATCH after aon_rst_n");
    ahb_access(0, 12'h008, '0, AHB_VALUE, 32'd9, "RSP_CREDITS after aon_rst_n");
    ahb_access(1, 12'h008, 32'd16, AHB_OKAY, '0, "RSP_CREDITS");

    // aon_rst_n during a drain: the drain goes on and ends in pwr_ack
    mesh.rsp_withhold = 1;
    random_phase(40, 10, 5);
    wait_for(UNTIL_ROOM, 0, 400, "flits sent before power-down");
    mesh.hold = 1;
    pwr_req = 1;
    tick(60);
    start_status("reset_aon: aon_rst_n in a drain", 32'h0000_001e, 32'h0000_0010);
    aon_tick(1);
    aon_rst_n = 0;
    aon_tick(4);
    aon_rst_n = 1;
    tick(40);
    stop_status();
    if (pwr_ack !== 1'b0)
      fail("reset_aon: pwr_ack rose with response credits withheld");
    ahb_access(0, 12'h00c, '0, AHB_OKAY, '0, "STATUS while draining after aon_rst_n");
    if (ahb_data[4] !== 1'b1 || ahb_data[1] !== 1'b0)
      fail($sformatf("reset_aon: STATUS %h, expected a drain after aon_rst_n with pwr_req high", ahb_data));
    mesh.rsp_withhold = 0;
    wait_for(UNTIL_ACK_HIGH, 0, 2000, "power-down after aon_rst_n in its drain");
    pwr_req = 0;
    wait_for(UNTIL_ACK_LOW, 0, 400, "power-up");
    mesh.hold = 0;
    wait_for(UNTIL_CREDITS, 0, 200, "request credits after power-up");

    // pwr_req rises in the first clk_aon cycle after aon_rst_n rises
    mesh.hold = 1;
    aon_tick(1);
    aon_rst_n = 0;
    aon_tick(3);
    aon_rst_n = 1;
    pwr_req = 1;
    wait_for(UNTIL_ACK_HIGH, 0, 400, "power-down requested as aon_rst_n rose");
    tick(10);
    ahb_access(0, 12'h00c, '0, AHB_VALUE, 32'h0000_000e, "STATUS powered down");
    pwr_req = 0;
    wait_for(UNTIL_ACK_LOW, 0, 400, "power-up");
    mesh.hold = 0;
    wait_for(UNTIL_CREDITS, 0, 200, "request credits after power-up");
    random_phase(150, 10, 5);
    drain(4000);
  endtask

  // power sequence
  task automatic run_power();
    int credits_before, errors, answered;
    int seqs[24];
    random_fabric();
    fabric.error_pct = 10;
    ahb_access(1, 12'h014, 32'h0bad_cafe, AHB_OKAY, '0, "SCRATCH");
    random_phase(200, 10, 5);

    // drain with requests in flight and response credits withheld
    wait_for(UNTIL_ROOM, 0, 400, "flits sent before power-down");
    mesh.rsp_withhold = 1;
    wait_for(UNTIL_OWED_ABOVE, 8, 400, "responses before power-down");
    mesh.hold = 1;
    tick(1);
    pwr_req = 1;
    tick(2);
    mesh.hold = 0;
    void'(send(stim.random_request(0, 0)));
    void'(send(stim.random_request(0, 0)));
    tick(3);
    mesh.hold = 1;
    tick(150);
    if (pwr_ack !== 1'b0)
      fail("power: pwr_ack rose with response credits still out");
    ahb_access(0, 12'h00c, '0, AHB_OKAY, '0, "STATUS while draining");
    if (ahb_data[4] !== 1'b1 || ahb_data[1] !== 1'b0 || ahb_data[3] !== 1'b0)
      fail($sformatf("power: STATUS %h while draining", ahb_data));
    credits_before = sb.req_credits_total;

    // every response sent and their credits still out: the drain waits for the credits (R6)
    ahb_access(1, 12'h008, 32'd200, AHB_OKAY, '0, "RSP_CREDITS");
    wait_for(UNTIL_ALL_ANSWERED, 0, 600, "responses sent during the drain");
    tick(400);
    if (pwr_ack !== 1'b0 || mesh.rsp_owed == 0)
      fail($sformatf("power: pwr_ack %b with every response sent and %0d response credits out", pwr_ack, mesh.rsp_owed));
    ahb_access(1, 12'h008, 32'd16, AHB_OKAY, '0, "RSP_CREDITS");
    mesh.rsp_delay_min = 4;
    mesh.rsp_delay_max = 12;
    mesh.rsp_withhold = 0;
    wait_for(UNTIL_ACK_HIGH, 0, 3000, "power-down");
    if (sb.req_credits_total != credits_before)
      fail("power: request credits returned while draining");
    errors = sb.err_count;
    fabric.error_pct = 0;

    // registers answer while powered down
    tick(10);
    ahb_access(0, 12'h00c, '0, AHB_VALUE, 32'h0000_000e, "STATUS powered down");
    ahb_access(0, 12'h014, '0, AHB_VALUE, 32'h0bad_cafe, "SCRATCH powered down");
    ahb_access(0, 12'h010, '0, AHB_VALUE, 32'(errors), "ERR_COUNT powered down");
    pwr_good = 0;
    tick(100);
    pwr_good = 1;
    tick(30);
    pwr_req = 0;
    wait_for(UNTIL_ACK_LOW, 0, 600, "power-up");
    mesh.hold = 0;
    wait_for(UNTIL_CREDITS, 0, 200, "request credits after power-up");
    ahb_access(0, 12'h010, '0, AHB_VALUE, 32'(errors), "ERR_COUNT after a power cycle");
    fabric.error_pct = 0;

    // the response credit count restarts, so exactly RSP_CREDITS responses go out without a credit
    mesh.rsp_withhold = 1;
    for (int i = 0; i < 24; i++)
      seqs[i] = send(stim.read_request(7'(40 + i), 6'd1, 48'h0010_0000 + 48'(i * 64), 3'd5, 0));
    tick(200);
    answered = 0;
    for (int i = 0; i < 24; i++)
      if (sb.records[seqs[i]].answered)
        answered++;
    if (answered != 16)
      fail($sformatf("power: %0d responses sent without credits after power-up, expected 16", answered));
    mesh.rsp_withhold = 0;
    random_fabric();
    random_phase(150, 10, 5);
    drain(4000);

    // a power-down withdrawn before the drain ends: the bridge runs on and returns credits again
    mesh.rsp_withhold = 1;
    for (int i = 0; i < 24; i++)
      void'(send(stim.read_request(7'(40 + i), 6'd2, 48'h0011_0000 + 48'(i * 64), 3'd5, 0)));
    wait_for(UNTIL_OWED_ABOVE, 16, 400, "responses before a withdrawn power-down");
    mesh.hold = 1;
    pwr_req = 1;
    tick(100);
    ahb_access(0, 12'h00c, '0, AHB_OKAY, '0, "STATUS while draining");
    if (ahb_data[4] !== 1'b1 || pwr_ack !== 1'b0)
      fail($sformatf("power: STATUS %h and pwr_ack %b in a drain held by response credits", ahb_data, pwr_ack));
    pwr_req = 0;
    tick(60);
    ahb_access(0, 12'h00c, '0, AHB_OKAY, '0, "STATUS after a withdrawn power-down");
    if (ahb_data[4] !== 1'b0 || pwr_ack !== 1'b0)
      fail($sformatf("power: STATUS %h and pwr_ack %b after pwr_req fell in the drain", ahb_data, pwr_ack));
    mesh.hold = 0;
    mesh.rsp_withhold = 0;
    drain(4000);

    // second cycle: pwr_req drops while the supply is still off
    mesh.hold = 1;
    pwr_req = 1;
    wait_for(UNTIL_ACK_HIGH, 0, 600, "second power-down");
    pwr_good = 0;
    tick(50);
    pwr_req = 0;
    tick(150);
    if (pwr_ack !== 1'b1)
      fail("power: power-up began without pwr_good");

    // aon_rst_n alone with the supply off changes nothing
    aon_tick(1);
    aon_rst_n = 0;
    aon_tick(4);
    if (pwr_ack !== 1'b1)
      fail("power: pwr_ack not 1 in aon_rst_n with pwr_good low");
    aon_rst_n = 1;
    tick(60);
    if (pwr_ack !== 1'b1)
      fail("power: pwr_ack not 1 after aon_rst_n with pwr_good low");
    ahb_access(0, 12'h00c, '0, AHB_VALUE, 32'h0000_000e, "STATUS after aon_rst_n with pwr_good low");
    pwr_good = 1;
    wait_for(UNTIL_ACK_LOW, 0, 600, "power-up after the supply returns");
    mesh.hold = 0;
    wait_for(UNTIL_CREDITS, 0, 200, "request credits after power-up");
    random_phase(150, 10, 5);
    drain(4000);
  endtask

  // supply faults
  task automatic run_supply_fault();
    real reference;
    real took;
    real start;
    random_fabric();
    ahb_access(1, 12'h014, 32'h600d_f00d, AHB_OKAY, '0, "SCRATCH");
    random_phase(150, 10, 5);
    drain(4000);
    for (int i = 0; i < 2; i++) begin
      drop_supply(1);
      wait_for(UNTIL_ACK_HIGH, 0, 200, "supply fault");
      tick(40);
      expect_fault("supply_fault: supply fault");
      ahb_access(0, 12'h014, '0, AHB_VALUE, 32'h600d_f00d, "SCRATCH after a supply fault");
      hold_after_fault("supply_fault: supply back after a fault", 200);
      clear_fault("supply_fault: recovery from a supply fault");
      random_phase(100, 10, 5);
      drain(4000);
    end

    // a supply fault while aon_rst_n is low is handled as at any other time
    aon_tick(1);
    aon_rst_n = 0;
    aon_tick(1);
    drop_supply(1);
    aon_tick(8);
    if (pwr_ack !== 1'b1)
      fail("supply_fault: pwr_ack not 1 in aon_rst_n with pwr_good low");
    aon_rst_n = 1;
    tick(60);
    expect_fault("supply_fault: supply fault in aon_rst_n");
    hold_after_fault("supply_fault: supply back after a fault in aon_rst_n", 200);
    clear_fault("supply_fault: power-up after a fault in aon_rst_n");
    random_phase(100, 10, 5);
    drain(4000);

    // OFF leaves only for RELEASE, so a power-up after a supply fault takes as long as one after a
    // power-down, however many clk_aon cycles the supply stayed off. Each change comes 1 ns after a
    // clk_aon edge, the clear through its AHB write 2 clk cycles later, which leaves only the phase
    // of clk to vary, by about two clk cycles. A state change lost in OFF would add a clk_aon cycle
    // of 10 ns, so half of that is the bound.
    power_down("supply_fault: power-down before a timed power-up");
    aon_tick(1);
    pwr_req = 0;
    timed_power_up("supply_fault: power-up after a power-down", $realtime, reference);
    for (int i = 0; i < 2; i++) begin
      drop_supply(1);
      wait_for(UNTIL_ACK_HIGH, 0, 200, "supply fault before a timed power-up");
      aon_tick(10 + i);
      pwr_good = 1;
      expect_fault("supply_fault: supply fault before a timed power-up");
      fabric.clear();
      mesh.reset_side();
      aon_tick(1);
      start = $realtime;
      sb.fault_expect = 2;
      void'(ahb.push(1, 12'h00c, 32'h0000_0020, 3'd2, 0));
      tick(4);
      release_block();
      timed_power_up("supply_fault: power-up after a FAULT clear", start, took);
      if (took > reference + 5.0 || took < reference - 5.0)
        fail($sformatf("supply_fault: first request credit %0.1f ns after FAULT was cleared, %0d clk_aon cycles into OFF, against %0.1f ns after pwr_req fell",
                       took, 10 + i, reference));
    end
    random_phase(40, 10, 5);
    drain(4000);
  endtask

  // time from the input change to the first request credit, then the end of the power-up
  task automatic timed_power_up(string what, real start, output real took);
    int n;
    n = 0;
    while (mesh_req_credit !== 1'b1) begin
      tick(1);
      n++;
      if (n > 600)
        fail($sformatf("%s: no request credit within %0d cycles", what, n));
    end
    took = $realtime - start;
    wait_for(UNTIL_ACK_LOW, 0, 100, what);
    mesh.hold = 0;
    wait_for(UNTIL_CREDITS, 0, 200, what);
  endtask

  // sustained workload
  task automatic run_workload();
    int seq, count, window, issue0, return0;
    real issue_rate, return_rate;
    fabric.read_latency_min = 16;
    fabric.read_latency_max = 16;
    fabric.write_latency_min = 16;
    fabric.write_latency_max = 16;
    mesh.rsp_delay_min = 1;
    mesh.rsp_delay_max = 1;

    // some lone requests arrive after the core clock has stopped
    for (int i = 0; i < 16; i++) begin
      if (i % 2 == 0)
        seq = send(stim.read_request(7'(i), 6'(i), 48'h0020_0000 + 48'(i * 32), 3'd5, i % 4 == 0));
      else
        seq = send(stim.write_request(7'(i), 6'(i), 48'h0020_0000 + 48'(i * 32), 3'd5, i % 4 == 1));
      wait_for(UNTIL_ANSWERED, seq, 200, "lone request");
      tick(i % 3 == 0 ? 40 : 3);
    end
    drain(500);
    $display("FIGURE capture_to_valid_cycles %0d", sb.max_capture_to_valid);
    if (sb.max_capture_to_valid > 7)
      fail($sformatf("capture to AXI valid took %0d cycles, more than 7", sb.max_capture_to_valid));

    // 64 streams, each with one read in flight
    count = 3200;
    for (int i = 0; i < count; i++)
      void'(send(stim.read_request(7'(64 + (i % 64)), 6'((i * 7) % 64), 48'h1000_0000 + 48'(i * 32), 3'd5, 0)));
    wait_for(UNTIL_ROOM, count - 600, 2000, "workload ramp");
    window = 1500;
    issue0 = sb.ar_handshakes + sb.aw_handshakes;
    return0 = sb.read_responses;
    tick(window);
    issue_rate = real'(sb.ar_handshakes + sb.aw_handshakes - issue0) / real'(window);
    return_rate = real'(sb.read_responses - return0) / real'(window);
    $display("FIGURE issue_per_cycle %0.4f", issue_rate);
    $display("FIGURE return_per_cycle %0.4f", return_rate);
    drain(3000);
  endtask

  // register map
  task automatic run_ahb();
    int ids[8];
    int responses_before;
    logic [11:0] addr;
    tick(20);
    ahb_access(0, 12'h000, '0, AHB_VALUE, {8'd2, 8'd32, 8'd128, 8'(WINDOW)}, "OMB_ID");
    ahb_access(0, 12'h004, '0, AHB_VALUE, 32'h1, "CTRL after reset");
    ahb_access(0, 12'h008, '0, AHB_VALUE, 32'd16, "RSP_CREDITS after reset");
    ahb_access(0, 12'h00c, '0, AHB_VALUE, 32'h1, "STATUS idle");
    ahb_access(0, 12'h010, '0, AHB_VALUE, 32'h0, "ERR_COUNT after reset");
    ahb_access(0, 12'h014, '0, AHB_VALUE, 32'h0, "SCRATCH after reset");
    ahb_access(0, 12'h018, '0, AHB_VALUE, 32'h0, "REGION_EN after reset");
    for (int n = 0; n < 4; n++) begin
      ahb_access(0, 12'(32'h020 + 8 * n), '0, AHB_VALUE, 32'h0, "REGION_BASE after reset");
      ahb_access(0, 12'(32'h024 + 8 * n), '0, AHB_VALUE, 32'h0, "REGION_MASK after reset");
    end

    // read-write fields, and bits that are not there
    ahb_access(1, 12'h004, 32'hffff_fffe, AHB_OKAY, '0, "CTRL");
    ahb_access(0, 12'h004, '0, AHB_VALUE, 32'h0, "CTRL");
    ahb_access(1, 12'h004, 32'hffff_ffff, AHB_OKAY, '0, "CTRL");
    ahb_access(0, 12'h004, '0, AHB_VALUE, 32'h1, "CTRL");
    ahb_access(1, 12'h008, 32'hffff_ff2a, AHB_OKAY, '0, "RSP_CREDITS");
    ahb_access(0, 12'h008, '0, AHB_VALUE, 32'h2a, "RSP_CREDITS");
    ahb_access(1, 12'h014, 32'ha5c3_0ff1, AHB_OKAY, '0, "SCRATCH");
    ahb_access(0, 12'h014, '0, AHB_VALUE, 32'ha5c3_0ff1, "SCRATCH");
    ahb_access(1, 12'h018, 32'hffff_fffa, AHB_OKAY, '0, "REGION_EN");
    ahb_access(0, 12'h018, '0, AHB_VALUE, 32'ha, "REGION_EN");
    ahb_access(1, 12'h018, 32'h0000_0005, AHB_OKAY, '0, "REGION_EN");
    ahb_access(0, 12'h018, '0, AHB_VALUE, 32'h5, "REGION_EN");
    for (int n = 0; n < 4; n++) begin
      ahb_access(1, 12'(32'h020 + 8 * n), 32'h8001_0000 ^ (32'h1111_1111 << n), AHB_OKAY, '0, "REGION_BASE");
      ahb_access(1, 12'(32'h024 + 8 * n), ~(32'h0f00_00f1 << n), AHB_OKAY, '0, "REGION_MASK");
    end
    for (int n = 0; n < 4; n++) begin
      ahb_access(0, 12'(32'h020 + 8 * n), '0, AHB_VALUE, 32'h8001_0000 ^ (32'h1111_1111 << n), "REGION_BASE");
      ahb_access(0, 12'(32'h024 + 8 * n), '0, AHB_VALUE, ~(32'h0f00_00f1 << n), "REGION_MASK");
    end

    // read-only registers ignore writes with OKAY
    ahb_access(1, 12'h000, 32'h0, AHB_OKAY, '0, "OMB_ID write");
    ahb_access(0, 12'h000, '0, AHB_VALUE, {8'd2, 8'd32, 8'd128, 8'(WINDOW)}, "OMB_ID after a write");
    ahb_access(1, 12'h00c, 32'hffff_ffff, AHB_OKAY, '0, "STATUS write");
    ahb_access(0, 12'h00c, '0, AHB_VALUE, 32'h1, "STATUS after a write");

    // ERROR for an unmapped address or a size other than 32 bits, with no effect
    for (int i = 0; i < 4; i++) begin
      addr = i == 0 ? 12'h01c : (i == 1 ? 12'h040 : (i == 2 ? 12'h7fc : 12'hffc));
      ahb_access(0, addr, '0, AHB_ERROR, '0, "unmapped read");
      ahb_access(1, addr, 32'h1, AHB_ERROR, '0, "unmapped write");
    end
    ahb_access(1, 12'h014, 32'h1111_2222, AHB_ERROR, '0, "halfword write", 3'd1);
    ahb_access(1, 12'h014, 32'h3333_4444, AHB_ERROR, '0, "byte write", 3'd0);
    ahb_access(0, 12'h014, '0, AHB_ERROR, '0, "doubleword read", 3'd3);
    ahb_access(1, 12'h008, 32'h7, AHB_ERROR, '0, "halfword write of RSP_CREDITS", 3'd1);
    ahb_access(0, 12'h014, '0, AHB_VALUE, 32'ha5c3_0ff1, "SCRATCH after refused writes");
    ahb_access(0, 12'h008, '0, AHB_VALUE, 32'h2a, "RSP_CREDITS after a refused write");
    ahb_access(1, 12'h030, 32'h7, AHB_ERROR, '0, "halfword write of REGION_BASE_2", 3'd1);
    ahb_access(0, 12'h030, '0, AHB_VALUE, 32'h8001_0000 ^ (32'h1111_1111 << 2), "REGION_BASE_2 after a refused write");

    // a read in the cycle after a write returns the written value
    for (int i = 0; i < 4; i++) begin
      ids[0] = ahb.push(1, 12'h014, 32'h0f0f_0000 + 32'(i), 3'd2, 0);
      ids[1] = ahb.push(0, 12'h014, '0, 3'd2, 0);
      addr = i % 2 == 0 ? 12'h008 : 12'(32'h024 + 8 * i);
      ids[2] = ahb.push(1, addr, 32'(20 + i), 3'd2, 0);
      ids[3] = ahb.push(0, addr, '0, 3'd2, 0);
      ids[4] = ahb.push(0, 12'h000, '0, 3'd2, 0);
      ids[5] = ahb.push(0, 12'h01c, '0, 3'd2, 0);
      ids[6] = ahb.push(0, 12'h004, '0, 3'd2, 0);
      wait_for(UNTIL_AHB, ids[6], 100, "AHB burst");
      if (ahb.read_data[ids[1]] !== 32'h0f0f_0000 + 32'(i) || ahb.read_data[ids[3]] !== 32'(20 + i))
        fail("AHB read in the cycle after a write does not return the written value");
      for (int k = 1; k < 5; k++)
        if (ahb.done_edge[ids[k]] != ahb.done_edge[ids[k - 1]] + 1)
          fail("AHB back-to-back transfers took wait states");
      if (!ahb.error_seen[ids[5]] || ahb.error_seen[ids[6]])
        fail("AHB ERROR response in a burst of transfers");
    end
    ahb_access(1, 12'h008, 32'd16, AHB_OKAY, '0, "RSP_CREDITS");
    enable_regions(4'b0000);

    // STATUS counts entries in use
    fabric.r_release[queue_of(7'd30, 6'd1)] = NEVER;
    for (int i = 0; i < 3; i++)
      ids[i] = send(stim.read_request(7'd30, 6'd1, 48'h0030_0000 + 48'(i * 64), 3'd5, 1));
    wait_for(UNTIL_LIVE, 3, 60, "reads for STATUS");
    wait_for(UNTIL_ISSUED, ids[0], 60, "reads for STATUS");
    tick(10);
    ahb_access(0, 12'h00c, '0, AHB_VALUE, 32'h0000_0300, "STATUS with three reads in flight");
    fabric.r_release[queue_of(7'd30, 6'd1)] = 0;
    drain(500);
    tick(20);
    ahb_access(0, 12'h00c, '0, AHB_VALUE, 32'h1, "STATUS idle again");

    // RSP_CREDITS changed at run time takes effect at once
    mesh.rsp_withhold = 1;
    responses_before = sb.responses;
    ahb_access(1, 12'h008, 32'd2, AHB_OKAY, '0, "RSP_CREDITS");
    for (int i = 0; i < 8; i++)
      void'(send(stim.read_request(7'(31 + i), 6'd2, 48'h0031_0000 + 48'(i * 64), 3'd5, 0)));
    tick(60);
    if (mesh.rsp_owed != 2)
      fail($sformatf("RSP_CREDITS 2: %0d responses sent", mesh.rsp_owed));
    ahb_access(1, 12'h008, 32'd5, AHB_OKAY, '0, "RSP_CREDITS");
    tick(30);
    if (mesh.rsp_owed != 5)
      fail($sformatf("RSP_CREDITS 5: %0d responses sent", mesh.rsp_owed));
    ahb_access(1, 12'h008, 32'd1, AHB_OKAY, '0, "RSP_CREDITS");
    mesh.rsp_withhold = 0;
    wait_for(UNTIL_OWED_BELOW, 2, 100, "response credits returned");
    mesh.rsp_withhold = 1;
    tick(30);
    if (mesh.rsp_owed != 2)
      fail($sformatf("RSP_CREDITS 1 with 2 unanswered: %0d responses outstanding", mesh.rsp_owed));
    ahb_access(1, 12'h008, 32'd0, AHB_OKAY, '0, "RSP_CREDITS");
    mesh.rsp_withhold = 0;
    tick(30);
    if (mesh.rsp_owed != 0 || sb.responses - responses_before != 5)
      fail("RSP_CREDITS 0 did not stop the response link");
    ahb_access(1, 12'h008, 32'd16, AHB_OKAY, '0, "RSP_CREDITS");
    drain(500);
  endtask

  // A response or credit register stays busy until the edge after the one that loaded it, and the root
  // gate may then stay open for two more edges.
  localparam int GATE_HOLD = 3;

  task automatic watch_clock(bit running, int cycles, string what);
    clock_what = what;
    clock_running = running;
    clock_watch = 1;
    tick(cycles);
    clock_watch = 0;
  endtask

  task automatic expect_clock_stopped(string what);
    if (bank_last_edge > output_last_edge + GATE_HOLD)
      fail($sformatf("%s: bank clocks rose up to edge %0d, the last response or credit was loaded at edge %0d", what,
                     bank_last_edge, output_last_edge));
    watch_clock(0, 40, what);
  endtask

  task automatic gate_traffic(int count);
    for (int i = 0; i < count; i++) begin
      if (i % 2 == 0)
        void'(send(stim.write_request(7'(50 + i), 6'd1, 48'h0050_0000 + 48'(i * 64), 3'd5, 0), i % 3));
      else
        void'(send(stim.read_request(7'(50 + i), 6'd2, 48'h0050_0000 + 48'(i * 64), 3'd5, 1), i % 3));
    end
    drain(1000);
  endtask

  // the core clock at the bank macros, with GATE_EN at its reset value, cleared and set again
  task automatic run_clock_gate();
    int seq;
    int write_edge;
    if (bank_probes != GATED_BANKS)
      fail($sformatf("clock gate: %0d bank clock probes bound, expected %0d", bank_probes, GATED_BANKS));

    ahb_access(0, 12'h004, '0, AHB_VALUE, 32'h1, "clock gate: CTRL after reset");
    expect_clock_stopped("clock gate: idle after power-on");
    gate_traffic(12);
    expect_clock_stopped("clock gate: idle after traffic");

    // gating off: the edge after the write and every edge from then on reach the banks
    ahb_access(1, 12'h004, 32'h0, AHB_OKAY, '0, "clock gate: CTRL");
    write_edge = ahb.done_edge[ahb_id];
    tick(1);
    clock_what = "clock gate: GATE_EN 0";
    clock_running = 1;
    clock_watch = 1;
    tick(2);
    if (bank_start_edge != write_edge + 1)
      fail($sformatf("clock gate: GATE_EN cleared at edge %0d, bank clocks started at edge %0d", write_edge,
                     bank_start_edge));
    gate_traffic(12);
    tick(60);
    clock_watch = 0;

    // gating on again while idle stops the clock at once
    ahb_access(1, 12'h004, 32'h1, AHB_OKAY, '0, "clock gate: CTRL");
    write_edge = ahb.done_edge[ahb_id];
    tick(1);
    watch_clock(0, 40, "clock gate: GATE_EN set again");
    if (bank_last_edge != write_edge)
      fail($sformatf("clock gate: GATE_EN set at edge %0d, bank clocks last rose at edge %0d", write_edge,
                     bank_last_edge));

    // a flit captured while the clock is stopped starts it at the next edge
    seq = send(stim.read_request(7'd60, 6'd3, 48'h0060_0000, 3'd5, 1));
    wait_for(UNTIL_LIVE, 1, 20, "clock gate: flit while stopped");
    tick(3);
    if (bank_start_edge != sb.records[seq].capture_edge + 1)
      fail($sformatf("clock gate: flit captured at edge %0d, bank clocks started at edge %0d",
                     sb.records[seq].capture_edge, bank_start_edge));
    drain(500);
    expect_clock_stopped("clock gate: idle after the restart");
  endtask

  // 32 write streams and 32 read streams share the 32 queues in pairs
  task automatic run_shared_queue();
    int count, window, issue0, q;
    real issue_rate;
    logic [5:0] txn;
    fabric.read_latency_min = 30;
    fabric.read_latency_max = 30;
    fabric.write_latency_min = 30;
    fabric.write_latency_max = 30;
    mesh.rsp_delay_min = 2;
    mesh.rsp_delay_max = 2;
    count = 2560;
    for (int i = 0; i < count; i++) begin
      q = (i / 2) % 32;
      if (i % 2 == 0) begin
        void'(send(stim.write_request(7'd0, 6'(q), 48'h2000_0000 + 48'(i * 32), 3'd5, 0)));
      end else begin
        txn = 6'(q ^ 2);
        if (queue_of(7'd1, txn) != 5'(q))
          fail("bench error: read stream not in the queue of its write stream");
        void'(send(stim.read_request(7'd1, txn, 48'h3000_0000 + 48'(i * 32), 3'd5, 0)));
      end
    end
    wait_for(UNTIL_ROOM, count - 600, 2000, "shared queue ramp");
    window = 1500;
    issue0 = sb.ar_handshakes + sb.aw_handshakes;
    tick(window);
    issue_rate = real'(sb.ar_handshakes + sb.aw_handshakes - issue0) / real'(window);
    $display("shared queues: %0.4f requests issued per cycle", issue_rate);
    if (issue_rate < 0.97)
      fail($sformatf("shared queues: issue rate %0.4f per cycle, expected near 1", issue_rate));
    drain(3000);
  endtask

  // a power-up from the off state that releases the core only after its reset and then drops pwr_ack
  int release_bound = 0;

  task automatic checked_power_up(string what);
    wait_for(UNTIL_ACK_LOW, 0, 800, what);
    tick(2);
    ack_fall_watch = 0;
    stop_status();
    if (release_bound == 0 || status_released_edge < release_bound)
      fail($sformatf("%s: isolation and reset released at edge %0d, the core reset must last until edge %0d",
                     what, status_released_edge, release_bound));
    mesh.hold = 0;
    wait_for(UNTIL_CREDITS, 0, 200, what);
  endtask

  // the core reset can end no earlier than 16 cycles after the controller may first see the inputs,
  // and pwr_ack is watched from here to its fall
  task automatic note_release_bound();
    ack_fall_watch = 1;
    release_bound = 0;
    fork
      begin
        aon_tick(2);
        release_bound = int'(edge_no) + 16;
      end
    join_none
  endtask

  task automatic power_down(string what);
    wait_for(UNTIL_ROOM, 0, 2000, what);
    mesh.hold = 1;
    pwr_req = 1;
    wait_for(UNTIL_ACK_HIGH, 0, 4000, what);
    tick(20);
  endtask

  // aon_rst_n alone after a power-down, during a power-up and during a drain, and power-ons
  task automatic run_reset_aon_power();
    int credits_before, pulse_edge, early;
    string what;
    random_fabric();
    ahb_access(1, 12'h014, 32'h5a5a_0002, AHB_OKAY, '0, "SCRATCH");

    // after a finished power-down with the rail still on nothing changes, and the power-up after it
    // works. pwr_req falls, pwr_good falls or pwr_good rises in the first clk_aon cycle after the reset.
    for (int i = 0; i < 3; i++) begin
      what = $sformatf("reset_aon_power: aon_rst_n after a power-down (%0d)", i);
      random_phase(60, 10, 5);
      power_down(what);
      start_status(what, 32'hffff_ffff, 32'h0000_000e);
      output_what = what;
      outputs_held = outputs_now();
      output_watch = 1;
      aon_tick(1);
      aon_rst_n = 0;
      if (i == 2)
        pwr_good = 0;
      aon_tick(2 + i);
      aon_rst_n = 1;
      if (i == 0) begin
        pwr_req = 0;
        note_release_bound();
      end
      if (i == 1)
        pwr_good = 0;
      if (i == 2)
        pwr_good = 1;
      aon_tick(1);
      output_watch = 0;
      if (i != 0) begin
        output_watch = 1;
        tick(60);
        pwr_good = 1;
        tick(20);
        output_watch = 0;
        aon_tick(1);
        pwr_req = 0;
        note_release_bound();
      end
      status_mask = '0;
      status_expect = '0;
      checked_power_up(what);
      random_phase(40, 10, 5);
    end

    // during a power-up, before isolation is released, the core keeps its reset for 16 cycles and
    // pwr_ack falls only at the end. In two the supply returns in the first cycle after a pulse, and
    // in the last it fails in that cycle, a supply fault, and the power-up waits for the FAULT clear.
    early = 0;
    for (int i = 0; i < 7; i++) begin
      what = $sformatf("reset_aon_power: aon_rst_n during a power-up (%0d)", i);
      random_phase(30, 10, 5);
      power_down(what);
      if (i == 4 || i == 5) begin
        pwr_good = 0;
        tick(40);
      end
      start_status(what, '0, '0);
      aon_tick(1);
      pwr_req = 0;
      if (i == 4 || i == 5) begin
        aon_tick(1);
        aon_rst_n = 0;
        aon_tick(2);
        aon_rst_n = 1;
        pwr_good = 1;
      end
      note_release_bound();
      aon_tick(i < 4 ? i : (i < 6 ? i - 3 : 0));
      pulse_edge = int'(edge_no);
      aon_rst_n = 0;
      aon_tick(2 + i % 2);
      aon_rst_n = 1;
      if (i == 6) begin
        drop_supply(1);
        tick(60);
        stop_status();
        expect_fault(what);
        hold_after_fault(what, 200);
        clear_fault(what);
      end else begin
        checked_power_up(what);
      end
      if (pulse_edge < status_released_edge)
        early++;
      random_phase(30, 10, 5);
    end
    if (early < 4)
      fail($sformatf("bench error: only %0d pulses of aon_rst_n fell before isolation was released", early));

    // during a drain the drain goes on and completes, or ends when pwr_req falls in the first cycle after
    for (int i = 0; i < 3; i++) begin
      what = $sformatf("reset_aon_power: aon_rst_n during a drain (%0d)", i);
      mesh.rsp_withhold = 1;
      random_phase(40, 10, 5);
      wait_for(UNTIL_ROOM, 0, 400, what);
      mesh.hold = 1;
      pwr_req = 1;
      if (i == 0) begin
        start_status(what, 32'h0000_000e, 32'h0);
        aon_tick(1);
      end else begin
        tick(60);
        start_status(what, 32'h0000_001e, 32'h0000_0010);
      end
      credits_before = sb.req_credits_total;
      aon_tick(1);
      aon_rst_n = 0;
      aon_tick(2 + i);
      aon_rst_n = 1;
      if (i == 0) begin
        tick(40);
        credits_before = sb.req_credits_total;
      end
      if (i == 2) begin
        pwr_req = 0;
        ack_low_what = what;
        ack_low_watch = 1;
        status_mask = 32'h0000_000e;
        status_expect = 32'h0;
      end
      tick(40);
      stop_status();
      mesh.rsp_withhold = 0;
      if (i == 2) begin
        mesh.hold = 0;
        wait_for(UNTIL_CREDITS, 0, 600, what);
        ahb_access(0, 12'h00c, '0, AHB_OKAY, '0, what);
        if (ahb_data[4:1] !== 4'b0000)
          fail($sformatf("%s: STATUS %h after the power-down was withdrawn", what, ahb_data));
        ack_low_watch = 0;
      end else begin
        wait_for(UNTIL_ACK_HIGH, 0, 3000, what);
        if (sb.req_credits_total != credits_before)
          fail($sformatf("%s: request credits returned while draining", what));
        tick(20);
        start_status(what, '0, '0);
        aon_tick(1);
        pwr_req = 0;
        note_release_bound();
        checked_power_up(what);
      end
      random_phase(40, 10, 5);
      drain(4000);
    end

    // power-ons with rst_n released first, with pwr_req high and with pwr_good low
    random_phase(40, 10, 5);
    drain(4000);
    power_on(1, 5);
    ahb_access(0, 12'h014, '0, AHB_VALUE, 32'h0, "reset_aon_power: SCRATCH after a power-on");
    random_phase(60, 10, 5);
    drain(4000);

    mesh.hold = 1;
    pwr_req = 1;
    power_on();
    wait_for(UNTIL_ACK_HIGH, 0, 400, "reset_aon_power: power-on with pwr_req high");
    tick(40);
    ahb_access(0, 12'h00c, '0, AHB_VALUE, 32'h0000_000e, "reset_aon_power: STATUS after a power-on with pwr_req high");
    if (first_credit_edge != 0)
      fail("reset_aon_power: request credit returned after a power-on with pwr_req high");
    start_status("reset_aon_power: power-up after a power-on", '0, '0);
    aon_tick(1);
    pwr_req = 0;
    note_release_bound();
    checked_power_up("reset_aon_power: power-up after a power-on with pwr_req high");
    random_phase(40, 10, 5);
    drain(4000);

    mesh.hold = 1;
    pwr_good = 0;
    power_on();
    aon_tick(7);
    if (pwr_ack !== 1'b1)
      fail("reset_aon_power: pwr_ack not 1 within 8 clk_aon cycles of a power-on with pwr_good low");
    ahb_access(0, 12'h00c, '0, AHB_VALUE, 32'h0000_000e, "reset_aon_power: STATUS after a power-on with pwr_good low");
    start_status("reset_aon_power: power-up after a power-on", '0, '0);
    aon_tick(1);
    pwr_good = 1;
    note_release_bound();
    checked_power_up("reset_aon_power: power-up after a power-on with pwr_good low");
    random_phase(60, 10, 5);
    drain(4000);
  endtask

  // response credits raised and lowered under traffic, then a power-down
  task automatic run_credits();
    int id, owed, answered, start, round, after;
    int seqs[8];
    bit done;
    random_fabric();
    fabric.error_pct = 0;
    mesh.rsp_delay_min = 20;
    mesh.rsp_delay_max = 32;
    done = 0;
    fork
      while (!done)
        random_phase(20, 4, 2);
      begin
        start = int'(edge_no);
        while (mesh.rsp_owed < 16) begin
          tick(1);
          if (int'(edge_no) > start + 3000)
            fail("credits: 16 responses never unanswered");
        end

        // raised to 32 and lowered to 4 with responses streaming, until one leaves in the two
        // cycles after the write, where the new value already holds
        after = 0;
        for (round = 0; round < 6 && after == 0; round++) begin
          id = ahb.push(1, 12'h008, 32'd32, 3'd2, 0);
          while (!ahb.finished(id))
            tick(1);
          while (mesh.rsp_owed <= 24) begin
            tick(1);
            if (int'(edge_no) > start + 8000)
              fail("credits: RSP_CREDITS 32 never let more than 24 responses out");
          end
          id = ahb.push(1, 12'h008, 32'd4, 3'd2, 0);
          while (!ahb.finished(id))
            tick(1);
          owed = mesh.rsp_owed;
          after = sb.responses;
          tick(2);
          after = sb.responses - after;
          if (owed <= 4)
            fail($sformatf("bench error: %0d responses unanswered as RSP_CREDITS fell to 4", owed));
          while (mesh.rsp_owed > 4) begin
            tick(1);
            if (int'(edge_no) > start + 9000)
              fail("credits: unanswered responses never fell to 4");
          end
          tick(30);
        end
        if (after == 0)
          fail("bench error: no response left in the cycles after RSP_CREDITS fell to 4");
        done = 1;
      end
    join
    $display("credits: %0d responses unanswered as RSP_CREDITS fell from 32 to 4, after %0d rounds", owed, round);
    power_down("credits: power-down with RSP_CREDITS 4");
    ahb_access(0, 12'h00c, '0, AHB_VALUE, 32'h0000_000e, "credits: STATUS powered down");
    pwr_req = 0;
    wait_for(UNTIL_ACK_LOW, 0, 600, "credits: power-up");
    mesh.hold = 0;
    wait_for(UNTIL_CREDITS, 0, 200, "credits: request credits after power-up");
    ahb_access(0, 12'h008, '0, AHB_VALUE, 32'd4, "credits: RSP_CREDITS after a power cycle");

    // the count restarts at 0, so exactly 4 responses go out without a credit
    mesh.rsp_withhold = 1;
    for (int i = 0; i < 8; i++)
      seqs[i] = send(stim.read_request(7'(80 + i), 6'd1, 48'h0040_0000 + 48'(i * 64), 3'd5, 0));
    tick(200);
    answered = 0;
    for (int i = 0; i < 8; i++)
      if (sb.records[seqs[i]].answered)
        answered++;
    if (answered != 4)
      fail($sformatf("credits: %0d responses sent without credits after power-up with RSP_CREDITS 4", answered));
    mesh.rsp_withhold = 0;
    ahb_access(1, 12'h008, 32'd16, AHB_OKAY, '0, "RSP_CREDITS");
    random_phase(100, 10, 5);
    drain(4000);
  endtask

  // Every output but scan_out, whose value outside scan test is the last flip-flop of a chain in
  // a stitched netlist. The names and widths follow the order of the concatenation.
  localparam int PORT_COUNT = 35;
  localparam int PORT_BITS = 752;

  string port_name [PORT_COUNT] = '{
    "mesh_req_credit", "mesh_rsp_valid", "mesh_rsp_opcode", "mesh_rsp_core", "mesh_rsp_txn", "mesh_rsp_status",
    "mesh_rsp_data", "axi_awvalid", "axi_awid", "axi_awaddr", "axi_awlen", "axi_awsize", "axi_awburst",
    "axi_awlock", "axi_awcache", "axi_awprot", "axi_wvalid", "axi_wdata", "axi_wstrb", "axi_wlast", "axi_bready",
    "axi_arvalid", "axi_arid", "axi_araddr", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache",
    "axi_arprot", "axi_rready", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "pwr_ack"};
  int port_width [PORT_COUNT] = '{
    1, 1, 2, 7, 6, 2,
    256, 1, 5, 48, 8, 3, 2,
    1, 4, 3, 1, 256, 32, 1, 1,
    1, 5, 48, 8, 3, 2, 1, 4,
    3, 1, 1, 1, 32, 1};

  function automatic logic [PORT_BITS-1:0] ports_now();
    return {mesh_req_credit, mesh_rsp_valid, mesh_rsp_opcode, mesh_rsp_core, mesh_rsp_txn, mesh_rsp_status,
            mesh_rsp_data, axi_awvalid, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock,
            axi_awcache, axi_awprot, axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready, axi_arvalid, axi_arid,
            axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot, axi_rready,
            ahb_hreadyout, ahb_hresp, ahb_hrdata, pwr_ack};
  endfunction

  function automatic string port_difference(logic [PORT_BITS-1:0] gated, logic [PORT_BITS-1:0] running);
    int low;
    logic [PORT_BITS-1:0] mask;
    logic [PORT_BITS-1:0] one;
    logic [PORT_BITS-1:0] other;
    low = PORT_BITS;
    for (int i = 0; i < PORT_COUNT; i++) begin
      low -= port_width[i];
      mask = ~({PORT_BITS{1'b1}} << port_width[i]);
      one = (gated >> low) & mask;
      other = (running >> low) & mask;
      if (one !== other)
        return $sformatf("%s %0h with GATE_EN 1, %0h with GATE_EN 0", port_name[i], one, other);
    end
    return "no port differs";
  endfunction

  // The outputs of the pass with GATE_EN 0 are recorded, segment after segment, in one queue, and
  // the pass with GATE_EN 1 is compared with them. The segments share the queue because Verilator
  // lost elements of a queue in an array of five queues whose methods were called through a
  // variable index.
  localparam int GATE_SEGMENTS = 5;
  localparam int GATE_OFF = 0;
  localparam int GATE_RECORD = 1;
  localparam int GATE_COMPARE = 2;

  int gate_mode = GATE_OFF;
  int gate_segment = 0;
  int gate_index = 0;
  string gate_what = "";
  logic [PORT_BITS-1:0] gate_record [$];
  int gate_base [GATE_SEGMENTS] = '{0, 0, 0, 0, 0};
  int gate_length [GATE_SEGMENTS] = '{0, 0, 0, 0, 0};

  always @(posedge sample_clk) begin
    logic [PORT_BITS-1:0] recorded;
    if (gate_mode == GATE_RECORD)
      gate_record.push_back(ports_now());
    if (gate_mode == GATE_COMPARE) begin
      if (gate_index < gate_length[gate_segment]) begin
        recorded = gate_record[gate_base[gate_segment] + gate_index];
        if (ports_now() !== recorded)
          fail($sformatf("gate ports: %s: %s", gate_what, port_difference(ports_now(), recorded)));
      end
      gate_index++;
    end
  end

  // A pass lasts 1,250 clk cycles, exactly 147 clk_aon cycles, and each segment starts at a fixed
  // edge of its pass, so every segment meets clk_aon at the same phases in each pass. The models
  // draw their noise from seeds set at each start.
  localparam int GATE_PASS_EDGES = 1250;
  int gate_slot [GATE_SEGMENTS] = '{0, 260, 420, 620, 740};
  string gate_segment_name [GATE_SEGMENTS] = '{"power-on", "power-down", "power-up", "traffic",
                                               "drain ended by pwr_req"};
  int gate_origin = 0;
  int gate_pass = 0;

  task automatic gate_segment_start(int segment, int mode);
    int start;
    start = gate_origin + gate_pass * GATE_PASS_EDGES + gate_slot[segment];
    if (int'(edge_no) > start)
      fail($sformatf("bench error: gate ports: %s starts at edge %0d, after its slot at edge %0d",
                     gate_segment_name[segment], edge_no, start));
    while (int'(edge_no) < start)
      tick(1);
    mesh.rng = 64'h6d65_7368_0000_0001 + 64'(segment);
    fabric.rng = 64'h6661_6272_0000_0001 + 64'(segment);
    ahb.rng = 64'h6168_6221_0000_0001 + 64'(segment);
    gate_segment = segment;
    gate_what = gate_segment_name[segment];
    gate_index = 0;
    if (mode == GATE_RECORD)
      gate_base[segment] = gate_record.size();
    gate_mode = mode;
  endtask

  task automatic gate_segment_end();
    int mode;
    mode = gate_mode;
    gate_mode = GATE_OFF;
    if (mode == GATE_RECORD)
      gate_length[gate_segment] = gate_record.size() - gate_base[gate_segment];
    if (mode == GATE_COMPARE && gate_index != gate_length[gate_segment])
      fail($sformatf("gate ports: %s: %0d edges with GATE_EN 1, %0d with GATE_EN 0", gate_what, gate_index,
                     gate_length[gate_segment]));
  endtask

  // one pass of the scenario, with CTRL.GATE_EN written 0 or left at its reset value 1
  task automatic gate_scenario(bit gate_en, int mode);
    stimulus requests;
    request_t r;
    int id;
    default_fabric();

    // power-on: the core leaves reset, takes its credits and goes idle
    gate_segment_start(0, mode);
    fork
      power_on();
      if (!gate_en) begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        id = ahb.push(1, 12'h004, 32'h0, 3'd2, 0);
        while (!ahb.finished(id))
          tick(1);
      end
    join
    gate_segment_end();

    // power-down of the idle core
    gate_segment_start(1, mode);
    mesh.hold = 1;
    pwr_req = 1;
    wait_for(UNTIL_ACK_HIGH, 0, 400, "gate ports: power-down");
    tick(20);
    gate_segment_end();

    // power-up and the credit ramp
    gate_segment_start(2, mode);
    pwr_req = 0;
    wait_for(UNTIL_ACK_LOW, 0, 400, "gate ports: power-up");
    wait_for(UNTIL_CREDITS, 0, 200, "gate ports: request credits after power-up");
    mesh.hold = 0;
    tick(20);
    gate_segment_end();

    // reads, writes and fences, and the idle core after them
    gate_segment_start(3, mode);
    requests = new(64'h6761_7465_0000_0001);
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: r = requests.write_request(7'(20 + i), 6'd4, 48'h0031_0000 + 48'(i * 64), 3'd5, 1);
        1: r = requests.read_request(7'(20 + i), 6'd5, 48'h0032_0000 + 48'(i * 64), 3'd3, 0);
        2: r = requests.read_request(7'd20, 6'd4, 48'h0032_0000 + 48'(i * 64), 3'd5, 1);
        default: r = requests.fence_request(7'd20, 6'd6);
      endcase
      void'(send(r, i % 3));
    end
    wait_for(UNTIL_DRAINED, 0, 400, "gate ports: traffic");
    tick(20);
    gate_segment_end();

    // Requests complete only after the drain has begun, so their credits fall due under the drain,
    // which then waits for the withheld response credits with the core idle.
    gate_segment_start(4, mode);
    fabric.read_latency_min = 80;
    fabric.read_latency_max = 80;
    fabric.write_latency_min = 80;
    fabric.write_latency_max = 80;
    mesh.rsp_withhold = 1;
    for (int i = 0; i < 6; i++) begin
      if (i % 2 == 0)
        r = requests.write_request(7'(40 + i), 6'd7, 48'h0033_0000 + 48'(i * 64), 3'd5, 0);
      else
        r = requests.read_request(7'(40 + i), 6'd7, 48'h0034_0000 + 48'(i * 64), 3'd5, 0);
      void'(send(r));
    end
    wait_for(UNTIL_ROOM, 0, 100, "gate ports: requests before the drain");
    mesh.hold = 1;
    pwr_req = 1;
    wait_for(UNTIL_ALL_ANSWERED, 0, 400, "gate ports: responses in the drain");
    tick(40);
    if (pwr_ack !== 1'b0)
      fail("gate ports: pwr_ack rose with response credits withheld");
    if (mesh.credits != WINDOW - 6)
      fail($sformatf("bench error: gate ports: %0d request credits held in the drain, expected W - 6", mesh.credits));
    pwr_req = 0;
    wait_for(UNTIL_CREDITS, 0, 200, "gate ports: request credits after the drain");
    aon_tick(10);
    mesh.rsp_withhold = 0;
    mesh.hold = 0;
    wait_for(UNTIL_DRAINED, 0, 400, "gate ports: response credits after the drain");
    tick(20);
    gate_segment_end();
    default_fabric();
  endtask

  // the ports with GATE_EN 0 and 1 through power-on, power-down, power-up, traffic and a drain
  // ended by pwr_req. The first pass only sets the datapath registers and the fabric's memory that
  // the others start from.
  task automatic run_gate_ports();
    pwr_req = 0;
    pwr_good = 1;
    tick(1);
    gate_origin = int'(edge_no) + 10;
    gate_pass = 0;
    gate_scenario(1, GATE_OFF);
    gate_pass = 1;
    gate_record.delete();
    gate_scenario(0, GATE_RECORD);
    gate_pass = 2;
    gate_scenario(1, GATE_COMPARE);
    gate_record.delete();
  endtask

  // Device order across peripheral regions
  localparam logic [47:0] INNER = 48'h0000_1234_0000;
  localparam logic [47:0] OUTER = 48'h0000_1200_0000;
  localparam logic [47:0] OTHER = 48'h0000_77f0_0000;
  localparam logic [47:0] OTHER_ALIAS = 48'h0000_7700_0000;
  localparam logic [47:0] NOWHERE = 48'h0000_7701_0000;
  localparam logic [47:0] DISABLED = 48'h0000_9900_0000;

  function automatic request_t region_request(bit write, logic [47:0] base, int n);
    logic [47:0] addr;
    addr = base + 48'(n * 64);
    if (write)
      return stim.write_request(7'd52, 6'd3, addr, 3'd5, 1);
    return stim.read_request(7'd52, 6'd3, addr, 3'd5, 1);
  endfunction

  int pair_count = 0;

  // the younger of two Device requests of one stream goes out with the older still unanswered, or waits for it
  task automatic region_pair(bit write, logic [47:0] first, logic [47:0] second, bit back_to_back, string what);
    int a, b;
    logic [4:0] q;
    q = queue_of(7'd52, 6'd3);
    if (write)
      fabric.b_release[q] = NEVER;
    else
      fabric.r_release[q] = NEVER;
    a = send(region_request(write, first, pair_count));
    b = send(region_request(write, second, pair_count + 1));
    pair_count += 2;
    if (back_to_back) begin
      wait_for(UNTIL_ISSUED, b, 60, what);
      if (sb.records[a].done)
        fail($sformatf("%s: older request completed with its response held", what));
    end else begin
      wait_for(UNTIL_ISSUED, a, 60, what);
      tick(40);
      expect_waiting(b, what);
    end
    fabric.b_release[q] = 0;
    fabric.r_release[q] = 0;
    drain(1000);
  endtask

  task automatic region_pairs(bit regions_on, string what);
    logic [47:0] bases[6];
    bases[0] = INNER;
    bases[1] = OUTER;
    bases[2] = OTHER;
    bases[3] = OTHER_ALIAS;
    bases[4] = NOWHERE;
    bases[5] = DISABLED;
    for (int w = 0; w < 2; w++) begin
      region_pair(w == 1, INNER, INNER + 48'h1000, regions_on, {what, ", one region"});
      region_pair(w == 1, OTHER, OTHER_ALIAS, regions_on, {what, ", one region under its mask"});
      region_pair(w == 1, INNER, OUTER, 0, {what, ", the lower region inside the higher"});
      region_pair(w == 1, OUTER, INNER, 0, {what, ", the higher region around the lower"});
      region_pair(w == 1, INNER, OTHER, 0, {what, ", two regions"});
      region_pair(w == 1, OTHER, INNER, 0, {what, ", two regions"});
      region_pair(w == 1, NOWHERE, NOWHERE + 48'h1000, 0, {what, ", no region"});
      region_pair(w == 1, OTHER, NOWHERE, 0, {what, ", a region and none"});
      region_pair(w == 1, DISABLED, DISABLED + 48'h1000, 0, {what, ", a region not enabled"});
    end

    // one stream's writes and reads spread over the regions, with the fabric reordering across them
    for (int i = 0; i < 48; i++) begin
      request_t r;
      r = region_request(stim.chance(50), bases[stim.range(0, 5)], pair_count + i);
      void'(send(r, stim.chance(60) ? 0 : stim.range(1, 3)));
    end
    pair_count += 48;
    drain(3000);
  endtask

  task automatic run_regions();
    int offered_early, first;
    random_fabric();
    fabric.error_pct = 0;

    // the fabric's peripherals, which it reorders across, are P over OUTER and INNER, Q over OTHER,
    // and one over DISABLED. P is slow to accept and to act.
    fabric.region_base[0] = 32'h0000_1200;
    fabric.region_mask[0] = 32'hffff_ff00;
    fabric.region_base[1] = 32'h0000_7700;
    fabric.region_mask[1] = 32'hffff_ff0f;
    fabric.region_base[2] = 32'h0000_9900;
    fabric.region_mask[2] = 32'hffff_ff00;
    fabric.region_enable = 4'b0111;
    fabric.reorder = 1;
    fabric.slow_region = 0;
    fabric.slow_ready_pct = 40;
    fabric.slow_delay_min = 10;
    fabric.slow_delay_max = 50;

    // after reset no region is enabled, so every pair of one stream waits for completion
    region_pairs(0, "regions: after reset");

    // region 0 lies inside region 2, region 1 masks address bits [23:20], region 3 is not enabled
    set_region(0, 32'h0000_1234, 32'hffff_ffff);
    set_region(1, 32'h0000_7700, 32'hffff_ff0f);
    set_region(2, 32'h0000_1200, 32'hffff_ff00);
    set_region(3, 32'h0000_9900, 32'hffff_ff00);
    enable_regions(4'b0111);
    ahb_access(0, 12'h018, '0, AHB_VALUE, 32'h7, "REGION_EN");
    ahb_access(0, 12'h02c, '0, AHB_VALUE, 32'hffff_ff0f, "REGION_MASK_1");
    region_pairs(1, "regions: with the map");

    // random traffic of several cores over the regions
    region_lines();
    fabric.region_base[0] = 32'h1200_0000;
    fabric.region_mask[0] = 32'hff00_0000;
    fabric.region_base[1] = 32'h3400_0000;
    fabric.region_mask[1] = 32'hff00_0000;
    fabric.region_enable = 4'b0011;
    fabric.slow_region = 1;
    first = mesh.captured;
    random_phase(300, 8, 3);
    drain(4000);
    offered_early = 0;
    for (int s = first; s < sb.captured; s++)
      for (int a = s - 1; a >= first && a > s - 40; a--)
        if (sb.records[a].request.core == sb.records[s].request.core &&
            sb.records[a].request.txn == sb.records[s].request.txn && sb.same_region_pair(a, s) &&
            sb.records[s].offered && sb.records[a].done && sb.records[s].offer_edge <= sb.records[a].done_edge)
          offered_early++;
    if (offered_early == 0)
      fail("regions: no Device request went out before the older one of its region completed");

    // with the map cleared, pairs in one region wait for completion again
    enable_regions(4'b0000);
    region_pair(1, INNER, INNER + 48'h1000, 0, "regions: map cleared");
    region_pair(0, OTHER, OTHER_ALIAS, 0, "regions: map cleared");
  endtask

  // requests keep coming from the mesh stop while traffic_on is set
  bit traffic_on = 0;

  always begin
    wait (traffic_on);
    while (traffic_on) begin
      if (mesh.pending.size() < 4)
        void'(send(stim.random_request(8, 4), stim.chance(70) ? 0 : stim.range(1, 3)));
      tick(1);
    end
  end

  // 3 clk cycles after a fall that the clk side must see, the clamps are due. For 2 clk_aon cycles
  // after any fall and a clk cycle to see it, pwr_ack may still fall once at the end of a power-up.
  bit clamp_timer = 0;
  real clamp_delay;
  bit ack_timer = 0;

  always begin
    wait (clamp_timer);
    clamp_timer = 0;
    #(clamp_delay);
    if (sb.fault_watch)
      sb.clamp_due = 1;
  end

  always begin
    wait (ack_timer);
    ack_timer = 0;
    #(20.0 + 2.0 * period_ns);
    sb.ack_fall_allowed = 0;
  end

  real ack_rise_ns = 0.0;
  real fall_ns = 0.0;

  always @(posedge pwr_ack)
    ack_rise_ns = $realtime;

  // FAULT is cleared, and the power-up may begin
  task automatic release_block();
    sb.fault_expect = 0;
    sb.release_fault();
    status_held_watch = 0;
  endtask

  // pwr_good falls now, for good when lasting is set
  task automatic drop_supply(bit lasting);
    sb.fault_watch = 1;
    sb.clamp_due = 0;
    sb.closed = 0;
    sb.ack_after_close = 0;
    sb.ack_fall_allowed = 1;
    sb.fault_expect = 2;
    if (lasting) begin
      clamp_delay = 3.0 * period_ns + 0.002;
      clamp_timer = 1;
      status_held_watch = 1;
    end
    ack_timer = 1;
    pwr_good = 0;
    fall_ns = $realtime;
  endtask

  // the clamps closed, pwr_ack high 8 clk_aon cycles after the fall, and STATUS with FAULT set and
  // the fields of the switched region at 0
  task automatic expect_fault(string what);
    real left;
    left = fall_ns + 80.1 - $realtime;
    if (left > 0.0)
      #(left);
    if (!sb.closed)
      fail($sformatf("%s: switched-region outputs not clamped after a supply fault", what));
    if (pwr_ack !== 1'b1)
      fail($sformatf("%s: pwr_ack not 1 within 8 clk_aon cycles of a supply fault", what));
    tick(4);
    ahb_access(0, 12'h00c, '0, AHB_VALUE, 32'h0000_002e, {what, ", STATUS after a supply fault"});
    sb.fault_expect = 1;
  endtask

  // held off with the supply good and no power-down requested: no output moves
  task automatic hold_after_fault(string what, int cycles);
    pwr_good = 1;
    pwr_req = 0;
    start_status({what, ", held off"}, 32'hffff_ffff, 32'h0000_002e);
    output_what = {what, ", held off"};
    outputs_held = outputs_now();
    output_watch = 1;
    tick(cycles);
    output_watch = 0;
    stop_status();
  endtask

  // R and B that the fabric owed before the fault, offered to the clamped block
  task automatic offer_owed(string what);
    for (int i = 0; i < QUEUES; i++) begin
      fabric.r_release[i] = 0;
      fabric.b_release[i] = 0;
    end
    tick(6);
    if (axi_rvalid !== 1'b1 || axi_bvalid !== 1'b1)
      fail($sformatf("bench error: %s: R and B not offered while held off", what));
  endtask

  // The AXI path and the mesh stop's side are reset, then FAULT is cleared by a write, and an AHB
  // read follows in each of the two cycles after it. The first still reads FAULT at 1.
  task automatic write_clear(string what, logic [31:0] expect_after);
    int id_clear, id_first, id_second;
    fabric.clear();
    default_fabric();
    mesh.reset_side();
    tick(2);
    sb.fault_expect = 2;
    id_clear = ahb.push(1, 12'h00c, 32'h0000_0020, 3'd2, 0);
    id_first = ahb.push(0, 12'h00c, '0, 3'd2, 0);
    id_second = ahb.push(0, 12'h00c, '0, 3'd2, 0);
    wait_for(UNTIL_AHB, id_second, 100, what);
    if (ahb.error_seen[id_clear] || ahb.error_seen[id_first] || ahb.error_seen[id_second])
      fail($sformatf("%s: ERROR response to the FAULT clear or the reads after it", what));
    if (ahb.done_edge[id_first] != ahb.done_edge[id_clear] + 1 || ahb.done_edge[id_second] != ahb.done_edge[id_first] + 1)
      fail($sformatf("%s: AHB transfers after the FAULT clear not served at once", what));
    if (ahb.read_data[id_first] !== (expect_after | 32'h0000_0020))
      fail($sformatf("%s: STATUS %h in the first cycle after the FAULT clear, expected %h", what,
                     ahb.read_data[id_first], expect_after | 32'h0000_0020));
    if (ahb.read_data[id_second] !== expect_after)
      fail($sformatf("%s: STATUS %h after the FAULT clear, expected %h", what, ahb.read_data[id_second], expect_after));
    release_block();
  endtask

  // the flit that waits first in the mesh stop goes out in the cycle after the first request credit
  int first_flit;

  task automatic queue_first_flit();
    first_credit_edge = 0;
    mesh.hold = 0;
    if (mesh.pending.size() == 0)
      void'(send(stim.read_request(7'd33, 6'd9, 48'h0070_0000 + 48'(mesh.captured * 64), 3'd5, 1)));
    first_flit = mesh.captured;
  endtask

  task automatic check_first_flit(string what);
    wait_for(UNTIL_ANSWERED, first_flit, 400, what);
    if (first_credit_edge == 0 || sb.records[first_flit].capture_edge != first_credit_edge + 1)
      fail($sformatf("%s: first flit captured at edge %0d, the first request credit came at edge %0d", what,
                     sb.records[first_flit].capture_edge, first_credit_edge));
  endtask

  // the clear after a fault, and the power-up that follows it
  task automatic clear_fault(string what);
    queue_first_flit();
    write_clear(what, 32'h0000_000e);
    note_release_bound();
    start_status({what, ", power-up after the clear"}, 32'h0000_0020, 32'h0);
    checked_power_up(what);
    check_first_flit(what);
  endtask

  // Random traffic, with two reads whose R and two writes whose B the fabric holds, and then an AW
  // without its W (w_alone 0) or a W without its AW (w_alone 1).
  task automatic owed_traffic(bit w_alone, string what);
    random_fabric();
    fabric.error_pct = 0;
    fabric.aw_ready_pct = 100;
    fabric.w_ready_pct = 100;
    traffic_on = 1;
    wait_for(UNTIL_LIVE, 8, 2000, what);
    for (int k = 0; k < 2; k++) begin
      fabric.r_release[queue_of(7'(36 + k), 6'd1)] = NEVER;
      fabric.b_release[queue_of(7'(38 + k), 6'd1)] = NEVER;
      void'(send(stim.read_request(7'(36 + k), 6'd1, 48'h0071_0000 + 48'(k * 64), 3'd5, 0)));
      void'(send(stim.write_request(7'(38 + k), 6'd1, 48'h0072_0000 + 48'(k * 64), 3'd5, 0)));
    end
    wait_for(UNTIL_HELD, 0, 400, what);
    if (w_alone)
      fabric.aw_ready_pct = 0;
    else
      fabric.w_ready_pct = 0;
    for (int k = 0; k < 3; k++)
      void'(send(stim.write_request(7'(40 + k), 6'd2, 48'h0073_0000 + 48'(k * 64), 3'd5, 1)));
    wait_for(UNTIL_HALF_WRITE, int'(w_alone), 400, what);
    tick(stim.range(0, 4));
  endtask

  // a supply fault in each state of the power controller in which the block is up
  task automatic run_fault_states();
    string what;
    int seqs[24];
    int answered;
    random_fabric();
    ahb_access(1, 12'h014, 32'h7ea7_0001, AHB_OKAY, '0, "SCRATCH");

    // RUN, with R and B owed, and an AW without its W or a W without its AW
    for (int i = 0; i < 2; i++) begin
      what = $sformatf("fault_states: supply fault in RUN, %s", i == 0 ? "AW without W" : "W without AW");
      owed_traffic(i == 1, what);
      if (i == 0) begin
        mesh.rsp_withhold = 1;
        wait_for(UNTIL_OWED_ABOVE, 4, 400, what);
      end
      drop_supply(1);
      traffic_on = 0;
      expect_fault(what);
      offer_owed(what);
      hold_after_fault(what, 300);
      ahb_access(0, 12'h014, '0, AHB_VALUE, 32'h7ea7_0001, {what, ", SCRATCH"});
      clear_fault(what);

      // responses unanswered at the fault are forgotten, so exactly RSP_CREDITS go out without a credit
      if (i == 0) begin
        mesh.rsp_withhold = 1;
        for (int k = 0; k < 24; k++)
          seqs[k] = send(stim.read_request(7'(40 + k), 6'd3, 48'h0074_0000 + 48'(k * 64), 3'd5, 0));
        tick(200);
        answered = 0;
        for (int k = 0; k < 24; k++)
          if (sb.records[seqs[k]].answered)
            answered++;
        if (answered != 16)
          fail($sformatf("%s: %0d responses sent without credits after the FAULT clear, expected 16", what, answered));
        mesh.rsp_withhold = 0;
      end
      random_phase(60, 10, 5);
      drain(4000);
    end

    // DRAIN, with the drain held by the owed R and B; the block stays off after pwr_req falls
    what = "fault_states: supply fault in DRAIN";
    owed_traffic(0, what);
    traffic_on = 0;
    mesh.hold = 1;
    pwr_req = 1;
    tick(40);
    ahb_access(0, 12'h00c, '0, AHB_OKAY, '0, what);
    if (ahb_data[4] !== 1'b1 || ahb_data[1] !== 1'b0 || pwr_ack !== 1'b0 || fabric.aw_wait.size() == 0)
      fail($sformatf("bench error: %s: STATUS %h, pwr_ack %b, no drain held by the fabric", what, ahb_data, pwr_ack));
    drop_supply(1);
    expect_fault(what);
    offer_owed(what);
    pwr_good = 1;
    tick(100);
    hold_after_fault(what, 300);
    clear_fault(what);
    random_phase(60, 10, 5);
    drain(4000);

    // ISOLATE, as soon as STATUS shows isolation in a power-down with pwr_ack still 0
    what = "fault_states: supply fault in ISOLATE";
    random_phase(40, 10, 5);
    wait_for(UNTIL_ROOM, 0, 1000, what);
    mesh.hold = 1;
    start_status(what, '0, '0);
    pwr_req = 1;
    wait_for(UNTIL_ISOLATING, 0, 2000, what);
    drop_supply(1);
    stop_status();
    expect_fault(what);
    tick(100);
    hold_after_fault(what, 300);
    clear_fault(what);
    random_phase(60, 10, 5);
    drain(4000);

    // RELEASE, early with the core still held in reset, and late with isolation released before
    // pwr_ack falls. In the last the fall comes 1 ns after a clk_aon edge, so that the controller
    // still ends the power-up at the next edge and pwr_ack falls once before the fault raises it.
    for (int i = 0; i < 4; i++) begin
      what = $sformatf("fault_states: supply fault %s in RELEASE (%0d)", i < 2 ? "early" : "late", i);
      random_phase(30, 10, 5);
      power_down(what);
      start_status(what, '0, '0);
      aon_tick(1);
      pwr_req = 0;
      if (i < 2) begin
        aon_tick(4);
        #(real'(stim.range(0, 8000)) / 1000.0);
        if (status_last[2] !== 1'b1)
          fail($sformatf("bench error: %s: STATUS %h, the core reset already ended", what, status_last));
      end else begin
        wait_for(UNTIL_RELEASING, 0, 400, what);
        if (i == 3)
          aon_tick(1);
        if (pwr_ack !== 1'b1)
          fail($sformatf("bench error: %s: the power-up ended before the fall", what));
      end
      drop_supply(1);
      if (i < 2)
        tick(30);
      stop_status();
      if (i == 3)
        early_clears(what, 10, 0, 0);
      expect_fault(what);
      hold_after_fault(what, 200);
      clear_fault(what);
    end
    random_phase(60, 10, 5);
    drain(4000);
  endtask

  // A FAULT clear and two STATUS reads in turn from the fall, until pwr_ack rises or for the given
  // cycles; the second read shows the cycle after the clear. Before the power controller holds the
  // block off a clear does nothing, so FAULT never reads 0 after it has read 1, unless may_clear
  // allows the hold to begin meanwhile, and then it stays 0 once cleared. ISO and CORE_RESET stay 1
  // from the second read that shows ISO. A clear ends its data phase before the synchronized pwr_ack
  // can be high.
  task automatic early_clears(string what, int cycles, bit may_clear, bit until_ack);
    int ids[$];
    int isolated;
    bit was_set;
    bit cleared;
    logic [31:0] value;
    ids.delete();
    isolated = 0;
    was_set = 0;
    cleared = 0;
    tick(4);
    for (int n = 0; n < cycles && !(until_ack && ack_rise_ns > fall_ns); n += 3) begin
      void'(ahb.push(1, 12'h00c, 32'h0000_0020, 3'd2, 0));
      ids.push_back(ahb.push(0, 12'h00c, '0, 3'd2, 0));
      ids.push_back(ahb.push(0, 12'h00c, '0, 3'd2, 0));
      tick(3);
    end
    wait_for(UNTIL_AHB, ids[ids.size() - 1], 100, what);
    foreach (ids[k]) begin
      value = ahb.read_data[ids[k]];
      if (isolated >= 2 && value[2:1] !== 2'b11)
        fail($sformatf("%s: STATUS %h, isolation or the core reset ended after a supply fault", what, value));
      isolated = value[1] === 1'b1 ? isolated + 1 : 0;
      if (value[5] === 1'b1 && cleared)
        fail($sformatf("%s: STATUS %h, FAULT set again after a clear", what, value));
      if (value[5] === 1'b0 && was_set && !may_clear)
        fail($sformatf("%s: STATUS %h, FAULT cleared before the block was held off", what, value));
      if (value[5] === 1'b0 && was_set)
        cleared = 1;
      if (value[5] === 1'b1)
        was_set = 1;
    end
    if (!may_clear && value[5] !== 1'b1)
      fail($sformatf("%s: STATUS %h after the clears, expected FAULT at 1", what, value));
  endtask

  // clock edges of clk and clk_aon inside a pulse, with a margin at both ends
  function automatic bit covers_edge(real first, real period, real from, real to);
    real k;
    real at;
    k = $ceil((from + 0.02 - first) / period);
    at = first + k * period;
    return at < to - 0.02;
  endfunction

  // the start of a pulse of the given width that covers a clk_aon edge and no clk edge
  function automatic real aon_only_start(real width);
    real at;
    at = 3.217 + 10.0 * $ceil(($realtime + 2.0 - 3.217) / 10.0);
    for (int n = 0; n < 4; n++) begin
      if (!covers_edge(1.0, period_ns, at - width / 2.0, at + width / 2.0))
        return at - width / 2.0;
      at += 10.0;
    end
    return -1.0;
  endfunction

  // Low pulses of pwr_good in mid-traffic, from shorter than a clk cycle to longer than a clk_aon
  // cycle. Either the whole fault sequence follows (pwr_ack high, FAULT set, the block clamped until
  // the clear) or nothing at all does. A pulse over a clk or clk_aon edge must be seen.
  task automatic run_fault_pulses();
    int faults, unseen, clk_only, aon_only;
    real width, start, wait_ns;
    bit seen_clk, seen_aon;
    string what;
    random_fabric();
    fabric.error_pct = 0;
    faults = 0;
    unseen = 0;
    clk_only = 0;
    aon_only = 0;
    for (int i = 0; i < 24; i++) begin
      case (i % 6)
        0, 1: width = real'(stim.range(50, 1100)) / 1000.0;
        2: width = real'(stim.range(200, 500)) / 1000.0;
        3: width = real'(stim.range(50, 600)) / 1000.0;
        4: width = real'(stim.range(1200, 9900)) / 1000.0;
        default: width = real'(stim.range(10100, 15000)) / 1000.0;
      endcase
      what = $sformatf("fault_pulses: pulse %0d of %0.3f ns", i, width);
      traffic_on = 1;
      wait_for(UNTIL_LIVE, 6, 2000, what);
      tick(stim.range(0, 20));

      // pulses of kind 2 cover a clk_aon edge and no clk edge
      start = $realtime + real'(stim.range(0, 9999)) / 1000.0;
      if (i % 6 == 2)
        start = aon_only_start(width);
      if (start < $realtime)
        fail($sformatf("bench error: %s: no clk_aon edge away from clk edges", what));
      #(start - $realtime);
      seen_clk = covers_edge(1.0, period_ns, start, start + width);
      seen_aon = covers_edge(3.217, 10.0, start, start + width);
      drop_supply(width > period_ns + 0.01);
      #(width);
      pwr_good = 1;
      if (seen_clk || seen_aon)
        early_clears(what, 120, 0, 1);

      // the outcome, from the ports alone
      wait_ns = fall_ns + 90.0 - $realtime;
      if (wait_ns < 50.0)
        wait_ns = 50.0;
      #(wait_ns);
      tick(1);
      if (pwr_ack === 1'b1) begin
        faults++;
        if (seen_clk && !seen_aon)
          clk_only++;
        if (seen_aon && !seen_clk)
          aon_only++;
        traffic_on = 0;
        expect_fault(what);
        hold_after_fault(what, 60);
        clear_fault(what);
      end else begin
        if (sb.closed)
          fail($sformatf("%s: the clamps closed and opened again without a fault", what));
        if (seen_clk || seen_aon)
          fail($sformatf("%s: a pulse over a %s edge left the block running", what, seen_clk ? "clk" : "clk_aon"));
        sb.fault_watch = 0;
        sb.fault_expect = 0;
        unseen++;
        ahb_access(0, 12'h00c, '0, AHB_OKAY, '0, what);
        if (ahb_data[5:1] !== 5'b00000)
          fail($sformatf("%s: STATUS %h after a pulse that left the block running", what, ahb_data));
      end
    end
    traffic_on = 0;
    drain(4000);

    // pulses longer than a clk cycle late in a power-up, while pwr_ack is high and the power
    // controller does not yet hold the block off, so that the clears after them do nothing
    for (int i = 0; i < 3; i++) begin
      what = $sformatf("fault_pulses: pulse late in a power-up (%0d)", i);
      random_phase(30, 10, 5);
      power_down(what);
      start_status(what, '0, '0);
      aon_tick(1);
      pwr_req = 0;
      wait_for(UNTIL_RELEASING, 0, 400, what);
      stop_status();
      if (pwr_ack !== 1'b1)
        fail($sformatf("bench error: %s: the power-up ended before the pulse", what));
      width = real'(stim.range(1300, 4000)) / 1000.0;
      drop_supply(1);
      #(width);
      pwr_good = 1;
      early_clears(what, 9, 0, 0);
      faults++;
      expect_fault(what);
      hold_after_fault(what, 60);
      clear_fault(what);
    end
    random_phase(40, 10, 5);
    drain(4000);
    $display("fault_pulses: %0d pulses gave a fault (%0d over a clk edge alone, %0d over a clk_aon edge alone), %0d left the block running",
             faults, clk_only, aon_only, unseen);
    if (clk_only == 0 || aon_only == 0 || unseen == 0)
      fail("bench error: fault_pulses needs faults seen by each side alone and pulses that neither sees");
  endtask

  // the block stays off after a fault until FAULT is cleared, and clears that find nothing to clear
  task automatic run_fault_hold();
    int id_read, rise;
    string what;
    random_fabric();
    fabric.error_pct = 0;

    // a clear with no fault changes nothing
    what = "fault_hold: FAULT clear while running";
    traffic_on = 1;
    wait_for(UNTIL_LIVE, 8, 2000, what);
    run_what = what;
    run_watch = 1;
    ahb_access(1, 12'h00c, 32'hffff_ffff, AHB_OKAY, '0, what);
    ahb_access(1, 12'h00c, 32'h0000_0020, AHB_OKAY, '0, what);
    tick(40);
    run_watch = 0;

    // clears before the controller holds the block off do nothing
    what = "fault_hold: FAULT clear before pwr_ack";
    drop_supply(1);
    traffic_on = 0;
    early_clears(what, 200, 0, 1);
    if (ack_rise_ns < fall_ns)
      fail($sformatf("bench error: %s: pwr_ack not high after the clears", what));
    expect_fault(what);

    // held off for long, through a power-down request, a pulse of pwr_good and aon_rst_n
    what = "fault_hold: held off after a fault";
    pwr_good = 1;
    pwr_req = 0;
    start_status(what, 32'hffff_ffff, 32'h0000_002e);
    output_what = what;
    outputs_held = outputs_now();
    output_watch = 1;
    tick(600);
    pwr_req = 1;
    tick(300);
    pwr_req = 0;
    tick(300);
    pwr_good = 0;
    tick(20);
    pwr_good = 1;
    tick(300);
    aon_tick(1);
    aon_rst_n = 0;
    aon_tick(3);
    aon_rst_n = 1;
    tick(600);
    output_watch = 0;
    stop_status();
    ahb_access(1, 12'h00c, 32'hffff_ffdf, AHB_OKAY, '0, {what, ", STATUS write with bit 5 at 0"});
    ahb_access(0, 12'h00c, '0, AHB_VALUE, 32'h0000_002e, {what, ", STATUS after a write with bit 5 at 0"});

    // a clear with pwr_good low clears FAULT, and the power-up waits for the supply
    what = "fault_hold: FAULT cleared with pwr_good low";
    pwr_good = 0;
    tick(30);
    write_clear(what, 32'h0000_000e);
    start_status(what, 32'hffff_ffff, 32'h0000_000e);
    output_what = what;
    outputs_held = outputs_now();
    output_watch = 1;
    tick(200);
    output_watch = 0;
    stop_status();
    queue_first_flit();
    start_status({what, ", power-up"}, 32'h0000_0020, 32'h0);
    aon_tick(1);
    pwr_good = 1;
    note_release_bound();
    checked_power_up(what);
    check_first_flit(what);
    random_phase(60, 10, 5);
    drain(4000);

    // clears repeated from a fall early in a power-up, where pwr_ack is already high: FAULT clears
    // once the controller holds the block off, and the power-up waits for the supply
    what = "fault_hold: FAULT clears from a fall in a power-up";
    power_down(what);
    aon_tick(1);
    pwr_req = 0;
    aon_tick(4);
    drop_supply(1);
    early_clears(what, 160, 1, 0);
    if (ahb.read_data[ahb.issued - 1] !== 32'h0000_000e)
      fail($sformatf("%s: STATUS %h after the clears, expected 0000000e", what, ahb.read_data[ahb.issued - 1]));
    release_block();
    fabric.clear();
    mesh.reset_side();
    queue_first_flit();
    start_status({what, ", power-up"}, 32'h0000_0020, 32'h0);
    aon_tick(1);
    pwr_good = 1;
    note_release_bound();
    checked_power_up(what);
    check_first_flit(what);
    random_phase(60, 10, 5);
    drain(4000);

    // a clear with pwr_req high clears FAULT, and the power-up waits for pwr_req to fall
    what = "fault_hold: FAULT cleared with pwr_req high";
    traffic_on = 1;
    wait_for(UNTIL_LIVE, 8, 2000, what);
    drop_supply(1);
    traffic_on = 0;
    expect_fault(what);
    pwr_req = 1;
    tick(40);
    pwr_good = 1;
    tick(40);
    write_clear(what, 32'h0000_000e);
    output_what = what;
    outputs_held = outputs_now();
    output_watch = 1;
    tick(200);
    output_watch = 0;
    queue_first_flit();
    start_status({what, ", power-up"}, 32'h0000_0020, 32'h0);
    aon_tick(1);
    pwr_req = 0;
    note_release_bound();
    checked_power_up(what);
    check_first_flit(what);
    random_phase(60, 10, 5);
    drain(4000);

    // rst_n clears FAULT too, and the power-up follows it
    what = "fault_hold: FAULT cleared by rst_n";
    ahb_access(1, 12'h014, 32'h7ea7_0002, AHB_OKAY, '0, what);
    traffic_on = 1;
    wait_for(UNTIL_LIVE, 8, 2000, what);
    drop_supply(1);
    traffic_on = 0;
    expect_fault(what);
    hold_after_fault(what, 100);
    rst_n = 0;
    note_release_bound();
    tick(3);
    rise = int'(edge_no) + 1;
    rst_n = 1;
    id_read = ahb.push(0, 12'h00c, '0, 3'd2, rise);
    wait_for(UNTIL_AHB, id_read, 100, what);
    if (ahb.done_edge[id_read] != rise + 1 || ahb.read_data[id_read] !== 32'h0000_000e)
      fail($sformatf("%s: STATUS %h at edge %0d, expected 0000000e in the first cycle after rst_n rose at edge %0d",
                     what, ahb.read_data[id_read], ahb.done_edge[id_read], rise));
    ahb_access(0, 12'h014, '0, AHB_VALUE, 32'h0, {what, ", SCRATCH"});
    queue_first_flit();
    start_status({what, ", power-up"}, 32'h0000_0020, 32'h0);
    checked_power_up(what);
    if (first_credit_edge < rise + 17)
      fail($sformatf("%s: first request credit at edge %0d, rst_n rose at edge %0d", what, first_credit_edge, rise));
    check_first_flit(what);
    random_phase(60, 10, 5);
    drain(4000);

    // a clear while off after a power-down changes nothing
    what = "fault_hold: FAULT clear after a power-down";
    power_down(what);
    ahb_access(1, 12'h00c, 32'h0000_0020, AHB_OKAY, '0, what);
    start_status(what, 32'hffff_ffff, 32'h0000_000e);
    tick(100);
    stop_status();
    if (pwr_ack !== 1'b1)
      fail($sformatf("%s: pwr_ack fell with pwr_req high", what));
    start_status({what, ", power-up"}, 32'h0000_0020, 32'h0);
    aon_tick(1);
    pwr_req = 0;
    note_release_bound();
    checked_power_up(what);
    random_phase(60, 10, 5);
    drain(4000);
  endtask

  // Nothing accepts a transfer while the logic behind it is in reset, and each reset is followed by
  // an access in its first cycle.
  bit reset_watch = 0;

  always @(posedge sample_clk) begin
    if (reset_watch && {axi_rready, axi_bready, mesh_req_credit, axi_arvalid, axi_awvalid, axi_wvalid,
                        mesh_rsp_valid} !== '0)
      fail($sformatf("reset_ports: rready %b, bready %b, request credit %b or a valid high with rst_n low", axi_rready,
                     axi_bready, mesh_req_credit));
  end

  task automatic run_reset_ports();
    int rise, id;
    string what;
    random_fabric();
    fabric.error_pct = 0;

    // rst_n in mid-traffic, with held R released: clamped from the first edge with rst_n low
    what = "reset_ports: rst_n in mid-traffic";
    for (int i = 0; i < QUEUES; i++)
      fabric.r_release[i] = i % 3 == 0 ? NEVER : 0;
    traffic_on = 1;
    wait_for(UNTIL_LIVE, 16, 2000, what);
    traffic_on = 0;
    for (int i = 0; i < QUEUES; i++)
      fabric.r_release[i] = 0;
    tick(1);
    rst_n = 0;
    tick(1);
    reset_watch = 1;
    tick(3);
    first_credit_edge = 0;
    rise = int'(edge_no) + 1;
    rst_n = 1;
    reset_watch = 0;
    id = ahb.push(0, 12'h00c, '0, 3'd2, rise);
    wait_for(UNTIL_AHB, id, 100, what);
    if (ahb.done_edge[id] != rise + 1 || ahb.read_data[id] !== 32'h0000_0006)
      fail($sformatf("%s: STATUS %h at edge %0d, expected 00000006 in the first cycle after rst_n rose at edge %0d",
                     what, ahb.read_data[id], ahb.done_edge[id], rise));
    start_status(what, 32'h0000_0038, 32'h0);
    queue_first_flit();
    wait_for(UNTIL_ANSWERED, first_flit, 400, what);
    stop_status();
    if (first_credit_edge < rise + 17)
      fail($sformatf("%s: first request credit at edge %0d, rst_n rose at edge %0d", what, first_credit_edge, rise));
    check_first_flit(what);
    random_phase(60, 10, 5);
    drain(4000);

    // a fall of pwr_good while rst_n is low is no fault, and the power-up follows the supply
    what = "reset_ports: pwr_good falls while rst_n is low";
    random_phase(40, 10, 5);
    aon_tick(1);
    rst_n = 0;
    aon_tick(3);
    pwr_good = 0;
    fall_ns = $realtime;
    aon_tick(8);
    if (pwr_ack !== 1'b1 || ack_rise_ns < fall_ns)
      fail($sformatf("%s: pwr_ack %b, not raised within 8 clk_aon cycles of the fall", what, pwr_ack));
    rst_n = 1;
    tick(40);
    ahb_access(0, 12'h00c, '0, AHB_VALUE, 32'h0000_000e, {what, ", STATUS"});
    queue_first_flit();
    start_status({what, ", power-up"}, 32'h0000_0020, 32'h0);
    aon_tick(1);
    pwr_good = 1;
    note_release_bound();
    checked_power_up(what);
    check_first_flit(what);
    random_phase(60, 10, 5);
    drain(4000);

    // the core reset of a power-up, with STATUS read in every cycle
    what = "reset_ports: power-up";
    random_phase(40, 10, 5);
    power_down(what);
    queue_first_flit();
    start_status(what, 32'h0000_0020, 32'h0);
    aon_tick(1);
    pwr_req = 0;
    note_release_bound();
    checked_power_up(what);
    check_first_flit(what);
    random_phase(60, 10, 5);
    drain(4000);

    // a supply fault in the first clk_aon cycle after aon_rst_n, and an AHB access in the first clk
    // cycle after it
    what = "reset_ports: supply fault as aon_rst_n rises";
    ahb_access(1, 12'h014, 32'h7ea7_0003, AHB_OKAY, '0, what);
    traffic_on = 1;
    wait_for(UNTIL_LIVE, 12, 2000, what);
    aon_tick(1);
    aon_rst_n = 0;
    aon_tick(3);
    aon_rst_n = 1;
    id = ahb.push(0, 12'h014, '0, 3'd2, 0);
    drop_supply(1);
    traffic_on = 0;
    wait_for(UNTIL_AHB, id, 100, what);
    if (ahb.read_data[id] !== 32'h7ea7_0003)
      fail($sformatf("%s: SCRATCH reads %h", what, ahb.read_data[id]));
    expect_fault(what);
    hold_after_fault(what, 200);
    clear_fault(what);
    random_phase(60, 10, 5);
    drain(4000);
  endtask

endmodule

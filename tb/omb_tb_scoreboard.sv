module omb_tb_scoreboard
  import omb_tb_pkg::*;
(
  input  logic         sample_clk,
  input  logic         rst_n,
  input  int unsigned  edge_no,
  input  logic         pwr_req,
  input  logic         pwr_good,
  input  logic         pwr_ack,

  input  logic         mesh_req_valid,
  input  logic [1:0]   mesh_req_opcode,
  input  logic [6:0]   mesh_req_core,
  input  logic [5:0]   mesh_req_txn,
  input  logic         mesh_req_serialize,
  input  logic [3:0]   mesh_req_cache,
  input  logic [2:0]   mesh_req_prot,
  input  logic [47:0]  mesh_req_addr,
  input  logic [2:0]   mesh_req_size,
  input  logic [31:0]  mesh_req_be,
  input  logic [255:0] mesh_req_data,
  input  logic         mesh_req_credit,

  input  logic         mesh_rsp_valid,
  input  logic [1:0]   mesh_rsp_opcode,
  input  logic [6:0]   mesh_rsp_core,
  input  logic [5:0]   mesh_rsp_txn,
  input  logic [1:0]   mesh_rsp_status,
  input  logic [255:0] mesh_rsp_data,
  input  logic         mesh_rsp_credit,

  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [4:0]   axi_awid,
  input  logic [47:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awlock,
  input  logic [3:0]   axi_awcache,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [4:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [4:0]   axi_arid,
  input  logic [47:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arlock,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  input  logic         ahb_hreadyout,
  input  logic         ahb_hresp,
  input  logic [31:0]  ahb_hrdata
);

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] strb;
    logic last;
  } beat_t;

  record_t records [MAX_REQUESTS];
  int captured;
  int live[$];
  int queue_order[QUEUES][$];
  int read_issue[QUEUES][$];
  int write_issue[QUEUES][$];
  int aw_order[$];
  beat_t w_early[$];

  // requests by the order of their AR or AW handshakes, over the whole run
  int read_by_handshake[$];
  int write_by_handshake[$];

  // AXI offers in progress
  bit ar_busy;
  int ar_seq;
  logic [71:0] ar_payload;
  bit aw_busy;
  int aw_seq;
  logic [71:0] aw_payload;
  bit w_busy;
  beat_t w_payload;

  // credits
  int req_credits_held;
  int rsp_unanswered;
  int req_credits_total;

  // register model
  bit gate_en;
  logic [7:0] rsp_credits;
  logic [7:0] rsp_limit_history [4];
  logic [31:0] scratch;
  logic [3:0] region_enable;
  logic [3:0][31:0] region_base;
  logic [3:0][31:0] region_mask;
  int just_captured;
  int err_count;
  int err_history [16];
  bit ahb_data_phase;
  bit ahb_data_write;
  bit ahb_data_error;
  bit ahb_error_second;
  logic [11:0] ahb_data_addr;
  logic pwr_ack_history [4];

  // reset and power state
  bit armed;
  int reset_edges;
  int since_release;
  int since_power_up;
  bit power_up_started;
  int since_drop;
  bit running;
  logic pwr_ack_last;
  bit isolated_now;

  int history_fill;

  // supply faults, armed by the testbench when pwr_good falls while the block may run. The clamps
  // count as closed at the first sample with axi_rready 0, which never happens while the switched
  // region runs, and from then on every switched output must stay 0 until the testbench releases
  // the block after the FAULT clear. clamp_due is set 3 clk cycles after a fall that lasts.
  bit fault_watch;
  bit clamp_due;
  bit closed;
  bit ack_after_close;
  int lost;

  // pwr_req and pwr_good at the last change of pwr_ack. pwr_ack changes on clk_aon at any phase
  // of clk, and a test that polls it can change pwr_req before the next sample, so the handshake
  // checks accept the inputs of either moment.
  logic req_at_ack;
  logic good_at_ack;

  // A power-up that ends as pwr_good falls lets pwr_ack fall once before the controller sees the
  // fault, in the first 2 clk_aon cycles after the fall.
  bit ack_fall_allowed;

  // STATUS.FAULT expected: 0, 1, or 2 while it may be either
  int fault_expect;

  // measurement
  int ar_handshakes;
  int aw_handshakes;
  int read_responses;
  int responses;
  int max_capture_to_valid;


  initial begin
    captured = 0;
    live.delete();
    for (int i = 0; i < QUEUES; i++) begin
      queue_order[i].delete();
      read_issue[i].delete();
      write_issue[i].delete();
    end
    aw_order.delete();
    w_early.delete();
    read_by_handshake.delete();
    write_by_handshake.delete();
    ar_busy = 0;
    aw_busy = 0;
    w_busy = 0;
    ar_seq = 0;
    aw_seq = 0;
    ar_payload = '0;
    aw_payload = '0;
    w_payload = '0;
    req_credits_held = 0;
    rsp_unanswered = 0;
    req_credits_total = 0;
    gate_en = 1;
    rsp_credits = 8'd16;
    for (int i = 0; i < 4; i++)
      rsp_limit_history[i] = 8'd16;
    scratch = '0;
    region_enable = '0;
    region_base = '0;
    region_mask = '0;
    just_captured = -1;
    err_count = 0;
    for (int i = 0; i < 16; i++)
      err_history[i] = 0;
    ahb_data_phase = 0;
    ahb_data_write = 0;
    ahb_data_error = 0;
    ahb_error_second = 0;
    ahb_data_addr = '0;
    for (int i = 0; i < 4; i++)
      pwr_ack_history[i] = 0;
    armed = 0;
    reset_edges = 0;
    since_release = 0;
    since_power_up = 1000;
    power_up_started = 0;
    since_drop = 0;
    running = 0;
    pwr_ack_last = 0;
    isolated_now = 0;
    ar_handshakes = 0;
    aw_handshakes = 0;
    read_responses = 0;
    responses = 0;
    max_capture_to_valid = 0;
    history_fill = 0;
    fault_watch = 0;
    clamp_due = 0;
    closed = 0;
    ack_after_close = 0;
    lost = 0;
    ack_fall_allowed = 0;
    fault_expect = 0;
  end

  int upcoming;

  function automatic void fail(string message);
    $display("BENCH FAIL edge %0d: %s", upcoming, message);
    $fatal(1, "scoreboard");
  endfunction

  function automatic string describe(int seq);
    return describe_record(seq, records[seq]);
  endfunction

  function automatic void drop_all();
    live.delete();
    for (int i = 0; i < QUEUES; i++) begin
      queue_order[i].delete();
      read_issue[i].delete();
      write_issue[i].delete();
    end
    aw_order.delete();
    w_early.delete();
    ar_busy = 0;
    aw_busy = 0;
    w_busy = 0;
    req_credits_held = 0;
    rsp_unanswered = 0;
  endfunction

  function automatic void remove_live(int seq);
    foreach (live[i])
      if (live[i] == seq) begin
        live.delete(i);
        return;
      end
  endfunction

  // two Device requests of one direction in one region, which rule 1 lets issue back to back
  function automatic bit same_region_pair(int a, int b);
    return records[a].device && records[b].device && records[a].write == records[b].write &&
           records[a].region != 4'h0 && records[a].region == records[b].region;
  endfunction

  // ordering rules 1 to 4, judged at the cycle in which the valid of B rises
  function automatic void check_order(int b, int valid_edge);
    record_t rb;
    int youngest_fence;
    rb = records[b];
    youngest_fence = -1;
    foreach (live[i]) begin
      int a;
      a = live[i];
      if (a >= b || records[a].request.core != rb.request.core)
        continue;
      if (records[a].fence) begin
        if (a > youngest_fence)
          youngest_fence = a;
        continue;
      end
      if (records[a].request.txn == rb.request.txn) begin
        if (same_region_pair(a, b)) begin
          if (!(records[a].issued && records[a].issue_edge < valid_edge))
            fail($sformatf("rule 1: %s offered before older %s of its stream was issued", describe(b), describe(a)));
        end else if (!(records[a].done && records[a].done_edge < valid_edge)) begin
          fail($sformatf("rule 2: %s offered before older %s of its stream completed", describe(b), describe(a)));
        end
      end
      if ((records[a].serialize || rb.serialize) && !(records[a].done && records[a].done_edge < valid_edge))
        fail($sformatf("rule 4: %s offered before older %s of its core completed (serialized)", describe(b), describe(a)));
    end
    if (youngest_fence >= 0) begin
      foreach (live[i]) begin
        int a;
        a = live[i];
        if (a < youngest_fence && records[a].request.core == rb.request.core && !records[a].fence &&
            !(records[a].done && records[a].done_edge < valid_edge))
          fail($sformatf("rule 3: %s offered before %s, older than fence #%0d, completed", describe(b), describe(a), youngest_fence));
      end
    end
  endfunction

  function automatic int attribute(bit write, logic [4:0] id, logic [47:0] addr, logic [2:0] size,
                                   logic [3:0] cache, logic [2:0] prot);
    int best;
    best = -1;
    foreach (live[i]) begin
      int s;
      s = live[i];
      if (records[s].fence || records[s].write != write || records[s].offered)
        continue;
      if (records[s].queue == id && records[s].request.addr == addr && records[s].request.size == size &&
          records[s].request.cache == cache && records[s].request.prot == prot)
        if (best < 0 || s < best)
          best = s;
    end
    return best;
  endfunction

  function automatic void start_offer(int seq, int valid_edge);
    records[seq].offered = 1;
    records[seq].offer_edge = valid_edge;
    if (valid_edge - records[seq].capture_edge > max_capture_to_valid)
      max_capture_to_valid = valid_edge - records[seq].capture_edge;
    check_order(seq, valid_edge);
  endfunction

  function automatic void check_w_beat(int seq, beat_t beat);
    if (beat.strb !== records[seq].request.be)
      fail($sformatf("W strobes %h, expected %h for %s", beat.strb, records[seq].request.be, describe(seq)));
    if (beat.data !== records[seq].request.data)
      fail($sformatf("W data %h, expected %h for %s", beat.data, records[seq].request.data, describe(seq)));
    if (beat.last !== 1'b1)
      fail($sformatf("W last is 0 for %s", describe(seq)));
    records[seq].data_sent = 1;
  endfunction

  function automatic void complete(int seq, logic [1:0] resp, logic [255:0] data);
    records[seq].done = 1;
    records[seq].done_edge = upcoming;
    records[seq].resp = resp;
    records[seq].rdata = data;
    if (resp[1]) begin
      if (err_count < 16'hffff)
        err_count++;
    end
  endfunction

  function automatic void check_response();
    logic [4:0] q;
    int s;
    logic [1:0] expected_opcode;
    q = queue_of(mesh_rsp_core, mesh_rsp_txn);
    if (queue_order[q].size() == 0)
      fail($sformatf("response for core %0d txn %0d with no request waiting", mesh_rsp_core, mesh_rsp_txn));
    s = queue_order[q][0];
    if (records[s].request.core != mesh_rsp_core || records[s].request.txn != mesh_rsp_txn)
      fail($sformatf("response for core %0d txn %0d, but %s is the oldest of queue %0d", mesh_rsp_core,
                     mesh_rsp_txn, describe(s), q));
    expected_opcode = records[s].fence ? 2'd2 : (records[s].write ? 2'd1 : 2'd0);
    if (mesh_rsp_opcode !== expected_opcode)
      fail($sformatf("response opcode %0d, expected %0d for %s", mesh_rsp_opcode, expected_opcode, describe(s)));
    if (records[s].fence) begin
      if (mesh_rsp_status !== 2'b00 || mesh_rsp_data !== '0)
        fail($sformatf("fence response with status %0d or data not 0 for %s", mesh_rsp_status, describe(s)));
      foreach (live[i]) begin
        int a;
        a = live[i];
        if (a < s && records[a].request.core == records[s].request.core && !records[a].fence &&
            !(records[a].done && records[a].done_edge < upcoming))
          fail($sformatf("rule 3: fence %s acknowledged before %s completed", describe(s), describe(a)));
      end
    end else begin
      if (!(records[s].done && records[s].done_edge < upcoming))
        fail($sformatf("response sent before the R or B of %s", describe(s)));
      if (mesh_rsp_status !== records[s].resp)
        fail($sformatf("response status %0d, expected %0d for %s", mesh_rsp_status, records[s].resp, describe(s)));
      if (!records[s].write && mesh_rsp_data !== records[s].rdata)
        fail($sformatf("read data %h, expected %h for %s", mesh_rsp_data, records[s].rdata, describe(s)));
      if (records[s].write && mesh_rsp_data !== '0)
        fail($sformatf("write response data not 0 for %s", describe(s)));
      if (!records[s].write)
        read_responses++;
    end
    records[s].answered = 1;
    records[s].answer_edge = upcoming;
    void'(queue_order[q].pop_front());
    remove_live(s);
    responses++;
  endfunction

  // entries that the bridge must hold, reads and writes not complete and fences still blocked, of the
  // requests captured by the given edge
  function automatic int entries_in_use(int captured_by = 32'h7fff_ffff);
    int oldest_open [128];
    int count;
    for (int c = 0; c < 128; c++)
      oldest_open[c] = MAX_REQUESTS;
    count = 0;
    foreach (live[i]) begin
      int s;
      s = live[i];
      if (!records[s].fence && !records[s].done) begin
        if (records[s].capture_edge <= captured_by)
          count++;
        if (s < oldest_open[records[s].request.core])
          oldest_open[records[s].request.core] = s;
      end
    end
    foreach (live[i]) begin
      int s;
      s = live[i];
      if (records[s].fence && oldest_open[records[s].request.core] < s && records[s].capture_edge <= captured_by)
        count++;
    end
    return count;
  endfunction

  // every output of the switched region, and which of them are not 0
  function automatic string switched_outputs_set();
    string names;
    names = "";
    if (mesh_req_credit !== 1'b0) names = {names, " mesh_req_credit"};
    if (mesh_rsp_valid !== 1'b0) names = {names, " mesh_rsp_valid"};
    if (mesh_rsp_opcode !== '0) names = {names, " mesh_rsp_opcode"};
    if (mesh_rsp_core !== '0) names = {names, " mesh_rsp_core"};
    if (mesh_rsp_txn !== '0) names = {names, " mesh_rsp_txn"};
    if (mesh_rsp_status !== '0) names = {names, " mesh_rsp_status"};
    if (mesh_rsp_data !== '0) names = {names, " mesh_rsp_data"};
    if (axi_awvalid !== 1'b0) names = {names, " axi_awvalid"};
    if (axi_awid !== '0) names = {names, " axi_awid"};
    if (axi_awaddr !== '0) names = {names, " axi_awaddr"};
    if (axi_awlen !== '0) names = {names, " axi_awlen"};
    if (axi_awsize !== '0) names = {names, " axi_awsize"};
    if (axi_awburst !== '0) names = {names, " axi_awburst"};
    if (axi_awlock !== 1'b0) names = {names, " axi_awlock"};
    if (axi_awcache !== '0) names = {names, " axi_awcache"};
    if (axi_awprot !== '0) names = {names, " axi_awprot"};
    if (axi_wvalid !== 1'b0) names = {names, " axi_wvalid"};
    if (axi_wdata !== '0) names = {names, " axi_wdata"};
    if (axi_wstrb !== '0) names = {names, " axi_wstrb"};
    if (axi_wlast !== 1'b0) names = {names, " axi_wlast"};
    if (axi_bready !== 1'b0) names = {names, " axi_bready"};
    if (axi_arvalid !== 1'b0) names = {names, " axi_arvalid"};
    if (axi_arid !== '0) names = {names, " axi_arid"};
    if (axi_araddr !== '0) names = {names, " axi_araddr"};
    if (axi_arlen !== '0) names = {names, " axi_arlen"};
    if (axi_arsize !== '0) names = {names, " axi_arsize"};
    if (axi_arburst !== '0) names = {names, " axi_arburst"};
    if (axi_arlock !== 1'b0) names = {names, " axi_arlock"};
    if (axi_arcache !== '0) names = {names, " axi_arcache"};
    if (axi_arprot !== '0) names = {names, " axi_arprot"};
    if (axi_rready !== 1'b0) names = {names, " axi_rready"};
    return names;
  endfunction

  function automatic bit idle();
    return live.size() == 0 && rsp_unanswered == 0;
  endfunction

  // STATUS is judged against the last cycles, since its fields cross clock domains
  localparam int HISTORY = 64;
  localparam int STATUS_LAG = 12;
  localparam int POWER_LAG = 48;

  typedef struct packed {
    logic quiet;
    logic busy;
    logic draining;
    logic running;
    logic off;
    logic [6:0] entries_low;
    logic [6:0] entries_high;
  } history_t;

  history_t history [HISTORY];

  function automatic void record_history();
    history_t h;
    int low;
    int high;
    // STATUS counts a request from two edges after its capture, but a completion from the edge
    // after it, so the lower bound leaves out the last three captures
    low = entries_in_use(upcoming - 3);
    high = 0;
    foreach (live[i])
      if (records[live[i]].fence || !records[live[i]].done)
        high++;
    h.quiet = live.size() == 0 && req_credits_held == WINDOW;
    h.busy = live.size() != 0;
    h.draining = pwr_req === 1'b1 && pwr_ack === 1'b0 && !idle();
    h.running = running && pwr_req === 1'b0 && pwr_ack === 1'b0 && pwr_good === 1'b1 && !fault_watch;
    h.off = pwr_ack === 1'b1 && (pwr_req === 1'b1 || pwr_good === 1'b0 || ack_after_close);
    h.entries_low = 7'(low);
    h.entries_high = 7'(high);
    history[upcoming % HISTORY] = h;
    history_fill++;
  endfunction

  function automatic void check_status(logic [31:0] value);
    bit all_quiet, all_busy, all_draining, all_running, all_off;
    int low, high;
    if (value[31:15] !== '0 || value[7:6] !== '0)
      fail($sformatf("STATUS %h has bits set that are not defined", value));
    if (fault_expect != 2 && value[5] !== fault_expect[0])
      fail($sformatf("STATUS %h: FAULT is %b, expected %0d", value, value[5], fault_expect));
    if (value[1] === 1'b1 && (value[0] !== 1'b0 || value[4] !== 1'b0 || value[14:8] !== '0))
      fail($sformatf("STATUS %h: IDLE, DRAINING and the entry count must read 0 while ISO is 1", value));
    if (int'(32'(value[14:8])) > WINDOW)
      fail($sformatf("STATUS %h: more entries in use than the window holds", value));
    if (value[3] !== pwr_ack_history[0] && value[3] !== pwr_ack_history[1] &&
        value[3] !== pwr_ack_history[2] && value[3] !== pwr_ack_history[3])
      fail($sformatf("STATUS %h: PWR_ACK differs from pwr_ack", value));
    if (history_fill < POWER_LAG)
      return;

    all_quiet = 1;
    all_busy = 1;
    low = WINDOW;
    high = 0;
    for (int k = 1; k <= STATUS_LAG; k++) begin
      history_t h;
      h = history[(upcoming - k) % HISTORY];
      all_quiet &= h.quiet & h.running;
      all_busy &= h.busy & h.running;
      if (int'(h.entries_low) < low)
        low = int'(h.entries_low);
      if (int'(h.entries_high) > high)
        high = int'(h.entries_high);
    end
    all_draining = 1;
    all_running = 1;
    all_off = 1;
    for (int k = 1; k <= POWER_LAG; k++) begin
      history_t h;
      h = history[(upcoming - k) % HISTORY];
      all_draining &= h.draining;
      all_running &= h.running;
      all_off &= h.off;
    end

    if (all_quiet && value[0] !== 1'b1)
      fail($sformatf("STATUS %h: IDLE is 0 with nothing in flight and every credit returned", value));
    if (all_busy && value[0] !== 1'b0)
      fail($sformatf("STATUS %h: IDLE is 1 with requests in flight", value));
    if (all_running && value[1] !== 1'b1 && (int'(32'(value[14:8])) < low || int'(32'(value[14:8])) > high))
      fail($sformatf("STATUS %h: %0d entries in use, expected %0d to %0d", value, value[14:8], low, high));
    if (all_running && (value[1] !== 1'b0 || value[2] !== 1'b0 || value[4] !== 1'b0))
      fail($sformatf("STATUS %h: ISO, CORE_RESET or DRAINING set while the bridge runs", value));
    if (all_draining && (value[4] !== 1'b1 || value[1] !== 1'b0))
      fail($sformatf("STATUS %h: DRAINING not set, or ISO set, while a power-down drains", value));
    if (all_off && (value[1] !== 1'b1 || value[2] !== 1'b1 || value[3] !== 1'b1))
      fail($sformatf("STATUS %h: ISO, CORE_RESET and PWR_ACK must be set while powered down", value));
  endfunction

  // AHB slave and register model
  function automatic void check_ahb();
    logic [31:0] expected;
    bit check_value;
    if (ahb_data_phase) begin
      if (ahb_data_error && !ahb_error_second) begin
        if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1)
          fail($sformatf("AHB: first ERROR cycle shows hreadyout %b hresp %b for address %h", ahb_hreadyout,
                         ahb_hresp, ahb_data_addr));
        ahb_error_second = 1;
        return;
      end
      if (ahb_data_error) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
          fail($sformatf("AHB: second ERROR cycle shows hreadyout %b hresp %b for address %h", ahb_hreadyout,
                         ahb_hresp, ahb_data_addr));
      end else begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("AHB: access to %h not completed with OKAY and no wait state (hreadyout %b hresp %b)",
                         ahb_data_addr, ahb_hreadyout, ahb_hresp));
        if (ahb_data_write) begin
          case (ahb_data_addr)
            12'h004: gate_en = ahb_hwdata[0];
            12'h008: rsp_credits = ahb_hwdata[7:0];
            12'h010: begin
              err_count = 0;
              for (int i = 0; i < 16; i++)
                err_history[i] = 0;
            end
            12'h014: scratch = ahb_hwdata;
            12'h018: region_enable = ahb_hwdata[3:0];
            12'h020, 12'h028, 12'h030, 12'h038: region_base[ahb_data_addr[4:3]] = ahb_hwdata;
            12'h024, 12'h02c, 12'h034, 12'h03c: region_mask[ahb_data_addr[4:3]] = ahb_hwdata;
            default: ;
          endcase
          if (ahb_data_addr >= 12'h018)
            map_written();
        end else begin
          check_value = 1;
          expected = '0;
          case (ahb_data_addr)
            12'h000: expected = {8'd2, 8'd32, 8'd128, 8'(WINDOW)};
            12'h004: expected = {31'b0, gate_en};
            12'h008: expected = {24'b0, rsp_credits};
            12'h014: expected = scratch;
            12'h018: expected = {28'b0, region_enable};
            12'h020, 12'h028, 12'h030, 12'h038: expected = region_base[ahb_data_addr[4:3]];
            12'h024, 12'h02c, 12'h034, 12'h03c: expected = region_mask[ahb_data_addr[4:3]];
            12'h00c: begin
              check_value = 0;
              check_status(ahb_hrdata);
            end
            12'h010: begin
              check_value = 0;
              if (ahb_hrdata[31:16] !== '0 || int'(32'(ahb_hrdata[15:0])) > err_count || int'(32'(ahb_hrdata[15:0])) < err_history[15])
                fail($sformatf("ERR_COUNT %h, expected %0d (at least %0d)", ahb_hrdata, err_count, err_history[15]));
            end
            default: check_value = 0;
          endcase
          if (check_value && ahb_hrdata !== expected)
            fail($sformatf("AHB read of %h gave %h, expected %h", ahb_data_addr, ahb_hrdata, expected));
        end
      end
      ahb_data_phase = 0;
    end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("AHB: hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
    end
  endfunction

  function automatic void take_ahb_address();
    bit decoded;
    if (!(ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1))
      return;
    decoded = ahb_haddr[1:0] == 2'b00 && ahb_haddr <= 12'h03c && ahb_haddr != 12'h01c;
    ahb_data_phase = 1;
    ahb_data_write = ahb_hwrite;
    ahb_data_addr = ahb_haddr;
    ahb_data_error = !decoded || ahb_hsize != 3'd2;
    ahb_error_second = 0;
  endfunction

  // software changes the map only with no Device request in the window
  function automatic void map_written();
    foreach (live[i])
      if (records[live[i]].device && !records[live[i]].fence && !records[live[i]].done)
        fail($sformatf("bench error: region map written while %s is in the window", describe(live[i])));
  endfunction

  function automatic void reset_registers();
    gate_en = 1;
    rsp_credits = 8'd16;
    for (int i = 0; i < 4; i++)
      rsp_limit_history[i] = 8'd16;
    scratch = '0;
    region_enable = '0;
    region_base = '0;
    region_mask = '0;
    err_count = 0;
    for (int i = 0; i < 16; i++)
      err_history[i] = 0;
    ahb_data_phase = 0;
    fault_expect = 0;
  endfunction

  // the whole fault sequence, judged at the ports
  function automatic void watch_fault();
    if (!closed && axi_rready === 1'b0) begin
      if (switched_outputs_set() != "")
        fail({"isolation closed on part of the outputs after a supply fault:", switched_outputs_set()});
      closed = 1;
      running = 0;
      lost += live.size();
      drop_all();
    end
    if (!closed && clamp_due)
      fail("switched-region outputs still open 3 clk cycles after pwr_good fell");
    if (closed && switched_outputs_set() != "")
      fail({"switched-region outputs open again after a supply fault, before FAULT was cleared:", switched_outputs_set()});
    if (closed && pwr_ack === 1'b1)
      ack_after_close = 1;
    if (ack_after_close && pwr_ack !== 1'b1 && ack_fall_allowed)
      ack_after_close = 0;
    if (ack_after_close && pwr_ack !== 1'b1)
      fail("pwr_ack fell after a supply fault, before FAULT was cleared");
  endfunction

  // the testbench has cleared FAULT, and the power-up may begin
  function automatic void release_fault();
    fault_watch = 0;
    clamp_due = 0;
    closed = 0;
    ack_after_close = 0;
    since_power_up = 0;
  endfunction

  function automatic void check_channels();
    logic [71:0] payload;
    bit aw_busy_before;
    beat_t beat;
    int s;

    aw_busy_before = aw_busy;

    // AR
    payload = {axi_arid, axi_araddr, axi_arsize, axi_arcache, axi_arprot, axi_arlen, 1'b0};
    if (ar_busy && axi_arvalid !== 1'b1)
      fail($sformatf("arvalid dropped before its handshake (%s)", describe(ar_seq)));
    if (axi_arvalid === 1'b1) begin
      if (axi_arlen !== 8'd0 || axi_arburst !== 2'd1 || axi_arlock !== 1'b0)
        fail($sformatf("AR len %0d burst %0d lock %0d", axi_arlen, axi_arburst, axi_arlock));
      if (ar_busy) begin
        if (payload !== ar_payload)
          fail($sformatf("AR payload changed while valid and not ready (%s)", describe(ar_seq)));
      end else begin
        s = attribute(0, axi_arid, axi_araddr, axi_arsize, axi_arcache, axi_arprot);
        if (s < 0)
          fail($sformatf("AR id %0d addr %h size %0d cache %h prot %0d matches no waiting read", axi_arid,
                         axi_araddr, axi_arsize, axi_arcache, axi_arprot));
        ar_busy = 1;
        ar_seq = s;
        ar_payload = payload;
        start_offer(s, upcoming);
      end
      if (axi_arready === 1'b1) begin
        records[ar_seq].issued = 1;
        records[ar_seq].issue_edge = upcoming;
        read_issue[records[ar_seq].queue].push_back(ar_seq);
        read_by_handshake.push_back(ar_seq);
        ar_busy = 0;
        ar_handshakes++;
      end
    end else if (axi_arvalid !== 1'b0) begin
      fail("arvalid unknown");
    end

    // AW
    payload = {axi_awid, axi_awaddr, axi_awsize, axi_awcache, axi_awprot, axi_awlen, 1'b0};
    if (aw_busy && axi_awvalid !== 1'b1)
      fail($sformatf("awvalid dropped before its handshake (%s)", describe(aw_seq)));
    if (axi_awvalid === 1'b1) begin
      if (axi_awlen !== 8'd0 || axi_awburst !== 2'd1 || axi_awlock !== 1'b0)
        fail($sformatf("AW len %0d burst %0d lock %0d", axi_awlen, axi_awburst, axi_awlock));
      if (aw_busy) begin
        if (payload !== aw_payload)
          fail($sformatf("AW payload changed while valid and not ready (%s)", describe(aw_seq)));
      end else begin
        s = attribute(1, axi_awid, axi_awaddr, axi_awsize, axi_awcache, axi_awprot);
        if (s < 0)
          fail($sformatf("AW id %0d addr %h size %0d cache %h prot %0d matches no waiting write", axi_awid,
                         axi_awaddr, axi_awsize, axi_awcache, axi_awprot));
        aw_busy = 1;
        aw_seq = s;
        aw_payload = payload;
        start_offer(s, upcoming);

        // AW and W of a write are offered together when both channels are free
        if (!w_busy && aw_order.size() == 0 && w_early.size() == 0 &&
            (axi_wvalid !== 1'b1 || axi_wdata !== records[s].request.data || axi_wstrb !== records[s].request.be))
          fail($sformatf("W of %s not offered with its AW while the W channel is free", describe(s)));
      end
      if (axi_awready === 1'b1) begin
        records[aw_seq].issued = 1;
        records[aw_seq].issue_edge = upcoming;
        write_issue[records[aw_seq].queue].push_back(aw_seq);
        write_by_handshake.push_back(aw_seq);
        aw_busy = 0;
        aw_handshakes++;
        if (w_early.size() != 0)
          check_w_beat(aw_seq, w_early.pop_front());
        else
          aw_order.push_back(aw_seq);
      end
    end else if (axi_awvalid !== 1'b0) begin
      fail("awvalid unknown");
    end

    // W beats in AW order
    beat = {axi_wdata, axi_wstrb, axi_wlast};
    if (w_busy && axi_wvalid !== 1'b1)
      fail("wvalid dropped before its handshake");
    if (axi_wvalid === 1'b1) begin
      if (w_busy && beat !== w_payload)
        fail("W payload changed while valid and not ready");
      if (!w_busy && aw_order.size() == 0 && !aw_busy_before && axi_awvalid !== 1'b1)
        fail("W offered without its AW while the AW channel is free");
      w_busy = 1;
      w_payload = beat;
      if (axi_wready === 1'b1) begin
        w_busy = 0;
        if (aw_order.size() != 0)
          check_w_beat(aw_order.pop_front(), beat);
        else
          w_early.push_back(beat);
        if (w_early.size() > WINDOW)
          fail("W beats run ahead of their AW");
      end
    end else if (axi_wvalid !== 1'b0) begin
      fail("wvalid unknown");
    end

    // R and B, matched to the oldest issued request of the ID in issue order
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
      if (read_issue[axi_rid].size() == 0)
        fail($sformatf("R for id %0d with no read in flight", axi_rid));
      s = read_issue[axi_rid].pop_front();
      if (records[s].issue_edge >= upcoming)
        fail($sformatf("R of %s in the cycle of its AR", describe(s)));
      complete(s, axi_rresp, axi_rdata);
    end
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
      if (write_issue[axi_bid].size() == 0)
        fail($sformatf("B for id %0d with no write in flight", axi_bid));
      s = write_issue[axi_bid].pop_front();
      if (!records[s].data_sent)
        fail($sformatf("B of %s before its W", describe(s)));
      complete(s, axi_bresp, '0);
    end
  endfunction

  // AXI channels, the response link and the credits, while the block is not clamped by a fault
  function automatic void check_outputs();
    int limit;
    check_channels();

    if (mesh_rsp_valid === 1'b1) begin
      limit = int'(rsp_limit_history[0]);
      if (int'(rsp_limit_history[1]) > limit)
        limit = int'(rsp_limit_history[1]);
      if (int'(rsp_limit_history[2]) > limit)
        limit = int'(rsp_limit_history[2]);
      if (int'(rsp_limit_history[3]) > limit)
        limit = int'(rsp_limit_history[3]);
      if (rsp_unanswered >= limit)
        fail($sformatf("response sent with %0d unanswered and RSP_CREDITS %0d", rsp_unanswered, rsp_credits));
      rsp_unanswered++;
      check_response();
    end else if (mesh_rsp_valid !== 1'b0) begin
      fail("mesh_rsp_valid unknown");
    end
    if (mesh_rsp_credit === 1'b1) begin
      if (rsp_unanswered <= 0)
        fail("bench error: response credit with none owed");
      rsp_unanswered--;
    end

    // request credits never exceed free entries or free slots
    if (mesh_req_credit === 1'b1) begin
      req_credits_held++;
      req_credits_total++;
      if (!isolated_now && pwr_ack !== 1'b1)
        running = 1;
      if (pwr_ack === 1'b1)
        fail("request credit returned while pwr_ack is 1");
    end else if (mesh_req_credit !== 1'b0) begin
      fail("mesh_req_credit unknown");
    end
    if (req_credits_held > WINDOW)
      fail($sformatf("%0d request credits held, more than W", req_credits_held));
    if (req_credits_held + live.size() > SLOTS)
      fail($sformatf("%0d request credits held with %0d slots in use", req_credits_held, live.size()));
    if (req_credits_held + entries_in_use() > WINDOW)
      fail($sformatf("%0d request credits held with %0d window entries in use", req_credits_held, entries_in_use()));

    // R and B are never held off while the switched region runs
    if (running && pwr_req === 1'b0 && pwr_ack === 1'b0 && pwr_good === 1'b1 &&
        (axi_rready !== 1'b1 || axi_bready !== 1'b1))
      fail($sformatf("rready %b bready %b while the switched region runs", axi_rready, axi_bready));
  endfunction

  always @(pwr_ack) begin
    req_at_ack = pwr_req;
    good_at_ack = pwr_good;
  end

  always @(posedge sample_clk) begin
    upcoming = int'(edge_no) + 1;

    for (int i = 3; i > 0; i--)
      pwr_ack_history[i] = pwr_ack_history[i - 1];
    pwr_ack_history[0] = pwr_ack;

    // reset of the clk domain
    if (!rst_n) begin
      reset_edges++;
      since_release = 0;
      running = 0;
      drop_all();
      reset_registers();
      release_fault();
      history_fill = 0;
      if (reset_edges >= 2)
        armed = 1;
      if (armed && reset_edges >= 3 && switched_outputs_set() != "")
        fail({"switched-region outputs not 0 while rst_n is low:", switched_outputs_set()});
      if (armed && reset_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("AHB hreadyout must be 1 and hresp 0 in reset");
    end else if (armed) begin
      reset_edges = 0;

      if (fault_watch)
        watch_fault();

      // power handshake
      if (pwr_ack === 1'b1 && pwr_ack_last !== 1'b1) begin
        if (!(pwr_req === 1'b1 || pwr_good === 1'b0 || req_at_ack === 1'b1 || good_at_ack === 1'b0 || fault_watch))
          fail("pwr_ack rose without a power-down request or a supply fault");
        if (live.size() != 0)
          fail($sformatf("pwr_ack rose with %0d requests not answered", live.size()));
        if (rsp_unanswered != 0)
          fail($sformatf("pwr_ack rose with %0d response credits still out", rsp_unanswered));
        req_credits_held = 0;
        running = 0;
      end
      if (pwr_ack === 1'b0 && pwr_ack_last === 1'b1 && !(pwr_req === 1'b0 && pwr_good === 1'b1) &&
          !(req_at_ack === 1'b0 && good_at_ack === 1'b1) && !ack_fall_allowed)
        fail("pwr_ack fell while pwr_req is high or pwr_good low");
      if (pwr_ack !== 1'b0 && pwr_ack !== 1'b1)
        fail("pwr_ack unknown");

      // isolation after rst_n rises, while powered down and 16 cycles into a power-up. Isolation may
      // be released before pwr_ack falls, so a supply fault late in a power-up isolates again only
      // within 8 clk_aon cycles.
      if (pwr_ack === 1'b1 && pwr_ack_last !== 1'b1)
        power_up_started = 0;
      else if (pwr_ack === 1'b1 && pwr_req === 1'b0 && pwr_good === 1'b1)
        power_up_started = 1;
      since_drop = pwr_good === 1'b0 ? since_drop + 1 : 0;
      if (pwr_ack === 1'b1 && (pwr_req === 1'b1 || (pwr_good === 1'b0 && (!power_up_started || since_drop > 70))))
        since_power_up = 0;
      else if (since_power_up < 1000)
        since_power_up++;
      isolated_now = since_release < 16 || since_power_up < 16;
      if (isolated_now) begin
        if (switched_outputs_set() != "")
          fail($sformatf("switched-region outputs not 0 while isolated (%0d cycles after rst_n rose, %0d after power-up began):%s",
                         since_release, since_power_up, switched_outputs_set()));
        running = 0;
      end

      // request link; a flit that reaches a clamped block is lost
      if (mesh_req_valid === 1'b1) begin
        record_t r;
        if (!closed && req_credits_held <= 0)
          fail("bench error: flit sent without a request credit");
        if (!closed)
          req_credits_held--;
        if (captured >= MAX_REQUESTS)
          fail("bench error: too many requests");
        r.request.opcode = mesh_req_opcode;
        r.request.core = mesh_req_core;
        r.request.txn = mesh_req_txn;
        r.request.serialize = mesh_req_serialize;
        r.request.cache = mesh_req_cache;
        r.request.prot = mesh_req_prot;
        r.request.addr = mesh_req_addr;
        r.request.size = mesh_req_size;
        r.request.be = mesh_req_be;
        r.request.data = mesh_req_data;
        r.queue = queue_of(mesh_req_core, mesh_req_txn);
        r.fence = is_fence(mesh_req_opcode);
        r.write = mesh_req_opcode == OP_WRITE;
        r.device = is_device(mesh_req_cache);
        r.serialize = !r.fence && mesh_req_serialize;
        r.region = 4'h0;
        r.capture_edge = upcoming;
        r.offered = 0;
        r.offer_edge = 0;
        r.issued = 0;
        r.issue_edge = 0;
        r.data_sent = 0;
        r.done = 0;
        r.done_edge = 0;
        r.resp = '0;
        r.rdata = '0;
        r.answered = 0;
        r.answer_edge = 0;
        r.effect_seen = 0;
        r.effect_order = 0;
        records[captured] = r;
        if (closed) begin
          lost++;
        end else begin
          live.push_back(captured);
          queue_order[r.queue].push_back(captured);
          just_captured = captured;
        end
        captured++;
      end

      if (!closed)
        check_outputs();

      check_ahb();
      take_ahb_address();

      // the region comes from the map of the cycle after capture, which a write ending now has set
      if (just_captured >= 0 && !records[just_captured].fence)
        records[just_captured].region = region_of(records[just_captured].request.addr, region_enable, region_base,
                                                  region_mask);
      just_captured = -1;

      record_history();
      for (int i = 3; i > 0; i--)
        rsp_limit_history[i] = rsp_limit_history[i - 1];
      rsp_limit_history[0] = rsp_credits;
      for (int i = 15; i > 0; i--)
        err_history[i] = err_history[i - 1];
      err_history[0] = err_count;
      since_release++;
    end
    pwr_ack_last = pwr_ack;
  end

endmodule

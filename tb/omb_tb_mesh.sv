module omb_tb_mesh
  import omb_tb_pkg::*;
(
  input  logic         clk,
  input  logic         sample_clk,
  input  logic         rst_n,
  input  int unsigned  edge_no,
  input  logic         pwr_ack,

  output logic         req_valid,
  output logic [1:0]   req_opcode,
  output logic [6:0]   req_core,
  output logic [5:0]   req_txn,
  output logic         req_serialize,
  output logic [3:0]   req_cache,
  output logic [2:0]   req_prot,
  output logic [47:0]  req_addr,
  output logic [2:0]   req_size,
  output logic [31:0]  req_be,
  output logic [255:0] req_data,
  input  logic         req_credit,

  input  logic         rsp_valid,
  output logic         rsp_credit,

  // RSP_CREDITS as the register model holds it after each edge
  input  logic [7:0]   rsp_limit
);

  // cycles from the edge that writes RSP_CREDITS to the first flit that the new value governs
  localparam int RSP_LIMIT_LAG = 4;

  flit_t pending[$];
  int credits;
  int gap_count;
  int captured;
  bit hold;
  logic [63:0] rng;
  logic pwr_ack_seen;

  // response credit return
  int rsp_owed;
  int rsp_due[$];
  bit rsp_withhold;
  int rsp_delay_min;
  int rsp_delay_max;
  logic [7:0] limit_history [RSP_LIMIT_LAG];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = xorshift({32'(seed), 32'h6d65_7368});
    pending.delete();
    rsp_due.delete();
    credits = 0;
    gap_count = 0;
    captured = 0;
    hold = 0;
    pwr_ack_seen = 0;
    rsp_owed = 0;
    rsp_withhold = 0;
    rsp_delay_min = 1;
    rsp_delay_max = 1;
    for (int i = 0; i < RSP_LIMIT_LAG; i++)
      limit_history[i] = 8'd16;
    req_valid = 0;
    rsp_credit = 0;
    req_opcode = '0;
    req_core = '0;
    req_txn = '0;
    req_serialize = 0;
    req_cache = '0;
    req_prot = '0;
    req_addr = '0;
    req_size = '0;
    req_be = '0;
    req_data = '0;
  end

  function automatic logic [63:0] rnd();
    rng = xorshift(rng);
    return rng;
  endfunction

  function automatic int range(int low, int high);
    logic [63:0] r;
    r = rnd();
    if (high <= low)
      return low;
    return low + int'(r[31:0] % (high - low + 1));
  endfunction

  function automatic logic [255:0] junk256();
    logic [255:0] n;
    for (int k = 0; k < 4; k++)
      n[64*k +: 64] = rnd();
    return n;
  endfunction

  function automatic void fail_limit(int upcoming);
    $display("BENCH FAIL mesh model took a response at edge %0d with %0d unanswered and RSP_CREDITS %0d",
             upcoming, rsp_owed, limit_history[RSP_LIMIT_LAG - 1]);
    $fatal(1, "mesh");
  endfunction

  // reset of the mesh stop's side of the link: the request credits it holds and the response
  // credits it still owes; flits not yet sent stay queued
  function automatic void reset_side();
    credits = 0;
    rsp_due.delete();
    rsp_owed = 0;
  endfunction

  function automatic bit ready_to_send(int upcoming);
    if (!rst_n || hold || pending.size() == 0 || credits == 0)
      return 0;
    if (pending[0].at_edge > 0)
      return upcoming >= pending[0].at_edge;
    return gap_count >= pending[0].gap;
  endfunction

  // drive for the coming edge
  always @(negedge clk) begin
    int upcoming;
    request_t r;
    logic [63:0] j;
    logic [63:0] k;
    logic [255:0] noise;

    // nothing to drive before the first rising edge (a simulator may see one at time 0)
    if (edge_no != 0) begin
      upcoming = int'(edge_no) + 1;
      j = rnd();
      k = rnd();
      noise = junk256();
      if (ready_to_send(upcoming)) begin
        r = pending[0].request;
        req_valid <= 1'b1;
        req_opcode <= r.opcode;
        req_core <= r.core;
        req_txn <= r.txn;

        // ignored fields carry noise
        if (is_fence(r.opcode)) begin
          req_serialize <= j[0];
          req_cache <= j[4:1];
          req_prot <= j[7:5];
          req_addr <= j[63:16];
          req_size <= j[10:8];
          req_be <= k[31:0];
          req_data <= noise;
        end else begin
          req_serialize <= r.serialize;
          req_cache <= r.cache;
          req_prot <= r.prot;
          req_addr <= r.addr;
          req_size <= r.size;
          req_be <= (r.opcode == OP_WRITE) ? r.be : j[47:16];
          req_data <= (r.opcode == OP_WRITE) ? r.data : noise;
        end
      end else begin
        req_valid <= 1'b0;
        req_opcode <= j[1:0];
        req_core <= j[8:2];
        req_txn <= j[14:9];
        req_serialize <= j[15];
        req_cache <= j[19:16];
        req_prot <= j[22:20];
        req_addr <= k[47:0];
        req_size <= j[25:23];
        req_be <= j[63:32];
        req_data <= noise;
      end
      rsp_credit <= rst_n && !rsp_withhold && rsp_due.size() > 0 && rsp_due[0] <= upcoming;
    end
  end

  // the register model changes at the sampling edge, so its value is taken half a cycle later
  always @(negedge sample_clk) begin
    for (int i = RSP_LIMIT_LAG - 1; i > 0; i--)
      limit_history[i] = limit_history[i - 1];
    limit_history[0] = rsp_limit;
  end

  // what the coming edge does
  always @(posedge sample_clk) begin
    int upcoming;
    upcoming = int'(edge_no) + 1;
    if (!rst_n) begin
      pending.delete();
      rsp_due.delete();
      credits = 0;
      gap_count = 0;
      rsp_owed = 0;
    end else begin
      if (req_valid) begin
        if (credits <= 0) begin
          $display("BENCH FAIL mesh model sent a flit without a credit at edge %0d", upcoming);
          $fatal(1);
        end
        credits--;
        void'(pending.pop_front());
        captured++;
        gap_count = 0;
      end else begin
        gap_count++;
      end
      if (req_credit === 1'b1)
        credits++;

      // credits held are void once the power handshake acknowledges
      if (pwr_ack === 1'b1 && !pwr_ack_seen)
        credits = 0;

      if (rsp_valid === 1'b1) begin
        if (rsp_owed >= int'(limit_history[RSP_LIMIT_LAG - 1]))
          fail_limit(upcoming);
        rsp_owed++;
        rsp_due.push_back(upcoming + range(rsp_delay_min, rsp_delay_max));
      end
      if (rsp_credit) begin
        rsp_owed--;
        void'(rsp_due.pop_front());
      end
    end
    pwr_ack_seen = (pwr_ack === 1'b1);
  end

endmodule

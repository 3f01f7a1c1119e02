module omb_window
  import omb_pkg::*;
#(
  parameter int W = 58
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  req_valid,
  input  logic [CORE_BITS-1:0]  req_core,
  input  logic [TXN_BITS-1:0]   req_txn,
  input  logic                  req_write,
  input  logic                  req_fence,
  input  logic                  req_device,
  input  logic                  req_serialize,
  input  logic [3:0]            req_region,

  input  logic [SLOT_BITS-1:0]  alloc_slot,
  input  logic [QUEUE_BITS-1:0] alloc_queue,

  input  logic                  write_ok,
  input  logic                  read_ok,

  output logic                  pick_valid,
  output logic [SLOT_BITS-1:0]  pick_slot,
  output logic [QUEUE_BITS-1:0] pick_queue,
  output logic                  pick_write,
  output logic                  pick_fence,

  input  logic                  r_valid,
  input  logic [QUEUE_BITS-1:0] r_queue,
  output logic [SLOT_BITS-1:0]  r_slot,
  input  logic                  b_valid,
  input  logic [QUEUE_BITS-1:0] b_queue,
  output logic [SLOT_BITS-1:0]  b_slot,

  output logic [1:0]            freed,
  output logic                  empty,
  output logic [6:0]            occupancy
);

  localparam int INDEX_BITS = $clog2(W);
  localparam int PICK_BITS = INDEX_BITS + SLOT_BITS + QUEUE_BITS + 2;

  // entries
  logic [W-1:0]                 entry_valid;
  logic [W-1:0]                 entry_waiting;
  logic [W-1:0]                 entry_write;
  logic [W-1:0]                 entry_fence;
  logic [W-1:0]                 entry_device;
  logic [W-1:0]                 entry_serialize;
  logic [W-1:0][3:0]            entry_region;
  logic [W-1:0][CORE_BITS-1:0]  entry_core;
  logic [W-1:0][TXN_BITS-1:0]   entry_txn;
  logic [W-1:0][SLOT_BITS-1:0]  entry_slot;
  logic [W-1:0][QUEUE_BITS-1:0] entry_queue;

  // matrices, row i holds what entry i waits for
  logic [W-1:0][W-1:0]          complete_wait;
  logic [W-1:0][W-1:0]          older;

  // select and clears
  logic [W-1:0]                 ready;
  logic [W-1:0]                 chosen;
  logic                         pick_now;
  logic [W-1:0]                 complete_clear;
  logic [W-1:0]                 read_done;
  logic [W-1:0]                 write_done;

  // stage 1
  logic                         stage1_valid;
  logic [W-1:0]                 stage1_entry;
  logic [W-1:0]                 stage1_complete_row;
  logic [CORE_BITS-1:0]         stage1_core;
  logic [TXN_BITS-1:0]          stage1_txn;
  logic                         stage1_write;
  logic                         stage1_fence;
  logic                         stage1_device;
  logic                         stage1_serialize;
  logic [3:0]                   stage1_region;
  logic [W-1:0]                 allocate;

  assign allocate = {W{stage1_valid}} & stage1_entry;

  // dependency rows against the window
  // the region compares of the request settle beside the stream compares, so that only the
  // four-bit overlap of the entry's region adds to the path into the stage-1 row
  logic [W-1:0]                 window_complete;

  for (genvar j = 0; j < W; j++) begin : g_compare
    logic core_match;
    logic stream_match;
    logic region_shared;
    logic device_pair;

    assign core_match = entry_core[j] == req_core;
    assign stream_match = core_match & (entry_txn[j] == req_txn);
    assign region_shared = |(entry_region[j] & req_region);
    assign device_pair = entry_device[j] & req_device & ~entry_fence[j] & ~req_fence & (entry_write[j] == req_write) & region_shared;
    assign window_complete[j] = entry_valid[j] & core_match & (entry_fence[j] | req_fence | entry_serialize[j] | req_serialize | (stream_match & ~device_pair));
  end

  // dependency on the request in stage 1, which is not yet in the window
  logic                         bypass_core_match;
  logic                         bypass_stream_match;
  logic                         bypass_region_shared;
  logic                         bypass_device_pair;
  logic                         bypass_complete;

  assign bypass_core_match = stage1_core == req_core;
  assign bypass_stream_match = bypass_core_match & (stage1_txn == req_txn);
  assign bypass_region_shared = |(stage1_region & req_region);
  assign bypass_device_pair = stage1_device & req_device & ~stage1_fence & ~req_fence & (stage1_write == req_write) & bypass_region_shared;
  assign bypass_complete = bypass_core_match & (stage1_fence | req_fence | stage1_serialize | req_serialize | (bypass_stream_match & ~bypass_device_pair));

  logic [W-1:0]                 request_complete_row;

  assign request_complete_row = window_complete | (allocate & {W{bypass_complete}});

  // free entry
  logic [W-1:0]                 free;
  logic [W-1:0]                 free_entry;

  assign free = ~entry_valid & ~allocate;

  omb_window_first #(
    .N(W)
  ) u_free (
    .request(free),
    .grant  (free_entry)
  );

  // stage 1 registers, with the clears of this cycle applied
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_entry <= free_entry;
    stage1_complete_row <= request_complete_row & ~complete_clear;
    stage1_core <= req_core;
    stage1_txn <= req_txn;
    stage1_write <= req_write;
    stage1_fence <= req_fence;
    stage1_device <= req_device;
    stage1_serialize <= req_serialize;
    stage1_region <= req_region;
  end

  // entry state
  logic [W-1:0]                 valid_next;

  assign valid_next = (entry_valid & ~complete_clear) | allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_waiting <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_waiting <= (entry_waiting & ~chosen) | allocate;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < W; e++) begin
      if (allocate[e]) begin
        entry_write[e] <= stage1_write;
        entry_fence[e] <= stage1_fence;
        entry_device[e] <= stage1_device;
        entry_serialize[e] <= stage1_serialize;
        entry_region[e] <= stage1_region;
        entry_core[e] <= stage1_core;
        entry_txn[e] <= stage1_txn;
        entry_slot[e] <= alloc_slot;
        entry_queue[e] <= alloc_queue;
      end
    end
  end

  // completion matrix
  // the clears of this cycle also apply to a row being written, since it was computed before them
  for (genvar i = 0; i < W; i++) begin : g_row
    for (genvar j = 0; j < W; j++) begin : g_column
      if (i == j) begin : g_diagonal
        assign complete_wait[i][j] = 1'b0;
      end else begin : g_cell
        logic complete_bit;

        always_ff @(posedge clk) begin
          complete_bit <= (allocate[i] ? stage1_complete_row[j] : complete_bit) & ~complete_clear[j];
        end

        assign complete_wait[i][j] = complete_bit;
      end
    end
  end

  // age matrix, one bit per pair: older[i][j] is set when entry j is older than entry i
  for (genvar i = 0; i < W; i++) begin : g_age_row
    assign older[i][i] = 1'b0;

    for (genvar j = 0; j < i; j++) begin : g_age_column
      logic older_bit;

      always_ff @(posedge clk) begin
        if (allocate[i]) begin
          older_bit <= 1'b1;
        end else if (allocate[j]) begin
          older_bit <= 1'b0;
        end
      end

      assign older[i][j] = older_bit;
      assign older[j][i] = ~older_bit;
    end
  end

  // oldest ready select
  for (genvar i = 0; i < W; i++) begin : g_select
    logic channel_ok;

    assign channel_ok = entry_fence[i] | (entry_write[i] ? write_ok : read_ok);

    // the order of Device requests within a stream and direction rests on the oldest-first select alone,
    // because the younger request always shares every wait of its elder and so is never ready before it
    assign ready[i] = entry_valid[i] & entry_waiting[i] & channel_ok & ~(|complete_wait[i]);
    assign chosen[i] = ready[i] & ~(|(ready & older[i]));
  end

  assign pick_now = |chosen;

  // completions: fence at its pick, read and write at R and B
  logic                         fence_done;
  logic                         read_hit;
  logic                         write_hit;

  assign fence_done = |(chosen & entry_fence);
  assign complete_clear = (chosen & entry_fence) | read_done | write_done;

  // picked entry
  logic [W-1:0][PICK_BITS-1:0]  pick_field;
  logic [PICK_BITS-1:0]         chosen_field;
  logic [INDEX_BITS-1:0]        pick_entry;

  for (genvar j = 0; j < W; j++) begin : g_pick_field
    assign pick_field[j] = {INDEX_BITS'(j), entry_slot[j], entry_queue[j], entry_write[j], entry_fence[j]};
  end

  omb_window_mux #(
    .N    (W),
    .WIDTH(PICK_BITS)
  ) u_pick_mux (
    .select(chosen),
    .data  (pick_field),
    .result(chosen_field)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_now;
    end
  end

  always_ff @(posedge clk) begin
    {pick_entry, pick_slot, pick_queue, pick_write, pick_fence} <= chosen_field;
  end

  // response order lists, appended from the registered pick
  logic                         read_busy;
  logic [W-1:0]                 read_match;
  logic                         write_busy;
  logic [W-1:0]                 write_match;

  omb_window_lists #(
    .W(W)
  ) u_lists (
    .clk         (clk),
    .rst_n       (rst_n),
    .entry_write (entry_write),
    .entry_queue (entry_queue),
    .append_valid(pick_valid & ~pick_fence),
    .append_write(pick_write),
    .append_queue(pick_queue),
    .append_entry(pick_entry),
    .read_valid  (r_valid),
    .read_queue  (r_queue),
    .read_busy   (read_busy),
    .read_entry  (read_match),
    .write_valid (b_valid),
    .write_queue (b_queue),
    .write_busy  (write_busy),
    .write_entry (write_match)
  );

  // slots at the heads of the R and B lists
  omb_window_mux #(
    .N    (W),
    .WIDTH(SLOT_BITS)
  ) u_read_slot (
    .select(read_match),
    .data  (entry_slot),
    .result(r_slot)
  );

  omb_window_mux #(
    .N    (W),
    .WIDTH(SLOT_BITS)
  ) u_write_slot (
    .select(write_match),
    .data  (entry_slot),
    .result(b_slot)
  );

  // an R or B for an empty list is a fabric error and is dropped
  assign read_hit = r_valid & read_busy;
  assign write_hit = b_valid & write_busy;
  assign read_done = read_match & {W{r_valid}};
  assign write_done = write_match & {W{b_valid}};

  // status, with the fence pick added last since it comes late in the cycle
  logic [6:0]                   occupancy_kept;

  assign occupancy_kept = occupancy + 7'(stage1_valid) - 7'(read_hit) - 7'(write_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= 2'd0;
      occupancy <= 7'd0;
      empty <= 1'b1;
    end else begin
      freed <= 2'(read_hit) + 2'(write_hit) + 2'(fence_done);
      occupancy <= fence_done ? occupancy_kept - 7'd1 : occupancy_kept;
      empty <= ~(|valid_next) & ~req_valid & ~pick_now;
    end
  end

endmodule

module omb_window_lists
  import omb_pkg::*;
#(
  parameter  int W = 58,
  localparam int INDEX_BITS = $clog2(W)
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [W-1:0]                 entry_write,
  input  logic [W-1:0][QUEUE_BITS-1:0] entry_queue,

  input  logic                         append_valid,
  input  logic                         append_write,
  input  logic [QUEUE_BITS-1:0]        append_queue,
  input  logic [INDEX_BITS-1:0]        append_entry,

  input  logic                         read_valid,
  input  logic [QUEUE_BITS-1:0]        read_queue,
  output logic                         read_busy,
  output logic [W-1:0]                 read_entry,

  input  logic                         write_valid,
  input  logic [QUEUE_BITS-1:0]        write_queue,
  output logic                         write_busy,
  output logic [W-1:0]                 write_entry
);

  // lists 0 to QUEUES-1 hold reads, the rest writes
  localparam int LISTS = 2 * QUEUES;

  logic [LISTS-1:0]             list_busy;
  logic [INDEX_BITS-1:0]        list_tail [LISTS];
  logic [W-1:0][INDEX_BITS-1:0] next_entry;

  // each entry knows whether it heads or ends its list
  logic [W-1:0]                 entry_head;
  logic [W-1:0]                 entry_last;

  // heads as one-hot entries, zero for an empty list
  // the head is found by the queue of each entry rather than by a head pointer per list, which keeps
  // the queue select out of the R and B paths
  for (genvar e = 0; e < W; e++) begin : g_head
    assign read_entry[e] = entry_head[e] & ~entry_write[e] & (entry_queue[e] == read_queue);
    assign write_entry[e] = entry_head[e] & entry_write[e] & (entry_queue[e] == write_queue);
  end

  // read list head
  logic                         read_remove;
  logic                         read_last;
  logic [INDEX_BITS-1:0]        read_follow;

  assign read_busy = list_busy[{1'b0, read_queue}];
  assign read_last = |(read_entry & entry_last);
  assign read_remove = read_valid & read_busy;

  // write list head
  logic                         write_remove;
  logic                         write_last;
  logic [INDEX_BITS-1:0]        write_follow;

  assign write_busy = list_busy[{1'b1, write_queue}];
  assign write_last = |(write_entry & entry_last);
  assign write_remove = write_valid & write_busy;

  // successors of the heads
  omb_window_mux #(
    .N    (W),
    .WIDTH(INDEX_BITS)
  ) u_read_follow (
    .select(read_entry),
    .data  (next_entry),
    .result(read_follow)
  );

  omb_window_mux #(
    .N    (W),
    .WIDTH(INDEX_BITS)
  ) u_write_follow (
    .select(write_entry),
    .data  (next_entry),
    .result(write_follow)
  );

  // tail link
  logic [INDEX_BITS-1:0]        append_tail;
  logic                         append_link;

  assign append_tail = list_tail[{append_write, append_queue}];
  assign append_link = append_valid & list_busy[{append_write, append_queue}];

  // an append to a list that is empty, or that loses its last entry now, starts it afresh
  logic                         append_start;
  logic                         append_read_last;
  logic                         append_write_last;

  assign append_read_last = ~append_write & read_remove & read_last & (read_queue == append_queue);
  assign append_write_last = append_write & write_remove & write_last & (write_queue == append_queue);
  assign append_start = append_valid & (~list_busy[{append_write, append_queue}] | append_read_last | append_write_last);

  // links and flags
  for (genvar e = 0; e < W; e++) begin : g_flag
    logic appended;
    logic linked;
    logic advanced;

    assign appended = append_valid & (append_entry == INDEX_BITS'(e));
    assign linked = append_link & (append_tail == INDEX_BITS'(e));
    assign advanced = (read_remove & ~read_last & (read_follow == INDEX_BITS'(e))) | (write_remove & ~write_last & (write_follow == INDEX_BITS'(e)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_head[e] <= 1'b0;
      end else begin
        entry_head[e] <= (appended & append_start) | advanced | (entry_head[e] & ~(read_valid & read_entry[e]) & ~(write_valid & write_entry[e]));
      end
    end

    always_ff @(posedge clk) begin
      if (linked) begin
        next_entry[e] <= append_entry;
      end
      if (appended) begin
        entry_last[e] <= 1'b1;
      end else if (linked) begin
        entry_last[e] <= 1'b0;
      end
    end
  end

  // list pointers
  for (genvar l = 0; l < LISTS; l++) begin : g_list
    logic append_here;
    logic remove_here;
    logic last;

    assign append_here = append_valid & ({append_write, append_queue} == (QUEUE_BITS + 1)'(l));

    if (l < QUEUES) begin : g_read
      assign remove_here = read_remove & (read_queue == QUEUE_BITS'(l));
      assign last = read_last;
    end else begin : g_write
      assign remove_here = write_remove & (write_queue == QUEUE_BITS'(l - QUEUES));
      assign last = write_last;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_busy[l] <= 1'b0;
      end else begin
        list_busy[l] <= append_here | (list_busy[l] & ~(remove_here & last));
      end
    end

    always_ff @(posedge clk) begin
      if (append_here) begin
        list_tail[l] <= append_entry;
      end
    end
  end

endmodule

module omb_resp
  import omb_pkg::*;
(
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic [7:0]   rsp_credits,

  input  logic         append_valid,
  input  logic [6:0]   append_slot,
  input  logic [4:0]   append_queue,
  input  logic [1:0]   append_kind,
  input  logic [6:0]   append_core,
  input  logic [5:0]   append_txn,

  input  logic         read_done_valid,
  input  logic [6:0]   read_done_slot,
  input  logic [4:0]   read_done_queue,
  input  logic [1:0]   read_done_status,
  input  logic         write_done_valid,
  input  logic [6:0]   write_done_slot,
  input  logic [4:0]   write_done_queue,
  input  logic [1:0]   write_done_status,
  input  logic         fence_done_valid,
  input  logic [6:0]   fence_done_slot,
  input  logic [4:0]   fence_done_queue,

  input  logic [127:0] completion_bank_select,
  output logic         completion_read_valid,
  output logic [1:0]   completion_read_bank,
  output logic [5:0]   completion_read_row,
  input  logic [255:0] completion_bank0,
  input  logic [255:0] completion_bank1,
  input  logic [255:0] completion_bank2,
  input  logic [255:0] completion_bank3,

  output logic         mesh_rsp_valid,
  output logic [1:0]   mesh_rsp_opcode,
  output logic [6:0]   mesh_rsp_core,
  output logic [5:0]   mesh_rsp_txn,
  output logic [1:0]   mesh_rsp_status,
  output logic [255:0] mesh_rsp_data,
  input  logic         mesh_rsp_credit,

  output logic         slot_free_valid,
  output logic [6:0]   slot_free_slot,

  output logic         credits_home,
  output logic         busy
);

  function automatic logic [31:0] lower_or(input logic [31:0] value);
    logic [31:0] result;
    result = value << 1;
    for (int step = 1; step < 32; step = step * 2)
      result = result | (result << step);
    return result;
  endfunction

  // per slot state
  logic [6:0]   next_slot [128];
  logic [1:0]   slot_kind [128];
  logic [12:0]  slot_stream [128];
  logic [1:0]   slot_status [128];
  logic [127:0] slot_ready;

  // per queue head, second entry and tail
  logic [6:0]  head [32];
  logic [6:0]  second [32];
  logic [6:0]  tail [32];
  logic [31:0] filled;
  logic [31:0] several;
  logic [31:0] head_ready;

  // completions of this cycle
  logic [2:0]      done_valid;
  logic [2:0][6:0] done_slot;
  logic [2:0][4:0] done_queue;

  assign done_valid = {fence_done_valid, write_done_valid, read_done_valid};
  assign done_slot = {fence_done_slot, write_done_slot, read_done_slot};
  assign done_queue = {fence_done_queue, write_done_queue, read_done_queue};

  // a completion of a queue's head makes that head ready
  logic [31:0] head_done;

  always_comb begin
    head_done = '0;
    for (int d = 0; d < 3; d++) begin
      if (done_valid[d] && head[done_queue[d]] == done_slot[d])
        head_done[done_queue[d]] = 1'b1;
    end
  end

  // drain arbiter, round robin over queues
  // the credit check gates only the final enable, which keeps the compare off the path
  // through the list lookups
  logic [7:0]  owed;
  logic        allowed;
  logic [31:1] rotate_mask;
  logic [31:0] masked;
  logic [31:0] candidates;
  logic [31:0] choice;
  logic [31:0] grant;
  logic        pop;

  assign allowed = owed < rsp_credits;
  assign masked = head_ready & {rotate_mask, 1'b0};
  assign candidates = masked != '0 ? masked : head_ready;
  assign choice = candidates & ~lower_or(candidates);
  assign pop = allowed && head_ready != '0;
  assign grant = pop ? choice : '0;

  logic [31:0] above_choice;

  assign above_choice = lower_or(choice);

  always_ff @(posedge gclk) begin
    if (!rst_n)
      rotate_mask <= '0;
    else if (pop)
      rotate_mask <= above_choice[31:1];
  end

  // the popped queue
  logic [6:0] pop_head;
  logic [6:0] pop_second;
  logic [6:0] pop_tail;
  logic       pop_two;
  logic [6:0] pop_third;
  logic       pop_second_ready;

  always_comb begin
    pop_head = '0;
    pop_second = '0;
    pop_tail = '0;
    for (int q = 0; q < 32; q++) begin
      pop_head = pop_head | (choice[q] ? head[q] : 7'd0);
      pop_second = pop_second | (choice[q] ? second[q] : 7'd0);
      pop_tail = pop_tail | (choice[q] ? tail[q] : 7'd0);
    end
  end

  assign pop_two = pop_second == pop_tail;
  assign pop_third = pop_two ? append_slot : next_slot[pop_second];

  always_comb begin
    pop_second_ready = slot_ready[pop_second];
    for (int d = 0; d < 3; d++) begin
      if (done_valid[d] && done_slot[d] == pop_second)
        pop_second_ready = 1'b1;
    end
  end

  // list update
  logic [31:0] append_hit;

  assign append_hit = append_valid ? (32'd1 << append_queue) : '0;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      filled <= '0;
      several <= '0;
      head_ready <= '0;
    end else begin
      for (int q = 0; q < 32; q++) begin
        if (grant[q]) begin
          filled[q] <= several[q] || append_hit[q];
          several[q] <= several[q] && (!pop_two || append_hit[q]);
          head_ready[q] <= several[q] && pop_second_ready;
        end else if (append_hit[q] && !filled[q]) begin
          filled[q] <= 1'b1;
          head_ready[q] <= 1'b0;
        end else begin
          if (append_hit[q])
            several[q] <= 1'b1;
          if (head_done[q])
            head_ready[q] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int q = 0; q < 32; q++) begin
      if (grant[q]) begin
        head[q] <= several[q] ? second[q] : append_slot;
        second[q] <= pop_third;
      end else if (append_hit[q] && !filled[q]) begin
        head[q] <= append_slot;
      end else if (append_hit[q] && !several[q]) begin
        second[q] <= append_slot;
      end
      if (append_hit[q])
        tail[q] <= append_slot;
    end
  end

  // the tail of an empty queue may name a slot of another list, so only a filled queue links
  always_ff @(posedge gclk) begin
    if (append_valid && filled[append_queue])
      next_slot[tail[append_queue]] <= append_slot;
  end

  // per slot tags, status and ready
  always_ff @(posedge gclk) begin
    if (append_valid) begin
      slot_kind[append_slot] <= append_kind;
      slot_stream[append_slot] <= {append_core, append_txn};
    end
    if (read_done_valid)
      slot_status[read_done_slot] <= read_done_status;
    if (write_done_valid)
      slot_status[write_done_slot] <= write_done_status;
    if (fence_done_valid)
      slot_status[fence_done_slot] <= 2'd0;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slot_ready <= '0;
    end else begin
      if (append_valid)
        slot_ready[append_slot] <= 1'b0;
      for (int d = 0; d < 3; d++) begin
        if (done_valid[d])
          slot_ready[done_slot[d]] <= 1'b1;
      end
    end
  end

  // drain stage 1: tag lookup and completion store read
  logic       d1_valid;
  logic [6:0] d1_slot;
  logic       d1_read;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      d1_valid <= 1'b0;
    else
      d1_valid <= pop;
  end

  always_ff @(posedge gclk) begin
    if (pop)
      d1_slot <= pop_head;
  end

  assign d1_read = slot_kind[d1_slot] == RSP_READ;

  assign completion_read_valid = d1_valid && d1_read;
  assign completion_read_bank = {d1_slot[0], completion_bank_select[d1_slot]};
  assign completion_read_row = d1_slot[6:1];

  // drain stage 2: completion data out of the store
  logic        d2_valid;
  logic [6:0]  d2_slot;
  logic [1:0]  d2_kind;
  logic [12:0] d2_stream;
  logic [1:0]  d2_status;
  logic [1:0]  d2_bank;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      d2_valid <= 1'b0;
    else
      d2_valid <= d1_valid;
  end

  always_ff @(posedge gclk) begin
    if (d1_valid) begin
      d2_slot <= d1_slot;
      d2_kind <= slot_kind[d1_slot];
      d2_stream <= slot_stream[d1_slot];
      d2_status <= slot_status[d1_slot];
      d2_bank <= completion_read_bank;
    end
  end

  logic [255:0] d2_data;

  always_comb begin
    case (d2_bank)
      2'd0: d2_data = completion_bank0;
      2'd1: d2_data = completion_bank1;
      2'd2: d2_data = completion_bank2;
      default: d2_data = completion_bank3;
    endcase
  end

  // response link, and the slot goes back at the edge that loads it
  always_ff @(posedge gclk) begin
    if (!rst_n)
      mesh_rsp_valid <= 1'b0;
    else
      mesh_rsp_valid <= d2_valid;
  end

  always_ff @(posedge gclk) begin
    if (d2_valid) begin
      mesh_rsp_opcode <= d2_kind;
      mesh_rsp_core <= d2_stream[12:6];
      mesh_rsp_txn <= d2_stream[5:0];
      mesh_rsp_status <= d2_status;
      mesh_rsp_data <= d2_kind == RSP_READ ? d2_data : '0;
    end
  end

  assign slot_free_valid = d2_valid;
  assign slot_free_slot = d2_slot;

  // responses picked and not yet answered by a credit
  // the count runs on the ungated clock because credits keep coming back while the core clock is stopped
  always_ff @(posedge clk) begin
    if (!rst_n)
      owed <= 8'd0;
    else
      owed <= owed + 8'(pop) - 8'(mesh_rsp_credit && owed != 8'd0);
  end

  assign credits_home = owed == 8'd0;

  assign busy = d1_valid || d2_valid || mesh_rsp_valid || filled != '0;

endmodule

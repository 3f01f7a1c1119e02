module omb_retire (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [4:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,

  output logic         r_valid,
  output logic [4:0]   r_queue,
  input  logic [6:0]   r_slot,
  output logic         b_valid,
  output logic [4:0]   b_queue,
  input  logic [6:0]   b_slot,

  input  logic         completion_read_valid,
  input  logic [1:0]   completion_read_bank,
  output logic         completion_write_valid,
  output logic [1:0]   completion_write_bank,
  output logic [5:0]   completion_write_row,
  output logic [255:0] completion_write_data,
  output logic [127:0] completion_bank_select,

  output logic         read_done_valid,
  output logic [6:0]   read_done_slot,
  output logic [4:0]   read_done_queue,
  output logic [1:0]   read_done_status,
  output logic         write_done_valid,
  output logic [6:0]   write_done_slot,
  output logic [4:0]   write_done_queue,
  output logic [1:0]   write_done_status,

  output logic [1:0]   errors,
  output logic         busy
);

  // R and B capture
  logic [255:0] r_data;
  logic [1:0]   r_status;
  logic [1:0]   b_status;

  logic accepting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      accepting <= 1'b1;
      r_valid <= axi_rvalid && accepting;
      b_valid <= axi_bvalid && accepting;
    end
  end

  assign axi_rready = accepting;
  assign axi_bready = accepting;

  always_ff @(posedge clk) begin
    if (axi_rvalid) begin
      r_queue <= axi_rid;
      r_status <= axi_rresp;
      r_data <= axi_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid) begin
      b_queue <= axi_bid;
      b_status <= axi_bresp;
    end
  end

  // completion store, in the bank of the pair that the drain leaves free
  logic completion_conflict;
  logic completion_second_bank;

  assign completion_conflict = completion_read_valid && completion_read_bank[1] == r_slot[0];
  assign completion_second_bank = completion_conflict && !completion_read_bank[0];

  assign completion_write_valid = r_valid;
  assign completion_write_bank = {r_slot[0], completion_second_bank};
  assign completion_write_row = r_slot[6:1];
  assign completion_write_data = r_data;

  always_ff @(posedge clk) begin
    if (r_valid)
      completion_bank_select[r_slot] <= completion_second_bank;
  end

  // completions to the response order
  assign read_done_valid = r_valid;
  assign read_done_slot = r_slot;
  assign read_done_queue = r_queue;
  assign read_done_status = r_status;
  assign write_done_valid = b_valid;
  assign write_done_slot = b_slot;
  assign write_done_queue = b_queue;
  assign write_done_status = b_status;

  assign errors = 2'(r_valid && r_status[1]) + 2'(b_valid && b_status[1]);

  assign busy = r_valid || b_valid || !accepting;

endmodule

module omb_channel_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic [2:0]       level
);

  // output register and a skid queue of three behind it
  logic [WIDTH-1:0] entry [3];
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [1:0]       count;

  logic load;
  logic queued;
  logic push;
  logic pop;

  assign load = !valid || ready;
  assign queued = count != 2'd0;
  assign push = in_valid && !(load && !queued);
  assign pop = load && queued;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return pointer == 2'd2 ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (load)
        valid <= queued || in_valid;
      if (pop)
        read_pointer <= advance(read_pointer);
      if (push)
        write_pointer <= advance(write_pointer);
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // the free entry at the write pointer takes every input, so its enable does not wait for ready
  always_ff @(posedge clk) begin
    if (in_valid)
      entry[write_pointer] <= in_data;
  end

  logic [WIDTH-1:0] oldest;

  always_comb begin
    case (read_pointer)
      2'd0: oldest = entry[0];
      2'd1: oldest = entry[1];
      default: oldest = entry[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (load && (queued || in_valid))
      data <= queued ? oldest : in_data;
  end

  assign level = 3'(valid) + 3'(count);

endmodule

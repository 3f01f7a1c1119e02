module omb_idle (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_en,
  input  logic mesh_req_valid,
  input  logic rx_valid,
  input  logic busy,
  input  logic credit_pending,
  input  logic credits_home,
  output logic clock_enable,
  output logic idle,
  output logic drained
);

  logic work;
  logic work_seen;
  logic wake_seen;

  assign work = busy || credit_pending;

  // work of the gated side is seen one cycle late, so the gate stays open for one more edge
  // after the last edge that could have started work
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_seen <= 1'b1;
      wake_seen <= 1'b1;
    end else begin
      work_seen <= work;
      wake_seen <= rx_valid || work_seen;
    end
  end

  assign clock_enable = !rst_n || !gate_en || rx_valid || credit_pending || work_seen || wake_seen;

  // a flit on the link now is in the receive register at the next edge, so it counts as captured
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
      drained <= 1'b0;
    end else begin
      idle <= !mesh_req_valid && !rx_valid && !work;
      drained <= !mesh_req_valid && !rx_valid && !busy && credits_home;
    end
  end

endmodule

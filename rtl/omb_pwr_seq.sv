module omb_pwr_seq (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic iso_req,
  input  logic hold_req,
  input  logic drain,
  input  logic drained,
  output logic core_rst_n,
  output logic iso_state,
  output logic hold_state,
  output logic drained_state,
  output logic iso_en
);

  logic       iso_q;
  logic       hold_q;
  logic [3:0] release_count;

  // core reset hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b1;
      release_count <= 4'd15;
    end else if (hold_req) begin
      hold_q <= 1'b1;
      release_count <= 4'd15;
    end else if (release_count != 4'd0) begin
      release_count <= release_count - 4'd1;
    end else begin
      hold_q <= 1'b0;
    end
  end

  // registered, so that the port reset reaches the core's wide reset tree from a flip-flop
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n & ~hold_q;
  end

  // isolation, released only once the core is out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iso_q <= 1'b1;
    end else if (iso_req) begin
      iso_q <= 1'b1;
    end else if (!hold_q) begin
      iso_q <= 1'b0;
    end
  end

  // scan_mode forces the enable low after the register, to keep the clamps from cutting scan chains
  omb_iso_clamp #(
    .WIDTH(1)
  ) u_iso_gate (
    .iso(scan_mode),
    .in (iso_q),
    .out(iso_en)
  );

  // state reported to clk_aon
  // drained counts only after the core has seen drain, because the core reports it whenever it is empty.
  // registering it also keeps the clamp off the synchronizer's input.
  always_ff @(posedge clk) begin
    drained_state <= drained & drain;
  end

  assign iso_state = iso_q;
  assign hold_state = hold_q;

endmodule

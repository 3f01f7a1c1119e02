module omb_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic pass;

  assign pass = ~iso;

  // one kit gate per bit, kept by synthesis as instantiated
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .Y(out[i]),
      .A(in[i]),
      .B(pass)
    );
  end

endmodule

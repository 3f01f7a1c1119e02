module omb_clock_probe (
  input logic clk
);

  initial
    omb_tb_pkg::bank_probes++;

  always @(posedge clk)
    omb_tb_pkg::bank_clock_edges++;

endmodule

// Bound to the macro type rather than a path, so that it also finds the banks in a flattened
// netlist. The sign-off bench may not reach inside the design, so only the gating check loads it.
bind fakeram7_64x256 omb_clock_probe u_clock_probe (.clk(clk));

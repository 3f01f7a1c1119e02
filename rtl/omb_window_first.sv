module omb_window_first #(
  parameter int N = 48
) (
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  localparam int LEVELS = $clog2(N);

  // prefix or, log depth
  logic [N-1:0] prefix [LEVELS+1];

  assign prefix[0] = request;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    for (genvar i = 0; i < N; i++) begin : g_bit
      if (i >= (1 << k)) begin : g_merge
        assign prefix[k+1][i] = prefix[k][i] | prefix[k][i-(1<<k)];
      end else begin : g_pass
        assign prefix[k+1][i] = prefix[k][i];
      end
    end
  end

  // lowest request
  assign grant[0] = request[0];

  for (genvar i = 1; i < N; i++) begin : g_grant
    assign grant[i] = request[i] & ~prefix[LEVELS][i-1];
  end

endmodule

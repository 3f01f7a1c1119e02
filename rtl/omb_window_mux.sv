module omb_window_mux #(
  parameter int N = 48,
  parameter int WIDTH = 8
) (
  input  logic [N-1:0]            select,
  input  logic [N-1:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0]        result
);

  // and-or of a one-hot select, one reduction per bit
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic [N-1:0] column;

    for (genvar n = 0; n < N; n++) begin : g_input
      assign column[n] = data[n][b];
    end

    assign result[b] = |(column & select);
  end

endmodule

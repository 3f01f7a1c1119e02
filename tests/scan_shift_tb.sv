`timescale 1ns/1ps

module scan_shift_tb;

  `include "netlist_ports.svh"
  `include "scan_probes.svh"

  // 0011 twice, then a walking one
  localparam int PATTERN_BITS = 20;
  localparam bit [0:PATTERN_BITS-1] PATTERN = 20'b0011_0011_0000_1000_0000;
  localparam int CLK_CHAINS = 9;

  int longest;
  int clk_edges = 0;
  int aon_edges = 0;
  int errors = 0;
  int checked [10];
  int found_polarity [10];

  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 clk_aon = ~clk_aon;
  end

  function automatic bit pattern_bit(int position);
    return (position >= 0 && position < PATTERN_BITS) ? PATTERN[position] : 1'b0;
  endfunction

  // A chain's output after n edges carries the bit shifted in LENGTH edges earlier. A chain of
  // unknown polarity (trace broken) takes the one of its first bit and must keep it.
  function automatic void check_chain(int index, int edges);
    int position;
    bit expected;
    position = edges - LENGTH[index];
    if (position < 0 || position >= PATTERN_BITS) begin
      return;
    end
    if (POLARITY[index] == 2 && position == 0 && !$isunknown(scan_out[index])) begin
      found_polarity[index] = scan_out[index] ^ pattern_bit(0);
    end
    expected = pattern_bit(position) ^ found_polarity[index][0];
    checked[index]++;
    if (scan_out[index] !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR chain %0d: scan_out %b after %0d edges, expected %b (bit %0d of the pattern)",
                 index, scan_out[index], edges, expected, position);
      end
    end
  endfunction

  function automatic void check_isolation(string clock);
    int low;
    low = 0;
    for (int k = 0; k < PASS_NETS; k++) begin
      if (clamp_pass[k] !== 1'b1) begin
        low++;
      end
    end
    if (low != 0 || iso_enable !== 1'b0) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR isolation in scan mode at %0d ns (%s): enable %b, %0d of %0d clamp pass inputs not high",
                 $time, clock, iso_enable, low, PASS_NETS);
      end
    end
  endfunction

  always @(posedge clk) clk_edges++;

  always @(posedge clk_aon) aon_edges++;

  always @(negedge clk) begin
    check_isolation("clk");
    for (int index = 0; index < CLK_CHAINS; index++) begin
      check_chain(index, clk_edges);
      scan_in[index] = pattern_bit(clk_edges);
    end
  end

  always @(negedge clk_aon) begin
    check_isolation("clk_aon");
    check_chain(9, aon_edges);
    scan_in[9] = pattern_bit(aon_edges);
  end

  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    aon_rst_n = 1'b1;
    pwr_good = 1'b1;
    scan_in = '0;
    longest = 0;
    for (int index = 0; index < 10; index++) begin
      found_polarity[index] = POLARITY[index] == 1;
      if (LENGTH[index] > longest) begin
        longest = LENGTH[index];
      end
    end

    wait (clk_edges > longest + PATTERN_BITS && aon_edges > longest + PATTERN_BITS);
    @(negedge clk);

    for (int index = 0; index < 10; index++) begin
      $display("chain %0d: %0d flops, %s, %0d of %0d bits checked", index, LENGTH[index],
               found_polarity[index] ? "inverting" : "not inverting", checked[index], PATTERN_BITS);
      if (checked[index] != PATTERN_BITS) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $display("scan shift result: FAIL, %0d errors", errors);
      $error("scan shift failed");
    end else begin
      $display("scan shift result: PASS");
    end
    $finish;
  end

endmodule

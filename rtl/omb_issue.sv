module omb_issue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pick_valid,
  input  logic [6:0]   pick_slot,
  input  logic [4:0]   pick_queue,
  input  logic         pick_write,
  input  logic         pick_fence,
  output logic         write_ok,
  output logic         read_ok,

  output logic         header_read_low,
  output logic         header_read_high,
  output logic [6:0]   header_read_slot,
  input  logic [63:0]  header_low,
  input  logic [63:0]  header_high,

  input  logic [127:0] wdata_bank_select,
  output logic         wdata_read_valid,
  output logic [1:0]   wdata_read_bank,
  output logic [5:0]   wdata_read_row,
  input  logic [255:0] wdata_bank0,
  input  logic [255:0] wdata_bank1,
  input  logic [255:0] wdata_bank2,
  input  logic [255:0] wdata_bank3,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [4:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [4:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,

  output logic         busy
);

  // stage 3: header and write data read
  logic pick_issue;
  logic pick_issue_write;
  logic pick_issue_read;

  assign pick_issue = pick_valid && !pick_fence;
  assign pick_issue_write = pick_issue && pick_write;
  assign pick_issue_read = pick_issue && !pick_write;

  assign header_read_low = pick_issue;
  assign header_read_high = pick_issue_write;
  assign header_read_slot = pick_slot;

  assign wdata_read_valid = pick_issue_write;
  assign wdata_read_bank = {pick_slot[0], wdata_bank_select[pick_slot]};
  assign wdata_read_row = pick_slot[6:1];

  // stage 4
  logic       s4_valid;
  logic       s4_write;
  logic [4:0] s4_queue;
  logic [1:0] s4_bank;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= pick_issue;
  end

  always_ff @(posedge clk) begin
    if (pick_issue) begin
      s4_write <= pick_write;
      s4_queue <= pick_queue;
      s4_bank <= wdata_read_bank;
    end
  end

  logic [255:0] s4_wdata;

  always_comb begin
    case (s4_bank)
      2'd0: s4_wdata = wdata_bank0;
      2'd1: s4_wdata = wdata_bank1;
      2'd2: s4_wdata = wdata_bank2;
      default: s4_wdata = wdata_bank3;
    endcase
  end

  logic [62:0]  address_payload;
  logic [287:0] wdata_payload;

  // header words hold {prot, cache, size, addr} and the byte enables
  assign address_payload = {s4_queue, header_low[57:0]};
  assign wdata_payload = {header_high[31:0], s4_wdata};

  // output registers and skid queues
  logic [62:0]  aw_payload;
  logic [62:0]  ar_payload;
  logic [287:0] w_payload;
  logic [2:0]   aw_level;
  logic [2:0]   w_level;
  logic [2:0]   ar_level;

  omb_channel_buffer #(.WIDTH(63)) u_aw_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (s4_valid && s4_write),
    .in_data  (address_payload),
    .ready    (axi_awready),
    .valid    (axi_awvalid),
    .data     (aw_payload),
    .level    (aw_level)
  );

  omb_channel_buffer #(.WIDTH(288)) u_w_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (s4_valid && s4_write),
    .in_data  (wdata_payload),
    .ready    (axi_wready),
    .valid    (axi_wvalid),
    .data     (w_payload),
    .level    (w_level)
  );

  omb_channel_buffer #(.WIDTH(63)) u_ar_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (s4_valid && !s4_write),
    .in_data  (address_payload),
    .ready    (axi_arready),
    .valid    (axi_arvalid),
    .data     (ar_payload),
    .level    (ar_level)
  );

  assign {axi_awid, axi_awprot, axi_awcache, axi_awsize, axi_awaddr} = aw_payload;
  assign {axi_arid, axi_arprot, axi_arcache, axi_arsize, axi_araddr} = ar_payload;
  assign {axi_wstrb, axi_wdata} = w_payload;

  assign axi_awlen = 8'd0;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_wlast = 1'b1;
  assign axi_arlen = 8'd0;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;

  // select gating
  // a pick lands in its buffer three edges later and the pick of this cycle is not yet seen,
  // so it counts as made whenever the select was allowed to make it
  logic [3:0] aw_demand;
  logic [3:0] w_demand;
  logic [3:0] ar_demand;

  assign aw_demand = 4'(aw_level) - 4'(axi_awvalid && axi_awready) + 4'(s4_valid && s4_write)
                     + 4'(pick_issue_write) + 4'(write_ok);
  assign w_demand = 4'(w_level) - 4'(axi_wvalid && axi_wready) + 4'(s4_valid && s4_write)
                    + 4'(pick_issue_write) + 4'(write_ok);
  assign ar_demand = 4'(ar_level) - 4'(axi_arvalid && axi_arready) + 4'(s4_valid && !s4_write)
                     + 4'(pick_issue_read) + 4'(read_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ok <= 1'b0;
      read_ok <= 1'b0;
    end else begin
      write_ok <= aw_demand <= 4'd3 && w_demand <= 4'd3;
      read_ok <= ar_demand <= 4'd3;
    end
  end

  assign busy = s4_valid || aw_level != 3'd0 || w_level != 3'd0 || ar_level != 3'd0;

endmodule

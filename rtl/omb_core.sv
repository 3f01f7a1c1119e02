module omb_core #(
  parameter int W = 58
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         gate_en,
  input  logic         drain,
  input  logic [7:0]   rsp_credits,
  input  logic [3:0]   region_enable,
  input  logic [3:0][31:0] region_base,
  input  logic [3:0][31:0] region_mask,

  input  logic         mesh_req_valid,
  input  logic [1:0]   mesh_req_opcode,
  input  logic [6:0]   mesh_req_core,
  input  logic [5:0]   mesh_req_txn,
  input  logic         mesh_req_serialize,
  input  logic [3:0]   mesh_req_cache,
  input  logic [2:0]   mesh_req_prot,
  input  logic [47:0]  mesh_req_addr,
  input  logic [2:0]   mesh_req_size,
  input  logic [31:0]  mesh_req_be,
  input  logic [255:0] mesh_req_data,
  output logic         mesh_req_credit,

  output logic         mesh_rsp_valid,
  output logic [1:0]   mesh_rsp_opcode,
  output logic [6:0]   mesh_rsp_core,
  output logic [5:0]   mesh_rsp_txn,
  output logic [1:0]   mesh_rsp_status,
  output logic [255:0] mesh_rsp_data,
  input  logic         mesh_rsp_credit,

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
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [4:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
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
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic         idle,
  output logic         drained,
  output logic [6:0]   entries,
  output logic [1:0]   errors
);

  // root clock gate
  logic gclk;
  logic clock_enable;

  omb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // ingress to window, response order and stores
  logic         req_valid;
  logic [6:0]   req_core;
  logic [5:0]   req_txn;
  logic         req_write;
  logic         req_fence;
  logic         req_device;
  logic [3:0]   req_region;
  logic         req_serialize;
  logic         alloc_valid;
  logic [6:0]   alloc_slot;
  logic [4:0]   alloc_queue;
  logic [1:0]   alloc_kind;
  logic [6:0]   alloc_core;
  logic [5:0]   alloc_txn;
  logic         header_write;
  logic [63:0]  header_write_low;
  logic [63:0]  header_write_high;
  logic         wdata_write_valid;
  logic [1:0]   wdata_write_bank;
  logic [5:0]   wdata_write_row;
  logic [255:0] wdata_write_data;
  logic [127:0] wdata_bank_select;

  // window
  logic       write_ok;
  logic       read_ok;
  logic       pick_valid;
  logic [6:0] pick_slot;
  logic [4:0] pick_queue;
  logic       pick_write;
  logic       pick_fence;
  logic       r_valid;
  logic [4:0] r_queue;
  logic [6:0] r_slot;
  logic       b_valid;
  logic [4:0] b_queue;
  logic [6:0] b_slot;
  logic [1:0] freed;
  logic       window_empty;

  // issue
  logic         header_read_low;
  logic         header_read_high;
  logic [6:0]   header_read_slot;
  logic [63:0]  header_read_data_low;
  logic [63:0]  header_read_data_high;
  logic         wdata_read_valid;
  logic [1:0]   wdata_read_bank;
  logic [5:0]   wdata_read_row;
  logic [255:0] wdata_bank_data [4];

  // retire and response
  logic         completion_write_valid;
  logic [1:0]   completion_write_bank;
  logic [5:0]   completion_write_row;
  logic [255:0] completion_write_data;
  logic [127:0] completion_bank_select;
  logic         completion_read_valid;
  logic [1:0]   completion_read_bank;
  logic [5:0]   completion_read_row;
  logic [255:0] completion_bank_data [4];
  logic         read_done_valid;
  logic [6:0]   read_done_slot;
  logic [4:0]   read_done_queue;
  logic [1:0]   read_done_status;
  logic         write_done_valid;
  logic [6:0]   write_done_slot;
  logic [4:0]   write_done_queue;
  logic [1:0]   write_done_status;
  logic         slot_free_valid;
  logic [6:0]   slot_free_slot;
  logic         credits_home;

  // activity
  logic ingress_busy;
  logic credit_pending;
  logic issue_busy;
  logic retire_busy;
  logic resp_busy;
  logic window_busy;
  logic busy;

  omb_ingress #(.W(W)) u_ingress (
    .clk                (clk),
    .gclk               (gclk),
    .rst_n              (rst_n),
    .drain              (drain),
    .region_enable      (region_enable),
    .region_base        (region_base),
    .region_mask        (region_mask),
    .mesh_req_valid     (mesh_req_valid),
    .mesh_req_opcode    (mesh_req_opcode),
    .mesh_req_core      (mesh_req_core),
    .mesh_req_txn       (mesh_req_txn),
    .mesh_req_serialize (mesh_req_serialize),
    .mesh_req_cache     (mesh_req_cache),
    .mesh_req_prot      (mesh_req_prot),
    .mesh_req_addr      (mesh_req_addr),
    .mesh_req_size      (mesh_req_size),
    .mesh_req_be        (mesh_req_be),
    .mesh_req_data      (mesh_req_data),
    .mesh_req_credit    (mesh_req_credit),
    .req_valid          (req_valid),
    .req_core           (req_core),
    .req_txn            (req_txn),
    .req_write          (req_write),
    .req_fence          (req_fence),
    .req_device         (req_device),
    .req_region         (req_region),
    .req_serialize      (req_serialize),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_queue        (alloc_queue),
    .alloc_kind         (alloc_kind),
    .alloc_core         (alloc_core),
    .alloc_txn          (alloc_txn),
    .header_write       (header_write),
    .header_low         (header_write_low),
    .header_high        (header_write_high),
    .wdata_read_valid   (wdata_read_valid),
    .wdata_read_bank    (wdata_read_bank),
    .wdata_write_valid  (wdata_write_valid),
    .wdata_write_bank   (wdata_write_bank),
    .wdata_write_row    (wdata_write_row),
    .wdata_write_data   (wdata_write_data),
    .wdata_bank_select  (wdata_bank_select),
    .freed              (freed),
    .slot_free_valid    (slot_free_valid),
    .slot_free_slot     (slot_free_slot),
    .busy               (ingress_busy),
    .credit_pending     (credit_pending)
  );

  omb_window #(.W(W)) u_window (
    .clk           (gclk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_core      (req_core),
    .req_txn       (req_txn),
    .req_write     (req_write),
    .req_fence     (req_fence),
    .req_device    (req_device),
    .req_region    (req_region),
    .req_serialize (req_serialize),
    .alloc_slot    (alloc_slot),
    .alloc_queue   (alloc_queue),
    .write_ok      (write_ok),
    .read_ok       (read_ok),
    .pick_valid    (pick_valid),
    .pick_slot     (pick_slot),
    .pick_queue    (pick_queue),
    .pick_write    (pick_write),
    .pick_fence    (pick_fence),
    .r_valid       (r_valid),
    .r_queue       (r_queue),
    .r_slot        (r_slot),
    .b_valid       (b_valid),
    .b_queue       (b_queue),
    .b_slot        (b_slot),
    .freed         (freed),
    .empty         (window_empty),
    .occupancy     (entries)
  );

  omb_issue u_issue (
    .clk               (gclk),
    .rst_n             (rst_n),
    .pick_valid        (pick_valid),
    .pick_slot         (pick_slot),
    .pick_queue        (pick_queue),
    .pick_write        (pick_write),
    .pick_fence        (pick_fence),
    .write_ok          (write_ok),
    .read_ok           (read_ok),
    .header_read_low   (header_read_low),
    .header_read_high  (header_read_high),
    .header_read_slot  (header_read_slot),
    .header_low        (header_read_data_low),
    .header_high       (header_read_data_high),
    .wdata_bank_select (wdata_bank_select),
    .wdata_read_valid  (wdata_read_valid),
    .wdata_read_bank   (wdata_read_bank),
    .wdata_read_row    (wdata_read_row),
    .wdata_bank0       (wdata_bank_data[0]),
    .wdata_bank1       (wdata_bank_data[1]),
    .wdata_bank2       (wdata_bank_data[2]),
    .wdata_bank3       (wdata_bank_data[3]),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_awlock        (axi_awlock),
    .axi_awcache       (axi_awcache),
    .axi_awprot        (axi_awprot),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arlock        (axi_arlock),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .busy              (issue_busy)
  );

  omb_retire u_retire (
    .clk                    (gclk),
    .rst_n                  (rst_n),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_bid                (axi_bid),
    .axi_bresp              (axi_bresp),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_rid                (axi_rid),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .r_valid                (r_valid),
    .r_queue                (r_queue),
    .r_slot                 (r_slot),
    .b_valid                (b_valid),
    .b_queue                (b_queue),
    .b_slot                 (b_slot),
    .completion_read_valid  (completion_read_valid),
    .completion_read_bank   (completion_read_bank),
    .completion_write_valid (completion_write_valid),
    .completion_write_bank  (completion_write_bank),
    .completion_write_row   (completion_write_row),
    .completion_write_data  (completion_write_data),
    .completion_bank_select (completion_bank_select),
    .read_done_valid        (read_done_valid),
    .read_done_slot         (read_done_slot),
    .read_done_queue        (read_done_queue),
    .read_done_status       (read_done_status),
    .write_done_valid       (write_done_valid),
    .write_done_slot        (write_done_slot),
    .write_done_queue       (write_done_queue),
    .write_done_status      (write_done_status),
    .errors                 (errors),
    .busy                   (retire_busy)
  );

  omb_resp u_resp (
    .clk                    (clk),
    .gclk                   (gclk),
    .rst_n                  (rst_n),
    .rsp_credits            (rsp_credits),
    .append_valid           (alloc_valid),
    .append_slot            (alloc_slot),
    .append_queue           (alloc_queue),
    .append_kind            (alloc_kind),
    .append_core            (alloc_core),
    .append_txn             (alloc_txn),
    .read_done_valid        (read_done_valid),
    .read_done_slot         (read_done_slot),
    .read_done_queue        (read_done_queue),
    .read_done_status       (read_done_status),
    .write_done_valid       (write_done_valid),
    .write_done_slot        (write_done_slot),
    .write_done_queue       (write_done_queue),
    .write_done_status      (write_done_status),
    .fence_done_valid       (pick_valid && pick_fence),
    .fence_done_slot        (pick_slot),
    .fence_done_queue       (pick_queue),
    .completion_bank_select (completion_bank_select),
    .completion_read_valid  (completion_read_valid),
    .completion_read_bank   (completion_read_bank),
    .completion_read_row    (completion_read_row),
    .completion_bank0       (completion_bank_data[0]),
    .completion_bank1       (completion_bank_data[1]),
    .completion_bank2       (completion_bank_data[2]),
    .completion_bank3       (completion_bank_data[3]),
    .mesh_rsp_valid         (mesh_rsp_valid),
    .mesh_rsp_opcode        (mesh_rsp_opcode),
    .mesh_rsp_core          (mesh_rsp_core),
    .mesh_rsp_txn           (mesh_rsp_txn),
    .mesh_rsp_status        (mesh_rsp_status),
    .mesh_rsp_data          (mesh_rsp_data),
    .mesh_rsp_credit        (mesh_rsp_credit),
    .slot_free_valid        (slot_free_valid),
    .slot_free_slot         (slot_free_slot),
    .credits_home           (credits_home),
    .busy                   (resp_busy)
  );

  // idle detection
  assign window_busy = !window_empty || pick_valid || freed != 2'd0;
  assign busy = ingress_busy || window_busy || issue_busy || retire_busy || resp_busy;

  omb_idle u_idle (
    .clk            (clk),
    .rst_n          (rst_n),
    .gate_en        (gate_en),
    .mesh_req_valid (mesh_req_valid),
    .rx_valid       (req_valid),
    .busy           (busy),
    .credit_pending (credit_pending),
    .credits_home   (credits_home),
    .clock_enable   (clock_enable),
    .idle           (idle),
    .drained        (drained)
  );

  // header store, two macros side by side
  omb_rf_128x64 u_hdr_lo (
    .clk           (gclk),
    .write         (header_write),
    .write_address (alloc_slot),
    .write_data    (header_write_low),
    .read          (header_read_low),
    .read_address  (header_read_slot),
    .read_data     (header_read_data_low)
  );

  omb_rf_128x64 u_hdr_hi (
    .clk           (gclk),
    .write         (header_write),
    .write_address (alloc_slot),
    .write_data    (header_write_high),
    .read          (header_read_high),
    .read_address  (header_read_slot),
    .read_data     (header_read_data_high)
  );

  // write data store
  logic [3:0]   wdata_write_hit;
  logic [3:0]   wdata_read_hit;
  logic [5:0]   wdata_address [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      wdata_write_hit[bank] = wdata_write_valid && wdata_write_bank == 2'(bank);
      wdata_read_hit[bank] = wdata_read_valid && wdata_read_bank == 2'(bank);
      wdata_address[bank] = wdata_write_hit[bank] ? wdata_write_row : wdata_read_row;
    end
  end

  omb_sram_64x256 u_wdata_bank0 (
    .clk        (gclk),
    .enable     (wdata_write_hit[0] || wdata_read_hit[0]),
    .write      (wdata_write_hit[0]),
    .address    (wdata_address[0]),
    .write_data (wdata_write_data),
    .read_data  (wdata_bank_data[0])
  );

  omb_sram_64x256 u_wdata_bank1 (
    .clk        (gclk),
    .enable     (wdata_write_hit[1] || wdata_read_hit[1]),
    .write      (wdata_write_hit[1]),
    .address    (wdata_address[1]),
    .write_data (wdata_write_data),
    .read_data  (wdata_bank_data[1])
  );

  omb_sram_64x256 u_wdata_bank2 (
    .clk        (gclk),
    .enable     (wdata_write_hit[2] || wdata_read_hit[2]),
    .write      (wdata_write_hit[2]),
    .address    (wdata_address[2]),
    .write_data (wdata_write_data),
    .read_data  (wdata_bank_data[2])
  );

  omb_sram_64x256 u_wdata_bank3 (
    .clk        (gclk),
    .enable     (wdata_write_hit[3] || wdata_read_hit[3]),
    .write      (wdata_write_hit[3]),
    .address    (wdata_address[3]),
    .write_data (wdata_write_data),
    .read_data  (wdata_bank_data[3])
  );

  // a single-port bank that is read and written in one cycle would lose the read
  always_ff @(posedge gclk) begin
    if (rst_n)
      assert ((wdata_write_hit & wdata_read_hit) == 4'b0000)
        else $error("write-data bank read and written in one cycle");
  end

  // completion store
  logic [3:0]   completion_write_hit;
  logic [3:0]   completion_read_hit;
  logic [5:0]   completion_address [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      completion_write_hit[bank] = completion_write_valid && completion_write_bank == 2'(bank);
      completion_read_hit[bank] = completion_read_valid && completion_read_bank == 2'(bank);
      completion_address[bank] = completion_write_hit[bank] ? completion_write_row : completion_read_row;
    end
  end

  omb_sram_64x256 u_cpl_bank0 (
    .clk        (gclk),
    .enable     (completion_write_hit[0] || completion_read_hit[0]),
    .write      (completion_write_hit[0]),
    .address    (completion_address[0]),
    .write_data (completion_write_data),
    .read_data  (completion_bank_data[0])
  );

  omb_sram_64x256 u_cpl_bank1 (
    .clk        (gclk),
    .enable     (completion_write_hit[1] || completion_read_hit[1]),
    .write      (completion_write_hit[1]),
    .address    (completion_address[1]),
    .write_data (completion_write_data),
    .read_data  (completion_bank_data[1])
  );

  omb_sram_64x256 u_cpl_bank2 (
    .clk        (gclk),
    .enable     (completion_write_hit[2] || completion_read_hit[2]),
    .write      (completion_write_hit[2]),
    .address    (completion_address[2]),
    .write_data (completion_write_data),
    .read_data  (completion_bank_data[2])
  );

  omb_sram_64x256 u_cpl_bank3 (
    .clk        (gclk),
    .enable     (completion_write_hit[3] || completion_read_hit[3]),
    .write      (completion_write_hit[3]),
    .address    (completion_address[3]),
    .write_data (completion_write_data),
    .read_data  (completion_bank_data[3])
  );

  always_ff @(posedge gclk) begin
    if (rst_n)
      assert ((completion_write_hit & completion_read_hit) == 4'b0000)
        else $error("completion bank read and written in one cycle");
  end

endmodule

module luffa_omb #(
  parameter int W = 58
) (
  // clocks, resets and test
  input  logic          clk,
  input  logic          clk_aon,
  input  logic          rst_n,
  input  logic          aon_rst_n,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [9:0]    scan_in,
  output logic [9:0]    scan_out,

  // mesh request link
  input  logic          mesh_req_valid,
  input  logic [1:0]    mesh_req_opcode,
  input  logic [6:0]    mesh_req_core,
  input  logic [5:0]    mesh_req_txn,
  input  logic          mesh_req_serialize,
  input  logic [3:0]    mesh_req_cache,
  input  logic [2:0]    mesh_req_prot,
  input  logic [47:0]   mesh_req_addr,
  input  logic [2:0]    mesh_req_size,
  input  logic [31:0]   mesh_req_be,
  input  logic [255:0]  mesh_req_data,
  output logic          mesh_req_credit,

  // mesh response link
  output logic          mesh_rsp_valid,
  output logic [1:0]    mesh_rsp_opcode,
  output logic [6:0]    mesh_rsp_core,
  output logic [5:0]    mesh_rsp_txn,
  output logic [1:0]    mesh_rsp_status,
  output logic [255:0]  mesh_rsp_data,
  input  logic          mesh_rsp_credit,

  // AXI4 master
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [4:0]    axi_awid,
  output logic [47:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic          axi_awlock,
  output logic [3:0]    axi_awcache,
  output logic [2:0]    axi_awprot,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [4:0]    axi_bid,
  input  logic [1:0]    axi_bresp,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [4:0]    axi_arid,
  output logic [47:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  output logic          axi_arlock,
  output logic [3:0]    axi_arcache,
  output logic [2:0]    axi_arprot,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [4:0]    axi_rid,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  // AHB-Lite slave
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // power handshake
  input  logic          pwr_req,
  input  logic          pwr_good,
  output logic          pwr_ack
);

  logic         core_rst_n;
  logic         core_drain;
  logic         core_gate_en;
  logic [7:0]   core_rsp_credits;
  logic [3:0]   core_region_enable;
  logic [3:0][31:0] core_region_base;
  logic [3:0][31:0] core_region_mask;
  logic         core_idle;
  logic         core_drained;
  logic [6:0]   core_entries;
  logic [1:0]   core_errors;
  logic         core_mesh_req_credit;
  logic         core_mesh_rsp_valid;
  logic [1:0]   core_mesh_rsp_opcode;
  logic [6:0]   core_mesh_rsp_core;
  logic [5:0]   core_mesh_rsp_txn;
  logic [1:0]   core_mesh_rsp_status;
  logic [255:0] core_mesh_rsp_data;
  logic         core_axi_awvalid;
  logic [4:0]   core_axi_awid;
  logic [47:0]  core_axi_awaddr;
  logic [7:0]   core_axi_awlen;
  logic [2:0]   core_axi_awsize;
  logic [1:0]   core_axi_awburst;
  logic         core_axi_awlock;
  logic [3:0]   core_axi_awcache;
  logic [2:0]   core_axi_awprot;
  logic         core_axi_wvalid;
  logic [255:0] core_axi_wdata;
  logic [31:0]  core_axi_wstrb;
  logic         core_axi_wlast;
  logic         core_axi_bready;
  logic         core_axi_arvalid;
  logic [4:0]   core_axi_arid;
  logic [47:0]  core_axi_araddr;
  logic [7:0]   core_axi_arlen;
  logic [2:0]   core_axi_arsize;
  logic [1:0]   core_axi_arburst;
  logic         core_axi_arlock;
  logic [3:0]   core_axi_arcache;
  logic [2:0]   core_axi_arprot;
  logic         core_axi_rready;

  assign scan_out = '0;

  omb_core #(
    .W(W)
  ) u_core (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .gate_en           (core_gate_en),
    .drain             (core_drain),
    .rsp_credits       (core_rsp_credits),
    .region_enable     (core_region_enable),
    .region_base       (core_region_base),
    .region_mask       (core_region_mask),
    .mesh_req_valid    (mesh_req_valid),
    .mesh_req_opcode   (mesh_req_opcode),
    .mesh_req_core     (mesh_req_core),
    .mesh_req_txn      (mesh_req_txn),
    .mesh_req_serialize(mesh_req_serialize),
    .mesh_req_cache    (mesh_req_cache),
    .mesh_req_prot     (mesh_req_prot),
    .mesh_req_addr     (mesh_req_addr),
    .mesh_req_size     (mesh_req_size),
    .mesh_req_be       (mesh_req_be),
    .mesh_req_data     (mesh_req_data),
    .mesh_req_credit   (core_mesh_req_credit),
    .mesh_rsp_valid    (core_mesh_rsp_valid),
    .mesh_rsp_opcode   (core_mesh_rsp_opcode),
    .mesh_rsp_core     (core_mesh_rsp_core),
    .mesh_rsp_txn      (core_mesh_rsp_txn),
    .mesh_rsp_status   (core_mesh_rsp_status),
    .mesh_rsp_data     (core_mesh_rsp_data),
    .mesh_rsp_credit   (mesh_rsp_credit),
    .axi_awvalid       (core_axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (core_axi_awid),
    .axi_awaddr        (core_axi_awaddr),
    .axi_awlen         (core_axi_awlen),
    .axi_awsize        (core_axi_awsize),
    .axi_awburst       (core_axi_awburst),
    .axi_awlock        (core_axi_awlock),
    .axi_awcache       (core_axi_awcache),
    .axi_awprot        (core_axi_awprot),
    .axi_wvalid        (core_axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (core_axi_wdata),
    .axi_wstrb         (core_axi_wstrb),
    .axi_wlast         (core_axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (core_axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (core_axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (core_axi_arid),
    .axi_araddr        (core_axi_araddr),
    .axi_arlen         (core_axi_arlen),
    .axi_arsize        (core_axi_arsize),
    .axi_arburst       (core_axi_arburst),
    .axi_arlock        (core_axi_arlock),
    .axi_arcache       (core_axi_arcache),
    .axi_arprot        (core_axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (core_axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .idle              (core_idle),
    .drained           (core_drained),
    .entries           (core_entries),
    .errors            (core_errors)
  );

  omb_aon #(
    .W(W)
  ) u_aon (
    .clk                 (clk),
    .clk_aon             (clk_aon),
    .rst_n               (rst_n),
    .aon_rst_n           (aon_rst_n),
    .scan_mode           (scan_mode),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .pwr_req             (pwr_req),
    .pwr_good            (pwr_good),
    .pwr_ack             (pwr_ack),
    .core_rst_n          (core_rst_n),
    .core_drain          (core_drain),
    .core_gate_en        (core_gate_en),
    .core_rsp_credits    (core_rsp_credits),
    .core_region_enable  (core_region_enable),
    .core_region_base    (core_region_base),
    .core_region_mask    (core_region_mask),
    .core_mesh_req_credit(core_mesh_req_credit),
    .core_mesh_rsp_valid (core_mesh_rsp_valid),
    .core_mesh_rsp_opcode(core_mesh_rsp_opcode),
    .core_mesh_rsp_core  (core_mesh_rsp_core),
    .core_mesh_rsp_txn   (core_mesh_rsp_txn),
    .core_mesh_rsp_status(core_mesh_rsp_status),
    .core_mesh_rsp_data  (core_mesh_rsp_data),
    .core_axi_awvalid    (core_axi_awvalid),
    .core_axi_awid       (core_axi_awid),
    .core_axi_awaddr     (core_axi_awaddr),
    .core_axi_awlen      (core_axi_awlen),
    .core_axi_awsize     (core_axi_awsize),
    .core_axi_awburst    (core_axi_awburst),
    .core_axi_awlock     (core_axi_awlock),
    .core_axi_awcache    (core_axi_awcache),
    .core_axi_awprot     (core_axi_awprot),
    .core_axi_wvalid     (core_axi_wvalid),
    .core_axi_wdata      (core_axi_wdata),
    .core_axi_wstrb      (core_axi_wstrb),
    .core_axi_wlast      (core_axi_wlast),
    .core_axi_bready     (core_axi_bready),
    .core_axi_arvalid    (core_axi_arvalid),
    .core_axi_arid       (core_axi_arid),
    .core_axi_araddr     (core_axi_araddr),
    .core_axi_arlen      (core_axi_arlen),
    .core_axi_arsize     (core_axi_arsize),
    .core_axi_arburst    (core_axi_arburst),
    .core_axi_arlock     (core_axi_arlock),
    .core_axi_arcache    (core_axi_arcache),
    .core_axi_arprot     (core_axi_arprot),
    .core_axi_rready     (core_axi_rready),
    .core_idle           (core_idle),
    .core_drained        (core_drained),
    .core_entries        (core_entries),
    .core_errors         (core_errors),
    .mesh_req_credit     (mesh_req_credit),
    .mesh_rsp_valid      (mesh_rsp_valid),
    .mesh_rsp_opcode     (mesh_rsp_opcode),
    .mesh_rsp_core       (mesh_rsp_core),
    .mesh_rsp_txn        (mesh_rsp_txn),
    .mesh_rsp_status     (mesh_rsp_status),
    .mesh_rsp_data       (mesh_rsp_data),
    .axi_awvalid         (axi_awvalid),
    .axi_awid            (axi_awid),
    .axi_awaddr          (axi_awaddr),
    .axi_awlen           (axi_awlen),
    .axi_awsize          (axi_awsize),
    .axi_awburst         (axi_awburst),
    .axi_awlock          (axi_awlock),
    .axi_awcache         (axi_awcache),
    .axi_awprot          (axi_awprot),
    .axi_wvalid          (axi_wvalid),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wlast           (axi_wlast),
    .axi_bready          (axi_bready),
    .axi_arvalid         (axi_arvalid),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_arsize          (axi_arsize),
    .axi_arburst         (axi_arburst),
    .axi_arlock          (axi_arlock),
    .axi_arcache         (axi_arcache),
    .axi_arprot          (axi_arprot),
    .axi_rready          (axi_rready)
  );

endmodule

// inputs start at 0 unless the testbench drives them
logic clk = '0;
logic clk_aon = '0;
logic rst_n = '0;
logic aon_rst_n = '0;
logic scan_en = '0;
logic scan_mode = '0;
logic [9:0] scan_in = '0;
logic mesh_req_valid = '0;
logic [1:0] mesh_req_opcode = '0;
logic [6:0] mesh_req_core = '0;
logic [5:0] mesh_req_txn = '0;
logic mesh_req_serialize = '0;
logic [3:0] mesh_req_cache = '0;
logic [2:0] mesh_req_prot = '0;
logic [47:0] mesh_req_addr = '0;
logic [2:0] mesh_req_size = '0;
logic [31:0] mesh_req_be = '0;
logic [255:0] mesh_req_data = '0;
logic mesh_rsp_credit = '0;
logic axi_awready = '0;
logic axi_wready = '0;
logic axi_bvalid = '0;
logic [4:0] axi_bid = '0;
logic [1:0] axi_bresp = '0;
logic axi_arready = '0;
logic axi_rvalid = '0;
logic [4:0] axi_rid = '0;
logic [255:0] axi_rdata = '0;
logic [1:0] axi_rresp = '0;
logic axi_rlast = '0;
logic ahb_hsel = '0;
logic [11:0] ahb_haddr = '0;
logic [1:0] ahb_htrans = '0;
logic ahb_hwrite = '0;
logic [2:0] ahb_hsize = '0;
logic [31:0] ahb_hwdata = '0;
logic ahb_hready = '0;
logic pwr_req = '0;
logic pwr_good = '0;

wire [9:0] scan_out;
wire mesh_req_credit;
wire mesh_rsp_valid;
wire [1:0] mesh_rsp_opcode;
wire [6:0] mesh_rsp_core;
wire [5:0] mesh_rsp_txn;
wire [1:0] mesh_rsp_status;
wire [255:0] mesh_rsp_data;
wire axi_awvalid;
wire [4:0] axi_awid;
wire [47:0] axi_awaddr;
wire [7:0] axi_awlen;
wire [2:0] axi_awsize;
wire [1:0] axi_awburst;
wire axi_awlock;
wire [3:0] axi_awcache;
wire [2:0] axi_awprot;
wire axi_wvalid;
wire [255:0] axi_wdata;
wire [31:0] axi_wstrb;
wire axi_wlast;
wire axi_bready;
wire axi_arvalid;
wire [4:0] axi_arid;
wire [47:0] axi_araddr;
wire [7:0] axi_arlen;
wire [2:0] axi_arsize;
wire [1:0] axi_arburst;
wire axi_arlock;
wire [3:0] axi_arcache;
wire [2:0] axi_arprot;
wire axi_rready;
wire ahb_hreadyout;
wire ahb_hresp;
wire [31:0] ahb_hrdata;
wire pwr_ack;

luffa_omb dut (.*);

// every output, first port in the most significant bits
localparam int OUTPUT_BITS = 762;
localparam int OUTPUT_PORTS = 36;
wire [OUTPUT_BITS-1:0] block_outputs = {
  scan_out,
  mesh_req_credit,
  mesh_rsp_valid,
  mesh_rsp_opcode,
  mesh_rsp_core,
  mesh_rsp_txn,
  mesh_rsp_status,
  mesh_rsp_data,
  axi_awvalid,
  axi_awid,
  axi_awaddr,
  axi_awlen,
  axi_awsize,
  axi_awburst,
  axi_awlock,
  axi_awcache,
  axi_awprot,
  axi_wvalid,
  axi_wdata,
  axi_wstrb,
  axi_wlast,
  axi_bready,
  axi_arvalid,
  axi_arid,
  axi_araddr,
  axi_arlen,
  axi_arsize,
  axi_arburst,
  axi_arlock,
  axi_arcache,
  axi_arprot,
  axi_rready,
  ahb_hreadyout,
  ahb_hresp,
  ahb_hrdata,
  pwr_ack
};
localparam string OUTPUT_NAMES [OUTPUT_PORTS] = '{
  "scan_out",
  "mesh_req_credit",
  "mesh_rsp_valid",
  "mesh_rsp_opcode",
  "mesh_rsp_core",
  "mesh_rsp_txn",
  "mesh_rsp_status",
  "mesh_rsp_data",
  "axi_awvalid",
  "axi_awid",
  "axi_awaddr",
  "axi_awlen",
  "axi_awsize",
  "axi_awburst",
  "axi_awlock",
  "axi_awcache",
  "axi_awprot",
  "axi_wvalid",
  "axi_wdata",
  "axi_wstrb",
  "axi_wlast",
  "axi_bready",
  "axi_arvalid",
  "axi_arid",
  "axi_araddr",
  "axi_arlen",
  "axi_arsize",
  "axi_arburst",
  "axi_arlock",
  "axi_arcache",
  "axi_arprot",
  "axi_rready",
  "ahb_hreadyout",
  "ahb_hresp",
  "ahb_hrdata",
  "pwr_ack"
};
localparam int OUTPUT_WIDTHS [OUTPUT_PORTS] = '{
  10,
  1,
  1,
  2,
  7,
  6,
  2,
  256,
  1,
  5,
  48,
  8,
  3,
  2,
  1,
  4,
  3,
  1,
  256,
  32,
  1,
  1,
  1,
  5,
  48,
  8,
  3,
  2,
  1,
  4,
  3,
  1,
  1,
  1,
  32,
  1
};

function automatic string output_bit_name(int position);
  for (int port = OUTPUT_PORTS - 1; port >= 0; port--) begin
    if (position < OUTPUT_WIDTHS[port]) begin
      return OUTPUT_WIDTHS[port] == 1 ? OUTPUT_NAMES[port] : $sformatf("%s[%0d]", OUTPUT_NAMES[port], position);
    end
    position -= OUTPUT_WIDTHS[port];
  end
  return "";
endfunction

// control outputs
localparam int CONTROL_BITS = 10;
wire [CONTROL_BITS-1:0] control_outputs = {
  mesh_req_credit,
  mesh_rsp_valid,
  axi_awvalid,
  axi_wvalid,
  axi_bready,
  axi_arvalid,
  axi_rready,
  ahb_hreadyout,
  ahb_hresp,
  pwr_ack
};
localparam string CONTROL_NAMES [CONTROL_BITS] = '{
  "mesh_req_credit",
  "mesh_rsp_valid",
  "axi_awvalid",
  "axi_wvalid",
  "axi_bready",
  "axi_arvalid",
  "axi_rready",
  "ahb_hreadyout",
  "ahb_hresp",
  "pwr_ack"
};

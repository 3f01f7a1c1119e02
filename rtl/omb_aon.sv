module omb_aon #(
  parameter int W = 58
) (
  input  logic         clk,
  input  logic         clk_aon,
  input  logic         rst_n,
  input  logic         aon_rst_n,
  input  logic         scan_mode,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // power handshake
  input  logic         pwr_req,
  input  logic         pwr_good,
  output logic         pwr_ack,

  // control of the switched region
  output logic         core_rst_n,
  output logic         core_drain,
  output logic         core_gate_en,
  output logic [7:0]   core_rsp_credits,
  output logic [3:0]   core_region_enable,
  output logic [3:0][31:0] core_region_base,
  output logic [3:0][31:0] core_region_mask,

  // switched region outputs
  input  logic         core_mesh_req_credit,
  input  logic         core_mesh_rsp_valid,
  input  logic [1:0]   core_mesh_rsp_opcode,
  input  logic [6:0]   core_mesh_rsp_core,
  input  logic [5:0]   core_mesh_rsp_txn,
  input  logic [1:0]   core_mesh_rsp_status,
  input  logic [255:0] core_mesh_rsp_data,
  input  logic         core_axi_awvalid,
  input  logic [4:0]   core_axi_awid,
  input  logic [47:0]  core_axi_awaddr,
  input  logic [7:0]   core_axi_awlen,
  input  logic [2:0]   core_axi_awsize,
  input  logic [1:0]   core_axi_awburst,
  input  logic         core_axi_awlock,
  input  logic [3:0]   core_axi_awcache,
  input  logic [2:0]   core_axi_awprot,
  input  logic         core_axi_wvalid,
  input  logic [255:0] core_axi_wdata,
  input  logic [31:0]  core_axi_wstrb,
  input  logic         core_axi_wlast,
  input  logic         core_axi_bready,
  input  logic         core_axi_arvalid,
  input  logic [4:0]   core_axi_arid,
  input  logic [47:0]  core_axi_araddr,
  input  logic [7:0]   core_axi_arlen,
  input  logic [2:0]   core_axi_arsize,
  input  logic [1:0]   core_axi_arburst,
  input  logic         core_axi_arlock,
  input  logic [3:0]   core_axi_arcache,
  input  logic [2:0]   core_axi_arprot,
  input  logic         core_axi_rready,
  input  logic         core_idle,
  input  logic         core_drained,
  input  logic [6:0]   core_entries,
  input  logic [1:0]   core_errors,

  // clamped block outputs
  output logic         mesh_req_credit,
  output logic         mesh_rsp_valid,
  output logic [1:0]   mesh_rsp_opcode,
  output logic [6:0]   mesh_rsp_core,
  output logic [5:0]   mesh_rsp_txn,
  output logic [1:0]   mesh_rsp_status,
  output logic [255:0] mesh_rsp_data,
  output logic         axi_awvalid,
  output logic [4:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_bready,
  output logic         axi_arvalid,
  output logic [4:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic         axi_rready
);

  logic iso_en;

  // isolation clamps
  omb_iso_clamp #(
    .WIDTH(1)
  ) u_clamp_req_credit (
    .iso(iso_en),
    .in (core_mesh_req_credit),
    .out(mesh_req_credit)
  );

  omb_iso_clamp #(
    .WIDTH(274)
  ) u_clamp_rsp (
    .iso(iso_en),
    .in ({core_mesh_rsp_valid, core_mesh_rsp_opcode, core_mesh_rsp_core, core_mesh_rsp_txn,
          core_mesh_rsp_status, core_mesh_rsp_data}),
    .out({mesh_rsp_valid, mesh_rsp_opcode, mesh_rsp_core, mesh_rsp_txn,
          mesh_rsp_status, mesh_rsp_data})
  );

  omb_iso_clamp #(
    .WIDTH(75)
  ) u_clamp_aw (
    .iso(iso_en),
    .in ({core_axi_awvalid, core_axi_awid, core_axi_awaddr, core_axi_awlen, core_axi_awsize,
          core_axi_awburst, core_axi_awlock, core_axi_awcache, core_axi_awprot}),
    .out({axi_awvalid, axi_awid, axi_awaddr, axi_awlen, axi_awsize,
          axi_awburst, axi_awlock, axi_awcache, axi_awprot})
  );

  omb_iso_clamp #(
    .WIDTH(290)
  ) u_clamp_w (
    .iso(iso_en),
    .in ({core_axi_wvalid, core_axi_wdata, core_axi_wstrb, core_axi_wlast}),
    .out({axi_wvalid, axi_wdata, axi_wstrb, axi_wlast})
  );

  omb_iso_clamp #(
    .WIDTH(75)
  ) u_clamp_ar (
    .iso(iso_en),
    .in ({core_axi_arvalid, core_axi_arid, core_axi_araddr, core_axi_arlen, core_axi_arsize,
          core_axi_arburst, core_axi_arlock, core_axi_arcache, core_axi_arprot}),
    .out({axi_arvalid, axi_arid, axi_araddr, axi_arlen, axi_arsize,
          axi_arburst, axi_arlock, axi_arcache, axi_arprot})
  );

  omb_iso_clamp #(
    .WIDTH(2)
  ) u_clamp_ready (
    .iso(iso_en),
    .in ({core_axi_bready, core_axi_rready}),
    .out({axi_bready, axi_rready})
  );

  logic       idle;
  logic       drained;
  logic [6:0] entries;
  logic [1:0] errors;

  omb_iso_clamp #(
    .WIDTH(11)
  ) u_clamp_status (
    .iso(iso_en),
    .in ({core_idle, core_drained, core_entries, core_errors}),
    .out({idle, drained, entries, errors})
  );

  // clk_aon side
  logic pwr_req_sync;
  logic pwr_good_sync;
  logic iso_state;
  logic hold_state;
  logic drained_state;
  logic fault;
  logic iso_on;
  logic hold_on;
  logic drained_sync;
  logic fault_on;
  logic fault_req;
  logic supply_good;
  logic drain_req;
  logic iso_req;
  logic hold_req;

  omb_sync #(
    .WIDTH(2)
  ) u_sync_pwr (
    .clk(clk_aon),
    .in ({pwr_req, pwr_good}),
    .out({pwr_req_sync, pwr_good_sync})
  );

  omb_sync #(
    .WIDTH(3)
  ) u_sync_state (
    .clk(clk_aon),
    .in ({iso_state, hold_state, drained_state}),
    .out({iso_on, hold_on, drained_sync})
  );

  omb_sync #(
    .WIDTH(1)
  ) u_sync_fault (
    .clk(clk_aon),
    .in (fault),
    .out(fault_on)
  );

  // power-on reset of the clk_aon domain
  // The controller is reset only while aon_rst_n and the synchronized rst_n are both low, because
  // aon_rst_n alone would otherwise release or unclamp a core that is running or powered down.
  logic rst_n_sync;
  logic power_on_rst_n;

  omb_sync #(
    .WIDTH(1)
  ) u_sync_reset (
    .clk(clk_aon),
    .in (rst_n),
    .out(rst_n_sync)
  );

  assign power_on_rst_n = aon_rst_n | rst_n_sync;

  // A fault that clk_aon sees while the controller is up, kept until the clk side has recorded it.
  // The controller is up exactly while hold_req is low (RUN, DRAIN, ISOLATE and RELEASE).
  always_ff @(posedge clk_aon) begin
    if (!rst_n_sync) begin
      fault_req <= 1'b0;
    end else if (!pwr_good_sync && !hold_req) begin
      fault_req <= 1'b1;
    end else if (fault_on) begin
      fault_req <= 1'b0;
    end
  end

  // a recorded fault looks like a supply fault to the controller, which then stays in OFF
  assign supply_good = pwr_good_sync & ~fault_on & ~fault_req;

  omb_pwr_ctrl u_ctrl (
    .clk_aon       (clk_aon),
    .power_on_rst_n(power_on_rst_n),
    .pwr_req       (pwr_req_sync),
    .pwr_good      (supply_good),
    .drained       (drained_sync),
    .iso_on        (iso_on),
    .hold_on       (hold_on),
    .drain_req     (drain_req),
    .iso_req       (iso_req),
    .hold_req      (hold_req),
    .pwr_ack       (pwr_ack)
  );

  // clk side
  logic drain_sync;
  logic iso_req_sync;
  logic hold_req_sync;
  logic pwr_ack_sync;
  logic pwr_good_clk;
  logic fault_req_sync;

  omb_sync #(
    .WIDTH(3)
  ) u_sync_request (
    .clk(clk),
    .in ({drain_req, iso_req, hold_req}),
    .out({drain_sync, iso_req_sync, hold_req_sync})
  );

  omb_sync #(
    .WIDTH(1)
  ) u_sync_ack (
    .clk(clk),
    .in (pwr_ack),
    .out(pwr_ack_sync)
  );

  // pwr_good has a synchronizer of its own on clk, so that a fault closes the clamps on a clk edge
  // within three cycles of its fall, without waiting for the power controller
  omb_sync #(
    .WIDTH(1)
  ) u_sync_good (
    .clk(clk),
    .in (pwr_good),
    .out(pwr_good_clk)
  );

  omb_sync #(
    .WIDTH(1)
  ) u_sync_fault_req (
    .clk(clk),
    .in (fault_req),
    .out(fault_req_sync)
  );

  // supply fault bit
  logic fault_now;
  logic fault_write;
  logic fault_clear;

  // pwr_good counts while the controller is up (its hold request low), the last cycles of the core
  // reset in a power-up included, so that the core never leaves reset after the supply has failed
  assign fault_now = (!pwr_good_clk && !hold_req_sync) || fault_req_sync;

  // A clear takes effect only while the controller holds the block off, so that it can't
  // overtake a fault that the controller has not seen yet. A new fault wins over a clear.
  assign fault_clear = fault_write & pwr_ack_sync & iso_req_sync & hold_req_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault <= 1'b0;
    end else if (fault_now) begin
      fault <= 1'b1;
    end else if (fault_clear) begin
      fault <= 1'b0;
    end
  end

  // a fault isolates and holds the core at once, and until the bit is cleared
  logic iso_set;
  logic hold_set;

  assign iso_set = iso_req_sync | fault_now | fault;
  assign hold_set = hold_req_sync | fault_now | fault;

  omb_pwr_seq u_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .iso_req      (iso_set),
    .hold_req     (hold_set),
    .drain        (drain_sync),
    .drained      (drained),
    .core_rst_n   (core_rst_n),
    .iso_state    (iso_state),
    .hold_state   (hold_state),
    .drained_state(drained_state),
    .iso_en       (iso_en)
  );

  assign core_drain = drain_sync;

  logic draining;

  assign draining = drain_sync & ~iso_state;

  // configuration registers
  omb_ahb_regs #(
    .W(W)
  ) u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .status_idle      (idle),
    .status_iso       (iso_state),
    .status_core_reset(hold_state),
    .status_pwr_ack   (pwr_ack_sync),
    .status_draining  (draining),
    .status_fault     (fault),
    .fault_write      (fault_write),
    .status_entries   (entries),
    .errors           (errors),
    .gate_en          (core_gate_en),
    .rsp_credits      (core_rsp_credits),
    .region_enable    (core_region_enable),
    .region_base      (core_region_base),
    .region_mask      (core_region_mask)
  );

endmodule

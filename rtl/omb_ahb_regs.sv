module omb_ahb_regs #(
  parameter int W = 58
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,

  input  logic             status_idle,
  input  logic             status_iso,
  input  logic             status_core_reset,
  input  logic             status_pwr_ack,
  input  logic             status_draining,
  input  logic             status_fault,
  input  logic [6:0]       status_entries,
  input  logic [1:0]       errors,

  output logic             fault_write,
  output logic             gate_en,
  output logic [7:0]       rsp_credits,
  output logic [3:0]       region_enable,
  output logic [3:0][31:0] region_base,
  output logic [3:0][31:0] region_mask
);

  localparam int OMB_ID = 0;
  localparam int CTRL = 1;
  localparam int RSP_CREDITS = 2;
  localparam int STATUS = 3;
  localparam int ERR_COUNT = 4;
  localparam int SCRATCH = 5;
  localparam int REGION_EN = 6;
  localparam int REGION_BASE = 8;
  localparam int REGION_MASK = 9;
  localparam int REGS = 16;

  // word 7 (0x01c) is a hole in the map
  localparam logic [REGS-1:0] MAPPED = 16'hff7f;

  localparam logic [31:0] ID_VALUE = {8'd2, 8'(omb_pkg::QUEUES), 8'(omb_pkg::SLOTS), 8'(W)};

  // address phase
  logic            transfer;
  logic [REGS-1:0] select;
  logic            decoded;
  logic            bad_access;
  logic            write_access;
  logic            read_access;

  assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);

  always_comb begin
    for (int i = 0; i < REGS; i++) begin
      select[i] = MAPPED[i] && ahb_haddr == 12'(4 * i);
    end
  end

  assign decoded = |select;
  assign bad_access = transfer && (!decoded || ahb_hsize != 3'd2);
  assign write_access = transfer && decoded && ahb_hsize == 3'd2 && ahb_hwrite;
  assign read_access = transfer && decoded && ahb_hsize == 3'd2 && !ahb_hwrite;

  // data phase write
  logic [REGS-1:0] write_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= '0;
    end else begin
      write_select <= write_access ? select : '0;
    end
  end

  // two-cycle error response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (bad_access) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // register next values
  logic        gate_en_next;
  logic [7:0]  rsp_credits_next;
  logic [15:0] err_count;
  logic [15:0] err_count_next;
  logic [16:0] err_sum;
  logic [31:0] scratch;
  logic [31:0] scratch_next;

  assign gate_en_next = write_select[CTRL] ? ahb_hwdata[0] : gate_en;
  assign fault_write = write_select[STATUS] & ahb_hwdata[5];
  assign rsp_credits_next = write_select[RSP_CREDITS] ? ahb_hwdata[7:0] : rsp_credits;
  assign scratch_next = write_select[SCRATCH] ? ahb_hwdata : scratch;

  // region map
  logic [3:0]       region_enable_next;
  logic [3:0][31:0] region_base_next;
  logic [3:0][31:0] region_mask_next;

  assign region_enable_next = write_select[REGION_EN] ? ahb_hwdata[3:0] : region_enable;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      region_base_next[n] = write_select[REGION_BASE + 2 * n] ? ahb_hwdata : region_base[n];
      region_mask_next[n] = write_select[REGION_MASK + 2 * n] ? ahb_hwdata : region_mask[n];
    end
  end

  assign err_sum = {1'b0, err_count} + 17'(errors);

  always_comb begin
    if (write_select[ERR_COUNT]) begin
      err_count_next = '0;
    end else if (err_sum[16]) begin
      err_count_next = 16'hffff;
    end else begin
      err_count_next = err_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_en <= 1'b1;
      rsp_credits <= 8'd16;
      err_count <= '0;
      scratch <= '0;
      region_enable <= '0;
      region_base <= '0;
      region_mask <= '0;
    end else begin
      gate_en <= gate_en_next;
      rsp_credits <= rsp_credits_next;
      err_count <= err_count_next;
      scratch <= scratch_next;
      region_enable <= region_enable_next;
      region_base <= region_base_next;
      region_mask <= region_mask_next;
    end
  end

  // the read mux takes the next register values, so a read in the cycle after a
  // write to the same register returns the written value
  logic [31:0] status_value;
  logic [31:0] region_value;
  logic [31:0] read_value;

  assign status_value = {17'd0, status_entries, 2'd0, status_fault, status_draining, status_pwr_ack,
                         status_core_reset, status_iso, status_idle};

  always_comb begin
    region_value = '0;
    for (int n = 0; n < 4; n++) begin
      region_value |= {32{select[REGION_BASE + 2 * n]}} & region_base_next[n];
      region_value |= {32{select[REGION_MASK + 2 * n]}} & region_mask_next[n];
    end
  end

  assign read_value = ({32{select[OMB_ID]}} & ID_VALUE)
                    | ({32{select[CTRL]}} & {31'd0, gate_en_next})
                    | ({32{select[RSP_CREDITS]}} & {24'd0, rsp_credits_next})
                    | ({32{select[STATUS]}} & status_value)
                    | ({32{select[ERR_COUNT]}} & {16'd0, err_count_next})
                    | ({32{select[SCRATCH]}} & scratch_next)
                    | ({32{select[REGION_EN]}} & {28'd0, region_enable_next})
                    | region_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (read_access) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule

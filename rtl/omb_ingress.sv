module omb_ingress
  import omb_pkg::*;
#(
  parameter int W = 58
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         drain,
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

  output logic         req_valid,
  output logic [6:0]   req_core,
  output logic [5:0]   req_txn,
  output logic         req_write,
  output logic         req_fence,
  output logic         req_device,
  output logic [3:0]   req_region,
  output logic         req_serialize,

  output logic         alloc_valid,
  output logic [6:0]   alloc_slot,
  output logic [4:0]   alloc_queue,
  output logic [1:0]   alloc_kind,
  output logic [6:0]   alloc_core,
  output logic [5:0]   alloc_txn,

  output logic         header_write,
  output logic [63:0]  header_low,
  output logic [63:0]  header_high,

  input  logic         wdata_read_valid,
  input  logic [1:0]   wdata_read_bank,
  output logic         wdata_write_valid,
  output logic [1:0]   wdata_write_bank,
  output logic [5:0]   wdata_write_row,
  output logic [255:0] wdata_write_data,
  output logic [127:0] wdata_bank_select,

  input  logic [1:0]   freed,
  input  logic         slot_free_valid,
  input  logic [6:0]   slot_free_slot,

  output logic         busy,
  output logic         credit_pending
);

  localparam int ENTRY_BITS = $clog2(W + 1);

  // receive register, on the ungated clock
  logic         rx_valid;
  logic [1:0]   rx_opcode;
  logic [6:0]   rx_core;
  logic [5:0]   rx_txn;
  logic         rx_serialize;
  logic [3:0]   rx_cache;
  logic [2:0]   rx_prot;
  logic [47:0]  rx_addr;
  logic [2:0]   rx_size;
  logic [31:0]  rx_be;
  logic [255:0] rx_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rx_valid <= 1'b0;
    else
      rx_valid <= mesh_req_valid;
  end

  always_ff @(posedge clk) begin
    if (mesh_req_valid) begin
      rx_opcode <= mesh_req_opcode;
      rx_core <= mesh_req_core;
      rx_txn <= mesh_req_txn;
      rx_serialize <= mesh_req_serialize;
      rx_cache <= mesh_req_cache;
      rx_prot <= mesh_req_prot;
      rx_addr <= mesh_req_addr;
      rx_size <= mesh_req_size;
      rx_be <= mesh_req_be;
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_req_valid && mesh_req_opcode == OP_WRITE)
      rx_data <= mesh_req_data;
  end

  // stage 0 decode
  logic rx_write;
  logic rx_fence;
  logic [1:0] rx_kind;

  assign rx_write = rx_opcode == OP_WRITE;
  assign rx_fence = rx_opcode[1];
  assign rx_kind = rx_fence ? RSP_FENCE : (rx_write ? RSP_WRITE : RSP_READ);

  assign req_valid = rx_valid;
  assign req_core = rx_core;
  assign req_txn = rx_txn;
  assign req_write = rx_write;
  assign req_fence = rx_fence;
  assign req_device = !rx_fence && !rx_cache[1];
  assign req_serialize = !rx_fence && rx_serialize;

  // region of the request, the lowest that matches
  logic [3:0] region_match;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      region_match[n] = region_enable[n] && ((rx_addr[47:16] ^ region_base[n]) & region_mask[n]) == '0;
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      req_region[n] = !rx_fence && region_match[n];
      for (int m = 0; m < n; m++)
        req_region[n] = req_region[n] && !region_match[m];
    end
  end

  // first free slot
  logic [127:0] free_slots;
  logic [127:0] free_below;
  logic [127:0] first_free;
  logic [6:0]   first_free_slot;

  always_comb begin
    free_below = free_slots << 1;
    for (int step = 1; step < 128; step = step * 2)
      free_below = free_below | (free_below << step);
  end

  assign first_free = free_slots & ~free_below;

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      logic [127:0] ones;
      for (int s = 0; s < 128; s++)
        ones[s] = first_free[s] && s[b];
      first_free_slot[b] = |ones;
    end
  end

  logic [127:0] take_slot;
  logic [127:0] give_slot;

  assign take_slot = rx_valid ? first_free : '0;
  assign give_slot = slot_free_valid ? (128'd1 << slot_free_slot) : '0;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      free_slots <= '1;
    else
      free_slots <= (free_slots & ~take_slot) | give_slot;
  end

  // stage 1
  logic         s1_valid;
  logic [6:0]   s1_slot;
  logic [4:0]   s1_queue;
  logic [1:0]   s1_kind;
  logic [6:0]   s1_core;
  logic [5:0]   s1_txn;
  logic [3:0]   s1_cache;
  logic [2:0]   s1_prot;
  logic [47:0]  s1_addr;
  logic [2:0]   s1_size;
  logic [31:0]  s1_be;
  logic [255:0] s1_data;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= rx_valid;
  end

  always_ff @(posedge gclk) begin
    if (rx_valid) begin
      s1_slot <= first_free_slot;
      s1_queue <= queue_of(rx_core, rx_txn);
      s1_kind <= rx_kind;
      s1_core <= rx_core;
      s1_txn <= rx_txn;
      s1_cache <= rx_cache;
      s1_prot <= rx_prot;
      s1_addr <= rx_addr;
      s1_size <= rx_size;
      s1_be <= rx_be;
    end
  end

  always_ff @(posedge gclk) begin
    if (rx_valid && rx_write)
      s1_data <= rx_data;
  end

  assign alloc_valid = s1_valid;
  assign alloc_slot = s1_slot;
  assign alloc_queue = s1_queue;
  assign alloc_kind = s1_kind;
  assign alloc_core = s1_core;
  assign alloc_txn = s1_txn;

  // header store write
  assign header_write = s1_valid && s1_kind != RSP_FENCE;
  assign header_low = {6'd0, s1_prot, s1_cache, s1_size, s1_addr};
  assign header_high = {32'd0, s1_be};

  // write data store, in the bank of the pair that issue leaves free
  logic wdata_conflict;
  logic wdata_second_bank;

  assign wdata_conflict = wdata_read_valid && wdata_read_bank[1] == s1_slot[0];
  assign wdata_second_bank = wdata_conflict && !wdata_read_bank[0];

  assign wdata_write_valid = s1_valid && s1_kind == RSP_WRITE;
  assign wdata_write_bank = {s1_slot[0], wdata_second_bank};
  assign wdata_write_row = s1_slot[6:1];
  assign wdata_write_data = s1_data;

  always_ff @(posedge gclk) begin
    if (wdata_write_valid)
      wdata_bank_select[s1_slot] <= wdata_second_bank;
  end

  // request credits
  logic [ENTRY_BITS-1:0] entry_pool;
  logic [7:0]            slot_pool;
  logic                  credit;

  assign credit = entry_pool != '0 && slot_pool != '0 && !drain;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      entry_pool <= ENTRY_BITS'(W);
      slot_pool <= 8'd128;
      mesh_req_credit <= 1'b0;
    end else begin
      entry_pool <= entry_pool + ENTRY_BITS'(freed) - ENTRY_BITS'(credit);
      slot_pool <= slot_pool + 8'(slot_free_valid) - 8'(credit);
      mesh_req_credit <= credit;
    end
  end

  assign busy = s1_valid || mesh_req_credit || !(&free_slots);
  assign credit_pending = credit;

endmodule

module omb_tb_fabric
  import omb_tb_pkg::*;
(
  input  logic         clk,
  input  logic         sample_clk,
  input  logic         rst_n,
  input  int unsigned  edge_no,

  input  logic         awvalid,
  output logic         awready,
  input  logic [4:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [3:0]   awcache,

  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,

  output logic         bvalid,
  input  logic         bready,
  output logic [4:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [4:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [2:0]   arsize,
  input  logic [3:0]   arcache,

  output logic         rvalid,
  input  logic         rready,
  output logic [4:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    logic [47:0] addr;
    logic [2:0] size;
    bit device;
    int ready_at;
    int handshake;
    bit performed;
    logic [255:0] data;
  } read_t;

  typedef struct {
    logic [47:0] addr;
    bit device;
    logic [255:0] data;
    logic [31:0] strb;
    int apply_at;
    bit applied;
    int handshake;
  } write_t;

  typedef struct {
    logic [4:0] id;
    logic [47:0] addr;
    bit device;
    int handshake;
  } address_t;

  // the moment a transaction acts on its target, by its AR or AW handshake number
  typedef struct {
    bit write;
    int handshake;
  } effect_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strb;
  } beat_t;

  // settings, changed by the test
  int aw_ready_pct;
  int w_ready_pct;
  int ar_ready_pct;
  int read_latency_min;
  int read_latency_max;
  int write_latency_min;
  int write_latency_max;
  int error_pct;
  int bubble_pct;
  int r_release[QUEUES];
  int b_release[QUEUES];

  // Device order of one ID is kept only within one peripheral region when reorder is set, and
  // transactions to region slow_region (0 to 3) are accepted and performed late
  bit reorder;
  int slow_region;
  int slow_ready_pct;
  int slow_delay_min;
  int slow_delay_max;
  logic [3:0] region_enable;
  logic [3:0][31:0] region_base;
  logic [3:0][31:0] region_mask;

  effect_t effects[$];
  int ar_handshakes;
  int aw_handshakes;

  read_t reads[QUEUES][$];
  write_t writes[QUEUES][$];
  address_t aw_wait[$];
  beat_t w_wait[$];
  logic [255:0] memory [logic [42:0]];

  bit r_busy;
  logic [4:0] r_id;
  logic [255:0] r_data;
  logic [1:0] r_resp;
  bit b_busy;
  logic [4:0] b_id;
  logic [1:0] b_resp;

  logic [63:0] rng;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = xorshift({32'(seed), 32'h6661_6272});
    aw_ready_pct = 100;
    w_ready_pct = 100;
    ar_ready_pct = 100;
    read_latency_min = 4;
    read_latency_max = 4;
    write_latency_min = 4;
    write_latency_max = 4;
    error_pct = 0;
    bubble_pct = 0;
    reorder = 0;
    slow_region = 0;
    slow_ready_pct = 100;
    slow_delay_min = 0;
    slow_delay_max = 0;
    region_enable = '0;
    region_base = '0;
    region_mask = '0;
    effects.delete();
    ar_handshakes = 0;
    aw_handshakes = 0;
    for (int i = 0; i < QUEUES; i++) begin
      r_release[i] = 0;
      b_release[i] = 0;
      reads[i].delete();
      writes[i].delete();
    end
    aw_wait.delete();
    w_wait.delete();
    r_busy = 0;
    b_busy = 0;
    r_id = '0;
    r_data = '0;
    r_resp = '0;
    b_id = '0;
    b_resp = '0;
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    rvalid = 0;
    bid = '0;
    bresp = '0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
  end

  function automatic logic [63:0] rnd();
    rng = xorshift(rng);
    return rng;
  endfunction

  function automatic int range(int low, int high);
    logic [63:0] r;
    r = rnd();
    if (high <= low)
      return low;
    return low + int'(r[31:0] % (high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    return range(0, 99) < pct;
  endfunction

  function automatic logic [3:0] region(logic [47:0] addr);
    return region_of(addr, region_enable, region_base, region_mask);
  endfunction

  function automatic bit slow(logic [47:0] addr);
    return reorder && region(addr) == 4'(1 << slow_region);
  endfunction

  // whether a transaction must act after an older one of its ID and direction
  function automatic bit keeps_order(logic [47:0] older_addr, bit older_device, logic [47:0] addr, bit device);
    if (older_addr[47:5] == addr[47:5])
      return 1;
    if (!reorder)
      return older_device || device;
    return older_device && device && region(addr) != 4'h0 && region(addr) == region(older_addr);
  endfunction

  function automatic logic [255:0] read_beat(read_t r);
    logic [255:0] mask;
    mask = lane_mask(size_lanes(r.addr, r.size));
    return (line_of(r.addr) & mask) | (noise256() & ~mask);
  endfunction

  function automatic void note_effect(bit write, int handshake);
    effect_t e;
    e.write = write;
    e.handshake = handshake;
    effects.push_back(e);
  endfunction

  function automatic logic [255:0] line_of(logic [47:0] addr);
    if (memory.exists(addr[47:5]))
      return memory[addr[47:5]];
    return line_fill(addr[47:5]);
  endfunction

  function automatic logic [1:0] pick_resp();
    bit error;
    bit slave;
    error = chance(error_pct);
    slave = chance(50);
    if (error_pct > 0 && error)
      return slave ? 2'b10 : 2'b11;
    return 2'b00;
  endfunction

  function automatic logic [255:0] noise256();
    logic [255:0] n;
    for (int k = 0; k < 4; k++)
      n[64*k +: 64] = rnd();
    return n;
  endfunction

  function automatic bit idle();
    bit empty;
    empty = !r_busy && !b_busy && aw_wait.size() == 0 && w_wait.size() == 0;
    for (int i = 0; i < QUEUES; i++)
      if (reads[i].size() != 0 || writes[i].size() != 0)
        empty = 0;
    return empty;
  endfunction

  function automatic void clear();
    for (int i = 0; i < QUEUES; i++) begin
      reads[i].delete();
      writes[i].delete();
    end
    aw_wait.delete();
    w_wait.delete();
    r_busy = 0;
    b_busy = 0;
  endfunction

  // reads and writes accepted whose R or B is held back for now
  function automatic int reads_held();
    int n;
    n = 0;
    for (int i = 0; i < QUEUES; i++)
      if (r_release[i] > int'(edge_no) + 1)
        n += reads[i].size();
    return n;
  endfunction

  function automatic int writes_held();
    int n;
    n = 0;
    for (int i = 0; i < QUEUES; i++)
      if (b_release[i] > int'(edge_no) + 1)
        n += writes[i].size();
    return n;
  endfunction

  // a write of one ID that must reach memory after an earlier one
  function automatic int apply_edge(logic [4:0] id, logic [47:0] addr, bit device, int proposed);
    int at;
    at = proposed;
    for (int k = 0; k < writes[id].size(); k++) begin
      if (!writes[id][k].applied && keeps_order(writes[id][k].addr, writes[id][k].device, addr, device))
        if (at <= writes[id][k].apply_at)
          at = writes[id][k].apply_at + 1;
    end
    return at;
  endfunction

  // with reorder set, reads act at their ready time, after every older read of the ID they keep order with
  function automatic void perform_reads(int upcoming);
    for (int i = 0; i < QUEUES; i++) begin
      for (int k = 0; k < reads[i].size(); k++) begin
        bit blocked;
        if (reads[i][k].performed || reads[i][k].ready_at > upcoming)
          continue;
        blocked = 0;
        for (int m = 0; m < k; m++)
          if (!reads[i][m].performed &&
              keeps_order(reads[i][m].addr, reads[i][m].device, reads[i][k].addr, reads[i][k].device))
            blocked = 1;
        if (!blocked) begin
          reads[i][k].data = read_beat(reads[i][k]);
          reads[i][k].performed = 1;
          note_effect(0, reads[i][k].handshake);
        end
      end
    end
  endfunction

  // drive for the coming edge
  always @(negedge clk) begin
    int upcoming;
    int id;
    bit aw_go;
    bit w_go;
    bit ar_go;
    bit r_pause;
    bit b_pause;
    int r_start;
    int b_start;
    logic [255:0] idle_payload;
    logic [63:0] idle_fields;
    logic [31:0] lanes;
    logic [255:0] mask;

    // nothing to drive before the first rising edge (a simulator may see one at time 0)
    if (edge_no != 0) begin
      upcoming = int'(edge_no) + 1;

      // a fixed number of draws per cycle, so that every simulator follows the same sequence
      aw_go = chance(aw_ready_pct);
      w_go = chance(w_ready_pct);
      ar_go = chance(ar_ready_pct);
      r_pause = bubble_pct > 0 && chance(bubble_pct);
      b_pause = bubble_pct > 0 && chance(bubble_pct);
      r_start = range(0, QUEUES - 1);
      b_start = range(0, QUEUES - 1);
      idle_payload = noise256();
      idle_fields = rnd();
      if (reorder) begin
        if (awvalid === 1'b1 && slow(awaddr) && !chance(slow_ready_pct))
          aw_go = 0;
        if (arvalid === 1'b1 && slow(araddr) && !chance(slow_ready_pct))
          ar_go = 0;
      end
      awready <= rst_n && aw_go;
      wready <= rst_n && w_go;
      arready <= rst_n && ar_go;

      // R: any ID whose oldest read is due, in order within the ID
      if (rst_n && !r_busy && !r_pause) begin
        for (int n = 0; n < QUEUES && !r_busy; n++) begin
          id = (r_start + n) % QUEUES;
          if (reads[id].size() != 0 && reads[id][0].ready_at <= upcoming && r_release[id] <= upcoming &&
              (!reorder || reads[id][0].performed)) begin
            r_busy = 1;
            r_id = id[4:0];
            if (reads[id][0].performed) begin
              r_data = reads[id][0].data;
            end else begin
              lanes = size_lanes(reads[id][0].addr, reads[id][0].size);
              mask = lane_mask(lanes);
              r_data = (line_of(reads[id][0].addr) & mask) | (noise256() & ~mask);
              note_effect(0, reads[id][0].handshake);
            end
            r_resp = pick_resp();
          end
        end
      end
      rvalid <= r_busy;
      rid <= r_busy ? r_id : idle_fields[4:0];
      rdata <= r_busy ? r_data : idle_payload;
      rresp <= r_busy ? r_resp : idle_fields[6:5];
      rlast <= r_busy ? 1'b1 : idle_fields[7];

      // B: the oldest write of an ID once it reached memory
      if (rst_n && !b_busy && !b_pause) begin
        for (int n = 0; n < QUEUES && !b_busy; n++) begin
          id = (b_start + n) % QUEUES;
          if (writes[id].size() != 0 && writes[id][0].applied && b_release[id] <= upcoming) begin
            b_busy = 1;
            b_id = id[4:0];
            b_resp = pick_resp();
          end
        end
      end
      bvalid <= b_busy;
      bid <= b_busy ? b_id : idle_fields[12:8];
      bresp <= b_busy ? b_resp : idle_fields[14:13];
    end
  end

  // what the coming edge does
  always @(posedge sample_clk) begin
    int upcoming;
    address_t a;
    beat_t b;
    write_t w;
    read_t r;
    upcoming = int'(edge_no) + 1;
    if (!rst_n) begin
      clear();
    end else begin
      if (rvalid && rready === 1'b1) begin
        void'(reads[r_id].pop_front());
        r_busy = 0;
      end
      if (bvalid && bready === 1'b1) begin
        void'(writes[b_id].pop_front());
        b_busy = 0;
      end

      if (arvalid === 1'b1 && arready) begin
        r.addr = araddr;
        r.size = arsize;
        r.device = is_device(arcache);
        r.ready_at = upcoming + range(read_latency_min, read_latency_max);
        if (slow(araddr))
          r.ready_at += range(slow_delay_min, slow_delay_max);
        r.handshake = ar_handshakes;
        r.performed = 0;
        r.data = '0;
        ar_handshakes++;
        reads[arid].push_back(r);
      end
      if (awvalid === 1'b1 && awready) begin
        a.id = awid;
        a.addr = awaddr;
        a.device = is_device(awcache);
        a.handshake = aw_handshakes;
        aw_handshakes++;
        aw_wait.push_back(a);
      end
      if (wvalid === 1'b1 && wready) begin
        b.data = wdata;
        b.strb = wstrb;
        w_wait.push_back(b);
      end

      // W beats follow AW order
      while (aw_wait.size() != 0 && w_wait.size() != 0) begin
        a = aw_wait.pop_front();
        b = w_wait.pop_front();
        w.addr = a.addr;
        w.device = a.device;
        w.data = b.data;
        w.strb = b.strb;
        w.applied = 0;
        w.handshake = a.handshake;
        w.apply_at = upcoming + range(write_latency_min, write_latency_max);
        if (slow(a.addr))
          w.apply_at += range(slow_delay_min, slow_delay_max);
        w.apply_at = apply_edge(a.id, a.addr, a.device, w.apply_at);
        writes[a.id].push_back(w);
      end

      if (reorder)
        perform_reads(upcoming);

      // memory takes writes in any order that the AXI ordering model allows
      for (int i = 0; i < QUEUES; i++) begin
        for (int k = 0; k < writes[i].size(); k++) begin
          if (!writes[i][k].applied && writes[i][k].apply_at <= upcoming) begin
            logic [255:0] old;
            logic [255:0] mask;
            old = line_of(writes[i][k].addr);
            mask = lane_mask(writes[i][k].strb);
            memory[writes[i][k].addr[47:5]] = (old & ~mask) | (writes[i][k].data & mask);
            writes[i][k].applied = 1;
            note_effect(1, writes[i][k].handshake);
          end
        end
      end
    end
  end

endmodule

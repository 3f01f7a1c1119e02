package omb_tb_pkg;

  localparam int WINDOW = 58;
  localparam int SLOTS = 128;
  localparam int QUEUES = 32;
  localparam int MAX_REQUESTS = 16384;

  // the four write-data and four completion banks, all on the core's gated clock
  localparam int GATED_BANKS = 8;

  // clock edges at those banks, counted only where the gating check binds its probe to the macro
  int unsigned bank_clock_edges = 0;
  int bank_probes = 0;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FENCE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  typedef struct packed {
    logic [1:0] opcode;
    logic [6:0] core;
    logic [5:0] txn;
    logic serialize;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [47:0] addr;
    logic [2:0] size;
    logic [31:0] be;
    logic [255:0] data;
  } request_t;

  // a flit waits for idle cycles after the previous one, or for an exact capture edge
  typedef struct packed {
    request_t request;
    int gap;
    int at_edge;
  } flit_t;

  function automatic logic [4:0] queue_of(logic [6:0] core, logic [5:0] txn);
    logic [12:0] h;
    h = {core, txn};
    return h[4:0] ^ h[9:5] ^ {2'b00, h[12:10]};
  endfunction

  function automatic bit is_fence(logic [1:0] opcode);
    return opcode[1];
  endfunction

  function automatic bit is_device(logic [3:0] cache);
    return !cache[1];
  endfunction

  // one-hot region of an address, the lowest enabled match, 0 for none
  function automatic logic [3:0] region_of(logic [47:0] addr, logic [3:0] enable, logic [3:0][31:0] base,
                                           logic [3:0][31:0] mask);
    for (int n = 0; n < 4; n++)
      if (enable[n] && ((addr[47:16] ^ base[n]) & mask[n]) == 32'h0)
        return 4'(1 << n);
    return 4'h0;
  endfunction

  // byte lanes covered by an aligned access
  function automatic logic [31:0] size_lanes(logic [47:0] addr, logic [2:0] size);
    logic [31:0] ones;
    int bytes;
    bytes = 1 << size;
    ones = (bytes == 32) ? 32'hffff_ffff : ((32'h1 << bytes) - 32'h1);
    return ones << addr[4:0];
  endfunction

  function automatic logic [63:0] xorshift(logic [63:0] s);
    logic [63:0] x;
    x = (s == 64'h0) ? 64'h9e37_79b9_7f4a_7c15 : s;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic logic [255:0] lane_mask(logic [31:0] lanes);
    /* verilator no_inline_task */
    logic [255:0] m;
    for (int k = 0; k < 32; k++)
      m[8*k +: 8] = {8{lanes[k]}};
    return m;
  endfunction

  // what the scoreboard knows of one captured request
  typedef struct {
    request_t request;
    logic [4:0] queue;
    bit fence;
    bit write;
    bit device;
    bit serialize;
    logic [3:0] region;
    int capture_edge;
    bit offered;
    int offer_edge;
    bit issued;
    int issue_edge;
    bit data_sent;
    bit done;
    int done_edge;
    logic [1:0] resp;
    logic [255:0] rdata;
    bit answered;
    int answer_edge;
    bit effect_seen;
    int effect_order;
  } record_t;

  function automatic string describe_record(int seq, record_t r);
    /* verilator no_inline_task */
    string kind;
    kind = "Normal";
    if (r.device)
      kind = "Device";
    if (r.serialize)
      kind = {kind, " serialized"};
    if (r.region != 4'h0)
      kind = $sformatf("%s region %b", kind, r.region);
    return $sformatf("#%0d (op %0d core %0d txn %0d queue %0d addr %h %s captured at %0d)", seq,
                     r.request.opcode, r.request.core, r.request.txn, r.queue, r.request.addr, kind, r.capture_edge);
  endfunction

  // contents of a line that was never written
  function automatic logic [255:0] line_fill(logic [42:0] line);
    /* verilator no_inline_task */
    logic [255:0] fill;
    for (int k = 0; k < 8; k++)
      fill[32*k +: 32] = {line[20:0], 3'(k), 8'h5a} ^ {line[42:21], 10'h0};
    return fill;
  endfunction

  // request builders sit in a class, so that its methods are not copied into every caller
  class stimulus;
    logic [63:0] state;
    logic [6:0] core_pool[6];
    logic [5:0] txn_pool[4];
    logic [47:0] line_pool[6];
    request_t recent[$];

    function new(logic [63:0] seed);
      state = xorshift(seed);
      recent.delete();
      setup_pools();
    endfunction

    function logic [63:0] rnd();
      state = xorshift(state);
      return state;
    endfunction

    function int range(int low, int high);
      logic [63:0] r;
      r = rnd();
      if (high <= low)
        return low;
      return low + int'(r[31:0] % (high - low + 1));
    endfunction

    function bit chance(int pct);
      return range(0, 99) < pct;
    endfunction

    function logic [255:0] rnd256();
      logic [255:0] n;
      for (int k = 0; k < 4; k++)
        n[64*k +: 64] = rnd();
      return n;
    endfunction

    function logic [3:0] cache_of(bit device);
      logic [3:0] c;
      c = 4'(rnd());
      c[1] = !device;
      return c;
    endfunction

    function request_t read_request(logic [6:0] core, logic [5:0] txn, logic [47:0] addr, logic [2:0] size,
                                    bit device);
      request_t r;
      r.opcode = OP_READ;
      r.core = core;
      r.txn = txn;
      r.serialize = 0;
      r.cache = cache_of(device);
      r.prot = 3'(rnd());
      r.addr = addr & ~((48'h1 << size) - 48'h1);
      r.size = size;
      r.be = '0;
      r.data = '0;
      return r;
    endfunction

    function request_t write_request(logic [6:0] core, logic [5:0] txn, logic [47:0] addr, logic [2:0] size,
                                     bit device);
      request_t r;
      r = read_request(core, txn, addr, size, device);
      r.opcode = OP_WRITE;
      r.be = size_lanes(r.addr, size) & 32'(rnd());
      if (chance(30))
        r.be = size_lanes(r.addr, size);
      r.data = rnd256();
      return r;
    endfunction

    function request_t fence_request(logic [6:0] core, logic [5:0] txn);
      request_t r;
      r = read_request(core, txn, 48'h0, 3'd0, 0);
      r.opcode = OP_FENCE;
      return r;
    endfunction

    // few cores and transaction IDs, so that streams, queues and addresses collide
    function void setup_pools();
      for (int i = 0; i < 6; i++)
        core_pool[i] = 7'(rnd());
      for (int i = 0; i < 4; i++)
        txn_pool[i] = 6'(rnd());

      // streams of this core share queues with the first core's
      core_pool[5] = core_pool[0] ^ 7'h01;
      for (int i = 0; i < 6; i++)
        line_pool[i] = {43'(rnd()), 5'b0};
    endfunction

    function void set_line(int n, logic [47:0] line);
      line_pool[n] = {line[47:5], 5'b0};
    endfunction

    // two streams of one queue with equal AXI fields could not be told apart at the port
    function bit ambiguous(request_t r);
      foreach (recent[i]) begin
        if (is_fence(recent[i].opcode) || recent[i].opcode != r.opcode)
          continue;
        if ({recent[i].core, recent[i].txn} != {r.core, r.txn} &&
            queue_of(recent[i].core, recent[i].txn) == queue_of(r.core, r.txn) &&
            recent[i].addr == r.addr && recent[i].size == r.size && recent[i].cache == r.cache &&
            recent[i].prot == r.prot)
          return 1;
      end
      return 0;
    endfunction

    function request_t random_request(int fence_pct, int serialize_pct);
      request_t r;
      logic [6:0] core;
      logic [5:0] txn;
      logic [47:0] addr;
      logic [2:0] size;
      int pick;
      bit other;
      bit serialize;
      int pool;
      other = chance(8);
      core = 7'(rnd());
      pool = range(0, 5);
      if (!other)
        core = core_pool[pool];
      txn = txn_pool[range(0, 3)];
      if (core == core_pool[5])
        txn = txn ^ 6'h20;
      size = 3'(range(0, 5));
      pool = range(0, 5);
      addr = 48'(range(0, 31));
      addr = addr | line_pool[pool];
      pick = range(0, 99);
      if (pick < fence_pct) begin
        r = fence_request(core, txn);
        if (chance(20))
          r.opcode = OP_RESERVED;
      end else if (pick < fence_pct + (100 - fence_pct) / 2) begin
        r = read_request(core, txn, addr, size, chance(50));
      end else begin
        r = write_request(core, txn, addr, size, chance(50));
        if (chance(3))
          r.be = '0;
      end
      serialize = chance(serialize_pct);
      if (!is_fence(r.opcode) && serialize)
        r.serialize = 1;
      for (int k = 0; k < 20 && !is_fence(r.opcode) && ambiguous(r); k++) begin
        r.addr = {43'(rnd()), 5'b0};
        r.addr = r.addr | 48'(range(0, 31));
        r.addr = r.addr & ~((48'h1 << r.size) - 48'h1);
      end
      recent.push_back(r);
      if (recent.size() > 256)
        void'(recent.pop_front());
      return r;
    endfunction
  endclass

endpackage

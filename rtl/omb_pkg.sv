package omb_pkg;

  localparam int SLOTS = 128;
  localparam int QUEUES = 32;
  localparam int SLOT_BITS = 7;
  localparam int QUEUE_BITS = 5;
  localparam int CORE_BITS = 7;
  localparam int TXN_BITS = 6;

  // request opcodes
  localparam logic [1:0] OP_WRITE = 2'd1;

  // response opcodes
  localparam logic [1:0] RSP_READ = 2'd0;
  localparam logic [1:0] RSP_WRITE = 2'd1;
  localparam logic [1:0] RSP_FENCE = 2'd2;

  // stream to ordering queue
  function automatic logic [QUEUE_BITS-1:0] queue_of(input logic [CORE_BITS-1:0] core,
                                                     input logic [TXN_BITS-1:0] txn);
    logic [12:0] stream;
    stream = {core, txn};
    return stream[4:0] ^ stream[9:5] ^ {2'b00, stream[12:10]};
  endfunction

endpackage

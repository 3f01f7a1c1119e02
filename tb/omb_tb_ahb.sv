module omb_tb_ahb
  import omb_tb_pkg::*;
(
  input  logic         clk,
  input  logic         sample_clk,
  input  logic         rst_n,
  input  int unsigned  edge_no,

  output logic         hsel,
  output logic [11:0]  haddr,
  output logic [1:0]   htrans,
  output logic         hwrite,
  output logic [2:0]   hsize,
  output logic [31:0]  hwdata,
  input  logic         hready,
  input  logic         hresp,
  input  logic [31:0]  hrdata
);

  typedef struct packed {
    logic write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    int at_edge;
    int id;
  } operation_t;

  operation_t operations[$];
  int issued;
  int completed;
  logic [31:0] read_data [int];
  bit error_seen [int];
  int done_edge [int];

  bit address_busy;
  operation_t address_op;
  bit data_busy;
  operation_t data_op;
  bit data_error;
  logic [63:0] rng;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = xorshift({32'(seed), 32'h6168_6221});
    operations.delete();
    issued = 0;
    completed = 0;
    address_busy = 0;
    data_busy = 0;
    data_error = 0;
    address_op = '0;
    data_op = '0;
    hsel = 0;
    haddr = '0;
    htrans = '0;
    hwrite = 0;
    hsize = '0;
    hwdata = '0;
  end

  function automatic int push(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size, int at_edge);
    operation_t op;
    op.write = write;
    op.addr = addr;
    op.size = size;
    op.wdata = wdata;
    op.at_edge = at_edge;
    op.id = issued;
    issued++;
    operations.push_back(op);
    return op.id;
  endfunction

  function automatic bit finished(int id);
    return done_edge.exists(id);
  endfunction

  // drive for the coming edge
  always @(negedge clk) begin
    int upcoming;
    logic [63:0] j;

    // nothing to drive before the first rising edge (a simulator may see one at time 0)
    if (edge_no != 0) begin
      upcoming = int'(edge_no) + 1;
      rng = xorshift(rng);
      j = rng;
      if (rst_n && !address_busy && operations.size() != 0 && operations[0].at_edge <= upcoming) begin
        address_op = operations.pop_front();
        address_busy = 1;
      end
      if (rst_n && address_busy) begin
        hsel <= 1'b1;
        htrans <= 2'b10;
        haddr <= address_op.addr;
        hwrite <= address_op.write;
        hsize <= address_op.size;
      end else begin
        // idle, busy or another slave's transfers, which must be ignored
        hsel <= j[0];
        htrans <= j[0] ? {1'b0, j[1]} : j[2:1];
        haddr <= j[15:4];
        hwrite <= j[16];
        hsize <= j[19:17];
      end
      hwdata <= data_busy ? data_op.wdata : j[63:32];
    end
  end

  // what the coming edge does
  always @(posedge sample_clk) begin
    int upcoming;
    upcoming = int'(edge_no) + 1;
    if (!rst_n) begin
      address_busy = 0;
      data_busy = 0;
      data_error = 0;
    end else begin
      if (data_busy) begin
        if (hready === 1'b1) begin
          read_data[data_op.id] = hrdata;
          error_seen[data_op.id] = data_error || (hresp === 1'b1);
          done_edge[data_op.id] = upcoming;
          completed++;
          data_busy = 0;
        end else if (hresp === 1'b1) begin
          data_error = 1;
        end
      end
      if (address_busy && hready === 1'b1) begin
        data_op = address_op;
        data_busy = 1;
        data_error = 0;
        address_busy = 0;
      end
    end
  end

endmodule

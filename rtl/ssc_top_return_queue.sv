module ssc_top_return_queue
  import ssc_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // clamped bank responses
  input  logic [BANKS-1:0]                     rsp_valid,
  input  logic [BANKS-1:0][LOAD_ID_BITS-1:0]   rsp_id,
  input  logic [BANKS-1:0][DATA_BITS-1:0]      rsp_data,

  // credits
  input  logic                                 accept,
  output logic                                 credit_next,
  output logic                                 drained,

  // load port return
  output logic                                 rvalid,
  input  logic                                 rready,
  output logic [DATA_BITS-1:0]                 rdata,
  output logic [LOAD_TAG_BITS-1:0]             rtag
);

  // The queue holds every load that holds a credit, so a bank response is never refused.
  localparam int DEPTH = 8;
  localparam int CREDITS = DEPTH + 1;
  localparam int ENTRY_BITS = DATA_BITS + LOAD_TAG_BITS;

  logic [BANKS-1:0]                   incoming;
  logic [BANKS-1:0][ENTRY_BITS-1:0]   incoming_entry;
  logic [BANKS-1:0][2:0]              rank;
  logic [2:0]                         incoming_count;
  logic [ENTRY_BITS-1:0]              first_entry;

  logic [DEPTH-1:0][ENTRY_BITS-1:0]   entry;
  logic [2:0]                         read_pointer;
  logic [2:0]                         write_pointer;
  logic [3:0]                         count;
  logic [3:0]                         used;
  logic [3:0]                         used_next;

  logic                               out_free;
  logic                               fifo_empty;
  logic                               take_first;
  logic                               pop_fifo;
  logic [2:0]                         push_count;
  logic [DEPTH-1:0]                   entry_write;
  logic [DEPTH-1:0][ENTRY_BITS-1:0]   entry_next;

  // responses for this port, in bank order
  always_comb begin
    incoming_count = '0;
    first_entry = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      incoming[bank] = rsp_valid[bank] & (rsp_id[bank][LOAD_ID_BITS-1] == PORT);
      incoming_entry[bank] = {rsp_id[bank][LOAD_TAG_BITS-1:0], rsp_data[bank]};
      if (incoming[bank]) begin
        first_entry = incoming_entry[bank];
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      rank[bank] = incoming_count;
      incoming_count = incoming_count + {2'b00, incoming[bank]};
    end
  end

  assign out_free = ~rvalid | rready;
  assign fifo_empty = (count == '0);
  assign take_first = out_free & fifo_empty & (|incoming);
  assign pop_fifo = out_free & ~fifo_empty;
  assign push_count = incoming_count - {2'b00, take_first};

  // entry writes: response of rank r goes to write_pointer + r, one less when the first one bypasses
  always_comb begin
    entry_write = '0;
    entry_next = entry;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (incoming[bank] && !(take_first && rank[bank] == '0)) begin
        entry_write[write_pointer + rank[bank] - {2'b00, take_first}] = 1'b1;
        entry_next[write_pointer + rank[bank] - {2'b00, take_first}] = incoming_entry[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (entry_write[index]) begin
        entry[index] <= entry_next[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      rvalid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {2'b00, pop_fifo};
      write_pointer <= write_pointer + push_count;
      count <= count + {1'b0, push_count} - {3'b000, pop_fifo};
      if (out_free) begin
        rvalid <= ~fifo_empty | (|incoming);
      end
    end
  end

  // return register
  always_ff @(posedge clk) begin
    if (pop_fifo) begin
      {rtag, rdata} <= entry[read_pointer];
    end else if (take_first) begin
      {rtag, rdata} <= first_entry;
    end
  end

  // one credit for every load from acceptance until the port takes its return
  assign used_next = used + {3'b000, accept} - {3'b000, rvalid & rready};
  assign credit_next = (used_next < 4'(CREDITS));
  assign drained = (used == {3'b000, rvalid} + count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used_next;
    end
  end

endmodule

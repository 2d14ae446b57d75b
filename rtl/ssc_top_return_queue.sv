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
  logic [3:0]                         read_pointer;
  logic [3:0]                         write_pointer;
  logic [3:0]                         count;
  logic [3:0]                         used;
  logic                               credit_with_return;
  logic                               credit_without_return;

  logic                               fifo_empty;
  logic                               has_next;
  logic [ENTRY_BITS-1:0]              next_entry;
  logic                               out_free;
  logic                               take;
  logic [DEPTH-1:0][2:0]              distance;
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

  // Every response is written to the queue, even one that goes straight to the
  // return register, so that the entry writes and pointers never wait for rready.
  // An entry takes the response whose rank is its distance from the write pointer.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      distance[index] = 3'(index) - write_pointer[2:0];
      entry_write[index] = 1'b0;
      entry_next[index] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (incoming[bank] && rank[bank] == distance[index]) begin
          entry_write[index] = 1'b1;
          entry_next[index] = incoming_entry[bank];
        end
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

  // next return, chosen before rready is known
  // The pointers count to 16 over the 8 entries, so that their difference is the
  // fill and no counter waits for the responses.
  assign count = write_pointer - read_pointer;
  assign fifo_empty = (write_pointer == read_pointer);
  assign has_next = ~fifo_empty | (|incoming);
  assign next_entry = fifo_empty ? first_entry : entry[read_pointer[2:0]];

  // rready only picks between the held return and the next one
  assign out_free = ~rvalid | rready;
  assign take = out_free & has_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      rvalid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, incoming_count};
      if (take) begin
        read_pointer <= read_pointer + 4'd1;
      end
      rvalid <= has_next | (rvalid & ~rready);
    end
  end

  // return register
  always_ff @(posedge clk) begin
    if (take) begin
      {rtag, rdata} <= next_entry;
    end
  end

  // one credit for every load from acceptance until the port takes its return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used + {3'b000, accept} - {3'b000, rvalid & rready};
    end
  end

  // credit after this edge, with and without a return, so that rready only picks one
  assign credit_with_return = (used < 4'(CREDITS)) | ~accept;
  assign credit_without_return = (used < 4'(CREDITS - 1)) | ((used == 4'(CREDITS - 1)) & ~accept);
  assign credit_next = (rvalid & rready) ? credit_with_return : credit_without_return;
  assign drained = (used == {3'b000, rvalid} + count);

endmodule

module ssc_top_port_queue #(
  parameter int WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [WIDTH-1:0]      in_data,
  input  logic                  accept_next,

  input  logic                  pop,
  output logic [1:0]            slot_valid,
  output logic [1:0][WIDTH-1:0] slot_data,
  output logic                  head,
  output logic                  push,
  output logic                  push_slot
);

  logic [1:0] valid_next;
  logic       ready_q;

  assign push = in_valid & ready_q;
  assign push_slot = slot_valid[head] ? ~head : head;
  assign in_ready = ready_q;

  // slot state after this edge
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      valid_next[slot] = slot_valid[slot] & ~(pop & (head == slot[0]));
      valid_next[slot] = valid_next[slot] | (push & (push_slot == slot[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      head <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      if (pop) begin
        head <= ~head;
      end
      ready_q <= accept_next & ~(&valid_next);
    end
  end

  // payload
  // The free slot takes the payload in every cycle that the port is ready, valid
  // or not, so that in_valid stays off the data enables. No slot is used before
  // it is valid.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (ready_q && push_slot == slot[0]) begin
        slot_data[slot] <= in_data;
      end
    end
  end

endmodule

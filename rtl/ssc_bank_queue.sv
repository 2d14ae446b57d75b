module ssc_bank_queue
  import ssc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    req_valid,
  input  logic                    req_store,
  input  logic [TAG_BITS-1:0]     req_tag,
  input  logic [SET_BITS-1:0]     req_set,
  input  logic [1:0]              req_word,
  input  logic [DATA_BITS-1:0]    req_data,
  input  logic [MASK_BITS-1:0]    req_mask,
  input  logic [LOAD_ID_BITS-1:0] req_id,
  input  logic                    rgn_commit,
  input  logic                    rgn_rollback,
  input  logic                    flush,

  input  logic                    take,
  input  logic                    command_applied,

  output logic                    head_valid,
  output logic                    head_store,
  output logic [TAG_BITS-1:0]     head_tag,
  output logic [SET_BITS-1:0]     head_set,
  output logic [1:0]              head_word,
  output logic [DATA_BITS-1:0]    head_data,
  output logic [MASK_BITS-1:0]    head_mask,
  output logic [LOAD_ID_BITS-1:0] head_id,
  output logic                    command_ready,
  output logic                    command_rollback,
  output logic                    command_pending,
  output logic                    empty,
  output logic                    quiet,
  output logic                    req_ready
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 1 + TAG_BITS + SET_BITS + 2 + DATA_BITS + MASK_BITS + LOAD_ID_BITS;

  // boundary register
  logic                  arrival_valid;
  logic [ENTRY_BITS-1:0] arrival;
  logic                  commit_arrived;
  logic                  rollback_arrived;
  logic                  arrival_clock;
  logic                  hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_arrived <= 1'b0;
      rollback_arrived <= 1'b0;
    end else begin
      commit_arrived <= rgn_commit;
      rollback_arrived <= rgn_rollback;
    end
  end

  // with the queue full the boundary register keeps the last request, which is the fifth place that ready counts on
  ssc_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (!hold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (arrival_clock)
  );

  always_ff @(posedge arrival_clock) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= req_valid;
    end
  end

  always_ff @(posedge arrival_clock) begin
    arrival <= {req_store, req_tag, req_set, req_word, req_data, req_mask, req_id};
  end

  // request queue, head at entry 0
  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [2:0]            count;
  logic [2:0]            next_count;
  logic                  queued;
  logic                  pop;
  logic                  push;
  logic                  arrival_taken;
  logic                  room;
  logic [2:0]            write_index;
  logic [ENTRY_BITS-1:0] head;

  assign pop = take && queued;
  assign arrival_taken = take && !queued;
  assign room = (count != 3'(DEPTH)) || pop;
  assign push = arrival_valid && !arrival_taken && room;
  assign hold = arrival_valid && !arrival_taken && !room;
  assign write_index = count - {2'b00, pop};
  assign next_count = count - {2'b00, pop} + {2'b00, push};

  // queued mirrors count != 0 in a flop of its own, to keep the head select short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      queued <= 1'b0;
    end else begin
      count <= next_count;
      queued <= (next_count != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_index == 3'(i))) begin
        entries[i] <= arrival;
      end else if (pop && (i < DEPTH - 1)) begin
        entries[i] <= entries[(i + 1) % DEPTH];
      end
    end
  end

  assign head_valid = queued || arrival_valid;
  assign head = queued ? entries[0] : arrival;
  assign {head_store, head_tag, head_set, head_word, head_data, head_mask, head_id} = head;
  assign empty = !queued && !arrival_valid;

  // commit or rollback waiting behind older requests
  logic       held_valid;
  logic       held_rollback;
  logic [2:0] held_ahead;
  logic       command_valid;
  logic [2:0] command_ahead;
  logic       arrival_kept;

  // a request kept in the boundary register is older than a command arriving beside it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_kept <= 1'b0;
    end else begin
      arrival_kept <= hold;
    end
  end

  assign command_valid = held_valid || commit_arrived || rollback_arrived;
  assign command_rollback = held_valid ? held_rollback : rollback_arrived;
  assign command_ahead = held_valid ? held_ahead : count + {2'b00, arrival_kept};
  assign command_ready = command_valid && (held_valid ? (held_ahead == 3'd0) : (!queued && !arrival_kept));
  assign command_pending = command_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_rollback <= 1'b0;
      held_ahead <= 3'd0;
    end else begin
      held_valid <= command_valid && !command_applied;
      held_rollback <= command_rollback;
      held_ahead <= command_ahead - {2'b00, take && (command_ahead != 3'd0)};
    end
  end

  // ready, with room for every request on its way
  // A request arrives at the third edge after the ready that let it in, so the last three
  // values of ready count the requests to come. Ready rises only if the five places (queue
  // and boundary register) can take those and one more. Take arrives late in the cycle and
  // only selects between two bounds.
  logic [3:0] in_flight;
  logic [3:0] expected;
  logic [1:0] ready_history;
  logic [1:0] low_cycles;

  assign in_flight = {3'b000, req_ready} + {3'b000, ready_history[0]} + {3'b000, ready_history[1]};
  assign expected = 4'(count) + {3'b000, arrival_valid} + in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      ready_history <= 2'b00;
      low_cycles <= 2'd0;
    end else begin
      req_ready <= !flush && ((expected <= 4'd4) || (take && (expected == 4'd5)));
      ready_history <= {ready_history[0], req_ready};
      if (req_ready) begin
        low_cycles <= 2'd0;
      end else if (low_cycles != 2'd2) begin
        low_cycles <= low_cycles + 2'd1;
      end
    end
  end

  assign quiet = (low_cycles == 2'd2) && empty && !command_valid;

endmodule

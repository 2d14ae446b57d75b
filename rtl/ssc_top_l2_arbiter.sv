module ssc_top_l2_arbiter
  import ssc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // clamped bank outputs and bank inputs
  input  logic [BANKS-1:0]                      miss_valid,
  input  logic [BANKS-1:0][LINE_BITS-3:0]       miss_line,
  input  logic [BANKS-1:0]                      miss_id,
  output logic [BANKS-1:0]                      miss_ready,
  output logic [BANKS-1:0]                      fill_valid,
  output logic                                  fill_id,
  output logic [LINE_DATA_BITS-1:0]             fill_data,
  input  logic [BANKS-1:0]                      wb_valid,
  input  logic [BANKS-1:0][LINE_BITS-3:0]       wb_line,
  input  logic [BANKS-1:0][LINE_DATA_BITS-1:0]  wb_data,
  output logic [BANKS-1:0]                      wb_ready,

  // L2 link
  output logic                                  l2_req_valid,
  input  logic                                  l2_req_ready,
  output logic [LINE_BITS-1:0]                  l2_req_addr,
  output logic [L2_ID_BITS-1:0]                 l2_req_id,
  input  logic                                  l2_fill_valid,
  output logic                                  l2_fill_ready,
  input  logic [LINE_DATA_BITS-1:0]             l2_fill_data,
  input  logic [L2_ID_BITS-1:0]                 l2_fill_id,
  output logic                                  l2_wb_valid,
  input  logic                                  l2_wb_ready,
  output logic [LINE_BITS-1:0]                  l2_wb_addr,
  output logic [LINE_DATA_BITS-1:0]             l2_wb_data,

  output logic                                  idle
);

  localparam int BANK_LINE_BITS = LINE_BITS - 2;

  // Bank outputs are registered at the bank boundary and the bank sees ready one
  // cycle late, so a bank is never given ready in the cycle after a transfer.

  // miss requests, round robin, at most one outstanding for each id
  logic [BANKS-1:0]                 miss_take;
  logic [BANKS-1:0][FILL_LINES-1:0] outstanding;
  logic [BANKS-1:0][FILL_LINES-1:0] outstanding_next;
  logic [BANKS-1:0][FILL_LINES-1:0] fill_done;
  logic [BANKS-1:0][FILL_LINES-1:0] taken;
  logic [BANKS-1:0]                 miss_candidate;
  logic [BANKS-1:0]                 miss_pick;
  logic [1:0]                       miss_last;
  logic                             req_valid_next;
  logic [BANKS-1:0]                 wb_held;

  assign miss_take = miss_valid & miss_ready;
  assign req_valid_next = (l2_req_valid & ~l2_req_ready) | (|miss_take);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int line = 0; line < FILL_LINES; line++) begin
        fill_done[bank][line] = fill_valid[bank] & (fill_id == 1'(line));
        taken[bank][line] = miss_take[bank] & (miss_id[bank] == 1'(line));
      end
    end
    outstanding_next = (outstanding & ~fill_done) | taken;
    for (int bank = 0; bank < BANKS; bank++) begin
      miss_candidate[bank] = miss_valid[bank] & ~outstanding_next[bank][miss_id[bank]] & ~wb_held[bank];
    end
    miss_pick = '0;
    for (int step = BANKS; step >= 1; step--) begin
      if (miss_candidate[2'(miss_last + 2'(step))]) begin
        miss_pick = '0;
        miss_pick[2'(miss_last + 2'(step))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      miss_ready <= '0;
      miss_last <= '0;
      l2_req_valid <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      miss_ready <= req_valid_next ? '0 : miss_pick;
      l2_req_valid <= req_valid_next;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (miss_take[bank]) begin
          miss_last <= bank[1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (miss_take[bank]) begin
        l2_req_addr <= {miss_line[bank], bank[1:0]};
        l2_req_id <= {bank[1:0], miss_id[bank]};
      end
    end
  end

  // fills, routed by id to the bank and its fill line, data broadcast
  logic                  fill_valid_q;
  logic [L2_ID_BITS-1:0] fill_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_fill_ready <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin
      l2_fill_ready <= 1'b1;
      fill_valid_q <= l2_fill_valid & l2_fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_fill_valid && l2_fill_ready) begin
      fill_id_q <= l2_fill_id;
      fill_data <= l2_fill_data;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_valid[bank] = fill_valid_q & (fill_id_q[L2_ID_BITS-1:1] == bank[1:0]);
    end
  end

  assign fill_id = fill_id_q[0];

  // writeback chain: banks 0 and 1 merge west, banks 3 and 2 east, then the link register
  logic [1:0]                              stage_valid;
  logic [1:0][BANK_LINE_BITS-1:0]          stage_line;
  logic [1:0]                              stage_odd;
  logic [1:0][LINE_DATA_BITS-1:0]          stage_data;
  logic [1:0]                              stage_move;
  logic [1:0]                              stage_valid_next;
  logic [BANKS-1:0]                        wb_take;
  logic [BANKS-1:0]                        wb_pick;
  logic [1:0]                              stage_turn;
  logic                                    out_free;
  logic                                    out_turn;

  assign wb_take = wb_valid & wb_ready;
  assign out_free = ~l2_wb_valid | l2_wb_ready;

  // A bank counts its writeback as done once the chain takes it, so its misses
  // wait here until the L2 has the line. Otherwise a miss to that line could
  // reach the L2 ahead of the writeback.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      wb_held[bank] = wb_take[bank]
                    | (stage_valid[bank/2] & (stage_odd[bank/2] == bank[0]))
                    | (l2_wb_valid & (l2_wb_addr[1:0] == bank[1:0]));
    end
  end

  always_comb begin
    stage_move = '0;
    if (out_free) begin
      if (stage_valid[0] && (!stage_valid[1] || !out_turn)) begin
        stage_move[0] = 1'b1;
      end else if (stage_valid[1]) begin
        stage_move[1] = 1'b1;
      end
    end
    for (int stage = 0; stage < 2; stage++) begin
      stage_valid_next[stage] = (stage_valid[stage] & ~stage_move[stage]) | wb_take[stage*2] | wb_take[stage*2+1];
      wb_pick[stage*2] = wb_valid[stage*2] & (~wb_valid[stage*2+1] | ~stage_turn[stage]);
      wb_pick[stage*2+1] = wb_valid[stage*2+1] & (~wb_valid[stage*2] | stage_turn[stage]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_turn <= '0;
      wb_ready <= '0;
      out_turn <= 1'b0;
      l2_wb_valid <= 1'b0;
    end else begin
      stage_valid <= stage_valid_next;
      for (int stage = 0; stage < 2; stage++) begin
        if (wb_take[stage*2]) begin
          stage_turn[stage] <= 1'b1;
        end else if (wb_take[stage*2+1]) begin
          stage_turn[stage] <= 1'b0;
        end
        wb_ready[stage*2] <= ~stage_valid_next[stage] & wb_pick[stage*2];
        wb_ready[stage*2+1] <= ~stage_valid_next[stage] & wb_pick[stage*2+1];
      end
      if (|stage_move) begin
        out_turn <= stage_move[0];
      end
      l2_wb_valid <= (l2_wb_valid & ~l2_wb_ready) | (|stage_move);
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < 2; stage++) begin
      if (wb_take[stage*2]) begin
        stage_line[stage] <= wb_line[stage*2];
        stage_odd[stage] <= 1'b0;
        stage_data[stage] <= wb_data[stage*2];
      end else if (wb_take[stage*2+1]) begin
        stage_line[stage] <= wb_line[stage*2+1];
        stage_odd[stage] <= 1'b1;
        stage_data[stage] <= wb_data[stage*2+1];
      end
    end
    if (stage_move[0]) begin
      l2_wb_addr <= {stage_line[0], 1'b0, stage_odd[0]};
      l2_wb_data <= stage_data[0];
    end else if (stage_move[1]) begin
      l2_wb_addr <= {stage_line[1], 1'b1, stage_odd[1]};
      l2_wb_data <= stage_data[1];
    end
  end

  assign idle = ~|outstanding & ~l2_req_valid & ~|stage_valid & ~l2_wb_valid & ~fill_valid_q;

endmodule

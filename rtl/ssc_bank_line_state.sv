module ssc_bank_line_state
  import ssc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [SET_BITS-1:0] lookup_set,
  input  logic [1:0]          lookup_word,
  output logic [WAYS-1:0]     select,
  output logic [WAYS-1:0]     speculative,
  output logic [WAYS-1:0]     line_valid,
  output logic [WAYS-1:0]     line_dirty,
  output logic [WAYS-1:0]     line_speculative,
  output logic                lru,
  output logic                any_speculative,

  input  logic                mark_valid,
  input  logic [SET_BITS-1:0] mark_set,
  input  logic                mark_way,
  input  logic [1:0]          mark_word,
  input  logic                commit,
  input  logic                rollback,

  input  logic                touch_valid,
  input  logic [SET_BITS-1:0] touch_set,
  input  logic                touch_way,

  input  logic                install_valid,
  input  logic                clean_valid,
  input  logic [SET_BITS-1:0] line_set,
  input  logic                line_way
);

  localparam int LINES = SETS * WAYS;
  localparam int WORD_COUNT = LINES * WORDS;
  localparam int WORD_INDEX_BITS = SET_BITS + 3;
  localparam int LINE_INDEX_BITS = SET_BITS + 1;

  logic [WORD_COUNT-1:0] select_bits;
  logic [WORD_COUNT-1:0] speculative_bits;
  logic [LINES-1:0]      valid_bits;
  logic [LINES-1:0]      dirty_bits;
  logic [SETS-1:0]       lru_bits;

  // lookup
  logic [LINES-1:0] line_speculative_bits;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      line_speculative_bits[line] = |speculative_bits[line * WORDS +: WORDS];
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      select[way] = select_bits[{lookup_set, 1'(way), lookup_word}];
      speculative[way] = speculative_bits[{lookup_set, 1'(way), lookup_word}];
      line_valid[way] = valid_bits[{lookup_set, 1'(way)}];
      line_dirty[way] = dirty_bits[{lookup_set, 1'(way)}];
      line_speculative[way] = line_speculative_bits[{lookup_set, 1'(way)}];
    end
  end

  assign lru = lru_bits[lookup_set];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_speculative <= 1'b0;
    end else begin
      any_speculative <= |speculative_bits;
    end
  end

  // select and speculative bits
  logic [WORD_INDEX_BITS-1:0] mark_index;
  logic [WORD_COUNT-1:0]      marked;
  logic [LINES-1:0]           line_marked;

  assign mark_index = {mark_set, mark_way, mark_word};

  always_comb begin
    for (int index = 0; index < WORD_COUNT; index++) begin
      marked[index] = speculative_bits[index] || (mark_valid && (mark_index == WORD_INDEX_BITS'(index)));
    end
    for (int line = 0; line < LINES; line++) begin
      line_marked[line] = |marked[line * WORDS +: WORDS];
    end
  end

  // a store marked at the edge of a commit belongs to the region being committed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_bits <= '0;
      speculative_bits <= '0;
    end else begin
      if (commit) begin
        select_bits <= select_bits ^ marked;
      end
      if (commit || rollback) begin
        speculative_bits <= '0;
      end else begin
        speculative_bits <= marked;
      end
    end
  end

  // valid, dirty and replacement bits
  logic [LINE_INDEX_BITS-1:0] line_index;

  assign line_index = {line_set, line_way};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_bits <= '0;
      dirty_bits <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if ((install_valid || clean_valid) && (line_index == LINE_INDEX_BITS'(line))) begin
          dirty_bits[line] <= 1'b0;
        end else if (commit && line_marked[line]) begin
          dirty_bits[line] <= 1'b1;
        end
        if (install_valid && (line_index == LINE_INDEX_BITS'(line))) begin
          valid_bits[line] <= 1'b1;
        end
      end
    end
  end

  // lru names the way to replace next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru_bits <= '0;
    end else if (touch_valid) begin
      lru_bits[touch_set] <= !touch_way;
    end
  end

endmodule

module ssc_bank_miss
  import ssc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    miss_start,
  input  logic                                    flush_start,
  input  logic                                    flush,
  input  logic                                    request_store,
  input  logic [TAG_BITS-1:0]                     request_tag,
  input  logic [SET_BITS-1:0]                     request_set,
  input  logic [1:0]                              request_word,
  input  logic                                    write_buffer_empty,

  input  logic                                    head_valid,
  input  logic [TAG_BITS-1:0]                     head_tag,
  input  logic [SET_BITS-1:0]                     head_set,
  input  logic                                    command_pending,

  input  logic [WAYS-1:0]                         select,
  input  logic [WAYS-1:0]                         line_valid,
  input  logic [WAYS-1:0]                         line_dirty,
  input  logic [WAYS-1:0]                         line_speculative,
  input  logic                                    lru,
  output logic [SET_BITS-1:0]                     lookup_set,
  output logic [1:0]                              lookup_word,

  output logic                                    busy,
  output logic                                    steer,
  output logic                                    waiting,
  output logic                                    replay,
  output logic                                    drop,
  output logic                                    overflow,
  output logic                                    load_served,
  output logic [DATA_BITS-1:0]                    load_data,

  input  logic [WAYS-1:0][1:0][DATA_BITS-1:0]     data_read,
  input  logic [WAYS-1:0][27:0]                   tag_read,
  output logic [3:0]                              data_enable,
  output logic                                    data_write,
  output logic [DATA_BITS-1:0]                    data_write_data,
  output logic [WAYS-1:0]                         tag_enable,
  output logic                                    tag_write,
  output logic [27:0]                             tag_write_data,

  output logic                                    install_valid,
  output logic                                    clean_valid,
  output logic                                    line_way,

  input  logic                                    miss_ready,
  input  logic                                    fill_valid,
  input  logic                                    fill_id,
  input  logic [LINE_DATA_BITS-1:0]               fill_data,
  input  logic                                    wb_ready,
  output logic                                    miss_valid,
  output logic [TAG_BITS+SET_BITS-1:0]            miss_line,
  output logic                                    miss_id,
  output logic                                    wb_valid,
  output logic [TAG_BITS+SET_BITS-1:0]            wb_line,
  output logic [LINE_DATA_BITS-1:0]               wb_data,
  output logic                                    flushed,
  output logic                                    settled,
  output logic                                    link_idle
);

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    WAIT,
    READ,
    PROBE,
    COMPARE,
    HOLD,
    INSTALL,
    REPLAY,
    SCAN,
    DONE
  } state_t;

  // Fill line 1 serves the request at the queue head, which stays there until its line is installed,
  // so that miss takes its tag from the head.
  state_t                       state;
  logic                         slot;
  logic [SET_BITS-1:0]          set_index;
  logic [SET_BITS-1:0]          second_set;
  logic [FILL_LINES-1:0]        way;
  logic [FILL_LINES-1:0]        writeback;
  logic [FILL_LINES-1:0]        active;
  logic [2:0]                   step;
  logic                         allocate;
  logic                         scanning;
  logic                         read_copy;
  logic [FILL_LINES-1:0]        fill_seen;
  logic [FILL_LINES-1:0]        fill_arrived;
  logic [FILL_LINES-1:0]        fill_expected;
  logic                         first_arrival;

  logic [FILL_LINES-1:0][LINE_DATA_BITS-1:0] fill_line;
  logic                         staged_valid;
  logic [TAG_BITS+SET_BITS-1:0] staged_line;
  logic [LINE_DATA_BITS-1:0]    staged_data;
  logic                         promote;

  logic                         slot_way;
  logic [TAG_BITS-1:0]          slot_tag;
  logic [SET_BITS-1:0]          slot_set;

  assign slot_way = way[slot];
  assign slot_tag = slot ? head_tag : request_tag;
  assign slot_set = slot ? second_set : set_index;

  // victim choice
  logic [WAYS-1:0] eligible;
  logic            victim;
  logic [WAYS-1:0] scan_dirty;

  assign eligible = ~line_speculative;
  assign scan_dirty = line_valid & line_dirty;

  always_comb begin
    if (eligible == 2'b11) begin
      if (!line_valid[0]) begin
        victim = 1'b0;
      end else if (!line_valid[1]) begin
        victim = 1'b1;
      end else begin
        victim = lru;
      end
    end else begin
      victim = !eligible[0];
    end
  end

  // probe of the queue head
  logic [WAYS-1:0] probe_match;
  logic            second;

  always_comb begin
    for (int index = 0; index < WAYS; index++) begin
      probe_match[index] = line_valid[index] && (tag_read[index][TAG_BITS-1:0] == head_tag);
    end
  end

  assign second = !(|probe_match) && (head_set != set_index) && (|eligible) && !command_pending;

  // fills, requests and installs
  logic miss_taken;
  logic conflict;
  logic serve;
  logic installable;
  logic pick;
  logic unsent;
  logic second_ready;
  logic send;
  logic finish;

  // a line still waiting in the writeback buffer must reach the L2 before it is read again
  assign conflict = (wb_valid && (wb_line == {slot_tag, slot_set}))
                    || (staged_valid && (staged_line == {slot_tag, slot_set}));

  // an arrived fill goes ahead of a second request that has not been raised
  assign serve = (state == HOLD) && fill_arrived[0] && !allocate;
  assign installable = (fill_arrived[0] && allocate) || fill_arrived[1];
  assign pick = fill_arrived[1] && (!fill_arrived[0] || first_arrival);
  assign unsent = active[1] && !fill_expected[1] && !fill_arrived[1];
  assign second_ready = (state == HOLD) && !serve && !installable && unsent && (!miss_valid || miss_taken);
  assign send = ((state == WAIT) || second_ready) && write_buffer_empty && !conflict && !(writeback[slot] && staged_valid);
  assign finish = (state == INSTALL) && (step == 3'd3);

  // control
  state_t next_state;
  logic   scan_last;

  assign scan_last = (set_index == SET_BITS'(SETS - 1));

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (miss_start) begin
          next_state = CHECK;
        end else if (flush_start) begin
          next_state = SCAN;
        end
      end

      CHECK: begin
        next_state = (!(|eligible) && request_store) ? IDLE : WAIT;
      end

      WAIT: begin
        if (send) begin
          next_state = writeback[0] ? READ : PROBE;
        end
      end

      READ: begin
        if (step == 3'd4) begin
          if (scanning) begin
            next_state = SCAN;
          end else begin
            next_state = slot ? HOLD : PROBE;
          end
        end
      end

      PROBE: begin
        next_state = head_valid ? COMPARE : HOLD;
      end

      COMPARE: begin
        next_state = HOLD;
      end

      HOLD: begin
        if (serve) begin
          next_state = active[1] ? HOLD : IDLE;
        end else if (installable) begin
          if (write_buffer_empty) begin
            next_state = INSTALL;
          end
        end else if (send && writeback[1]) begin
          next_state = READ;
        end
      end

      INSTALL: begin
        if (step == 3'd3) begin
          if (!slot) begin
            next_state = REPLAY;
          end else begin
            next_state = active[0] ? HOLD : IDLE;
          end
        end
      end

      REPLAY: begin
        next_state = active[1] ? HOLD : IDLE;
      end

      SCAN: begin
        if (!flush) begin
          next_state = IDLE;
        end else if (write_buffer_empty && (|scan_dirty) && !staged_valid) begin
          next_state = READ;
        end else if (write_buffer_empty && !(|scan_dirty) && scan_last) begin
          next_state = DONE;
        end
      end

      DONE: begin
        if (!flush) begin
          next_state = IDLE;
        end
      end

      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // busy, steer and replay are registered because they steer the B1 lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      steer <= 1'b0;
      replay <= 1'b0;
    end else begin
      state <= next_state;
      busy <= (next_state != IDLE) && (next_state != REPLAY);
      steer <= (next_state != IDLE) && (next_state != REPLAY) && (next_state != PROBE) && (next_state != COMPARE);
      replay <= (next_state == REPLAY);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      set_index <= '0;
      way <= '0;
      step <= 3'd0;
      allocate <= 1'b0;
      writeback <= '0;
      scanning <= 1'b0;
      active <= '0;
    end else begin
      if (state == IDLE) begin
        slot <= 1'b0;
      end else if ((state == HOLD) && (next_state == INSTALL)) begin
        slot <= pick;
      end else if (next_state == HOLD) begin
        slot <= 1'b1;
      end

      if ((state == IDLE) && miss_start) begin
        set_index <= request_set;
        scanning <= 1'b0;
      end else if ((state == IDLE) && flush_start) begin
        set_index <= '0;
        scanning <= 1'b1;
      end else if ((state == SCAN) && (next_state == SCAN) && write_buffer_empty && !(|scan_dirty)) begin
        set_index <= set_index + 1'b1;
      end

      if (state == CHECK) begin
        allocate <= |eligible;
        way[0] <= victim;
        writeback[0] <= (|eligible) && line_valid[victim] && line_dirty[victim];
      end else if ((state == SCAN) && (next_state == READ)) begin
        way[0] <= !scan_dirty[0];
      end

      if ((state == COMPARE) && second) begin
        way[1] <= victim;
        writeback[1] <= line_valid[victim] && line_dirty[victim];
      end

      if ((state == IDLE) && miss_start) begin
        active[0] <= 1'b1;
      end else if (overflow || serve || (finish && !slot)) begin
        active[0] <= 1'b0;
      end

      if ((state == COMPARE) && second) begin
        active[1] <= 1'b1;
      end else if (finish && slot) begin
        active[1] <= 1'b0;
      end

      if ((next_state == READ) || (next_state == INSTALL)) begin
        step <= (state == next_state) ? step + 3'd1 : 3'd0;
      end else begin
        step <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == COMPARE) && second) begin
      second_set <= head_set;
    end
  end

  assign waiting = active[0];
  assign overflow = (state == CHECK) && !(|eligible) && request_store;
  assign load_served = serve;
  assign drop = overflow || load_served;
  assign lookup_set = slot_set;
  assign lookup_word = step[1:0];

  // macro access
  logic reading;
  logic installing;

  assign reading = (state == READ) && (step != 3'd4);
  assign installing = (state == INSTALL);

  always_comb begin
    data_enable = '0;
    if (reading || installing) begin
      data_enable[{slot_way, select[slot_way]}] = 1'b1;
    end
  end

  always_comb begin
    tag_enable = '0;
    if ((reading || installing) && (step == 3'd0)) begin
      tag_enable[slot_way] = 1'b1;
    end else if (state == PROBE) begin
      tag_enable = '1;
    end
  end

  assign data_write = installing;
  assign data_write_data = fill_line[slot][DATA_BITS * step[1:0] +: DATA_BITS];
  assign tag_write = installing;
  assign tag_write_data = 28'(slot_tag);
  assign install_valid = finish;
  assign clean_valid = (state == READ) && (step == 3'd4);
  assign line_way = slot_way;

  always_ff @(posedge clk) begin
    read_copy <= select[slot_way];
  end

  // L2 requests
  logic miss_ready_seen;
  logic miss_valid_seen;

  // ready is registered like every input, and the top holds it low in the cycle after a transfer
  assign miss_taken = miss_ready_seen && miss_valid_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_ready_seen <= 1'b0;
      miss_valid_seen <= 1'b0;
    end else begin
      miss_ready_seen <= miss_ready;
      miss_valid_seen <= miss_valid && !miss_taken;
      if (send) begin
        miss_valid <= 1'b1;
      end else if (miss_taken) begin
        miss_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      miss_line <= {slot_tag, slot_set};
      miss_id <= slot;
    end
  end

  // fill arrival, in the order in which the fills came
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_seen <= '0;
      fill_expected <= '0;
      fill_arrived <= '0;
    end else begin
      for (int line = 0; line < FILL_LINES; line++) begin
        fill_seen[line] <= fill_valid && (fill_id == 1'(line));
        if (send && (slot == 1'(line))) begin
          fill_expected[line] <= 1'b1;
        end else if (fill_seen[line]) begin
          fill_expected[line] <= 1'b0;
        end
        if (fill_seen[line] && fill_expected[line]) begin
          fill_arrived[line] <= 1'b1;
        end else if ((finish && (slot == 1'(line))) || (serve && (line == 0))) begin
          fill_arrived[line] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_seen[0] && fill_expected[0] && !fill_arrived[1]) begin
      first_arrival <= 1'b0;
    end else if (fill_seen[1] && fill_expected[1] && !fill_arrived[0]) begin
      first_arrival <= 1'b1;
    end
  end

  // fill lines, loaded straight from the pins
  for (genvar line = 0; line < FILL_LINES; line++) begin : g_fill_line
    logic fill_clock;

    ssc_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid && (fill_id == 1'(line))),
      .test_enable (scan_en),
      .gated_clk   (fill_clock)
    );

    logic [LINE_DATA_BITS-1:0] line_data;

    always_ff @(posedge fill_clock) begin
      line_data <= fill_data;
    end

    assign fill_line[line] = line_data;
  end

  assign load_data = fill_line[0][DATA_BITS * request_word +: DATA_BITS];

  // writeback buffer: a line is assembled in the staged line and leaves from the output line
  logic [WORDS-1:0] staged_clock;

  for (genvar word = 0; word < WORDS; word++) begin : g_staged_word
    ssc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((state == READ) && (step == 3'(word + 1))),
      .test_enable (scan_en),
      .gated_clk   (staged_clock[word])
    );

    logic [DATA_BITS-1:0] word_data;

    always_ff @(posedge staged_clock[word]) begin
      word_data <= data_read[slot_way][read_copy];
    end

    assign staged_data[DATA_BITS * word +: DATA_BITS] = word_data;
  end

  always_ff @(posedge clk) begin
    if ((state == READ) && (step == 3'd1)) begin
      staged_line <= {tag_read[slot_way][TAG_BITS-1:0], slot_set};
    end
  end

  logic wb_ready_seen;
  logic wb_valid_seen;
  logic wb_taken;

  assign wb_taken = wb_ready_seen && wb_valid_seen;
  assign promote = staged_valid && (!wb_valid || wb_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      wb_valid <= 1'b0;
      wb_ready_seen <= 1'b0;
      wb_valid_seen <= 1'b0;
    end else begin
      staged_valid <= clean_valid || (staged_valid && !promote);
      wb_valid <= promote || (wb_valid && !wb_taken);
      wb_ready_seen <= wb_ready;
      wb_valid_seen <= wb_valid && !wb_taken;
    end
  end

  logic wb_clock;

  ssc_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (promote),
    .test_enable (scan_en),
    .gated_clk   (wb_clock)
  );

  always_ff @(posedge wb_clock) begin
    wb_data <= staged_data;
    wb_line <= staged_line;
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushed <= 1'b0;
    end else begin
      flushed <= flush && (state == DONE) && !wb_valid && !staged_valid;
    end
  end

  assign settled = (state == IDLE) || (state == DONE);
  assign link_idle = !miss_valid && !(|fill_expected) && !(|fill_arrived) && !wb_valid && !staged_valid;

endmodule

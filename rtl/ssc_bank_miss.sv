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

  input  logic [WAYS-1:0]                         select,
  input  logic [WAYS-1:0]                         line_valid,
  input  logic [WAYS-1:0]                         line_dirty,
  input  logic [WAYS-1:0]                         line_speculative,
  input  logic                                    lru,
  output logic [SET_BITS-1:0]                     lookup_set,
  output logic [1:0]                              lookup_word,

  output logic                                    busy,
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
  input  logic [LINE_DATA_BITS-1:0]               fill_data,
  input  logic                                    wb_ready,
  output logic                                    miss_valid,
  output logic [TAG_BITS+SET_BITS-1:0]            miss_line,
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
    FILL,
    INSTALL,
    REPLAY,
    SCAN,
    DONE
  } state_t;

  state_t                       state;
  logic [SET_BITS-1:0]          set_index;
  logic                         way;
  logic [2:0]                   step;
  logic                         allocate;
  logic                         writeback;
  logic                         scanning;
  logic                         read_copy;
  logic                         fill_seen;
  logic                         fill_arrived;
  logic                         fill_expected;

  logic [LINE_DATA_BITS-1:0]    fill_line;
  logic                         staged_valid;
  logic [TAG_BITS+SET_BITS-1:0] staged_line;
  logic [LINE_DATA_BITS-1:0]    staged_data;
  logic                         promote;

  // victim choice
  logic [WAYS-1:0] eligible;
  logic            victim;
  logic [WAYS-1:0] scan_dirty;
  logic            conflict;
  logic            send;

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

  // a line still waiting in the writeback buffer must reach the L2 before it is read again
  assign conflict = (wb_valid && (wb_line == {request_tag, request_set}))
                    || (staged_valid && (staged_line == {request_tag, request_set}));
  assign send = (state == WAIT) && write_buffer_empty && !conflict && !(writeback && staged_valid);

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
          next_state = writeback ? READ : FILL;
        end
      end

      READ: begin
        if (step == 3'd4) begin
          next_state = scanning ? SCAN : FILL;
        end
      end

      FILL: begin
        if (fill_arrived) begin
          next_state = allocate ? INSTALL : IDLE;
        end
      end

      INSTALL: begin
        if (step == 3'd3) begin
          next_state = REPLAY;
        end
      end

      REPLAY: begin
        next_state = IDLE;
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

  // busy and replay are registered because they steer the B1 lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      replay <= 1'b0;
    end else begin
      state <= next_state;
      busy <= (next_state != IDLE) && (next_state != REPLAY);
      replay <= (next_state == REPLAY);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_index <= '0;
      way <= 1'b0;
      step <= 3'd0;
      allocate <= 1'b0;
      writeback <= 1'b0;
      scanning <= 1'b0;
    end else begin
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
        way <= victim;
        writeback <= (|eligible) && line_valid[victim] && line_dirty[victim];
      end else if ((state == SCAN) && (next_state == READ)) begin
        way <= !scan_dirty[0];
      end

      if ((next_state == READ) || (next_state == INSTALL)) begin
        step <= (state == next_state) ? step + 3'd1 : 3'd0;
      end else begin
        step <= 3'd0;
      end
    end
  end

  assign overflow = (state == CHECK) && !(|eligible) && request_store;
  assign load_served = (state == FILL) && fill_arrived && !allocate;
  assign drop = overflow || load_served;
  assign lookup_set = set_index;
  assign lookup_word = step[1:0];

  // macro access
  logic reading;
  logic installing;

  assign reading = (state == READ) && (step != 3'd4);
  assign installing = (state == INSTALL);

  always_comb begin
    data_enable = '0;
    if (reading || installing) begin
      data_enable[{way, select[way]}] = 1'b1;
    end
  end

  assign data_write = installing;
  assign data_write_data = fill_line[DATA_BITS * step[1:0] +: DATA_BITS];
  assign tag_enable = ((reading || installing) && (step == 3'd0)) ? (way ? 2'b10 : 2'b01) : 2'b00;
  assign tag_write = installing;
  assign tag_write_data = 28'(request_tag);
  assign install_valid = installing && (step == 3'd3);
  assign clean_valid = (state == READ) && (step == 3'd4);
  assign line_way = way;

  always_ff @(posedge clk) begin
    read_copy <= select[way];
  end

  // L2 request
  logic miss_ready_seen;
  logic miss_valid_seen;
  logic miss_taken;

  // ready is registered like every input, and the top holds it low in the cycle after a transfer
  assign miss_taken = miss_ready_seen && miss_valid_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_ready_seen <= 1'b0;
      miss_valid_seen <= 1'b0;
      fill_expected <= 1'b0;
      fill_seen <= 1'b0;
      fill_arrived <= 1'b0;
    end else begin
      miss_ready_seen <= miss_ready;
      miss_valid_seen <= miss_valid && !miss_taken;
      fill_seen <= fill_valid;
      if (send) begin
        miss_valid <= 1'b1;
      end else if (miss_taken) begin
        miss_valid <= 1'b0;
      end
      if (send) begin
        fill_expected <= 1'b1;
      end else if (fill_seen) begin
        fill_expected <= 1'b0;
      end
      if (fill_seen && fill_expected) begin
        fill_arrived <= 1'b1;
      end else if ((state == FILL) && fill_arrived) begin
        fill_arrived <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      miss_line <= {request_tag, request_set};
    end
  end

  // fill line, loaded straight from the pins
  logic fill_clock;

  ssc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_line <= fill_data;
  end

  assign load_data = fill_line[DATA_BITS * request_word +: DATA_BITS];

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
      word_data <= data_read[way][read_copy];
    end

    assign staged_data[DATA_BITS * word +: DATA_BITS] = word_data;
  end

  always_ff @(posedge clk) begin
    if ((state == READ) && (step == 3'd1)) begin
      staged_line <= {tag_read[way][TAG_BITS-1:0], set_index};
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
  assign link_idle = !miss_valid && !fill_expected && !fill_arrived && !wb_valid && !staged_valid;

endmodule

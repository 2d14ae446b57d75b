`timescale 1ns / 1ps

module reset_x_bank_tb;

  import ssc_pkg::*;

  localparam realtime CLK_PERIOD = 1.25ns;
  localparam int FILL_LATENCY = 8;

  // one edge for the registers and one for the boundary registers, with one to spare
  localparam int RESET_ACTED_CYCLES = 3;
  localparam int RESET_CYCLES = 6;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         req_valid = 1'b0;
  logic                         req_store = 'x;
  logic [TAG_BITS-1:0]          req_tag = 'x;
  logic [SET_BITS-1:0]          req_set = 'x;
  logic [1:0]                   req_word = 'x;
  logic [DATA_BITS-1:0]         req_data = 'x;
  logic [MASK_BITS-1:0]         req_mask = 'x;
  logic [LOAD_ID_BITS-1:0]      req_id = 'x;
  wire                          req_ready;
  logic                         rgn_commit = 1'b0;
  logic                         rgn_rollback = 1'b0;
  wire                          rgn_done;
  wire                          rsp_valid;
  wire  [LOAD_ID_BITS-1:0]      rsp_id;
  wire  [DATA_BITS-1:0]         rsp_data;
  wire                          rsp_written;
  wire                          rsp_overflow;
  wire                          miss_valid;
  logic                         miss_ready = 1'b0;
  wire  [TAG_BITS+SET_BITS-1:0] miss_line;
  wire                          miss_id;
  logic                         fill_valid = 1'b0;
  logic                         fill_id = 1'b0;
  logic [LINE_DATA_BITS-1:0]    fill_data = 'x;
  wire                          wb_valid;
  logic                         wb_ready = 1'b0;
  wire  [TAG_BITS+SET_BITS-1:0] wb_line;
  wire  [LINE_DATA_BITS-1:0]    wb_data;
  logic                         ctl_flush = 1'b0;
  wire                          ctl_flushed;
  wire                          ctl_idle;
  wire                          ctl_spec;
  logic                         scan_en = 1'b0;
  logic [BANK_CHAINS-1:0]       scan_in = 'x;
  wire  [BANK_CHAINS-1:0]       scan_out;

  ssc_bank dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  int errors = 0;
  int checked = 0;
  bit checking = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("%0t: error: %s", $time, message);
  endfunction

  // monitor
  always @(negedge clk) begin
    if (checking) begin
      automatic string names = "";
      if ($isunknown(req_ready)) names = {names, " req_ready"};
      if ($isunknown(rgn_done)) names = {names, " rgn_done"};
      if ($isunknown(rsp_valid)) names = {names, " rsp_valid"};
      if ($isunknown(rsp_written)) names = {names, " rsp_written"};
      if ($isunknown(rsp_overflow)) names = {names, " rsp_overflow"};
      if ($isunknown(miss_valid)) names = {names, " miss_valid"};
      if ($isunknown(wb_valid)) names = {names, " wb_valid"};
      if ($isunknown(ctl_flushed)) names = {names, " ctl_flushed"};
      if ($isunknown(ctl_idle)) names = {names, " ctl_idle"};
      if ($isunknown(ctl_spec)) names = {names, " ctl_spec"};
      if ($isunknown(scan_out)) names = {names, " scan_out"};
      if (rsp_valid === 1'b1 && $isunknown({rsp_id, rsp_data})) names = {names, " rsp_id/data"};
      if (miss_valid === 1'b1 && $isunknown(miss_line)) names = {names, " miss_line"};
      if (wb_valid === 1'b1 && $isunknown({wb_line, wb_data})) names = {names, " wb_line/data"};
      if (names != "") fail({"unknown output:", names});
      checked++;
    end
  end

  // L2 side: one miss outstanding, never ready in the cycle after a transfer
  bit          fill_due = 1'b0;
  int          fill_count = 0;
  logic [TAG_BITS+SET_BITS-1:0] fill_line;
  logic                         fill_slot;

  always @(negedge clk) begin
    if (miss_ready) begin
      fill_due <= 1'b1;
      fill_count <= FILL_LATENCY;
      fill_line <= miss_line;
      fill_slot <= miss_id;
    end
    miss_ready <= miss_valid === 1'b1 && !miss_ready && !fill_due;
    wb_ready <= wb_valid === 1'b1 && !wb_ready;
    fill_valid <= 1'b0;
    fill_data <= 'x;
    if (fill_due && fill_count == 0) begin
      fill_valid <= 1'b1;
      fill_id <= fill_slot;
      fill_data <= {4{30'd0, fill_line, 1'b1}};
      fill_due <= 1'b0;
    end else if (fill_due) begin
      fill_count <= fill_count - 1;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic request(bit store, int tag, int set, int word, logic [63:0] data, logic [5:0] id);
    int waited = 0;
    while (req_ready !== 1'b1 && waited++ < 1000) @(negedge clk);
    {req_valid, req_store, req_tag, req_set, req_word, req_data, req_mask, req_id} =
      {1'b1, store, TAG_BITS'(tag), SET_BITS'(set), 2'(word), data, 8'hff, id};
    @(negedge clk);
    req_valid = 1'b0;
    {req_store, req_tag, req_set, req_word, req_data, req_mask, req_id} = 'x;
  endtask

  `define WAIT_FOR(what, condition) \
    begin \
      automatic int waited = 0; \
      while (!(condition) && waited++ < 1000) @(negedge clk); \
      if (!(condition)) fail({"time-out waiting for ", what}); \
    end

  task automatic finish();
    $display("check-reset-x: %s, %0d errors in %0d sampled cycles", errors == 0 ? "PASS" : "FAIL", errors, checked);
    if (errors != 0) $error("unknown control outputs after reset");
    $finish;
  endtask

  initial begin
    wait_cycles(RESET_ACTED_CYCLES);
    checking = 1'b1;
    wait_cycles(RESET_CYCLES - RESET_ACTED_CYCLES);
    rst_n = 1'b1;

    // store miss, load, commit and flush
    request(1'b1, 'h321, 5, 2, 64'h0123_4567_89ab_cdef, 'x);
    `WAIT_FOR("rsp_written", rsp_written === 1'b1)
    request(1'b0, 'h321, 5, 2, 'x, 6'h25);
    `WAIT_FOR("rsp_valid", rsp_valid === 1'b1)
    if (rsp_data !== 64'h0123_4567_89ab_cdef || rsp_id !== 6'h25) fail("the load returned the wrong word");
    @(negedge clk);
    rgn_commit = 1'b1;
    @(negedge clk);
    rgn_commit = 1'b0;
    `WAIT_FOR("rgn_done", rgn_done === 1'b1)
    ctl_flush = 1'b1;
    `WAIT_FOR("ctl_flushed", ctl_flushed === 1'b1 && ctl_idle === 1'b1)
    ctl_flush = 1'b0;

    // reset in the middle of a store miss
    request(1'b1, 'h77, 9, 0, 64'h5, 'x);
    wait_cycles(2);
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(30);
    finish();
  end

  initial begin
    #(5000 * CLK_PERIOD);
    fail("the bench ran out of time");
    finish();
  end

endmodule

`timescale 1ns / 1ps

module power_cycle_tb;

  `include "ssc_top_harness.svh"
  `include "power_cycle_probe.svh"

  localparam int TIMEOUT_CYCLES = 20000;

  localparam logic [39:0] ADDRESS_A = 40'h12_3456_02a8;
  localparam logic [39:0] ADDRESS_B = 40'h0a_bcde_0f70;
  localparam logic [63:0] DATA_1 = 64'h1111_2222_3333_4444;
  localparam logic [63:0] DATA_2 = 64'h5555_6666_7777_8888;
  localparam logic [63:0] DATA_3 = 64'h9999_aaaa_bbbb_cccc;

  // every output port, for the rule that the power cycle makes no known bit unknown
  localparam int OUTPUT_BITS = 2 + 4 + 2 * (64 + 5) + 4 + 8 + 6 + 1 + 35 + 2 + 2 + 35 + 256 + 2 + 32 + 11;
  wire [OUTPUT_BITS-1:0] outputs = {
    pwr_sleep_ack, pwr_sc_on, st0_ready, st1_ready, ld0_ready, ld0_rvalid, ld0_rdata, ld0_rtag,
    ld1_ready, ld1_rvalid, ld1_rdata, ld1_rtag, ret_ready, ret_done, ret_overflow, ret_smc_fault,
    ret_fault_page, ret_fault_chunk, l2_req_valid, l2_req_addr, l2_req_id, l2_fill_ready, l2_wb_valid,
    l2_wb_addr, l2_wb_data, ahb_readyout, ahb_resp, ahb_rdata, scan_out};

  function automatic logic [OUTPUT_BITS-1:0] unknown_bits(logic [OUTPUT_BITS-1:0] value);
    for (int bit_index = 0; bit_index < OUTPUT_BITS; bit_index++) begin
      unknown_bits[bit_index] = $isunknown(value[bit_index]);
    end
  endfunction

  // bank outputs are unknown while VDD_SC is off, from the clamps closing to the bank reset release
  `define FORCE_BANK(bank) \
    force dut.bank.req_ready = 'x; force dut.bank.rgn_done = 'x; force dut.bank.rsp_valid = 'x; \
    force dut.bank.rsp_id = 'x; force dut.bank.rsp_data = 'x; force dut.bank.rsp_written = 'x; \
    force dut.bank.rsp_overflow = 'x; force dut.bank.miss_valid = 'x; force dut.bank.miss_line = 'x; force dut.bank.miss_id = 'x; \
    force dut.bank.wb_valid = 'x; force dut.bank.wb_line = 'x; force dut.bank.wb_data = 'x; \
    force dut.bank.ctl_flushed = 'x; force dut.bank.ctl_idle = 'x; force dut.bank.ctl_spec = 'x; \
    force dut.bank.scan_out = 'x;

  `define RELEASE_BANK(bank) \
    release dut.bank.req_ready; release dut.bank.rgn_done; release dut.bank.rsp_valid; \
    release dut.bank.rsp_id; release dut.bank.rsp_data; release dut.bank.rsp_written; \
    release dut.bank.rsp_overflow; release dut.bank.miss_valid; release dut.bank.miss_line; release dut.bank.miss_id; \
    release dut.bank.wb_valid; release dut.bank.wb_line; release dut.bank.wb_data; \
    release dut.bank.ctl_flushed; release dut.bank.ctl_idle; release dut.bank.ctl_spec; \
    release dut.bank.scan_out;

  bit                    rail_off = 1'b0;
  int                    off_cycles = 0;
  bit                    checking = 1'b0;
  bit                    cycled = 1'b0;
  logic [OUTPUT_BITS-1:0] known_at_clamp = '0;

  initial begin
    wait (pwr_sleep_req === 1'b1);
    wait (`CLAMP_CONTROL === 1'b0);
    known_at_clamp = ~unknown_bits(outputs);
    cycled = 1'b1;
    rail_off = 1'b1;
    $display("%0t: clamps closed, bank outputs unknown", $time);
    `FORCE_BANK(u_bank0)
    `FORCE_BANK(u_bank1)
    `FORCE_BANK(u_bank2)
    `FORCE_BANK(u_bank3)
    wait (pwr_sleep_req === 1'b0);
    wait (dut.u_bank0.rst_n === 1'b1);
    `RELEASE_BANK(u_bank0)
    `RELEASE_BANK(u_bank1)
    `RELEASE_BANK(u_bank2)
    `RELEASE_BANK(u_bank3)
    rail_off = 1'b0;
    $display("%0t: bank reset released, bank outputs driven", $time);
  end

  // output monitor
  always @(negedge clk) begin
    if (checking) begin
      bit [31:0] control;
      string data;
      logic [OUTPUT_BITS-1:0] lost;
      control = control_unknown();
      data = data_unknown();
      lost = known_at_clamp & unknown_bits(outputs);
      if (control != 0) fail($sformatf("unknown control output:%s%s", unknown_names(control) == "" ? "" : " ", unknown_names(control)));
      if (data != "") fail($sformatf("unknown data with its valid high:%s", data));
      if (cycled && lost != 0) fail($sformatf("%0d output bits known when the clamps closed are now unknown", $countones(lost)));
      if (rail_off) off_cycles++;
    end
  end

  `define WAIT_FOR(what, condition) \
    begin \
      automatic int waited = 0; \
      while (!(condition) && waited++ < TIMEOUT_CYCLES) @(negedge clk); \
      if (!(condition)) fail({"time-out waiting for ", what}); \
    end

  task automatic finish();
    $display("check-power-cycle: %s, %0d errors, %0d writebacks, VDD_SC off for %0d cycles",
      (errors == 0 && cycled) ? "PASS" : "FAIL", errors, writebacks, off_cycles);
    if (errors != 0 || !cycled) $error("power cycle failed");
    $finish;
  endtask

  logic [255:0] line_a;
  logic [255:0] line_b;

  initial begin
    wait_cycles(10);
    rst_n = 1'b1;
    hrst_n = 1'b1;
    wait_cycles(4);
    checking = 1'b1;

    // traffic before sleep, leaving two dirty lines
    `WAIT_FOR("the store port to open", st0_ready === 1'b1)
    store(0, ADDRESS_A, DATA_1);
    store(1, ADDRESS_B, DATA_2);
    end_region(0);
    load(0, ADDRESS_A, 5'd1, DATA_1);
    load(1, ADDRESS_B, 5'd2, DATA_2);

    // sleep
    pwr_sleep_req = 1'b1;
    `WAIT_FOR("pwr_sleep_ack", pwr_sleep_ack === 1'b1)
    $display("%0t: asleep", $time);
    line_a = l2_line(ADDRESS_A[39:5]);
    line_b = l2_line(ADDRESS_B[39:5]);
    if (line_a[64 * ADDRESS_A[4:3] +: 64] !== DATA_1 || line_b[64 * ADDRESS_B[4:3] +: 64] !== DATA_2) begin
      fail("the flush did not write both dirty lines back");
    end
    `WAIT_FOR("VDD_SC to drop", pwr_sc_good === 1'b0)
    wait_cycles(40);

    // wake, then a store and loads in each bank used before
    pwr_sleep_req = 1'b0;
    `WAIT_FOR("the end of pwr_sleep_ack", pwr_sleep_ack === 1'b0)
    `WAIT_FOR("the store port to open after wake", st0_ready === 1'b1)
    $display("%0t: awake", $time);
    store(0, ADDRESS_A, DATA_3);
    load(1, ADDRESS_A, 5'd3, DATA_3);
    load(0, ADDRESS_B, 5'd4, DATA_2);
    end_region(0);
    load(0, ADDRESS_A, 5'd5, DATA_3);
    wait_cycles(20);
    finish();
  end

  initial begin
    #(TIMEOUT_CYCLES * 4 * CLK_PERIOD);
    fail("the bench ran out of time");
    finish();
  end

endmodule

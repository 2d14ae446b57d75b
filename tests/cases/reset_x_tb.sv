`timescale 1ns / 1ps

module reset_x_tb;

  `include "ssc_top_harness.svh"

  // two synchronizer stages and the register itself in hclk, the slower
  // clock, with two cycles of clk to spare
  localparam int RESET_ACTED_CYCLES = 8;
  localparam int RESET_CYCLES = 16;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;

  bit checking = 1'b0;
  int checked = 0;

  always @(negedge clk) begin
    if (checking) begin
      bit [31:0] control;
      string data;
      control = control_unknown();
      data = data_unknown();
      if (control != 0) fail($sformatf("unknown control output: %s", unknown_names(control)));
      if (data != "") fail($sformatf("unknown data with its valid high:%s", data));
      checked++;
    end
  end

  // AHB, driven between rising edges of hclk
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                              output logic [31:0] read_data, output logic response);
    int waited = 0;
    @(negedge hclk);
    {ahb_sel, ahb_trans, ahb_addr, ahb_write, ahb_size} = {1'b1, 2'b10, address, write, 3'd2};
    while (ahb_ready !== 1'b1 && waited++ < 1000) @(negedge hclk);
    @(negedge hclk);
    {ahb_sel, ahb_trans, ahb_addr, ahb_write, ahb_size} = {1'b0, 2'bx, 12'bx, 1'bx, 3'bx};
    ahb_wdata = write ? write_data : 'x;
    while (ahb_readyout !== 1'b1 && waited++ < 1000) @(negedge hclk);
    {read_data, response} = {ahb_rdata, ahb_resp};
    if (waited >= 1000) fail($sformatf("AHB transfer to %h never completed", address));
    if (!write && $isunknown(read_data)) fail($sformatf("AHB read of %h returned unknown data", address));
    @(negedge hclk);
    ahb_wdata = 'x;
  endtask

  task automatic traffic(int round);
    logic [39:0] first = word_address(round * 16 + 1, 3, 0, 1);
    logic [39:0] second = word_address(round * 16 + 2, 9, 2, 3);
    logic [63:0] data = {32'hc0de_0000 + round, 32'h0000_beef};
    logic [31:0] read_data;
    logic response;
    fork
      store(0, first, data);
      store(1, second, ~data);
    join
    fork
      load(0, first, 5'd7, data);
      load(1, second, 5'd9, ~data);
    join
    end_region(round % 2);
    ahb_transfer(1'b1, CTRL, 32'h1, read_data, response);
    ahb_transfer(1'b0, STATUS, 'x, read_data, response);
    ahb_transfer(1'b0, CTRL, 'x, read_data, response);
  endtask

  task automatic finish();
    $display("check-reset-x: %s, %0d errors in %0d sampled cycles", errors == 0 ? "PASS" : "FAIL", errors, checked);
    if (errors != 0) $error("unknown control outputs after reset");
    $finish;
  endtask

  initial begin
    wait_cycles(RESET_ACTED_CYCLES);
    checking = 1'b1;
    wait_cycles(RESET_CYCLES - RESET_ACTED_CYCLES);
    {rst_n, hrst_n} = 2'b11;
    traffic(0);

    // each reset alone
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    traffic(1);
    hrst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    hrst_n = 1'b1;
    traffic(2);
    wait_cycles(10);
    finish();
  end

  initial begin
    #(20000 * CLK_PERIOD);
    fail("the bench ran out of time");
    finish();
  end

endmodule

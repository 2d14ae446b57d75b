`timescale 1ns / 1ps

module four_state_tb;

  `include "probe_type.svh"

  logic data = 1'b0;
  logic iso_n = 1'b0;
  logic clk = 1'b0;
  wire  clamped;
  wire  undriven;
  wire  driven;
  wire  flop_qn;
  int   errors = 0;

  // the clamp cell of the bank outputs and a flop of the kit
  AND2x2_ASAP7_75t_SL u_clamp (.A(data), .B(iso_n), .Y(clamped));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(data), .QN(flop_qn));
  assign driven = data;

  task automatic expect_unknown(string what, probe_t value);
    if (!$isunknown(value)) begin
      errors++;
      $display("probe: %s reads %b, not unknown", what, value);
    end
  endtask

  task automatic expect_zero(string what, probe_t value);
    if (value !== 1'b0) begin
      errors++;
      $display("probe: %s reads %b, not 0", what, value);
    end
  endtask

  initial begin
    #1;
    expect_unknown("a flop never clocked", flop_qn);
    expect_unknown("an undriven wire", undriven);

    force driven = 'x;
    #1 expect_unknown("a wire forced to x", driven);
    release driven;

    data = 'x;
    #1 expect_zero("a closed clamp with an unknown input", clamped);
    iso_n = 1'b1;
    #1 expect_unknown("an open clamp with an unknown input", clamped);

    $display("check-four-state: %s, %0d of 5 probes failed", errors == 0 ? "PASS" : "FAIL", errors);
    if (errors != 0) $error("the simulation keeps two states");
    $finish;
  end

endmodule

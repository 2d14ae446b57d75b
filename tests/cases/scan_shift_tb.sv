`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int PATTERN_BITS = 96;

  logic        shift_clock = 1'b0;
  logic [63:0] shift_in = 'x;
  wire  [63:0] shift_out;

  // ports, the design, and the length and inversion of each chain
  `include "scan_shift_dut.svh"

  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

  // A 7-bit maximal sequence toggles both ways and does not repeat within
  // the pattern, so a chain one flop short or long cannot match it.
  function automatic bit pattern_bit(int chain, int position);
    logic [6:0] state = 7'(chain + 1);
    for (int step = 0; step < position; step++) begin
      state = {state[5:0], state[6] ^ state[5]};
    end
    return state[0];
  endfunction

  int longest = 0;
  int failed = 0;
  int flops = 0;

  initial begin
    int matched [CHAINS];
    int first_known [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      flops += LENGTH[chain];
      matched[chain] = 0;
      first_known[chain] = -1;
    end

    // sample the state after the last rising edge, then drive the next bit
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = cycle - LENGTH[chain];
        if (first_known[chain] < 0 && !$isunknown(shift_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (position >= 0 && position < PATTERN_BITS && matched[chain] >= 0) begin
          if (shift_out[chain] === (pattern_bit(chain, position) ^ INVERT[chain])) begin
            matched[chain]++;
          end else begin
            $display("chain %0d: bit %0d reads %b at scan_out after %0d flops, expected %b", chain, position,
              shift_out[chain], LENGTH[chain], pattern_bit(chain, position) ^ INVERT[chain]);
            matched[chain] = -1;
          end
        end
        shift_in[chain] = pattern_bit(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits shifted through, %s", chain, LENGTH[chain],
        matched[chain] < 0 ? 0 : matched[chain], PATTERN_BITS,
        first_known[chain] < 0 ? "never known" : $sformatf("first known after %0d cycles", first_known[chain]));
      if (matched[chain] != PATTERN_BITS) failed++;
    end
    $display("scan shift: %s, %0d of %0d chains shift, %0d flops", failed == 0 ? "PASS" : "FAIL",
      CHAINS - failed, CHAINS, flops);
    if (failed != 0) $error("scan shift failed");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module ssc_clamp_tb;

  ssc_tb bench ();

  // A two-state simulator cannot hold x here, and forces ones instead, which differ from the clamped value.
  logic unknown = 1'bx;

  `define SSC_FORCE_BANK(bank, value) \
    force bench.dut.bank.req_ready = value; \
    force bench.dut.bank.rgn_done = value; \
    force bench.dut.bank.rsp_valid = value; \
    force bench.dut.bank.rsp_id = value; \
    force bench.dut.bank.rsp_data = value; \
    force bench.dut.bank.rsp_written = value; \
    force bench.dut.bank.rsp_overflow = value; \
    force bench.dut.bank.miss_valid = value; \
    force bench.dut.bank.miss_line = value; \
    force bench.dut.bank.miss_id = value; \
    force bench.dut.bank.wb_valid = value; \
    force bench.dut.bank.wb_line = value; \
    force bench.dut.bank.wb_data = value; \
    force bench.dut.bank.ctl_flushed = value; \
    force bench.dut.bank.ctl_idle = value; \
    force bench.dut.bank.ctl_spec = value; \
    force bench.dut.bank.scan_out = value;

  `define SSC_RELEASE_BANK(bank) \
    release bench.dut.bank.req_ready; release bench.dut.bank.rgn_done; release bench.dut.bank.rsp_valid; \
    release bench.dut.bank.rsp_id; release bench.dut.bank.rsp_data; release bench.dut.bank.rsp_written; \
    release bench.dut.bank.rsp_overflow; release bench.dut.bank.miss_valid; release bench.dut.bank.miss_line; release bench.dut.bank.miss_id; \
    release bench.dut.bank.wb_valid; release bench.dut.bank.wb_line; release bench.dut.bank.wb_data; \
    release bench.dut.bank.ctl_flushed; release bench.dut.bank.ctl_idle; release bench.dut.bank.ctl_spec; \
    release bench.dut.bank.scan_out;

  // bank outputs while VDD_SC is off, released when pwr_sc_on rises so that the banks drive again from reset
  initial begin
    forever begin
      @(negedge bench.clk iff bench.checking && bench.pwr_sc_on === 1'b0);
      if ($isunknown(unknown)) begin
        `SSC_FORCE_BANK(u_bank0, 'x)
        `SSC_FORCE_BANK(u_bank1, 'x)
        `SSC_FORCE_BANK(u_bank2, 'x)
        `SSC_FORCE_BANK(u_bank3, 'x)
      end else begin
        `SSC_FORCE_BANK(u_bank0, '1)
        `SSC_FORCE_BANK(u_bank1, '1)
        `SSC_FORCE_BANK(u_bank2, '1)
        `SSC_FORCE_BANK(u_bank3, '1)
      end
      bench.bank_force_episodes++;
      @(negedge bench.clk iff bench.pwr_sc_on === 1'b1);
      `SSC_RELEASE_BANK(u_bank0)
      `SSC_RELEASE_BANK(u_bank1)
      `SSC_RELEASE_BANK(u_bank2)
      `SSC_RELEASE_BANK(u_bank3)
    end
  end

endmodule

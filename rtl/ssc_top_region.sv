module ssc_top_region
  import ssc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // retire unit
  input  logic                       ret_commit,
  input  logic                       ret_rollback,
  output logic                       ret_ready,
  output logic                       ret_done,
  output logic                       ret_overflow,
  output logic                       ret_smc_fault,
  output logic [PAGE_BITS-1:0]       ret_fault_page,
  output logic [CHUNK_BITS-1:0]      ret_fault_chunk,

  // to the request crossbar
  output logic                       accept,
  output logic                       accept_rollback,

  // store verdicts
  input  logic [1:0]                 st_accept,
  input  logic [1:0]                 fault,
  input  logic [1:0][PAGE_BITS-1:0]  fault_page,
  input  logic [1:0][CHUNK_BITS-1:0] fault_chunk,
  input  logic                       fault_st0_older,
  input  logic [BANKS-1:0]           bank_written,
  input  logic [BANKS-1:0]           bank_overflow,
  input  logic [BANKS-1:0]           bank_rgn_done,

  // sleep
  input  logic                       allow_next,
  output logic                       region_open,
  output logic                       quiet
);

  localparam int PENDING_BITS = 6;

  logic [PENDING_BITS-1:0] pending;
  logic [PENDING_BITS-1:0] pending_next;
  logic [1:0]              st_accepted;
  logic [3:0]              verdicts;
  logic                    busy;
  logic                    busy_next;
  logic [BANKS-1:0]        done_seen;
  logic                    accepted;
  logic                    first_fault_st1;

  assign accept = (ret_commit | ret_rollback) & ret_ready;
  assign accept_rollback = ret_rollback | ret_overflow | ret_smc_fault;

  // stores without a verdict
  // A store is counted one cycle after acceptance, which is still before its
  // verdict, so that stN_valid stays off the counter.
  always_comb begin
    verdicts = {3'b000, fault[0]} + {3'b000, fault[1]};
    for (int bank = 0; bank < BANKS; bank++) begin
      verdicts = verdicts + {3'b000, bank_written[bank]} + {3'b000, bank_overflow[bank]};
    end
    pending_next = pending + PENDING_BITS'(st_accepted[0]) + PENDING_BITS'(st_accepted[1]) - PENDING_BITS'(verdicts);
  end

  // done in every bank: registered flags plus this cycle's clamped pulses
  assign ret_done = busy & (&(done_seen | bank_rgn_done));
  assign busy_next = (busy & ~ret_done) | accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      st_accepted <= '0;
      busy <= 1'b0;
      done_seen <= '0;
      ret_ready <= 1'b0;
      accepted <= 1'b0;
      region_open <= 1'b0;
    end else begin
      pending <= pending_next;
      st_accepted <= st_accept;
      busy <= busy_next;
      if (ret_done) begin
        done_seen <= '0;
      end else if (busy) begin
        done_seen <= done_seen | bank_rgn_done;
      end
      ret_ready <= allow_next & ~busy_next & (pending_next == '0) & ~(|st_accept);
      accepted <= accept;
      region_open <= (region_open & ~accept) | (|st_accept);
    end
  end

  // reports, cleared at the edge after the commit or rollback is accepted
  assign first_fault_st1 = fault[1] & ~(fault[0] & fault_st0_older);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_overflow <= 1'b0;
      ret_smc_fault <= 1'b0;
      ret_fault_page <= '0;
      ret_fault_chunk <= '0;
    end else if (accepted) begin
      ret_overflow <= 1'b0;
      ret_smc_fault <= 1'b0;
      ret_fault_page <= '0;
      ret_fault_chunk <= '0;
    end else begin
      if (|bank_overflow) begin
        ret_overflow <= 1'b1;
      end
      if (|fault) begin
        ret_smc_fault <= 1'b1;
      end
      if (|fault && !ret_smc_fault) begin
        ret_fault_page <= first_fault_st1 ? fault_page[1] : fault_page[0];
        ret_fault_chunk <= first_fault_st1 ? fault_chunk[1] : fault_chunk[0];
      end
    end
  end

  assign quiet = (pending == '0) & ~busy & ~region_open;

endmodule

module ssc_top_power
  import ssc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // power controller and regulator
  input  logic pwr_sleep_req,
  input  logic pwr_sc_good,
  output logic sc_on,
  output logic sleep_ack,

  // the rest of the top
  input  logic region_open,
  input  logic store_accept,
  input  logic ret_accept,
  input  logic ret_ready,
  input  logic drain_quiet,
  input  logic flush_done,
  output logic open_next,
  output logic ret_allow_next,

  // banks
  output logic ctl_flush,
  output logic [BANKS-1:0] iso_n,
  output logic bank_rst_n,
  output logic bank_clock_on
);

  typedef enum logic [3:0] {
    RESET,
    WAKE_POWER,
    WAKE_CLOCK,
    WAKE_RELEASE,
    RUN,
    DRAIN,
    FLUSH,
    CLAMP,
    BANK_RESET,
    GATE_OFF,
    POWER_OFF,
    ASLEEP
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       sleep_req;
  logic       sc_good;
  logic [2:0] step;
  logic       step_clear;
  logic       sleep_accept;
  logic       drain_settled;

  // The regulator input is not reset, so that a wake after rst_n sees the rail at once.
  ssc_sync u_sc_good_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (pwr_sc_good),
    .sync_out (sc_good)
  );

  always_comb begin
    state_next = state;
    case (state)
      RESET: begin
        if (step == 3'd1) begin
          state_next = sc_good ? RUN : WAKE_POWER;
        end
      end
      WAKE_POWER: begin
        // sc_good at step n is the pin's sample at the (n - 1)th edge after pwr_sc_on rose, and the
        // regulator may still see pwr_sc_on low at the first, so samples count from the second
        if (sc_good && step >= 3'd3) begin
          state_next = WAKE_CLOCK;
        end
      end
      WAKE_CLOCK: begin
        if (step == 3'd3) begin
          state_next = WAKE_RELEASE;
        end
      end
      WAKE_RELEASE: begin
        if (step == 3'd1) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (sleep_accept || (sleep_req && !region_open && !store_accept)) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_settled && !ret_ready) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (step == 3'd3 && flush_done) begin
          state_next = CLAMP;
        end
      end
      CLAMP: begin
        if (step == 3'd1) begin
          state_next = BANK_RESET;
        end
      end
      BANK_RESET: begin
        if (step == 3'd1) begin
          state_next = GATE_OFF;
        end
      end
      GATE_OFF: begin
        state_next = POWER_OFF;
      end
      POWER_OFF: begin
        state_next = ASLEEP;
      end
      ASLEEP: begin
        if (!sleep_req) begin
          state_next = WAKE_POWER;
        end
      end
      default: begin
        state_next = RESET;
      end
    endcase
  end

  // quiet for three cycles in DRAIN
  assign drain_settled = (state == DRAIN) & (step >= 3'd3) & drain_quiet;

  // step counts cycles in a state; in DRAIN and FLUSH it counts cycles of a steady condition
  always_comb begin
    step_clear = (state_next != state);
    if (state == DRAIN) begin
      step_clear = step_clear | ~drain_quiet;
    end
    if (state == FLUSH) begin
      step_clear = step_clear | ~flush_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RESET;
      step <= '0;
      sleep_req <= 1'b0;
      sleep_accept <= 1'b0;
      sc_on <= 1'b1;
      sleep_ack <= 1'b0;
      ctl_flush <= 1'b0;
      iso_n <= '0;
      bank_rst_n <= 1'b0;
      bank_clock_on <= 1'b1;
    end else begin
      state <= state_next;
      sleep_req <= pwr_sleep_req;
      // a region end before sleep is registered first, so ret_commit never reaches the state;
      // a store at the same edge opens the next region, which must end before the ports close
      sleep_accept <= ret_accept & ~store_accept & sleep_req & (state == RUN);
      if (step_clear) begin
        step <= '0;
      end else if (step != '1) begin
        step <= step + 3'd1;
      end
      sc_on <= (state_next != POWER_OFF) & (state_next != ASLEEP);
      sleep_ack <= (state_next == ASLEEP) | (sleep_ack & (state_next != RUN));
      ctl_flush <= (state_next == FLUSH) | (state_next == CLAMP);
      // one iso_n copy for each bank, so that no register drives the clamps of the whole row
      iso_n <= {BANKS{(state_next == RUN) | (state_next == DRAIN) | (state_next == FLUSH)}};
      bank_rst_n <= (state_next == WAKE_RELEASE) | (state_next == RUN) | (state_next == DRAIN) | (state_next == FLUSH) | (state_next == CLAMP);
      bank_clock_on <= (state_next != GATE_OFF) & (state_next != POWER_OFF) & (state_next != ASLEEP) & (state_next != WAKE_POWER);
    end
  end

  // A region end accepted while sleep is requested closes the ports at once,
  // one cycle before the state leaves RUN, unless a store opens the next region.
  assign open_next = (state_next == RUN) & ~(sleep_req & ret_accept & ~store_accept);

  // ret_ready falls before the flush starts, so that no commit or rollback meets it
  assign ret_allow_next = (state_next == RUN) | ((state_next == DRAIN) & ~drain_settled);

endmodule

module ssc_top_ahb
  import ssc_pkg::*;
(
  input  logic                  hclk,
  input  logic                  rst_n,
  input  logic                  async_rst_n,

  // AHB-Lite slave
  input  logic                  ahb_sel,
  input  logic [11:0]           ahb_addr,
  input  logic [1:0]            ahb_trans,
  input  logic                  ahb_write,
  input  logic [2:0]            ahb_size,
  input  logic [31:0]           ahb_wdata,
  input  logic                  ahb_ready,
  output logic                  ahb_readyout,
  output logic                  ahb_resp,
  output logic [31:0]           ahb_rdata,

  // command into clk, held stable while cmd_req is high
  output logic                  cmd_req,
  output logic [1:0]            cmd_type,
  output logic [PAGE_BITS-1:0]  cmd_index,
  output logic [63:0]           cmd_data,
  input  logic                  cmd_ack,
  input  logic                  cmd_error,
  input  logic [63:0]           cmd_rdata,

  // clk-side levels for CTRL and STATUS
  input  logic                  prot_en,
  input  logic                  clk_in_reset,
  input  logic                  asleep,
  input  logic                  overflow,
  input  logic                  smc_fault
);

  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_INDEX = 3'd2;
  localparam logic [2:0] REG_WDATA_LO = 3'd3;
  localparam logic [2:0] REG_WDATA_HI = 3'd4;
  localparam logic [2:0] REG_CMD = 3'd5;
  localparam logic [2:0] REG_RDATA_LO = 3'd6;
  localparam logic [2:0] REG_RDATA_HI = 3'd7;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [1:0] CMD_CTRL = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    ERROR1,
    ERROR2,
    CMD_DATA,
    CMD_ISSUE,
    CMD_WAIT
  } state_t;

  state_t                 state;
  state_t                 state_next;
  logic                   readyout_state;
  logic                   resp_state;
  logic                   ack_sync;
  logic                   prot_en_sync;
  logic                   clk_in_reset_sync;
  logic                   asleep_sync;
  logic                   overflow_sync;
  logic                   smc_fault_sync;

  logic [PAGE_BITS-1:0]   tbl_index;
  logic [63:0]            tbl_wdata;
  logic [63:0]            tbl_rdata;
  logic                   write_pending;
  logic [2:0]             write_reg;
  logic                   command_is_ctrl;
  logic [2:0]             guard;

  logic                   address_phase;
  logic [2:0]             reg_index;
  logic                   access_error;
  logic [31:0]            read_value;
  logic                   bypass;
  logic                   command_valid;

  // crossings from clk
  ssc_sync u_ack_sync (
    .clk      (hclk),
    .rst_n    (rst_n),
    .async_in (cmd_ack),
    .sync_out (ack_sync)
  );

  // The level synchronisers take no reset, so that CTRL and STATUS show the clk
  // side's levels from the first transfer after hrst_n.
  ssc_sync u_prot_en_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (prot_en),
    .sync_out (prot_en_sync)
  );

  ssc_sync u_clk_reset_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (clk_in_reset),
    .sync_out (clk_in_reset_sync)
  );

  ssc_sync u_asleep_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (asleep),
    .sync_out (asleep_sync)
  );

  ssc_sync u_overflow_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (overflow),
    .sync_out (overflow_sync)
  );

  ssc_sync u_smc_fault_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (smc_fault),
    .sync_out (smc_fault_sync)
  );

  // address phase decode
  assign address_phase = ahb_sel & (ahb_trans == TRANS_NONSEQ || ahb_trans == TRANS_SEQ) & ahb_ready & readyout_state;
  assign reg_index = ahb_addr[4:2];

  always_comb begin
    access_error = (ahb_addr[11:5] != '0) | (ahb_addr[1:0] != 2'b00) | (ahb_size != 3'd2);
    if (ahb_write) begin
      access_error = access_error | (reg_index == REG_STATUS) | (reg_index == REG_RDATA_LO) | (reg_index == REG_RDATA_HI);
    end else begin
      access_error = access_error | (reg_index == REG_CMD);
    end
  end

  // read data, with the write of the data phase in progress forwarded
  assign bypass = write_pending & (write_reg == reg_index);

  always_comb begin
    case (reg_index)
      REG_CTRL: read_value = {31'd0, prot_en_sync};
      REG_STATUS: read_value = {28'd0, smc_fault_sync, overflow_sync, asleep_sync, clk_in_reset_sync};
      REG_INDEX: read_value = bypass ? {24'd0, ahb_wdata[PAGE_BITS-1:0]} : {24'd0, tbl_index};
      REG_WDATA_LO: read_value = bypass ? ahb_wdata : tbl_wdata[31:0];
      REG_WDATA_HI: read_value = bypass ? ahb_wdata : tbl_wdata[63:32];
      REG_RDATA_LO: read_value = tbl_rdata[31:0];
      REG_RDATA_HI: read_value = tbl_rdata[63:32];
      default: read_value = '0;
    endcase
  end

  // TBL_CMD values other than write and read complete without a command
  assign command_valid = command_is_ctrl | (ahb_wdata == 32'd1) | (ahb_wdata == 32'd2);

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR2: begin
        state_next = IDLE;
        if (address_phase) begin
          if (access_error) begin
            state_next = ERROR1;
          end else if (ahb_write && (reg_index == REG_CTRL || reg_index == REG_CMD)) begin
            state_next = CMD_DATA;
          end
        end
      end
      ERROR1: begin
        state_next = ERROR2;
      end
      CMD_DATA: begin
        state_next = command_valid ? CMD_ISSUE : IDLE;
      end
      CMD_ISSUE: begin
        if (guard == '1 && !ack_sync) begin
          state_next = CMD_WAIT;
        end
      end
      CMD_WAIT: begin
        if (ack_sync) begin
          state_next = cmd_error ? ERROR1 : IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= IDLE;
      readyout_state <= 1'b1;
      resp_state <= 1'b0;
      ahb_rdata <= '0;
      write_pending <= 1'b0;
      write_reg <= '0;
      command_is_ctrl <= 1'b0;
      cmd_req <= 1'b0;
      guard <= '0;
    end else begin
      state <= state_next;
      readyout_state <= (state_next == IDLE) | (state_next == ERROR2);
      resp_state <= (state_next == ERROR1) | (state_next == ERROR2);
      write_pending <= address_phase & ~access_error & ahb_write & (state_next == IDLE);
      if (address_phase) begin
        write_reg <= reg_index;
        command_is_ctrl <= (reg_index == REG_CTRL);
        ahb_rdata <= (ahb_write || access_error) ? '0 : read_value;
      end
      if (state == CMD_ISSUE && state_next == CMD_WAIT) begin
        cmd_req <= 1'b1;
      end else if (state == CMD_WAIT && ack_sync) begin
        cmd_req <= 1'b0;
      end
      // a command waits after hrst_n until one left over from before it has been acknowledged
      if (guard != '1) begin
        guard <= guard + 3'd1;
      end
    end
  end

  // The raw hrst_n forces the response at once, since the synchronised reset
  // reaches the registers only at the third hclk edge. It reaches no register.
  assign ahb_readyout = readyout_state | ~async_rst_n;
  assign ahb_resp = resp_state & async_rst_n;

  // software registers
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      tbl_index <= '0;
      tbl_wdata <= '0;
      tbl_rdata <= '0;
    end else begin
      if (write_pending && write_reg == REG_INDEX) begin
        tbl_index <= ahb_wdata[PAGE_BITS-1:0];
      end
      if (write_pending && write_reg == REG_WDATA_LO) begin
        tbl_wdata[31:0] <= ahb_wdata;
      end
      if (write_pending && write_reg == REG_WDATA_HI) begin
        tbl_wdata[63:32] <= ahb_wdata;
      end
      if (state == CMD_WAIT && ack_sync && !cmd_error && cmd_type == CMD_READ) begin
        tbl_rdata <= cmd_rdata;
      end
    end
  end

  // The command hold register has no reset, so that hrst_n cannot change a command
  // that the clk side may still take.
  always_ff @(posedge hclk) begin
    if (state == CMD_DATA && command_valid) begin
      if (command_is_ctrl) begin
        cmd_type <= CMD_CTRL;
        cmd_data <= {63'd0, ahb_wdata[0]};
      end else begin
        cmd_type <= (ahb_wdata == 32'd1) ? CMD_WRITE : CMD_READ;
        cmd_data <= tbl_wdata;
      end
      cmd_index <= tbl_index;
    end
  end

endmodule

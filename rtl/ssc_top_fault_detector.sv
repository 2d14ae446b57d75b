module ssc_top_fault_detector
  import ssc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       power_on_rst_n,

  // lookup in cycle 1, verdict in cycle 2
  input  logic [1:0]                 lookup_valid,
  input  logic [1:0][PAGE_BITS-1:0]  lookup_page,
  output logic                       table_busy,
  input  logic [1:0]                 check_valid,
  input  logic [1:0]                 check_page_valid,
  input  logic [1:0][CHUNK_BITS-1:0] check_chunk,
  output logic [1:0]                 fault,

  // command from the hclk side, held stable while cmd_req is high
  input  logic                       cmd_req,
  input  logic [1:0]                 cmd_type,
  input  logic [PAGE_BITS-1:0]       cmd_index,
  input  logic [63:0]                cmd_data,
  output logic                       cmd_ack,
  output logic                       cmd_error,
  output logic [63:0]                cmd_rdata,
  output logic                       prot_en
);

  localparam logic [1:0] CMD_CTRL = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    HOLD1,
    HOLD2,
    ACK
  } state_t;

  state_t               state;
  logic                 req_sync;
  logic                 table_step;
  logic                 table_op;
  logic [1:0]           table_enable;
  logic                 table_write;
  logic [1:0][63:0]     table_rdata;
  logic [1:0]           command_type;
  logic [PAGE_BITS-1:0] command_index;
  logic [63:0]          command_data;

  // command request into clk
  ssc_sync u_req_sync (
    .clk      (clk),
    .rst_n    (power_on_rst_n),
    .async_in (cmd_req),
    .sync_out (req_sync)
  );

  // command capture
  // The hclk command registers are read only at the edge that starts a command,
  // here and into table_step, so that none of them reaches the table or the crossbar.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      command_type <= cmd_type;
      command_index <= cmd_index;
      command_data <= cmd_data;
    end
  end

  // The handshake and PROT_EN are cleared only when both resets are asserted, so a
  // command stays whole across either reset alone and PROT_EN survives them.
  always_ff @(posedge clk) begin
    if (!power_on_rst_n) begin
      state <= IDLE;
      table_step <= 1'b0;
      cmd_ack <= 1'b0;
      cmd_error <= 1'b0;
      prot_en <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= EXECUTE;
            table_step <= (cmd_type == CMD_WRITE) | (cmd_type == CMD_READ);
          end
        end
        EXECUTE: begin
          table_step <= 1'b0;
          cmd_error <= ~rst_n;
          if (rst_n && command_type == CMD_CTRL) begin
            prot_en <= command_data[0];
          end
          state <= HOLD1;
        end
        HOLD1: begin
          state <= HOLD2;
        end
        HOLD2: begin
          cmd_ack <= 1'b1;
          state <= ACK;
        end
        ACK: begin
          if (!req_sync) begin
            cmd_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // table read result, held with the acknowledge
  always_ff @(posedge clk) begin
    if (!power_on_rst_n) begin
      cmd_rdata <= '0;
    end else if (state == HOLD1 && !cmd_error && command_type == CMD_READ) begin
      cmd_rdata <= table_rdata[0];
    end
  end

  // A table command takes both tables for its EXECUTE cycle and holds off store
  // lookups. table_step marks that cycle, so that the hold reaches the crossbar
  // straight from a register.
  assign table_op = table_step & rst_n;
  assign table_busy = table_step;
  assign table_write = table_op & (command_type == CMD_WRITE);

  assign table_enable[0] = table_op | lookup_valid[0];
  assign table_enable[1] = table_op | lookup_valid[1];

  ssc_ram_256x64 u_table0 (
    .clk        (clk),
    .enable     (table_enable[0]),
    .write      (table_write),
    .address    (table_op ? command_index : lookup_page[0]),
    .write_data (command_data),
    .read_data  (table_rdata[0])
  );

  ssc_ram_256x64 u_table1 (
    .clk        (clk),
    .enable     (table_enable[1]),
    .write      (table_write),
    .address    (table_op ? command_index : lookup_page[1]),
    .write_data (command_data),
    .read_data  (table_rdata[1])
  );

  // chunk check
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      fault[port] = check_valid[port] & check_page_valid[port] & prot_en & table_rdata[port][check_chunk[port]];
    end
  end

endmodule

module ssc_top
  import ssc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hclk,
  input  logic                        hrst_n,
  input  logic                        pwr_sleep_req,
  output logic                        pwr_sleep_ack,
  output logic                        pwr_sc_on,
  input  logic                        pwr_sc_good,

  input  logic                        st0_valid,
  output logic                        st0_ready,
  input  logic [ADDR_BITS-1:0]        st0_addr,
  input  logic [DATA_BITS-1:0]        st0_data,
  input  logic [MASK_BITS-1:0]        st0_mask,
  input  logic [PAGE_BITS-1:0]        st0_page,
  input  logic                        st0_page_valid,

  input  logic                        st1_valid,
  output logic                        st1_ready,
  input  logic [ADDR_BITS-1:0]        st1_addr,
  input  logic [DATA_BITS-1:0]        st1_data,
  input  logic [MASK_BITS-1:0]        st1_mask,
  input  logic [PAGE_BITS-1:0]        st1_page,
  input  logic                        st1_page_valid,

  input  logic                        ld0_valid,
  output logic                        ld0_ready,
  input  logic [ADDR_BITS-1:0]        ld0_addr,
  input  logic [LOAD_TAG_BITS-1:0]    ld0_tag,
  output logic                        ld0_rvalid,
  input  logic                        ld0_rready,
  output logic [DATA_BITS-1:0]        ld0_rdata,
  output logic [LOAD_TAG_BITS-1:0]    ld0_rtag,

  input  logic                        ld1_valid,
  output logic                        ld1_ready,
  input  logic [ADDR_BITS-1:0]        ld1_addr,
  input  logic [LOAD_TAG_BITS-1:0]    ld1_tag,
  output logic                        ld1_rvalid,
  input  logic                        ld1_rready,
  output logic [DATA_BITS-1:0]        ld1_rdata,
  output logic [LOAD_TAG_BITS-1:0]    ld1_rtag,

  input  logic                        ret_commit,
  input  logic                        ret_rollback,
  output logic                        ret_ready,
  output logic                        ret_done,
  output logic                        ret_overflow,
  output logic                        ret_smc_fault,
  output logic [PAGE_BITS-1:0]        ret_fault_page,
  output logic [CHUNK_BITS-1:0]       ret_fault_chunk,

  output logic                        l2_req_valid,
  input  logic                        l2_req_ready,
  output logic [LINE_BITS-1:0]        l2_req_addr,
  output logic [L2_ID_BITS-1:0]       l2_req_id,
  input  logic                        l2_fill_valid,
  output logic                        l2_fill_ready,
  input  logic [LINE_DATA_BITS-1:0]   l2_fill_data,
  input  logic [L2_ID_BITS-1:0]       l2_fill_id,
  output logic                        l2_wb_valid,
  input  logic                        l2_wb_ready,
  output logic [LINE_BITS-1:0]        l2_wb_addr,
  output logic [LINE_DATA_BITS-1:0]   l2_wb_data,

  input  logic                        ahb_sel,
  input  logic [11:0]                 ahb_addr,
  input  logic [1:0]                  ahb_trans,
  input  logic                        ahb_write,
  input  logic [2:0]                  ahb_size,
  input  logic [31:0]                 ahb_wdata,
  input  logic                        ahb_ready,
  output logic                        ahb_readyout,
  output logic                        ahb_resp,
  output logic [31:0]                 ahb_rdata,

  input  logic                        scan_en,
  input  logic                        scan_mode,
  // chains 0 to 2 of the top are stitched in the layout, so their inputs are open here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0]           scan_out
);

  localparam int BANK_LINE_BITS = LINE_BITS - 2;
  localparam int CLAMP_BITS = 3 + LOAD_ID_BITS + DATA_BITS + 3 + BANK_LINE_BITS + 1 + 1 + BANK_LINE_BITS + LINE_DATA_BITS + 3 + BANK_CHAINS;

  // resets
  logic rst_sync_n;
  logic hrst_sync_n;
  logic hrst_clk_n;
  logic power_on_rst_n;
  logic clk_in_reset;

  ssc_reset_sync u_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (rst_sync_n)
  );

  ssc_reset_sync u_hrst_sync (
    .clk         (hclk),
    .async_rst_n (hrst_n),
    .sync_rst_n  (hrst_sync_n)
  );

  // hrst_n seen in clk, only to tell a power-on reset (both asserted) from rst_n alone
  ssc_reset_sync u_hrst_clk_sync (
    .clk         (clk),
    .async_rst_n (hrst_n),
    .sync_rst_n  (hrst_clk_n)
  );

  assign power_on_rst_n = rst_sync_n | hrst_clk_n;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      clk_in_reset <= 1'b1;
    end else begin
      clk_in_reset <= 1'b0;
    end
  end

  // bank request side
  logic [BANKS-1:0]                          req_valid;
  logic [BANKS-1:0]                          req_store;
  logic [BANKS-1:0][TAG_BITS-1:0]            req_tag;
  logic [BANKS-1:0][SET_BITS-1:0]            req_set;
  logic [BANKS-1:0][1:0]                     req_word;
  logic [BANKS-1:0][DATA_BITS-1:0]           req_data;
  logic [BANKS-1:0][MASK_BITS-1:0]           req_mask;
  logic [BANKS-1:0][LOAD_ID_BITS-1:0]        req_id;
  logic                                      rgn_commit;
  logic                                      rgn_rollback;
  logic [BANKS-1:0]                          miss_ready;
  logic [BANKS-1:0]                          wb_ready;
  logic [BANKS-1:0]                          fill_valid;
  logic                                      fill_id;
  logic [LINE_DATA_BITS-1:0]                 fill_data;
  logic [BANKS-1:0]                          bank_clk;

  // bank outputs before the clamps
  logic [BANKS-1:0]                          raw_req_ready;
  logic [BANKS-1:0]                          raw_rgn_done;
  logic [BANKS-1:0]                          raw_rsp_valid;
  logic [BANKS-1:0][LOAD_ID_BITS-1:0]        raw_rsp_id;
  logic [BANKS-1:0][DATA_BITS-1:0]           raw_rsp_data;
  logic [BANKS-1:0]                          raw_rsp_written;
  logic [BANKS-1:0]                          raw_rsp_overflow;
  logic [BANKS-1:0]                          raw_miss_valid;
  logic [BANKS-1:0][BANK_LINE_BITS-1:0]      raw_miss_line;
  logic [BANKS-1:0]                          raw_miss_id;
  logic [BANKS-1:0]                          raw_wb_valid;
  logic [BANKS-1:0][BANK_LINE_BITS-1:0]      raw_wb_line;
  logic [BANKS-1:0][LINE_DATA_BITS-1:0]      raw_wb_data;
  logic [BANKS-1:0]                          raw_ctl_flushed;
  logic [BANKS-1:0]                          raw_ctl_idle;
  logic [BANKS-1:0]                          raw_ctl_spec;
  logic [BANKS-1:0][BANK_CHAINS-1:0]         raw_scan_out;

  // bank outputs after the clamps, the only ones that top logic reads
  logic [BANKS-1:0]                          bank_ready;
  logic [BANKS-1:0]                          rgn_done;
  logic [BANKS-1:0]                          rsp_valid;
  logic [BANKS-1:0][LOAD_ID_BITS-1:0]        rsp_id;
  logic [BANKS-1:0][DATA_BITS-1:0]           rsp_data;
  logic [BANKS-1:0]                          rsp_written;
  logic [BANKS-1:0]                          rsp_overflow;
  logic [BANKS-1:0]                          miss_valid;
  logic [BANKS-1:0][BANK_LINE_BITS-1:0]      miss_line;
  logic [BANKS-1:0]                          miss_id;
  logic [BANKS-1:0]                          wb_valid;
  logic [BANKS-1:0][BANK_LINE_BITS-1:0]      wb_line;
  logic [BANKS-1:0][LINE_DATA_BITS-1:0]      wb_data;
  logic [BANKS-1:0]                          ctl_flushed;
  logic [BANKS-1:0]                          ctl_idle;
  logic [BANKS-1:0]                          ctl_spec;
  logic [BANKS-1:0][BANK_CHAINS-1:0]         bank_scan_out;

  // power sequencer
  logic open_next;
  logic ret_allow_next;
  logic ctl_flush;
  logic [BANKS-1:0] iso_n;
  logic [BANKS-1:0] clamp_open;
  logic bank_rst_n;
  logic bank_clock_on;
  logic sc_on;
  logic drain_quiet;
  logic flush_done;

  // crossbar, tables and region
  logic [1:0]                   st_accept;
  logic [1:0]                   ld_accept;
  logic [1:0]                   ld_credit_next;
  logic [1:0]                   ld_drained;
  logic                         rgn_accept;
  logic                         rgn_accept_rollback;
  logic                         table_busy;
  logic [1:0]                   lookup_valid;
  logic [1:0][PAGE_BITS-1:0]    lookup_page;
  logic [1:0]                   check_valid;
  logic [1:0]                   check_page_valid;
  logic [1:0][PAGE_BITS-1:0]    check_page;
  logic [1:0][CHUNK_BITS-1:0]   check_chunk;
  logic                         check_st0_older;
  logic [1:0]                   fault;
  logic                         xbar_empty;
  logic                         region_open;
  logic                         region_quiet;
  logic                         l2_idle;

  // command crossing
  logic                         cmd_req;
  logic [1:0]                   cmd_type;
  logic [PAGE_BITS-1:0]         cmd_index;
  logic [63:0]                  cmd_data;
  logic                         cmd_ack;
  logic                         cmd_error;
  logic [63:0]                  cmd_rdata;
  logic                         prot_en;

  ssc_top_request_xbar u_request_xbar (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .st_valid         ({st1_valid, st0_valid}),
    .st_ready         ({st1_ready, st0_ready}),
    .st_addr          ({st1_addr, st0_addr}),
    .st_data          ({st1_data, st0_data}),
    .st_mask          ({st1_mask, st0_mask}),
    .st_page          ({st1_page, st0_page}),
    .st_page_valid    ({st1_page_valid, st0_page_valid}),
    .ld_valid         ({ld1_valid, ld0_valid}),
    .ld_ready         ({ld1_ready, ld0_ready}),
    .ld_addr          ({ld1_addr, ld0_addr}),
    .ld_tag           ({ld1_tag, ld0_tag}),
    .open_next        (open_next),
    .ld_credit_next   (ld_credit_next),
    .st_accept        (st_accept),
    .ld_accept        (ld_accept),
    .rgn_accept       (rgn_accept),
    .rgn_rollback_in  (rgn_accept_rollback),
    .table_busy       (table_busy),
    .lookup_valid     (lookup_valid),
    .lookup_page      (lookup_page),
    .check_valid      (check_valid),
    .check_page_valid (check_page_valid),
    .check_page       (check_page),
    .check_chunk      (check_chunk),
    .check_st0_older  (check_st0_older),
    .fault            (fault),
    .bank_ready       (bank_ready),
    .req_valid        (req_valid),
    .req_store        (req_store),
    .req_tag          (req_tag),
    .req_set          (req_set),
    .req_word         (req_word),
    .req_data         (req_data),
    .req_mask         (req_mask),
    .req_id           (req_id),
    .rgn_commit       (rgn_commit),
    .rgn_rollback     (rgn_rollback),
    .empty            (xbar_empty)
  );

  ssc_top_fault_detector u_fault_detector (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .power_on_rst_n   (power_on_rst_n),
    .lookup_valid     (lookup_valid),
    .lookup_page      (lookup_page),
    .table_busy       (table_busy),
    .check_valid      (check_valid),
    .check_page_valid (check_page_valid),
    .check_chunk      (check_chunk),
    .fault            (fault),
    .cmd_req          (cmd_req),
    .cmd_type         (cmd_type),
    .cmd_index        (cmd_index),
    .cmd_data         (cmd_data),
    .cmd_ack          (cmd_ack),
    .cmd_error        (cmd_error),
    .cmd_rdata        (cmd_rdata),
    .prot_en          (prot_en)
  );

  ssc_top_region u_region (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .ret_commit       (ret_commit),
    .ret_rollback     (ret_rollback),
    .ret_ready        (ret_ready),
    .ret_done         (ret_done),
    .ret_overflow     (ret_overflow),
    .ret_smc_fault    (ret_smc_fault),
    .ret_fault_page   (ret_fault_page),
    .ret_fault_chunk  (ret_fault_chunk),
    .accept           (rgn_accept),
    .accept_rollback  (rgn_accept_rollback),
    .st_accept        (st_accept),
    .fault            (fault),
    .fault_page       (check_page),
    .fault_chunk      (check_chunk),
    .fault_st0_older  (check_st0_older),
    .bank_written     (rsp_written),
    .bank_overflow    (rsp_overflow),
    .bank_rgn_done    (rgn_done),
    .allow_next       (ret_allow_next),
    .region_open      (region_open),
    .quiet            (region_quiet)
  );

  ssc_top_return_queue #(
    .PORT (1'b0)
  ) u_return0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .rsp_valid   (rsp_valid),
    .rsp_id      (rsp_id),
    .rsp_data    (rsp_data),
    .accept      (ld_accept[0]),
    .credit_next (ld_credit_next[0]),
    .drained     (ld_drained[0]),
    .rvalid      (ld0_rvalid),
    .rready      (ld0_rready),
    .rdata       (ld0_rdata),
    .rtag        (ld0_rtag)
  );

  ssc_top_return_queue #(
    .PORT (1'b1)
  ) u_return1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .rsp_valid   (rsp_valid),
    .rsp_id      (rsp_id),
    .rsp_data    (rsp_data),
    .accept      (ld_accept[1]),
    .credit_next (ld_credit_next[1]),
    .drained     (ld_drained[1]),
    .rvalid      (ld1_rvalid),
    .rready      (ld1_rready),
    .rdata       (ld1_rdata),
    .rtag        (ld1_rtag)
  );

  ssc_top_l2_arbiter u_l2_arbiter (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .miss_valid    (miss_valid),
    .miss_line     (miss_line),
    .miss_id       (miss_id),
    .miss_ready    (miss_ready),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_data     (fill_data),
    .wb_valid      (wb_valid),
    .wb_line       (wb_line),
    .wb_data       (wb_data),
    .wb_ready      (wb_ready),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (l2_fill_data),
    .l2_fill_id    (l2_fill_id),
    .l2_wb_valid   (l2_wb_valid),
    .l2_wb_ready   (l2_wb_ready),
    .l2_wb_addr    (l2_wb_addr),
    .l2_wb_data    (l2_wb_data),
    .idle          (l2_idle)
  );

  ssc_top_ahb u_ahb (
    .hclk         (hclk),
    .rst_n        (hrst_sync_n),
    .async_rst_n  (hrst_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .cmd_req      (cmd_req),
    .cmd_type     (cmd_type),
    .cmd_index    (cmd_index),
    .cmd_data     (cmd_data),
    .cmd_ack      (cmd_ack),
    .cmd_error    (cmd_error),
    .cmd_rdata    (cmd_rdata),
    .prot_en      (prot_en),
    .clk_in_reset (clk_in_reset),
    .asleep       (pwr_sleep_ack),
    .overflow     (ret_overflow),
    .smc_fault    (ret_smc_fault)
  );

  // sleep and wake
  assign drain_quiet = xbar_empty & region_quiet & (&ld_drained) & (&ctl_idle) & ~(|ctl_spec);

  // idle was checked before the flush, and no request enters during it
  assign flush_done = (&ctl_flushed) & l2_idle;

  ssc_top_power u_power (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .pwr_sleep_req  (pwr_sleep_req),
    .pwr_sc_good    (pwr_sc_good),
    .sc_on          (sc_on),
    .sleep_ack      (pwr_sleep_ack),
    .region_open    (region_open),
    .store_accept   (|st_accept),
    .ret_accept     (rgn_accept),
    .ret_ready      (ret_ready),
    .drain_quiet    (drain_quiet),
    .flush_done     (flush_done),
    .open_next      (open_next),
    .ret_allow_next (ret_allow_next),
    .ctl_flush      (ctl_flush),
    .iso_n          (iso_n),
    .bank_rst_n     (bank_rst_n),
    .bank_clock_on  (bank_clock_on)
  );

  // scan mode holds the clamps open and the rail on, so shifting the sequencer is harmless
  assign clamp_open = iso_n | {BANKS{scan_mode}};
  assign pwr_sc_on = sc_on | scan_mode;

  // banks
  ssc_clock_gate u_bank_gate0 (
    .clk         (clk),
    .enable      (bank_clock_on),
    .test_enable (scan_mode),
    .gated_clk   (bank_clk[0])
  );

  ssc_bank u_bank0 (
    .clk          (bank_clk[0]),
    .rst_n        (bank_rst_n),
    .req_valid    (req_valid[0]),
    .req_store    (req_store[0]),
    .req_tag      (req_tag[0]),
    .req_set      (req_set[0]),
    .req_word     (req_word[0]),
    .req_data     (req_data[0]),
    .req_mask     (req_mask[0]),
    .req_id       (req_id[0]),
    .req_ready    (raw_req_ready[0]),
    .rgn_commit   (rgn_commit),
    .rgn_rollback (rgn_rollback),
    .rgn_done     (raw_rgn_done[0]),
    .rsp_valid    (raw_rsp_valid[0]),
    .rsp_id       (raw_rsp_id[0]),
    .rsp_data     (raw_rsp_data[0]),
    .rsp_written  (raw_rsp_written[0]),
    .rsp_overflow (raw_rsp_overflow[0]),
    .miss_valid   (raw_miss_valid[0]),
    .miss_ready   (miss_ready[0]),
    .miss_line    (raw_miss_line[0]),
    .miss_id      (raw_miss_id[0]),
    .fill_valid   (fill_valid[0]),
    .fill_id      (fill_id),
    .fill_data    (fill_data),
    .wb_valid     (raw_wb_valid[0]),
    .wb_ready     (wb_ready[0]),
    .wb_line      (raw_wb_line[0]),
    .wb_data      (raw_wb_data[0]),
    .ctl_flush    (ctl_flush),
    .ctl_flushed  (raw_ctl_flushed[0]),
    .ctl_idle     (raw_ctl_idle[0]),
    .ctl_spec     (raw_ctl_spec[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4:3]),
    .scan_out     (raw_scan_out[0])
  );

  ssc_clamp #(
    .WIDTH (CLAMP_BITS)
  ) u_clamp_bank0 (
    .iso_n    (clamp_open[0]),
    .data_in  ({raw_req_ready[0], raw_rgn_done[0], raw_rsp_valid[0], raw_rsp_id[0], raw_rsp_data[0], raw_rsp_written[0], raw_rsp_overflow[0], raw_miss_valid[0], raw_miss_line[0], raw_miss_id[0], raw_wb_valid[0], raw_wb_line[0], raw_wb_data[0], raw_ctl_flushed[0], raw_ctl_idle[0], raw_ctl_spec[0], raw_scan_out[0]}),
    .data_out ({bank_ready[0], rgn_done[0], rsp_valid[0], rsp_id[0], rsp_data[0], rsp_written[0], rsp_overflow[0], miss_valid[0], miss_line[0], miss_id[0], wb_valid[0], wb_line[0], wb_data[0], ctl_flushed[0], ctl_idle[0], ctl_spec[0], bank_scan_out[0]})
  );

  ssc_clock_gate u_bank_gate1 (
    .clk         (clk),
    .enable      (bank_clock_on),
    .test_enable (scan_mode),
    .gated_clk   (bank_clk[1])
  );

  ssc_bank u_bank1 (
    .clk          (bank_clk[1]),
    .rst_n        (bank_rst_n),
    .req_valid    (req_valid[1]),
    .req_store    (req_store[1]),
    .req_tag      (req_tag[1]),
    .req_set      (req_set[1]),
    .req_word     (req_word[1]),
    .req_data     (req_data[1]),
    .req_mask     (req_mask[1]),
    .req_id       (req_id[1]),
    .req_ready    (raw_req_ready[1]),
    .rgn_commit   (rgn_commit),
    .rgn_rollback (rgn_rollback),
    .rgn_done     (raw_rgn_done[1]),
    .rsp_valid    (raw_rsp_valid[1]),
    .rsp_id       (raw_rsp_id[1]),
    .rsp_data     (raw_rsp_data[1]),
    .rsp_written  (raw_rsp_written[1]),
    .rsp_overflow (raw_rsp_overflow[1]),
    .miss_valid   (raw_miss_valid[1]),
    .miss_ready   (miss_ready[1]),
    .miss_line    (raw_miss_line[1]),
    .miss_id      (raw_miss_id[1]),
    .fill_valid   (fill_valid[1]),
    .fill_id      (fill_id),
    .fill_data    (fill_data),
    .wb_valid     (raw_wb_valid[1]),
    .wb_ready     (wb_ready[1]),
    .wb_line      (raw_wb_line[1]),
    .wb_data      (raw_wb_data[1]),
    .ctl_flush    (ctl_flush),
    .ctl_flushed  (raw_ctl_flushed[1]),
    .ctl_idle     (raw_ctl_idle[1]),
    .ctl_spec     (raw_ctl_spec[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6:5]),
    .scan_out     (raw_scan_out[1])
  );

  ssc_clamp #(
    .WIDTH (CLAMP_BITS)
  ) u_clamp_bank1 (
    .iso_n    (clamp_open[1]),
    .data_in  ({raw_req_ready[1], raw_rgn_done[1], raw_rsp_valid[1], raw_rsp_id[1], raw_rsp_data[1], raw_rsp_written[1], raw_rsp_overflow[1], raw_miss_valid[1], raw_miss_line[1], raw_miss_id[1], raw_wb_valid[1], raw_wb_line[1], raw_wb_data[1], raw_ctl_flushed[1], raw_ctl_idle[1], raw_ctl_spec[1], raw_scan_out[1]}),
    .data_out ({bank_ready[1], rgn_done[1], rsp_valid[1], rsp_id[1], rsp_data[1], rsp_written[1], rsp_overflow[1], miss_valid[1], miss_line[1], miss_id[1], wb_valid[1], wb_line[1], wb_data[1], ctl_flushed[1], ctl_idle[1], ctl_spec[1], bank_scan_out[1]})
  );

  ssc_clock_gate u_bank_gate2 (
    .clk         (clk),
    .enable      (bank_clock_on),
    .test_enable (scan_mode),
    .gated_clk   (bank_clk[2])
  );

  ssc_bank u_bank2 (
    .clk          (bank_clk[2]),
    .rst_n        (bank_rst_n),
    .req_valid    (req_valid[2]),
    .req_store    (req_store[2]),
    .req_tag      (req_tag[2]),
    .req_set      (req_set[2]),
    .req_word     (req_word[2]),
    .req_data     (req_data[2]),
    .req_mask     (req_mask[2]),
    .req_id       (req_id[2]),
    .req_ready    (raw_req_ready[2]),
    .rgn_commit   (rgn_commit),
    .rgn_rollback (rgn_rollback),
    .rgn_done     (raw_rgn_done[2]),
    .rsp_valid    (raw_rsp_valid[2]),
    .rsp_id       (raw_rsp_id[2]),
    .rsp_data     (raw_rsp_data[2]),
    .rsp_written  (raw_rsp_written[2]),
    .rsp_overflow (raw_rsp_overflow[2]),
    .miss_valid   (raw_miss_valid[2]),
    .miss_ready   (miss_ready[2]),
    .miss_line    (raw_miss_line[2]),
    .miss_id      (raw_miss_id[2]),
    .fill_valid   (fill_valid[2]),
    .fill_id      (fill_id),
    .fill_data    (fill_data),
    .wb_valid     (raw_wb_valid[2]),
    .wb_ready     (wb_ready[2]),
    .wb_line      (raw_wb_line[2]),
    .wb_data      (raw_wb_data[2]),
    .ctl_flush    (ctl_flush),
    .ctl_flushed  (raw_ctl_flushed[2]),
    .ctl_idle     (raw_ctl_idle[2]),
    .ctl_spec     (raw_ctl_spec[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[8:7]),
    .scan_out     (raw_scan_out[2])
  );

  ssc_clamp #(
    .WIDTH (CLAMP_BITS)
  ) u_clamp_bank2 (
    .iso_n    (clamp_open[2]),
    .data_in  ({raw_req_ready[2], raw_rgn_done[2], raw_rsp_valid[2], raw_rsp_id[2], raw_rsp_data[2], raw_rsp_written[2], raw_rsp_overflow[2], raw_miss_valid[2], raw_miss_line[2], raw_miss_id[2], raw_wb_valid[2], raw_wb_line[2], raw_wb_data[2], raw_ctl_flushed[2], raw_ctl_idle[2], raw_ctl_spec[2], raw_scan_out[2]}),
    .data_out ({bank_ready[2], rgn_done[2], rsp_valid[2], rsp_id[2], rsp_data[2], rsp_written[2], rsp_overflow[2], miss_valid[2], miss_line[2], miss_id[2], wb_valid[2], wb_line[2], wb_data[2], ctl_flushed[2], ctl_idle[2], ctl_spec[2], bank_scan_out[2]})
  );

  ssc_clock_gate u_bank_gate3 (
    .clk         (clk),
    .enable      (bank_clock_on),
    .test_enable (scan_mode),
    .gated_clk   (bank_clk[3])
  );

  ssc_bank u_bank3 (
    .clk          (bank_clk[3]),
    .rst_n        (bank_rst_n),
    .req_valid    (req_valid[3]),
    .req_store    (req_store[3]),
    .req_tag      (req_tag[3]),
    .req_set      (req_set[3]),
    .req_word     (req_word[3]),
    .req_data     (req_data[3]),
    .req_mask     (req_mask[3]),
    .req_id       (req_id[3]),
    .req_ready    (raw_req_ready[3]),
    .rgn_commit   (rgn_commit),
    .rgn_rollback (rgn_rollback),
    .rgn_done     (raw_rgn_done[3]),
    .rsp_valid    (raw_rsp_valid[3]),
    .rsp_id       (raw_rsp_id[3]),
    .rsp_data     (raw_rsp_data[3]),
    .rsp_written  (raw_rsp_written[3]),
    .rsp_overflow (raw_rsp_overflow[3]),
    .miss_valid   (raw_miss_valid[3]),
    .miss_ready   (miss_ready[3]),
    .miss_line    (raw_miss_line[3]),
    .miss_id      (raw_miss_id[3]),
    .fill_valid   (fill_valid[3]),
    .fill_id      (fill_id),
    .fill_data    (fill_data),
    .wb_valid     (raw_wb_valid[3]),
    .wb_ready     (wb_ready[3]),
    .wb_line      (raw_wb_line[3]),
    .wb_data      (raw_wb_data[3]),
    .ctl_flush    (ctl_flush),
    .ctl_flushed  (raw_ctl_flushed[3]),
    .ctl_idle     (raw_ctl_idle[3]),
    .ctl_spec     (raw_ctl_spec[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[10:9]),
    .scan_out     (raw_scan_out[3])
  );

  ssc_clamp #(
    .WIDTH (CLAMP_BITS)
  ) u_clamp_bank3 (
    .iso_n    (clamp_open[3]),
    .data_in  ({raw_req_ready[3], raw_rgn_done[3], raw_rsp_valid[3], raw_rsp_id[3], raw_rsp_data[3], raw_rsp_written[3], raw_rsp_overflow[3], raw_miss_valid[3], raw_miss_line[3], raw_miss_id[3], raw_wb_valid[3], raw_wb_line[3], raw_wb_data[3], raw_ctl_flushed[3], raw_ctl_idle[3], raw_ctl_spec[3], raw_scan_out[3]}),
    .data_out ({bank_ready[3], rgn_done[3], rsp_valid[3], rsp_id[3], rsp_data[3], rsp_written[3], rsp_overflow[3], miss_valid[3], miss_line[3], miss_id[3], wb_valid[3], wb_line[3], wb_data[3], ctl_flushed[3], ctl_idle[3], ctl_spec[3], bank_scan_out[3]})
  );

  // bank chains leave through their clamps
  always_comb begin
    scan_out = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      scan_out[TOP_CHAINS+bank*BANK_CHAINS +: BANK_CHAINS] = bank_scan_out[bank];
    end
  end

endmodule

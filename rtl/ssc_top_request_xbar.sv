module ssc_top_request_xbar
  import ssc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // store ports
  input  logic [1:0]                                st_valid,
  output logic [1:0]                                st_ready,
  input  logic [1:0][ADDR_BITS-1:0]                 st_addr,
  input  logic [1:0][DATA_BITS-1:0]                 st_data,
  input  logic [1:0][MASK_BITS-1:0]                 st_mask,
  input  logic [1:0][PAGE_BITS-1:0]                 st_page,
  input  logic [1:0]                                st_page_valid,

  // load ports
  input  logic [1:0]                                ld_valid,
  output logic [1:0]                                ld_ready,
  input  logic [1:0][ADDR_BITS-1:0]                 ld_addr,
  input  logic [1:0][LOAD_TAG_BITS-1:0]             ld_tag,

  // acceptance
  input  logic                                      open_next,
  input  logic [1:0]                                ld_credit_next,
  output logic [1:0]                                st_accept,
  output logic [1:0]                                ld_accept,

  // commit and rollback
  input  logic                                      rgn_accept,
  input  logic                                      rgn_rollback_in,

  // protection table lookup and verdict
  input  logic                                      table_busy,
  output logic [1:0]                                lookup_valid,
  output logic [1:0][PAGE_BITS-1:0]                 lookup_page,
  output logic [1:0]                                check_valid,
  output logic [1:0]                                check_page_valid,
  output logic [1:0][PAGE_BITS-1:0]                 check_page,
  output logic [1:0][CHUNK_BITS-1:0]                check_chunk,
  output logic                                      check_st0_older,
  input  logic [1:0]                                fault,

  // bank request inputs
  input  logic [BANKS-1:0]                          bank_ready,
  output logic [BANKS-1:0]                          req_valid,
  output logic [BANKS-1:0]                          req_store,
  output logic [BANKS-1:0][TAG_BITS-1:0]            req_tag,
  output logic [BANKS-1:0][SET_BITS-1:0]            req_set,
  output logic [BANKS-1:0][1:0]                     req_word,
  output logic [BANKS-1:0][DATA_BITS-1:0]           req_data,
  output logic [BANKS-1:0][MASK_BITS-1:0]           req_mask,
  output logic [BANKS-1:0][LOAD_ID_BITS-1:0]        req_id,
  output logic                                      rgn_commit,
  output logic                                      rgn_rollback,

  output logic                                      empty
);

  localparam int WORD_ADDR_BITS = ADDR_BITS - 3;
  localparam int STORE_BITS = WORD_ADDR_BITS + DATA_BITS + MASK_BITS + PAGE_BITS + 1;
  localparam int LOAD_BITS = WORD_ADDR_BITS + LOAD_TAG_BITS;
  localparam int SLOTS = 8;

  // slot numbering: port * 2 + slot, ports st0, st1, ld0, ld1 in age order
  logic [SLOTS-1:0]                    slot_valid;
  logic [SLOTS-1:0]                    slot_push;
  logic [SLOTS-1:0]                    slot_head;
  logic [SLOTS-1:0][1:0]               slot_bank;
  logic [SLOTS-1:0][SLOTS-1:0]         older_mask;
  logic [SLOTS-1:0][SLOTS-1:0]         bank_match;
  logic [SLOTS-1:0]                    blocked;
  logic [SLOTS-1:0]                    hold;
  logic [SLOTS-1:0]                    grant;
  logic [SLOTS-1:0]                    marked;

  logic [1:0][1:0]                     st_slot_valid;
  logic [1:0][1:0][STORE_BITS-1:0]     st_slot_data;
  logic [1:0]                          st_head;
  logic [1:0]                          st_push;
  logic [1:0]                          st_push_slot;
  logic [1:0][1:0]                     ld_slot_valid;
  logic [1:0][1:0][LOAD_BITS-1:0]      ld_slot_data;
  logic [1:0]                          ld_head;
  logic [1:0]                          ld_push;
  logic [1:0]                          ld_push_slot;

  logic [1:0][STORE_BITS-1:0]          st_head_data;
  logic [1:0][LOAD_BITS-1:0]           ld_head_data;
  logic [3:0][WORD_ADDR_BITS-1:0]      head_addr;
  logic [3:0]                          port_grant;
  logic [BANKS-1:0][3:0]               bank_port;

  logic                                rgn_s1_valid;
  logic                                rgn_s1_rollback;
  logic                                rgn_s2_valid;
  logic                                rgn_s2_rollback;
  logic                                barrier;

  logic [BANKS-1:0]                    bank_ready_seen;
  logic [BANKS-1:0]                    s2_valid;
  logic [BANKS-1:0]                    s2_store;
  logic [BANKS-1:0]                    s2_from_st1;
  logic [BANKS-1:0][WORD_ADDR_BITS-1:0] s2_addr;

  // port queues
  for (genvar port = 0; port < 2; port++) begin : g_store_queue
    ssc_top_port_queue #(
      .WIDTH (STORE_BITS)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (st_valid[port]),
      .in_ready    (st_ready[port]),
      .in_data     ({st_page_valid[port], st_page[port], st_mask[port], st_data[port], st_addr[port][ADDR_BITS-1:3]}),
      .accept_next (open_next),
      .pop         (port_grant[port]),
      .slot_valid  (st_slot_valid[port]),
      .slot_data   (st_slot_data[port]),
      .head        (st_head[port]),
      .push        (st_push[port]),
      .push_slot   (st_push_slot[port])
    );
  end

  for (genvar port = 0; port < 2; port++) begin : g_load_queue
    ssc_top_port_queue #(
      .WIDTH (LOAD_BITS)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (ld_valid[port]),
      .in_ready    (ld_ready[port]),
      .in_data     ({ld_tag[port], ld_addr[port][ADDR_BITS-1:3]}),
      .accept_next (open_next & ld_credit_next[port]),
      .pop         (port_grant[port+2]),
      .slot_valid  (ld_slot_valid[port]),
      .slot_data   (ld_slot_data[port]),
      .head        (ld_head[port]),
      .push        (ld_push[port]),
      .push_slot   (ld_push_slot[port])
    );
  end

  assign st_accept = st_push;
  assign ld_accept = ld_push;

  // slot view
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      st_head_data[port] = st_slot_data[port][st_head[port]];
      ld_head_data[port] = ld_slot_data[port][ld_head[port]];
      head_addr[port] = st_head_data[port][WORD_ADDR_BITS-1:0];
      head_addr[port+2] = ld_head_data[port][WORD_ADDR_BITS-1:0];
      for (int slot = 0; slot < 2; slot++) begin
        slot_valid[port*2+slot] = st_slot_valid[port][slot];
        slot_valid[port*2+slot+4] = ld_slot_valid[port][slot];
        slot_push[port*2+slot] = st_push[port] & (st_push_slot[port] == slot[0]);
        slot_push[port*2+slot+4] = ld_push[port] & (ld_push_slot[port] == slot[0]);
        slot_head[port*2+slot] = (st_head[port] == slot[0]);
        slot_head[port*2+slot+4] = (ld_head[port] == slot[0]);
        slot_bank[port*2+slot] = st_slot_data[port][slot][3:2];
        slot_bank[port*2+slot+4] = ld_slot_data[port][slot][3:2];
      end
    end
  end

  // age matrix, one flop a pair; same-edge pushes are ordered by port
  for (genvar first = 0; first < SLOTS; first++) begin : g_age_row
    assign older_mask[first][first] = 1'b0;
    for (genvar second = first + 1; second < SLOTS; second++) begin : g_age_pair
      logic first_older;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first_older <= 1'b0;
        end else if (slot_push[first]) begin
          first_older <= slot_push[second];
        end else if (slot_push[second]) begin
          first_older <= 1'b1;
        end
      end

      assign older_mask[second][first] = first_older;
      assign older_mask[first][second] = ~first_older;
    end
  end

  // bank ready, registered
  // The bank takes the requests that arrive in the two cycles after req_ready
  // falls, so a grant may still use the value of the cycle before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ready_seen <= '0;
    end else begin
      bank_ready_seen <= bank_ready;
    end
  end

  // age-ordered grant
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int other = 0; other < SLOTS; other++) begin
        bank_match[slot][other] = (slot_bank[other] == slot_bank[slot]);
      end
      blocked[slot] = |(slot_valid & older_mask[slot] & bank_match[slot]);
      hold[slot] = rgn_s1_valid & barrier & ~marked[slot];
      if (slot < 4) begin
        hold[slot] = hold[slot] | table_busy;
      end
      grant[slot] = slot_valid[slot] & slot_head[slot] & ~hold[slot] & ~blocked[slot] & bank_ready_seen[slot_bank[slot]];
    end
    for (int port = 0; port < 4; port++) begin
      port_grant[port] = grant[port*2] | grant[port*2+1];
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < 4; port++) begin
        bank_port[bank][port] = port_grant[port] & (head_addr[port][3:2] == bank[1:0]);
      end
    end
  end

  // commit barrier: a commit waits in stage 1 until every older request has left
  assign barrier = |marked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= '0;
      rgn_s1_valid <= 1'b0;
      rgn_s1_rollback <= 1'b0;
      rgn_s2_valid <= 1'b0;
      rgn_s2_rollback <= 1'b0;
    end else begin
      if (rgn_accept) begin
        marked <= slot_valid & ~grant;
        rgn_s1_valid <= 1'b1;
        rgn_s1_rollback <= rgn_rollback_in;
      end else begin
        marked <= marked & ~grant;
        if (!barrier) begin
          rgn_s1_valid <= 1'b0;
        end
      end
      rgn_s2_valid <= rgn_s1_valid & ~barrier;
      rgn_s2_rollback <= rgn_s1_rollback;
    end
  end

  assign rgn_commit = rgn_s2_valid & ~rgn_s2_rollback;
  assign rgn_rollback = rgn_s2_valid & rgn_s2_rollback;

  // stage 2: bank boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= '0;
      s2_store <= '0;
      s2_from_st1 <= '0;
      req_id <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        s2_valid[bank] <= |bank_port[bank];
        s2_store[bank] <= bank_port[bank][0] | bank_port[bank][1];
        s2_from_st1[bank] <= bank_port[bank][1];
        if (bank_port[bank][2]) begin
          req_id[bank] <= {1'b0, ld_head_data[0][LOAD_BITS-1:WORD_ADDR_BITS]};
        end else if (bank_port[bank][3]) begin
          req_id[bank] <= {1'b1, ld_head_data[1][LOAD_BITS-1:WORD_ADDR_BITS]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (|bank_port[bank]) begin
        s2_addr[bank] <= '0;
        for (int port = 0; port < 4; port++) begin
          if (bank_port[bank][port]) begin
            s2_addr[bank] <= head_addr[port];
          end
        end
      end
      if (bank_port[bank][0]) begin
        req_data[bank] <= st_head_data[0][WORD_ADDR_BITS+DATA_BITS-1:WORD_ADDR_BITS];
        req_mask[bank] <= st_head_data[0][WORD_ADDR_BITS+DATA_BITS+MASK_BITS-1:WORD_ADDR_BITS+DATA_BITS];
      end else if (bank_port[bank][1]) begin
        req_data[bank] <= st_head_data[1][WORD_ADDR_BITS+DATA_BITS-1:WORD_ADDR_BITS];
        req_mask[bank] <= st_head_data[1][WORD_ADDR_BITS+DATA_BITS+MASK_BITS-1:WORD_ADDR_BITS+DATA_BITS];
      end
    end
  end

  // a faulting store keeps its bank slot but is not sent
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      req_valid[bank] = s2_valid[bank] & ~(s2_store[bank] & fault[s2_from_st1[bank]]);
      req_store[bank] = s2_store[bank];
      req_tag[bank] = s2_addr[bank][WORD_ADDR_BITS-1:4+SET_BITS];
      req_set[bank] = s2_addr[bank][3+SET_BITS:4];
      req_word[bank] = s2_addr[bank][1:0];
    end
  end

  // protection lookup of both store heads
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      lookup_valid[port] = st_slot_valid[port][st_head[port]];
      lookup_page[port] = st_head_data[port][STORE_BITS-2:STORE_BITS-1-PAGE_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_st0_older <= 1'b0;
    end else begin
      check_valid <= port_grant[1:0];
      check_st0_older <= older_mask[{2'b01, st_head[1]}][{2'b00, st_head[0]}];
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (port_grant[port]) begin
        check_page_valid[port] <= st_head_data[port][STORE_BITS-1];
        check_page[port] <= st_head_data[port][STORE_BITS-2:STORE_BITS-1-PAGE_BITS];
        check_chunk[port] <= st_head_data[port][8:3];
      end
    end
  end

  assign empty = ~|slot_valid & ~|s2_valid & ~rgn_s1_valid & ~rgn_s2_valid;

endmodule

module ssc_bank
  import ssc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          req_valid,
  input  logic                          req_store,
  input  logic [TAG_BITS-1:0]           req_tag,
  input  logic [SET_BITS-1:0]           req_set,
  input  logic [1:0]                    req_word,
  input  logic [DATA_BITS-1:0]          req_data,
  input  logic [MASK_BITS-1:0]          req_mask,
  input  logic [LOAD_ID_BITS-1:0]       req_id,
  output logic                          req_ready,

  input  logic                          rgn_commit,
  input  logic                          rgn_rollback,
  output logic                          rgn_done,

  output logic                          rsp_valid,
  output logic [LOAD_ID_BITS-1:0]       rsp_id,
  output logic [DATA_BITS-1:0]          rsp_data,
  output logic                          rsp_written,
  output logic                          rsp_overflow,

  output logic                          miss_valid,
  input  logic                          miss_ready,
  output logic [TAG_BITS+SET_BITS-1:0]  miss_line,
  output logic                          miss_id,
  input  logic                          fill_valid,
  input  logic                          fill_id,
  input  logic [LINE_DATA_BITS-1:0]     fill_data,
  output logic                          wb_valid,
  input  logic                          wb_ready,
  output logic [TAG_BITS+SET_BITS-1:0]  wb_line,
  output logic [LINE_DATA_BITS-1:0]     wb_data,

  input  logic                          ctl_flush,
  output logic                          ctl_flushed,
  output logic                          ctl_idle,
  output logic                          ctl_spec,

  input  logic                          scan_en,
  input  logic [BANK_CHAINS-1:0]        scan_in,
  output logic [BANK_CHAINS-1:0]        scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  logic flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= ctl_flush;
    end
  end

  // request queue and boundary register
  logic                    head_valid;
  logic                    head_store;
  logic [TAG_BITS-1:0]     head_tag;
  logic [SET_BITS-1:0]     head_set;
  logic [1:0]              head_word;
  logic [DATA_BITS-1:0]    head_data;
  logic [MASK_BITS-1:0]    head_mask;
  logic [LOAD_ID_BITS-1:0] head_id;
  logic                    command_ready;
  logic                    command_rollback;
  logic                    command_pending;
  logic                    command_apply;
  logic                    queue_empty;
  logic                    quiet;
  logic                    take;

  ssc_bank_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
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
    .flush            (flush),
    .take             (take),
    .command_applied  (command_apply),
    .head_valid       (head_valid),
    .head_store       (head_store),
    .head_tag         (head_tag),
    .head_set         (head_set),
    .head_word        (head_word),
    .head_data        (head_data),
    .head_mask        (head_mask),
    .head_id          (head_id),
    .command_ready    (command_ready),
    .command_rollback (command_rollback),
    .command_pending  (command_pending),
    .empty            (queue_empty),
    .quiet            (quiet),
    .req_ready        (req_ready)
  );

  // B2 register
  logic                    b2_valid;
  logic                    b2_store;
  logic [TAG_BITS-1:0]     b2_tag;
  logic [SET_BITS-1:0]     b2_set;
  logic [1:0]              b2_word;
  logic [DATA_BITS-1:0]    b2_data;
  logic [MASK_BITS-1:0]    b2_mask;
  logic [LOAD_ID_BITS-1:0] b2_id;
  logic [WAYS-1:0]         b2_source;
  logic [WAYS-1:0]         b2_target;
  logic [WAYS-1:0]         b2_line_valid;
  logic                    b2_chained;
  logic [WAYS-1:0]         b2_forward;
  logic [WAYS-1:0][DATA_BITS-1:0] b2_forward_data;

  // B1 operand: a replayed miss goes ahead of the queue
  logic                    replay;
  logic                    waiting;
  logic                    has_request;
  logic                    op_store;
  logic [TAG_BITS-1:0]     op_tag;
  logic [SET_BITS-1:0]     op_set;
  logic [1:0]              op_word;
  logic [DATA_BITS-1:0]    op_data;
  logic [MASK_BITS-1:0]    op_mask;
  logic [LOAD_ID_BITS-1:0] op_id;

  assign has_request = replay || head_valid;
  assign op_store = replay ? b2_store : head_store;
  assign op_tag = replay ? b2_tag : head_tag;
  assign op_set = replay ? b2_set : head_set;
  assign op_word = replay ? b2_word : head_word;
  assign op_data = replay ? b2_data : head_data;
  assign op_mask = replay ? b2_mask : head_mask;
  assign op_id = replay ? b2_id : head_id;

  // line state lookup, shared with the miss unit
  logic                busy;
  logic                steer;
  logic [SET_BITS-1:0] miss_set;
  logic [1:0]          miss_word;
  logic [SET_BITS-1:0] lookup_set;
  logic [1:0]          lookup_word;
  logic [WAYS-1:0]     state_select;
  logic [WAYS-1:0]     state_speculative;
  logic [WAYS-1:0]     state_valid;
  logic [WAYS-1:0]     state_dirty;
  logic [WAYS-1:0]     state_line_speculative;
  logic                state_lru;

  assign lookup_set = steer ? miss_set : op_set;
  assign lookup_word = steer ? miss_word : op_word;

  // B2 tag compare
  logic [WAYS-1:0][27:0]                tag_read;
  logic [WAYS-1:0][1:0][DATA_BITS-1:0]  data_read;
  logic                                 b2_active;
  logic [WAYS-1:0]                      tag_match;
  logic                                 hit;
  logic                                 hit_way;
  logic                                 b2_miss;
  logic                                 load_hit;
  logic                                 store_hit;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_match[way] = b2_line_valid[way] && (tag_read[way][TAG_BITS-1:0] == b2_tag);
    end
  end

  assign b2_active = b2_valid && !waiting && !replay;
  assign hit = |tag_match;
  assign hit_way = tag_match[1];
  assign b2_miss = b2_active && !hit;
  assign load_hit = b2_active && hit && !b2_store;
  assign store_hit = b2_active && hit && b2_store;

  // B1 copy choice, with a commit or rollback at this edge bypassed
  logic            command_go;
  logic            committing;
  logic            chained;
  logic [WAYS-1:0] select_now;
  logic [WAYS-1:0] source;
  logic [WAYS-1:0] target;

  assign command_go = command_ready && !replay;
  assign committing = command_go && !command_rollback;

  // An access to the word of the store in B2 takes the merged word into its B2 register and reads no data
  // macro, so the store's write can drain at once. A rollback at this edge discards that word. B2 is
  // never active during a replay, so the queue head stands for the B1 operand.
  assign chained = b2_active && b2_store && (head_tag == b2_tag) && (head_set == b2_set)
                   && (head_word == b2_word) && !(command_go && command_rollback);

  // The store in B2 has not marked its word yet, so a chained access counts it as speculative when it
  // picks its target. Both ways do, because the hit way is not known before the tag compare.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      select_now[way] = state_select[way] ^ (committing && state_speculative[way]);
      source[way] = select_now[way] ^ (state_speculative[way] && !command_go);
      target[way] = !(state_select[way] ^ (committing && (state_speculative[way] || chained)));
    end
  end

  // B1 forwarding: a word found in the write buffer is taken from there and its macro is not read, so
  // that the entry can drain at this edge
  logic [3:0]                      buffered;
  logic [WAYS-1:0]                 forward;
  logic [WAYS-1:0][DATA_BITS-1:0]  forward_data;

  // B2 data: way select, forwarded word, byte merge
  logic [WAYS-1:0]                 forwarded;
  logic [WAYS-1:0][DATA_BITS-1:0]  way_word;
  logic [DATA_BITS-1:0]            hit_word;
  logic [DATA_BITS-1:0]            merged;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      forwarded[way] = b2_chained || b2_forward[way];
      way_word[way] = forwarded[way] ? b2_forward_data[way] : data_read[way][b2_source[way]];
    end
  end

  assign hit_word = way_word[hit_way];

  always_comb begin
    for (int byte_index = 0; byte_index < MASK_BITS; byte_index++) begin
      merged[8 * byte_index +: 8] = b2_mask[byte_index] ? b2_data[8 * byte_index +: 8] : hit_word[8 * byte_index +: 8];
    end
  end

  // stall and advance
  logic no_room;
  logic drain_wait;
  logic advance;
  logic drop;

  // B1 reads nothing for a cycle when the B2 store may need an entry that the reads would keep full
  assign drain_wait = b2_active && b2_store && no_room;
  assign advance = has_request && !busy && !b2_miss && !drain_wait;
  assign take = advance && !replay;
  assign command_apply = command_go && !busy && !b2_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= advance || (b2_valid && (b2_miss || (waiting && !drop)));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b2_store <= op_store;
      b2_tag <= op_tag;
      b2_set <= op_set;
      b2_word <= op_word;
      b2_data <= op_data;
      b2_mask <= op_mask;
      b2_id <= op_id;
      b2_source <= source;
      b2_target <= target;
      b2_line_valid <= state_valid;
      b2_chained <= chained;
      b2_forward <= forward;
      for (int way = 0; way < WAYS; way++) begin
        b2_forward_data[way] <= chained ? merged : forward_data[way];
      end
    end
  end

  // line state
  logic                any_speculative;
  logic                install_valid;
  logic                clean_valid;
  logic                line_way;

  ssc_bank_line_state u_line_state (
    .clk              (clk),
    .rst_n            (rst_n),
    .lookup_set       (lookup_set),
    .lookup_word      (lookup_word),
    .select           (state_select),
    .speculative      (state_speculative),
    .line_valid       (state_valid),
    .line_dirty       (state_dirty),
    .line_speculative (state_line_speculative),
    .lru              (state_lru),
    .any_speculative  (any_speculative),
    .mark_valid       (store_hit),
    .mark_set         (b2_set),
    .mark_way         (hit_way),
    .mark_word        (b2_word),
    .commit           (command_apply && !command_rollback),
    .rollback         (command_apply && command_rollback),
    .touch_valid      (load_hit || store_hit),
    .touch_set        (b2_set),
    .touch_way        (hit_way),
    .install_valid    (install_valid),
    .clean_valid      (clean_valid),
    .line_set         (miss_set),
    .line_way         (line_way)
  );

  // write buffer
  logic [3:0]                      read_expected;
  logic [3:0]                      read_actual;
  logic [3:0]                      pending_valid;
  logic [3:0][SET_BITS-1:0]        pending_set;
  logic [3:0][1:0]                 pending_word;
  logic [3:0][DATA_BITS-1:0]       pending_data;
  logic                            write_buffer_empty;

  logic reads_data;

  // a store of all eight bytes needs no old data, which leaves both copies free for the write buffer
  assign reads_data = !(op_store && (&op_mask)) && !chained;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int copy = 0; copy < 2; copy++) begin
        read_expected[2 * way + copy] = has_request && reads_data && (source[way] == 1'(copy))
                                        && !buffered[2 * way + copy];
        read_actual[2 * way + copy] = read_expected[2 * way + copy] && advance;
      end
    end
  end

  ssc_bank_write_buffer u_write_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_expected (read_expected),
    .read_actual   (read_actual),
    .insert_valid  (store_hit),
    .insert_way    (hit_way),
    .insert_copy   (b2_target[hit_way]),
    .insert_copies (b2_target),
    .insert_set    (b2_set),
    .insert_word   (b2_word),
    .insert_data   (merged),
    .lookup_set    (op_set),
    .lookup_word   (op_word),
    .lookup_copy   (source),
    .buffered      (buffered),
    .forward       (forward),
    .forward_data  (forward_data),
    .pending_valid (pending_valid),
    .pending_set   (pending_set),
    .pending_word  (pending_word),
    .pending_data  (pending_data),
    .no_room       (no_room),
    .empty         (write_buffer_empty)
  );

  // misses, fills, writebacks and flush
  logic                  flush_start;
  logic                  overflow;
  logic                  load_served;
  logic [DATA_BITS-1:0]  load_data;
  logic [3:0]            miss_data_enable;
  logic                  miss_data_write;
  logic [DATA_BITS-1:0]  miss_write_data;
  logic [WAYS-1:0]       miss_tag_enable;
  logic                  miss_tag_write;
  logic [27:0]           miss_tag_data;
  logic                  settled;
  logic                  link_idle;

  assign flush_start = flush && quiet && !b2_valid && write_buffer_empty;

  ssc_bank_miss u_miss (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .miss_start         (b2_miss),
    .flush_start        (flush_start),
    .flush              (flush),
    .request_store      (b2_store),
    .request_tag        (b2_tag),
    .request_set        (b2_set),
    .request_word       (b2_word),
    .write_buffer_empty (write_buffer_empty),
    .head_valid         (head_valid),
    .head_tag           (head_tag),
    .head_set           (head_set),
    .command_pending    (command_pending),
    .select             (state_select),
    .line_valid         (state_valid),
    .line_dirty         (state_dirty),
    .line_speculative   (state_line_speculative),
    .lru                (state_lru),
    .lookup_set         (miss_set),
    .lookup_word        (miss_word),
    .busy               (busy),
    .steer              (steer),
    .waiting            (waiting),
    .replay             (replay),
    .drop               (drop),
    .overflow           (overflow),
    .load_served        (load_served),
    .load_data          (load_data),
    .data_read          (data_read),
    .tag_read           (tag_read),
    .data_enable        (miss_data_enable),
    .data_write         (miss_data_write),
    .data_write_data    (miss_write_data),
    .tag_enable         (miss_tag_enable),
    .tag_write          (miss_tag_write),
    .tag_write_data     (miss_tag_data),
    .install_valid      (install_valid),
    .clean_valid        (clean_valid),
    .line_way           (line_way),
    .miss_ready         (miss_ready),
    .fill_valid         (fill_valid),
    .fill_id            (fill_id),
    .fill_data          (fill_data),
    .wb_ready           (wb_ready),
    .miss_valid         (miss_valid),
    .miss_line          (miss_line),
    .miss_id            (miss_id),
    .wb_valid           (wb_valid),
    .wb_line            (wb_line),
    .wb_data            (wb_data),
    .flushed            (ctl_flushed),
    .settled            (settled),
    .link_idle          (link_idle)
  );

  // data macro ports, indexed {way, copy}
  logic [3:0]                 data_enable;
  logic [3:0]                 data_write;
  logic [3:0][7:0]            data_address;
  logic [3:0][DATA_BITS-1:0]  data_write_data;
  logic [3:0][DATA_BITS-1:0]  data_read_flat;

  logic [3:0]                 drain_here;

  // the write data does not wait for the read decision, only the enables and the address do
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      drain_here[macro] = pending_valid[macro] && !read_actual[macro];
      data_enable[macro] = read_actual[macro] || miss_data_enable[macro] || drain_here[macro];
      data_write[macro] = miss_data_enable[macro] ? miss_data_write : drain_here[macro];
      data_address[macro] = drain_here[macro] ? {6'(pending_set[macro]), pending_word[macro]} : {6'(lookup_set), lookup_word};
      data_write_data[macro] = miss_data_enable[macro] ? miss_write_data : pending_data[macro];
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int copy = 0; copy < 2; copy++) begin
        data_read[way][copy] = data_read_flat[2 * way + copy];
      end
    end
  end

  ssc_ram_256x64 u_data_way0_copy_a (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (data_write[0]),
    .address    (data_address[0]),
    .write_data (data_write_data[0]),
    .read_data  (data_read_flat[0])
  );

  ssc_ram_256x64 u_data_way0_copy_b (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (data_write[1]),
    .address    (data_address[1]),
    .write_data (data_write_data[1]),
    .read_data  (data_read_flat[1])
  );

  ssc_ram_256x64 u_data_way1_copy_a (
    .clk        (clk),
    .enable     (data_enable[2]),
    .write      (data_write[2]),
    .address    (data_address[2]),
    .write_data (data_write_data[2]),
    .read_data  (data_read_flat[2])
  );

  ssc_ram_256x64 u_data_way1_copy_b (
    .clk        (clk),
    .enable     (data_enable[3]),
    .write      (data_write[3]),
    .address    (data_address[3]),
    .write_data (data_write_data[3]),
    .read_data  (data_read_flat[3])
  );

  // tag macros
  logic [WAYS-1:0] tag_enable;

  assign tag_enable[0] = advance || miss_tag_enable[0];
  assign tag_enable[1] = advance || miss_tag_enable[1];

  ssc_ram_64x28 u_tag_way0 (
    .clk        (clk),
    .enable     (tag_enable[0]),
    .write      (miss_tag_write),
    .address    (6'(lookup_set)),
    .write_data (miss_tag_data),
    .read_data  (tag_read[0])
  );

  ssc_ram_64x28 u_tag_way1 (
    .clk        (clk),
    .enable     (tag_enable[1]),
    .write      (miss_tag_write),
    .address    (6'(lookup_set)),
    .write_data (miss_tag_data),
    .read_data  (tag_read[1])
  );

  // boundary output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_written <= 1'b0;
      rsp_overflow <= 1'b0;
      rgn_done <= 1'b0;
      ctl_idle <= 1'b0;
    end else begin
      rsp_valid <= load_hit || load_served;
      rsp_written <= store_hit;
      rsp_overflow <= overflow;
      rgn_done <= command_apply;
      ctl_idle <= queue_empty && !command_pending && !b2_valid && settled && write_buffer_empty && link_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (load_hit || load_served) begin
      rsp_id <= b2_id;
      rsp_data <= load_hit ? hit_word : load_data;
    end
  end

  assign ctl_spec = any_speculative;

endmodule

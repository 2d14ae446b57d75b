module ssc_bank_write_buffer
  import ssc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // data macro reads at this edge, indexed {way, copy}
  input  logic [3:0]                        read_expected,
  input  logic [3:0]                        read_actual,

  input  logic                              insert_valid,
  input  logic                              insert_way,
  input  logic                              insert_copy,
  input  logic [SET_BITS-1:0]               insert_set,
  input  logic [1:0]                        insert_word,
  input  logic [DATA_BITS-1:0]              insert_data,

  input  logic [SET_BITS-1:0]               lookup_set,
  input  logic [1:0]                        lookup_word,
  input  logic [WAYS-1:0]                   lookup_copy,
  output logic [WAYS-1:0]                   forward_hit,
  output logic [WAYS-1:0][DATA_BITS-1:0]    forward_data,

  output logic [WAYS-1:0]                   drain_valid,
  output logic [WAYS-1:0]                   drain_copy,
  output logic [WAYS-1:0][SET_BITS-1:0]     drain_set,
  output logic [WAYS-1:0][1:0]              drain_word,
  output logic [WAYS-1:0][DATA_BITS-1:0]    drain_data,

  output logic                              full_expected,
  output logic                              empty
);

  localparam int ENTRIES = 2;

  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0]                entry_way;
  logic [ENTRIES-1:0]                entry_copy;
  logic [ENTRIES-1:0][SET_BITS-1:0]  entry_set;
  logic [ENTRIES-1:0][1:0]           entry_word;
  logic [ENTRIES-1:0][DATA_BITS-1:0] entry_data;

  assign empty = !(|entry_valid);

  // forwarding to B2
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      forward_hit[way] = 1'b0;
      forward_data[way] = entry_data[0];
      for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
        if (entry_valid[entry] && (entry_way[entry] == 1'(way)) && (entry_copy[entry] == lookup_copy[way])
            && (entry_set[entry] == lookup_set) && (entry_word[entry] == lookup_word)) begin
          forward_hit[way] = 1'b1;
          forward_data[way] = entry_data[entry];
        end
      end
    end
  end

  // the incoming word merges into an entry of the same word
  logic [ENTRIES-1:0] merge;
  logic               incoming;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      merge[entry] = insert_valid && entry_valid[entry] && (entry_way[entry] == insert_way)
                     && (entry_copy[entry] == insert_copy) && (entry_set[entry] == insert_set)
                     && (entry_word[entry] == insert_word);
    end
  end

  assign incoming = insert_valid && !(|merge);

  // candidates: both entries, then the incoming word, which can go straight to its macro
  localparam int CANDIDATES = ENTRIES + 1;

  logic [CANDIDATES-1:0]                candidate_valid;
  logic [CANDIDATES-1:0]                candidate_way;
  logic [CANDIDATES-1:0]                candidate_copy;
  logic [CANDIDATES-1:0][SET_BITS-1:0]  candidate_set;
  logic [CANDIDATES-1:0][1:0]           candidate_word;
  logic [CANDIDATES-1:0][DATA_BITS-1:0] candidate_data;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      candidate_valid[entry] = entry_valid[entry];
      candidate_way[entry] = entry_way[entry];
      candidate_copy[entry] = entry_copy[entry];
      candidate_set[entry] = entry_set[entry];
      candidate_word[entry] = entry_word[entry];
      candidate_data[entry] = merge[entry] ? insert_data : entry_data[entry];
    end
    candidate_valid[ENTRIES] = incoming;
    candidate_way[ENTRIES] = insert_way;
    candidate_copy[ENTRIES] = insert_copy;
    candidate_set[ENTRIES] = insert_set;
    candidate_word[ENTRIES] = insert_word;
    candidate_data[ENTRIES] = insert_data;
  end

  // one drain a way per edge, into a copy that is not read
  logic [CANDIDATES-1:0] drain;
  logic [CANDIDATES-1:0] drain_if_expected;
  logic [WAYS-1:0]       way_taken;
  logic [WAYS-1:0]       way_taken_expected;

  always_comb begin
    drain = '0;
    drain_if_expected = '0;
    way_taken = '0;
    way_taken_expected = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (candidate_valid[candidate] && !read_actual[{candidate_way[candidate], candidate_copy[candidate]}]
          && !way_taken[candidate_way[candidate]]) begin
        drain[candidate] = 1'b1;
        way_taken[candidate_way[candidate]] = 1'b1;
      end
      if (candidate_valid[candidate] && !read_expected[{candidate_way[candidate], candidate_copy[candidate]}]
          && !way_taken_expected[candidate_way[candidate]]) begin
        drain_if_expected[candidate] = 1'b1;
        way_taken_expected[candidate_way[candidate]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      drain_valid[way] = 1'b0;
      drain_copy[way] = candidate_copy[0];
      drain_set[way] = candidate_set[0];
      drain_word[way] = candidate_word[0];
      drain_data[way] = candidate_data[0];
      for (int candidate = CANDIDATES - 1; candidate >= 0; candidate--) begin
        if (drain[candidate] && (candidate_way[candidate] == 1'(way))) begin
          drain_valid[way] = 1'b1;
          drain_copy[way] = candidate_copy[candidate];
          drain_set[way] = candidate_set[candidate];
          drain_word[way] = candidate_word[candidate];
          drain_data[way] = candidate_data[candidate];
        end
      end
    end
  end

  // an incoming word that did not drain takes a free entry
  logic [ENTRIES-1:0] allocate;
  logic [CANDIDATES-1:0] remains_expected;

  always_comb begin
    allocate[0] = incoming && !drain[ENTRIES] && (!entry_valid[0] || drain[0]);
    allocate[1] = incoming && !drain[ENTRIES] && !allocate[0];
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      remains_expected[candidate] = candidate_valid[candidate] && !drain_if_expected[candidate];
    end
    full_expected = (remains_expected[0] && remains_expected[1])
                    || (remains_expected[0] && remains_expected[2])
                    || (remains_expected[1] && remains_expected[2]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_valid[entry] <= allocate[entry] || (entry_valid[entry] && !drain[entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate[entry]) begin
        entry_way[entry] <= insert_way;
        entry_copy[entry] <= insert_copy;
        entry_set[entry] <= insert_set;
        entry_word[entry] <= insert_word;
      end
      if (merge[entry] || allocate[entry]) begin
        entry_data[entry] <= insert_data;
      end
    end
  end

endmodule

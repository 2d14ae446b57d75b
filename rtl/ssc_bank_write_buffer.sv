module ssc_bank_write_buffer
  import ssc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // data macro reads at this edge, indexed {way, copy}
  input  logic [3:0]                        read_expected,
  input  logic [3:0]                        read_actual,

  // the B2 store's word, with its copy in either way ahead of the tag compare
  input  logic                              insert_valid,
  input  logic                              insert_way,
  input  logic                              insert_copy,
  input  logic [WAYS-1:0]                   insert_copies,
  input  logic [SET_BITS-1:0]               insert_set,
  input  logic [1:0]                        insert_word,
  input  logic [DATA_BITS-1:0]              insert_data,

  // B1 lookup: macros whose word at the B1 address waits here, indexed {way, copy}, and each way's word
  input  logic [SET_BITS-1:0]               lookup_set,
  input  logic [1:0]                        lookup_word,
  input  logic [WAYS-1:0]                   lookup_copy,
  output logic [3:0]                        buffered,
  output logic [WAYS-1:0]                   forward,
  output logic [WAYS-1:0][DATA_BITS-1:0]    forward_data,

  // the word each macro would take if it is not read
  output logic [3:0]                        pending_valid,
  output logic [3:0][SET_BITS-1:0]          pending_set,
  output logic [3:0][1:0]                   pending_word,
  output logic [3:0][DATA_BITS-1:0]         pending_data,

  output logic                              no_room,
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

  // forwarding to B1
  logic [ENTRIES-1:0][3:0] entry_holds;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int macro = 0; macro < 4; macro++) begin
        entry_holds[entry][macro] = entry_valid[entry] && ({entry_way[entry], entry_copy[entry]} == 2'(macro))
                                    && (entry_set[entry] == lookup_set) && (entry_word[entry] == lookup_word);
      end
    end
    for (int macro = 0; macro < 4; macro++) begin
      buffered[macro] = entry_holds[0][macro] || entry_holds[1][macro];
    end
    for (int way = 0; way < WAYS; way++) begin
      forward[way] = buffered[{1'(way), lookup_copy[way]}];
      forward_data[way] = entry_holds[1][{1'(way), lookup_copy[way]}] ? entry_data[1] : entry_data[0];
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

  // each macro takes its oldest candidate at an edge at which it is not read
  logic [CANDIDATES-1:0][1:0] candidate_macro;
  logic [CANDIDATES-1:0]      chosen;
  logic [CANDIDATES-1:0]      drain;

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      candidate_macro[candidate] = {candidate_way[candidate], candidate_copy[candidate]};
    end
    for (int macro = 0; macro < 4; macro++) begin
      pending_valid[macro] = 1'b0;
      pending_set[macro] = candidate_set[0];
      pending_word[macro] = candidate_word[0];
      pending_data[macro] = candidate_data[0];
      for (int candidate = CANDIDATES - 1; candidate >= 0; candidate--) begin
        if (candidate_valid[candidate] && (candidate_macro[candidate] == 2'(macro))) begin
          pending_valid[macro] = 1'b1;
          pending_set[macro] = candidate_set[candidate];
          pending_word[macro] = candidate_word[candidate];
          pending_data[macro] = candidate_data[candidate];
        end
      end
    end
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      chosen[candidate] = candidate_valid[candidate];
      for (int older = 0; older < candidate; older++) begin
        if (candidate_valid[older] && (candidate_macro[older] == candidate_macro[candidate])) begin
          chosen[candidate] = 1'b0;
        end
      end
      drain[candidate] = chosen[candidate] && !read_actual[candidate_macro[candidate]];
    end
  end

  // an incoming word that did not drain takes a free entry
  logic [ENTRIES-1:0] allocate;

  always_comb begin
    allocate[0] = incoming && !drain[ENTRIES] && (!entry_valid[0] || drain[0]);
    allocate[1] = incoming && !drain[ENTRIES] && !allocate[0];
  end

  // With both entries kept by the reads of B1, an incoming word finds no room unless it can drain at once.
  // Its way is not known yet, so it drains only if neither way's macro is read or waited for.
  logic stays_full;
  logic incoming_free;

  always_comb begin
    stays_full = 1'b1;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      stays_full = stays_full && entry_valid[entry] && !(chosen[entry] && !read_expected[candidate_macro[entry]]);
    end
    incoming_free = 1'b1;
    for (int way = 0; way < WAYS; way++) begin
      incoming_free = incoming_free && !read_expected[{1'(way), insert_copies[way]}];
      for (int entry = 0; entry < ENTRIES; entry++) begin
        incoming_free = incoming_free
                        && !(entry_valid[entry] && (candidate_macro[entry] == {1'(way), insert_copies[way]}));
      end
    end
    no_room = stays_full && !incoming_free;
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

package ssc_pkg;

  // cache geometry
  parameter int SETS = 64;
  parameter int SET_BITS = $clog2(SETS);
  parameter int TAG_BITS = 33 - SET_BITS;
  parameter int BANKS = 4;
  parameter int WAYS = 2;
  parameter int WORDS = 4;

  // ports
  parameter int ADDR_BITS = 40;
  parameter int LINE_BITS = 35;
  parameter int DATA_BITS = 64;
  parameter int MASK_BITS = 8;
  parameter int LOAD_TAG_BITS = 5;
  parameter int LOAD_ID_BITS = 6;
  parameter int PAGE_BITS = 8;
  parameter int CHUNK_BITS = 6;
  parameter int LINE_DATA_BITS = 256;

  // fill lines and L2 ids
  parameter int FILL_LINES = 2;
  parameter int L2_ID_BITS = $clog2(BANKS) + $clog2(FILL_LINES);

  // scan chains
  parameter int TOP_CHAINS = 3;
  parameter int BANK_CHAINS = 2;
  parameter int CHAINS = TOP_CHAINS + BANKS * BANK_CHAINS;

endpackage

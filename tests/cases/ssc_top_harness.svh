localparam realtime CLK_PERIOD = 1.25ns;
localparam realtime HCLK_PERIOD = 2.5ns;
localparam int FILL_LATENCY = 12;
localparam int REGULATOR_CYCLES = 20;

logic          clk = 1'b0;
logic          rst_n = 1'b0;
logic          hclk = 1'b0;
logic          hrst_n = 1'b0;
logic          pwr_sleep_req = 1'b0;
wire           pwr_sleep_ack;
wire           pwr_sc_on;
logic          pwr_sc_good = 1'b1;

logic          st0_valid = 1'b0;
wire           st0_ready;
logic [39:0]   st0_addr = 'x;
logic [63:0]   st0_data = 'x;
logic [7:0]    st0_mask = 'x;
logic [7:0]    st0_page = 'x;
logic          st0_page_valid = 'x;
logic          st1_valid = 1'b0;
wire           st1_ready;
logic [39:0]   st1_addr = 'x;
logic [63:0]   st1_data = 'x;
logic [7:0]    st1_mask = 'x;
logic [7:0]    st1_page = 'x;
logic          st1_page_valid = 'x;

logic          ld0_valid = 1'b0;
wire           ld0_ready;
logic [39:0]   ld0_addr = 'x;
logic [4:0]    ld0_tag = 'x;
wire           ld0_rvalid;
logic          ld0_rready = 1'b1;
wire  [63:0]   ld0_rdata;
wire  [4:0]    ld0_rtag;
logic          ld1_valid = 1'b0;
wire           ld1_ready;
logic [39:0]   ld1_addr = 'x;
logic [4:0]    ld1_tag = 'x;
wire           ld1_rvalid;
logic          ld1_rready = 1'b1;
wire  [63:0]   ld1_rdata;
wire  [4:0]    ld1_rtag;

logic          ret_commit = 1'b0;
logic          ret_rollback = 1'b0;
wire           ret_ready;
wire           ret_done;
wire           ret_overflow;
wire           ret_smc_fault;
wire  [7:0]    ret_fault_page;
wire  [5:0]    ret_fault_chunk;

wire           l2_req_valid;
logic          l2_req_ready = 1'b1;
wire  [34:0]   l2_req_addr;
wire  [2:0]    l2_req_id;
logic          l2_fill_valid = 1'b0;
wire           l2_fill_ready;
logic [255:0]  l2_fill_data = 'x;
logic [2:0]    l2_fill_id = 'x;
wire           l2_wb_valid;
logic          l2_wb_ready = 1'b1;
wire  [34:0]   l2_wb_addr;
wire  [255:0]  l2_wb_data;

logic          ahb_sel = 1'b0;
logic [11:0]   ahb_addr = 'x;
logic [1:0]    ahb_trans = 'x;
logic          ahb_write = 'x;
logic [2:0]    ahb_size = 'x;
logic [31:0]   ahb_wdata = 'x;
wire           ahb_ready;
wire           ahb_readyout;
wire           ahb_resp;
wire  [31:0]   ahb_rdata;

logic          scan_en = 1'b0;
logic          scan_mode = 1'b0;
logic [10:0]   scan_in = 'x;
wire  [10:0]   scan_out;

ssc_top dut (.*);

// the only slave on the bus, so HREADY is its own HREADYOUT
assign ahb_ready = ahb_readyout !== 1'b0;

// clocks, offset so that no edge of one meets an edge of the other
always #(CLK_PERIOD / 2) clk = ~clk;

initial begin
  #(CLK_PERIOD / 5);
  forever #(HCLK_PERIOD / 2) hclk = ~hclk;
end

int unsigned cycle = 0;
always @(posedge clk) cycle <= cycle + 1;

int errors = 0;

function automatic void fail(string message);
  errors++;
  if (errors <= 20) begin
    $display("%0t: error: %s", $time, message);
  end
endfunction

task automatic wait_cycles(int count);
  repeat (count) @(negedge clk);
endtask

// control outputs, which must never be unknown once reset has acted
function automatic bit [31:0] control_unknown();
  control_unknown = {
    $isunknown(st0_ready), $isunknown(st1_ready), $isunknown(ld0_ready), $isunknown(ld1_ready),
    $isunknown(ld0_rvalid), $isunknown(ld1_rvalid), $isunknown(ret_ready), $isunknown(ret_done),
    $isunknown(ret_overflow), $isunknown(ret_smc_fault), $isunknown(ret_fault_page), $isunknown(ret_fault_chunk),
    $isunknown(l2_req_valid), $isunknown(l2_fill_ready), $isunknown(l2_wb_valid), $isunknown(pwr_sleep_ack),
    $isunknown(pwr_sc_on), $isunknown(ahb_readyout), $isunknown(ahb_resp), $isunknown(scan_out),
    12'b0};
endfunction

localparam string CONTROL_NAMES [20] = '{
  "st0_ready", "st1_ready", "ld0_ready", "ld1_ready", "ld0_rvalid", "ld1_rvalid", "ret_ready", "ret_done",
  "ret_overflow", "ret_smc_fault", "ret_fault_page", "ret_fault_chunk", "l2_req_valid", "l2_fill_ready",
  "l2_wb_valid", "pwr_sleep_ack", "pwr_sc_on", "ahb_readyout", "ahb_resp", "scan_out"};

function automatic string unknown_names(bit [31:0] flags);
  string names = "";
  for (int index = 0; index < 20; index++) begin
    if (flags[31 - index]) begin
      names = {names, names == "" ? "" : " ", CONTROL_NAMES[index]};
    end
  end
  return names;
endfunction

// data outputs, which must be known while their valid is high
function automatic string data_unknown();
  string names = "";
  if (ld0_rvalid === 1'b1 && $isunknown({ld0_rdata, ld0_rtag})) names = {names, " ld0_rdata/rtag"};
  if (ld1_rvalid === 1'b1 && $isunknown({ld1_rdata, ld1_rtag})) names = {names, " ld1_rdata/rtag"};
  if (l2_req_valid === 1'b1 && $isunknown({l2_req_addr, l2_req_id})) names = {names, " l2_req_addr/id"};
  if (l2_wb_valid === 1'b1 && $isunknown({l2_wb_addr, l2_wb_data})) names = {names, " l2_wb_addr/data"};
  return names;
endfunction

// L2: a line reads as its own address until it is written back
logic [255:0] l2_lines [logic [34:0]];
int           writebacks = 0;

function automatic logic [255:0] l2_line(logic [34:0] line);
  logic [255:0] data;
  if (l2_lines.exists(line)) begin
    return l2_lines[line];
  end
  for (int word = 0; word < 4; word++) begin
    data[64*word +: 64] = {24'h5a5a00, 5'(word), line};
  end
  return data;
endfunction

typedef struct {
  logic [34:0] line;
  logic [2:0]  id;
  int unsigned due;
} fill_t;

fill_t fills [$];

always @(negedge clk) begin
  if (rst_n !== 1'b1) begin
    fills.delete();
  end else begin
    if (l2_req_valid === 1'b1 && l2_req_ready) begin
      fills.push_back('{l2_req_addr, l2_req_id, cycle + FILL_LATENCY});
    end
    if (l2_wb_valid === 1'b1 && l2_wb_ready) begin
      l2_lines[l2_wb_addr] = l2_wb_data;
      writebacks++;
    end
  end
end

// fill_ready is registered, so its value at this edge holds at the next rising edge
always @(negedge clk) begin
  l2_fill_valid <= 1'b0;
  l2_fill_data <= 'x;
  l2_fill_id <= 'x;
  if (rst_n === 1'b1 && fills.size() && fills[0].due <= cycle && l2_fill_ready === 1'b1) begin
    l2_fill_valid <= 1'b1;
    l2_fill_data <= l2_line(fills[0].line);
    l2_fill_id <= fills[0].id;
    void'(fills.pop_front());
  end
end

// regulator: VDD_SC follows pwr_sc_on after a delay
always @(negedge clk) begin
  static int count = 0;
  if (pwr_sc_on === pwr_sc_good) begin
    count = 0;
  end else if (++count >= REGULATOR_CYCLES) begin
    pwr_sc_good <= pwr_sc_on === 1'b1;
    count = 0;
  end
end

// ports
function automatic logic [39:0] word_address(int tag, int set, int bank, int word);
  return (40'(tag) << 13) | (40'(set) << 7) | (40'(bank) << 5) | (40'(word) << 3);
endfunction

task automatic store(int port, logic [39:0] address, logic [63:0] data);
  int waited = 0;
  if (port == 0) begin
    {st0_valid, st0_addr, st0_data, st0_mask, st0_page, st0_page_valid} = {1'b1, address, data, 8'hff, 8'h00, 1'b0};
    while (st0_ready !== 1'b1 && waited++ < 1000) @(negedge clk);
    @(negedge clk);
    {st0_valid, st0_addr, st0_data, st0_mask, st0_page, st0_page_valid} = {1'b0, {121{1'bx}}};
  end else begin
    {st1_valid, st1_addr, st1_data, st1_mask, st1_page, st1_page_valid} = {1'b1, address, data, 8'hff, 8'h00, 1'b0};
    while (st1_ready !== 1'b1 && waited++ < 1000) @(negedge clk);
    @(negedge clk);
    {st1_valid, st1_addr, st1_data, st1_mask, st1_page, st1_page_valid} = {1'b0, {121{1'bx}}};
  end
  if (waited >= 1000) fail($sformatf("store port %0d never ready", port));
endtask

task automatic load(int port, logic [39:0] address, logic [4:0] tag, logic [63:0] expected);
  int waited = 0;
  logic [63:0] data;
  logic [4:0] returned;
  if (port == 0) begin
    {ld0_valid, ld0_addr, ld0_tag} = {1'b1, address, tag};
    while (ld0_ready !== 1'b1 && waited++ < 1000) @(negedge clk);
    @(negedge clk);
    {ld0_valid, ld0_addr, ld0_tag} = {1'b0, 45'bx};
    while (ld0_rvalid !== 1'b1 && waited++ < 1000) @(negedge clk);
    {data, returned} = {ld0_rdata, ld0_rtag};
  end else begin
    {ld1_valid, ld1_addr, ld1_tag} = {1'b1, address, tag};
    while (ld1_ready !== 1'b1 && waited++ < 1000) @(negedge clk);
    @(negedge clk);
    {ld1_valid, ld1_addr, ld1_tag} = {1'b0, 45'bx};
    while (ld1_rvalid !== 1'b1 && waited++ < 1000) @(negedge clk);
    {data, returned} = {ld1_rdata, ld1_rtag};
  end
  @(negedge clk);
  if (waited >= 1000) begin
    fail($sformatf("load port %0d at %h never returned", port, address));
  end else if (data !== expected || returned !== tag) begin
    fail($sformatf("load port %0d at %h returned %h tag %0d, expected %h tag %0d", port, address, data, returned, expected, tag));
  end
endtask

task automatic end_region(bit rollback);
  int waited = 0;
  while (ret_ready !== 1'b1 && waited++ < 1000) @(negedge clk);
  {ret_commit, ret_rollback} = {~rollback, rollback};
  @(negedge clk);
  {ret_commit, ret_rollback} = 2'b00;
  while (ret_done !== 1'b1 && waited++ < 1000) @(negedge clk);
  if (waited >= 1000) fail("commit or rollback never completed");
  @(negedge clk);
endtask

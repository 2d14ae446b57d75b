  // The slave keeps ahb_readyout high and ahb_resp low through hrst_n, at both edges of hclk. A run that
  // lists hclk_ready watches from time 0, so that power-up is checked too.
  bit hreset_watch = 1'b0;
  int hreset_edges = 0;

  localparam bit [7:0] HCLK_PAGE = 8'h2c;

  function automatic bit test_listed(string tests, string name);
    int start;
    start = 0;
    for (int position = 0; position <= tests.len(); position++)
      if (position == tests.len() || tests[position] == ",") begin
        if (tests.substr(start, position - 1) == name)
          return 1'b1;
        start = position + 1;
      end
    return 1'b0;
  endfunction

  initial begin
    string tests;
    if ($value$plusargs("test=%s", tests) && case_wanted("power_up"))
      hreset_watch = test_listed(tests, "hclk_ready");
  end

  always @(posedge hclk or negedge hclk) begin
    string edge_name;
    if (hreset_watch && hrst_n === 1'b0) begin
      edge_name = "falling";
      if (hclk)
        edge_name = "rising";
      if (ahb_readyout !== 1'b1)
        fail($sformatf("ahb_readyout is %b at a %s edge of hclk with hrst_n low", ahb_readyout, edge_name));
      if (ahb_resp !== 1'b0)
        fail($sformatf("ahb_resp is %b at a %s edge of hclk with hrst_n low", ahb_resp, edge_name));
      hreset_edges++;
    end
  end

  // hrst_n alone, asserted a quarter cycle after a rising edge of hclk
  task automatic hclk_reset_assert();
    @(posedge hclk);
    #(hclk_period_ns / 4.0);
    hrst_n = 1'b0;
    hchecking = 1'b0;
  endtask

  // returns at the falling edge before the third rising edge after hrst_n rises, where the first
  // transfer may start
  task automatic hclk_reset_release(int cycles = 12);
    repeat (cycles) @(posedge hclk);
    #(hclk_period_ns / 4.0);
    hrst_n = 1'b1;
    repeat (2) @(posedge hclk);
    @(negedge hclk);
  endtask

  // reads of one register in consecutive address phases, the first taken at the coming rising edge
  task automatic ahb_read_back_to_back(bit [11:0] addr, int count, output bit [31:0] values [$]);
    values.delete();
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b0;
    ahb_addr = addr;
    ahb_size = 3'd2;
    for (int index = 0; index < count; index++) begin
      @(negedge hclk);
      if (index == count - 1)
        ahb_idle();
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
        fail($sformatf("read %0d of %h in a row has ahb_readyout %b ahb_resp %b", index + 1, addr, ahb_readyout, ahb_resp));
      values.push_back(ahb_rdata);
    end
    @(negedge hclk);
  endtask

  // CTRL or STATUS read back to back from the first transfer after hrst_n alone must show the clk side
  task automatic expect_after_hclk_reset(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] values [$];
    string     shown;

    ahb_read_back_to_back(addr, 4, values);
    hchecking = 1'b1;
    shown = "";
    foreach (values[index])
      shown = {shown, $sformatf(" %h", values[index])};
    foreach (values[index])
      if (values[index] !== expected)
        fail($sformatf("%s reads %h at read %0d of 4 back to back from the third hclk edge after hrst_n (reads%s), expected %h",
                       what, values[index], index + 1, shown, expected));
  endtask

  function automatic bit [39:0] protected_word(int set);
    return word_addr(TAG_C, set, 2, 1);
  endfunction

  // the entry of HCLK_PAGE protects the chunk of protected_word(40) alone
  task automatic protect_hclk_page();
    bit [39:0] addr;
    addr = protected_word(40);
    table_write(HCLK_PAGE, 64'd1 << addr[11:6]);
    set_prot_en(1'b1);
  endtask

  task automatic await_report(bit overflow, int limit = 500);
    int waited;
    waited = 0;
    while ((overflow ? ret_overflow : ret_smc_fault) !== 1'b1) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("%s never rises", overflow ? "ret_overflow" : "ret_smc_fault"));
        return;
      end
    end
  endtask

  task automatic hclk_reset_ctrl();
    longint faults_before;

    ahb_expect_register(REG_CTRL, 32'd1);
    hclk_reset_assert();
    hclk_reset_release();
    expect_after_hclk_reset(REG_CTRL, 32'd1, "CTRL");

    // PROT_EN still acts
    faults_before = fault_verdicts;
    push_store(0, protected_word(40), random_u64(), 8'hff, HCLK_PAGE, 1'b1);
    await_report(1'b0);
    end_region(1'b0);
    require(fault_verdicts == faults_before + 1, "a store to a protected chunk after hrst_n alone");
  endtask

  // STATUS with one bit set, read before hrst_n and back to back after it
  task automatic hclk_reset_status(int bit_index, string name);
    bit [31:0] earlier;

    poll_status(bit_index, 1'b1);
    ahb_read_register(REG_STATUS, earlier);
    hclk_reset_assert();
    hclk_reset_release();
    expect_after_hclk_reset(REG_STATUS, earlier, $sformatf("STATUS with %s set", name));
  endtask

  task automatic run_hclk_registers();
    protect_hclk_page();

    if (case_wanted("ctrl"))
      hclk_reset_ctrl();

    // a third line in a set whose two ways hold speculative lines
    if (case_wanted("overflow")) begin
      push_store(0, word_addr(TAG_A, 33, 1, 0), random_u64());
      push_store(0, word_addr(TAG_B, 33, 1, 1), random_u64());
      push_store(0, word_addr(TAG_C, 33, 1, 2), random_u64());
      await_report(1'b1);
      hclk_reset_status(2, "OVERFLOW");
      end_region(1'b0);
    end

    if (case_wanted("smc_fault")) begin
      push_store(1, protected_word(40), random_u64(), 8'hff, HCLK_PAGE, 1'b1);
      await_report(1'b0);
      hclk_reset_status(3, "SMC_FAULT");
      end_region(1'b0);
    end

    if (case_wanted("asleep")) begin
      pwr_sleep_req = 1'b1;
      wait_asleep();
      hclk_reset_status(1, "ASLEEP");
      pwr_sleep_req = 1'b0;
      wait_awake();
    end

    // rst_n held through hrst_n, which makes both resets together and clears PROT_EN
    if (case_wanted("clk_reset")) begin
      clk_reset_assert();
      hclk_reset_status(0, "CLK_RESET");
      clk_reset_release();
      wait_ports_ready();
      model.prot_en = 1'b0;
      ahb_expect_register(REG_CTRL, 32'd0);
    end
  endtask

  // hrst_n in the wait of a CTRL or TBL_CMD write; the command writes what the table and PROT_EN hold, so
  // that it may be carried out or not
  task automatic hclk_reset_in_command(int round);
    bit        ctrl;
    bit [11:0] addr;
    bit [31:0] data;
    bit [31:0] unused;
    int        status;
    bit [63:0] mask;

    ctrl = round % 2 == 0;
    addr = ctrl ? REG_CTRL : REG_TBL_CMD;
    data = ctrl ? {31'd0, model.prot_en} : (round % 4 == 1 ? 32'd1 : 32'd2);
    if (!ctrl) begin
      mask = model.protection[HCLK_PAGE];
      ahb_write_register(REG_TBL_INDEX, {24'd0, HCLK_PAGE});
      ahb_write_register(REG_TBL_WDATA_LO, mask[31:0]);
      ahb_write_register(REG_TBL_WDATA_HI, mask[63:32]);
    end
    fork
      ahb_transfer(1'b1, addr, 3'd2, data, unused, status);
      begin
        wait (ahb_sel === 1'b1 && ahb_write === 1'b1 && ahb_addr == addr);
        @(posedge hclk);
        repeat (round % 3) @(posedge hclk);
        #(hclk_period_ns * (0.1 + 0.27 * (round % 4)));
        require(ahb_readyout === 1'b0, "hrst_n in the wait of a CTRL or TBL_CMD write");
        hrst_n = 1'b0;
        hchecking = 1'b0;
      end
    join
    hclk_reset_release();
    ahb_expect_register(REG_TBL_INDEX, 32'd0);
    hchecking = 1'b1;
  endtask

  // hrst_n in the first or second cycle of an ERROR response
  task automatic hclk_reset_in_error(int round);
    bit        second;
    bit        write;
    bit [11:0] addr;
    bit [31:0] unused;
    int        status;

    second = round % 2 == 1;
    write = round % 4 >= 2;
    addr = write ? REG_STATUS : REG_TBL_CMD;
    fork
      ahb_transfer(write, addr, 3'd2, 32'd0, unused, status);
      begin
        wait (ahb_sel === 1'b1 && ahb_write === write && ahb_addr == addr);
        @(posedge hclk);
        if (second)
          @(posedge hclk);
        #(hclk_period_ns * (0.1 + 0.27 * (round / 2 % 4)));
        require(ahb_resp === 1'b1 && ahb_readyout === second, "hrst_n in an ERROR response");
        hrst_n = 1'b0;
        hchecking = 1'b0;
      end
    join
    hclk_reset_release();
    ahb_expect_register(REG_TBL_INDEX, 32'd0);
    hchecking = 1'b1;
  endtask

  task automatic run_hclk_ready();
    int edges;
    int resets;

    hreset_watch = 1'b1;
    edges = hreset_edges;
    resets = 0;
    protect_hclk_page();
    if (case_wanted("command"))
      for (int round = 0; round < 8; round++) begin
        hclk_reset_in_command(round);
        resets++;
      end
    if (case_wanted("error"))
      for (int round = 0; round < 8; round++) begin
        hclk_reset_in_error(round);
        resets++;
      end
    require(hreset_edges - edges >= resets * 24, "both edges of hclk checked through each hrst_n");
    ahb_expect_register(REG_CTRL, {31'd0, model.prot_en});
  endtask

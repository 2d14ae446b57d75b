  // VDD_SC as the regulator reports it: pwr_sc_good high at a clk edge after pwr_sc_on rose, and not low
  // since. Until then the ports, the outputs behind the clamps and pwr_sleep_ack must stay as in sleep.
  localparam int RAIL_RETURN_CYCLES = 20;

  bit     rail_ready = 1'b0;
  bit     rail_lost = 1'b0;
  bit     rail_asleep = 1'b0;
  int     rail_wakes = 0;

  // +case=NAME runs one case of a run
  function automatic bit case_wanted(string name);
    string choice;
    return !$value$plusargs("case=%s", choice) || choice == name;
  endfunction

  always @(negedge pwr_sc_good)
    rail_lost = 1'b1;

  always @(posedge clk) begin
    bit   on;
    bit   good;
    bit   lost;
    logic ack;
    logic [4:0] ready;
    logic [6:0] clamped;

    on = pwr_sc_on === 1'b1;
    good = pwr_sc_good === 1'b1;
    lost = rail_lost;
    rail_lost = 1'b0;
    ack = pwr_sleep_ack;
    ready = {st_ready, ld_ready, ret_ready};
    clamped = {ld_rvalid, ret_done, ret_overflow, ret_smc_fault, l2_req_valid, l2_wb_valid};
    #(clk_period_ns / 40.0);
    if (checking) begin
      rail_ready = on && good && !lost;
      if (!rail_ready) begin
        if ((|ready) === 1'b1)
          fail($sformatf("st_ready %b ld_ready %b ret_ready %b before pwr_sc_good was seen high after pwr_sc_on rose (pwr_sc_on %b pwr_sc_good %b)",
                         ready[4:3], ready[2:1], ready[0], on, good));
        if ((|clamped) === 1'b1)
          fail($sformatf("an output behind the clamps is high before pwr_sc_good was seen high after pwr_sc_on rose: ld_rvalid %b ret %b%b%b l2 %b%b",
                         clamped[6:5], clamped[4], clamped[3], clamped[2], clamped[1], clamped[0]));
        if (rail_asleep && !clk_reset_active && ack !== 1'b1)
          fail($sformatf("pwr_sleep_ack is %b before pwr_sc_good was seen high after pwr_sc_on rose (pwr_sc_on %b pwr_sc_good %b)",
                         ack, on, good));
      end
      if (clk_reset_active)
        rail_asleep = 1'b0;
      else if (ack === 1'b1)
        rail_asleep = 1'b1;
      else if (rail_asleep && rail_ready) begin
        rail_asleep = 1'b0;
        rail_wakes++;
      end
    end
  end

  // scripted regulator
  function automatic void rail_off();
    require(pwr_sc_on === 1'b0, "VDD_SC switched off only while pwr_sc_on is low");
    pwr_sc_good = 1'b0;
    if (trace)
      $display("%0d regulator: VDD_SC off at %0.3f ns", cycle, $realtime);
  endfunction

  // Allowed while pwr_sc_on is high, up to two cycles after the edge that raised it. The regulator may see
  // the rise a cycle late, and its pwr_sc_good may take a further cycle to reach the synchronizer.
  function automatic void rail_off_unseen(realtime rise);
    require(pwr_sc_on === 1'b1 && $realtime < rise + 2.0 * clk_period_ns,
            "VDD_SC switched off before the regulator can have seen pwr_sc_on rise");
    pwr_sc_good = 1'b0;
    if (trace)
      $display("%0d regulator: VDD_SC off at %0.3f ns, %0.2f cycles after pwr_sc_on rose", cycle, $realtime,
               ($realtime - rise) / clk_period_ns);
  endfunction

  // Called while pwr_sc_on is low. The rail comes back a quarter cycle off the clk edge, so that neither
  // simulator orders it against the synchronizer's sample.
  task automatic rail_on_after_rise(int cycles = RAIL_RETURN_CYCLES);
    int waited;
    waited = 0;
    while (pwr_sc_on !== 1'b1) begin
      tick();
      if (++waited > 6000) begin
        fail("pwr_sc_on does not rise for the wake");
        return;
      end
    end
    #((real'(cycles) - 0.25) * clk_period_ns);
    pwr_sc_good = 1'b1;
    if (trace)
      $display("%0d regulator: pwr_sc_good high at %0.3f ns, %0d cycles after pwr_sc_on rose", cycle, $realtime, cycles);
  endtask

  task automatic wait_asleep(int limit = 6000);
    int waited;
    waited = 0;
    while (pwr_sleep_ack !== 1'b1) begin
      tick();
      if (++waited > limit) begin
        fail("pwr_sleep_ack never rises");
        return;
      end
    end
  endtask

  task automatic wait_awake(int limit = 3000);
    int waited;
    waited = 0;
    while (pwr_sleep_ack !== 1'b0 || st_ready !== 2'b11 || ld_ready !== 2'b11) begin
      tick();
      if (++waited > limit) begin
        fail("the block does not wake");
        return;
      end
    end
  endtask

  task automatic wait_flush_writeback(int limit = 6000);
    int waited;
    waited = 0;
    while (l2_wb_valid !== 1'b1) begin
      tick();
      if (++waited > limit) begin
        fail("no writeback in the sleep flush");
        return;
      end
    end
  endtask

  // one committed word in every bank, so that each sleep writes back and each wake has data to read
  task automatic commit_words(int round, output addr_queue_t words);
    words.delete();
    for (int bank = 0; bank < 4; bank++)
      words.push_back(word_addr(TAG_D - TAG_BITS'(round), 16 + round % 32, bank, (bank + round) % 4));
    foreach (words[index])
      push_store(index % 2, words[index], random_u64());
    drain();
    end_region(1'b0);
  endtask

  // rail kept up through the sleep, then switched off a quarter cycle after the edge that samples the
  // fall of pwr_sleep_req
  task automatic wake_rail_off_after_request();
    addr_queue_t words;

    commit_words(0, words);
    regulator_scripted = 1'b1;
    pwr_sleep_req = 1'b1;
    wait_asleep();
    tick(20);
    require(pwr_sc_on === 1'b0 && pwr_sc_good === 1'b1, "asleep with the rail kept up");
    pwr_sleep_req = 1'b0;
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rail_off();
    rail_on_after_rise();
    wait_awake();
    regulator_scripted = 1'b0;
    check_words(words);
  endtask

  // pwr_sleep_req falls during the flush, and the rail goes off half a cycle after pwr_sleep_ack rises
  task automatic wake_rail_off_after_ack();
    addr_queue_t words;
    int          waited;

    commit_words(1, words);
    regulator_scripted = 1'b1;
    pwr_sleep_req = 1'b1;
    wait_flush_writeback();
    pwr_sleep_req = 1'b0;
    waited = 0;
    while (pwr_sc_on !== 1'b0) begin
      tick();
      if (++waited > 6000) begin
        fail("pwr_sc_on does not fall after a wake request during the flush");
        return;
      end
    end
    wait_asleep(2);
    rail_off();
    rail_on_after_rise();
    wait_awake();
    regulator_scripted = 1'b0;
    check_words(words);
  endtask

  // Rail off from two cycles before to one cycle after the fall of pwr_sleep_req, in quarter cycles. Each
  // point is moved 1 % of a cycle later, so that none lands on a clk edge.
  task automatic wake_rail_sweep();
    addr_queue_t words;

    for (int quarter = -8; quarter <= 4; quarter++) begin
      commit_words(10 + quarter, words);
      regulator_scripted = 1'b1;
      pwr_sleep_req = 1'b1;
      wait_asleep();
      tick(10);
      fork
        begin
          tick(2);
          pwr_sleep_req = 1'b0;
        end
        begin
          #(real'(8 + quarter) * clk_period_ns / 4.0 + clk_period_ns / 100.0);
          rail_off();
        end
      join
      rail_on_after_rise();
      wait_awake();
      regulator_scripted = 1'b0;
      check_words(words);
    end
  endtask

  // Rail kept up through the sleep and switched off between the first and second edges after pwr_sc_on
  // rises, so that only the sample at the first edge sees it high. It comes back 20 cycles later.
  task automatic wake_rail_late_drop();
    real         offsets [5] = '{1.05, 1.25, 1.5, 1.75, 1.95};
    addr_queue_t words;
    realtime     rise;
    int          waited;

    foreach (offsets[point]) begin
      commit_words(30 + point, words);
      regulator_scripted = 1'b1;
      pwr_sleep_req = 1'b1;
      wait_asleep();
      tick(10);
      require(pwr_sc_on === 1'b0 && pwr_sc_good === 1'b1, "asleep with the rail kept up");
      pwr_sleep_req = 1'b0;

      // pwr_sc_on rose at the clk edge half a cycle before
      waited = 0;
      while (pwr_sc_on !== 1'b1) begin
        tick();
        if (++waited > 100) begin
          fail("pwr_sc_on does not rise for the wake");
          return;
        end
      end
      rise = $realtime - clk_period_ns / 2.0;

      #((offsets[point] - 0.5) * clk_period_ns);
      rail_off_unseen(rise);
      #(real'(RAIL_RETURN_CYCLES) * clk_period_ns);
      pwr_sc_good = 1'b1;
      wait_awake();
      regulator_scripted = 1'b0;
      check_words(words);
    end
  endtask

  // a regulator that never switches the rail off
  task automatic wake_rail_kept_up();
    addr_queue_t words;

    regulator_scripted = 1'b1;
    commit_words(20, words);
    pwr_sleep_req = 1'b1;
    wait_asleep();
    tick(2);
    pwr_sleep_req = 1'b0;
    wait_awake();
    check_words(words);

    // wake requested during the flush
    commit_words(21, words);
    pwr_sleep_req = 1'b1;
    wait_flush_writeback();
    pwr_sleep_req = 1'b0;
    wait_asleep();
    wait_awake();
    check_words(words);
    require(pwr_sc_good === 1'b1, "the rail kept up through both sleeps");
    regulator_scripted = 1'b0;
  endtask

  // rst_n for its minimum of four cycles while asleep, the rail off before pwr_sc_on rises
  task automatic wake_by_clk_reset(bit rail_up);
    addr_queue_t words;

    commit_words(rail_up ? 23 : 22, words);
    regulator_scripted = 1'b1;
    pwr_sleep_req = 1'b1;
    wait_asleep();
    tick(3);
    if (!rail_up)
      rail_off();
    tick(10);
    clk_reset_assert();
    pwr_sleep_req = 1'b0;
    if (rail_up) begin
      #(clk_period_ns / 4.0);
      rail_off();
    end
    fork
      begin
        tick(4);
        clk_reset_release();
      end
      rail_on_after_rise();
    join
    wait_awake();
    regulator_scripted = 1'b0;
    check_words(words);
  endtask

  task automatic run_wake_rail();
    int expected;

    expected = rail_wakes;
    if (case_wanted("asleep")) begin
      wake_rail_off_after_request();
      expected += 1;
    end
    if (case_wanted("flush")) begin
      wake_rail_off_after_ack();
      expected += 1;
    end
    if (case_wanted("sweep")) begin
      wake_rail_sweep();
      expected += 13;
    end
    if (case_wanted("late_rail")) begin
      wake_rail_late_drop();
      expected += 5;
    end
    if (case_wanted("rail_up")) begin
      wake_rail_kept_up();
      expected += 2;
    end
    if (case_wanted("reset")) begin
      wake_by_clk_reset(1'b0);
      wake_by_clk_reset(1'b1);
    end
    require(rail_wakes == expected, $sformatf("%0d wakes from sleep with the rail checked", expected));
  endtask

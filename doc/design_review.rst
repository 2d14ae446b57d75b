Kirkenes-SSC design review
==========================

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it (rows R1 to R11). A second review of the revised plan added rows S1 to S4, and the protocol models added rows M1 to M4. The change to two fill lines a bank, made after the first sign-off because the requirements' two-line fill buffer was unmet, was reviewed before its RTL by a reviewer who had no part in it, working the cases of the specification's Misses section (rows F1 to F10). The change of the bank's ``req_ready`` rule for release 1.1 was reviewed by a reviewer who had no part in it, working a full input queue through stalls, misses, region commands, overflow, flush, reset and two saturated banks in the specification and the RTL (rows Q1 to Q11). For release 1.2 the pair model and the return-path run found three faults in the documents, not in the RTL (rows P1 to P3). For release 2.0 the Design review of the architecture plan, section Review of the speed-grade plan, gives five faults in the plan of the 900 MHz grade (the specification, Speed grade), against the budgets and limits and at mode changes. They are rows G1 to G5 here, S1 to S5 there. After release 2.0 three faults were found in the top's RTL and one crossing record that was checked under a weaker scheme than its structure allows (rows T1 to T4). Every row names the bench run, model run or check that covers it. Bench runs are given as ``+test=NAME`` of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - A store accepted in cycle 0 overflows in B2 (or faults in cycle 2), but a commit accepted in cycle 1 has already taken effect, so the region commits without the store and can no longer be rolled back.
     - ``ret_ready`` waits for the verdict of every older store. Overflow and fault reports stay set until the region ends, and a commit of a region that dropped a store is carried out as a rollback.
     - ``+test=directed`` (last store overflows, last store faults, commit one cycle later), ``make model``
   * - R2
     - high
     - Round-robin arbitration in a bank grants a younger request from another port ahead of an older store to the same word, so a load misses the store, two stores land out of order, or a commit overtakes its last store.
     - Age-ordered grant for each bank. Requests accepted at one edge are ordered commit or rollback, ``st0``, ``st1``, ``ld0``, ``ld1``, and a commit waits until every older store is granted.
     - ``+test=random``
   * - R3
     - high
     - A store writes its macro at the edge ending B2, the edge at which the next access reads, so first stores and loads to words with mixed select bits stall. That gives about 3.2 accesses a cycle, a load hit of 8 cycles and a commit of 5.
     - Two-entry write buffer in each bank, drained at the first edge at which its macro is not read, with loads and merges served from it.
     - ``+test=workload``, ``make model``
   * - R4
     - high
     - A dirty victim waits in the writeback buffer while the L2 holds ``wb_ready`` low, a miss to the same line is sent, and the L2 returns its old copy, so committed stores are lost.
     - A writeback stays in the bank until the L2 accepts it, and a miss to a line held there waits. The L2 must order an accepted writeback ahead of a later request for the line (integration notes, L2 link).
     - ``+test=miss``, ``+test=random``, ``make model``
   * - R5
     - high
     - ``rst_n`` alone with a fill in flight clears the id allocator, the first miss after reset reuses the id, and the old fill is installed under the new tag.
     - ``rst_n`` also resets the L2's end of the link (integration notes, L2 link), and the block drops every ``valid`` of the link during reset.
     - ``+test=reset_clk``, ``make model``
   * - R6
     - high
     - Shifting a pattern through a top chain toggles the sequencer's ``iso_n`` and ``sc_on`` flops, so bank chains are clamped to 0 and ``VDD_SC`` can be switched off during the shift.
     - While ``scan_mode`` is high the clamps are held open, ``pwr_sc_on`` is held high and the bank clock gates are enabled through their test enable.
     - scan shift simulation of every chain (``make check-scan``)
   * - R7
     - medium
     - A load miss to a set with two speculative lines raises overflow and never returns, so its tag is never freed.
     - Such a load is answered from the fill buffer without allocating and raises nothing. Overflow is for stores only.
     - ``+test=directed``, ``make model``
   * - R8
     - medium
     - An AHB table access while ``rst_n`` is held stalls the bus for the whole reset, and ``hrst_n`` in the middle of a table write can leave a partial command that writes mask 0 to page 0.
     - Table commands end with ERROR while the ``clk`` side is in reset, and a command crosses into ``clk`` whole or not at all when ``hrst_n`` is asserted alone.
     - ``+test=reset_clk``, ``+test=reset_hclk``
   * - R9
     - low
     - ``SETS`` between 32 and 64 must index the macros with whole address bits, so only 32 and 64 work.
     - The plan allows 32 or 64 only.
     - first synthesis at 64 sets
   * - R10
     - high
     - Four banks of 136 um and three 10 um channels need 574 um, but the row was given x 52 to 624, so bank 3 ran 2 um past the die, and a narrower bank would exceed 53%.
     - The die is derived from the bank outline (now 586 x 125 um with banks of 125.28 um at x 52 to 583.12).
     - floorplan check
   * - R11
     - medium
     - About 500 load-store and retire pins on M7 fill a corridor over one bank and leave it no M7 ``VDD_SC`` straps, which the bank's own IR check cannot see.
     - A 121.4 um corridor centred on the channel between banks 1 and 2, pins at three tracks and clear of every M7 strap on their column, a ``VDD_SC`` and ``VSS`` strap pair about every 10 um over the banks.
     - top-level IR, with banks 1 and 2 reported beside banks 0 and 3
   * - S1
     - high
     - A sleep request in an open region closes the ports at once. The retire unit cannot issue the region's remaining stores, the region never ends, and the sequencer waits for the speculative words forever.
     - The ports stay open until the open region ends.
     - ``+test=sleep``, ``make model``
   * - S2
     - high
     - A writeback reads a victim's committed word from its macro while the newer value still sits in the write buffer, so the L2 receives the old word.
     - The bank waits for an empty write buffer before a victim or flush read. The pipeline model shows the case cannot arise at the planned timing even without the wait, which is kept.
     - ``+test=writeback_hazard``, ``make model``
   * - S3
     - medium
     - A store to an untranslated page has no valid page index, and the protection check reads whatever entry the index names.
     - ``stN_page_valid`` marks a translated page, and no fault is raised while it is low.
     - ``+test=protect``
   * - S4
     - high
     - A store accepted in the same cycle as a commit or rollback belongs to no defined region and can be committed or rolled back with the region that ends.
     - A commit or rollback is ordered ahead of a store accepted at the same edge, so the store opens the next region.
     - ``+test=random``, ``make model``
   * - M1
     - high
     - ``sleep_commit_store``: under a sleep request, a store accepted with the commit that ends the open region opens a region that needs a second store. The ports close after the commit edge, so that store is never accepted and the sleep hangs.
     - The ports close only after an edge at which no region is left open (interface specification, Sleep and wake), and the power sequencer keeps them open when a store is accepted with the region end.
     - ``+test=model_findings``, ``make model``
   * - M2
     - high
     - ``rollback_during_replay``: a load of a speculative word held for replay behind a miss in its bank reads after a rollback accepted during the miss, and returns the committed value although it was accepted before the rollback.
     - A commit or rollback waits in the bank until no older request is in B1 or waits for replay.
     - ``+test=model_findings``, ``make model``
   * - M3
     - low
     - ``rollback_behind_stall``: a load stalled in B1 by a full write buffer reads after a rollback that reached the bank in the stall cycle. The top cannot send a rollback this soon after the last store, so the case exists at the bank boundary only.
     - Covered by the rule of M2.
     - ``make model``
   * - M4
     - medium
     - ``replay_meets_victim_read``: a first fill that returns before the second request is raised is installed first, and the replayed first request reads in B1 in the same cycle as the second miss's victim read, which takes the same data macro.
     - A victim read or install pauses in the cycle in which a replayed request reads in B1 (specification, Misses).
     - ``make model``, ``+test=miss`` (first fill installed while the second miss's dirty victim waits for the staged line)
   * - F1
     - high
     - Two misses evict dirty lines while the L2 holds ``wb_ready`` low, so the output line and the staged line are both full. A third miss with a dirty victim, as first written, raised its request and read its victim into the full staged line, overwriting a committed line before it reached the L2.
     - A miss, first or second, raises its request only when, with a dirty victim, the staged line is free (specification, Misses).
     - ``+test=miss`` (three dirty victims behind a held ``wb_ready``), ``make model``
   * - F2
     - medium
     - A second miss whose own line waits in the writeback buffer, or whose dirty victim finds no room, waits for the L2's ``wb_ready``. As first written the first fill's install waited behind it, so the first miss's latency had no bound and depended on an unrelated writeback.
     - A fill that has arrived is installed ahead of a second miss that still waits to raise its request. The first install is delayed by at most the probe and one victim read.
     - ``+test=miss`` (second miss to a line in the writeback buffer), ``make model``
   * - F3
     - high
     - As first written the first miss's request was replayed only after both fills, so a load whose fill returned after 20 cycles waited for a second fill that returned after 300.
     - The first request is replayed as soon as F0 is installed. The second stays at the head of the queue until F1 is installed, and F1's install waits for the write buffer that the replayed store may leave.
     - ``+test=miss`` (fast F0, slow F1), ``make model``
   * - F4
     - medium
     - The pipeline model had no input queue, no second fill line, fills only in the cycle after the request and one writeback line, so the probe and the fill order were not model-checked.
     - The pipeline model holds the queue head, both fill lines with fills in either order, and both writeback lines (specification, Pipeline model).
     - ``make model``, ``make model-faults``
   * - F5
     - low
     - The conditions of a second miss had no sampling cycle, a command arriving between the compare and the request was not covered, ``sent`` was undefined (the bank has one miss port), and an empty queue at the probe was not covered.
     - The conditions are sampled in the compare cycle and a second miss is never cancelled. The probe is made once. F1's request is raised once the first request has been transferred.
     - ``+test=miss`` (commit after the compare, ``l2_req_ready`` held low), ``make model``
   * - F6
     - low
     - A rollback behind two misses and a load of a speculative word must take effect after that load has read, which the rule 'no older request in B1 or waiting for replay' did not state for a request waiting in the queue.
     - A commit or rollback waits until every request ordered before it has left B2 (specification, Bank pipeline rules and Misses).
     - ``+test=miss`` (rollback behind a second miss and a load of a speculative word), ``+test=model_findings``
   * - F7
     - low
     - The paragraph on a load to a set with both lines speculative conflicted with installs in arrival order when F1 returns first, and claimed that a later request to that line hits.
     - F0 answers the load when it arrives, F1 is installed once it has arrived, and a later request to the answered line misses again.
     - ``+test=miss`` (load to a fully speculative set, second miss behind it, F1 first)
   * - F8
     - low
     - The specification's list of units, the integration notes, the open items and the README still described one fill line a bank and one id a bank, so the L2 would be sized for four ids, not eight.
     - Updated with the change. The L2 arbiter tracks eight ids and holds a bank's misses while its writeback is in the top.
     - the documents of the change
   * - F9
     - low
     - The write-buffer rule lost 'or writes a fill', the interface's latency sentence left out two conditions of a second miss, and ``rst_n`` was said to reset the L2, which is the L2's own duty.
     - Each victim read and install waits for an empty write buffer. The interface sentence names every condition. The L2 is reset by the same ``rst_n`` (interface specification, L2 link rules).
     - the documents of the change
   * - F10
     - low
     - The change alters ports of both levels after the RTL freeze and the first sign-off.
     - Its RTL commit names the reason (the requirements' two-line fill buffer, rows F1 to F9), and the RTL is frozen again at its commit (specification, RTL freeze).
     - the commit history
   * - Q1
     - none
     - Every port saturates one bank with stores that read and write the speculative copy of one line and loads of both lines, so write-buffer stalls recur. After each stall the held requests rise by one and ``req_ready`` falls for an edge while the requests on their way refill the queue.
     - None needed. When ``req_ready`` is low the held and counted requests are at least five, and B1 takes at most one at each of the next three edges, so at least two are held when a new ``req_ready`` can bring a request. From its first access to its last the bank took one at each of 617 edges but the 24 stalls, lost no request and kept arrival order. The release 1.0 rule left the bank idle at 15 edges of the same traffic.
     - ``+test=saturation`` (``four_ports_stalls``), which must hold every load return to one access a cycle and the stalls, so that the release 1.0 rule fails
   * - Q2
     - none
     - Two stalls two edges apart, for example at edges 203 and 205 with two requests held before the first. ``req_ready`` is set low at edges 203 and 205 only, so no request arrives at edges 206 and 208, while B1 takes at edge 204 and at every edge from 206. The held requests are 3, 3, 4, 3 and 3 before edges 204 to 208 and two again before edge 209.
     - None needed. The two requests that the low values keep out make room for the backlog, which B1 drains at one a cycle. In the same traffic the release 1.0 rule set ``req_ready`` low at edges 140 to 143 after a single stall with two requests held, and the bank took nothing at edges 146 and 147. Over the run the new rule gave 385 accesses and 34 stalls in 419 edges, the release 1.0 rule 357 accesses, 33 stalls and 28 idle edges in 418.
     - ``+test=saturation`` (``back_to_back_stalls``), which must contain a second stall within two edges of the first
   * - Q3
     - none
     - A load miss whose fill the L2 holds for 60 cycles while every port feeds the bank, and the same with a second miss at the head of the queue. From the third edge after the one at which B2 finds the miss the bank holds five requests, the fifth kept in the clock-gated boundary register, and the probe reads the head from the queue.
     - None needed. No request arrives while the boundary register holds, because five held and counted requests keep ``req_ready`` low. After the replay edge B1 takes at every edge. Counted from before the missed load was accepted, the ports accepted 16 requests while the fill was held, and 15 with a bound of four places, so the number is visible at the pins. Counted from the missed load on, as the directed run counts, the figure is 13 (12 with four places).
     - ``+test=saturation`` (``miss_while_full``), which holds a fill for 40 cycles while every port offers the bank a request and requires the ports to accept exactly 13 requests after the miss (five places in the bank and two in each port queue). A bound of four places gives 12 and fails, and a bound of six loses requests and fails
   * - Q4
     - none
     - A commit while a held miss keeps the queue full of loads, sent at every offset from 0 to 15 cycles after the miss. The top sends it only after every older request has left its queues, so it reaches the bank one edge after the last of them, and once it arrived beside a request kept in the boundary register, with five requests ahead of it.
     - None needed. The queue counts a kept request as older than a command that arrives beside it, and the command took effect after all five. A commit costs a saturated bank no edge of its own. In a stream with 46 commits and rollbacks B1 took a request at every edge but the stalls.
     - ``+test=saturation`` (``commit_while_full``), with the commit sent 0 to 15 cycles after a held miss, so that at one offset it reaches the bank beside a kept request, and every load's data and order checked at each offset
   * - Q5
     - none
     - As Q4 with a rollback, which also arrived once beside a kept request, and every load in the queue and behind it reads a speculative word of the region.
     - None needed. The rollback took effect after the five loads ahead of it, which returned the stored bytes, and every load accepted after it returned the committed value.
     - ``+test=saturation`` (``rollback_while_full``)
   * - Q6
     - low
     - A store to a third line of a set whose two lines are speculative, among loads that fill the queue, alone and behind a held miss. The bank takes nothing at the edge at which B2 finds the miss and at the next, at which the store is dropped, and then resumes. The specification's list of edges without an access names a miss only until its replay, and a store dropped for overflow, like a load answered from the fill line, has none.
     - The list names a miss from the edge at which B2 finds it until its request is replayed, answered from the fill line or dropped for overflow, and the replay edge.
     - ``+test=saturation`` (``overflow_while_full``), which must see the overflow reported and the bank resume at the second edge after the miss
   * - Q7
     - none
     - A sleep request while every port feeds one bank.
     - None needed. The ports close once the region ends, and the flush starts only after three quiet cycles with the top's queues and every bank empty, so it never meets a held request or one on its way. ``req_ready`` is low from the second edge after ``ctl_flush`` rises, which is registered in the bank, and nothing can arrive by then.
     - ``+test=saturation`` (``flush_while_full``), with the acknowledge timing of ``+test=sleep``
   * - Q8
     - none
     - ``rst_n`` asserted while a held miss keeps five requests in the bank, with the boundary register holding, and a store and a load on every port at the first cycle that the ports allow after it.
     - None needed. The boundary register's clock gate is enabled while ``rst_n`` is low, so ``arrival_valid`` clears with the queue, ``req_ready`` and both history flops. The bank enters reset one edge after the top, so a request in the top's stage 2 is taken and then cleared. After reset ``req_ready`` rises at the first edge and the first request arrives at the third edge after it, as in release 1.0.
     - ``+test=saturation`` (``reset_while_full``)
   * - Q9
     - low
     - Two banks saturated at once, first with ``st0`` and ``ld0`` on one and ``st1`` and ``ld1`` on the other, then with every port alternating between them. No request was lost or reordered. With alternating ports each bank took nothing at about 50 of 625 edges besides its stalls, because a port queue serves its head first and a head that waits for the other bank keeps this bank's request behind it. A ready value that the top leaves unused (a head for another bank, or a faulting store) still counts for three edges, and once the bank then took nothing at an edge four edges later although the top had a request for it. The specification's list and the interface specification, Ordering, name neither.
     - None in the RTL. The first is the order of the port queues, as in release 1.0, and the second follows from counting requests that the bank cannot yet see at its registered input. The list names an edge at which every port queue that holds a request for the bank has a head for another bank, and says that an edge at which the top sends nothing can cost the bank one more edge up to four edges later.
     - ``+test=saturation`` (``two_banks``), with each bank fed only from its own store and load port, so that neither edge arises. The run has no phase with alternating ports: one was written but read one idle edge of bank 1 that no edge of the top explained, and was left out undecided between the run's rate model and the RTL. The mutant that drops the take term of the ready rule survives because only such edges show it (run record 14)
   * - Q10
     - low
     - The rule in the specification, Bank pipeline rules, adds the last three values of ``req_ready`` to the requests held after the edge. The request let in by the oldest of them arrives at that edge and is then counted twice. Read so, with three requests held after the take, one arriving and the two later values low, ``req_ready`` must stay low, where the RTL raises it.
     - The bank sets ``req_ready`` at an edge when the requests held before the edge less the one B1 takes at it, those let in by the values in ``req_ready`` and its two history flops, and one more fit in the five places.
     - the specification, Bank pipeline rules
   * - Q11
     - low
     - The change alters the bank's RTL after release 1.0, but the specification's RTL freeze still names commit 753db27, the bank's register count is given as 3,580 where synthesis now gives 3,582 (the two history flops), and the integration notes give 1,790 flops for each bank chain.
     - The RTL freeze names the change with its reason (the release 1.0 open item on the two idle cycles, the requirements' throughput item and rows Q1 to Q11). The counts and chain lengths are taken from the next sign-off of the bank, which release 1.1 needs because the bank's netlist and its scan chains change.
     - ``make signoff`` of ``ssc_bank``, ``make check-scan``
   * - P1
     - medium
     - With every port alternating between two banks, a bank takes nothing at an edge at which every request for it waits behind a head for the other bank. The saturation run's rate model took every request as reaching its bank at the third edge after acceptance, so it reported such an edge as a missed access (seed 1, bank 1, cycle 224; run record 15).
     - No RTL change: the specification lists the edge among those at which the top sends a bank nothing. The run's rate model now steps the port queues, the crossbar's grant and the bank's ready loop edge by edge from the pins, and the phases with alternating ports (banks 0 and 1, 0 and 3, both pairs) stay in the run.
     - ``+test=saturation``, ``make model`` (pair model)
   * - P2
     - low
     - While a table command is carried out, the crossbar holds every store head, and through the age order also the younger loads for the same bank. The specification's list of edges at which the top sends a bank nothing left this out.
     - The list in Bank pipeline rules names it. The pair model's free sends cover it.
     - ``make model`` (pair model)
   * - P3
     - low
     - The interface specification gave ``ldN_ready`` as high while the return queue can take one more load, without the number, so a load-store unit could not tell how many loads it may have outstanding with ``ldN_rready`` low. The specification also gave the idle edges after an edge that the top leaves empty only as a bound (up to four).
     - The interface specification states nine loads a port (eight queue entries and the return register). Bank pipeline rules gives the exact idle edges that the pair model proves.
     - ``+test=returns``, ``+test=saturation``, ``make model``
   * - G1
     - high
     - The bank's ``VSS`` drop at 800 MHz is 0.668% at 1.25 times peak against its share of 0.75%. Scaled by 1.125 for 900 MHz it is 0.751%, so the grade fails the per-level split before any SLVT or upsizing is added, though the rail's total (about 2.88%) fits.
     - The grade's limit is the requirements' 3% a rail at 1.25 times the grade's peak. The split between the levels is derived again for the grade from the measured drops (the specification, Static IR drop).
     - ``make exit`` (``exit-ir-900``, with the project's own power and drop at 1.111 ns and SRAM estimates scaled by 1.125, and ``exit-ir-900-bad`` on a raised load)
   * - G2
     - high
     - The testbench runs ``hclk`` at 2 x 1.0056 times the ``clk`` period, which at 1.111 ns is 2.234 ns, faster than the 2.5 ns of the constraints, and sign-off's power check refuses that. Run at 1.25 ns instead, ``clk`` is 12% slow, which it also refuses.
     - The grade's configurations judge power in ``func`` (``[power] mode``). The grade's power and drop come from the project's own run at 1.111 ns, stated as an overestimate because ``hclk`` runs fast.
     - power and drop at both grades in run record 16, each with the run that made it
   * - G3
     - high
     - With ``ssc_bank`` and ``ssc_bank_900`` both run on one bank layout, the top's levels check takes whichever bank run it finds. If the grade is OPEN at the bank, the 800 MHz top reads OPEN too and its release bars fail.
     - Each top configuration names its bank run under ``[[macro]] report`` (``ssc_top`` the ``ssc_bank`` run, ``ssc_top_900`` the ``ssc_bank_900`` run).
     - ``make signoff``, which runs both bank configurations before both top configurations
   * - G4
     - high
     - The top catches 26 of 30 mutants, exactly the bar. Retiming the top's RTL draws new mutants, and a new survivor cannot get a better test while the testbench is locked for this release, so ``mutants`` would fail in both top configurations.
     - RTL retiming only in the bank. The top's RTL does not change in release 2.0, and a top path class that placement, Vt and sizing cannot close stays open with its report.
     - the bank's mutants drawn again after any bank RTL change, at or above the bar (no RTL changed in release 2.0)
   * - G5
     - medium
     - A grade configuration that includes only the locked limits loses the project's port budgets (the bank's ports then have no driver, so ``sdc`` fails in ``func`` and ``shift``) and, at the top, the bump sources that feed ``grid`` and ``ir``.
     - Each grade configuration holds its level's configuration whole and adds ``func_900`` only: ``ssc_bank_900`` includes ``ssc_bank``, and both top configurations include the same common file and the same limits, budgets and bump sources.
     - the ``func`` and ``shift`` figures of each grade configuration equal those of the level's own configuration on the same layout (run record 16)
   * - T1
     - high
     - On wake the sequencer took the synchronized ``pwr_sc_good`` in the first cycle of ``WAKE_POWER``, while the synchronizer still held samples from before ``pwr_sc_on`` rose. A regulator that kept ``VDD_SC`` up through sleep and switched it off just after the wake request (or just after ``pwr_sleep_ack`` rose, with the request already low) saw the clamps and bank resets released and every ``ready`` high about eight cycles after ``pwr_sc_on`` rose, with ``VDD_SC`` off. The same held for a sample taken at the first ``clk`` edge after the rise, which can come before the regulator sees ``pwr_sc_on`` high within the port budgets.
     - ``WAKE_POWER`` takes ``pwr_sc_good`` only from its fourth cycle, when the synchronizer's output is the sample of the second ``clk`` edge after the rise, so no earlier sample counts. After ``rst_n`` the sequencer takes the sample of the reset's last edge, with ``pwr_sc_on`` held high through the reset's four cycles (integration notes, Resets and power-up).
     - ``+test=wake_rail``
   * - T2
     - medium
     - The synchronizers that carry ``PROT_EN`` and the STATUS bits into ``hclk`` were reset by ``hrst_n``, so for two ``hclk`` edges after ``hrst_n`` alone CTRL and STATUS read 0 in place of the ``clk`` side's levels, although ``PROT_EN`` itself was kept.
     - The five synchronizers take no reset. The interface specification, AHB registers, states that CTRL and STATUS show the ``clk`` side's values at every transfer.
     - ``+test=hclk_registers``
   * - T3
     - medium
     - ``ahb_readyout`` and ``ahb_resp`` were registers with a synchronous reset behind the two-flop reset synchronizer, so after ``hrst_n`` fell they followed the slave's state for up to three ``hclk`` edges (``ahb_readyout`` low during a command's wait), and were unknown at power-up until the third edge.
     - The raw ``hrst_n`` forces ``ahb_readyout`` high and ``ahb_resp`` low through one gate each, which reach no register; that path is bounded to 250 ps in both modes' constraints.
     - ``+test=hclk_ready``
   * - T4
     - low
     - The crossing record listed ``clk_in_reset`` under the reset scheme, for an ERROR that in the RTL comes from the fault detector's ``cmd_error`` under the command handshake. Sign-off judges a reset entry only by where the raw signal goes, so the STATUS level's synchronizer went unchecked.
     - ``clk_in_reset`` is listed with the other STATUS levels under the synchroniser scheme, whose stages sign-off checks.
     - sign-off ``crossings``

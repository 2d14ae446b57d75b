Kirkenes-SSC design review
==========================

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it (rows R1 to R11). A second review of the revised plan added rows S1 to S4, and the protocol models added rows M1 to M3. Every row names the bench run, model run or check that covers it. Bench runs are given as ``+test=NAME`` of the top-level testbench.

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

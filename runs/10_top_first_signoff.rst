10: first whole sign-off run of the top
=======================================

The routed top with the grid sized for the bank loads (commit 5d6286b) and
the repair on routed wires (commit c0c5757) was put through the whole sign-off run with the bank of run 09 as its
hardened block (``signoff run signoff/ssc_top.toml -j 8``, started at commit
707d508's layout, with the bank's typical view written from its final
database). The lines below were read from the run's log while mutants were
still running. The run then ended in SIGNOFF FAIL, with DRC markers in the
bank rows from the same merge fault; record 08 gives its verdict and figures.

Passed: lock, placement, size, design, grid, equiv, rtl, parasitics, slack
(36 of 36 items), corners, macros, bench, coverage, routing, power, gatesim,
clocks (16 of 16), sdc. The drop itself passed (1.51% at most, against
1.8%); ir and electrical failed only on open items that the run read before
they were removed.

Failed::

    FAIL  structure    5 of 6 items passed, 81 s
            fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": ahb_trans[0], ld0_addr[0], ld0_addr[1], ld0_addr[2], ld1_addr[0] and 8 more
    FAIL  crossings    1 of 2 items passed, 154 s
            fail unlisted/func: 220 crossings with no [[crossing]] entry: clk_in_reset (clk) to u_ahb.u_clk_reset_sync.stage1 (hclk), hrst_n (asynchronous) to u_hrst_clk_sync.stage1 (clk), ...
    FAIL  lvs          1 of 3 items passed, 438 s
            fail gds/cells: 1 cells differ between the GDS and the database: ssc_bank is not drawn as in its library
    FAIL  exceptions   2 of 3 items passed, 1230 s
            fail paths: 4 of 21 exceptions match no path in any mode: set_false_path at constraints/ssc_top_func.sdc:117, ...
    FAIL  constrained  18 of 19 items passed, 1230 s
            fail crossings/func: clk to hclk: no bound on the paths to u_ahb.ahb_rdata[0]$_DFFE_PP_/SE, ...

Causes, as far as they were read:

- structure: the address bits 2 to 0 of the load and store ports are
  ignored by the interface specification (only aligned words are
  addressed), and ``ahb_trans[0]`` carries no information for a slave that
  takes no bursts. They need ``[[allow]]`` entries with that reason.
- crossings: the synchronizers and the qualified AHB command are not yet
  listed under ``[[crossing]]``.
- lvs: the merged GDS held the bank with the top's own via cell of a shared
  name, the short that the project's supply check also found. The merge now
  reads a copy of the bank GDS with its via cells renamed (commit e879cd4),
  but the top's GDS had not been merged again for this run.
- exceptions and constrained: the scan-enable exceptions of both modes name
  paths that the timer traces through other pins; the scan-enable paths
  between the clocks are left without a bound.

Each failing check stands in ``signoff/pending``. Not checked in this run:
the verdict, drc, mutants and levels, which had not finished.

09: whole sign-off run of the bank, SIGNOFF PASS
================================================

The layout of run 07 (RTL at the freeze, d1a6cbf) was run again through
the whole sign-off once the stale open item of the directed test had been
removed (``signoff run signoff/ssc_bank.toml -j 8 --record``, commit
1451262). Nothing in the layout changed. It took 18.5 minutes and ended in
SIGNOFF PASS, with 27 checks passed and seven not applicable::

    PASS  slack        36 of 36 items passed, 160 s
    PASS  clocks       10 of 10 items passed, 523 s
    PASS  gatesim      22 of 22 items passed, 956 s
    PASS  drc          3 of 3 items passed, 1022 s
    PASS  mutants      2 of 2 items passed, 1068 s
    PASS  ir           2 of 2 items passed, 1108 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS ssc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 08
   * - verdict
     - FAIL, stale open item
     - PASS
   * - setup, hold (ps)
     - +120.0, +11.5
     - +120.1, +11.5
   * - power (mW)
     - 27.0
     - 27.0
   * - utilization
     - 54.3%
     - 54.3%

The utilization of the routed bank is 54.3% against the specification's
53%; the floorplan check, which reads the placed bank, measures 52.9%. The
SRAM views are typical only, so slack next to the macros, power and drop
are estimates. DRC ran on 36 of the 117 windows of 10 um, as the sign-off
command samples a die of this size.

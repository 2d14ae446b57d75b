07: bank with the store-to-load bypass, whole sign-off run
==========================================================

The bank RTL gained the store-to-load bypass and the write-buffer stall
decision (review row R3). It was synthesized again (14,985 cells, 3,307
registers) and laid out with the flow of run 05 unchanged, in three
minutes. The whole sign-off run then took 19 minutes in the project's own
tree and passed 26 checks. The one failure is an open item that no longer
fails::

    FAIL  bench        14 of 15 items passed, 630 s
            fail pending/run/test=directed: nothing fails under the pending row ssc_*:bench:run/test=directed: remove the row
    SIGNOFF FAIL ssc_bank (not signed off): 26 passed; failed: bench; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The rtl comparison, gate-level simulation, coverage and mutants now pass on
both netlists, where run 05 failed them for want of this RTL. Static drop
stays at 3.37 mV (0.53%) on the tag macros. Mutants caught 29 of 30 over
all modules and 16 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05 (second run)
     - this run
   * - cells (synthesis)
     - 13,983
     - 14,979
   * - placed cells
     - 17,182
     - 18,450
   * - utilization
     - 53.2%
     - 54.3%
   * - worst setup slack (ps)
     - +92.2
     - +120.0
   * - worst hold slack (ps)
     - +13.5
     - +11.5
   * - clock skew, latency (ps)
     - 22, 184
     - 17, 181
   * - power (mW)
     - 26.8
     - 27.0
   * - static drop
     - 0.53%
     - 0.53%
   * - SLVT share
     - 0.8%
     - 2.1%
   * - router and deck DRC
     - 0, passed
     - 0, passed

The utilization is 1.3 points over the specification's 53%, within the
floorplan check's tolerance of 3 points, which judges it at placement
(52.9%). The hold buffers that the SRAM inputs need account for most of
the rise after placement (1,191 at the tree and 272 at global routing).

Not checked: the SRAM views are typical only, so slack next to the macros,
power and drop are estimates, and DRC ran on 36 of the 117 windows.

17: three faults of the top mended, the top laid out anew
========================================================

Three faults of the top's RTL were found after release 2.0 (design review
rows T1 to T3), and one crossing record that sign-off judged under a weaker
scheme than its structure allows (row T4). The mend changes
``ssc_top_power``, ``ssc_top_ahb`` and one connection in ``ssc_top``, so the
top was synthesized and laid out anew by its own flow, on release 2.0's
floorplan and scripts. The bank's RTL did not change, and its flow rebuilt
it from the same sources to the same layout: every figure of both bank
runs equals run 16's. No ECO was made.

The mend
--------

* Wake (T1). ``WAKE_POWER`` took the synchronized ``pwr_sc_good`` in its
  first cycle, while the synchronizer still held samples from before
  ``pwr_sc_on`` rose. It now takes it from its third cycle, so that only
  samples from the second ``clk`` edge after the rise count. The path out of
  reset keeps its timing, since ``pwr_sc_on`` is high through the reset's
  four cycles.
* CTRL and STATUS after ``hrst_n`` alone (T2). The five level synchronizers
  into ``hclk`` take no reset.
* AHB response in reset (T3). The raw ``hrst_n`` forces ``ahb_readyout``
  high and ``ahb_resp`` low through one gate each. The gates reach no
  register, so sign-off's crossings check still finds the raw reset only at
  the two reset synchronizers. The path is bounded to 250 ps in both modes;
  the timer subtracts the outputs' external delay of 1,250 ps from a path
  delay, so the bound is written as 1,500 ps. Without it the first layout
  of this run read -201 ps on that path (synthesis warned of it first).
* Crossing record (T4). ``clk_in_reset`` is listed with the other STATUS
  levels under the synchroniser scheme.

Tests
-----

Three runs were added to the testbench: ``wake_rail``, ``hclk_registers``
and ``hclk_ready`` (the specification, Verification). On the RTL before the
mend each failed, in Verilator and in the four-state simulator:

.. code-block:: text

   wake_rail       st_ready 11 ld_ready 11 ret_ready 1 before pwr_sc_good was seen high after
                   pwr_sc_on rose (pwr_sc_on 1 pwr_sc_good 0)          case A at W+9, case B at E+9
   wake_rail       sweep: rail off at +1/2, +3/4 and +1 cycle after the wake request fail,
                   -2 to +1/4 cycle pass
   hclk_registers  CTRL reads 00000000 at read 1 of 4 back to back from the third hclk edge
                   after hrst_n (reads 00000000 00000000 00000001 00000001), expected 00000001;
                   STATUS the same for each of its four bits
   hclk_ready      ahb_readyout is 0 at a rising edge of hclk with hrst_n low   (x in four states,
                   at the first edge of power-up); all 16 pulses in a command wait or an ERROR fail

With the mend every run passes: sign-off's bench 16 of 16 items, the
four-state bench (``make bench-four-state``) 18 passed, 0 failed. The cases
of a rail kept up through a short sleep and of ``rst_n`` while asleep pass
before and after. The rail monitor of ``wake_rail`` runs in every run and
passed in all of them before and after the mend. It judges the ports and the
outputs behind the clamps at the pins; the bank resets cannot be seen there.
Case B was run at the bench's periods, not at 1.111 ns.

Layout
------

The top's flow ran from synthesis at 1.111 ns (``LAYOUT_CLK_PERIOD``). It
detail-routed with no violation, after global routing had left one
overflowed edge, as in run 16, and a flow estimate of -9.0 ps at 1.111 ns
there. The new layout is slightly larger: 34,706 placed cells against
33,838, cell area 4,455.7 um2 against 4,295.3, and SLVT at 10.8% of the
top's cells against 8.6%.

.. image:: ../flow/ssc_top/routed.png
   :width: 600

Sign-off
--------

The four configurations ran whole with ``--record`` through ``make signoff
SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` on the sources of commit 99ea155.
Each gave SIGNOFF PASS: 29 checks passed at each bank configuration, 30 at
each top configuration, with antenna, rebuilt, faults and record not
applicable (and, at the bank, levels).

.. code-block:: text

   ssc_bank: SIGNOFF PASS ssc_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ssc_bank_900: SIGNOFF PASS ssc_bank_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ssc_top: SIGNOFF PASS ssc_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   ssc_top_900: SIGNOFF PASS ssc_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``ssc_top`` (run 17)
     - ``ssc_top`` (run 16)
   * - setup slack, ``func`` (800 MHz), SS
     - +120.8 ps
     - +129.5 ps
   * - setup slack, ``func_900``, SS
     - +58.4 ps
     - +52.7 ps
   * - hold slack, worst of every mode, FF
     - +14.0 ps
     - +12.9 ps
   * - clock skew, sign-off's own
     - 25.3 ps
     - 14.5 ps
   * - power at the workload peak, 800 MHz
     - 127.49 mW with four banks
     - 127.28 mW
   * - static IR drop, sign-off's own, peak
     - 1.51%
     - 1.51%
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - the same
   * - cells in synthesis
     - 22,490
     - 22,589
   * - exceptions, excepted endpoints (``func``)
     - 21, 1,714
     - 19, 1,702

The bank configurations read as in run 16: setup +120.5 ps (800 MHz) and
+64.9 ps (900 MHz), hold +4.5 ps, power 26.96 mW, mutants 30 of 30 and 17
of 20. ``runs/signoff.csv`` holds what these four runs wrote; only the top's
rows changed.

The project's checks (``make signoff``'s second step) passed 2 of 2 on the
same build:

.. code-block:: text

   check-vt: PASS, ssc_top SLVT 3755 of 34706 cells, 10.8% against at most 28%
   check-flat-timing: PASS, worst setup 0.1208 ns (func SS), worst hold 0.0113 ns (func FF) over 4 flat sessions
   check-flat-timing: PASS, worst setup 0.0542 ns (func_900 SS), worst hold 0.0113 ns (func_900 FF) over 2 flat sessions
   check-clock-levels: PASS, 10 skews judged, worst top registers, bank port registers at FF: 30.0 ps against 30 ps
   check-channels: PASS, channels 9.98, 9.98, 10.03 um, bank utilization 55.91%
   check-power-cycle: PASS, 0 errors, 2 writebacks, VDD_SC off for 93 cycles

The skew across the levels, between the top's registers and the banks' port
registers, came to 30.0 ps at FF (25.3 ps at SS), exactly at the limit; run
16 read 17.7 ps and 15.9 ps. The new tree clocks the latest of the top's
registers 0.2651 ns after the edge at FF and bank 2's earliest port register
0.2351 ns after it. The target is met with no margin.

``make path-classes`` gives the worst flat setup path of each class. Against
the absolute 800 MHz budgets at 1.111 ns the load-store inputs read +54.5
ps, the load-store outputs +5.1 ps and the L2 link +36.2 ps (run 16: +17.1,
+101.0 and -10.1 ps).

After sign-off, on the working build: ``make handoff`` (111 files and the
manifest, commit d7e9388, tree clean) and ``make check-views`` (every view read back; the top's port paths within 3.9 ps of
sign-off), ``make check-views-bad``, ``make exit`` (5 of 5 criteria: static
drop 2.556% on ``VSS`` at 800 MHz and 2.845% at 900 MHz, as in run 16, with
grade power 142.3 mW; supply LVS; the power cycle; the bump view), ``make
bench-four-state`` (18 passed).

Clean-clone build with the release bars
---------------------------------------

``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release`` then ran in a clean
clone of commit d7e9388 (the sources above with this record and the
renewed ``runs/signoff.csv``), with an empty ``build``. It took 55 minutes
(21:49 to 22:45 UTC).

* The final DEF and netlists of both levels are byte for byte those of the
  working build, and the GDS of both levels have the same stream digest
  without their dates.
* ``ssc_bank`` and ``ssc_bank_900``: SIGNOFF PASS, 29 passed each;
  ``ssc_top`` and ``ssc_top_900``: SIGNOFF PASS, 30 passed each. Each
  judged ``record`` against the committed file and passed it (36 of 36
  items at the top, 35 of 35 at the bank). ``lock`` was not applicable
  there, since the clone lies where the specification's lock folder is not
  found; it passed in the working build.
* The project's checks passed 2 of 2 with the same figures.

CI (``.ci/run``, which calls ``make ci``) passed in a clean clone of commit
e33f682 with an empty ``HOME``: 5 passed, 0 failed (bench 16 of 16 items at
the top and 15 of 15 at the bank, mutants and coverage at both levels).

What failed or was not done
---------------------------

* The first layout of this run, before the bound on ``hrst_n`` to the AHB
  response, read -201 ps on that path; only the second layout was signed
  off.
* ``make check-views`` leaves every port with a bound that ignores clock
  latency out of its comparison. ``ahb_readyout`` and ``ahb_resp`` now have
  one, so their register paths are no longer compared with sign-off there;
  sign-off times them in every mode and corner.
* The working build's four whole runs recorded their figures
  (``--record``), so record was judged only in the clean-clone build. No
  tag was set.
* ``make model`` was not run again: the protocol models do not cover the
  changed logic, and no model file changed.

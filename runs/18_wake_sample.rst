18: the wake's pwr_sc_good sample, the top laid out anew
========================================================

The mend of run 17 let ``WAKE_POWER`` move on at its third cycle, when the
two-flop synchronizer's output is the sample of the first ``clk`` edge after
``pwr_sc_on`` rises. Within the port budgets (one ``clk`` period into the
``pwr_sc_on`` pin and one out of the ``pwr_sc_good`` pin) that sample can be
taken before the regulator sees ``pwr_sc_on`` high, so a regulator that kept
``VDD_SC`` up through sleep and switched it off at that moment saw the
ports, clamps and bank resets released with the rail off. The interface
specification and the integration notes already gave the rule (samples from
the second edge after the rise), so no document changed but design review
row T1 and the testbench table.

The mend
--------

``WAKE_POWER`` takes ``pwr_sc_good`` from its fourth cycle
(``step >= 3``), when the synchronizer's output is the sample of the second
edge after the rise. The path out of reset is unchanged. The top was
synthesized and laid out anew by its own flow; the bank's RTL and layout did
not change, and every bank figure equals run 16's.

Test
----

``wake_rail`` gained the case ``late_rail``: five sleeps with the rail kept
up, in which ``pwr_sc_good`` falls 1.05, 1.25, 1.5, 1.75 and 1.95 cycles
after the edge that raises ``pwr_sc_on`` and rises 20 cycles later. On the
RTL before the mend it failed in Verilator and in the four-state simulator
(the case alone, ``+test=wake_rail +case=late_rail``):

.. code-block:: text

   ERROR 235.656 ns cycle 189 test wake_rail: st_ready 11 ld_ready 11 ret_ready 1 before pwr_sc_good
         was seen high after pwr_sc_on rose (pwr_sc_on 1 pwr_sc_good 0)
   ERROR 235.656 ns cycle 189 test wake_rail: pwr_sleep_ack is 0 before pwr_sc_good was seen high
         after pwr_sc_on rose (pwr_sc_on 1 pwr_sc_good 0)
   BENCH FAIL after 8 errors

After the mend the case passes in both, and so does every other run:
sign-off's bench 16 of 16 items, the four-state bench 18 passed, 0 failed.
Verilator stops at its eighth error, so there only the first of the five
points was seen to fail before the mend; a four-state run with the error
limit raised failed all five.

Layout and the bank clock entries
---------------------------------

The new top layout from synthesis (22,482 cells) routed with no violation
and passed whole sign-off in all four configurations, but the project's
clock check failed on it:

.. code-block:: text

   SS     top registers, bank port registers   8012   0.4327   0.4639   0.4461    31.2      30 over
   check-clock-levels: FAIL, 1 faults, 10 skews judged, worst top registers, bank port registers at SS: 31.2 ps against 30 ps

The banks' port registers were all later than the top's registers at SS, and
the tree builder had left 11.8 ps between the banks' clock entries (bank 1
latest, bank 3 earliest; run 17 read 30.0 ps at FF on the same check). Each
bank's branch is the bank's clock gate, an x1 cell, and one or two buffers.
A new step after the routed repair (``flow/ssc_top/bank_clock.tcl``) sizes
each bank's clock gate and buffers, on extracted wires, to bring its entry
towards the earliest bank's at SS, legalizes only those cells and routes
their nets again. Sizing the buffers alone brought bank 1 in by 4.3 ps and
the others by nothing, because the gate's drive set most of the delay:

.. code-block:: text

   bank clock: u_bank0 entry at 257.6 ps
   bank clock: u_bank1 entry at 261.2 ps
   bank clock: u_bank2 entry at 255.5 ps
   bank clock: u_bank3 entry at 248.2 ps
   bank clock: u_bank_gate0.u_cell ICGx1_ASAP7_75t_R to ICGx2_ASAP7_75t_R
   bank clock: clkbuf_0__04263_ BUFx2_ASAP7_75t_R to BUFx6f_ASAP7_75t_R
   bank clock: u_bank_gate1.u_cell ICGx1_ASAP7_75t_R to ICGx2_ASAP7_75t_R
   bank clock: clkbuf_0__04266_ BUFx3_ASAP7_75t_R to BUFx6f_ASAP7_75t_R
   bank clock: u_bank_gate2.u_cell ICGx1_ASAP7_75t_R to ICGx2_ASAP7_75t_R
   bank clock: u_bank0 entry at 250.7 ps after sizing, target 248.2 ps
   bank clock: u_bank1 entry at 254.2 ps after sizing, target 248.2 ps
   bank clock: u_bank2 entry at 253.1 ps after sizing, target 248.2 ps

(late arrivals at the slow corner with the derate, in the router's own
extraction). The router finished the touched nets with no violation.

.. image:: ../flow/ssc_top/routed.png
   :width: 600

Sign-off
--------

``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` on the sources of
commit 6154531 gave SIGNOFF PASS in all four configurations, and the
project's checks passed 2 of 2:

.. code-block:: text

   ssc_bank: SIGNOFF PASS ssc_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ssc_bank_900: SIGNOFF PASS ssc_bank_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ssc_top: SIGNOFF PASS ssc_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   ssc_top_900: SIGNOFF PASS ssc_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record
   check-vt: PASS, ssc_top SLVT 4021 of 36331 cells, 11.1% against at most 28%
   check-flat-timing: PASS, worst setup 0.0826 ns (func SS), worst hold 0.0113 ns (func FF) over 4 flat sessions
   check-flat-timing: PASS, worst setup 0.0058 ns (func_900 SS), worst hold 0.0113 ns (func_900 FF) over 2 flat sessions
   check-clock-levels: PASS, 10 skews judged, worst u_bank0: registers and SRAMs at FF: 23.6 ps against 30 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``ssc_top`` (run 18)
     - first layout of run 18, before the sizing
     - run 17
   * - setup slack, ``func`` (800 MHz), SS
     - +83.0 ps
     - +83.9 ps
     - +120.8 ps
   * - setup slack, ``func_900``, SS
     - +6.2 ps
     - +7.1 ps
     - +58.4 ps
   * - hold slack, worst of every mode, FF
     - +13.8 ps
     - +13.8 ps
     - +14.0 ps
   * - skew, top registers and bank port registers (``make check-clock-levels``)
     - 21.9 ps (SS), 22.4 ps (FF)
     - 31.2 ps (SS), 18.8 ps (FF)
     - 25.3 ps (SS), 30.0 ps (FF)
   * - power at the workload peak, 800 MHz
     - 127.75 mW
     - 127.75 mW
     - 127.49 mW
   * - placed cells, cell area
     - 36,331, 4,551.0 um2
     - 36,331
     - 34,706, 4,455.7 um2
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - the same
     - the same

The new layout has 1,625 more placed cells than run 17's and less setup
margin at the grade. The worst path at 900 MHz runs from the input
``l2_fill_valid`` to ``u_l2_arbiter.fill_data[191]`` and carries nine hold
buffers, which the flow's hold repair put there for the port's minimum
input delay at FF:

.. code-block:: text

   0.4978    0.9680 v input external delay
   ...
   0.0217    1.4577 v hold21160/Y (BUFx2_ASAP7_75t_L)
             1.4648   data required time
             0.0071   slack (MET)          (first layout of run 18)

The path is met, and no repair was made to it.

After sign-off, on the working build: ``make handoff`` (on the tree of
commit ce7d1a0 with this run's picture and figures not yet committed),
``make check-views`` (every view read back; the top's ``func_900`` port paths
within 8 ps of sign-off at SS and FF), ``make check-views-bad``, ``make
exit`` (5 of 5 criteria: static drop 2.557% on ``VSS`` at 800 MHz and
2.846% at 900 MHz; supply LVS; the power cycle; the bump view) and ``make
bench-four-state`` (18 passed, 0 failed) passed.

``make path-classes`` gives the worst flat setup path of each class. Against
the absolute 800 MHz budgets at 1.111 ns the load-store inputs read +40.7
ps, the load-store outputs +131.2 ps and the L2 link -56.4 ps (run 17:
+54.5, +5.1 and +36.2 ps). The L2 figure is the path from
``l2_fill_valid`` above, and it is not met.

Clean-clone build with the release bars
---------------------------------------

``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release`` then ran in a clean
clone of commit 7443dbe (the sources above with this record and the renewed
``runs/signoff.csv``), with an empty ``build``, from 02:43 to 03:32 UTC.

* The final DEF and netlists of both levels are byte for byte those of the
  working build, and KLayout's layout comparison finds the GDS of both
  levels equal.
* ``ssc_bank`` and ``ssc_bank_900``: SIGNOFF PASS, 29 passed each;
  ``ssc_top`` and ``ssc_top_900``: SIGNOFF PASS, 30 passed each. Each
  judged ``record`` against the committed file and passed it (36 of 36
  items at the top, 35 of 35 at the bank). ``lock`` was not applicable
  there, since the clone lies where the specification's lock folder is not
  found; it passed in the working build.
* The project's checks passed 2 of 2 with the same figures.

CI (``.ci/run``, which calls ``make ci``) passed in clean clones of commits
6154531 and b14c22d with an empty ``HOME``: 5 passed, 0 failed each (the
second in 662 s).

What failed or was not done
---------------------------

* The first layout of this run failed the project's clock check at SS by
  1.2 ps; only the layout with the sized clock entries was signed off.
* Setup at 900 MHz is +6.2 ps, against +58.4 ps in run 17, and the L2
  link misses the absolute 800 MHz budget at 1.111 ns by 56.4 ps, on the
  path from ``l2_fill_valid`` that carries nine hold buffers. Why hold
  repair padded that path so far was not found; the path was left as
  routed.
* The working build's four runs recorded their figures (``--record``), so
  record was judged only in the clean-clone build.
* ``make model`` was not run again: no model file changed.

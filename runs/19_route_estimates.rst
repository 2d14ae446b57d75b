19: the top's global-route estimates from the extraction rules
=============================================================

Run 18's top layout read -56.4 ps on the L2 link against the absolute
800 MHz budget of 560 ps at 1.111 ns (``make path-classes``), where release
2.0 listed -10.1 ps and run 17 gave +36.2 ps. Its worst path, from the input
``l2_fill_valid`` to ``u_l2_arbiter.fill_data[191]``, also set the 900 MHz
grade's setup slack (+6.2 ps), and carried nine hold buffers. This run found
why, mended the top's flow, laid the top out again from global routing and
signed off all four configurations.

The cause
---------

The eight hold buffers after the fill data's input mux serve the hold path
from the input ``l2_fill_data[191]``, whose minimum input delay is 0 from
the mean clock arrival. After extraction that path met hold by +73.8 ps at
FF with 8 buffers worth about 100 ps, so most of the padding was not
needed. Three buffers came from the repair after the clock tree and five
from the repair after global routing.

A session on the database after the clock tree, with the flow's SDC, both
corners, and the same global routing as the flow, read that hold path at
-11.0 ps on global-route estimates, with the input's reference register
(``u_request_xbar.s2_addr[143]``) clocked at 271.2 ps and the fill data
register at 329.9 ps at FF, 58.6 ps apart. Extraction of the final layout
put them at 226.5 and 266.3 ps, 39.8 ps apart. The tree is the same in both,
so the difference is the estimate. Over all 3,866 register clock pins of
the top, the estimate on global routes against extraction of the final
layout:

.. code-block:: text

   corner  estimate                        mean latency  error against extraction
   FF      platform per-layer values       305.0 ps      +45.3 to +68.2 ps (median +58.2)
   FF      extraction rules                240.7 ps      -12.3 to -3.0 ps (median -7.5)
   FF      extraction of the final layout  248.1 ps
   SS      platform per-layer values       526.3 ps      +65.8 to +99.7 ps (median +90.1)
   SS      extraction rules                433.3 ps      -13.9 to -1.2 ps (median -6.7)
   SS      extraction of the final layout  440.4 ps

The platform's per-layer values take no account of the clock nets'
non-default rule (double width and spacing on the tree's trunks): the wire
capacitance of ``clknet_1_0__f_clk`` read 52.9 fF on them, 31.8 fF from
the rules and 33.8 fF after extraction, and ``clknet_3_1_0_clk`` 51.1,
30.1 and 31.6 fF. Signal nets agreed within a few tenths of a ps on the
same path. The error was 46 to 48 ps at the fault detector's registers and
45 to 68 ps at the crossbar's and the L2 arbiter's, so hold repair after
global routing saw up to 23 ps of skew that extraction does not find and
padded the paths into the later branches. It
inserted 3,069 hold buffers for 631 endpoints, against 997 after the clock
tree. Which paths that padding lands on depends on the placement, so run
17's layout met the L2 budget and run 18's did not.

The mend
--------

The top's route hook (``tools/top_route.tcl``, commit c6ca870) now has the
layout tool estimate the parasitics of global routes from the extraction
rules. The clock tree and every stage before global routing are unchanged.
Laid out again from global routing, the repair inserted 696 hold buffers
for 189 endpoints, and the final layout holds 1,697 hold buffers against
3,709 in run 18.

The bank's flow estimates by the same per-layer values. On the bank of run
16, the same comparison gave +5.1 to +14.1 ps at FF (median +8.4 ps,
standard deviation 1.8 ps), and from the rules -2.2 to +3.3 ps. A trial
bank layout with the rules took 291 hold buffers after global routing
against 283, and read setup +132.1 and +49.4 ps and hold +8.1 ps (run 16:
+120.5, +64.9 and +4.5 ps). The top synthesized and laid out on that
trial bank, with the mended top flow, read -12.5 ps on the L2 link against
the absolute budget and failed the project's clock check (30.6 ps between
the top's and the banks' port registers at SS, against 30 ps). The bank's
flow was therefore left as it is; the specification's Clock trees section
says so.

.. image:: ../flow/ssc_top/routed.png
   :width: 600

Sign-off
--------

``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` on the sources of
commit c6ca870 rebuilt the top from global routing (the bank, synthesis and
the top's earlier stages as in run 18) and gave SIGNOFF PASS in all four
configurations; the project's checks passed 2 of 2:

.. code-block:: text

   ssc_bank: SIGNOFF PASS ssc_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ssc_bank_900: SIGNOFF PASS ssc_bank_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ssc_top: SIGNOFF PASS ssc_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   ssc_top_900: SIGNOFF PASS ssc_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record
   check-vt: PASS, ssc_top SLVT 2896 of 34101 cells, 8.5% against at most 28%
   check-flat-timing: PASS, worst setup 0.1529 ns (func SS), worst hold 0.0113 ns (func FF) over 4 flat sessions
   check-flat-timing: PASS, worst setup 0.0408 ns (func_900 SS), worst hold 0.0113 ns (func_900 FF) over 2 flat sessions
   check-clock-levels: PASS, 10 skews judged, worst u_bank0: registers and SRAMs at FF: 23.6 ps against 30 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``ssc_top`` (run 19)
     - run 18
     - run 17
   * - setup slack, ``func`` (800 MHz), SS
     - +157.5 ps
     - +83.0 ps
     - +120.8 ps
   * - setup slack, ``func_900``, SS
     - +41.8 ps
     - +6.2 ps
     - +58.4 ps
   * - hold slack, worst of every mode, FF
     - +13.6 ps
     - +13.8 ps
     - +14.0 ps
   * - flat setup at 800 and 900 MHz, flat hold
     - +152.9 ps, +40.8 ps, +11.3 ps
     - +82.6 ps, +5.8 ps, +11.3 ps
     - +54.2 ps at 900 MHz
   * - skew, top registers and bank port registers (``make check-clock-levels``)
     - 21.6 ps (SS), 20.7 ps (FF)
     - 21.9 ps (SS), 22.4 ps (FF)
     - 25.3 ps (SS), 30.0 ps (FF)
   * - against the absolute 800 MHz budgets at 1.111 ns: load-store inputs, load-store outputs, L2 link (``make path-classes``)
     - +21.9, +13.9, +17.8 ps
     - +40.7, +131.2, -56.4 ps
     - +54.5, +5.1, +36.2 ps
   * - power at the workload peak, 800 MHz
     - 127.67 mW
     - 127.75 mW
     - 127.49 mW
   * - placed cells, cell area
     - 34,101, 4,453.4 um2
     - 36,331, 4,551.0 um2
     - 34,706, 4,455.7 um2
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - the same
     - the same

The worst path at 900 MHz now runs from ``u_bank2``'s ``rsp_data[37]``
through its clamp to ``u_return1.rdata[37]`` (+40.8 ps flat). The L2 link's
worst path at 900 MHz, from ``l2_fill_valid`` to
``u_l2_arbiter.fill_data[154]``, reads +80.0 ps against the grade's budget.
Bank figures are those of run 16, since the bank did not change.

After sign-off, on the working build: ``make handoff`` (on the tree of
commit c2fc4bf with this run's picture not yet committed), ``make
check-views`` (every view read back; the top's port paths within 0.6 ps of
sign-off at SS and within 3.0 ps at TT and FF, in every mode),
``make check-views-bad``, ``make exit`` (5 of 5 criteria: static drop
2.557% on ``VSS`` at 800 MHz and 2.846% at 900 MHz; supply LVS; the power
cycle; the bump view) and ``make bench-four-state`` (18 passed, 0 failed)
passed. The grade's power is 142.6 mW with the four banks.

Clean-clone build with the release bars
---------------------------------------

``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release`` then ran in a clean
clone of commit dd81e66 (the sources above with this record, the picture
and the renewed ``runs/signoff.csv``), with an empty ``build``, from 06:02
to 06:55 UTC.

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

What failed or was not done
---------------------------

* The trial of the rules in the bank's flow, above, was not taken.
* The working build's four runs recorded their figures (``--record``), so
  record was judged only in the clean-clone build.
* ``make model`` was not run again: no model file changed.

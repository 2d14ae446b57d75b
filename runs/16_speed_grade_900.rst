16: release 2.0, the 900 MHz grade on new layouts of both levels
=================================================================

Release 1.2 met 800 MHz with thin margins: the top's setup slack was
+58.4 ps and the flat design's +56.7 ps, with SLVT at 0.6% of the bank's
cells and 6.5% of the top's. This run lays out both levels anew at the 900
MHz grade (``clk`` 1.111 ns, mode ``func_900``; the specification, Speed
grade), inside release 1.2's outline and pins, and signs both grades off on
the same layouts. The RTL is unchanged (frozen at commit 4cbf55c).

Trial: the released layouts and flow at 1.111 ns
-------------------------------------------------

The flat timing of both levels (``make path-classes``, the flat sessions of
the project's flat check, worst setup path of each class at SS) read
release 1.2's layouts, as rebuilt by its release build, at both periods:

.. code-block:: text

   class                                          800 MHz   900 MHz  endpoints  worst path at 900 MHz
   reset and scan enable distribution               +87.3     -51.7    18508  scan_en -> u_bank3/u_line_state.select_bits[404]/SE
   other bank paths                                 +95.8     -43.2    14838  u_bank2/u_queue.arrival[80] -> u_bank2/u_miss.slot
   other top paths                                 +107.6     -31.4     5546  u_power.iso_n[0] -> u_l2_arbiter.miss_ready[2]
   bank read, merge and write around the SRAMs     +113.5     -25.5     3832  u_bank1/u_tag_way1 rd_out[16] -> u_data_way0_copy_b wd_in[9]
   L2 link                                          +56.7     -20.1      891  l2_wb_ready -> u_l2_arbiter.l2_wb_data[134]
   protection tables and chunk check               +133.0      -6.0      909  u_table1 rd_out[25] -> u_region.pending[5]
   load-store and retire outputs, top registers     +79.9      -3.5      163  u_power.iso_n[0] -> ret_done
   bank outputs through the clamps to the top      +160.9     +21.9     1117  u_bank3 select_bits[398] -> scan_out[10]
   crossbar and region controller into the banks   +161.6     +22.6     2846  u_table1 rd_out[25] -> u_bank3/u_queue.arrival_valid
   load-store and retire inputs                    +154.1     +70.7      480  st0_page[0] -> u_request_xbar store queue 0 slot_data[109]
   commit and rollback in the bank                 +210.2     +71.2     8628  u_bank1/u_tag_way1 rd_out[16] -> u_line_state.select_bits[409]

Against the absolute 800 MHz budgets at 1.111 ns the load-store inputs read
+15.1 ps, the load-store outputs -59.1 ps and the L2 link -82.3 ps. In the
top's own sign-off (banks by their views) its worst path at 800 MHz was a
load-store input at +58.4 ps (run 15); flat, with the banks' own wires and
registers, the same class reads +154.1 ps, and the classes that fail at 1.111
ns are the bank's own paths and the distribution of ``scan_en`` and
``rst_n`` from the top's pins into every bank flop.

The released flow was then run from synthesis at 1.111 ns on the released
floorplan (``LAYOUT_CLK_PERIOD``, with ``CLK_PERIOD`` passed to synthesis and
to both flows). The bank met the grade at global route (+33.5 ps by the
flow's own estimate, no overflow). The top, built on release 1.1's bank
views, missed it at global route by 154 ps: ``scan_en`` from its pin at the
west edge to ``u_bank3`` and ``u_bank2``, a chain of 17 inverters (about 415
ps of wire and buffers) into a bank whose view asked 264 ps of setup at that
pin. Release 1.1's bank was laid out at 1.25 ns, with 615 ps for its
``scan_en`` tree.

Layout at the grade
-------------------

Laid out against the grade's budgets (the ``scan_en`` tree keeps 543 ps, and
the bank's own paths 1.111 ns), the new bank's ``scan_en`` and ``rst_n``
setup arcs in its slow view fell from 257 to 180 ps and from 251 to 170 ps.
On those views the top met the grade at global route (worst slack 0 by the
flow's estimate, overflow 1 edge on M6). Both levels then routed with no
violation of the router. No class needed a fix of its own: the faster clock
given to synthesis and to each stage's repair closed them all, with SLVT at
1.2% of the bank's cells and 8.6% of the top's.

.. code-block:: text

   class                                          800 MHz   900 MHz  endpoints  worst path at 900 MHz
   L2 link                                         +128.9     +52.1      892  l2_fill_valid -> u_l2_arbiter.fill_data[125]
   other bank paths                                +199.1     +60.1    15089  u_bank2/u_miss.second_set[5] -> u_queue.entries[1][90]
   bank read, merge and write around the SRAMs     +203.8     +64.8     3786  u_bank1/u_tag_way1 rd_out[11] -> u_data_way1_copy_a wd_in[32]
   load-store and retire inputs                    +156.1     +72.7      619  st0_valid -> u_power.step[1]
   reset and scan enable distribution              +221.1     +82.1    18508  scan_en -> u_bank3/u_miss.u_wb_gate.u_cell/SE
   protection tables and chunk check               +243.2    +104.2      618  u_table1 rd_out[59] -> u_region.pending[5]
   bank outputs through the clamps to the top      +191.7    +108.3     1392  u_bank0/rgn_done -> ret_done
   commit and rollback in the bank                 +264.9    +125.9     8523  u_bank2/u_tag_way0 rd_out[9] -> u_line_state.select_bits[203]
   other top paths                                 +275.6    +136.6     5423  u_request_xbar load queue 1 slot_data[3] -> s2_addr[125]
   crossbar and region controller into the banks   +281.2    +142.2     2746  u_table1 rd_out[59] -> u_bank3/u_queue.arrival_valid
   load-store and retire outputs, top registers    +240.0    +156.6      162  u_return0.rdata[25] -> ld0_rdata[25]

Against the absolute 800 MHz budgets at 1.111 ns the load-store inputs read
+17.1 ps, the load-store outputs +101.0 ps and the L2 link -10.1 ps. The
last is a report only: at the grade the L2's budget is its share, 497.8 ps.
The worst flat hold, at FF, is +11.3 ps in both modes (``u_bank3/rsp_data[50]``
to the scan input of ``u_queue.arrival[52]``).

Sign-off of both grades
-----------------------

The four configurations ran whole with ``--record`` on these layouts, the
banks first. Each gave SIGNOFF PASS (29 checks passed at the bank, 30 at
the top, with antenna, rebuilt, faults and record not applicable, and at
the bank levels). Their ``func`` and ``shift`` figures are equal between
``ssc_bank`` and ``ssc_bank_900`` and between ``ssc_top`` and
``ssc_top_900`` (design review row G5).

.. list-table::
   :header-rows: 1

   * - figure
     - ``ssc_bank``
     - ``ssc_top``
     - release 1.2 (run 15), bank and top
   * - setup slack, ``func`` (800 MHz), SS
     - +120.5 ps
     - +129.5 ps
     - +94.8 ps, +58.4 ps
   * - setup slack, ``func_900``, SS
     - +64.9 ps
     - +52.7 ps
     - not timed
   * - hold slack, worst of every mode, FF
     - +4.5 ps
     - +12.9 ps
     - +13.3 ps, +13.8 ps
   * - clock skew, sign-off's own
     - 20.0 ps
     - 14.5 ps
     - 20.0 ps, 14.6 ps
   * - power at the workload peak, 800 MHz
     - 26.96 mW
     - 127.28 mW with four banks
     - 26.96 mW, 127.4 mW
   * - static IR drop, sign-off's own, peak
     - 0.534%
     - 1.51%
     - 0.53%, 1.51%
   * - SLVT share
     - 1.2%
     - 8.6%
     - 0.6%, 6.5%
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 26 of 30, 20 of 20
     - the same
   * - cells in synthesis
     - 15,915
     - 22,589
     - 15,477, 22,474

The bank's hold slack, +4.5 ps at FF from ``u_bank3/rsp_data[50]`` into the
scan input of ``u_queue.arrival[52]`` in the flat design (+11.3 ps there,
since the top's clock reaches the bank later than the bank's own run
assumes), is thinner than release 1.2's +13.3 ps. The layout flow's hold
margin is unchanged at 15 ps; the flow's own estimate of that path was
+11.4 ps after routing.

The project's checks on the same layouts pass: flat timing
(``check-flat-timing`` +128.9 ps setup and +11.3 ps hold over four
sessions at 800 MHz, ``check-flat-timing-900`` +52.1 ps and +11.3 ps),
clock levels (15.9 ps across the levels at SS, 23.6 ps inside a bank at FF,
against 30 ps), clamps (1,620 of 1,620), the four-state power cycle (VDD_SC
off for 93 cycles), reset from unknown, SLVT, scan (18,462 flops on 11
chains), supply LVS and channels (9.98 to 10.03 um, bank utilization
55.9%).

Static drop and power of the grade
----------------------------------

Sign-off judges power at 800 MHz in all four configurations (design review
row G2). ``make exit-ir-900`` runs the testbench's workload at 1.111 ns on
the final netlists, takes each level's power at SS from its netlist,
parasitics and the activity of the peak window, with the SRAM estimates
scaled by 1.125, and analyses each level's grid at that load, the banks from
their M6 pins and the top from its bumps. The same chain run at 800 MHz read
power 0.59% (bank) and 0.40% (top) under sign-off's and drops within 0.94%
of sign-off's own on these layouts.

.. code-block:: text

   power at the peak           900 MHz (own)        800 MHz (own)   800 MHz (sign-off)
   bank                        30.01 to 30.05 mW    26.77 to 26.80  26.96 mW
   top with four banks         142.13 mW            126.77          127.28 mW

   drop at 1.25 x peak, 900 MHz   bank     top (to bank 3)   sum     limit
   VDD                            -        1.956%            1.956%  3%
   VDD_SC                         0.744%   1.946%            2.690%  3%
   VSS                            0.748%   2.097%            2.845%  3%

The 800 MHz split (0.75% a bank, 2.25% the top, at 1.25 times peak) would
leave the bank 0.002% at 900 MHz, so the grade's split was derived again
from these drops: 0.79% a bank and 2.21% the top (the specification, Static
IR drop; design review row G1). Loads raised 1.5 times fail the check (VSS
at 4.267%, 7 faults), and a bank without its voltage file fails it as unable
to run. At 800 MHz ``make exit-ir`` gives ``VSS`` 2.556% at bank 3 (bank
0.668% plus top 1.888%), as in release 1.2.

Hand-off and exit criteria
--------------------------

On the same build ``make exit`` passed 5 of 5 criteria (IR at 800 MHz
2.556%, IR at 900 MHz 2.845%, supply LVS with the strap caught, the power
cycle and clamps, the bump view with its bad view caught). ``make handoff``
gathered 112 files from the four runs, ``make check-views`` read every view
back within its tolerance (the ``func_900`` views of the top within 3.16 ps,
its ``func`` views within 1.00 ps), and ``make check-views-bad`` caught
every bad view, the two of the grade among them.

Release build
-------------

The release build ran from a clean clone of commit 8adc4fc (the sources
of run 16 with its records), with an empty ``build`` and release 1.0's,
1.1's and 1.2's tags added: ``make signoff SIGNOFF_JOBS=7
SIGNOFF_ARGS=--release``, so that its four whole runs were also sign-off's
release bars. It took 1 h 45 min (03:36 to 05:21 UTC).

* Both levels' final DEF and netlists are byte for byte those of run 16's
  working build; the GDS of both levels differ only in their date fields
  (every other record of the stream equal).
* ``ssc_bank`` and ``ssc_bank_900``: SIGNOFF PASS, 30 passed each (the
  release bars' ``record`` among them; not applicable: antenna, rebuilt,
  levels, faults). ``ssc_top`` and ``ssc_top_900``: SIGNOFF PASS, 31 passed
  each (not applicable: antenna, rebuilt, faults). Every figure equals run
  16's: setup +120.5 / +64.9 ps (bank, ``func`` / ``func_900``), +129.5 /
  +52.7 ps (top), hold +4.5 ps (bank) and +12.9 ps (top) at FF, power
  26.958 and 127.28 mW.
* The project's checks (``checks``, ``checks-layout``) passed, 2 of 2.
* On the same build: ``make handoff`` gathered 111 files and the manifest
  (commit 8adc4fc, tree clean); ``make check-views`` read every view back
  (the ``func_900`` views of the top within 3.16 ps of sign-off, against the
  check's 8 ps, as in the working build);
  ``make check-views-bad`` caught every bad view; ``make exit`` passed 5 of 5
  criteria (IR 2.556% at 800 MHz and 2.845% at 900 MHz on ``VSS``, supply
  LVS with the strap caught, the power cycle and clamps, the bump view);
  ``make bench-four-state`` passed (15 passed, 0 failed) and ``make model``
  all four protocol models.

Excerpt of the top's release run of the grade::

   PASS  frozen       4 of 4 items passed, 171 s
   PASS  slack        54 of 54 items passed, 561 s
   PASS  corners      14 of 14 items passed, 566 s
   PASS  power        4 of 4 items passed, 1581 s
   PASS  ir           3 of 3 items passed, 2034 s
   PASS  mutants      2 of 2 items passed, 3019 s
   PASS  drc          3 of 3 items passed, 3262 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS ssc_top_900: 31 passed; not applicable: antenna, rebuilt, faults

What failed or was not done
---------------------------

* The first whole runs of both top configurations stopped in power and ir
  with "macro.report: build/signoff/ssc_bank is empty or is not a file":
  ``[[macro]] report`` takes the bank run's ``report.json``, not its folder.
  Both were run again whole.
* The banks' first ``--record`` rows were lost from the work tree before
  they were committed, so both bank configurations were run whole with
  ``--record`` a second time (output in ``build/record``, the levels check
  of the tops reading the earlier bank runs of the same layout in
  ``build/signoff``). ``runs/signoff.csv`` holds only what those four whole
  runs wrote.
* ``make frozen-extract-check`` rebuilt release 1.2 from its tag (with
  release 1.0 inside it), matched all four digests and reproduced both
  committed extracts.
* CI passed in clean clones of commit 2132ef6 and of commit 5da7f73 (the
  release records) with an empty ``HOME``, 5 passed and 0 failed each, the
  early sign-off of all four configurations included.
* The flat L2 link paths read -10.1 ps against the absolute 800 MHz budget
  of 560 ps at 1.111 ns. The grade's budget is its share, 497.8 ps.

Pictures
--------

.. image:: 16_bank_routed.png
   :width: 500

The routed bank of release 2.0: the four data SRAMs along the north edge
with the two tag SRAMs under their outer pair, the logic in the south, the
pins on the south edge. The top is drawn in the README (``flow/ssc_top/routed.png``).

Kirkenes-SSC integration notes
==============================

Kirkenes-SSC is delivered as one hard block, ``ssc_top``, with the four banks placed inside it on their own supply ``VDD_SC``. The chip places one block for each of its eight cores, between the core's load-store and retire units on the north side and its L2 on the south side. The block is 586 x 129.86 um. Its ports and their behaviour are fixed in the interface specification, and its internal design in the specification. These notes give what the chip must provide and what it receives.

Hand-off
--------

``make handoff`` gathers the views of both levels into one folder (``build/handoff`` unless ``HANDOFF`` names another). Every file comes from the layouts that the last whole sign-off runs judged, or from those runs, and the target fails when a file is missing, when a layout or view is not the one that sign-off judged, or when either run did not end in SIGNOFF PASS. The list ``MANIFEST`` names the commit, whether the work tree was clean, each sign-off run with its verdict and the checksum of its report, and for every file its checksum and its source.

.. list-table::
   :header-rows: 1

   * - view
     - ``ssc_top``
     - ``ssc_bank``
   * - layout
     - ``ssc_top.gds``, the four banks merged, pins on drawn metal
     - ``ssc_bank.gds``
   * - abstract
     - ``ssc_top.lef``
     - ``ssc_bank.lef``
   * - timing, functional mode
     - ``ssc_top_SS.lib``, ``ssc_top_TT.lib``, ``ssc_top_FF.lib``, with ``ssc_top_<corner>.budgets.tsv``
     - ``ssc_bank_SS.lib``, ``ssc_bank_TT.lib``, ``ssc_bank_FF.lib``
   * - timing, shift mode
     - ``ssc_top_shift_SS.lib``, ``ssc_top_shift_FF.lib``, with ``ssc_top_shift_<corner>.budgets.tsv``
     - ``ssc_bank_shift_SS.lib``, ``ssc_bank_shift_FF.lib``, with ``ssc_bank_shift_<corner>.budgets.tsv``
   * - timing, 900 MHz grade (``func_900``)
     - ``ssc_top_func_900_SS.lib``, ``ssc_top_func_900_FF.lib``, with ``ssc_top_func_900_<corner>.budgets.tsv``
     - ``ssc_bank_func_900_SS.lib``, ``ssc_bank_func_900_FF.lib``, with ``ssc_bank_func_900_<corner>.budgets.tsv``
   * - netlist
     - ``ssc_top.v``, and ``ssc_top.pg.v`` with supply pins
     - ``ssc_bank.v``, ``ssc_bank.pg.v``
   * - parasitics
     - ``ssc_top.spef``
     - ``ssc_bank.spef``
   * - constraints
     - ``ssc_top_func.sdc``, ``ssc_top_shift.sdc``, and ``sdc/ssc_top_<mode>_<corner>.sdc`` for ``func``, ``func_900`` and ``shift``
     - the same for ``ssc_bank``
   * - power intent
     - ``ssc_top.upf``
     - ``ssc_bank.upf``
   * - bumps
     - ``bumps.csv``
     -
   * - sign-off reports
     - ``reports/ssc_top``
     - ``reports/ssc_bank``

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). Sign-off extracts the parasitics once, since the kit has one set of RC rules, and times that extraction at all three corners, so each level has one SPEF. The SDC of each mode is the file that sign-off read, and ``sdc/`` holds the constraints as sign-off's timer held them at each corner, with the reference registers of the port budgets resolved. The netlists are those that sign-off wrote from the judged layout. The reports hold each run's ``report.json``, a summary of its timing, clock, IR and power checks, the setup and hold paths of each mode and corner, the IR logs of each rail and the power of each instance.

Each timing view of the top is written in a session of its own from sign-off's parasitics and the SDC that sign-off read, without a port driver and with ``scan_mode`` free (Known limits). The session then holds ``scan_mode`` low again, sets sign-off's driver on every input and records its figures and the arrivals at the reference registers of the port budgets in ``ssc_top_<corner>.budgets.tsv``. The reference registers are the ones that sign-off picked at each corner, as ``sdc/`` names them. The bank's views are those that the top's sign-off read.

``make check-views`` reads the views back from the hand-off. It compares the ports, directions, layers and clock pins of each abstract and timing view with the routed layout. It times a core netlist that holds the top alone, through the top's abstract and views, and holds the worst setup and hold of the port paths at each corner within 8 ps of sign-off's. On the release builds (runs 13 and 14) it passes for both levels: the top's port paths read between 0.92 ps worse and 0.44 ps better through its views than in sign-off at every corner. It also times the top's netlist with the banks' abstract and views and holds the result against the flat timing of both netlists. ``make check-views-bad`` shows that the check fails on a view with a port missing and on swapped corners.

Release 2.0 lays both levels out anew at the 900 MHz grade, inside release 1.2's outline, with its pins, their shapes, layers and order, and the same bump view, rails and macros. For the integrator:

* Every netlist, parasitic file, timing view and GDS is new, and test patterns of earlier releases do not apply. The function at the pins is release 1.2's.
* The hand-off adds ``func_900`` views at SS and FF for both levels, written as the shift views are, from the grade's sign-off runs (``reports/ssc_*_900``), and ``make check-views`` reads them back against sign-off's ``func_900`` figures within the tolerance of each level's functional read-back. The ``func_900`` SDC is the functional SDC with ``CLK_PERIOD`` set to 1111; ``sdc/`` holds it as sign-off's timer held it at each corner.
* The banks' power and drop at 800 MHz are as in release 1.2 within 0.1%; at 900 MHz they come from the project's own run (the specification, Static IR drop).

Release 1.2 keeps release 1.1's layouts, netlists, pins, abstracts and functional views, and its final DEF and GDS of both levels carry release 1.1's digests (``make layouts-check``). For the integrator:

* The hand-off adds timing views of the scan-shift mode at SS and FF for both levels, with their budgets, and ``make check-views`` reads them back against sign-off's shift figures (Known limits).
* The interface specification now states the load return credit, nine loads a port, and the specification the exact number of edges that a saturated bank idles after an edge at which the top leaves it empty (Bank pipeline rules). Neither changes the behaviour at the pins.

Release 1.1 changes the bank's input queue only (its ready rule, specification, Bank pipeline rules), as an ECO of release 1.0's layouts. For the integrator:

* The top's pins, their shapes and order, its outline, abstract, netlist, placement, clock tree and wires are release 1.0's. The top's GDS differs only inside the four banks.
* The bank's abstract is unchanged. Its timing views and netlist change: two flops and seven gates were added and three gates removed next to ``req_ready``, and the figures of the views moved by the small amounts that the check-views read-back shows.
* Each bank's scan chain 1 (chain 4 + 2b of the top) is two flops longer, 1,792 in place of 1,790, and the top holds 18,462 scan flops in all. Test patterns of release 1.0 do not apply.
* ``req_ready`` of a bank, inside the block, rises earlier after a backlog; nothing at the top's pins depends on it beyond the throughput that the interface specification states.

Pins
----

The signal pins lie on three edges.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pins
   * - ``st0_``, ``st1_``, ``ld0_``, ``ld1_``, ``ret_``
     - north
     - M7
     - 502
   * - ``l2_``, ``clk``
     - south, under the centre of the partition row
     - M7
     - 595
   * - ``ahb_``, ``hclk``, ``hrst_n``, ``rst_n``, ``pwr_``, ``scan_``
     - west
     - M6
     - 117

``clk`` is on the south edge at x 318.03 um and ``hclk`` on the west edge. The supply pins are M9 straps, ``VDD`` over the south band (y up to 43.55 um), ``VDD_SC`` over the partition row (y from 44.55 um) and ``VSS`` over both. The abstract marks ``clk`` and ``hclk`` as signal pins, and the timing views mark them as clocks.

Bumps
-----

Bumps lie on a 40 um grid, in three rows at y 20, 60 and 100 um and in 14 columns from x 20 um. Bumps over the partition row (x from 52 um, y from 44.55 um) carry ``VDD_SC`` and ``VSS``, and all others ``VDD`` and ``VSS``. Power and ground alternate along each row and each column. This gives 13 ``VDD_SC``, 8 ``VDD`` and 21 ``VSS`` bumps, each 16 um across. The bump view ``bumps.csv`` gives each bump's net and centre, and is generated from the floorplan by ``make top-bumps``. Sign-off's IR analysis feeds each rail at these bumps with an ideal supply, so the package's own drop comes on top of the block's 1.51%, which is the top's own worst drop at the peak load (``VSS`` at ``u_bank3``). With a bank's own grid added, the worst drops at the peak load are 2.05% on ``VSS``, 1.93% on ``VDD_SC`` and 1.40% on ``VDD``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 800 MHz
     - 100 MHz
     - 35 ps
     - 8 ps
   * - ``hclk``
     - 400 MHz, asynchronous to ``clk``
     - 100 MHz
     - 75 ps
     - 8 ps

The uncertainties hold jitter and margin. The views carry no derate, and sign-off derates every cell and net by 5% early and late, the views of the banks included. The core must time the block's views with the same derates. Inside the block the clock skew over the top's registers and the banks' port registers is 23.4 ps at SS and 19.1 ps at FF, and 20.0 ps over a bank's registers and SRAM clock pins, against the specification's 30 ps (run 12, and the release builds of runs 13 and 14).

The insertion delays below are those of the timing views, and the budget references are the clock arrivals at the register from which the port budgets count (next section). Both are counted from the block's clock pin and given for the edge that sign-off's driver (``BUFx2_ASAP7_75t_R``) gives the pin. The views give the insertion delay of any other edge.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - pin slew (ps)
     - insertion, shortest (ps)
     - insertion, longest (ps)
     - budget reference, early (ps)
     - budget reference, late (ps)
   * - SS
     - ``clk``
     - 52.8
     - 407.5
     - 445.4
     - 414.0
     - 475.8
   * - SS
     - ``hclk``
     - 13.2
     - 130.0
     - 138.7
     - 126.4
     - 147.6
   * - TT
     - ``clk``
     - 33.7
     - 291.6
     - 325.2
     - 298.0
     - 342.7
   * - TT
     - ``hclk``
     - 8.8
     - 93.1
     - 99.7
     - 90.7
     - 105.9
   * - FF
     - ``clk``
     - 23.9
     - 224.6
     - 254.5
     - 230.8
     - 266.5
   * - FF
     - ``hclk``
     - 6.5
     - 72.1
     - 77.8
     - 70.6
     - 82.0

The shortest and longest insertion delays are the views' ``min_clock_tree_path`` and ``max_clock_tree_path`` of the pin. They run to every sink of the clock, the protection tables' SRAMs and the banks' clock pins included, without derates.

Port budgets
------------

Each port's budget is an input or output delay against the clock arrival at the top's register nearest the mean arrival of its clock. Minimum delays count from that register's early arrival and maximum delays from its late one, which are the budget references above.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - maximum input and output delay, 800 MHz
     - maximum input and output delay, 900 MHz
     - minimum input and output delay
   * - ``st0_``, ``st1_``, ``ld0_``, ``ld1_``, ``ret_``
     - ``clk``
     - 500 ps
     - 444.4 ps
     - 0 ps
   * - ``l2_``
     - ``clk``
     - 560 ps
     - 497.8 ps
     - 0 ps
   * - ``ahb_``
     - ``hclk``
     - 1,250 ps
     - 1,250 ps
     - 0 ps
   * - ``pwr_sleep_req``, ``pwr_sleep_ack``
     - ``clk``
     - 500 ps
     - 444.4 ps
     - 0 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk``, ``hclk`` for chain 2
     - 250 ps
     - 250 ps
     - 0 ps

The block has two speed grades on one layout: 800 MHz (mode ``func``) and 900 MHz (mode ``func_900``, ``clk`` at 1.111 ns, ``hclk`` unchanged). At 900 MHz the ``clk`` budgets are the same shares of the period as at 800 MHz (40% and 44.8%), because the neighbours run at the same grade. Their wire and clock-to-output delays do not shrink with the period, so a core that keeps its 800 MHz port timing at 900 MHz must check it against the slack that the run records give against the 500 and 560 ps budgets at 1.111 ns.

Sign-off drives every input with ``BUFx2_ASAP7_75t_R`` and loads every output with 5 fF. The core must drive each input at least as strongly, within the maximum input delay, and load each output with at most 5 fF.

Hold at the inputs needs a minimum input delay of 0 ps against the early budget reference, with any driver. An input that changes no earlier than that arrival meets hold at every corner even with an ideal edge. The tightest input is ``scan_in[2]`` at FF, with about 9 ps to spare on an ideal edge and 14.0 ps behind ``BUFx2_ASAP7_75t_R``. Any earlier change needs the core's own check against the views' hold arcs.

``rst_n``, ``hrst_n`` and ``pwr_sc_good`` are asynchronous inputs, and ``pwr_sc_on`` is sampled by the regulator without a clock. Inside the block each is bounded to one ``clk`` period of the grade, and ``scan_en`` into the ``hclk`` flops to one ``hclk`` period. Such a bound counts from or to a register without its clock latency, which a timing view cannot express, so the core must not time these ports as synchronous.

Resets and power-up
-------------------

``rst_n`` and ``hrst_n`` may be asserted at any time, together or alone, and are released synchronously inside the block. Hold each one low for at least four cycles of its own clock with the clock running, so that the synchronizers and the bank resets act. The block raises no ``ready`` while the logic behind the port is in reset, and the first access may be made in the first cycle in which ``ready`` is high. What each reset alone does is given in the interface specification, Resets. Note that ``rst_n`` alone discards dirty lines without writeback, so software must treat the cache contents as lost.

The block powers up in this order:

1. ``VDD`` comes up with ``rst_n`` and ``hrst_n`` low. ``VDD_SC`` may still be off.
2. ``clk`` and ``hclk`` run. After four ``clk`` cycles of ``rst_n`` low, the block holds ``pwr_sc_on`` high, the bank outputs clamped and the banks in reset. Before that ``pwr_sc_on`` is unknown, and the regulator must not act on it.
3. The regulator brings ``VDD_SC`` into range and then raises ``pwr_sc_good``.
4. ``rst_n`` and ``hrst_n`` rise, in either order and before or after ``pwr_sc_good``. The ``clk`` side waits for ``pwr_sc_good``, then releases the banks' resets and clamps and opens its ports.

Sleep and the regulator
-----------------------

``VDD`` must be on whenever the block is used. ``VDD_SC`` is switched by the package regulator on the block's request.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - rule for the chip
   * - ``pwr_sleep_req``
     - to the block
     - a level synchronous to ``clk``. It is raised when the core goes to sleep and lowered to wake. ``pwr_sleep_req`` may fall at any time. A request that is sampled low before the last edge at which the ports accept is abandoned, and the ports stay open; after that edge the block completes the sleep and then wakes.
   * - ``pwr_sleep_ack``
     - from the block
     - high while the banks are flushed, clamped and off, until the ports open again after wake
   * - ``pwr_sc_on``
     - to the regulator
     - ``VDD_SC`` must be kept on while this is high. When it falls the regulator may switch ``VDD_SC`` off.
   * - ``pwr_sc_good``
     - to the block
     - high only while ``VDD_SC`` is within its range, after ``pwr_sc_on`` has risen. It may change at any time, since it passes a two-flop synchronizer on ``clk``. On wake the block takes only samples from the second ``clk`` edge after ``pwr_sc_on`` rises, and after ``rst_n`` the sample of the reset's last edge, with ``pwr_sc_on`` held high through the reset (Resets and power-up), so the regulator may lower it at any time while ``pwr_sc_on`` is low.

Sleep starts only once the open region has ended, so the retire unit must be able to end the region it is in after ``pwr_sleep_req`` rises. The block then flushes every dirty line to the L2, clamps the bank outputs, resets and gates the banks, lowers ``pwr_sc_on`` and, one cycle later, raises ``pwr_sleep_ack``. On wake it raises ``pwr_sc_on``, waits for ``pwr_sc_good``, and releases the banks. The block sets no time limit on the regulator in either direction. The cache is empty after wake, and the protection table and ``PROT_EN`` are kept.

L2 link
-------

The L2 sees one request channel, one fill channel and one writeback channel, each with valid and ready. Apart from the rules below, the L2 may serve the three channels in any order. The rules are those of the interface specification, L2 link rules.

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - The L2 returns exactly one fill for each request, with the request's ``l2_req_id``. Fills of different ids may return in any order, the two fills of one bank included.
     - ``l2_req_id`` names the bank in bits [2:1] and its fill line in bit 0. The block keeps at most one request outstanding for each id, so at most two for each bank, and matches the fill by id alone. A fill with no request outstanding for its id is a protocol error.
   * - The L2 orders a writeback that it has accepted ahead of every later request for the same line, and answers that request with the written data.
     - A bank sends a miss for a line only after the L2 has accepted the line's writeback. If the L2 then returned its older copy, committed stores would be lost (the design review, row R4).
   * - ``rst_n`` resets the L2's end of the link as well. Every request that the L2 has taken from this block and not yet answered is dropped, and no fill of such a request reaches the block after ``rst_n`` rises.
     - The block drops every ``valid`` of the link and forgets its outstanding requests while ``rst_n`` is low. A late fill would be installed under the line of a miss after reset (the design review, row R5).
   * - A writeback that the L2 has accepted is kept and written, also across ``rst_n``.
     - Writebacks carry only committed data.

The region model reports a stale fill when the L2 breaks the ordering rule, and a fill without a request when ``rst_n`` leaves the L2's end of the link running.

Scan
----

Scan is full scan with muxed scan flops. ``scan_mode`` high holds the clamps open, keeps ``pwr_sc_on`` high and enables the bank clock gates, so ``VDD_SC`` must be on for every scan test. ``scan_en`` selects shift. Each chain stays inside one level, one clock and one rail.

.. list-table::
   :header-rows: 1

   * - chain
     - level
     - clock
     - rail
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1
     - top
     - ``clk``
     - ``VDD``
     - 1,932 each
     - not inverted
   * - 2
     - top
     - ``hclk``
     - ``VDD``
     - 270
     - not inverted
   * - 3 + 2b
     - bank b (0 to 3)
     - ``clk`` through the bank's clock gate
     - ``VDD_SC``
     - 1,790
     - not inverted
   * - 4 + 2b
     - bank b (0 to 3)
     - ``clk`` through the bank's clock gate
     - ``VDD_SC``
     - 1,792 (1,790 in release 1.0)
     - not inverted

The lengths and polarities are those that the project's scan check measured on the layouts of release 1.0 (runs 12 and 13) and of release 1.1 (run 14). The bank chains leave the banks through their clamps. Each chain ends on a register that reset sets, so ``scan_out`` is known once reset has acted.

Power intent
------------

``ssc_top.upf`` defines ``PD_TOP`` on ``VDD`` and ``PD_BANK`` on ``VDD_SC`` for ``u_bank0`` to ``u_bank3``, with the power states RUN (both rails on) and SLEEP (``VDD_SC`` off). The isolation of each bank's outputs is the row of AND gates of its clamp, placed in the top on ``VDD`` and controlled by that bank's copy of ``iso_n``, so no isolation cell is inserted. Both rails run at the same voltage, so there are no level shifters. ``ssc_bank.upf`` puts the whole bank in ``PD_BANK``.

Known limits
------------

.. list-table::
   :header-rows: 1

   * - limit
     - effect for the chip
   * - The shift-mode views exist at SS and FF only, for setup at SS and hold at FF with the 100 MHz shift clocks. They are written, like sign-off's shift mode, with ``scan_mode`` and ``scan_en`` held at 1, so neither pin has an arc in them.
     - The core must hold ``scan_mode`` and ``scan_en`` at 1 when it times shift with these views. The change of ``scan_en`` between shift and capture is timed by the functional views.
   * - The views are written by the layout tool's timer, which, unlike sign-off's, does not carry the slew of a net held constant by case analysis into the gate that the net enters. With ``scan_mode`` held low, one such net (252 ps of slew at SS) made the ``ret_done`` path 8.4 ps faster in the SS view than in sign-off. The functional views are therefore written with ``scan_mode`` free.
     - Every arc takes the worst slew of its gates' inputs, so a port path reads up to 0.92 ps worse through the views than in sign-off (runs 13 and 14), and never better by more than 0.44 ps. Arcs that only ``scan_mode`` opens are in the views too; the core holds ``scan_mode`` low in operation.
   * - The shift views of the top keep ``scan_mode`` held, although the layout tool's timer then drops the slew of the nets that it holds (previous row). Left free, as in the functional views, it adds the clamp enable's path from its register to the arc of every bank chain's ``scan_out``, a path that ``scan_mode`` blocks in shift.
     - In run 15, written with ``scan_mode`` free, ``scan_out[3]`` read setup 165 ps and ``scan_out[10]`` hold 168 ps worse than sign-off at SS. Held, the worst setup and hold of the port paths read back between 0.45 ps worse and 0.35 ps better than sign-off at SS and FF, and each chain port between 2.0 ps worse and 1.5 ps better. Compared port by port, single functional inputs read hold up to 7.1 ps better than sign-off at SS, as they do through the functional views.
   * - Inside the top's shift views the banks are timed by their functional views, as sign-off times them in both modes. The bank's shift views are written from sign-off's parasitics and the bank's shift SDC.
     - The bank's shift views serve a reader who times the bank alone. In run 15 their worst port paths read back between 0.59 ps worse and 1.52 ps better than the bank's sign-off at SS and FF, and each chain port within 0.54 ps.
   * - The protection tables' SRAMs have a typical view only.
     - Their paths and their power are estimates, derated by 10%.
   * - The banks' functional views are written from the layout flow's parasitics.
     - Paths out of a bank read about 6 ps worse through its views than flat at SS. Only the top's views serve the chip.

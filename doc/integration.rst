Kirkenes-SSC integration notes
==============================

Kirkenes-SSC is delivered as one hard block, ``ssc_top``, with the four banks placed inside it on their own supply ``VDD_SC``. The chip places one block for each of its eight cores, between the core's load-store and retire units on the north side and its L2 on the south side. The block is 586 x 125 um. Its ports and their behaviour are fixed in the interface specification, and its internal design in the specification. This note lists what the chip must provide and what it receives.

L2 link
-------

The L2 sees one request channel, one fill channel and one writeback channel, each with valid and ready. Apart from the rules below, the L2 may serve the three channels in any order.

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - The L2 returns exactly one fill for each request, with the request's ``l2_req_id``. Fills of different ids may return in any order.
     - The block keeps at most one request outstanding for each id (one for each bank) and matches the fill by id alone. A fill with no request outstanding for its id is a protocol error.
   * - The L2 orders a writeback that it has accepted ahead of every later request for the same line, and answers that request with the written data.
     - A bank sends a miss for a line only after the L2 has accepted the line's writeback. If the L2 then returned its older copy, committed stores would be lost (review row R4).
   * - ``rst_n`` resets the L2's end of the link as well. Every request that the L2 has taken from this block and not yet answered is dropped, and no fill of such a request reaches the block after ``rst_n`` rises.
     - The block drops every ``valid`` of the link and forgets its outstanding requests while ``rst_n`` is low. A late fill would be installed under the line of the first miss after reset (review row R5).
   * - A writeback that the L2 has accepted is kept and written, also across ``rst_n``.
     - Writebacks carry only committed data.

The region model reports a stale fill when the L2 breaks the ordering rule, and a fill without a request when ``rst_n`` leaves the L2's end of the link running.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup uncertainty
     - hold uncertainty
     - pin
   * - ``clk``
     - 800 MHz
     - 100 MHz
     - 35 ps
     - 8 ps
     - south edge, under the centre of the partition row
   * - ``hclk``
     - 400 MHz, asynchronous to ``clk``
     - 100 MHz
     - 75 ps
     - 8 ps
     - west edge

The uncertainties hold jitter and margin. The port budgets are the specification's, as input and output delays against the block's clock pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - ``st0_``, ``st1_``, ``ld0_``, ``ld1_``, ``ret_``
     - ``clk``
     - 500 ps
   * - ``l2_``
     - ``clk``
     - 560 ps
   * - ``ahb_``
     - ``hclk``
     - 1,250 ps
   * - ``pwr_sleep_req``, ``pwr_sleep_ack``
     - ``clk``
     - 500 ps
   * - ``scan_``
     - both
     - 250 ps, in ``shift``

``rst_n``, ``hrst_n`` and ``pwr_sc_good`` are asynchronous inputs, and ``pwr_sc_on`` is sampled by the regulator without a clock. These four are timed with a maximum delay of one ``clk`` period. The constraints are ``constraints/ssc_top_func.sdc`` and ``constraints/ssc_top_shift.sdc``.

Resets
------

``rst_n`` and ``hrst_n`` may be asserted at any time, together or alone, and are released synchronously inside the block. Hold each one low for at least four cycles of its own clock with the clock running, so that the synchronizers and the bank resets act. The block raises no ``ready`` while the logic behind the port is in reset, and the first access may be made in the first cycle in which ``ready`` is high. What each reset alone does is given in the interface specification, Resets. Note that ``rst_n`` alone discards dirty lines without writeback, so software must treat the cache contents as lost.

Power sequencing
----------------

``VDD`` must be on whenever the block is used. ``VDD_SC`` is switched by the package regulator on the block's request.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - rule for the chip
   * - ``pwr_sleep_req``
     - to the block
     - a level synchronous to ``clk``. It is raised when the core goes to sleep and held until ``pwr_sleep_ack`` rises, and lowered to wake.
   * - ``pwr_sleep_ack``
     - from the block
     - high while the banks are flushed, clamped and off
   * - ``pwr_sc_on``
     - to the regulator
     - ``VDD_SC`` must be kept on while this is high. When it falls the regulator may switch ``VDD_SC`` off.
   * - ``pwr_sc_good``
     - to the block
     - high only while ``VDD_SC`` is within its range, after ``pwr_sc_on`` has risen

Sleep starts only once the open region has ended, so the retire unit must be able to end the region it is in after ``pwr_sleep_req`` rises. The block then flushes every dirty line to the L2, clamps the bank outputs, resets and gates the banks, lowers ``pwr_sc_on`` and raises ``pwr_sleep_ack``. On wake it raises ``pwr_sc_on``, waits for ``pwr_sc_good``, and releases the banks. The cache is empty after wake, and the protection table and ``PROT_EN`` are kept.

Bumps
-----

Bumps lie on a 40 um grid, in three rows at y 20, 60 and 100 um and in 14 columns from x 20 um. Bumps over the partition row (x from 52 um, y from 39.69 um) carry ``VDD_SC`` and ``VSS``. All other bumps carry ``VDD`` and ``VSS``. Power and ground alternate along each row and each column. This gives 13 ``VDD_SC``, 8 ``VDD`` and 21 ``VSS`` bumps, each 16 um across. The bump view is ``flow/ssc_top/bumps.csv``, generated from the floorplan by ``make top-bumps``.

Scan
----

Scan is full scan with muxed scan flops. ``scan_mode`` high holds the clamps open, keeps ``pwr_sc_on`` high and enables the bank clock gates, so ``VDD_SC`` must be on for every scan test. ``scan_en`` selects shift.

.. list-table::
   :header-rows: 1

   * - chain
     - level
     - clock
     - length (flops)
   * - 0, 1
     - top
     - ``clk``
     - set by the top's stitch
   * - 2
     - top
     - ``hclk``
     - set by the top's stitch
   * - 3 + 2b, 4 + 2b
     - bank b (0 to 3)
     - ``clk`` through the bank's clock gate
     - 1,588 each at the last bank placement

Each chain stays inside one level and one clock. The bank chains leave the banks through their clamps.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the block with the four banks merged, pins on drawn metal
   * - LEF
     - abstract of ``ssc_top`` with pins on M7 and M6 and the supply pins
   * - Liberty
     - timing models at the slow (SS, 0.63 V, 100 C), typical and fast corners, each written in a session of its own from the functional SDC without the port driver
   * - netlist
     - routed Verilog netlist of the top and of the bank
   * - SPEF
     - extracted parasitics of the top and of the bank
   * - SDC
     - ``constraints/ssc_top_func.sdc`` and ``constraints/ssc_top_shift.sdc``
   * - UPF
     - ``power/ssc_top.upf`` with ``PD_TOP`` on ``VDD``, ``PD_BANK`` on ``VDD_SC`` and the clamps named as its isolation
   * - bump view
     - ``flow/ssc_top/bumps.csv``

``make bank-handoff`` writes the bank's GDS, netlist, SPEF, LEF, SDC and its slow, typical and fast Liberty, and ``make top-handoff`` writes the same views of the routed top. ``make handoff`` gathers both levels' views with the constraints, UPF, bump view and sign-off reports into ``build/handoff`` with a checksum list. The top's timing views carry no input driver, so the core's own drivers set the input edges; with ideal edges their own sessions show hold misses of up to 6.6 ps at SS on input paths, which the sign-off's driver removes.

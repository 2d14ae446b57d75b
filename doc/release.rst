Kirkenes-SSC release 1.0
========================

Release 1.0 is commit 0dcf88a of this repository. ``make signoff`` ran from a
clean clone of that commit, with an empty build folder, and then the
hand-off, its read-back, the exit criteria and sign-off's release bars ran
on the same build (run 13, ``runs/13_release.rst``). Later commits change
only documents and run records.

Contents
--------

* RTL of ``ssc_top`` and ``ssc_bank``, frozen at commit 753db27, with
  ``SETS`` = 64: four banks of 2-way, 64 sets of 32-byte lines, committed
  and shadow copies of every word, two fill lines and two writeback lines a
  bank.
* The testbench, the two protocol models and the project's checks.
* Constraints of the functional and scan shift modes of both levels, and
  the UPF of both levels.
* The synthesis, scan, floorplan, power grid, placement, clock tree,
  routing and repair scripts of both levels.
* The hand-off that ``make handoff`` gathers from the signed-off layouts:
  GDS, abstract LEF, Liberty at SS, TT and FF, netlists with and without
  supply pins, SPEF, SDC of both modes, UPF, the bump view and sign-off's
  reports, with a manifest that names the commit and the runs.
* The specification, the interface specification, the integration notes
  and the design review, in ``doc/``.

Results
-------

All figures are those of the release build (run 13).

.. list-table::
   :header-rows: 1

   * - check
     - ``ssc_bank``
     - ``ssc_top``
   * - whole sign-off run
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - release bars (``--release``)
     - SIGNOFF PASS, 29 checks passed, nothing open
     - SIGNOFF PASS, 30 checks passed, nothing open
   * - setup and hold slack, worst of every mode and corner
     - +96.8 ps, +13.3 ps
     - +58.4 ps, +13.8 ps
   * - power at the workload peak
     - 26.96 mW
     - 127.4 mW with four banks
   * - static IR drop, sign-off's own
     - 0.53%
     - 1.51%
   * - routed utilization
     - 55.8%
     - 64.3%

The project's checks on the final layouts pass: clamps (1,620 of 1,620
bits), the four-state power cycle, reset from unknown, SLVT share (0.6% and
6.5%), scan chains, flat timing across the levels (setup +56.7 ps, hold
+13.3 ps), clock skew across the levels (23.4 ps at SS), supply LVS and
channels. The exit criteria pass: static IR drop at 1.25 times the peak at
most 2.56% on a rail (``VSS``), against 3%; ``VDD_SC`` apart from ``VDD`` on
every bank, and the check fails on a shorting strap; the four-state power
cycle with ``VDD_SC`` off for 93 cycles; and the bump view of 42 bumps. The
hand-off of 73 files reads back: the bank's views time the top from 5 ps
better to 15 ps worse than flat, and the top's views hold every port path
within 0.92 ps of sign-off at SS, TT and FF.

Open items
----------

* Sign-off's mutants check lists survivors at both levels, each traced in
  run record 12: equivalent or unreachable at the top's pins, except an open
  clamp enable, which only the project's four-state clamps run kills.
* The order in which two waiting fills are installed is reachable only in
  the pipeline model, not from the top's pins.
* With every port saturating one bank, a second write-buffer stall before
  the backlog clears leaves the bank idle for two cycles.
* The first AHB transfer may start only at the third rising edge of
  ``hclk`` after ``hrst_n`` rises.
* The SRAMs' views are typical only, so slack next to them, power and IR
  drop are estimates; the SRAM powers are the requirements' estimates.
* The timing views are of the functional mode only, and the top's are
  written with ``scan_mode`` free (integration notes, Known limits).

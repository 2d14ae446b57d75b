Kirkenes-SSC releases
=====================

Release 2.0
-----------

Release 2.0 is commit 8adc4fc of this repository, tagged ``v2.0``. It lays
both levels out anew at a 900 MHz speed grade (``clk`` at 1.111 ns, mode
``func_900``; the specification, Speed grade) and signs off both grades on
the same layouts, four configurations in all: ``ssc_bank`` and ``ssc_top``
at 800 MHz, ``ssc_bank_900`` and ``ssc_top_900`` with ``func_900`` beside
the level's own modes (run 16, ``runs/16_speed_grade_900.rst``). ``make
signoff SIGNOFF_ARGS=--release`` ran from a clean clone of the release
commit with an empty build folder, so that its four whole runs were also
sign-off's release bars: all four gave SIGNOFF PASS, on final DEF and
netlists byte-equal to those of run 16's working build, and the project's
checks passed. The hand-off, its read-back with the bad views caught, and
the exit criteria then ran on the same build. The sign-off record,
``runs/signoff.csv``, is that of run 16's whole runs with ``--record`` on
the same layouts; the release runs matched it.

What changed
~~~~~~~~~~~~

* RTL and testbench: none. The RTL stays frozen at commit 4cbf55c and the
  testbench equals the locked copy.
* Constraints: the functional SDCs of both levels take the period as
  ``CLK_PERIOD`` (1250 ps when unset), with every ``clk`` port budget a share
  of it and every bound of one period following it. The grade's budgets are
  written as shares (``input_pct``, ``output_pct``) in
  ``constraints/ssc_*_900.budgets.toml``.
* Layouts: both levels are synthesized and laid out at 1.111 ns by their own
  flows from the RTL, on release 1.2's floorplan (no script of the floorplan,
  grid, tree or repair changed). ``[frozen]`` holds ports, pins, pin order and
  outline to release 1.2's layout, through extracts of it in ``flow/frozen``
  (``make frozen-extract``, ``frozen-extract-check``, ``frozen-extract-bad``).
* Sign-off: ``ssc_bank_900`` includes ``ssc_bank`` whole, the two top
  configurations share ``signoff/ssc_top.common.toml`` and the same limits,
  budgets and bump sources, and each top names its bank run's report.
  ``make signoff`` runs both grades of a level side by side.
* Checks: flat timing in ``func_900`` (``make check-flat-timing-900``), the
  grade's static drop from the project's own power run at 1.111 ns (``make
  exit-ir-900``), ``make path-classes`` for the run records.
* Hand-off: the ``func_900`` SDC and Liberty views at SS and FF of both
  levels, read back by ``make check-views``.

Results
~~~~~~~

All figures are those of the release build (run 16, Release build), which
equal those of run 16's working build on the same layouts.

.. list-table::
   :header-rows: 1

   * - check
     - ``ssc_bank`` / ``ssc_bank_900``
     - ``ssc_top`` / ``ssc_top_900``
   * - whole sign-off run with the release bars (``--release``)
     - SIGNOFF PASS, 30 checks passed each, nothing open
     - SIGNOFF PASS, 31 checks passed each, nothing open
   * - setup slack, worst of every mode and corner, ``func`` / ``func_900``
     - +120.5 ps / +64.9 ps
     - +129.5 ps / +52.7 ps
   * - hold slack, worst of every mode (FF)
     - +4.5 ps
     - +12.9 ps
   * - power at the workload peak, 800 MHz (sign-off)
     - 26.96 mW
     - 127.3 mW with four banks
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 26 of 30, 20 of 20

The project's checks on the final layouts pass: clamps (1,620 of 1,620
bits), the four-state power cycle (``VDD_SC`` off for 93 cycles), reset from
unknown, SLVT share (1.2% and 8.6%), scan chains (18,462 flops on 11
chains), flat timing across the levels (``func`` setup +128.9 ps, hold
+11.3 ps; ``func_900`` setup +52.1 ps, hold +11.3 ps), clock skew (worst
23.6 ps, a bank's registers and SRAMs at FF), supply LVS and channels (9.98
to 10.03 um). The exit criteria pass, 5 of 5: static IR
drop at 1.25 times the peak at most 2.556% on a rail at 800 MHz and 2.845%
at 900 MHz (``VSS``, bank 3), against 3%; supply LVS with the strap caught;
the power cycle and clamps; the bump view. The hand-off of 111 files reads
back (the ``func_900`` views of the top within 3.16 ps of sign-off), and
every bad view is caught. ``make bench-four-state`` passes (15 passed) and
``make model`` passes all four protocol models.

Open items
~~~~~~~~~~

* The bank's hold slack at FF, +4.5 ps, is thinner than release 1.2's
  +13.3 ps; flat hold across the levels is +11.3 ps.
* At 1.111 ns the L2 link's flat port paths read -10.1 ps against the
  absolute 800 MHz budget of 560 ps; the grade's budget, 497.8 ps, is met.
* The grade's power and drop come from the project's own run at 1.111 ns,
  in which the testbench runs ``hclk`` at 2.234 ns, and the SRAMs' read-data
  nets carry no activity there, so they are estimates.
* Mutants that sign-off lists as survivors, as in release 1.2 (the RTL is
  unchanged).
* Left as in release 1.2, since the testbench is locked for this release:
  the saturation run's cycle model gaps (second misses, AHB table commands,
  ``ldN_rready`` low; the both-pairs phase at 56 to 87%), no case with three
  banks answering one port at once in the return-path run, the fill install
  order reachable only in the pipeline model.
* The first AHB transfer may start only at the third rising edge of
  ``hclk`` after ``hrst_n`` rises; the top's functional views are written
  with ``scan_mode`` free; the SRAMs' views are typical only.
* The specification's cell limits for sign-off (42,000 a bank, 32,000 the
  top) are twice the requirements' estimates and serve as ceilings.

Release 1.2
-----------

Release 1.2 is commit fd49040 of this repository, tagged ``v1.2``. It changes
no RTL and no layout: it adds to the saturation run the phases with every
port alternating between two banks and holds every edge of a saturated bank
exactly, proves the idle edges of two banks behind the crossbar in a fourth
protocol model, holds the return path to exact cycles, and adds timing views
of the scan-shift mode to the hand-off (run 15, ``runs/15_release_1_2.rst``).
``make signoff`` ran from a clean clone of the release commit, with an empty
build folder, and then the hand-off, its read-back, the exit criteria and
sign-off's release bars ran on the same build.

What changed
~~~~~~~~~~~~

* RTL and layouts: none. ``make signoff`` builds release 1.1's layouts (release
  1.0 from tag ``v1.0``, the bank's ECO, the frozen top) and ``make
  layouts-check`` then requires the final DEF and GDS of both levels to carry
  release 1.1's digests (``flow/eco/release_1_1.sha256``, the table under
  Release 1.1 below); it fails, as it must, on a changed digest and on a
  changed DEF (``make layouts-check-bad``).
* Testbench: the saturation run's rate model became a cycle model of the port
  queues, the crossbar's grant, the bank's ready loop and the return queues,
  fed from the pins, with phases of every port alternating between banks 0
  and 1, 0 and 3, and both pairs at once; the new run ``+test=returns``
  holds the return path to exact cycles. Each test starts from an initial
  block of its own, which cut the compiled bench's build from over 20
  minutes to about 3.
* Models: the pair model, ``model/bank_pair.m``, with eight rules.
* Hand-off: Liberty of the shift mode at SS and FF for both levels, with
  budgets, read back by ``make check-views``.
* Documents: the specification gives the exact idle edges owed to an edge
  that the top leaves empty and names the table command's hold among those
  edges; the interface specification gives the load return credit of nine
  loads a port; design review rows P1 to P3.

Results
~~~~~~~

All figures are those of the release build (run 15). The layouts are
release 1.1's, so the physical figures equal release 1.1's.

.. list-table::
   :header-rows: 1

   * - check
     - ``ssc_bank``
     - ``ssc_top``
   * - whole sign-off run
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - release bars (``--release``)
     - SIGNOFF PASS, 30 checks passed, nothing open
     - SIGNOFF PASS, 30 checks passed, nothing open
   * - setup and hold slack, worst of every mode and corner
     - +94.8 ps, +13.3 ps
     - +58.4 ps, +13.8 ps
   * - power at the workload peak
     - 26.96 mW
     - 127.4 mW with four banks
   * - static IR drop, sign-off's own
     - 0.53%
     - 1.51%
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 26 of 30, 20 of 20

The project's checks on the final layouts pass, with release 1.1's
figures: clamps (1,620 of 1,620 bits), the four-state power cycle, reset
from unknown, SLVT share (0.6% and 6.5%), scan chains (18,462 flops on 11
chains), flat timing across the levels (setup +56.7 ps, hold +13.3 ps),
clock skew across the levels (23.4 ps at SS), supply LVS and channels. The
exit criteria pass: static IR drop at 1.25 times the peak at most 2.56% on a
rail (``VSS``), against 3%. The hand-off of 82 files reads back,
the shift views within 1.6 ps of sign-off's shift figures. ``make model``
passes all four models and ``make model-faults`` all 31 rules.
``+test=saturation`` passes on seeds 1 to 20 and 22 and ``+test=returns`` on
seeds 1 to 12.

Open items
~~~~~~~~~~

* Mutants that sign-off lists as survivors: in the bank three of release
  1.0, at the top four of release 1.0 (run records 12 and 15).
* The saturation run's cycle model covers neither second misses, nor AHB
  table commands, nor ``ldN_rready`` low, and no case makes a faulting store
  or the commit barrier leave a bank empty; the phase with both pairs keeps
  only 56 to 87% of the accesses waiting.
* The return-path run has no case with three banks answering one port at
  once.
* The order in which two waiting fills are installed is reachable only in
  the pipeline model, not from the top's pins.
* The first AHB transfer may start only at the third rising edge of
  ``hclk`` after ``hrst_n`` rises.
* The SRAMs' views are typical only, so slack next to them, power and IR
  drop are estimates.
* The top's functional views are written with ``scan_mode`` free, its
  shift views with it held; single input ports read hold up to 7.1 ps better
  through the views than in sign-off (integration notes, Known limits).

Release 1.1
-----------

Release 1.1 is commit 87e04a0 of this repository, tagged ``v1.1``. It
removes release 1.0's one shortfall against the requirements' throughput
item, the two idle cycles of a saturated bank after a second write-buffer
stall, by a new ready rule in the bank's input queue. The change was made as
a functional ECO on release 1.0's routed databases: the bank's layout is
patched and the top's is kept whole (run 14, ``runs/14_release_1_1_eco.rst``).
``make signoff`` ran from a clean clone of the release commit, with an empty
build folder, and then the hand-off, its read-back, the exit criteria and
sign-off's release bars ran on the same build.

What changed
~~~~~~~~~~~~

* RTL: ``rtl/ssc_bank_queue.sv`` only. ``req_ready`` counts the requests on
  their way through the top in two new history flops and rises whenever the
  bank's five places can take them and one more (specification, Bank
  pipeline rules). The RTL is frozen at commit 4cbf55c.
* Bank layout: release 1.0's routed bank, patched by ``make bank-eco``: 9
  cells added, 3 removed, none resized or moved, 35 nets rerouted; the two
  new flops are on the clock tree's leaf beside ``req_ready`` and on scan
  chain 1, which now holds 1,792 flops.
* Top layout: release 1.0's, kept whole (netlist, placement, clock tree,
  wires, pins and outline); its GDS is merged again around the new bank.
* Pins, outline, budgets, LEF abstracts: unchanged. The bank's timing views
  change only in their figures.
* Verification: the directed run ``+test=saturation``, the queue model, and
  design review rows Q1 to Q11.

Start of the ECO
~~~~~~~~~~~~~~~~

``make eco-start`` rebuilds release 1.0 from tag ``v1.0`` (commit 0dcf88a)
in ``build/release_1_0`` and fails unless the tag exists and these digests
match (``flow/eco/release_1_0.sha256``; the GDS digest is the SHA-256 of the
stream with the dates of the library and its structures set to zero,
``scripts/gds_digest.py``):

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``ssc_bank`` final DEF
     - ``ecb8290d73832ba410d73eba1a6cd6ac0524a898382b73766635ca7dc9b85038``
   * - ``ssc_bank`` final GDS
     - ``6948cc883252faf32e185501dc04427960e442447dc4247c1428ff7ebe1e08df``
   * - ``ssc_top`` final DEF
     - ``b6790068941aa46dbfe1e0f38045cba2fe1f83c877bf9d1c864129e22555e938``
   * - ``ssc_top`` final GDS
     - ``efc3d06eac2917b4be66be1348fa275023241d9b18fad2cae6f2396161df4054``

The release build's final layouts have these digests, taken the same way;
the top's DEF is release 1.0's:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``ssc_bank`` final DEF
     - ``2950c1ec6cf946ce6ce867c0e04527f2d9cfe072c52bbe0438412ed22a7836dc``
   * - ``ssc_bank`` final GDS
     - ``534f3507c72bfd65ee5201b594457ea60dd83c6aa972bc1caed5cc8b82ff9748``
   * - ``ssc_top`` final DEF
     - ``b6790068941aa46dbfe1e0f38045cba2fe1f83c877bf9d1c864129e22555e938``
   * - ``ssc_top`` final GDS
     - ``82f6e9609df70d9137783d1e6b99ef54d349f4ee0219db3e0454e48f425145b3``

Results
~~~~~~~

All figures are those of the release build (run 14).

.. list-table::
   :header-rows: 1

   * - check
     - ``ssc_bank``
     - ``ssc_top``
   * - whole sign-off run
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - release bars (``--release``)
     - SIGNOFF PASS, 30 checks passed, nothing open
     - SIGNOFF PASS, 30 checks passed, nothing open
   * - frozen
     - 9 cells added, 3 removed, 0 resized, 0 moved, 35 nets rerouted
     - kept whole: the final DEF is release 1.0's
   * - setup and hold slack, worst of every mode and corner
     - +94.8 ps, +13.3 ps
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
   * - mutants caught, all and control
     - 30 of 30, 16 of 20
     - 26 of 30, 20 of 20

The project's checks on the final layouts pass: clamps (1,620 of 1,620
bits), the four-state power cycle, reset from unknown, SLVT share (0.6% and
6.5%), scan chains (18,462 flops on 11 chains), flat timing across the
levels (setup +56.7 ps, hold +13.3 ps), clock skew across the levels
(23.4 ps at SS), supply LVS and channels. The exit criteria pass with
release 1.0's figures: static IR drop at 1.25 times the peak at most 2.56%
on a rail (``VSS``), against 3%. The hand-off of 73 files reads back: the
bank's views time the top from 5 ps better to 15 ps worse than flat, and
the top's views hold every port path within 0.92 ps of sign-off. The start
check fails, as it must, on a changed digest, a missing tag and a cut GDS
(``make eco-start-check-bad``).

Open items
~~~~~~~~~~

* Mutants that sign-off lists as survivors: in the bank three of release
  1.0 and the ready rule's take term stuck at 0, which shows only after an
  edge that the top leaves empty (run record 14); at the top those of
  release 1.0, traced in run record 12.
* The saturation run has no phase with every port alternating between two
  banks, and does not count exactly the idle edges that the specification
  allows after an edge that the top leaves empty.
* The order in which two waiting fills are installed is reachable only in
  the pipeline model, not from the top's pins.
* The first AHB transfer may start only at the third rising edge of
  ``hclk`` after ``hrst_n`` rises.
* The SRAMs' views are typical only, so slack next to them, power and IR
  drop are estimates; the SRAM powers are the requirements' estimates.
* The timing views are of the functional mode only, and the top's are
  written with ``scan_mode`` free (integration notes, Known limits).

Release 1.0
-----------

Release 1.0 is commit 0dcf88a of this repository. ``make signoff`` ran from a
clean clone of that commit, with an empty build folder, and then the
hand-off, its read-back, the exit criteria and sign-off's release bars ran
on the same build (run 13, ``runs/13_release.rst``). Later commits change
only documents and run records.

Contents
~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~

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

13: release 1.0, both levels from a clean checkout, hand-off read back, release bars
=====================================================================================

The release run: ``make signoff`` in a fresh clone with an empty build
folder, then, on the same build, ``make handoff``, ``make check-views``,
``make check-views-bad``, ``make exit`` and sign-off's release bars
(``signoff run signoff/NAME.toml --release``) for each level, each with its
own output folder. The RTL is the one frozen at commit 753db27, and the
layout scripts are those of run 12; the layout tool ran on four threads and
sign-off with 12 cores (8 for the bank's release run).

Changes since run 12
--------------------

Only the writing of the top's timing views, the read-back's notes and the
exit criteria's work folder changed. None changes a layout or what sign-off
reads, so the layouts are those of run 12.

- Top views (commit cad0d31): the port budgets' reference registers are the
  ones that sign-off picked at each corner, read from its resolved SDC. The
  hand-off session had picked its own register at the mean clock arrival,
  and registers alike in mean arrival differ in late arrival
  (``u_l2_arbiter.fill_data[253]`` against sign-off's
  ``u_return0.entry[537]``, 2 ps at SS).
- Top views (commit 4bc929b): the views are written with ``scan_mode`` free.
  The remaining gap of run 12's read-back, the ``ret_done`` output setup at
  SS, was traced to one gate. On that path ``_20498_`` (NAND2x1) switches on
  input B, and its input A is a net that ``scan_mode``'s case analysis holds
  at 1, driven with 252 ps of slew at SS. Sign-off's timer reads the gate's
  output slew as 57.2 ps, from the A arc, where the layout tool's timer,
  which writes the views, gives the held net 14.8 ps of slew, so that the
  B arc's 15.8 ps stands; the next buffer
  (``rebuffer5445``) is then 8.4 ps slower in sign-off (29.3 against
  20.9 ps). With ``scan_mode`` free while the model is written, every arc
  takes the worst slew, and ``scan_mode`` is held low again for the
  session's own figures. ``signoff/pending`` is empty since.
- Exit criteria (commit 0dcf88a): ``make exit`` writes under ``build/exit``
  in place of a fixed path of one machine.

Clean checkout
--------------

``make signoff`` ran first in a fresh clone of commit 4bc929b (57 minutes)
and ended with 2 of 2 steps passed; the fix of the exit criteria's folder
followed, and the release run was made again from a fresh clone of commit
0dcf88a (64 minutes):

::

    ssc_bank: SIGNOFF PASS ssc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ssc_top: SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 2 passed, 0 failed

Both runs gave exactly the figures of run 12 and of ``runs/signoff.csv``:
bank setup +96.8 ps, hold +13.3 ps, 26.96 mW, IR 0.53%, 55.8% routed; top
setup +58.4 ps, hold +13.8 ps, 127.4 mW, IR 1.51%, 34,560 placed cells.
The project's checks on the final layouts, in the same run:

::

    check-clamps: PASS, 0 faults, 1620 bank output bits in 4 banks, 1620 clamp gates
    check-power-cycle: PASS, 0 errors, 2 writebacks, VDD_SC off for 93 cycles
    check-reset-x: PASS, RTL and netlist of the top and of the bank
    check-vt: PASS, ssc_bank SLVT 107 of 19095 cells, 0.6% against at most 28%
    check-vt: PASS, ssc_top SLVT 2232 of 34560 cells, 6.5% against at most 28%
    check-scan: PASS, ssc_bank 2 chains, 3580 flops, 0 faults, every chain shifts
    check-scan: PASS, ssc_top 11 chains, 18454 flops, 0 faults, every chain shifts
    check-flat-timing: PASS, worst setup 0.0567 ns (func SS), worst hold 0.0133 ns (func FF) over 4 flat sessions
    check-clock-levels: PASS, 10 skews judged, worst top registers, bank port registers at SS: 23.4 ps against 30 ps
    check-supply-lvs: PASS, VDD_SC of u_bank0, u_bank1, u_bank2, u_bank3 is one net with the top's VDD_SC pins, apart from VDD and VSS
    check-channels: PASS, channels 9.98, 9.98, 10.03 um, bank utilization 55.82%

Hand-off and read-back
----------------------

``make handoff`` gathered 73 files from the judged layouts and the two runs
(manifest: commit 0dcf88a, tree clean, both runs SIGNOFF PASS) and wrote the
top's views again. ``make check-views`` read every view back, and ``make
check-views-bad`` saw it fail on an abstract without one port and on
swapped corners::

    check-bank-views: PASS, 788 ports and clock clk as laid out, the top timed with the views from 5 ps better to 15 ps worse than flat in 4 sessions
    check-top-views: PASS, 1214 ports and clocks clk, hclk as laid out, port paths within 8 ps of sign-off at SS, TT, FF
    check-bank-views-bad: PASS, the bad input fails (FAIL, 1 faults in the views of ssc_bank)
    check-top-views-bad: PASS, the bad input fails (FAIL, 1 faults in the views of ssc_top)
    check-top-views-bad: PASS, the bad input fails (FAIL, 12 faults in the views of ssc_top)

The top's read-back against sign-off (ps; diff is read-back less sign-off)::

    corner ports  check  sign-off   session read-back    diff
    SS     input  setup     58.44     56.47     58.71   +0.27
    SS     input  hold      43.89     43.40     43.61   -0.28
    SS     output setup     86.72     79.65     85.98   -0.74
    SS     output hold     127.58     86.81    127.58   -0.00
    TT     input  setup    238.59    237.39    238.83   +0.24
    TT     input  hold      25.95     25.93     25.92   -0.03
    TT     output setup    211.39    205.09    210.55   -0.84
    TT     output hold      82.03     58.30     82.20   +0.17
    FF     input  setup    333.24    333.67    333.68   +0.44
    FF     input  hold      13.98     13.96     13.97   -0.01
    FF     output setup    282.34    255.73    281.42   -0.92
    FF     output hold      56.84     26.30     57.19   +0.35

In run 12 the SS output setup read +10.32 ps; the reference registers took
2 ps of it and ``scan_mode`` free the rest. The same views written from the
layout of run 12 before these changes were also read back in a scratch
folder: with the reference registers alone the gap was +8.36 ps.

Exit criteria
-------------

::

    criterion                                  figure                                                     limit                                         verdict
    static IR drop at 1.25 x peak, worst rail  2.556 % (VSS, u_bank3)                                     3 % a rail                                    PASS
    supply LVS of the merged GDS               4 of 4 banks apart, strap caught                           every bank apart, strap fails                 PASS
    power cycle and clamps                     off 93 cycles in four states, 1620 clamps on 1620 outputs  no known output lost, every output clamped    PASS
    bump view                                  42 bumps: 8 VDD, 13 VDD_SC, 21 VSS                         40 um grid, rows at y 20 60 100, nets by row  PASS
    exit: PASS, 4 of 4 criteria met

The rails at 1.25 times the peak of the workload bench run (1,596 to
1,996 ns), with the SRAM powers at the requirements' estimates::

    rail    level worst at                              peak % 1.25 x %  limit %
    VDD     sum   u_fault_detector.u_table1.u_macro      1.396    1.745    3.000
    VDD_SC  bank  u_tag_way0.u_macro                     0.532    0.664    0.750
    VDD_SC  top   u_bank3                                1.398    1.748    2.250
    VDD_SC  sum   u_bank3                                1.930    2.413    3.000
    VSS     bank  u_tag_way0.u_macro                     0.534    0.668    0.750
    VSS     top   u_bank3                                1.511    1.888    2.250
    VSS     sum   u_bank3                                2.045    2.556    3.000

Each criterion's twin failed again on its bad input (IR raised 1.5 times, a
missing report, a strap joining ``VDD_SC`` to ``VDD``, a bypassed clamp, a
bump off the grid and a ``VDD`` bump over the row).

Release bars
------------

``signoff run signoff/NAME.toml --release``, each level with its own
output folder (``build/release/NAME``), the bank on 8 cores in 14 minutes
and the top on 12 in 30::

    SIGNOFF PASS ssc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``record`` checks passed (21 and 22 items within 2% of
``runs/signoff.csv``), and ``signoff/pending`` was empty. The release runs
at commit 4bc929b had ended the same way.

Outside sign-off, in the same clone: ``make bench-four-state`` (the bench
in four states, with the clamps run) gave 13 passed, 0 failed, and ``make
model`` ran both protocol models to the end without an error (region
566,752 states in 9 s, bank pipeline 3,073,388 states in 88 s).

CI (``.ci/run`` with an empty ``HOME``) passed in a fresh clone of commit
0dcf88a: 5 passed, 0 failed, in 16 minutes.

.. image:: ../flow/ssc_top/routed.png
   :width: 600

Not checked or not done
-----------------------

- Sign-off's mutants check still lists the survivors that run record 12
  traces, the clamp-enable mutant among them, which only the four-state
  clamps run kills.
- The order in which two waiting fills are installed is covered by the
  pipeline model only.
- The views are of the functional mode only.

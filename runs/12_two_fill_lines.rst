12: two fill lines a bank, the clock skew mended, both levels signed off again
==============================================================================

The requirements name a two-line fill buffer, which the bank of run 11 did
not have, because it stalled on its one miss. The change to two fill lines
was written into the specification and the interface specification first
(commit d3375d6), reviewed by a reviewer who had no part in it (rows F1 to
F10 of the design review, commit f76fae9), checked in the pipeline model,
and then made in the RTL (commit 753db27). Both levels were laid out again
from the new netlists with the mended clock trees, and signed off.

Two fill lines
--------------

A miss stalls the bank as before. Once its request is raised and its victim
read, the miss unit probes the request at the head of the queue. When that
request misses in another set that has a line to spare, and no commit or
rollback waits in the bank, it becomes the second miss and is sent for the
second fill line without waiting for the first fill. Fills are installed in
the order in which they arrive, and the first request is replayed as soon as
its own fill is installed. The review found that the first text let a third
dirty victim overwrite the staged writeback line (F1), let the first install
wait without bound behind a second miss (F2) and replayed the first request
only after both fills (F3). Each was fixed in the specification before the
RTL was written.

Synthesis, at ``SETS`` = 64:

.. list-table::
   :header-rows: 1

   * - level
     - run 11
     - run 12
   * - ``ssc_bank`` cells
     - 14,985
     - 15,491 (+3.4%)
   * - ``ssc_bank`` registers
     - 3,307
     - 3,580
   * - ``ssc_top`` cells
     - 22,524
     - 22,480

The second 256-bit fill line and the per-line miss state cost the bank 506
cells and 106 um2 of cell area. In the unchanged outline the bank's
utilization rose from 52.9% to 54.3% placed and from 54.6% to 55.8% routed,
against the specification's 53% within 3 points. Global routing of the bank
ended with no edge short of tracks (one edge over its adjusted capacity) and
detailed routing with no violation. The bank's worst setup slack fell from
+118.6 to +96.8 ps; its worst path now runs through the miss unit's set
index, which the probe steers.

The bench's miss run shows two misses of one bank overlapping at the L2::

    FIGURE fill_overlap_cycles 29
    FIGURE second_misses 56

In its directed case, two loads accepted at cycle 8516 are requested at
8525 (F0) and 8528 (F1), filled at 8550 and 8553, and answered at 8561 and
8567. With one fill line the second request would have waited for the first
install. The workload figures are unchanged (4.0 accesses a cycle, load hit
in 6 cycles, commit in 4).

The bench cannot see the order of installs: the second fill reaches the bank
at least 7 cycles after its request, while the second victim read ends
after 5, so both fills never wait at one install decision. A miss unit that
installs F0 first whenever both wait passes every run. This rule of the
specification is covered only by the pipeline model.

Clock skew
----------

Run 11 read 47.9 ps (SS) between the top's registers and the banks' port
registers and 33.6 ps inside a bank. Two attempts, each on the cause that
the arrivals showed:

1. The top's tree builder balances each bank's clock pin by the bank view's
   longest clock-tree path alone. The timing model writes it as the late
   arrival at the latest sink, an SRAM clock pin (247.0 ps at SS from the
   bank's first clock buffer), while the port registers' mean is 209.1 ps.
   The bank's view script now rewrites that table with the port registers'
   mean at each input slew. On the bank of run 11, the top's figure fell to
   20.7 ps (SS) and 28.9 ps (FF), and the bank's stayed at 33.6 ps.
2. Inside the bank the registers arrived at 203.2 to 221.8 ps and the SRAM
   clock pins at 223.3 to 237.5 ps, since the buffer copied from the
   nearest leaf driver was about 14 ps slower into an SRAM's 25 fF clock
   pin. Each SRAM clock buffer is now chosen by feed net and size to land in
   the middle of the registers' arrivals. The bank's figure fell to 14.1 ps,
   and hold buffers from 1,413 to 1,164.

On the layouts of this run (``make check-clock-levels``)::

    SS     top registers, bank port registers   8012   0.4371   0.4605   0.4481    23.4      30 ok
    SS     top registers                        3864   0.4371   0.4559   0.4449    18.8       - -
    SS     u_bank0: registers and SRAMs         3586   0.4397   0.4597   0.4493    20.0      30 ok
    FF     top registers, bank port registers   8012   0.2398   0.2589   0.2479    19.1      30 ok
    FF     u_bank0: registers and SRAMs         3586   0.2391   0.2575   0.2478    18.4      30 ok
    check-clock-levels: PASS, 10 skews judged, worst top registers, bank port registers at SS: 23.4 ps against 30 ps

The tree builder lines each bank up with the latest of the top's registers
rather than their mean, which leaves the banks' port registers about 8 ps
after the top's mean at SS.

Surviving mutants
-----------------

Each survivor of run 11 got a better test (commit ae817ec):

.. list-table::
   :header-rows: 1

   * - mutant
     - run that now kills it
   * - top 107, the sequencer leaves its flush wait early
     - ``+test=sleep``: ``pwr_sleep_ack`` held cycle-exactly to the flush's last writeback and to the closing of the ports (interface specification, Sleep and wake)
   * - top 101, a merge into a held entry lost
     - ``+test=write_buffer``: every load's return cycle held to one access a cycle and the named stalls
   * - top 13, bank 2's clamp enable stuck open
     - ``+test=clamps`` of the extra bench, which forces every bank output while ``VDD_SC`` is off
   * - top 90 and bank 23, killed for one seed in run 11
     - ``+test=write_buffer``: fixed cases for every bank, way and copy, killing both on seeds 1 to 8

The extra bench counts for coverage and mutants, but not at a release, where
top 13 is seen only by the project's power-cycle check. The directed run
found that with every port saturating one bank, a second write-buffer stall
before the backlog clears fills the bank's queue, and the bank then takes no
access for two cycles. The interface specification now names that stall;
it is a shortfall against the requirements' one access a cycle in that case.

Sign-off of the new layouts
---------------------------

Both levels were laid out from the new netlists with the committed flow
(``make bank-handoff``, ``make top-route``, ``make top-handoff``; bank in
about 3 minutes, top in 5.5 minutes on four threads). Global routing of the
top left no edge short of tracks and detailed routing ended with no
violation.

The first whole run of the top (commit 2806654's parent chain, bench of
commit e19a61f) passed 28 checks and failed ``mutants``, which could not
build the clamps harness: the check flattens the top, and the harness
forces the pins of the bank instances. The harness left the sign-off
benches (commit c1c826b) and stays in the four-state runs. Two more bench
cases followed, each from a finding: a miss on a line waiting in the staged
writeback line (kills bank mutant 90, the inverted staged-line compare) and
the pipeline model's ``replay_meets_victim_read`` case reached from the
top's pins.

The final whole runs, sequential, bank first, at commit 2806654 with
``--record`` (``signoff run signoff/ssc_bank.toml -j 8 --record``, 17
minutes, then ``signoff run signoff/ssc_top.toml -j 12 --record``, 30
minutes)::

    SIGNOFF PASS ssc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ssc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``ssc_bank`` run 11
     - ``ssc_bank`` run 12
     - ``ssc_top`` run 11
     - ``ssc_top`` run 12
   * - worst setup slack
     - +118.6 ps
     - +96.8 ps
     - +29.4 ps
     - +58.4 ps
   * - worst hold slack
     - +10.1 ps
     - +13.3 ps
     - +13.8 ps
     - +13.8 ps
   * - static IR drop at peak, worst rail
     - 0.53%
     - 0.53%
     - 1.51%
     - 1.51%
   * - power at the workload peak
     - 27.0 mW
     - 26.96 mW
     - 128.0 mW
     - 127.4 mW
   * - utilization, routed
     - 54.6%
     - 55.8%
     - 64.7%
     - 64.3%
   * - wire length
     - 145,807 um
     - 155,719 um
     - 781,270 um
     - 765,157 um

The top's setup slack grew because the banks are no longer clocked ahead of
the top's registers, which had shortened every path from the top into a
bank port register. The mutants check passed its bars at both levels. Its
survivors, each traced by hand on a copy of the design:

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - verdict
   * - top 3
     - ``arrival_taken`` stuck at 0 in a bank queue's hold
     - equivalent: high only with the queue empty, where hold is 0 either way
   * - top 4
     - one clamp bit of bank 3 stuck open
     - equivalent at the pins: the bit is read only with its clamped valid; the clamp check on the netlist counts every bit
   * - top 7
     - the arbiter's per-id count never cleared for bank 0's first fill line
     - not reachable: a bank raises no request for a fill line with a fill outstanding, so the count never holds a request
   * - top 13
     - bank 2's clamp enable stuck open
     - killed by the four-state clamps run, which sign-off's mutants check cannot build
   * - bank 92
     - reset value of the queue's low-cycle count
     - not reachable through the top, which holds ``ctl_flush`` low at the bank's reset release
   * - bank 95
     - ``rsp_data`` loaded in every cycle
     - not seen at the pins: the top reads ``rsp_data`` only with ``rsp_valid``
   * - bank 108
     - B2's line-valid bits loaded in every cycle
     - equivalent: B2 compares tags only in the cycle after an advance has loaded them
   * - bank 109
     - ``ctl_idle`` low after a finished flush
     - not seen at the pins: the top reads ``ctl_idle`` only before the flush, and the banks are reset after it


The project's own checks on the final netlists and layouts::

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

Cell counts
-----------

The planned sizes are what synthesis gives at ``SETS`` = 64 (specification,
Cell counts); the specification's ``cells`` limits for sign-off are ceilings at twice the
requirements' estimates.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis (sign-off's ``synth_cells``)
     - placed (sign-off's ``placed_cells``)
   * - ``ssc_bank``
     - 15,485
     - 19,095
   * - ``ssc_top``
     - 22,474, the four banks and two tables as one cell each
     - 34,560, the same six as one cell each
   * - whole design, four banks and the top
     - 84,398 (``all_levels_cells``)
     - 110,934

The whole design places about 111,000 cells against the requirements'
estimate of about 100,000, with 26 macros (four data and two tag macros in
each bank, and the two protection tables).

Exit criteria
-------------

``make exit`` on the final layouts and runs (7 minutes)::

    rail    level worst at                              peak % 1.25 x %  limit %
    VDD     top   u_fault_detector.u_table1.u_macro      1.396    1.745    2.250
    VDD     sum   u_fault_detector.u_table1.u_macro      1.396    1.745    3.000
    VDD_SC  bank  u_tag_way0.u_macro                     0.532    0.664    0.750
    VDD_SC  top   u_bank3                                1.398    1.748    2.250
    VDD_SC  sum   u_bank3                                1.930    2.413    3.000
    VSS     bank  u_tag_way0.u_macro                     0.534    0.668    0.750
    VSS     top   u_bank3                                1.511    1.888    2.250
    VSS     sum   u_bank3                                2.045    2.556    3.000

    static IR drop at 1.25 x peak, worst rail  2.556 % (VSS, u_bank3)                                     3 % a rail                                    PASS
    supply LVS of the merged GDS               4 of 4 banks apart, strap caught                           every bank apart, strap fails                 PASS
    power cycle and clamps                     off 93 cycles in four states, 1620 clamps on 1620 outputs  no known output lost, every output clamped    PASS
    bump view                                  42 bumps: 8 VDD, 13 VDD_SC, 21 VSS                         40 um grid, rows at y 20 60 100, nets by row  PASS
    exit: PASS, 4 of 4 criteria met

The peak is the workload bench run (``+test=workload``, 1,596 to 1,996 ns),
and the SRAM powers are the requirements' estimates, added by sign-off to the
kit views' own macro power, so the drops are on the pessimistic side. The
bank's drop comes from one bank's run and is taken for all four copies, and
the top's voltage file gives one value a bank, which the sum takes at every
one of the bank's pins. Each criterion's twin failed on its bad input (IR
raised 1.5 times, a missing report, a strap joining ``VDD_SC`` to ``VDD``,
a bypassed clamp, a bump off the grid and a ``VDD`` bump over the row).

Hand-off and CI
---------------

``make handoff`` gathered 73 files from the judged layouts and the two runs,
and wrote the top's views again from sign-off's parasitics and SDC. The
views' own sessions now read setup +56.5 ps and hold +43.4 ps at SS, where
run 11's views, written from the flow's parasitics with the SDC read before
them, showed hold misses of up to 6.6 ps. ``make check-views`` reads every
view back against the layouts, sign-off and flat timing::

    check-bank-views: PASS, 788 ports and clock clk as laid out, the top timed with the views from 5 ps better to 15 ps worse than flat in 4 sessions
    SS     output setup     86.72     79.65     97.04  +10.32  ret_done         ret_done  over
    check-top-views: FAIL, 1 faults in the views of ssc_top

The bank's read-back first failed at SS hold, because the flat worst path
(30.1 ps) is a scan path inside bank 2, which no view can show. Such a path
is now left to the bank's own sign-off, and the views are held to the top's
sign-off there (43.4 against 43.5 ps). The top's SS view reads the
``ret_done`` output setup 10.3 ps better than sign-off, over the 8 ps that
the read-back allows; the cause was not traced on this layout, and the item
stands in ``signoff/pending``.

CI (``.ci/run`` with an empty ``HOME``) passed in a clean clone of commit
200cb4e in 14 minutes: 5 passed, 0 failed. ``make ci-early`` passed in this
checkout, which holds the bank's views, as it does in CI without them.

.. image:: ../flow/ssc_top/routed.png
   :width: 600

Not checked or not done
-----------------------

- ``make signoff`` from a clean checkout and the release bars were not run
  on these commits.
- ``make check-views`` fails on the top's SS view (``ret_done`` output
  setup 10.3 ps better than sign-off, over 8 ps); its cause was not traced.
- The order in which two waiting fills are installed is covered by the
  pipeline model only.
- Sign-off's mutants check still lists the clamp-enable mutant, which only
  the four-state clamps run kills.


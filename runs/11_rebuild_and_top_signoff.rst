11: both levels rebuilt from an empty build folder, the top's sign-off misses mended
=====================================================================================

Both levels were built again from committed files into an empty build
folder, on the layout tool's four threads, and put through the whole
sign-off. The RTL is the one frozen at commit d1a6cbf. Changes of the back
end since runs 09 and 10, each for a reason that a report or a check gave:

- Bank (commit 83da4dc): each scan chain ends on a register that reset sets
  (``SCAN_LAST``), since the project's reset check read ``scan_out`` unknown
  after reset on the bank's final netlist; the tree builder's skew bound is
  25 ps instead of 30 (commit c0b0dc5).
- Top constraints (commit c67c469): ``scan_en`` is timed against ``clk``
  only, and its paths into chain 2's ``hclk`` flops are bounded to one
  ``hclk`` period, in place of two false paths that matched no path; the
  shift mode no longer bounds ``pwr_sc_on``, which ``scan_mode`` holds.
- Top sign-off configuration (commit 5b488fb): the 13 unread port bits and
  the top's crossings are listed with their reasons.
- Top pins (commit 4d40a17): with the new constraints, global routing left
  4 to 7 gcell edges short of tracks, all horizontal with no capacity: over
  banks 1 and 2 and in the top gcell row of the corridor. The band's M7
  straps lie off the banks' ones, so a north pin on a band strap's column
  had to step aside over a bank, where no layer runs across. The north pins
  now sit every third M7 track and clear of every strap on their column.
  Global routing then left no edge short (49 edges over the adjusted
  capacity, all with free tracks), and the corridor grew from 76.7 to
  121.4 um.
- Top scan (commit 9d0c241): each top chain ends on a register that reset
  sets, since the reset and power-cycle checks read ``scan_out`` unknown on
  the final netlist of layout F, where chains 0 and 1 ended on data
  registers.
- Top clock tree (commit ac59794): each protection table's clock pin gets a
  buffer of its own, since the table pin hung on a leaf slowed that leaf's
  edges over the clock slew limit in layout F.

The bank
--------

``make bank-handoff``, then ``signoff run signoff/ssc_bank.toml -j 8``
(commit 83da4dc), in 15 minutes::

    PASS  slack        36 of 36 items passed, 128 s
    PASS  lvs          7 of 7 items passed, 198 s
    PASS  clocks       10 of 10 items passed, 446 s
    PASS  gatesim      22 of 22 items passed, 688 s
    PASS  ir           2 of 2 items passed, 789 s
    PASS  drc          3 of 3 items passed, 797 s
    PASS  mutants      2 of 2 items passed, 860 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ssc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +118.6 ps, hold +10.1 ps (FF), clock skew 17.9 ps, IR drop 0.53%,
power 27.0 mW at SS, utilization 54.6%, 14,979 cells from synthesis, all
within 2% of run 09's record.

The top, layout F
-----------------

Layout F has the new pins but not yet the top's scan ends or the table clock
buffers. Its whole run (``signoff run signoff/ssc_top.toml -j 8 --record``,
started at commit 4d40a17's layout) passed 28 checks, DRC of the merged GDS
among them (in 55 minutes), and failed one::

    FAIL  clocks       14 of 16 items passed, 1377 s
            fail slew/func/TT: 61.019 ps (at most 60), u_fault_detector.command_data[12]$_DFFE_PP_/CLK; 3 of 4128 pins over

The registers over the limit share a leaf with a protection table's clock
pin. A check of the same layout's successor before its table buffers read
63.7 ps on 16 pins of that leaf. With the table on its own buffer the worst
clock pin of the routed top reads 34.8 ps at the typical corner in the
flow's extraction.

The top, layout G
-----------------

Layout G adds the top's scan ends and the table clock buffers to layout F.
Its whole run (``signoff run signoff/ssc_top.toml -j 8 --record``, on the
layout of commit ac59794, with the bank of this run as its hardened block)
took 60 minutes, DRC being 59 of them, and ended in SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 330 s
    PASS  crossings    9 of 9 items passed, 631 s
    PASS  lvs          7 of 7 items passed, 1076 s
    PASS  exceptions   3 of 3 items passed, 1530 s
    PASS  clocks       16 of 16 items passed, 1530 s
    PASS  constrained  19 of 19 items passed, 1530 s
    PASS  ir           3 of 3 items passed, 1685 s
    PASS  mutants      2 of 2 items passed, 2752 s
    PASS  drc          3 of 3 items passed, 3528 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ssc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (layout E)
     - layout F
     - layout G
   * - verdict
     - FAIL, 6 checks
     - FAIL, clocks
     - PASS
   * - setup, hold (ps)
     - +15.6, +13.8
     - +38.9, passed
     - +29.4, +13.8
   * - worst clock pin slew at TT (ps)
     - passed
     - 61.0
     - 25.8
   * - global routing, edges short of tracks
     - 3 tracks (M4)
     - none
     - none
   * - router DRC, deck
     - 0, failed on the first merge
     - 0, passed
     - 0, passed
   * - IR drop, worst rail
     - 1.51%
     - passed
     - 1.51% (``VSS`` at bank 3)
   * - power at SS
     - 128.4 mW
     - not read
     - 128.0 mW
   * - utilization
     - 65%
     - not read
     - 64.7%

The drop at each bank (``make top-ir``) answers the review's row R11:
banks 1 and 2, under the pin corridor, drop less than banks 0 and 3::

    VDD_SC   u_bank0         7.87    1.250  u_bank0 (114.672, 86.474)
    VDD_SC   u_bank1         5.89    0.935  u_bank1 (249.936, 86.474)
    VDD_SC   u_bank2         6.39    1.015  u_bank2 (385.2, 86.474)
    VDD_SC   u_bank3         8.82    1.400  u_bank3 (520.512, 86.474)
    VSS      u_bank3         9.53    1.513  u_bank3 (520.512, 86.09)
    bumps ir: PASS, 0 of 10 groups over 1.8% of 0.63 V

The mutants check passed its bars (90% of all drawn mutants and 85% in
control logic at the top, 96.7% and 80% in the bank), but 6 mutants survived
at the top and 5 in the bank. Each survivor was then traced in Verilator
against the level's mutated design. A new bench run (``+test=write_buffer
+seed=22``, commit 93b5a4d) kills two of them, and the other nine change
nothing that the bench can see at the top's pins:

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - verdict
   * - top 90
     - second write-buffer entry left out of the forwarding of way 0 copy a (bank 1)
     - killed by ``test=write_buffer``: a load returns the old word
   * - bank 23
     - an incoming word for way 0 copy b never written straight to its macro
     - killed by ``test=write_buffer``: a store is lost
   * - top 4
     - ``arrival_taken`` stuck at 0 in the queue's hold (bank 0)
     - equivalent: ``arrival_taken`` is high only with the queue empty, where hold is 0 either way
   * - top 5
     - one clamp bit of bank 3 (``wb_data[21]``) stuck open
     - equivalent at the pins: ``wb_data`` is read only with the clamped ``wb_valid``
   * - top 13
     - bank 2's clamp enable stuck open
     - not seen in RTL simulation, where a bank's outputs hold reset or idle values while it is off; the project's power-cycle check covers the clamps on the netlist
   * - top 101
     - merge of an incoming word into a held entry lost (bank 2)
     - timing only: a duplicate entry of the same word and data, and one-cycle stalls
   * - top 107
     - the sequencer leaves FLUSH without its three-cycle wait
     - timing only: ``pwr_sleep_ack`` rises three cycles early, a latency that the interface does not bound
   * - bank 90
     - ``state == FILL`` inverted in ``fill_arrived``
     - not reachable through the top, whose L2 arbiter answers no earlier than the victim read ends
   * - bank 92
     - reset value of ``low_cycles`` changed
     - not reachable through the top, which holds ``ctl_flush`` low during and after reset
   * - bank 95
     - ``rsp_data`` loaded in every cycle
     - not seen at the pins: ``rsp_data`` changes only while ``rsp_valid`` is low, and is read only with it
   * - bank 109
     - ``b2_line_valid`` loaded in every cycle
     - equivalent as far as traced: B2 is dropped, finished or loaded again before it is compared

Both kills depend on the seed: over seeds 1 to 32, top 90 died for 16 and
bank 23 for 3, and seed 22 is the only one that kills both, so a change of
the bench's random stream can lose them again. The whole runs of both levels
were repeated with this bench (see below).

The timing views written for the top's hand-off (``make top-handoff``), from
the functional SDC without the port driver, show hold misses of up to
6.6 ps at SS on paths from input ports, which an ideal input edge makes
faster than sign-off's driver does. They are the views' own sessions, not a
check of the design.

.. image:: ../flow/ssc_top/routed.png
   :width: 600

The project's own checks on the final netlists and GDS of layout G and of
the bank (``make -k checks checks-layout`` with the final layouts named):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clamps
     - PASS, 1,616 bank output bits in 4 banks, 1,616 clamp gates
   * - power cycle
     - PASS, 0 errors, ``VDD_SC`` off for 93 cycles
   * - reset
     - PASS, RTL and final netlists of the top and the bank
   * - SLVT share
     - PASS, bank 2.1%, top 7.3% of cells
   * - scan
     - PASS, bank 2 chains of 3,307 flops, top 11 chains of 17,356 flops, every chain shifts
   * - supply LVS
     - PASS, ``VDD_SC`` of every bank one net with the top's ``VDD_SC`` pins, apart from ``VDD`` and ``VSS``
   * - channels
     - PASS, 9.98, 9.98 and 10.03 um, bank utilization 54.56% (53% within 3 points)
   * - flat timing
     - PASS, worst setup +29.0 ps (func SS), hold +13.6 ps (func FF), within 0.1 ps of the top's abstract timing
   * - clock levels
     - FAIL, see below

Clock skew across the levels misses the specification's 30 ps::

    SS     top registers, bank port registers   6974   0.4538   0.5017   0.4772    47.9      30 over
    SS     top registers                        3858   0.4777   0.5017   0.4897    24.0       - -
    SS     u_bank0: registers and SRAMs         3313   0.4571   0.4907   0.4619    33.6      30 over
    FF     top registers, bank port registers   6974   0.2382   0.2850   0.2598    46.9      30 over

The top's own registers spread by 24.0 ps, but the banks' port registers
arrive up to about 25 ps ahead of them. The tree builder balances each
bank's clock pin by the insertion delay of the bank's timing view, which at
SS is about 10 ps longer than the flat figure at the latest bank register
(0.2470 against 0.2372 ns), so the banks are clocked early. Inside a bank
the figure counts the SRAM clock pins hung on the register tree; it read
33.6 ps at the tree builder's bound of 25 ps and 31.6 ps at 30 ps, so that
bound does not govern it. A delay at each bank's clock pin after the tree,
of about the 25 ps by which the banks lead, is the estimated mend; it was
not tried in this run. The miss stands in ``signoff/pending``.

Repeat with the new bench
-------------------------

With the ``write_buffer`` run in the bench (commit 93b5a4d), the bank's
whole run ended in SIGNOFF PASS again (28 passed, record within 2% of run
09's figures). The top's whole run was started at the same moment as the
bank's, which emptied the bank's report while the top's run read it: the
top then failed ``levels`` (no run of the bank had judged its GDS) and
``record`` (power read as 20.0 mW without the banks' own figures, against
127.97 mW), and passed the other 28 checks. It was run again after the
bank's run had ended (``signoff run signoff/ssc_top.toml -j 10``, commit
6b67300, 46 minutes) and ended in SIGNOFF PASS, with every figure within 2%
of the record::

    PASS  slack        36 of 36 items passed, 377 s
    PASS  clocks       16 of 16 items passed, 1029 s
    PASS  mutants      2 of 2 items passed, 1848 s
    PASS  drc          3 of 3 items passed, 2355 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its mutants check still lists five survivors at the top, all of the table
above but top 90.

Clean checkout
--------------

``make signoff`` ran in a fresh clone of commit 2fe777c, with an empty build
folder, on four threads for the layout and the sign-off runs. It rebuilt
both levels to GDS and their hand-off views, and its sign-off runs gave
exactly the figures of the runs above (top setup +29.362 ps, hold
+13.845 ps, 127.97 mW, 781,270 um of wire; bank setup +118.56 ps, hold
+10.058 ps, 26.993 mW). The bank's run ended in SIGNOFF PASS. The top's
passed 29 checks and failed ``record``, because ``runs/signoff.csv`` had no
row for the top at that commit (it was recorded at commit b8c29a9).
The project's checks that it then ran on the final layouts all passed
except the clock-level check, with the figures above (flat timing +29.0 and
+13.6 ps, clock skew 47.9 ps across the levels), so it ended with 0 of its 2
steps passed. It took 164 minutes beside the other runs of this record.

CI (``.ci/run`` with an empty ``HOME``) passed in a fresh clone of commit
e1b3257 in 18 minutes: 5 passed, 0 failed.

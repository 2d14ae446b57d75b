05: first whole sign-off run of the bank
========================================

The routed bank of run 04, with the SRAM clocks on buffers of their own, was
put through the whole sign-off run (``signoff run signoff/ssc_bank.toml -j 8
--record``). It took 25 minutes and ended in SIGNOFF FAIL, with 20 checks
passed and seven failed. Slack, clocks, electrical, placement, grid,
routing, macros, LVS and DRC passed. Three of the misses belonged to the
layout and were mended. The other four follow from the RTL and the bench.

Layout misses
-------------

The scan stitch takes ``scan_out[0]`` off its tie, but in the synthesized
netlist the tie's net is named after that port and also feeds bit 27 of the
way 0 tag macro's write data. The net kept its name, so the written netlist
drove the port from the tie and from the chain at once. The layout itself
was right (LVS passed), but structure and equivalence read the netlist::

    FAIL  structure    5 of 6 items passed, 50 s
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    FAIL  equiv        5 of 6 items passed, 210 s
            fail macros: 1 of 374 macro inputs differ from the synthesised netlist: u_tag_way0.u_macro/wd_in[27]

A tie net that keeps other loads is now renamed ``scan_out_tie_N`` by the
stitch.

The static drop at the workload's power (26.7 mW, of which 22.9 mW in the
six macros) was worst at the tag macros, which are 6 um tall and were
reached by three M5 straps of the core grid a net::

    FAIL  ir           0 of 2 items passed, 684 s
            fail drop/VDD_SC: 1.1687 % (at most 0.6), 7.36 mV at u_tag_way1.u_macro (115.315, 39.312)
            fail drop/VSS: 1.1351 % (at most 0.6), 7.15 mV at u_tag_way1.u_macro (115.315, 38.928)

The data macros dropped 1.5 to 1.9 mV and the cells at most 0.5 mV. The tag
macros now have a grid of their own with M5 straps at a 1.08 um pitch,
joined to their M4 bars and to the M6 straps.

Misses outside the layout
-------------------------

The working tree held uncommitted edits of the bank RTL while the run went,
so rtl compared the layout with RTL it was not built from, and the bench ran
on that RTL. Gate-level simulation of both netlists failed in the directed
test, on the latency bound that the bench's open item names::

    FAIL  rtl          4 of 6 items passed, 608 s
            fail registers: 903 of 3176 registers' next states differ from the RTL: b2_data[10], b2_data[11], b2_data[12], b2_data[13], b2_data[14] and 898 more
    FAIL  gatesim      20 of 22 items passed, 634 s
            fail final/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL with 6 errors, after: ERROR 1786.875 ns cycle 1430 test directed: load hit of 00026ae5e8 took 8 cycles without conflict, the bound is 7
    FAIL  bench        14 of 16 items passed, 376 s
            fail pending/run/test=directed: nothing fails under the pending row ssc_*:bench:run/test=directed: remove the row
    FAIL  mutants      1 of 2 items passed, 926 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Second run
----------

The mended layout was run again in a copy of the committed tree, because
the project then held two open-item lists (``tb/pending`` and
``signoff/pending``) and sign-off refused to start with both. In the copy
the bench's row was moved into ``signoff/pending``, and nothing else was
changed. The copy has no locked files beside it, so lock was not compared.
Record had no row in the copy and failed there, so the run was repeated
with ``--record``, which gave the same verdict and wrote the figures that
``runs/signoff.csv`` holds (sign-off writes that file). Against the
committed RTL, rtl and equivalence pass. The directed test still
fails on the committed RTL, so gatesim fails and coverage and mutants cannot
run.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
   * - structure
     - FAIL, two drivers on ``scan_out[0]``
     - PASS
   * - equiv
     - FAIL, ``wd_in[27]`` of the way 0 tag macro
     - PASS
   * - rtl
     - FAIL, RTL edited during the run
     - PASS
   * - ir, VDD_SC
     - FAIL, 7.36 mV (1.17%)
     - PASS, 3.35 mV (0.53%)
   * - ir, VSS
     - FAIL, 7.15 mV (1.14%)
     - PASS, 3.37 mV (0.53%)
   * - gatesim
     - FAIL, directed
     - FAIL, directed
   * - bench
     - FAIL, two stale open items
     - OPEN, directed
   * - coverage, mutants
     - PASS, FAIL (80%)
     - not run, directed fails
   * - setup, hold (ps)
     - +98.9, +14.1
     - +92.2, +13.5

During the first run a make call of the layout flow synthesized the bank
again from the edited working tree and replaced the synthesized netlist for
four minutes. Equivalence and gate-level simulation had read the netlist
before that, by the times of their files, and the netlist of the committed
RTL was put back.

Not checked: the SRAM views are typical only, so slack next to the macros,
power and drop are estimates. DRC ran on 36 of the 117 windows of 10 um.

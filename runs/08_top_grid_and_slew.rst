08: top grid sized for the bank loads, slew repaired on routed wires
====================================================================

Run E takes the top of run 06 through a new power grid above M6 and a repair
stage after detailed routing. The top was synthesized again from the
committed RTL (the sleep rule of the power sequencer, 22,391 cells, 4,128
registers) and laid out on the bank's hand-off views of the store-to-load
bypass (run 07), which replaced the views of run 06 while this run started.
The floorplan, pins, bumps and the grid below M7 are those of run D.

.. image:: ../flow/ssc_top/routed.png

Static drop
-----------

Sign-off feeds each bank's 26.78 mW at its centre, on the middle of each of
its sixteen M6 supply pins, and feeds each rail at its power sources. A
copy of sign-off's IR script, run on the floorplan with the banks alone and
with one layer at a time made ideal (fed along every strap), split the drop
of run D at bank 3 on ``VDD_SC`` (25.2 mV) into its parts:

.. list-table::
   :header-rows: 1

   * - part of the path
     - run D, bank 3
     - run D, bank 1
   * - bump feed and M9
     - 8.7 mV
     - 6.3 mV
   * - M8 and its vias
     - 5.9 mV
     - 3.8 mV
   * - M7 and its vias
     - 1.8 mV
     - 2.3 mV
   * - bank pins on M6 and the vias to M7
     - 8.9 mV
     - 2.1 mV

Three causes followed. Each bump was fed on the one 1.6 um M9 strap of its
net under the pad, with M9 pairs 40 um apart, so M9 gave about 10 ohms a
square along the row. M8 pairs stood 10 um apart at 1.6 um. And the M7
straps lay on a die grid of 10.24 um, on which bank 1's centre fell 0.43 um
from a ``VDD_SC`` strap and bank 3's 3.9 um, so the load ran that far along
M6 pins of 0.288 um before it reached M7. That, not the corridor, made the
end banks drop most.

M8 and M9 carry no signals, so both take the widest straps that the deck's
wide-metal spacing of 1 um allows. M9 pairs repeat every 5 um (1.5 um
straps), an eighth of the bump pitch, so that each 16 um pad covers three
straps of its own net wholly. The bump view now feeds every such strap at
five points over the pad's height (15 points a bump). M8 pairs repeat every
6 um with 1.8 um straps. Along the row this gives about 1.3 ohms a square
on M9 and on M8 for each net. Over the banks, the M7 pitch is a thirteenth
of the bank pitch (10.405 um), so that every bank sees the same straps,
with the ``VDD_SC`` strap of a pair ending on the bank's centre line. The
M7 density, and so the corridor's tracks over banks 1 and 2, is that of run
D. The top's M9 pitch left a strip of 2.3 um east of bank 3 that no top
strap could reach (``PDN-0179``), so the row's domain now runs on to the
core's east edge. The strip holds no cell.

On the floorplan, with the banks and tables alone, the script gave:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD_SC bank 0 / 1 / 2 / 3 (mV)
     - VSS bank 0 / 1 / 2 / 3 (mV)
   * - run D
     - 22.4 / 14.4 / 19.8 / 25.2
     - 23.9 / 21.1 / 13.7 / 24.7
   * - M9 every 8 um, pads on two straps
     - 14.0 / 7.3 / 11.1 / 16.0
     - 14.7 / 11.2 / 8.4 / 14.7
   * - and bank-aligned M7
     - 8.5 / 6.0 / 6.7 / 8.9
     - 9.7 / 9.5 / 7.6 / 10.2
   * - M9 every 5 um, pads on three straps (run E)
     - 7.6 / 5.7 / 5.6 / 8.4
     - 9.1 / 8.6 / 6.9 / 9.2

A pair centred on the bank centre instead gave 9.7 mV on ``VDD_SC`` and
8.8 mV on ``VSS`` at bank 3, no better at the worse rail.

Slew
----

Four of the seven pins that run D left over the limit lay on one net, the
inverted ``scan_mode`` that drives the clamp controls of banks 2 and 3 along
the south band, and three on data nets of the band. The flow holds
``scan_mode`` at 0 by case analysis, and its repairs leave the nets that a
mode holds constant alone, while sign-off judges slew on them all the same.
A new stage after detailed routing (``flow/ssc_top/routed_repair.tcl``)
lifts that case analysis, counts the pins over the limit on extracted wires,
and runs the router's repair on routed wires, which sizes and buffers with a
tenth of the limit in hand and routes the nets that it touched again::

    [INFO FLW-0941] 17 pins over the slew limit after detailed routing
    [INFO RSZ-0034] Found 24 slew violations.
    [INFO RSZ-0038] Inserted 29 buffers in 29 nets.
    [INFO FLW-0942] 0 pins over the slew limit after the repair

A first version of the stage, without the lifted case analysis, mended 12
pins and left four for sign-off, all on the inverted ``scan_mode`` net
(worst 340 ps at ``load_slew17199/A``).

GDS merge
---------

The project's supply check found ``VDD_SC`` joined to ``VSS`` inside every
bank of the merged GDS, and sign-off's LVS stopped on the same fault::

    FAIL  lvs          1 of 3 items passed, 438 s
            fail gds/cells: 1 cells differ between the GDS and the database: ssc_bank is not drawn as in its library

The merge reads the top's DEF first and then the bank GDS, and KLayout adds
a bank cell's shapes to the cell of the same name that the DEF made. The
top's ``VIA_VIA45_1_2_58_58`` has a wider M4 pad than the bank's cell of that
name, so every bank via of that kind grew the top's pad. The merge now reads
a run-time copy of the bank GDS in which the 15 via cells carry the suffix
``$1`` (``flow/ssc_top/bank_gds.py``), and ``make top-gds`` merges again from
the final DEF. On that GDS the supply check passes, with no bank cell
different from the bank's own GDS::

    check-supply-lvs: PASS, VDD_SC of u_bank0, u_bank1, u_bank2, u_bank3 is one net with the top's VDD_SC pins, apart from VDD and VSS

Results
-------

Figures of run D are from its sign-off parts, and those of run E from the
whole sign-off run (``signoff run signoff/ssc_top.toml -j 8``, with the
bank's typical view written from its final database, since the hand-off has
none). Drop is at 128.35 mW, with each bank at the 27.0 mW of its own run.

.. list-table::
   :header-rows: 1

   * - figure
     - run D
     - run E
   * - cells from synthesis
     - 23,260
     - 22,391
   * - overflow at global route
     - 1 track (M6)
     - 3 tracks (M4)
   * - router DRC
     - 0
     - 0
   * - area (utilization)
     - 48,688 um2 (65%)
     - 48,807 um2 (65%)
   * - sign-off setup / hold
     - +84.8 / +11.3 ps
     - +15.6 / +13.8 ps
   * - pins over the slew limit
     - 7, worst 374 ps
     - 0
   * - ``VDD`` drop
     - 2.25%
     - 1.40% (8.80 mV, table 1)
   * - ``VDD_SC`` drop, bank 0 / 1 / 2 / 3
     - 3.56 / 2.29 / 3.14 / 4.00%
     - 1.25 / 0.94 / 1.02 / 1.40%
   * - ``VSS`` drop, bank 0 / 1 / 2 / 3
     - 3.83 / 3.40 / 2.21 / 3.93%
     - 1.48 / 1.41 / 1.16 / 1.51%
   * - ``VSS`` drop, top cells
     - 2.68%
     - 1.37%

``make top-ir`` gave the drop by rail and by bank from sign-off's voltage
files::

    VDD_SC   u_bank0         7.87    1.250  u_bank0 (114.672, 86.474)
    VDD_SC   u_bank1         5.89    0.935  u_bank1 (249.936, 86.474)
    VDD_SC   u_bank2         6.40    1.015  u_bank2 (385.2, 86.474)
    VDD_SC   u_bank3         8.82    1.400  u_bank3 (520.512, 86.474)
    VSS      u_bank3         9.53    1.513  u_bank3 (520.512, 86.09)
    bumps ir: PASS, 0 of 10 groups over 1.8% of 0.63 V

With every bank on the same M7 straps, banks 1 and 2 under the corridor drop
less than banks 0 and 3 on both rails. The end banks have bumps on one side
only, and no bump column fits east of x 540 um, so the corridor's thinner M7
feed does not show at this load model.

check-clamps (1,616 bank output bits, 1,616 clamp gates) and check-scan (11
chains, 17,356 flops with the bank's hand-off netlist) passed on the final
netlist.

Whole sign-off run
------------------

The run of this layout (also recorded as run 10, which was written before
it ended) took 53 minutes and ended in SIGNOFF FAIL, with 21 checks passed.
Slack, clocks, corners, parasitics, placement, grid, routing, macros,
power, equivalence, rtl, gatesim, bench, coverage, mutants, levels and goals
passed. Electrical and ir failed only on the open items for slew and drop,
which the run read before they were removed. The other failures::

    FAIL  lvs          1 of 3 items passed, 438 s
            fail gds/cells: 1 cells differ between the GDS and the database: ssc_bank is not drawn as in its library
    FAIL  drc          2 of 7 items passed, 3163 s
            fail rule/M4.W.3: 2464 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (309.28, 45.63) in ssc_top, ...
            fail rule/M4.AUX.3: 739 of 'M4 may not bend' at (260.68, 45.58) in ssc_top, ...
            fail rule/M4.S.1: 726 of 'Min. vertical spacing between M4 : 24nm' at (266.33, 47.45) in ssc_top, ...
    FAIL  structure    5 of 6 items passed, 81 s
    FAIL  crossings    1 of 2 items passed, 154 s
    FAIL  exceptions   2 of 3 items passed, 1230 s
    FAIL  constrained  18 of 19 items passed, 1230 s
    ERROR record       0 of 1 items passed, 0 s

LVS and DRC judged the GDS merged with the top's via cells inside the
banks, and every DRC marker lies in the bank rows. With the GDS merged again,
a run of lvs alone passed (7 of 7 items). Structure, crossings, exceptions
and constrained concern the top's configuration and constraints, and stand
in ``signoff/pending``. Record has no row for the top until a run with
``--record``.

Dropping the scan_en false paths across the clocks, so that the crossing
bound of 1,250 ps covers them, missed setup by 24.8 ps at
``u_ahb.cmd_data[38]`` (11 endpoints) and was not kept.

Not run or not checked: DRC of the GDS merged again, a whole run with
``--record``, flat timing across the levels, and the bank's own typical
view from its hand-off. Setup fell from +84.8 to +15.6 ps against run D,
and the paths behind that were not analysed.

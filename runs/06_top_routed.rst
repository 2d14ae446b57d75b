06: top on the bank's routed views, through GDS
===============================================

The top was synthesized from the RTL of commit 94e1fb2 with the bank's slow
timing view in place of a black box (23,260 cells, 4,128 registers), and laid
out on the bank's LEF, Liberty and GDS from the bank's routed hand-off. The
banks are hard blocks, so the top's timing leaves out the paths inside them.
Four layouts were run. A, B and C decided the floorplan, and D is the current
database.

.. image:: ../flow/ssc_top/routed.png

Congestion
----------

A trial global route of the first placement on the real bank LEF left 6,364
tracks short on 4,012 gcell edges, all on M2, M4 and M6. The map of the
congestion report (``flow/ssc_top/congestion_map.py``) showed the overflow in
columns across the whole south band, one every 5.4 um:

.. image:: 06_congestion_straps.png

Those columns are the top grid's M5 strap pairs. Each rail was joined to M5
by a stack of vias through M3 and M4 in every row, so every horizontal wire of
the band had to pass a wall of M4 pads. The rails now reach M6 through M3
straps, where only the crossings with M6 carry stacks, and the columns went.
The next trial (3,812 tracks short) showed the cause of the rest: the cut
across the band east of the corridor carries the buses of banks 2 and 3, and
between x 150 and 420 um some 1,400 to 1,560 nets cross each cut, against
about 1,700 tracks at the stock capacity. Three changes followed:

- The L2 pins were centred on the partition row, like the corridor, instead
  of on the die, which had sent the buses of banks 2 and 3 through one
  stretch of the band.
- M4 and M6 keep back 15% of their tracks in global routing instead of 25%,
  since no cell has pins there.
- M2 to M6 are blocked in the strip between the banks and the north edge.
  Global routing had taken it as a channel over the corridor (229 tracks
  short along ``ld0_rdata``), where detailed routing cannot follow.

Run A then closed global routing with one track short, but run B, whose only
change was a row gap between the stacked tables, missed by two, and the
router gave the cause in its own words::

    [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to
    (353.4, 125.0) um: 1571 nets must cross its edge, and at these settings
    the router counts 1698 tracks across it.

The band was therefore made 5 um deeper (run C, die 586 by 129.86 um), and
the top's M6 pairs stand 10.8 um apart instead of 5.4. Run C then routed with
234 markers, all along the banks' south edge, where the last M6 pair now ran
under the bank pins. In run D the last pair ends a halo below the banks.

Other findings
--------------

After the clock tree, the layout tool's repair added 24,641 buffers in 19,342
nets to sharpen edges into and over the banks against crosstalk, which no
limit asks for. With that part turned off it added 209. The nets from each
bank output to its clamp are kept from every repair, and the clamps are held
in a 4.32 um band under their own bank. In run D a clamp input lies 22.8 um
from its bank pin on average and 91.2 um at most. The two protection tables
abutted, and their corner pins left one M4 spacing marker in run A; they now
stand a row gap apart.

Results
-------

Global-route timing is from the flow after its repairs, on estimated wires.
Sign-off timing is on extracted wires at every corner in both modes.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - overflow at global route
     - WNS at global route (ps)
     - router DRC
     - sign-off setup / hold (ps)
     - slew over the limit
   * - A
     - 586 x 125
     - 1 track (M6)
     - -37.5 (scan_en to u_bank3)
     - 1
     - +64.6 / +12.0
     - 7 pins, worst 442 ps
   * - B
     - 586 x 125
     - 2 tracks, stopped
     - not reached
     - not run
     - not run
     - not run
   * - C
     - 586 x 129.86
     - 1 track (M6)
     - -9.4
     - 234
     - not run
     - not run
   * - D
     - 586 x 129.86
     - 1 track (M6)
     - 0
     - 0
     - +84.8 / +11.3
     - 7 pins, worst 374 ps

In run D, setup and hold pass at every corner of both modes (36 items), and
the layout checks pass: placement, grid, macros and routing, with no marker,
open or short. Seven pins on south-band nets break the 320 ps slew limit at
the slow corner, the worst at 374 ps (``_35066_/B``). Their global-route
estimate lay within the 20% margin of the repairs, so detailed routing and
extraction slowed them, and the flow has no repair after detailed routing.

Static IR drop, with the bump view's 126 source points and 127.16 mW in all
(each bank at the 26.78 mW of its own run), misses the top's share of 1.8%
on every rail. Sign-off models each bank as one load at its centre, and
``make top-ir`` lists the drop by bank from sign-off's voltage files:

.. list-table::
   :header-rows: 1

   * - rail
     - bank 0
     - bank 1
     - bank 2
     - bank 3
     - top cells
   * - VDD_SC
     - 3.56%
     - 2.29%
     - 3.14%
     - 4.00%
     -
   * - VSS
     - 3.83%
     - 3.40%
     - 2.21%
     - 3.93%
     - 2.68%
   * - VDD
     -
     -
     -
     -
     - 2.25%

Banks 1 and 2, whose M7 straps the corridor thins, drop less on VDD_SC than
the end banks 0 and 3. Why the end banks drop most, and how far the one-node
load model accounts for it, was not analysed. The grid above M6 has not been
sized for these loads yet.

check-clamps passed on the placed and the final netlists of runs A and D
(1,616 bank output bits, 1,616 clamp gates), and check-scan passed on them
(11 chains, 16,832 flops with the banks' routed netlist).

Sign-off ran as parts (timing, layout, power and IR), not as a whole run.
Not run: DRC and LVS of the merged GDS, equivalence, the gate-level bench and
flat timing across the levels. The bank's
typical timing view, which the timing checks need, was written from the
bank's routed database into the top's build folder for these runs, since the
hand-off has none yet.

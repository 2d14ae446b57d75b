01: first placement of the bank
===============================

The bank RTL was synthesized at 64 sets (14,048 cells, 3,171 registers,
4,870.5 um2 with the six macros) and placed in the outline of the plan,
136.08 by 85.05 um with a core of 135.00 by 83.97 um.

.. image:: 01_first_placement.png

Timing met with margin. The worst setup path runs from the request queue's
arrival register through the queue head select to the queue's own state::

    Startpoint: u_queue.arrival[84]$_DFF_P_
    Endpoint: u_queue.queued$_SDFF_PP0_
                             1085.6   data arrival time
                             104.0   slack (MET)

The placed design covered only 47% of the core against the specification's
53%, and at a placement density of 0.62 the placer left both macro channels
empty and packed the logic into the middle column. A second run at a
density of 0.50 left them empty as well, with WNS and TNS still 0 and a
worst hold slack of +19.7 ps.

.. list-table::
   :header-rows: 1

   * - placement density
     - utilization
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - channels
   * - 0.62
     - 47%
     - 0
     - 0
     - +19.6
     - empty
   * - 0.50
     - 47%
     - 0
     - 0
     - +19.7
     - empty

The outline was too large for the synthesized bank, so it was recomputed in
run 02.

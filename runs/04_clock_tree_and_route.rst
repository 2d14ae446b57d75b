04: clock tree and routing of the bank
======================================

The placed bank of run 02 was taken through the clock tree, global and
detailed routing, fill and the GDS, with both corners loaded from the tree
on (slow SS 0.63 V 100 C, fast FF 0.77 V 25 C), a setup margin of 10 ps and
a hold margin of 15 ps. Clock wires are estimated at M5's resistance, the
tree is held to 30 ps of skew, and timing is repaired after the tree against
the propagated clock, with the constraints read again so that the port
budgets count from the registers' mean clock arrival.

The six SRAM clock pins are taken off the clock before the tree is built
and connected after it. In the first layout each SRAM pin was joined to the
nearest leaf net of the register tree. Both way 1 data macros landed on one
leaf whose driver stood 32 to 34 um from their pins, and sign-off's clock
check failed on that leaf's edges::

    FAIL  clocks       8 of 10 items passed, 516 s
            fail slew/func/TT: 97.137 ps (at most 60), u_write_buffer.entry_data[97]$_DFFE_PP_/CLK; 38 of 3176 pins over

The SRAMs were also clocked about 35 ps after the registers, so every SRAM
input needed about five hold buffers. In the second layout each SRAM gets a
buffer of its own, of the leaf driver's size, placed beside its clock pin
and fed from the net that feeds the nearest leaf driver. The SRAMs then see
the registers' latency (201 to 213 ps at the slow corner), the leaves keep
their edges, and the hold buffers fell by a third.

.. image:: 04_routed.png

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - hold buffers (tree, global route)
     - area (um2)
     - utilization
     - worst setup (ps)
     - worst hold (ps)
     - clock slew at TT (ps)
   * - on the nearest leaf
     - 1,577 and 409
     - 5,610
     - 54%
     - +97.3
     - +13.0
     - 97.1 (limit 60)
   * - own buffer
     - 1,095 and 173
     - 5,524
     - 53%
     - +98.9
     - +14.1
     - within 60

Slack is sign-off's (``--only slack,electrical,clocks``): extracted
parasitics, every mode at the slow and fast corners. The worst setup path
runs from the way 1 tag macro through the tag compare into the way 0 copy A
write data. The worst hold path is a scan path between two fill-word
registers at the fast corner::

    Startpoint: u_tag_way1.u_macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_data_way0_copy_a.u_macro
                                            0.0989   slack (MET)
    Startpoint: u_miss.g_staged_word[2].word_data[28]$_DFF_P_
    Endpoint: u_miss.g_staged_word[3].word_data[7]$_DFF_P_
                                            0.0141   slack (MET)

Global routing overflowed nowhere (23% of the tracks used, the tightest
tile at 103% of what detailed routing can fill), and detailed routing ended
with no violation after six passes. On the first layout sign-off's
placement, grid, routing, macros, LVS and DRC passed, DRC on 36 of the 117
windows, with 16,152 markers in 12 rules that stock blocks break too. These
layout checks were not repeated on the second layout, whose whole sign-off
run is run 05.

The flow's own drop analysis gives 4.85 mV (0.77%) worst on VDD_SC, above
the specification's 0.6%. That analysis uses the flow's default activity,
not the workload, so the figure of run 05 decides.

02: bank outline from the synthesized area
==========================================

The placed bank of run 01 came to 5,376 um2 of cells, taps and macros. The
clock tree and hold repair are expected to add about 170 um2 (the SRAMs need
about five hold buffers on each of their 296 inputs), so a core of about
10,430 um2 gives 53% at the end of the flow. The height stays at the
partition row's 85.05 um, and the width falls to 125.28 um (core 124.20 by
83.97 um, 10,429 um2). The macro row keeps its two 14 um channels, and the
middle column between the pairs shrinks from 40 to 29 um.

.. image:: 02_outline.png

At this size the placer fills part of each channel with the read select and
write data of its pair. The placed design holds 15,731 cells, 1,648 taps and
the six macros. SLVT cells are 176 of them, 1.0%. The two chains hold 1,588
flops each.

.. list-table::
   :header-rows: 1

   * - outline (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - worst setup slack (ps)
     - worst hold (ps)
   * - 136.08 x 85.05
     - 47%
     - 0
     - 0
     - +104.0
     - +19.6
   * - 125.28 x 85.05
     - 51.6%
     - 0
     - 0
     - +100.0
     - +19.8

The worst setup path now starts at the B2 tag register, passes the tag
compare and the write buffer's insert, and ends at a data macro's write data,
19 cells deep::

    Startpoint: b2_tag[20]$_DFFE_PP_
    Endpoint: u_data_way0_copy_a.u_macro
       1   21.6   88.1   67.1 1027.6 v rebuffer1413/Y (BUFx3_ASAP7_75t_R)
                104.4   37.4 1065.0 v u_data_way0_copy_a.u_macro/wd_in[24] (fakeram_256x64)
                             100.0   slack (MET)

The next paths run 31 cells deep from the request queue's state
(u_queue.queued) through the stall decision into the miss unit's set index,
at +100.5 ps.

The first placement check of this run failed, because the scan in and scan
out buffers that the stitch adds after the grid was built had no supply::

    FAIL supplies: 8 found
      scan_in_buffer_0/VDD is not connected
      scan_in_buffer_0/VSS is not connected

The stitch now ends with global_connect, and the check passes. The placed
netlist was proved equal to the RTL with scan_en held low, in 14 s.

In shift mode, at 10 ns with scan_en held high, the worst setup slack is
+8,850 ps and the worst hold slack +19.8 ps, on fill line registers fed
from the bank's inputs.

Not run: clock tree, routing, extraction and the fast corner. The slack above rests on ideal clocks, estimated wires and
the typical-only SRAM views with a 10% derate, so it is an estimate.

Kirkenes-SSC interface
======================

Kirkenes-SSC is reached through seven groups of pins on ``ssc_top``: two store ports and two load ports from the load-store unit, the region port of the retire unit, the L2 link, the AHB-Lite configuration port, the power handshake and the scan pins. Every port except AHB and scan is synchronous to the rising edge of ``clk``. AHB is synchronous to ``hclk``, which is asynchronous to ``clk``. A transfer takes place at a rising edge at which both ``valid`` and ``ready`` are high. A sender holds its payload stable and keeps ``valid`` high until the transfer. No ``ready`` depends combinationally on a ``valid`` of the same interface.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - meaning
   * - ``SETS``
     - 64 (32 allowed)
     - sets in each way of each bank
   * - ``SET_BITS``
     - log2(``SETS``)
     - set index width
   * - ``TAG_BITS``
     - 33 - ``SET_BITS``
     - tag width, 27 at 64 sets

Address fields
--------------

A 40-bit physical byte address is split as follows. Only naturally aligned 64-bit words are addressed, so bits 2 to 0 of a load or store address are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [39:7+``SET_BITS``]
     - tag
   * - [6+``SET_BITS``:7]
     - set
   * - [6:5]
     - bank
   * - [4:3]
     - word in the 32-byte line
   * - [11:6]
     - chunk of a 4 KB page, for the protection check

The L2 link carries line addresses, which are bits [39:5] of the byte address.

Top-level ports
---------------

Clocks, resets and power
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asynchronous at the pin
   * - ``hclk``
     - in
     - 1
     - fabric clock, 400 MHz
   * - ``hrst_n``
     - in
     - 1
     - reset of the ``hclk`` domain, active low, asynchronous at the pin
   * - ``pwr_sleep_req``
     - in
     - 1
     - level, synchronous to ``clk``; high requests core sleep, low requests wake
   * - ``pwr_sleep_ack``
     - out
     - 1
     - high while the banks are flushed, clamped and off
   * - ``pwr_sc_on``
     - out
     - 1
     - request to the package regulator to keep ``VDD_SC`` on
   * - ``pwr_sc_good``
     - in
     - 1
     - regulator reports ``VDD_SC`` in range; asynchronous

Store ports (``st0_``, ``st1_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``stN_valid``
     - in
     - 1
     - request valid
   * - ``stN_ready``
     - out
     - 1
     - registered; high when the port queue has a free entry
   * - ``stN_addr``
     - in
     - 40
     - byte address
   * - ``stN_data``
     - in
     - 64
     - store data, byte ``i`` in bits [8i+7:8i]
   * - ``stN_mask``
     - in
     - 8
     - byte enables; a store with a zero mask changes no data but makes the word speculative
   * - ``stN_page``
     - in
     - 8
     - protection table entry of the translated page
   * - ``stN_page_valid``
     - in
     - 1
     - the store targets a translated page; when low no protection fault is raised

Load ports (``ld0_``, ``ld1_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ldN_valid``
     - in
     - 1
     - request valid
   * - ``ldN_ready``
     - out
     - 1
     - registered; high when the port queue has a free entry and fewer than nine of the port's accepted loads are still to be taken by the load-store unit (the return queue's eight entries and the return register)
   * - ``ldN_addr``
     - in
     - 40
     - byte address
   * - ``ldN_tag``
     - in
     - 5
     - returned with the data
   * - ``ldN_rvalid``
     - out
     - 1
     - registered; return data valid
   * - ``ldN_rready``
     - in
     - 1
     - the load-store unit takes the return
   * - ``ldN_rdata``
     - out
     - 64
     - registered load data
   * - ``ldN_rtag``
     - out
     - 5
     - tag of the returning load

Region port (``ret_``)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ret_commit``
     - in
     - 1
     - request to commit the open region
   * - ``ret_rollback``
     - in
     - 1
     - request to roll the open region back
   * - ``ret_ready``
     - out
     - 1
     - registered; a commit or rollback is accepted at an edge where it is high
   * - ``ret_done``
     - out
     - 1
     - one-cycle pulse when the last accepted commit or rollback has taken effect in every bank
   * - ``ret_overflow``
     - out
     - 1
     - a store of the open region was dropped because its set held two speculative lines
   * - ``ret_smc_fault``
     - out
     - 1
     - a store of the open region was dropped by the protection check
   * - ``ret_fault_page``
     - out
     - 8
     - page of the first faulting store of the region
   * - ``ret_fault_chunk``
     - out
     - 6
     - chunk of the first faulting store of the region

``ret_commit`` and ``ret_rollback`` are never high together; if both are, rollback wins.

L2 link (``l2_``)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``l2_req_valid``
     - out
     - 1
     - line read request
   * - ``l2_req_ready``
     - in
     - 1
     -
   * - ``l2_req_addr``
     - out
     - 35
     - line address
   * - ``l2_req_id``
     - out
     - 3
     - requesting bank in bits [2:1], its fill line in bit 0
   * - ``l2_fill_valid``
     - in
     - 1
     - fill data for the request with the same id
   * - ``l2_fill_ready``
     - out
     - 1
     - high whenever ``clk`` logic is out of reset
   * - ``l2_fill_data``
     - in
     - 256
     - the whole line, word ``w`` in bits [64w+63:64w]
   * - ``l2_fill_id``
     - in
     - 3
     - ``l2_req_id`` of the request
   * - ``l2_wb_valid``
     - out
     - 1
     - writeback of a committed line
   * - ``l2_wb_ready``
     - in
     - 1
     -
   * - ``l2_wb_addr``
     - out
     - 35
     - line address
   * - ``l2_wb_data``
     - out
     - 256
     - the whole line

AHB-Lite port (``ahb_``)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ahb_sel``
     - in
     - 1
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - HADDR[11:0]
   * - ``ahb_trans``
     - in
     - 2
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - HSIZE
   * - ``ahb_wdata``
     - in
     - 32
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - HREADY
   * - ``ahb_readyout``
     - out
     - 1
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - HRESP, high for ERROR
   * - ``ahb_rdata``
     - out
     - 32
     - HRDATA

Scan (``scan_``)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode; opens the clamps, holds ``pwr_sc_on`` high, enables the bank clock gates
   * - ``scan_in``
     - in
     - 11
     - chain inputs: 0 and 1 on ``clk`` in the top, 2 on ``hclk`` in the top, 3 + 2b and 4 + 2b in bank b
   * - ``scan_out``
     - out
     - 11
     - chain outputs, numbered as ``scan_in``

Ordering
--------

A load hit returns 6 cycles after the edge that accepts it: ``ldN_rvalid`` is high in the sixth cycle after acceptance, with ``ldN_rready`` high. A store to the same word in an earlier cycle, and any other request to a different bank, is no conflict and adds no delay. A miss, a full return path, a held writeback and a busy bank are conflicts, and the load then returns later. A bank may have two misses outstanding to the L2, when the request behind a miss also misses, in another set that has a line to spare, and no commit or rollback waits in the bank. Each of the two then waits only for its own fill and the fills ahead of it in arrival order, and a bank still performs and answers its requests in acceptance order. A bank is busy for one cycle when both write-buffer entries wait for data macros and the store ahead of the next access writes a copy, in either way, that the next access reads or that an entry waits for. A bank's input queue and its ``ready`` keep it supplied: a bank that the top sends a request at every edge that its ``ready`` allows takes an access at every edge except a write-buffer stall, a miss until its replay, answer or drop, a commit or rollback, a flush and reset (the specification, Bank pipeline rules, lists them with the edges that the top leaves empty).

Requests accepted at one edge are ordered commit or rollback first, then ``st0``, ``st1``, ``ld0``, ``ld1``. Every bank performs its requests in that order. A load returns the data written by every store ordered before it, and by none ordered after it.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - store on ``st0`` and on ``st1`` to one word at one edge
     - ``st1`` is the later store; its bytes win where the masks overlap
   * - store and load to one word at one edge
     - the load returns the stored bytes
   * - commit or rollback and a store at one edge
     - the store belongs to the next region; it is not committed or rolled back
   * - commit or rollback and a load at one edge
     - the load sees the region's end
   * - a load accepted before a rollback
     - returns the speculative value it saw in the region
   * - loads to different banks
     - may return in any order; each load returns on the port that accepted it
   * - loads on one port to one bank
     - return in acceptance order
   * - two stores accepted one after the other to one word
     - performed in order; neither is lost

Regions
-------

A region opens with the first store accepted after reset or after the last commit or rollback, and ends at the edge that accepts a commit or rollback. ``ret_ready`` is high only when no store of the region is still without a verdict, the last commit or rollback has taken effect in every bank, and the block is out of reset and not asleep. A store's verdict is written (its data is in the bank), faulted or overflowed.

The first faulting store of a region is the first in the order in which stores are checked: a store is checked when it leaves its port queue, and stores checked at one edge are taken ``st0`` first. Acceptance order is kept only among stores of one port, so two faulting stores of different ports may be reported in either order when one of them waited for its bank.

A commit makes every store of the region visible as committed data. If any store of the region was dropped, the commit is carried out as a rollback, and ``ret_overflow`` or ``ret_smc_fault`` tells why. A rollback makes every word read its value from before the region. ``ret_overflow``, ``ret_smc_fault``, ``ret_fault_page`` and ``ret_fault_chunk`` are set in the cycle after the verdict and stay set until the edge after the commit or rollback is accepted. Without conflict, a faulting store sets ``ret_smc_fault`` in the third cycle and an overflowing store sets ``ret_overflow`` in the seventh cycle after the edge that accepts it. Without conflict ``ret_done`` is high in the fourth cycle after the edge that accepts the commit or rollback. A commit or rollback with no region open is accepted and answered with ``ret_done`` like any other.

A store overflows when its line holds no speculative word of the region, is not in the cache, and both ways of its set hold lines with speculative words. A load to such a set is served from the L2 without allocating a line and raises nothing.

Protection check
----------------

Each of the 256 table entries holds one bit for each 64-byte chunk of a 4 KB page. A store faults when ``CTRL.PROT_EN`` is set, ``stN_page_valid`` is high and bit ``addr[11:6]`` of entry ``stN_page`` is set. A faulting store is dropped and writes nothing. The table is checked as it stands when the store leaves its port queue, which is one cycle after acceptance unless the store waits for its bank. A table write that completes before the store is accepted is seen by it.

L2 link rules
-------------

The L2 returns one fill for each request, with the request's id, in any order across ids. The block has at most one request outstanding for each id, so at most two for each bank, one for each of its fill lines, and the L2 may return the two fills of a bank in either order. A writeback carries only committed data, and only a line that a commit has made dirty since its fill is written back. The L2 must order an accepted writeback before any later request for the same line. ``rst_n`` must also reset the L2's end of the link, because the block drops every ``valid`` of the link while ``rst_n`` is low and forgets its outstanding requests.

AHB registers
-------------

Only word accesses (``ahb_size`` = 2) to the addresses below are accepted. Any other access, and a table command while the ``clk`` side is in reset, ends with an ERROR response. Reads return zero in reserved bits.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 PROT_EN; written through the command path into ``clk``; cleared only when ``rst_n`` and ``hrst_n`` are low at the same time; an overlap of two ``clk`` cycles or more clears it
   * - 0x004
     - STATUS
     - RO
     - 0
     - bit 0 CLK_RESET (``clk`` side in reset), bit 1 ASLEEP, bit 2 OVERFLOW, bit 3 SMC_FAULT
   * - 0x008
     - TBL_INDEX
     - RW
     - 0
     - table entry, bits [7:0]
   * - 0x00C
     - TBL_WDATA_LO
     - RW
     - 0
     - chunk bits 31 to 0 for the next write
   * - 0x010
     - TBL_WDATA_HI
     - RW
     - 0
     - chunk bits 63 to 32 for the next write
   * - 0x014
     - TBL_CMD
     - WO
     - 0
     - write 1 to write both table copies at TBL_INDEX, 2 to read the entry into TBL_RDATA
   * - 0x018
     - TBL_RDATA_LO
     - RO
     - 0
     - chunk bits 31 to 0 of the last read
   * - 0x01C
     - TBL_RDATA_HI
     - RO
     - 0
     - chunk bits 63 to 32 of the last read

A write to CTRL or TBL_CMD holds ``ahb_readyout`` low until the command has been carried out in the ``clk`` domain, and the transfer then ends with OKAY. A TBL_CMD value other than 1 or 2 ends with OKAY and does nothing. A write to STATUS or TBL_RDATA, and a read of TBL_CMD, end with ERROR. A write to CTRL or TBL_CMD while the ``clk`` side is in reset ends with ERROR. CTRL and STATUS show the ``clk`` side's current values at every transfer, two or three ``hclk`` edges after a change, also right after ``hrst_n`` alone. The reset value 0 of STATUS is the one after both resets. A table command crosses into ``clk`` whole or not at all. If ``rst_n`` is asserted before the command is carried out, the transfer ends with ERROR and the table is unchanged. If ``hrst_n`` alone is asserted during the command, the command is either carried out whole or not at all. The table and PROT_EN lie in the ``clk`` domain on ``VDD``, so they survive ``hrst_n`` alone, ``rst_n`` alone and sleep. The table holds unknown data after power-up until software writes every entry it uses.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - every ``clk`` register is reset, the cache is invalidated without writeback, the region ends, the reports clear, all ``ready`` and ``valid`` outputs of the ``clk`` ports are low until the third rising edge of ``clk`` after ``rst_n`` rises, at which ``l2_fill_ready`` rises; the store, load and region readies rise once the banks are released; AHB table commands end with ERROR
   * - ``hrst_n`` alone
     - AHB registers reset, ``ahb_readyout`` high and ``ahb_resp`` low from the fall of ``hrst_n``; the ``clk`` side keeps running, and a command in flight is carried out whole or not at all
   * - both
     - both of the above

Data outputs (``ldN_rdata``, ``ldN_rtag``, ``l2_req_addr``, ``l2_req_id``, ``l2_wb_addr``, ``l2_wb_data``) are undefined while their ``valid`` is low, and can be unknown in simulation. Every other output is known once reset has acted. A port accepts no transfer while the logic behind it is in reset. The first access may be made in the first cycle in which ``ready`` is high. The AHB port keeps ``ahb_readyout`` high and ``ahb_resp`` low through reset, as AHB-Lite requires of a slave. ``hrst_n`` forces both through logic alone, within 250 ps of its fall, so that they hold at every ``hclk`` edge at which it is low. The port has no ready of its own to hold off a transfer, so the first AHB transfer may start at the third rising edge of ``hclk`` after ``hrst_n`` rises. A transfer started earlier is ignored, because the synchronized reset is still asserted.

Sleep and wake
--------------

When ``pwr_sleep_req`` rises, the ports stay open until the open region ends. ``pwr_sleep_req`` is registered once. Let R be the edge that registers the request. If no region is open after R, the ports accept requests for the last time at the edge after R; otherwise at the edge that accepts the region's commit or rollback. A store accepted at that last edge opens the next region, and the ports stay open until that region ends as well. The flush starts only when no region is open and no word is speculative. ``pwr_sleep_req`` may fall at any time. A request that is sampled low before the last edge at which the ports accept is abandoned, and the ports stay open; after that edge the block completes the sleep and then wakes. The block then completes every accepted load and store. A load is complete once its data is in the top's return queue. Loads that the load-store unit has not taken stay there through sleep and are returned whenever ``ldN_rready`` is high. It then writes back every dirty line, raises the clamps, resets and gates the banks, lowers ``pwr_sc_on`` and raises ``pwr_sleep_ack``. ``pwr_sleep_ack`` rises at the ``clk`` edge after the one at which ``pwr_sc_on`` falls. It rises no earlier than the tenth edge after the edge at which the L2 accepts the flush's last writeback, and exactly then when that acceptance is the last event of the flush. It rises no earlier than ``SETS`` + 21 edges (85 at 64 sets) after the store and load ports close, and exactly then when no line is dirty and no access is in flight. While asleep ``ret_ready`` is low. When ``pwr_sleep_req`` falls the block raises ``pwr_sc_on`` and waits until ``pwr_sc_good`` is high in a sample taken at the second ``clk`` edge after that rise or later, so that no sample from before the rise counts. It then releases the bank clocks with their reset held, releases the reset and the clamps, lowers ``pwr_sleep_ack`` and opens the ports. The cache is empty after wake. The protection table and PROT_EN are kept.

Bank partition ports
--------------------

``ssc_bank`` is placed four times. Every input and output is registered inside the bank at its boundary, except ``clk``, ``rst_n``, ``scan_en`` and the scan chain ends. The top drives ``rst_n`` synchronously to the bank's clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - gated ``clk`` from the top
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``req_valid``
     - in
     - 1
     - a load or store for this bank
   * - ``req_store``
     - in
     - 1
     - 1 for a store, 0 for a load
   * - ``req_tag``
     - in
     - ``TAG_BITS``
     - address tag
   * - ``req_set``
     - in
     - ``SET_BITS``
     - set index
   * - ``req_word``
     - in
     - 2
     - word in the line
   * - ``req_data``
     - in
     - 64
     - store data
   * - ``req_mask``
     - in
     - 8
     - store byte enables
   * - ``req_id``
     - in
     - 6
     - load port (bit 5) and load tag (bits 4 to 0)
   * - ``req_ready``
     - out
     - 1
     - the bank accepts the requests that arrive in the two cycles after the edge at which this output falls; a request let in by this output arrives at the third edge after it, and the output is high after an edge only if the bank can hold every request that the output's last three values and this one let in
   * - ``rgn_commit``
     - in
     - 1
     - commit, ordered ahead of a request arriving at the same edge; the top sends a bank its next commit or rollback only after that bank's ``rgn_done`` for the previous one
   * - ``rgn_rollback``
     - in
     - 1
     - rollback, ordered likewise
   * - ``rgn_done``
     - out
     - 1
     - pulse: a commit or rollback has been applied
   * - ``rsp_valid``
     - out
     - 1
     - load data
   * - ``rsp_id``
     - out
     - 6
     - ``req_id`` of the load
   * - ``rsp_data``
     - out
     - 64
     - load data
   * - ``rsp_written``
     - out
     - 1
     - pulse: a store has its data in the bank (verdict written)
   * - ``rsp_overflow``
     - out
     - 1
     - pulse: a store was dropped for overflow
   * - ``miss_valid``
     - out
     - 1
     - line read request
   * - ``miss_ready``
     - in
     - 1
     - a miss transfer takes place at an edge where ``miss_valid`` and ``miss_ready`` are high; the bank keeps at most one miss outstanding for each of its two fill lines, and the top never raises ``miss_ready`` in the cycle after a transfer
   * - ``miss_line``
     - out
     - 33
     - {tag, set}; the top adds the bank bits
   * - ``miss_id``
     - out
     - 1
     - fill line of the request, 0 for F0 and 1 for F1; ``miss_valid`` can stay high from one request to the next, with ``miss_line`` and ``miss_id`` changing at the edge after the transfer
   * - ``fill_valid``
     - in
     - 1
     - the fill of this bank's request
   * - ``fill_id``
     - in
     - 1
     - ``miss_id`` of the request that the fill answers
   * - ``fill_data``
     - in
     - 256
     - the line
   * - ``wb_valid``
     - out
     - 1
     - writeback of a committed line
   * - ``wb_ready``
     - in
     - 1
     - a writeback transfer takes place at an edge where ``wb_valid`` and ``wb_ready`` are high; the top never raises ``wb_ready`` in the cycle after a transfer
   * - ``wb_line``
     - out
     - 33
     - {tag, set}
   * - ``wb_data``
     - out
     - 256
     - the line
   * - ``ctl_flush``
     - in
     - 1
     - level; while high the bank writes back every dirty line and takes no request
   * - ``ctl_flushed``
     - out
     - 1
     - no dirty line is left and the writeback buffer is empty
   * - ``ctl_idle``
     - out
     - 1
     - no request, miss, fill, writeback or write-buffer entry is pending; high after a finished flush
   * - ``ctl_spec``
     - out
     - 1
     - some word of the bank is speculative
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the test enable of the bank's own clock gates
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs, tied low in the RTL and stitched in the layout

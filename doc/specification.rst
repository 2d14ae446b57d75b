Kirkenes-SSC specification
==========================

Kirkenes-SSC is the speculative store cache of one core of a code-morphing CPU. It keeps the stores of the open translation region apart from committed data, so that the retire unit can commit or roll back a region in a few cycles. The block is built in ASAP7 at 800 MHz as two levels. The always-on top ``ssc_top`` lies on ``VDD``. The bank partition ``ssc_bank`` lies on the switched rail ``VDD_SC`` and is hardened once and placed four times as ``u_bank0`` to ``u_bank3``, west to east.

Ports, ordering, registers, resets and sleep as seen from outside are fixed in the interface specification. This document describes how the block meets them, the floorplan and clocking, the budgets and the results of the protocol models.

Organization
------------

The address fields are given in the interface specification, Address fields. Bits [6:5] select the bank, so consecutive lines fall in consecutive banks. Each bank is 2-way set associative with ``SETS`` sets (64, or 32 if trial synthesis forces it) of 32-byte lines, which is 4 KB of committed data a bank at 64 sets.

Every 64-bit word has two copies, A and B, in separate data macros. A select bit names the copy that holds committed data, and a speculative bit says that the other copy holds newer data of the open region. A line is speculative when any of its words is. Select, speculative, valid, dirty and replacement bits are flops, so that a reset clears them in one cycle and a commit or rollback changes all of them at one edge.

.. list-table:: Memories
   :header-rows: 1

   * - instance
     - macro
     - count
     - role
   * - ``u_data_way0_copy_a``, ``u_data_way0_copy_b``, ``u_data_way1_copy_a``, ``u_data_way1_copy_b`` in each bank
     - ``fakeram_256x64``
     - 4 a bank
     - word copies A and B of each way, addressed by set and word
   * - ``u_tag_way0``, ``u_tag_way1`` in each bank
     - ``fakeram7_64x28``
     - 2 a bank
     - tag of each line (27 bits at 64 sets, 28 at 32)
   * - ``u_table0``, ``u_table1`` in the fault detector
     - ``fakeram_256x64``
     - 2 in the top
     - chunk masks of 256 pages, one copy for each store port

That gives 24 macros in the banks and 2 in the top.

.. list-table:: Access to the copies
   :header-rows: 1

   * - access
     - copy read
     - copy written
   * - load
     - the speculative copy if the word is speculative, else the select copy
     - none
   * - first store to a word in a region
     - the select copy
     - the other copy, and the speculative bit is set
   * - later store to the word
     - the speculative copy
     - the same copy
   * - fill
     - none
     - each word into the copy its select bit names
   * - victim or flush read
     - the select copy
     - none

A commit flips the select bit and clears the speculative bit of every speculative word. A rollback only clears the speculative bits. A speculative line is never chosen as a victim, and writebacks read only select copies, so no speculative data reaches the L2.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - store and load ports
     - port register, two-entry queue, registered ``ready``
   * - request crossbar
     - grants each bank one request a cycle, oldest first over the four queues
   * - fault detector
     - reads the protection table of the store's port and gives each store its verdict
   * - region controller
     - counts stores without a verdict, accepts and broadcasts commit and rollback, holds the overflow and fault reports
   * - return crossbar
     - takes bank responses to the two load return queues
   * - L2 arbiter
     - sends misses, tracks the eight ids (two fill lines a bank), routes fills by id, arbitrates writebacks onto the one 256-bit link and holds a bank's misses while its writeback is in the top
   * - AHB-Lite registers
     - configuration, status and table commands, crossing into ``clk`` by handshake
   * - power sequencer
     - sleep and wake, flush, clamps, bank resets, bank clock gates and the regulator handshake
   * - clamps
     - one AND gate on ``VDD`` behind every bank output bit, held low while ``iso_n`` is low

The request crossbar grants a bank to a queue head only when no older request for that bank waits in another queue. Requests accepted at one edge are ordered commit or rollback first, then ``st0``, ``st1``, ``ld0`` and ``ld1``, so every bank sees its requests in acceptance order.

Pipeline
--------

Loads and stores pass the top in the same number of stages, and every bank input and output is registered at the bank boundary.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - port register
     - request accepted
   * - 1
     - top
     - bank decode, arbitration, page index to the protection table
   * - 2
     - top
     - table read and chunk check, request and verdict into the bank input register
   * - 3
     - bank B1
     - select and speculative lookup, tag and data macro addresses
   * - 4
     - bank B2
     - tag compare, way select, write-buffer forwarding, byte merge, response register
   * - 5
     - top
     - clamp, return crossbar, return register
   * - 6
     - load port
     - data at the pins, sampled at the end of the cycle

A load hit therefore returns in 6 cycles against the bound of 7. A commit or rollback accepted at edge 0 reaches the bank input register at the end of cycle 2, takes effect at the end of cycle 3, and ``ret_done`` rises in cycle 4 without conflict.

Bank pipeline rules
~~~~~~~~~~~~~~~~~~~

B1 reads one copy of each way, chosen by the word's select and speculative bits. The store in B2 and a commit or rollback that takes effect at the end of the B1 cycle are taken into that choice. In particular a rollback that takes effect at the end of the cycle makes B1 read the select copy.

B2 must use the select and speculative state as it stands after every request and region command ordered before its request. Where that state names a copy other than the one B1 read, the word is in the write buffer. The pipeline model proves this for every reachable case, so B2 never needs a macro that B1 did not read.

The write buffer has two entries, each holding a merged word with its way, copy and word address. A merge into a word that is already buffered updates that entry. An entry is written to its macro at the first edge at which that macro is neither read nor written, oldest first, one entry a macro at each edge. Loads and merges take a buffered word from the buffer. An access stalls in B1 only when it finds both entries full. A stall reads no macro, so at least one entry drains at that edge, and no access waits more than two cycles.

A commit or rollback takes effect at the end of the first cycle in which it is held in the bank and no request older than it is in B1, waits in the queue or waits for replay. It is ordered after the request in B2 and ahead of the request in B1. The top sends a commit or rollback only when every older store has its verdict, so a region command never meets an older store in the bank.

The input queue and ``req_ready``. A bank takes its requests into the boundary register and a queue of four entries behind it. With the queue full, the boundary register keeps the last request, so a bank holds five requests at most. The top registers ``req_ready`` once and grants a bank a request only in a cycle in which that register is high, so a request reaches the boundary register at the third edge after the edge at which ``req_ready`` rose for it: the top's register takes ``req_ready`` at the first, the grant is registered at the bank boundary at the second, and the bank's boundary register takes the request at the third. After ``req_ready`` falls at an edge, requests can still arrive at the next two edges and none at the third. The bank counts the requests that may still arrive as the number of the last three edges at which ``req_ready`` was high (two history flops beside the ``req_ready`` flop), and sets ``req_ready`` at an edge only when the requests held before that edge, less the one that B1 takes at it, plus those that ``req_ready`` and its two history flops let in, plus one, fit in the five places. The request that arrives at the edge is among those let in. ``req_ready`` is low while a flush is requested and through reset. A port accepts a request only into a free entry of its two-entry queue, and the port register and stage 2 hold no request of their own for a bank that ``req_ready`` holds off, so with one bank taking nothing and every port offering it requests, the top accepts 13 of them after the last request that the bank took: five for the bank's places and two for each port queue.

Under saturation the top sends a request at every edge that ``req_ready`` allows, so every counted request comes. When ``req_ready`` is low after an edge, the held and counted requests are five or more, and the bank can take at most one of them at each of the next three edges, so at least two are left when the first request that a new ``req_ready`` allows can arrive. A saturated bank therefore takes an access at every edge except these:

* the write-buffer stall of the rule above: one edge, only when the writes of earlier stores fill both write-buffer entries, taken as the second cycle that the requirements' throughput item allows a store that reads and writes the same copy;
* a miss, from the edge at which B2 finds it until its replay, the answer of a load from the fill line, or the drop of a store that overflows, and the replay edge itself, which takes no request from the queue;
* a commit or rollback, which waits until no older request is held and is followed by the requests that the top held back behind it;
* a flush, and reset, during which ``req_ready`` is low;
* an edge at which the top sends no request to the bank: no port holds one, the head of a port queue waits for another bank (so a younger request for this bank behind it, or behind an older request for this bank that waits so, is held), the store heads are held for the cycle in which a table command is carried out (which holds the younger loads for the same bank too), or the oldest request is a faulting store, which the top does not send;
* the idle edges owed to such empty edges, because the bank counts a request as on its way for three edges. Let n be the requests that the bank holds and has on their way after an edge: the queue and the boundary register, the stage-2 register, the top's registered ``req_ready`` and ``req_ready`` itself. A bank that stalls no more and is sent a request at every edge that ``req_ready`` allows idles at exactly max(0, 4 - n) of the next three edges (of the next four after reset, or after an edge that is both a stall and an empty edge). An empty edge without a stall adds exactly one owed idle edge when n is at most 3 after it and none otherwise, and a stall adds none, so every empty edge costs at most one idle edge.

The rule replaces the release 1.0 rule, which raised ``req_ready`` only when at most one request was left in the queue after the edge and did not count the requests on their way. With every port saturating one bank, a second write-buffer stall before the backlog of the first had drained filled the queue, and the bank then took no access for two cycles while ``req_ready`` returned.

A line's dirty bit is set by the commit that makes one of its words committed. A rollback leaves the dirty bit as it was.

Misses
~~~~~~

A bank has two fill lines, F0 and F1, and each serves a miss of its own, so a bank may have two misses outstanding to the L2. The L2 request's id names the bank and the fill line (the interface specification, L2 link). Hits do not continue under a miss: from the first miss until both misses are over no new request enters B1, and every request completes in acceptance order.

The first miss. A miss in B2 stalls the bank. The victim is an invalid way if there is one, else the least recently used way that is not speculative. Every hit, a replay included, and every fill makes its line the most recently used; a dropped store and a load answered from a fill line change no line's use. The bank raises the request for F0 once the write buffer is empty, the request's line is not held in the writeback buffer and, with a dirty victim, the staged line of the writeback buffer is free. It then reads a dirty victim, a word a cycle, from its select copies into the staged line.

The second miss. Once the first request is raised and its victim read, the miss unit looks up the request at the head of the bank's queue, which is the next request in acceptance order. It reads both tags of that request's set in one cycle and compares them in the next (the probe). The probe is made once, and an empty queue at that time means no second miss. The request becomes the second miss when, in the compare cycle, it misses and

* its set differs from the first miss's set,
* its set has a way that may be a victim, so that the second miss allocates a line, and
* no commit or rollback is held in the bank.

A second miss is never cancelled once the compare has made it. It chooses its victim by the same rule, and raises its request for F1 once the first request has been transferred, its own line is not held in the writeback buffer and, with a dirty victim, the staged line is free; it then reads its victim like the first. Any other request at the head (one that hits, misses in the first miss's set, misses in a set whose two lines are speculative, or meets a held commit or rollback) waits in the queue and runs once both misses are over. A request to a line whose fill is in flight lies in the first miss's set, so it waits and then hits.

Fills. The L2 returns the two fills in either order. Each fill is held in its fill line until it is installed, a word a cycle, into the victim's select copies with its tag. A fill that has arrived is installed ahead of a second miss that still waits to raise its request, and two fills are installed in the order in which they arrived. Installs and victim reads take the data macros one at a time, each waits for an empty write buffer, and each pauses in the cycle in which a replayed request reads in B1. The first install is therefore delayed, beyond the fill's arrival, by at most the probe and one victim read and one install of the second miss.

Replay. As soon as F0 is installed, the first miss's request is replayed from B2, ahead of any request in the queue, and hits. The second miss's request stays at the head of the queue until F1 is installed, and then runs from the queue and hits. The first request thus waits only for its own fill. A store replayed in this way can leave an entry in the write buffer, which F1's install then waits for.

A load miss to a set whose two lines are both speculative is sent for F0 like any miss, and F0 answers the load without allocating a line, once it has arrived and any probe, victim read or install under way has ended. A second miss behind it is installed once F1 has arrived, and its request then runs from the queue. A later request to the answered load's line misses again. A store miss to such a set is dropped and reported as overflow, and the bank goes on. No request is sent for it, so no second miss starts behind it.

The writeback buffer holds two lines, a staged line in which a victim is assembled and an output line that waits for the L2. The staged line moves on to the output line once that is free. A writeback stays in the bank until the top's L2 arbiter takes it, and the arbiter holds every miss of that bank until the L2 has accepted the line, so that no request for the line can overtake its writeback on the link.

Ordering. No speculative data reaches the L2, because a victim is never speculative and is read from its select copies. A speculative line is never evicted. A miss, first or second, to a line held in the writeback buffer waits until it has left the bank, and the arbiter's hold and the L2's own rule (the interface specification, L2 link rules) order the writeback ahead of the request. A commit or rollback waits in the bank until every request ordered before it has left B2, so a command held during the misses waits for both and keeps a second miss from starting. The top sends a commit or rollback only once every older store has its verdict, so a held command stands only behind loads. The sleep flush starts only when the bank's queue and B2 are empty, so never with a fill outstanding. ``rst_n`` clears both fill lines and the writeback buffer, and the L2's end of the link must be reset by the same ``rst_n`` (the interface specification, L2 link rules).

Region controller
~~~~~~~~~~~~~~~~~

``ret_ready`` is high only when every store accepted before it has its verdict (written, faulted or overflowed) and the last commit or rollback is done in every bank. A drop is therefore always reported before the region can end. The overflow and fault reports stay set until the region ends, and a commit of a region that dropped a store is carried out as a rollback.

A commit or rollback accepted at the same edge as a store is ordered ahead of it, so the store opens the next region.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period, func
     - period, func_900
     - period, shift
     - setup uncertainty
     - hold uncertainty
     - feeds
   * - ``clk``
     - 1.25 ns
     - 1.111 ns
     - 10 ns
     - 35 ps
     - 8 ps
     - the top, and each bank through its own clock gate
   * - ``hclk``
     - 2.5 ns
     - 2.5 ns
     - 10 ns
     - 75 ps
     - 8 ps
     - the AHB registers and their side of the crossings

``clk`` and ``hclk`` are asynchronous. Every crossing goes through ``ssc_sync`` (two flops) or the AHB command handshake, and is timed with a maximum delay of one ``clk`` period of the mode and no hold check. ``clk`` enters at the south edge under the partition row, ``hclk`` on the west edge.

Resets
------

``rst_n`` resets the ``clk`` domain and ``hrst_n`` the ``hclk`` domain. Each passes its own two-flop synchronizer, and the logic resets synchronously, so every flop can be a scan flop. The top drives each bank's ``rst_n`` synchronously to the bank's clock. What a reset of either domain alone does at the ports, and the first access after it, is fixed in the interface specification, Resets. Inside the block, ``rst_n`` alone clears the cache state flops without writeback, empties every queue, ends the open region and clears its reports, and drops every ``valid`` of the L2 link. ``hrst_n`` alone resets the AHB registers, while a table command already handed to ``clk`` is carried out whole. The raw ``hrst_n`` also forces ``ahb_readyout`` high and ``ahb_resp`` low through one gate each, and reaches no register. The synchronizers that carry ``PROT_EN`` and the STATUS bits into ``hclk`` take no reset, so that CTRL and STATUS read the ``clk`` side's levels right after ``hrst_n``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_mode``
     - behaviour
   * - ``func``
     - ``clk`` 800 MHz, ``hclk`` 400 MHz
     - low
     - normal operation
   * - ``func_900``
     - ``clk`` 900 MHz, ``hclk`` 400 MHz
     - low
     - normal operation at the 900 MHz grade (Speed grade)
   * - ``shift``
     - both at 100 MHz
     - high
     - clamps held open, ``pwr_sc_on`` held high, bank clock gates enabled through their test enable

Scan is full scan with muxed scan flops, in 11 chains that each stay inside one level and one clock (the interface specification, Scan). Chains are stitched by location after the first global placement, and each ends on a register that reset sets, never on a synchronizer's first stage, so that ``scan_out`` is known once reset has acted in operation (the interface specification, Resets). Holding the clamps open and ``pwr_sc_on`` high in ``shift`` keeps a pattern shifted through the sequencer's flops from clamping the bank chains or switching ``VDD_SC`` off.

Speed grade
-----------

The block has a second speed grade, with ``clk`` at 900 MHz (1.111 ns) and every other condition as in ``func``: SS, 0.63 V, 100 C and 5% OCV, 35 ps setup and 8 ps hold uncertainty, ``hclk`` at 2.5 ns and shift at 10 ns. The function, the pins and their cycles, the outline, the bump view, the rails and the macros are the same. One layout of each level serves both grades: both levels are synthesized and laid out at 1.111 ns, and ``func`` and ``shift`` must pass on the same layouts.

The grade's mode ``func_900`` reads the functional constraints with ``CLK_PERIOD`` set to 1111 ps. Every ``clk`` port budget is a share of the period, because the neighbours on the load-store, retire and L2 sides run at the same grade and keep their share of the cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - share of the ``clk`` period
     - ``func``
     - ``func_900``
   * - load-store unit, retire unit, power controller handshake
     - 40%
     - 500 ps
     - 444.4 ps
   * - L2 link
     - 44.8%
     - 560 ps
     - 497.8 ps
   * - AHB, on ``hclk``
     - unchanged
     - 1,250 ps
     - 1,250 ps
   * - scan pins, from the tester
     - unchanged
     - 250 ps
     - 250 ps

Budgets are rounded up to 0.1 ps. The neighbours' wire and clock-to-output delays do not shrink with the period, so the run records also give the slack of the top's port paths against the absolute 800 MHz budgets (500 and 560 ps) at 1.111 ns. Bounds of one ``clk`` period (crossings, the asynchronous inputs, ``pwr_sc_on``) are 1.111 ns in ``func_900``. The bank's boundary budgets are the same shares (Budgets, Bank boundary).

Sign-off judges the grade with configurations of its own, ``ssc_bank_900`` and ``ssc_top_900``, each holding its level's configuration whole and adding ``func_900``. Their power runs in ``func``, because the testbench runs ``hclk`` at twice the ``clk`` period (2.234 ns at 1.111 ns), faster than its 2.5 ns. The grade's power and static drop come from the project's own run at 1.111 ns, which overstates them, since ``hclk`` then runs fast (Budgets, Static IR drop). Each top configuration names the bank run that its levels check reads.

Power domains and sequencing
----------------------------

``VDD`` feeds the top, including both protection tables, so the tables and ``PROT_EN`` survive sleep. ``VDD_SC`` feeds the four banks and is switched by the package regulator. There are no isolation cells. Every bank output passes an AND gate on ``VDD`` (``ssc_clamp``), which the power intent names as the isolation of ``PD_BANK`` on ``iso_n``.

Sleep runs these steps in order:

1. The store and load ports close once no region is open (see ``sleep_commit_store`` under Protocol models, Findings).
2. Every accepted load and store completes, and the sequencer waits until no word is speculative.
3. Each bank flushes its dirty lines (``ctl_flush`` until ``ctl_flushed``).
4. ``iso_n`` falls, the banks are reset and their clocks gated.
5. ``pwr_sc_on`` falls and ``pwr_sleep_ack`` rises.

Wake runs them backwards once ``pwr_sc_good`` is high in a sample taken at the second ``clk`` edge after ``pwr_sc_on`` rises or later, with the bank clocks released while their reset is held, and the cache empty.

RTL freeze
----------

The RTL was first frozen at commit d1a6cbf, with ``SETS`` = 64, a bank outline of 125.28 x 85.05 um and a die of 586 x 129.86 um. It was changed once after that freeze, for the requirements' two-line fill buffer (design review rows F1 to F10), and was frozen again at commit 753db27 with the same ``SETS``, bank outline and die (release 1.0). For release 1.1 the bank queue's ready rule was changed (design review rows Q1 to Q11), and the RTL is frozen at commit 4cbf55c. After the freeze an RTL change needs a reason from a sign-off report, a review row or a failing test, named in its commit message.

Floorplan
---------

The die is a strip between the load-store and retire units on the north side and the L2 on the south side. The partition row runs along the north edge. The top's logic lies in a west region and in a south band under the banks.

.. list-table::
   :header-rows: 1

   * - region
     - extent (um)
     - content
   * - die
     - 586 x 129.86
     - aspect 4.5 to 1
   * - west region
     - x 0 to 50
     - both protection tables stacked on the west edge, AHB registers and crossings, fault detector, power sequencer
   * - partition row
     - y 44.55 to 129.6, x 52.03 to 583.15
     - four banks of 125.28 x 85.05 with channels of 9.98 to 10.03 um
   * - south band
     - y 0 to 44.55
     - ports, crossbars and region controller near the row centre, a clamp and clock gate band under each bank, L2 arbiter

Bank size
~~~~~~~~~

Each bank holds 4 macros of 16.72 x 42 um (702 um2 each) and 2 of 14.63 x 6 um (88 um2 each), 2,985 um2 in all. The plan estimated 3,100 um2 of cells after repair, which at 53% utilization needs a core of 11,480 um2, about 136 x 85 um. The first synthesis at 64 sets gave 14,048 cells instead of the estimated 21,000. Placed with taps and scan it came to 5,376 um2 with the macros, and the clock tree and hold repair are estimated at 170 um2 more. That needs 10,460 um2 of core at 53%. The row height is kept at 85.05 um (315 rows of 0.27 um), so the bank is 125.28 um wide with a core of 124.20 x 83.97 um (10,429 um2). The cell figures rest on one placement with typical-only SRAM models and are redone after the first routed bank.

The four data macros lie along the bank's north edge in two facing pairs, R0 and MY, with their pins toward a 14 um channel that holds their read and write logic. The tag macros lie beside the pair channels. Request, response and L2 pins are on the bank's south edge.

Cell counts
~~~~~~~~~~~

The requirements estimate about 21,000 cells a partition, 16,000 of the top's own and about 100,000 placed cells with 26 macros in all. The planned sizes are what synthesis gives at ``SETS`` = 64, the largest the requirements allow, because the function is fixed and the design is neither padded nor cut to meet an estimate. The sign-off limits on ``cells`` (42,000 and 32,000) are ceilings at twice the estimates, not planned sizes.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesis (planned)
     - registers
   * - ``ssc_bank``
     - about 21,000
     - 15,483 (15,491 in release 1.0)
     - 3,582 (3,580 in release 1.0)
   * - ``ssc_top``, with the four banks and two tables as one cell each
     - about 16,000 of its own
     - 22,480
     - 4,134

The placed counts, with taps, scan, clock tree and repair buffers, are given by the sign-off runs (``placed_cells``) and reported in the README for each level and for the whole design.

Die width and channels
~~~~~~~~~~~~~~~~~~~~~~

Four banks and three 10 um channels need 4 x 125.28 + 3 x 10 = 531.12 um. The row starts at x 52, after the 50 um west region and a 2 um gap, and ends at x 583.12, which leaves 2.88 um to the east edge of a 586 um die. The channels stay within the specification's 12 um. The height is the bank's 85.05 um, a south band of about 44 um and the core margin. The band was first 39.69 um deep, but global routing of the top found about 1,570 nets crossing its narrowest cut against about 1,700 tracks, so it was made 5 um deeper and the die grew from 125 to 129.86 um (run 06). The plan's die of 628 um rested on the estimated 136 um bank.

Pins and bumps
~~~~~~~~~~~~~~

The 502 load-store and retire pins sit on M7 on the north edge, at three tracks of 0.064 um a pin, which is about 96 um of pin slots. Each pin keeps clear of every M7 strap on its column, over the banks and in the south band, whose straps lie off the banks' ones; with a ``VDD_SC`` and ``VSS`` strap pair about every 10 um over the banks and a ``VDD`` and ``VSS`` pair in the band, the corridor is 121.4 um wide (x 256.91 to 378.32), centred on the channel between banks 1 and 2. At two tracks a pin and clear only of the straps near the edge, global routing left 4 to 7 gcell edges short of tracks, where pins on a band strap's column stepped aside over a bank, which has no layer across (run 11). The pins run down over banks 1 and 2 to the south band, which thins the M7 feed of those two banks, so the top-level IR analysis reports them beside banks 0 and 3. Below M7 the strip between the banks' north edge and the die edge is blocked. The L2 link and ``clk`` leave on the south edge under the row centre. AHB, power handshake, scan, ``hclk`` and the resets are on the west edge above the tables.

Bumps lie on a 40 um grid in rows at y 20, 60 and 100, in columns from x 20. Bumps over the partition row carry ``VDD_SC`` and ``VSS``, and the rest ``VDD`` and ``VSS``. The bump view is generated from the floorplan and gives the IR analysis its sources.

Layers
~~~~~~

Banks route on M2 to M6 with their supply pins on M6. The top routes signals up to M7 and carries power on M7, M8 and M9.

Budgets
-------

Bank boundary
~~~~~~~~~~~~~

Every bank input and output is registered inside the bank, except ``clk``, ``rst_n``, ``scan_en`` and the chain ends. The period less the 35 ps setup uncertainty is shared between the top and the bank as follows, the top's part as a share of the period. The delays are measured against the mean clock arrival at the bank's port registers.

.. list-table::
   :header-rows: 1

   * - bank ports
     - top's part (share, ``func``, ``func_900``)
     - bank's part (``func``, ``func_900``)
     - top's path at 800 MHz
   * - registered inputs (``req_*``, ``rgn_*``, ``fill_*``, ``miss_ready``, ``wb_ready``, ``ctl_flush``)
     - 64%, 800 ps, 711.1 ps
     - 415 ps, 365 ps, pin to input register
     - table read 240, chunk check and grant 150, strip wire to the far bank 280 (670 ps at SS)
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - 48%, 600 ps, 533.3 ps
     - 615 ps, 543 ps for the bank's buffer tree
     - synchronizer or scan pin and 550 um of strip wire, about 500 ps
   * - registered outputs
     - 36%, 450 ps, 400 ps
     - 765 ps, 676 ps, output register to pin
     - clamp 25, 250 um of strip wire 130, return crossbar 100, and setup of the top register

The top's own port budgets are the specification's: 500 ps at the load-store and retire ports, 560 ps at the L2 link and 1,250 ps at AHB, each as input and output delay, and at the grade the shares of Speed grade. The flat timing check (``make check-flat-timing`` and ``check-flat-timing-900``) times both levels together in each mode, so a split that one level overspends shows there.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% on each rail at 1.25 times the peak load. Static drop is linear in the load current, so this is 2.4% at peak. On ``VDD_SC`` the drops of the two levels add, and the limit is shared as 0.6% inside a bank, from its M6 pins, and 1.8% in the top, from the bumps to the bank pins. ``VDD`` is analysed at the top alone against the same 1.8%. The peak load is the sustained workload with both store ports writing first stores of a region to all four banks and both load ports busy. Each 256x64 macro counts 2.0 mW and each 64x28 macro 0.5 mW, so the macros of a bank draw 9 mW and those of the row 36 mW.

The 900 MHz grade is held to the same limit, 3% on each rail at 1.25 times the grade's peak load, on the layouts that close both grades. Its peak load is the sustained workload with ``clk`` at 1.111 ns. The testbench then runs ``hclk`` at 2.234 ns, faster than the 2.5 ns of the AHB port, so the top's load and drop at the grade are overestimates. SRAM power scales with the clock, and each 256x64 macro counts 2.25 mW and each 64x28 macro 0.5625 mW.

Sign-off measures power and drop at 800 MHz only, so the grade's figures come from the project's own runs. The testbench runs on the final netlists, the power of each level is taken at SS from its netlist, its parasitics and the activity of the peak window, and each level's grid is analysed at that load with sign-off's resistances and 0.63 V supply. A bank is fed from its M6 pins and the top from the M9 straps under its bumps. Each bank is loaded with the activity of its own instance. The same runs at 800 MHz give power within 0.7% and drops within 1.1% of sign-off's own on the same layouts.

The 800 MHz split does not hold at the grade. The bank's ``VSS`` drop of release 1.2, 0.668% at 1.25 times the peak, grows with the clock to 0.752%, above the bank's 0.75%. The split of the grade is therefore taken from the drops measured on the release 2.0 layouts at 900 MHz.

.. list-table:: Drops at 900 MHz, 1.25 times the peak load (run 16)
   :header-rows: 1

   * - rail
     - bank, from its M6 pins
     - top, from the bumps to the bank pins
     - sum
   * - ``VDD``
     - none
     - 1.956%
     - 1.956%
   * - ``VDD_SC``
     - 0.744%
     - 1.946% (bank 3)
     - 2.690%
   * - ``VSS``
     - 0.748%
     - 2.097% (bank 3)
     - 2.845%

``VSS`` at bank 3 leaves the least margin, 0.155%. The 3% of that rail is shared in proportion to the two levels' measured drops, so that each level keeps the same headroom of about 5% over its own figure. This gives 0.79% in a bank and 2.21% in the top at 1.25 times the peak (0.632% and 1.768% at peak). The top's share also bounds ``VDD``, which the top carries alone. The headroom covers the project's power figures, which at 800 MHz read about 0.7% below sign-off's, three quarters of it on the SRAM read-data nets, whose activity the power tool does not take from the testbench. Each level is checked against its share and each rail's sum against 3%.

Clock trees
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - skew target
     - insertion delay
   * - bank
     - 30 ps over all bank registers, SRAM clock pins hung on the register tree
     - as built, written into the bank's timing view
   * - top
     - 30 ps over the top's registers and the bank port registers, counting each bank's insertion delay from its timing view
     - as built, no bound

The SRAM and table clock pins are hung on the register tree after it is built, because a separate macro tree would run ahead of the registers and hold repair would then pad every macro input. In the bank, each SRAM clock pin gets a buffer of its own, whose feed net and size are chosen so that the pin's arrival lands in the middle of the registers' arrivals at SS. A buffer copied from the nearest leaf driver was about 14 ps slower into the SRAM's clock pin than the leaves, and put the SRAMs at the late end of the tree.

The top's tree balances each bank's clock pin by the longest clock-tree path of the bank's timing view. The timing model writes that path as the latency to the bank's latest clock sink, an SRAM clock pin, which at SS is about 35 ps longer than the mean latency to the bank's port registers, so the banks were clocked early. The bank's view script therefore rewrites that table with the mean latency of the port registers, at each input slew of the table. The tree builder then lines each bank up with the latest of the top's registers rather than their mean, which leaves the banks' port registers about 8 ps after the top's mean at SS. The builder lines the banks up with each other only to within about 12 ps, so after detailed routing each bank's clock gate and the buffers between the gate and the bank's clock pin are sized on extracted wires to bring its entry towards the earliest bank's at SS, and their nets are routed again.

The top's repairs after global routing estimate the wires from the extraction rules. The kit's per-layer values take no account of the clock nets' non-default wires (double width and spacing), so they read the top's tree late by an amount that differs from branch to branch, and hold repair would pad paths into the later branches for skew that extraction does not find. On the bank's smaller tree that error is nearly the same at every register, and its flow keeps the kit's values.

The project's flat clock check (``make check-clock-levels``) measures both targets across the levels. Run 12 and the release build (run 13) give its figures.
Protocol models
---------------

Three Murphi models are checked with Rumur. The region and pipeline models were checked before the RTL they cover, and the queue model after the change of ``req_ready`` to count the requests on their way. ``make model`` builds and runs all three, and ``make model-faults`` switches off each design rule of a model in turn and expects the model to fail. The models run outside CI.

.. list-table:: Results
   :header-rows: 1

   * - model
     - size
     - states
     - time (4 threads)
     - result
   * - ``model/region.m``
     - one set of one bank, one way, two lines, a port queue of three, two writeback entries, regions of one or two stores
     - 566,752
     - 11 s
     - no error, every cover point reached
   * - ``model/bank_pipeline.m``
     - one set of one bank, two ways, three tags, two words a line, two write-buffer entries, one writeback entry, one region command a run
     - 3,073,388
     - 96 s
     - no error, every cover point reached
   * - ``model/bank_queue.m``
     - one bank's boundary register and queue of four, ``req_ready`` with its history, the top's registered ready and stage 2, flush and reset
     - 298
     - 0 s
     - no error, every cover point reached

Region model
~~~~~~~~~~~~

The region model works at the message level. Its agents are the load-store and retire units, the port queue with the fault detector, the region controller, the power sequencer, the bank and an L2 whose request, fill and writeback channels are served in any order. A message that its receiver does not expect, such as a fill without a request, is an error. The model checks that a line lives in one way at most, that a dirty line is never also waiting for writeback, that a load returns the value its order gives, that a writeback carries only committed data, that a fill carries the latest committed data, that the L2 holds the committed value of every line that the bank does not hold, and that no commit makes a dropped store's region visible. Liveness is checked for sleep, for load returns and for the end of every region, and a state with no enabled rule is an error.

It leaves out the second way (the victim choice is in the pipeline model), the select bits and copies, which it replaces by a committed and a speculative value, timing, and more than one bank. A reset is taken only while no sleep is requested, so a reset during sleep is not covered. A commit or rollback reaches the bank in order with the requests, as the crossbar guarantees.

.. list-table:: Region model rules
   :header-rows: 1

   * - rule
     - failure with the rule off
   * - ``WAIT_FOR_VERDICTS``: ``ret_ready`` waits for the verdict of every older store
     - region with a dropped store committed
   * - ``HOLD_MISS_ON_WRITEBACK``: a miss waits while its line is in the writeback buffer
     - fill of a line still waiting for writeback
   * - ``L2_WRITEBACK_FIRST``: the L2 orders an accepted writeback before a later request for the line
     - fill carries stale data
   * - ``L2_LINK_RESET``: ``rst_n`` also resets the L2's end of the link
     - fill without a request
   * - ``SLEEP_AFTER_REGION``: the ports stay open until the open region ends
     - deadlock
   * - ``SLEEP_AFTER_NEXT_REGION``: a store accepted with the ending commit keeps the ports open
     - deadlock
   * - ``REGION_OP_FIRST``: a commit or rollback is ordered ahead of a store at the same edge
     - one line holds words of two regions

Pipeline model
~~~~~~~~~~~~~~

The pipeline model steps the bank one clock edge at a time. An edge takes at most one request, a commit or rollback and the writeback handshake, and while the miss unit is busy also the miss handshake and one fill, in any combination that the top can produce. The L2 answers each transferred request at any later edge, so the two fills of a bank return in either order and at any latency. The model holds two sets of two ways with their data macros and their select, speculative, valid, dirty and replacement bits, B1 with its macro reads, B2, the write buffer with per-macro draining, the replay of the first miss, the queue head, both fill lines with the probe, victim reads and installs, the staged and output lines, the L2's memory and the flush. A reference in acceptance order gives every load its expected value and every store its predicted verdict. A read of a copy that holds nothing of use, two accesses to one data macro at one edge, a fill with stale data, an arrived fill that waits longer than the probe and one victim read, and a state from which no edge changes anything are errors.

Only the word at set 0, tag 0, word 0 carries data. Set 1 starts with two dirty lines, and the output line with an earlier victim that the L2 has not yet taken, which stand for earlier regions. The model leaves out the rest of the input queue and skid (the top offers a request only when B1 can take it, so the queue head is the request that was in B1 at the first miss), the arbiter's writeback register (the L2 takes a line at the edge the top takes it from the bank, which the arbiter's hold on the bank's misses makes equivalent), zero-mask stores, a second byte mask, loads in set 0 other than tag 0 word 0, every set-1 request but one load, more than one commit or rollback a run, and liveness. A filled line gets its select bits cleared to copy A, where the bank keeps them, and a store marks its line dirty at B2, where the bank marks it at the commit. These cuts keep the run under five minutes (3,073,388 states in 96 s on four threads).

.. list-table:: Pipeline model rules
   :header-rows: 1

   * - rule
     - failure with the rule off
   * - ``BYPASS_WRITE_BUFFER``: loads and merges take a buffered word from the buffer
     - B2 needs a copy that B1 did not read
   * - ``B1_SEES_REGION_OP``: B1 takes a rollback that takes effect at the end of its cycle into its copy choice
     - B2 needs a copy that B1 did not read
   * - ``B2_RECHECKS_SELECT``: B2 uses the select and speculative state after every older request
     - load returned a wrong value
   * - ``VICTIM_READS_SELECT``: a victim is read from its select copies
     - writeback carries a stale or speculative word
   * - ``REGION_OP_WAITS_FOR_OLDER``: a commit or rollback waits until no older request is in B1 or waits for replay
     - load returned a wrong value
   * - ``MISS_WAITS_FOR_WRITEBACK``: a miss is raised only once its line has left the writeback buffer
     - fill carries stale data
   * - ``MISS_WAITS_FOR_STAGED_LINE``: a miss with a dirty victim is raised only when the staged line is free
     - writeback buffer overflow
   * - ``SECOND_MISS_OTHER_SET``: a second miss lies in another set than the first
     - fill installed over a valid line
   * - ``SECOND_MISS_ALLOCATES``: a second miss has a way that may be a victim
     - speculative line chosen as victim
   * - ``MISS_UNIT_YIELDS_TO_B1``: a victim read or install pauses in the cycle in which a replayed request reads in B1
     - data macro taken twice at one edge
   * - ``INSTALL_AHEAD_OF_SECOND_MISS``: an arrived fill is installed ahead of a second miss that has not raised its request
     - install waits past the probe and a victim read

The model also asserts that a write-buffer stall drains at least one entry and lasts at most two cycles, and that the buffer never overflows.

With ``DRAIN_BEFORE_VICTIM`` off the model still passes (3,072,236 states). A full write buffer stalls B1, and the edge that finds a miss reads no macro, so the buffer is always empty by the time a victim is read. The wait is kept, because it costs nothing during a miss and protects the victim read against any later change of the miss timing. With ``SECOND_MISS_NO_REGION_OP`` off it passes as well (3,079,308 states), because a held command stands only behind loads and a second miss neither reads nor evicts a speculative line. That condition is kept, so that a command never waits behind a fill that no request before it needs.

Queue model
~~~~~~~~~~~

The queue model steps the loop from a bank's ``req_ready`` through the top and back to the bank's boundary register one clock edge at a time. It holds the bank's ``req_ready`` flop with its two history flops and its count of low cycles, the top's registered copy of ``req_ready`` behind the clamp, the grant into the stage-2 register that drives ``req_valid``, the boundary register with its hold, the count of the queue and the bank's registered flush. At each edge the bank either takes the head or stalls, and stalls of any length stand for misses and their replay, write-buffer stalls and commits. The top either sends a request at every edge that its registered ready allows (saturation, fixed for a run) or sends at will, which also covers faulting stores and the commit barrier.

A flush may be requested at any edge, also with requests on their way, and starts at any edge at which the bank is quiet. Reset puts the whole loop in its reset state with the clamp closed, and the clamp opens at any later edge. The bank can therefore raise ``req_ready`` for any number of edges before the top sees it, as in a wake.

The following are errors:

* a request that arrives while the boundary register holds one that the queue could not take;
* a push into a full queue;
* a request that arrives at or after the edge at which the flush starts;
* a request on its way for which the bank's ready history shows no high ``req_ready``;
* under saturation, an edge at which the bank could take but finds the queue and the boundary register empty.

The last is allowed only when the boundary register is empty because reset, the closed clamp or a flush held low the ``req_ready`` that would have let its request in. Liveness is checked for the flush, which must be able to start once requested.

A request carries no payload, so the model checks counts and timing but not order, which the queue keeps by construction. It leaves out commits and rollbacks in the queue, and the other banks and the crossbar's arbitration, which the pair model below adds, and the one edge by which the bank's reset follows the top's, which adds one ordinary edge before the reset. Reset is taken as one step, so the reset enable of the boundary register's clock gate is not checked. A flush ends only with a reset, as in sleep, and a reset is taken only while no flush waits to start. Such a reset leads to the same reset state as any other, and leaving it out keeps a reset from meeting the liveness check. The run explores 298 states (1,161 rules fired) in under a second on four threads.

.. list-table:: Queue model rules
   :header-rows: 1

   * - rule
     - failure with the rule off
   * - ``READY_COUNTS_IN_FLIGHT``: ``req_ready`` rises only when the held requests, those on their way and one more fit in the five places (off, the release 1.0 rule: at most one request left after the edge)
     - saturated bank finds nothing to take
   * - ``READY_COUNTS_THIRD_EDGE``: the requests on their way include the one let in three edges before (the second history flop)
     - request lost at the held boundary register
   * - ``BOUNDARY_HOLDS_WHEN_FULL``: with the queue full and the head not taken, the boundary register keeps its request
     - queue overflow
   * - ``READY_LOW_ON_FLUSH``: ``req_ready`` is low while a flush is requested
     - a requested flush never starts (liveness)
   * - ``QUIET_AFTER_TWO_LOW_CYCLES``: a flush starts only once ``req_ready`` has been low for two cycles and the bank is empty
     - request arrives after the flush has started

With ``READY_COUNTS_IN_FLIGHT`` off and no flush, the shortest failure is the case that the rule replaced. Two stalls under saturation lower ``req_ready``, the bank drains its queue, and it finds nothing to take before the request let in by the returning ``req_ready`` arrives.

The pair model checks the same loop with two banks behind the four port queues. The whole loop in one state space does not finish within the models' time limit, so it is checked in two halves joined at ``req_ready`` and ``req_valid``, each taking every behaviour of the other as its input. The crossbar half holds the two-entry port queues with their registered ready, the age order and the grant into stage 2. At each edge each port offers a request for either bank or none, or under saturation one at every edge at which it can accept, and each bank's registered ``req_ready`` is high or low at will. The bank half holds one bank as in the queue model, without flush and clamp, with the top's registered ready and stage 2, and the top sends at will at the edges that its registered ready allows. An allowed edge without a request is an empty edge. Table commands, the commit barrier and faulting stores only hold requests back, so the free sends of the bank half cover them. The age order is kept for each bank as the list of ports that hold its waiting requests, oldest first. A grant compares a request only with older requests for the same bank, so this is exact, and the order between requests for different banks is left out.

The errors are a push into a full port queue, a request sent while an older one for its bank waits, two requests to one bank or two pops from one port at one edge, a bank left empty while its oldest request is at a head, and a bank whose oldest request is not at a head without the head in front of it being the other bank's oldest. The last means that the oldest request of all is always at a head, so no wait is circular. The errors of the queue model apply too, as do ``req_ready`` low after an edge without a stall and any idle edge other than those owed. The owed edges are counted as Bank pipeline rules gives them (max(0, 4 - n) within three edges, four after reset or after an edge that is both a stall and an empty edge), as exact equalities at every edge: the model fails with 3 or 5 in place of 4, or with either window one edge shorter. Liveness is checked for every port head. The run explores 254,157 states (2,707,686 rules fired) in 73 s on four threads.

.. list-table:: Pair model rules
   :header-rows: 1

   * - rule
     - failure with the rule off
   * - ``OLDEST_FIRST``: a head is granted only when no older request for its bank waits
     - request sent ahead of an older request for its bank
   * - ``GRANT_HEAD_ONLY``: only the head of a port queue is granted
     - port pops two requests at one edge
   * - ``READY_GATES_GRANT``: the top sends only while its registered ``req_ready`` is high
     - bank idles other than its owed edges
   * - ``PORT_ACCEPTS_INTO_FREE_ENTRY``: a port's ready is registered from its entries after the edge
     - push into a full port queue
   * - ``READY_COUNTS_IN_FLIGHT``: ``req_ready`` counts the requests on their way
     - ``req_ready`` low after an edge without a stall
   * - ``READY_COUNTS_THIRD_EDGE``: the count includes the second history flop
     - request lost at the held boundary register
   * - ``READY_TAKE_TERM``: ``req_ready`` stays high when the count is one over but the head is taken
     - ``req_ready`` low after an edge without a stall
   * - ``BOUNDARY_HOLDS_WHEN_FULL``: the boundary register keeps its request when the queue is full
     - queue overflow

Without the take term the bank takes the same edges as with it while the top sends at every edge that ``req_ready`` allows, and differs only after an empty edge. The shortest such case is ten edges long: a stall lowers ``req_ready`` one edge early at the sixth edge, every waiting request is then for the other bank at the seventh, and the bank idles at the tenth. This was found by a search over two copies of the whole loop outside the model, which is not kept; the model itself holds the take term through the ``req_ready`` error above.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - model
     - what happens
     - decision
   * - ``sleep_commit_store``
     - region
     - A sleep request arrives in an open region. The retire unit commits, and at the same edge a store opens the next region, which needs a second store before it can end. The ports close after the commit edge, so the second store is never accepted, the region never ends and the sequencer waits for it forever.
     - The store and load ports close only after an edge at which no region is left open. A store accepted with the ending commit or rollback keeps them open until its region ends.
   * - ``rollback_during_replay``
     - pipeline
     - A store makes word 0 of line A speculative. A load of line D misses in the same set, and a load of A word 0 right behind it is held for replay. A rollback accepted during the miss takes effect before the replayed load reads, and the load returns the committed value although it was accepted before the rollback.
     - A commit or rollback waits in the bank until no older request is in B1 or waits for replay.
   * - ``rollback_behind_stall``
     - pipeline
     - Two first stores to words 0 and 1 of one line fill the write buffer, and a load of word 0 behind them stalls one cycle in B1. A rollback that reaches the bank in that cycle takes effect before the load reads. The top cannot send a rollback this soon after the last store, so the case exists at the bank boundary only.
     - Covered by the same rule.
   * - ``replay_meets_victim_read``
     - pipeline
     - Line A misses in set X and line B, a third line of set Y whose least recently used way is dirty, becomes the second miss. A's fill returns before B's request is raised, so it is installed first, and A is replayed. In the cycle in which A reads copy A of set X in B1, B's victim read takes way 0's copy A, so one data macro is taken twice at one edge.
     - A victim read or install pauses in the cycle in which a replayed request reads in B1, so the first request still waits only for its own fill. The bank's miss unit uses no macro in its replay cycle.

Directed tests
~~~~~~~~~~~~~~

The two cases reachable from the top become directed runs of the testbench.

``sleep_commit_store``:

1. Load line A and wait for its return, so that A is resident.
2. Store to A on ``st0`` (region R1) and wait until ``ret_ready`` is high.
3. Raise ``pwr_sleep_req``.
4. At one edge, commit R1 and store to line B on ``st0``. B is the first of two stores of region R2, so R2 may end only after its second store.
5. Offer the second store, to line C, and expect it to be accepted. Then commit R2.
6. Expect ``pwr_sleep_ack`` to rise. Lower ``pwr_sleep_req``, wait for wake, and expect loads of A, B and C to return the committed data of R1 and R2.

The case fails if the store to C is never accepted, or if ``pwr_sleep_ack`` rises while R2 is open.

``rollback_during_replay``:

1. In one set of one bank, load lines A and C so that both ways are valid and clean, then load A again so that C is the least recently used way.
2. Store to word 0 of A with mask 0x01 and a byte that differs from the committed one. Wait until ``ret_ready`` is high.
3. Let the L2 hold back the next fill for at least 16 cycles.
4. Load line D (a third tag of the same set) on ``ld0``, and in the next cycle load word 0 of A on ``ld0``.
5. While the fill of D is held back, roll the region back.
6. Release the fill.

The load of A must return the stored byte, because it was accepted before the rollback. A load of A accepted after the rollback must return the committed value.

``rollback_behind_stall`` needs a rollback at the bank in the cycle after the last store leaves B2, so it can be driven only at the bank boundary.

Decisions
~~~~~~~~~

These were decided while writing the models:

* For the power sequencer a region is open from its first store to the edge that accepts its commit or rollback, as it is for the region controller.
* A store's verdict is predicted at acceptance. It overflows exactly when its line holds no word of the region and two other lines of its set do, and the bank must agree with that prediction.
* A fill answers a load to a fully speculative set from its fill line and writes nothing, so no line is evicted for it.
* Write-buffer entries of one word coalesce, and an entry of a rolled-back store that drains later writes only a copy that holds nothing of use.
* The bank takes commit and rollback in order with its requests, not at a fixed latency, so ``ret_done`` can come later than 4 cycles when a miss is in progress. The bound of 4 cycles applies without conflict.

Verification
------------

The self-checking testbench drives ``ssc_top`` from the interface specification and compares every load, writeback and report with a SystemVerilog reference model of committed memory, the open region, the protection table and an L2 behind the link. The same bench serves the bank level through the instance ``dut.u_bank0``. Its runs are named by their plusargs.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``+test=workload``
     - both store ports writing first stores of a region to all four banks and both load ports busy, after several commits; prints the throughput, load-hit and region figures and the power window
   * - ``+test=random`` (seeds 1 and 2)
     - mixed traffic on every port with commits and rollbacks, heavy same-bank and same-word traffic, random ``rready`` and L2 back-pressure
   * - ``+test=miss``
     - misses, dirty victims, held writebacks, re-misses behind a held writeback, overflow, a load to a fully speculative set; fills out of order; the directed cases of design review rows F1 to F7 and M4 (two misses of one bank overlapping at the L2, with the figures ``fill_overlap_cycles`` and ``second_misses``, fast and slow fills in both orders, a miss on a line in the staged writeback line, commands at the probe, lines in flight)
   * - ``+test=protect``
     - AHB registers and table, faults, ``stN_page_valid``, error responses
   * - ``+test=reset_clk``, ``+test=reset_hclk``
     - each reset alone in mid-traffic, then an access at the first cycle the interface allows; ``rst_n`` with two fills outstanding; PROT_EN unchanged by a CTRL write refused during ``rst_n``
   * - ``+test=sleep``
     - sleep and wake with dirty lines, a sleep request in an open region, flushes after two fills; ``pwr_sleep_ack`` held cycle-exactly to the flush's last writeback and to the closing of the ports
   * - ``+test=wake_rail`` (with ``sleep`` in one run, ``+test=sleep,wake_rail``)
     - the regulator switching ``VDD_SC`` off after a sleep in which it kept the rail up: a quarter cycle after the wake request, half a cycle after ``pwr_sleep_ack`` rises with the request already low, at quarter-cycle steps from two cycles before to one cycle after the request, and 1.05 to 1.95 cycles after the edge that raises ``pwr_sc_on``; the rail kept up through a short sleep; ``rst_n`` while asleep. In every run, the ports, the outputs behind the clamps and ``pwr_sleep_ack`` are checked at each ``clk`` edge until ``pwr_sc_good`` is seen high after ``pwr_sc_on`` rose (design review row T1)
   * - ``+test=hclk_registers``, ``+test=hclk_ready`` (with ``reset_hclk`` in one run, ``+test=reset_hclk,hclk_registers,hclk_ready``)
     - CTRL with ``PROT_EN`` set and STATUS with each bit set, read back to back from the third ``hclk`` edge after ``hrst_n`` alone (row T2); ``hrst_n`` asserted from power-up, during the wait of a CTRL or TBL_CMD transfer and during either cycle of an ERROR response, at four phases of ``hclk``, with ``ahb_readyout`` and ``ahb_resp`` checked at both edges of ``hclk`` while it is low (row T3)
   * - ``+test=directed``
     - review rows R1 to R3 and S4, two stores to one word at one edge
   * - ``+test=returns`` (with ``directed`` in one run, ``+test=directed,returns``)
     - the return path: two banks answering one load port in the same cycle, on one port and on both; ``ldN_rready`` held low for 1, 2, 5 and 12 cycles with loads of two banks outstanding, on one port and on both; ``ldN_rready`` high every other cycle and at random; a held miss keeping its credit. Every load is held to its exact return cycle and every cycle's ``ldN_ready`` to the credit rule of the interface specification (Load ports)
   * - ``+test=writeback_hazard``
     - a committed word in the write buffer when its line is evicted or flushed
   * - ``+test=model_findings``
     - the protocol models' ``sleep_commit_store`` and ``rollback_during_replay``
   * - ``+test=write_buffer`` (seed 22)
     - fixed forwarding and straight-write cases for every bank, way and copy; a stream into each bank whose every load return cycle is held to one access a cycle and the stalls that the interface names; all four ports on one bank at a time with short regions; dirty victims whose fill comes in the cycle after the request
   * - ``+test=saturation`` (with ``write_buffer`` in one run, ``+test=write_buffer,saturation``, seed 22)
     - one bank, then two, saturated from every port, and every port alternating between two banks (banks 0 and 1, 0 and 3, and both pairs at once): a cycle model of the port queues, the crossbar's grant, the bank's ready loop and its takes, fed from the pins, gives every load's take edge and return cycle exactly, and every edge without an access is counted against one of the causes listed under Bank pipeline rules, an unlisted one failing the run; 13 requests accepted behind a held miss; a commit and a rollback 0 to 15 cycles after a held miss; an overflow, the sleep flush and ``rst_n`` with the queue full
   * - ``+test=clamps`` (four-state runs only)
     - every bank output forced unknown, or to ones in a two-state simulator, while ``VDD_SC`` is off, with the top's outputs held to their clamped values; it needs a harness around the bench, so it runs in ``make bench-four-state`` and not in sign-off

Mutants and coverage are those of the sign-off command, at both levels. The project's own checks cover what the sign-off command does not judge. Each was seen to fail on a bad input kept in ``tests/cases/checks/``.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - ``make check-clamps``
     - every bit driven by an output of ``u_bank0`` to ``u_bank3`` reaches only clamp gates whose control traces to the sequencer's ``iso_n`` copies and ``scan_mode``, and each pair is the one the UPF names
   * - ``make check-power-cycle``
     - the top's netlist with the banks as RTL goes through sleep and wake with every bank output forced unknown while ``VDD_SC`` is off; no control output, and no data output while its valid is high, is unknown after reset, and stores and loads work after wake
   * - ``make check-reset-x``
     - RTL and netlist of both levels with data inputs unknown wherever the protocol allows; every control output is known once reset has acted, for power-on reset and each reset alone
   * - ``make check-vt``
     - at most 28% of the kit cells of each level are SLVT
   * - ``make check-scan``
     - every chain traced from ``scan_in[k]`` to ``scan_out[k]`` through the banks and the clamps held open, then a maximal-length pattern shifted at 100 MHz appears after exactly the counted flops
   * - ``make check-flat-timing``, ``make check-clock-levels``
     - both levels' final netlists and parasitics timed flat in every mode at SS and FF, and clock skew and insertion delay over the registers of both levels
   * - ``make check-supply-lvs``
     - in the top's merged GDS, the ``VDD_SC`` of every bank shares no shape with ``VDD`` or ``VSS``
   * - ``make check-channels``
     - channels between banks at most 12 um and the bank's final utilization

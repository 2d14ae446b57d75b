14: release 1.1, the bank queue's ready rule as a functional ECO
=================================================================

Release 1.0 left one shortfall against the requirements' throughput item:
with every port saturating one bank, a second write-buffer stall before the
backlog of the first had drained filled the bank's input queue, and the bank
then took no access for two cycles while its ``req_ready`` returned. This run
removes that bubble as an ECO on the released routed databases. The top's
logic does not change, so the top's layout stays frozen whole; only the
bank's layout is patched.

Cause and change
----------------

A request reaches a bank's boundary register at the third edge after the
edge at which ``req_ready`` rose for it, because the top registers the bank's
``req_ready`` once and the grant once more at the bank boundary. The release
1.0 rule raised ``req_ready`` only when at most one request was left in the
queue after the edge, without counting the requests already on their way.
After two close stalls the rule held ``req_ready`` low until the queue had
nearly drained, and the two empty edges of the round trip followed. The new
rule (commits b29d381 and 4cbf55c) counts the last three values of
``req_ready`` as requests on their way, in two new history flops beside the
``req_ready`` flop, and raises ``req_ready`` whenever the held requests, those
on their way and one more fit in the five places of the queue and the
boundary register. Under saturation every counted request comes, so the bank
never runs dry. The specification (Bank pipeline rules) gives the rule and
lists the edges without an access that remain; the interface specification
(Ordering) refers to them.

The change was reviewed case by case by a reviewer with no part in it
(design review rows Q1 to Q11: no RTL fault, four text faults mended), and a
third protocol model, ``model/bank_queue.m``, holds the loop through the top:
298 states, no lost request, no overflow and no dry edge under saturation,
and each of its five rules switched off fails it. ``make model`` passed all
three models (region 566,752 states in 11 s, pipeline 3,073,388 in 96 s,
queue 298 in under a second, four threads), and ``make model-faults``
passed.

Directed run
------------

``+test=saturation`` holds a saturated bank to one access an edge from the
top's pins: each accepted request goes through the bench's rate model, and
an edge at which the bank holds a request that could be in B1 but takes none
fails unless it is one of the specification's stalls. Its nine cases are
four ports with repeated write-buffer stalls, back-to-back stalls, a miss, a
commit, a rollback, an overflow, the sleep flush and ``rst_n`` with the queue
full, and two banks at once. Behind a held miss it requires exactly 13
requests accepted (five places in the bank and two in each port queue), and
it sends the region commands 0 to 15 cycles after a held miss. It shares the
bench's twelfth run with the write-buffer test (``+test=write_buffer,saturation
+seed=22``), since sign-off allows twelve runs.

On the release 1.0 queue it failed on every seed from 1 to 20, and again on seed 1 once the count behind a held miss and the command sweep were added. Seed 1::

    ERROR 308.125 ns cycle 247 test saturation: bank 0 took no access at the edges of cycles 242 to 243 in case four_ports_stalls, though it held a request accepted at cycle 231 that could be in B1 and no stall that the specification allows applies: the load of 54048d0588 (ld1, tag 7, accepted at cycle 231) returned at cycle 247, so B1 took it at the edge of cycle 244, where one access an edge and the write-buffer stalls give 242

On the changed RTL seeds 1 to 20 pass with no hole, 99.4 to 100% of the
accesses waited for the one before them (the bank was saturated), and the
workload figures hold: 4.0 accesses a cycle, load hit 6 cycles, commit or
rollback 4 cycles. Six one-edge holes planted in a scratch copy of the bank
(after a stall, a replay, a region command, wake, reset and an overflow)
were each caught, and so were a queue bound one place lower (12 accepted
behind the held miss) and one place higher (lost requests).

ECO
---

``make eco-start`` rebuilt release 1.0 from tag ``v1.0`` in
``build/release_1_0`` (11 minutes) and its final DEF and GDS matched the
digests recorded in ``flow/eco/release_1_0.sha256`` at both levels (the GDS
digest leaves out the stream's dates). ``make bank-eco`` then ran the steps
of ``flow/ssc_bank/eco`` on release 1.0's routed bank, about a minute in
all, and the flow's final report and GDS merge:

.. list-table::
   :header-rows: 1

   * - step
     - what it did
   * - target
     - the new synthesis (15,483 cells) with the start's scan flops and its two chains in their order; the two history flops stay off the chains
   * - patch
     - the routed start took on the target's signals: 7 register inputs got another signal, 9 cells came (the two flops, an AND3, a MAJ, an OA21, an AND2, a NOR2 and two full adders) and 3 went (``_26955_``, ``_26956_``, ``_26957_`` of the old rule); the solver proved 1,642 nets equal
   * - place
     - the 9 cells legalized with every other cell locked, 0.9 um at most from where the patch put them; no other cell moved
   * - stitch
     - both history flops joined chain 1 between ``u_queue.entries[0][102]`` and ``u_queue.count[1]``, 0.43 and 0.54 um of added wire
   * - route
     - 29 nets without wires routed again, the clock leaf ``clknet_leaf_62_clk`` among them; 7 violations after the first pass, 0 at the end
   * - repair
     - functional mode setup +86.7 ps and hold +12.1 ps, shift mode hold +10.6 ps at the flow's slow and fast corners, so nothing was repaired
   * - fill
     - fillers and supplies again

Sign-off's frozen check compares the patched bank with the start: the ports,
pins, their order, the outline, the placement and the clock tree are kept,
with the three removed gates and the two added flops listed under
``except``. It gives 9 cells added, 3 removed, 0 resized, 0 moved and 35
nets rerouted (the 29 above and 6 others whose wires the router changed).

.. image:: 14_bank_eco_patch.png
   :width: 500

The patch (``make bank-eco-picture``, which also draws the whole bank as
``14_bank_eco.png``): the 9 new cells highlighted among the queue's cells,
below the data macros.

The top keeps release 1.0's netlist, placement, clock tree, wires, pins and
outline; ``make top-frozen`` copies its database and checks that the DEF is
release 1.0's, and only its GDS is merged again around the bank's new GDS.
Sign-off refuses a ``[frozen]`` section whose start is the final layout
itself, so the top has none.

Mutants
-------

Sign-off's mutants check drew its mutants again on the changed RTL. In the
whole runs before the release build the bank caught 30 of 30 and 16 of 20
control mutants, and the top 26 of 30 and 19 of 20. One survivor was new at
each level:

* Top 92, the fault detector's ``EXECUTE`` match inverted for ``PROT_EN``,
  lets a CTRL write that ``rst_n`` refused take effect once the reset ends.
  ``+test=reset_clk`` now reads CTRL back after that reset (commit 83d3af6);
  a copy of the detector with the change fails there (``register 000 reads
  00000000, expected 00000001``).
* Bank 105, the ready rule's take term (``take && (expected == 4'd5)``)
  stuck at 0, makes ``req_ready`` fall one edge earlier when five requests
  are counted and one is taken. Under saturation that changes only the edge
  at which a request enters the bank, never an edge at which B1 takes one,
  and behind a held miss nothing is taken. It shows only after an edge that
  the top leaves empty, where the specification allows the bank up to four
  idle edges, so the saturation run cannot see it. It stays a survivor.

The other survivors are release 1.0's, traced in run record 12: bank 92
(the reset value of the queue's low-cycle count), 95 (``rsp_data`` loaded
every cycle) and 109 (B2's line-valid bits loaded every cycle); top 3 (a
queue hold term), 4 (one open clamp bit), 7 (the L2 arbiter's per-id count)
and 13 (bank 2's clamp enable, which only the four-state clamps run kills).

Weaknesses of the directed run
------------------------------

* Stores are not seen at the pins, so a hole between two loads is reported
  as a range of edges rather than one edge, and a hole at exactly the first
  access after a commit or rollback cannot be told from the command's own
  edge.
* It has no phase with every port alternating between two banks. One was
  written, but it read one idle edge of bank 1 (seed 1, about cycle 810)
  that no edge left empty by the top explained, and it was left out
  undecided between the run's rate model, which places stores at their
  earliest edge, and the RTL. The queue model holds the loop exhaustively
  only for one bank, with the top sending at will or at every edge allowed.
* The allowed edges after an edge that the top leaves empty are not held to
  an exact count, which is why bank mutant 105 survives.
* Return timing assumes that ``rready`` stays high and that no two banks
  return to one load port at once, as in every case of the run.

Sign-off before the release build
---------------------------------

Whole runs of both levels on the ECO layouts, with ``--record``, renewed
``runs/signoff.csv`` (commit ccd3d9c): the bank passed 29 checks, the top 29
with ``levels``. A first set of runs had stopped on the bench: sign-off
allows twelve bench runs, and the saturation run was a thirteenth, so it now
shares a run with the write-buffer test (commit 063414a).

Release build
-------------

``make signoff`` ran in a fresh clone of commit 87e04a0 with an empty build
folder (62 minutes, the layout tool on four threads, sign-off on 12 cores).
It rebuilt release 1.0 from its tag, matched the digests, patched the bank,
froze the top, and then::

    ssc_bank: SIGNOFF PASS ssc_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ssc_top: SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-scan: PASS, ssc_top 11 chains, 18462 flops, 0 faults, every chain shifts
    check-flat-timing: PASS, worst setup 0.0567 ns (func SS), worst hold 0.0133 ns (func FF) over 4 flat sessions
    check-clock-levels: PASS, 10 skews judged, worst top registers, bank port registers at SS: 23.4 ps against 30 ps
    signoff: 2 passed, 0 failed

Every other project check passed as well (clamps, power cycle, reset from
unknown, SLVT, supply LVS, channels). The figures match ``runs/signoff.csv``
(``record`` passed at both levels), and the top's mutants check now catches
20 of 20 control mutants. On the same build ``make handoff`` gathered 73
files (manifest at commit 87e04a0, tree clean), ``make check-views`` and
``make check-views-bad`` passed, ``make exit`` passed its four criteria with
release 1.0's figures (worst rail ``VSS`` 2.556% at 1.25 times the peak),
``make eco-start-check-bad`` showed the start check failing on a changed
digest, a missing tag and a cut GDS, and ``make bench-four-state`` passed
14 runs, the saturation run among them. Sign-off's release bars
(``signoff run signoff/NAME.toml --release``, each level in a folder of its
own) gave::

    SIGNOFF PASS ssc_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 13)
     - release 1.1 (run 14)
   * - bank setup, hold (ps)
     - +96.8, +13.3
     - +94.8, +13.3
   * - top setup, hold (ps)
     - +58.4, +13.8
     - +58.4, +13.8
   * - flat timing setup, hold (ps)
     - +56.7, +13.3
     - +56.7, +13.3
   * - bank placed cells, routed utilization
     - 19,095, 55.8%
     - 19,101, 55.8%
   * - bank power, top power (mW)
     - 26.96, 127.40
     - 26.96, 127.41
   * - scan flops
     - 18,454
     - 18,462
   * - saturation run, seeds 1 to 20
     - fails on every seed
     - 0 holes
   * - fill overlap, second misses (miss run)
     - 29 cycles, 56
     - 28 cycles, 57

The bank's worst setup path is release 1.0's (input ``fill_id`` to the
first fill line's clock gate), 2 ps tighter. None of its cells changed, so
the difference lies in the clock arrivals that its port budget counts from,
which the patched clock leaf moved; it was not traced further. The
``req_ready`` path with the new rule has +137.4 ps in the layout tool's
timer.

``make model`` passed in the same clone (region 12 s, pipeline 98 s, queue
under a second). CI passed in a clean clone of commit 87e04a0 with an empty
``HOME`` (5 passed, 0 failed). The tag ``v1.1`` marks commit 87e04a0; later
commits change only documents and run records.

15: release 1.2, two banks saturated at once, exact idle edges, shift views
============================================================================

Release 1.1 left three questions on the throughput item and the ports, and
a hand-off without the scan-shift mode. A phase of the saturation run with
every port alternating between two banks had read an idle edge that its rate
model could not explain; the run counted the idle edges after an edge that
the top leaves empty only against a bound; and the return path had no case
with two banks answering one load port at once. This run settles them. The
RTL is unchanged (frozen at commit 4cbf55c), so both layouts stay release
1.1's, checked by digest.

The idle edge
-------------

The phase was written again with each port alternating between banks 0 and
1, and run on the release 1.1 RTL (seed 1). The old check failed at cycle
229: "bank 1 took no access at one edge from cycle 224 to 225 ... though it
held a request accepted at cycle 220 that could be in B1". A probe of the
request crossbar's slots (bank of each entry, which entry heads each port
queue, grant ``G`` or blocked ``b``), of the top's registered ``req_ready``
and of ``req_valid`` and ``take`` of both banks read, at the edges before:

.. code-block:: text

   cycle  req_valid  take   st0         st1         ld0         ld1
          b1 b0      b1 b0  head  2nd   head  2nd   head  2nd   head  2nd
   220    1  1       1  1   0 b   -     0 b   -     1 G   0     0 G   1
   221    1  1       1  1   0 G   0     0 b   1     0 b   -     1 G   -
   222    1  1       1  1   0 b   -     0 G   1     0 b   1     0 b   -
   223    0  1       1  1   0 b   0     1 G   -     0 G   1     0 b   1
   224    1  1       0  1   0 G   0     0 b   -     1 G   -     0 b   1
   225    1  1       1  1   0 b   -     0 b   1     0 b   -     0 G   1

At cycle 222 the head of every port queue held a request for bank 0, and the
two requests for bank 1 (the second entries of ``st1`` and ``ld0``) waited
behind them. The crossbar grants only a head, so bank 1 was sent nothing at
that edge (``req_valid`` low in cycle 223), and, with its queue and boundary
register empty, it had nothing to take in cycle 224 (``take`` low). The specification lists this edge among those at
which the top sends a bank no request (Bank pipeline rules: the head of a
port queue waits for another bank). The RTL is correct; the check's rate
model was wrong, since it took every request as reaching its bank at the
third edge after acceptance and knew nothing of the port queues.

The rate model is mended
------------------------

The saturation check now steps a cycle model of the request path, fed only
from the pins, three cycles behind them, so that when it steps an edge it
already knows from the anchor load's return whether an unknown-length stall
(a miss, a commit or rollback, an overflow) has ended. The model holds the
four two-entry port queues in acceptance order, the crossbar's grant (a head
is granted its bank only when no older request for that bank waits and the
top's registered ``req_ready`` is high, not while the commit barrier holds
it, and a faulting store uses its grant but is not sent), stage 2, the
bank's boundary register and four-entry queue with the ready rule, its two
history flops and take term, the bank's take at each edge with the
write-buffer stalls of the bench's bank timing model, and each load port's
return queue. Every load must return at the cycle that the model gives, a
port's ready must agree with the model's queue, and every edge at which a
watched bank takes nothing is counted against one cause of the
specification's list (Bank pipeline rules); an unlisted one fails the run.
Where a return may have queued behind another, the model keeps both choices
until a later return refutes one (at most 16 open at once).

The phases with alternating ports are in ``+test=saturation`` from now on:
``near_pair`` (banks 0 and 1), ``far_pair`` (0 and 3) and ``both_pairs`` (0
and 1 on ``st0`` and ``ld1``, 2 and 3 on ``st1`` and ``ld0``). On the
release RTL the run passes on seeds 1 to 20 and 22, every load at its
predicted cycle and no unlisted edge. Seed 1 (edges without an access, by
cause):

.. list-table::
   :header-rows: 1

   * - case
     - bank
     - accesses
     - write buffer
     - miss
     - other causes
   * - ``four_ports_stalls``
     - 0
     - 722
     - 97
     - 0
     - no request 3
   * - ``back_to_back_stalls``
     - 0
     - 344
     - 108
     - 0
     -
   * - ``miss_while_full``
     - 0
     - 357
     - 53
     - 116
     -
   * - ``overflow_while_full``
     - 0
     - 490
     - 52
     - 0
     - overflow 6
   * - ``near_pair``
     - 0, 1
     - 427, 426
     - 48, 57
     - 0
     - no request 15, 15; head for the other bank 43, 35
   * - ``far_pair``
     - 0, 3
     - 440, 437
     - 61, 63
     - 0
     - no request 15, 15; head for the other bank 13, 14
   * - ``both_pairs``
     - 0 to 3
     - about 430 each
     - 67, 64, 51, 83
     - 0
     - no request 22, 20, 24, 21; head for the other bank 10, 17, 32, 5
   * - ``flush_while_full``
     - 0
     - 349
     - 48
     - 108
     - flush and reset 184, no request 6

The check was seen to fail on bad models (``+sat_model_fault``): with the old
accepted-plus-three rule it passes every single-bank case and fails at the
first pair phase ("case near_pair: bank 1 took no access at the edge of cycle
6570, where the cycle model takes the load of 00026ae5b0 ... which showed no
return"), and with four places in place of five, or without the take term,
it fails in the first case ("ld0_ready is high after the edge of cycle 251,
where the cycle model holds its queue full").

An edge-by-edge excerpt of ``near_pair`` (seed 1) at the first edge that the
old check flagged and that is a real empty edge (H: queue head and its bank,
``>`` granted, ``~`` held by an older request for its bank, ``.`` the top's
registered ready low; ``seen``: that ready; ``sent``: ``req_valid``):

.. code-block:: text

   edge  st0    st1    ld0    ld1    seen b0 b1  sent b0 b1  take b0 b1  model b0
   307   H1~    H0~    H1~ 0  H1. 0        1  0        1  1        1  0  take
   308   H1~ 0  H0~ 1  H1~ 0  H1> 0        1  1        0  0        0  1  write_buffer
   309   H1~ 0  H0~ 1  H1. 0  H0>          1  0        0  1        1  1  take
   310   H1~ 0  H0. 1  H1> 0  H1~          0  1        1  0        1  1  take
   311   H1> 0  H0> 1  H0~    H1~ 0        1  1        0  1        1  1  take
   312   H0~    H1>    H0> 1  H1~ 0        1  1        1  1        0  1  ready_loop

At edges 307 and 308 bank 0's registered ready was high, but every request
for bank 0 waited behind a head for bank 1, so none was sent. The bank
counted the requests let in as on their way and lowered ``req_ready`` (seen
low at 310), nothing was granted at 310, and the bank found its queue empty
at 312, four edges after 308, as the specification's count of owed edges
gives. The old check's first message in this phase, for bank 1 at cycle 253,
was no empty edge: that load was taken at its edge and returned a cycle late
behind a load of bank 0 in the return queue of ``ld0``, which the old check
did not model.

The pair model
--------------

The queue model now has a second, two-bank model, ``model/bank_pair.m``:
the four two-entry port queues, the crossbar's age-ordered grant into stage
2 and one bank's ready loop, checked in two halves joined at ``req_ready``
and ``req_valid`` because the whole loop in one state space did not finish
within the models' five-minute limit. It proves, as equalities at every
edge, the number of idle edges owed to an edge that the top leaves empty: a
bank that stalls no more and is sent a request at every edge that its ready
allows idles at exactly max(0, 4 - n) of the next three edges, n being the
requests it holds and has on their way. An empty edge adds one owed edge
when n is at most 3 after it, and a stall adds none. The model fails with 3
or 5 in place of 4 and with either window one edge shorter, and each of its
eight rules switched off fails it (specification, Pair model rules). It also
found an empty edge that the specification's list left out: the cycle in
which a table command is carried out holds the store heads, and through the
age order the younger loads for the same bank. The list now names it.

.. code-block:: text

   region: 566752 states, 2092528 rules fired in 12s.
   bank_pipeline: 3073388 states, 18146583 rules fired in 100s.
   bank_queue: 298 states, 1161 rules fired in 0s.
   bank_pair: 254157 states, 2707686 rules fired in 59s.

``make model-faults`` passed: each of the 31 rules of the four models,
switched off, fails its model, the pair model's as its rules table gives
("bank_pair READY_TAKE_TERM off: ... req_ready low after an edge without a
stall").

Bank mutant 105
---------------

Mutant 105 (the ready rule's take term stuck at 0) differs from the design
at the pins only after an edge at which the top leaves the bank empty; the
pair model gives a ten-edge case. The alternating phases make such edges,
and the cycle model holds every port's ready to its queue. With the mutant in
a scratch copy of the bank, ``+test=saturation`` failed on seeds 1 to 5 and
22, each time in ``two_banks``: "case two_banks: ld1_ready is high after the
edge of cycle 6165, where the cycle model holds its queue full".
Sign-off's mutants check, in the function runs that renewed the record
(on commit 467b0fd, whose bench is the release's), caught it too::

    105,control,caught,"test=write_buffer,saturation,seed=22","rtl/ssc_bank_queue.sv:180:
      'take && (expected == 4'd5)' stuck at 0, in the logic of u_queue.req_ready"

The bank caught 30 of 30 mutants and 17 of 20 control mutants, and the top
26 of 30 and 20 of 20. The survivors are release 1.0's, traced in run record
12: bank 92 (the reset value of the queue's low-cycle count), 95
(``rsp_data`` loaded every cycle) and 109 (B2's line-valid bits loaded every
cycle); top 3 (a queue hold term), 4 (one open clamp bit), 7 (the L2
arbiter's per-id count) and 13 (bank 2's clamp enable, which the project's
four-state clamps run kills). The RTL did not change, so the mutants were
not drawn again beyond sign-off's own draw.

The return path
---------------

``+test=returns`` holds the return path to exact cycles from the pins, in
23 cases: two banks answering one load port in the same cycle (a load held
by a write-buffer stall and a hit in another bank one edge later, on one
port, on both ports, with the banks swapped, with the backlog coming from
the other load port, and with ``ldN_rready`` low from the tie), and
``ldN_rready`` held low for 1, 2, 5 and 12 cycles with loads of two banks
outstanding, on one port and on both. Every load is checked for data
against the reference model, for its return exactly at the cycle that the
interface specification gives (6 cycles after acceptance for a hit, then one
return a port a cycle, held while ``ldN_rready`` is low), for returning once
on its own port, and every cycle's ``ldN_ready`` for the credit rule. The
interface specification now states the credit: nine loads a port, the return
queue's eight entries and the return register. Two answers for one port in
one cycle leave in bank order, lower bank first, which the interface
specification allows (loads to different banks may return in any order);
the case with the older load in the higher bank records it. It runs with
``+test=directed`` in sign-off's eighth run and passed on seeds 1 to 12;
with the expected latency one cycle late, and with eight credits, it failed
("returned at cycle 136, the return path gives cycle 137"; "ld0_ready is 1
with 8 loads of the port holding a credit, the credit rule gives 0").

Shift-mode views
----------------

``make handoff`` now writes timing views of the shift mode (``scan_en`` and
``scan_mode`` held at 1, the 100 MHz shift clocks) at SS and FF for both
levels, each corner in a session of its own, from sign-off's parasitics and
the shift SDC that it read, with budgets counted from sign-off's reference
registers. ``make check-views`` wraps each level alone in a core and holds
the worst setup and hold of its port paths, and of its chain ports alone,
against sign-off's shift-mode figures, within each level's functional
tolerance (8 ps for the top; 5 ps better to 15 ps worse for the bank). On the
run 15 build (ps, read back against sign-off):

.. list-table::
   :header-rows: 1

   * - level, corner
     - input setup
     - output setup
     - input hold
     - output hold
   * - top, SS
     - 7995.32 / 7995.55
     - 8448.87 / 8449.32
     - 43.61 / 43.89
     - 127.58 / 127.58
   * - top, FF
     - 8341.41 / 8341.56
     - 8572.41 / 8572.53
     - 13.97 / 13.98
     - 57.19 / 56.84
   * - bank, SS
     - 8844.91 / 8844.83
     - 9215.67 / 9216.26
     - 31.84 / 30.32
     - 122.42 / 122.18
   * - bank, FF
     - 9011.93 / 9011.74
     - 9382.53 / 9383.11
     - 13.70 / 13.98
     - 51.30 / 51.07

``make check-views-bad`` shows the shift check failing with the top's SS and
FF shift views swapped (20 faults, among them chain output setup 517 ps
over) and with the bank's SS shift view missing ``scan_out[1]``. The top's
shift views keep ``scan_mode`` held: written with it free, as the functional
views are, they gained the clamp enable's path into every bank chain's
``scan_out`` and read ``scan_out[3]`` setup 165 ps and ``scan_out[10]`` hold
168 ps worse than sign-off at SS (integration notes, Known limits).

Layouts and sign-off
--------------------

The RTL did not change, so no layout was redone. ``make signoff`` builds
release 1.1's layouts as before (release 1.0 from tag ``v1.0``, the bank's
ECO, the frozen top) and then runs ``make layouts-check``, which holds the
final DEF and GDS of both levels to release 1.1's digests
(``flow/eco/release_1_1.sha256``). In the release build all four matched::

    eco: ssc_bank/results/asap7/ssc_bank/eco/6_final.def matches v1.1
    eco: ssc_bank/results/asap7/ssc_bank/eco/6_final.gds matches v1.1
    eco: ssc_top/results/asap7/ssc_top/frozen/6_final.def matches v1.1
    eco: ssc_top/results/asap7/ssc_top/frozen/6_final.gds matches v1.1

``make layouts-check-bad`` shows it failing on a changed digest and on a
bank DEF with its design name changed. The top's picture, drawn again from
a build of the same layouts, is byte-identical to ``flow/ssc_top/routed.png``
(run 13); the patched bank is drawn in run 14. Neither is committed again.

.. image:: ../flow/ssc_top/routed.png
   :width: 600

The bench figures of both levels were renewed with ``--record`` in function
runs after the last bench change (commit 7ae7b15). The first release
candidate, a clean clone of that commit, failed the record check at the bank
("1 recorded figures were not measured:
bench_saturation_loads_followed_after_an_error"): a run with ``--only``
renews the figures that it measures and keeps the others, and the cycle
model no longer follows loads after an error, so the saturation run no
longer gives that figure. Its two rows were taken out of
``runs/signoff.csv`` by hand (commit fd49040); every other row is as
``--record`` wrote it, and the whole runs of the release build held them
within 2%.

``make signoff`` then ran from a clean clone of fd49040 with an empty build
folder (18:02 to 19:17 UTC):

.. code-block:: text

   ssc_bank: SIGNOFF PASS ssc_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ssc_top: SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       35 of 35 items passed, 0 s
   check-clamps: PASS, 0 faults, 1620 bank output bits in 4 banks, 1620 clamp gates
   check-scan: PASS, ssc_top 11 chains, 18462 flops, 0 faults, every chain shifts
   check-flat-timing: PASS, worst setup 0.0567 ns (func SS), worst hold 0.0133 ns (func FF) over 4 flat sessions
   check-clock-levels: PASS, 10 skews judged, worst top registers, bank port registers at SS: 23.4 ps against 30 ps
   check-channels: PASS, channels 9.98, 9.98, 10.03 um, bank utilization 55.83%
   signoff: 2 passed, 0 failed

The figures equal release 1.1's: bank setup +94.8 ps, hold +13.3 ps, 26.96
mW, IR drop 0.53%; top +58.4 ps, +13.8 ps, 127.4 mW, 1.51%; ``die_area``
goals met at both levels (bank 10,655 um2 within 10,654 to 10,656). On the
same build ``make handoff`` gathered 82 files (the manifest names fd49040,
tree clean), ``make check-views`` and ``make check-views-bad`` passed (the
shift figures above are this build's), ``make eco-start-check-bad`` and
``make layouts-check-bad`` passed, ``make exit`` passed 4 of 4 criteria
(worst rail ``VSS`` 2.556% at 1.25 times the peak), ``make
bench-four-state`` passed 15 runs, and ``make model`` passed all four
models. ``signoff run --release`` then gave SIGNOFF PASS at both levels (30 checks each, nothing open, record within 2%). CI passed in a clean clone of fd49040 with an empty
``HOME`` (5 passed, 0 failed), and before that of 7ae7b15.

Not checked, and weaknesses
---------------------------

* The saturation run's cycle model covers neither second misses, nor AHB
  table commands, nor ``ldN_rready`` low; it fails the run if it meets them,
  and no case makes them. No case makes a faulting store or the commit
  barrier leave a bank empty (both counts are 0 on every seed), and every
  commit or rollback wait resolved at once, so a longer wait would pass,
  since the specification gives it no length. The event backlog figure is
  counted three cycles late.
* The phase with both pairs does not saturate four banks: with one store
  and one load port a pair, 56 to 87% of the accesses waited on the one
  before, and its bar is 50% (90% elsewhere); at 60% it failed on seeds 10,
  12, 16 and 19.
* The return-path run has no case with three banks answering one port in one
  cycle (that needs a two-cycle stall), and its check that a load returns on
  its own port was not seen to fail, since that needs a change of the RTL.
  Answers that reach a return queue in different cycles are taken to leave
  in arrival order, which the interface specification does not state.
* The pair model is checked in two halves joined at ``req_ready`` and
  ``req_valid``; the whole loop in one state space had not finished after 15
  minutes. The ten-edge case for the take term came from a search outside
  the model, which is not kept.
* The shift views are compared with sign-off on the worst path of each kind
  and on the chain ports; single functional inputs read hold up to 7.1 ps
  (top) and 6.6 ps (bank) better than sign-off's table of endpoints, which
  covers input ports only in part. The figures for the top's shift views
  written with ``scan_mode`` free came from scratch sessions, not from a
  make target. ``bank-shift-views`` is not part of ``bank-handoff``; the
  hand-off writes the bank's shift views from sign-off's parasitics.
* From earlier releases: fill install order model-only, the first AHB
  transfer at the third ``hclk`` edge, SRAM views typical only.

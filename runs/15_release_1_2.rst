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

RATE_MODEL_TEXT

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

Bank mutant 105
---------------

MUTANT_TEXT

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

SHIFT_TEXT

Layouts and sign-off
--------------------

SIGNOFF_TEXT

Not checked, and weaknesses
---------------------------

WEAK_TEXT

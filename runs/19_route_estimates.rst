19: the top's global-route estimates from the extraction rules
==============================================================

Run 18's top layout read -56.4 ps on the L2 link against the absolute
800 MHz budget of 560 ps at 1.111 ns (``make path-classes``), where release
2.0 listed -10.1 ps and run 17 gave +36.2 ps. Its worst path, from the input
``l2_fill_valid`` to ``u_l2_arbiter.fill_data[191]``, also set the 900 MHz
grade's setup slack (+6.2 ps), and ran through eleven buffers that hold
repair had inserted, three on the valid's branch and eight after the fill
data's input mux. This run found
why, mended the top's flow, laid the top out again from global routing and
signed off all four configurations.

The cause
---------

The eight hold buffers after the fill data's input mux serve the hold path
from the input ``l2_fill_data[191]``, whose minimum input delay is 0 from
the mean clock arrival. After extraction that path met hold by +77.8 ps at
FF in the flat design with 8 buffers worth 100 ps, so most of the padding
was not needed. Three buffers came from the repair after the clock tree and five
from the repair after global routing.

A session on the database after the clock tree, with the flow's SDC, both
corners, and the same global routing as the flow, read that hold path at
-11.0 ps on global-route estimates, with the input's reference register
(``u_request_xbar.s2_addr[143]``) clocked at 271.2 ps and the fill data
register at 329.9 ps at FF, 58.6 ps apart. Extraction of the final layout
put them at 226.5 and 266.3 ps, 39.8 ps apart. The tree is the same in both,
so the difference is the estimate. Over all 3,866 register clock pins of
the top, the estimate on global routes against extraction of the final
layout:

.. code-block:: text

   corner  estimate                        mean latency  error against extraction
   FF      platform per-layer values       305.0 ps      +45.3 to +68.2 ps (median +58.2)
   FF      extraction rules                240.7 ps      -12.3 to -3.0 ps (median -7.5)
   FF      extraction of the final layout  248.1 ps
   SS      platform per-layer values       526.3 ps      +65.8 to +99.7 ps (median +90.1)
   SS      extraction rules                433.3 ps      -13.9 to -1.2 ps (median -6.7)
   SS      extraction of the final layout  440.4 ps

The platform's per-layer values take no account of the clock nets'
non-default rule (double width and spacing on the tree's trunks): the wire
capacitance of ``clknet_1_0__f_clk`` read 52.9 fF on them, 31.8 fF from
the rules and 33.8 fF after extraction, and ``clknet_3_1_0_clk`` 51.1,
30.1 and 31.6 fF. Signal nets agreed within a few tenths of a ps on the
same path. The error was 46 to 48 ps at the fault detector's registers and
45 to 68 ps at the crossbar's and the L2 arbiter's, so hold repair after
global routing saw up to 23 ps of skew that extraction does not find and
padded the paths into the later branches. It
inserted 3,069 hold buffers for 631 endpoints, against 997 after the clock
tree. Which paths that padding lands on depends on the placement, so run
17's layout met the L2 budget and run 18's did not.

The mend
--------

The top's route hook (``tools/top_route.tcl``, commit c6ca870) now has the
layout tool estimate the parasitics of global routes from the extraction
rules. The clock tree and every stage before global routing are unchanged.
Laid out again from global routing, the repair inserted 696 hold buffers
for 189 endpoints, and the final layout holds 1,697 hold buffers against
3,709 in run 18.

The bank's flow estimates by the same per-layer values. On the bank of run
16, the same comparison gave +5.1 to +14.1 ps at FF (median +8.4 ps,
standard deviation 1.8 ps), and from the rules -2.2 to +3.3 ps. A trial
bank layout with the rules took 291 hold buffers after global routing
against 283, and read setup +132.1 and +49.4 ps and hold +8.1 ps (run 16:
+120.5, +64.9 and +4.5 ps). The top synthesized and laid out on that
trial bank, with the mended top flow, read -12.5 ps on the L2 link against
the absolute budget and failed the project's clock check (30.6 ps between
the top's and the banks' port registers at SS, against 30 ps). The bank's
flow was therefore left as it is; the specification's Clock trees section
says so.

Input paths before and after the mend
-------------------------------------

``make input-padding`` (commit 724d1c2) on the layouts of both runs, each
rebuilt from its sources (run 18 from commit 29d845c, run 19 from this
run's) and timed flat on the extraction of sign-off's timing check
(``signoff run --only timing`` of each top, and of the bank of run 16;
their worst slacks equal those of the whole runs: setup +157.5 ps and hold
+13.6 ps in run 19, +83.0 and +13.8 ps in run 18, +120.5 and +4.5 ps in
the bank), gives for every class of inputs, all of which have a minimum input delay
of 0: the hold buffers in the fan-out of the class's inputs up to the first
registers, the worst hold slack at FF, the median over the inputs of each
input's worst hold slack at FF, and the worst setup slack at SS in
``func_900`` against the grade's budgets:

.. code-block:: text

   class       inputs  hold buffers        worst hold     median hold   setup, func_900
                       run 18  run 19    run 18  run 19  run 18  run 19  run 18  run 19
   load-store     338     804     131      24.0    21.3    76.0    38.3    96.3    77.5
   retire           2      16       0      77.3    38.5    78.0    38.6   125.0   210.4
   L2             262    1969    1152      40.6    22.5    60.8    44.2     5.8    80.0
   AHB             52       4       5      13.9    13.8    28.2    28.3   552.8   549.8
   scan            11      18       6      53.2    29.1   169.2   172.8    59.5    55.2
   power            1       0       0     120.7   137.9   120.7   137.9   195.8   174.1
   top, all     3,709 hold buffers in run 18, 1,697 in run 19

The padding fell for every class on ``clk``: by 673 buffers for the
load-store inputs and by 817 for the L2 inputs. The AHB inputs, on
``hclk``, carry 5 against 4. ``make
path-classes`` on the same two layouts gave the figures of the table below
(L2 link -56.4 and +17.8 ps against the absolute budget at 1.111 ns).

The worst L2 path at 900 MHz before the mend (run 18, flat, ``func_900``
at SS; clock tree lines left out):

.. code-block:: text

   Startpoint: l2_fill_valid (input port clocked by clk)
   Endpoint: u_l2_arbiter.fill_data[191]$_DFFE_PP_
      0.0018    0.4730 ^ u_l2_arbiter.stage_data[183]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.4978    0.9708 v input external delay
      0.0181    0.9912 v input312/Y (BUFx3_ASAP7_75t_SL)
      0.0185    1.0098 v _34346_/Y (AND2x4_ASAP7_75t_SL)
      0.0170    1.0268 v hold18742/Y (BUFx3_ASAP7_75t_SL)
      0.0162    1.0430 v hold18743/Y (BUFx3_ASAP7_75t_SL)
      0.0315    1.0745 v hold18744/Y (BUFx2_ASAP7_75t_R)
      0.0119    1.0863 ^ _34347_/Y (INVx3_ASAP7_75t_SL)
      0.0208    1.1071 ^ rebuffer10029/Y (BUFx3_ASAP7_75t_SL)
      0.0199    1.1270 v rebuffer21685/Y (INVx4_ASAP7_75t_SL)
      0.0372    1.1642 v rebuffer21688/Y (BUFx2_ASAP7_75t_L)
      0.0485    1.2127 v _36388_/Y (AO32x1_ASAP7_75t_R)
      0.0310    1.2437 v hold16524/Y (BUFx2_ASAP7_75t_R)
      0.0283    1.2720 v hold16525/Y (BUFx2_ASAP7_75t_R)
      0.0283    1.3003 v hold16526/Y (BUFx2_ASAP7_75t_R)
      0.0394    1.3397 v hold18430/Y (BUFx4_ASAP7_75t_R)
      0.0409    1.3806 v hold18431/Y (BUFx4_ASAP7_75t_R)
      0.0301    1.4107 v hold18432/Y (BUFx2_ASAP7_75t_R)
      0.0286    1.4392 v hold20111/Y (BUFx2_ASAP7_75t_R)
      0.0217    1.4609 v hold21160/Y (BUFx2_ASAP7_75t_L)
                1.4609   data arrival time
      0.0004    1.5177 ^ u_l2_arbiter.fill_data[191]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                1.4667   data required time
                0.0058   slack (MET)

and after it (run 19):

.. code-block:: text

   Startpoint: l2_fill_valid (input port clocked by clk)
   Endpoint: u_l2_arbiter.fill_data[154]$_DFFE_PP_
      0.0016    0.4748 ^ u_request_xbar.req_data[102]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.4978    0.9726 v input external delay
      0.0410    1.0156 v input312/Y (BUFx4_ASAP7_75t_R)
      0.0313    1.0469 v _34346_/Y (AND2x6_ASAP7_75t_L)
      0.0340    1.0809 v hold17433/Y (BUFx2_ASAP7_75t_R)
      0.0216    1.1025 v rebuffer10029/Y (BUFx6f_ASAP7_75t_SL)
      0.0362    1.1388 v rebuffer10036/Y (BUFx3_ASAP7_75t_SL)
      0.0278    1.1666 v rebuffer10037/Y (BUFx12f_ASAP7_75t_SL)
      0.0506    1.2172 v _36351_/Y (AO32x1_ASAP7_75t_R)
      0.0310    1.2482 v hold16446/Y (BUFx2_ASAP7_75t_R)
      0.0281    1.2763 v hold16447/Y (BUFx2_ASAP7_75t_R)
      0.0390    1.3153 v hold16448/Y (BUFx4_ASAP7_75t_R)
      0.0409    1.3563 v hold17423/Y (BUFx4_ASAP7_75t_R)
      0.0301    1.3863 v hold17818/Y (BUFx2_ASAP7_75t_R)
                1.3864   data arrival time
      0.0009    1.5184 ^ u_l2_arbiter.fill_data[154]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                1.4664   data required time
                0.0800   slack (MET)

In run 19 the path into ``fill_data[191]`` reads +159.1 ps in the same
session, and the path into ``fill_data[154]`` read +91.7 ps in run 18. Hold
at FF of the same endpoints, flat, from the fill data inputs:

.. code-block:: text

   endpoint                      run 18                run 19
   u_l2_arbiter.fill_data[191]   +77.8 ps, 8 buffers   +48.0 ps, 5 buffers
   u_l2_arbiter.fill_data[154]   +49.7 ps, 6 buffers   +45.8 ps, 5 buffers

The hold path into ``fill_data[191]`` at FF, before:

.. code-block:: text

      0.0011    0.2305 ^ u_return1.entry[145]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.0000    0.2305 v input external delay
      0.0016    0.2320 v l2_fill_data[191] (in)
      0.0134    0.2454 v input154/Y (BUFx2_ASAP7_75t_R)
      0.0132    0.2586 v _36388_/Y (AO32x1_ASAP7_75t_R)
      0.0116    0.2702 v hold16524/Y (BUFx2_ASAP7_75t_R)
      0.0114    0.2816 v hold16525/Y (BUFx2_ASAP7_75t_R)
      0.0114    0.2929 v hold16526/Y (BUFx2_ASAP7_75t_R)
      0.0161    0.3090 v hold18430/Y (BUFx4_ASAP7_75t_R)
      0.0165    0.3256 v hold18431/Y (BUFx4_ASAP7_75t_R)
      0.0120    0.3375 v hold18432/Y (BUFx2_ASAP7_75t_R)
      0.0115    0.3490 v hold20111/Y (BUFx2_ASAP7_75t_R)
      0.0097    0.3588 v hold21160/Y (BUFx2_ASAP7_75t_L)
                0.3588   data arrival time
      0.0007    0.2663 ^ u_l2_arbiter.fill_data[191]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                0.2810   data required time
                0.0778   slack (MET)

and after:

.. code-block:: text

      0.0011    0.2317 ^ clk_in_reset$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0000    0.2317 v input external delay
      0.0016    0.2333 v l2_fill_data[191] (in)
      0.0135    0.2468 v input154/Y (BUFx2_ASAP7_75t_R)
      0.0134    0.2602 v _36388_/Y (AO32x1_ASAP7_75t_R)
      0.0117    0.2719 v hold16524/Y (BUFx2_ASAP7_75t_R)
      0.0113    0.2833 v hold16525/Y (BUFx2_ASAP7_75t_R)
      0.0160    0.2992 v hold16526/Y (BUFx4_ASAP7_75t_R)
      0.0165    0.3158 v hold17261/Y (BUFx4_ASAP7_75t_R)
      0.0120    0.3278 v hold17848/Y (BUFx2_ASAP7_75t_R)
                0.3278   data arrival time
      0.0006    0.2654 ^ u_l2_arbiter.fill_data[191]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                0.2799   data required time
                0.0480   slack (MET)

What padding is left
--------------------

The L2 arbiter's fill data registers are clocked about 34 ps after the
register that the input delays count from (0.2654 against 0.2317 ns in the
hold path above), so with the clock uncertainty, the hold time and the
repair's margin of 15 ps each fill data input needs about three buffers.
The repair after the clock tree inserted those three: on placement
estimates the tree's clock at the top's registers reads -10.2 to +2.7 ps
against extraction of the final layout at FF (median -3.1 ps, standard
deviation 1.8 ps, 4,136 clock pins), so that repair does not pad for skew
that extraction does not find, and its path into ``fill_data[191]`` read
+18.5 ps after it.

The other two buffers into ``fill_data[191]``, and the larger third one,
come from the repair after global routing. A session that repeats its
steps on the database after the clock tree (the stage's SDC, both corners,
global routing with the flow's layer settings, estimates from the
extraction rules, the same repair commands and margins) inserted 695 hold
buffers, against 696 in the flow, and read that path at +12.2 ps before
the hold repair and +45.4 ps after it: a deficit of 2.8 ps against the
margin was met with about 33 ps. The median of the L2 inputs' hold slack
at FF, +44.2 ps, shows the same overshoot on most fill data bits. It is
listed below; every figure of the run meets its target with it.

The scripts of these layout-tool sessions, and of the one on the cause
above, are not kept in the tree; ``make input-padding`` is.

.. image:: ../flow/ssc_top/routed.png
   :width: 600

Sign-off
--------

``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` on the sources of
commit c6ca870 rebuilt the top from global routing (the bank, synthesis and
the top's earlier stages as in run 18) and gave SIGNOFF PASS in all four
configurations; the project's checks passed 2 of 2:

.. code-block:: text

   ssc_bank: SIGNOFF PASS ssc_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ssc_bank_900: SIGNOFF PASS ssc_bank_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ssc_top: SIGNOFF PASS ssc_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   ssc_top_900: SIGNOFF PASS ssc_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record
   check-vt: PASS, ssc_top SLVT 2896 of 34101 cells, 8.5% against at most 28%
   check-flat-timing: PASS, worst setup 0.1529 ns (func SS), worst hold 0.0113 ns (func FF) over 4 flat sessions
   check-flat-timing: PASS, worst setup 0.0408 ns (func_900 SS), worst hold 0.0113 ns (func_900 FF) over 2 flat sessions
   check-clock-levels: PASS, 10 skews judged, worst u_bank0: registers and SRAMs at FF: 23.6 ps against 30 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``ssc_top`` (run 19)
     - run 18
     - run 17
   * - setup slack, ``func`` (800 MHz), SS
     - +157.5 ps
     - +83.0 ps
     - +120.8 ps
   * - setup slack, ``func_900``, SS
     - +41.8 ps
     - +6.2 ps
     - +58.4 ps
   * - hold slack, worst of every mode, FF
     - +13.6 ps
     - +13.8 ps
     - +14.0 ps
   * - flat setup at 800 and 900 MHz, flat hold
     - +152.9 ps, +40.8 ps, +11.3 ps
     - +82.6 ps, +5.8 ps, +11.3 ps
     - +54.2 ps at 900 MHz
   * - skew, top registers and bank port registers (``make check-clock-levels``)
     - 21.6 ps (SS), 20.7 ps (FF)
     - 21.9 ps (SS), 22.4 ps (FF)
     - 25.3 ps (SS), 30.0 ps (FF)
   * - against the absolute 800 MHz budgets at 1.111 ns: load-store inputs, load-store outputs, L2 link (``make path-classes``)
     - +21.9, +13.9, +17.8 ps
     - +40.7, +131.2, -56.4 ps
     - +54.5, +5.1, +36.2 ps
   * - power at the workload peak, 800 MHz
     - 127.67 mW
     - 127.75 mW
     - 127.49 mW
   * - placed cells, cell area
     - 34,101, 4,453.4 um2
     - 36,331, 4,551.0 um2
     - 34,706, 4,455.7 um2
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - the same
     - the same

The worst path at 900 MHz now runs from ``u_bank2``'s ``rsp_data[37]``
through its clamp to ``u_return1.rdata[37]`` (+40.8 ps flat). The L2 link's
worst path at 900 MHz, from ``l2_fill_valid`` to
``u_l2_arbiter.fill_data[154]``, reads +80.0 ps against the grade's budget.
Bank figures are those of run 16, since the bank did not change.

After sign-off, on the working build: ``make handoff`` (on the tree of
commit c2fc4bf with this run's picture not yet committed), ``make
check-views`` (every view read back; the top's port paths within 0.6 ps of
sign-off at SS and within 3.0 ps at TT and FF, in every mode),
``make check-views-bad``, ``make exit`` (5 of 5 criteria: static drop
2.557% on ``VSS`` at 800 MHz and 2.846% at 900 MHz; supply LVS; the power
cycle; the bump view) and ``make bench-four-state`` (18 passed, 0 failed)
passed. The grade's power is 142.6 mW with the four banks.

Clean-clone build with the release bars
---------------------------------------

``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release`` then ran in a clean
clone of commit dd81e66 (the sources above with this record, the picture
and the renewed ``runs/signoff.csv``), with an empty ``build``, from 06:02
to 06:55 UTC.

* The final DEF and netlists of both levels are byte for byte those of the
  working build, and KLayout's layout comparison finds the GDS of both
  levels equal.
* ``ssc_bank`` and ``ssc_bank_900``: SIGNOFF PASS, 29 passed each;
  ``ssc_top`` and ``ssc_top_900``: SIGNOFF PASS, 30 passed each. Each
  judged ``record`` against the committed file and passed it (36 of 36
  items at the top, 35 of 35 at the bank). ``lock`` was not applicable
  there, since the clone lies where the specification's lock folder is not
  found; it passed in the working build.
* The project's checks passed 2 of 2 with the same figures.

CI (``.ci/run``, which runs ``make ci``) passed in a clean clone of commit
3af8625 with an empty ``HOME``: 5 passed, 0 failed; and again in one of
commit 67d47d4, with ``make input-padding`` and the section on the input
paths: 5 passed, 0 failed.

What failed or was not done
---------------------------

* The trial of the rules in the bank's flow, above, was not taken.
* The repair after global routing still pads the L2 fill data inputs past
  its margin (median hold slack +44.2 ps at FF, 1,152 hold buffers in the
  fan-out of the L2 inputs). On the worst L2 path, into
  ``fill_data[154]``, the two buffers that it added take 71 ps at SS; the
  link meets the absolute budget at 1.111 ns by +17.8 ps with them.
* The working build's four runs recorded their figures (``--record``), so
  record was judged only in the clean-clone build.
* ``make model`` was not run again: no model file changed.

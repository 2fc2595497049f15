==================================================
Runs r12 to r14: closure of the 1.1 GHz grade
==================================================

1. Starting point
=================

Release 1.2 was closed at 1,000 ps. Its routed database (run r9, rebuilt by
r11) was timed again at 909 ps with the constraints of level ``shp_1100``,
``scripts/stage_table.tcl`` and ``scripts/east_window.tcl``, before any
change. Two places fail, as the speed-grade review expected. The branch-cost
lookup stage is 46.9 ps short:

.. code-block:: text

   Stage                                Delay (ps)  Slack (ps)
   search read register to branch cost       840.3       -46.9
   branch cost to ACS                        713.0       126.9
   ACS metric recursion                      710.2       133.0

and the corrected-beat inputs are up to 72.3 ps short. Their port registers
sit within 5 ps of the mean clock at both corners, but the global-route
stage had put two or three delay cells on each of them, which left far more
hold slack than needed:

.. code-block:: text

   port              setup SS   hold FF   hold SS  delay FF  delay SS   offs SS   offs FF
   cor_data[125]        -72.3      53.2     148.6      76.4     191.4      -3.5       4.3
   cor_data[51]         -69.8      52.3     144.9      74.7     187.4      -3.8       4.0

The hold delay was sized on global-route estimates and never taken back.

2. Changes
==========

The following changes went into the flow and the RTL ahead of run r12.

- Branch cost. ``shp_bmu`` looks up only cells 1 and 3 and registers four
  5-bit coded costs. The costs of cells 0 and 2 are the same on every branch
  of a step and change no decision (*shp_top Specification*, section 3.3).
  A first form that kept them as a carry-save pair and added them in the
  ACS gave 51,338 synthesized cells, over the 50,000 of the release, and was
  dropped. The form that leaves them out gives 43,282 cells.
- East edge. ``shp_data_q`` takes the ungated clock, and every east port
  register, its port buffer and any cell between sit in a fence 3.24 um wide
  along the east edge (``fence_east_ports`` in ``flow/common.tcl``). The
  global-route stage keeps its hold repair off the east inputs, which the
  ECO round repairs on routed parasitics.
- Core reset. At placement the worst paths at 909 ps were no longer the
  search but the synchronized core reset into its 4,000 synchronous resets,
  up to 116.4 ps short through a tree of a dozen buffers. The tree stage now
  clocks the second synchronizer stage from higher up the tree, at least
  80 ps ahead of the mean (``flow/cts.tcl``). In r12 it took a feed 118.6 ps
  ahead, and the tree stage ended at +21.0 ps.

3. Run r12
==========

Run r12 built the first candidate at commit 4d00efa plus the ECO-round fix
below, stage by stage in ``build/shp``. The stage table at placement (ideal
clocks, estimated wires) shows the branch-cost stage closed with margin:

.. code-block:: text

   search read register to branch cost       676.9       141.1
   branch cost to ACS                        681.8       160.1
   ACS metric recursion                      752.7        98.4

(``runs/r12/stage_table_r12_placement.rst``; a placement of the RTL of
0193a87, before the fix of the configuration holding register, gave 682.1 ps
and +145.1 ps for the lookup stage.)

Global route ended with no overflow, setup +33.8 ps, and hold short only on
the east inputs, which were left for the ECO round. The route converged to
0 violations. The first ECO round stopped in its own hold loop:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 393 hold buffers.
   ... Assertion '__n < this->size()' failed.
   7# sta::Properties::getProperty(sta::PathEnd*, ...)

The loop read the endpoint of a path after an insertion had freed it. It
now keeps the endpoint pins before it inserts. With that fix the ECO round
completed, but the east inputs show the failing case of the speed-grade
review. At the final stage, before the ECO round, the registers lagged the
mean by up to 14.7 ps at SS and 19.5 ps at FF:

.. code-block:: text

   port              setup SS   hold FF   hold SS  delay FF  delay SS   offs SS   offs FF
   cor_data[11]         143.9     -44.7     -43.9       0.0       0.0      14.7      19.5
   cor_data[32]         143.7     -44.4     -43.6       0.0       0.0      14.4      19.1

The ECO round repaired the 44 ps of hold at FF with two ``HB2xp67`` cells
on each input, about 130 ps at SS, and setup fell to -21.5 ps on
``cor_data[41]``, with hold at -1.8 ps at FF after the full route.

4. Run r13
==========

For run r13 the tree stage moved each leaf of the east port registers up the
tree one buffer at a time until its registers were 15 ps ahead of the mean
at FF, unless one would then be more than 45 ps ahead at SS (``flow/cts.tcl``
at b5ced06, report ``7_cts_east_leaves.txt``). Run r13 repeated r12 from the
tree stage with this change in ``build/r13``. At the tree stage's estimate one buffer
moved a leaf about 50 ps at SS and 35 ps at FF, and 23 of the 27 east leaves
moved, to between 34 and 40 ps ahead at SS and 11 to 16 ps ahead at FF. The
port-register skew of the tree stage rose to 41.6 ps against the bound of
45.5 ps. The reset launch took the same feed as in r12, 117.5 ps ahead.

The routed layout did not keep the lead at FF. The tree stage estimates
clock wires with the resistance of M5, and the east leaves hang on long
wires from the upper tree, whose delay does not shrink at FF as the cells'
does. At the final stage the registers were 4 to 15 ps ahead of the mean at
SS but still 6 to 17 ps behind it at FF:

.. code-block:: text

   port              setup SS   hold FF   hold SS  delay FF  delay SS   offs SS   offs FF
   cor_data[127]        126.3     -45.6     -27.3       0.0       0.0      -3.7      17.4
   cor_data[70]         126.5     -41.4     -24.6       0.0       0.0      -9.5      11.9
   cor_valid             99.7     -25.5       0.7      10.0      21.2     -15.1       6.3

The ECO round's general hold repair again put two ``HB2xp67`` cells on most
east inputs and ended at -33.1 ps of setup on ``cor_data[112]`` and -8.8 ps
of hold at FF (flow report). The lead at SS cost setup one for one and the
lag at FF was barely smaller, so r13 came out worse than r12.

5. Run r13b
===========

Run r13b repeated only the ECO round of r13 with a hold repair of its own
for the east inputs (``flow/eco.tcl``). Each east input takes ``BUFx2`` cells
of the R flavour in front of its register, one at a time, until its hold
slack reaches 8 ps, and none goes in below a floor of setup slack. The
general repair then leaves these nets alone. With the leaves of r13 the
window does not close. The first try, with a floor of 20 ps, and the second,
with 25 ps, logged:

.. code-block:: text

   ECO: 643 buffers for hold on 130 east inputs, 60 left short for setup
   ECO: 538 buffers for hold on 130 east inputs, 128 left short for setup

About 50 ps of hold delay is needed at FF on the worst inputs, which is
about 120 ps at SS against the 100 to 126 ps of setup that they have before
any. Both tries were stopped before the end of the round, since the log showed
that r13's clock was the cause.

The window of section 7 explains why. With exact hold delay at a ratio of
about 2.3 between SS and FF, the setup left on an input is about
61 + o\ :sub:`SS` - 2.3 o\ :sub:`FF` ps, with o the register's offset from
the mean. That gives about +31 ps for the offsets of r12 (+14.7 ps,
+19.5 ps) but only +17 ps for those of r13 (-3.7 ps, +17.4 ps). The move up
the tree was therefore taken out again.

6. Run r12b
===========

Run r12b repeated only the ECO round of r12, whose clocks section 5 favours,
with the sized hold repair of r13b and a setup floor of 20 ps. It logged
645 buffers on the 130 east inputs, one left short, but after the round's
full route setup fell to -67.2 ps and hold to -27.4 ps at FF (flow report):

.. code-block:: text

   input4772/Y (BUFx2_ASAP7_75t_L)             23.8    998.3
   eco_east_hold7897/Y (BUFx2_ASAP7_75t_R)     36.4   1034.8
   eco_east_hold7898/Y (BUFx2_ASAP7_75t_R)     38.2   1072.9
   eco_east_hold7899/Y (BUFx2_ASAP7_75t_R)     42.7   1115.6
   eco_east_hold7900/Y (BUFx2_ASAP7_75t_R)     48.2   1163.8
   eco_east_hold7901/Y (BUFx2_ASAP7_75t_R)     40.8   1204.6
                                                      -67.2   slack (VIOLATED)

The repair sized the chain with no parasitics on the new nets, and each R
buffer then cost 36 to 48 ps at SS once routed, nearly twice what was
assumed, against about 12 ps of hold at FF. Its SS-to-FF ratio is worse
than that of the HB2 cells. The sized repair was taken out of the flow
again, which is that of r12 with the fix of its hold loop.

7. Window of the east inputs
============================

The following table gives the window of the worst east input in each run,
from ``scripts/east_window.tcl`` on the routed parasitics of the final stage
(before the ECO round) and from the flow's report after it.

==============================  ===============  ===============  ===============  ===============
Figure                          r9 at 909 ps     r12              r13              r14
==============================  ===============  ===============  ===============  ===============
register offset, SS             -3.5 ps          +14.7 ps         -3.7 ps          -35.0 ps
register offset, FF             +4.3 ps          +19.5 ps         +17.4 ps         -20.3 ps
hold slack at FF, no delay      -23.2 ps [3]     -44.7 ps         -45.6 ps         -0.6 ps
setup slack at SS, no delay     +119.1 ps [3]    +143.9 ps        +126.3 ps        +98.1 ps
hold delay put in, SS           191.4 ps         two HB2, 130 ps  two HB2, 130 ps  one cell, 65.7 ps
setup after the ECO round       -72.3 ps         -15.2 ps [1]     -33.1 ps [2]     +32.7 ps [1]
hold after the ECO round, FF    +53.2 ps         -4.9 ps [1]      -8.8 ps [2]      +8.7 ps [1] [4]
==============================  ===============  ===============  ===============  ===============

[1] Sign-off ``slack`` check at level ``shp_1100``.
[2] The flow's report of the ECO round.
[3] The slack with the delay of the global-route stage taken out.
[4] The least hold slack of the block, on a path from an east register
into a lane; the east inputs themselves keep +28.4 ps and more at FF.

The window needs the register at or ahead of the mean at FF. Each ps of lag
at FF costs about 2.4 ps of setup at SS through the delay cells, and the
hold check at FF takes about 22 ps more than the lag (5 % derate on the
capture clock, 6 ps hold time, 8 ps uncertainty) against a port buffer of
about 10 ps. With the register at the mean at FF, about 36 ps of delay at
FF (86 ps at SS) leaves about +40 ps of setup. Attempts r12 and r13 moved the
register at SS but not at FF, because the east clock paths are longer in
wire than the mean register's. Run r14 (section 9) gave the east leaves a
clock branch whose delay is mostly in cells, which put the registers ahead
of the mean at both corners; the ECO round's general hold repair then needed
one delay cell per input, and the window closed at +32.7 ps of setup.

The clock path of ``cor_data_q[11]`` on the final database of r12 shows
where the lag at FF comes from. Its upper levels scale with the corner as
the mean does, and its last two stages, a level-3 buffer driving the east
leaves along the fence and a leaf spread over its registers, are mostly wire
(OpenSTA, ``report_checks -format full_clock_expanded``).

==============================  ========  ========  =========
Stage                           SS (ps)   FF (ps)   FF / SS
==============================  ========  ========  =========
port to ``clkbuf_1_1_0``        167.6     93.2      0.56
``clkbuf_3_7_0_core_clk_regs``  68.6      48.4      0.71
``clkbuf_leaf_47``              49.1      36.4      0.74
register clock pin, total       286.2     179.2     0.63
mean register                   295.3     175.4     0.59
==============================  ========  ========  =========

8. Directed test at the grade's clocks
======================================

``tests/grade`` ran the reset and configuration cases at 909 ps and
1,000 ps against a 2.5 ns fabric, with ideal and with late synchronizers,
against the reference model. On the RTL of 0193a87 it failed 5 of 24
seeds at 1,000 ps with late synchronizers (seed 4: ``the configuration
holding register changed at 81032.871 ns, after the request of
81027.871 ns that the capture at 81033.000 ns answers``). The fabric
holding register reloaded during a fabric reset. With its load gated by
``fab_rst_n`` (4d00efa) seeds 1, 4, 5, 10, 13 and 21 passed all four runs.
A core reset of 15 cycles at 909 ps fails with late synchronizers (``the
status handshake was still busy one cycle before the core logic left a
reset of 14 cycles``), 16 passes with no cycle to spare and 17, the minimum
of the specification, keeps one.

9. Run r14
==========

The clock paths of r12 were read stage by stage on its final database
(routed parasitics, OpenSTA, one arrival a pin at each corner). The east
leaves of the north half, which hold the ``cor_*`` registers, hung on
``clkbuf_3_7_0``, which sat 40 um from the edge and drove twelve leaves
along the fence, and that buffer hung on the level-1 net ``clknet_1_1_0``,
which the tree stage had also given the clock gates of three SRAMs at the
north edge. Both wires cost about as much at FF as at SS:

==================================  ==============  ==============
Stage of ``cor_data_q[11]``, r12    SS (ps)         FF (ps)
==================================  ==============  ==============
wire ``clknet_1_1_0`` to level 3    25.0            24.8
``clkbuf_3_7_0``, cell              49.8            27.9
wire ``clknet_3_7_0`` to the leaf   15.8            16.9
leaf buffer, cell                   38.9            23.6
==================================  ==============  ==============

The south leaves (``shp_*`` registers) hung on level-3 buffers beside the
edge, with 17 ps of wire, and led the mean by about 22 ps at SS and 16 ps at
FF. The wire, not the number of buffers, made the north lag at FF.

Run r14 repeated r12 from the tree stage in ``build/r14`` with the branch of
792177a (``flow/cts.tcl``, report ``7_cts_east_branch.txt``). Each group of
east leaves that share a driver, hold mostly east port registers and lead
the mean at FF by less than 10 ps takes two ``BUFx12`` of its own, one 8 um
west of the leaves and one half-way to the feed, and the feed is the net
that keeps the depth of the tree unless its neighbour comes nearer 16 ps
ahead of the mean at SS. Two groups took a branch, both fed from
``clknet_0_core_clk_regs``:

=====================  ======  ==========  ===================  ===================  ===================
Group                  leaves  registers   estimate before      estimate after       routed, final stage
=====================  ======  ==========  ===================  ===================  ===================
north (``cor_*``)      11      130         +23.4 / +25.7 ps     -26.1 / -14.5 ps     -36 / -21 ps
south (``shp_*``)      4       34          -11.5 / -5.5 ps      -33.2 / -19.3 ps     -42 / -26 ps
=====================  ======  ==========  ===================  ===================  ===================

(offsets from the mean register at SS / FF; the routed figures are the
leaves' means on ``10_final.spef``). The placement estimate put both
branches about 10 ps later at SS and 6 ps later at FF than the routed
layout did, the reverse of the correction that the south leaves of r12
suggested, so the registers came out further ahead than aimed at. Global
route ended with no overflow, +27.5 ps of setup and hold short by at most
10.3 ps at FF, against -63.5 ps in r12. At the final stage, before the ECO
round, the worst east inputs had:

.. code-block:: text

   port              setup SS   hold FF   hold SS  delay FF  delay SS   offs SS   offs FF
   cor_valid             82.0       8.3      27.1      10.0      21.2     -35.8     -21.2
   cor_data[127]         98.1       1.4      12.7       0.0       0.0     -36.2     -21.7
   cor_data[85]          99.1       0.9      11.8       0.0       0.0     -36.3     -21.8
   cor_data[10]          99.7      -0.4      10.8       0.0       0.0     -35.1     -20.5

(``runs/r14/east_window_final.txt``), with setup +66.0 ps at SS
elsewhere. The port-register skew of the tree stage was 31.4 ps by its
estimate and 44.1 ps at the final stage, with the south branch's
``shp_data_q[40]`` furthest from the mean, against the bound of 45.5 ps.

The ECO round put 285 hold buffers in and routed the block again. Its report
gave setup +26.8 ps and hold +4.3 ps at FF. The short paths were no longer
east inputs but paths from the early east registers into the lanes, one
inverter long, whose capture registers sit near the mean: an inverter
driving ``u_sf.step_q[9]`` of lane 2 from ``cor_data_q[42]`` lost half its
load when a sibling load took a hold buffer, and its path fell from
+15.0 ps at the final stage to +4.3 ps. The round sizes its hold delay
ahead of the route with no parasitics on the nets it adds, so it cannot see
this. Its post-route session now swaps the cells of each path below 9 ps
to their next higher threshold, the same layout and pins, while every pin of
the cell keeps 35 ps of setup (57df0cb, ``flow/eco_route.tcl``). It swapped
ten cells (eight inverters and two port registers from LVT to RVT), and
refused the port register ``cor_data_q[5]``, whose own input would have
fallen below the floor. The flow's report after the swaps:

.. code-block:: text

   slow  setup WNS     26.8 ps TNS        0.0 ps  hold WNS     22.5 ps TNS        0.0 ps
   fast  setup WNS    123.6 ps TNS        0.0 ps  hold WNS      8.7 ps TNS        0.0 ps

The swap ran on r14's database as the ECO round wrote it, in a session of
its own, as the make rule runs it after ``flow/eco.tcl``.

10. Not run or not met
======================

- Runs r12, r13, r13b and r12b were not signed off in full. The partial
  sign-off of r12 at ``shp_1100`` (every check but lock, bench, coverage,
  mutants, frozen, rebuilt, levels, faults and record) failed ``slack`` on
  the east inputs, and ``power``, ``ir`` and ``sdc`` on the fabric period,
  which ``FAB_PERIOD_PS`` settled at b5ced06 for later runs.
- Run r14 was signed off in full at both levels with ``--record``
  (``r14/signoff_summary.txt``). Its ECO round and the post-route swap were
  run stage by stage in ``build/r14``, the swap in a session of its own on
  the database that the round wrote, and the hash of the round was then set
  to the new scripts by hand; the release run r15 builds every stage again
  from the committed files.
- The port-register skew of r14 signs off at 43.9 ps against 45.45 ps. The
  south branch, which took the ``shp_*`` output registers whose lead at FF
  was under 10 ps by the estimate, put them 44 ps ahead of the mean at SS.
  Leaving that group on the tree was not tried.
- The trial metal-only ECO on r14 (trial t6) stopped in its route and was
  not signed off (``r9_eco_trial.rst``, section 7).

===============================================
Run r3: setup margin on the branch-cost stage
===============================================

1. Cause
========

Run r2 closed setup with 0.2 ps at SS. Its stage table put the search read
register to ``branch_cost_q`` at 888 ps, ahead of the ACS recursion at 859 ps.
``scripts/branch_cost_paths.tcl`` on the signed-off r2 database
(``runs/r3/r2_branch_cost_paths.txt``) splits the 20 worst paths of the stage
into cell and wire delay. The following lines are its first rows and its
placement table.

.. code-block:: text

   endpoint                                 startpoint                     slack   delay    cell   wire  cells
   g_lane[4].u_bmu.branch_cost_q[11]        u_bank_ctl.search_word_q[72]     0.2   888.4   864.2   24.1     22
   g_lane[4].u_bmu.branch_cost_q_copy2[11]  u_bank_ctl.search_word_q[72]     2.3   888.3   864.2   24.1     22
   g_lane[5].u_bmu.branch_cost_q_copy1[11]  u_bank_ctl.search_word_q[80]    18.5   873.4   852.3   21.1     21

   lane  word register (um)  BMU registers (um)  distance  loads min  loads max  repeaters
   3          62.1  87.7          95.3 115.1     60.6 um          9         65         80
   4          43.6  90.8          59.9 124.7     50.0 um          9         65         95

Wires take 14 to 24 ps of each path and cells 848 to 865 ps, in 21 or 22
cells. The BMUs lie 25 to 61 um from their word registers, but the distance
costs little. The select bits of labels 1 and 3 reach 65 logic inputs each,
through four buffer levels. Then come the 16:1 lookups, which ABC had mapped
as chains of four AO21 gates (136 ps), and three 6-bit additions in series
(about 530 ps). ABC had been given the whole 1000 ps period as its delay
target. It saw about 840 ps of logic on the stage, which met that target, so
it recovered area instead of depth.

2. Fixes and attempts
=====================

Two fixes went into every attempt. First, the sums are balanced: cells 0 and
2 are added beside the four pairs of cells 1 and 3, so each branch cost is two
additions deep. The old and the new ``shp_bmu`` were proven equivalent by
Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``, 390 of 390
equivalence points proven). Second, ``repair_timing`` keeps a setup margin of
20 ps at placement, after the tree, at global route and in the ECO round, in
place of 0. The latency stays 520 cycles, since no register was added.

The attempts were judged at placement and global route. The two that reached
global route with margin were routed. The following table gives the flow's
own figures at SS in ``func`` (ideal clocks at placement, propagated after
the tree, estimated parasitics up to global route and extracted after
routing). Hold is at FF.

====================================  ==========  ==========  ==========
Figure                                r3a         r3b         r3c
====================================  ==========  ==========  ==========
ABC delay target                      1000 ps     700 ps      700 ps in the branch-cost cone, 1000 elsewhere
synthesized cells                     47,350      53,365      49,725
starting utilization (54 % at freeze) 54.00 %     56.39 %     54.78 %
placement WNS                         +22.4 ps    +43.1 ps    +20.2 ps
tree WNS                              +15.5 ps    +21.5 ps    +31.2 ps
global route WNS                      +5.2 ps     +27.7 ps    +20.4 ps
global route hold WNS (FF)            +9.9 ps     +8.6 ps     +8.9 ps
global route overflow                 0           0           0
cells after global route              55,165      61,873      57,213
routed WNS (``10_final``)             not routed  +38.7 ps    +12.9 ps
routed hold WNS (FF)                  not routed  +4.1 ps     -0.5 ps
router violations                     not routed  0           0
====================================  ==========  ==========  ==========

Balanced sums alone (r3a) gained only 5 ps at global route over r2, because
ABC had already merged the additions and the lookups stayed as chains. A
700 ps target for the whole design (r3b) shortened the lookups and the
additions, and the branch-cost stage came out at +38.7 ps after routing,
with the next stage (a ``cor_data`` port register) at +59.5 ps. The same
target on the branch-cost cone alone (r3c, 4,454 gates) kept the cell count
lower but left the reset distribution from ``u_core_reset_sync.stage2_q``
and the ``cor_data`` input registers near the margin. After routing r3c held
+12.9 ps on ``cor_data[68]``, so r3b went on to the ECO round.

r3b raises the starting utilization by 2.4 points, to 56.39 % in the frozen
outline. The cause is the tighter ABC target, which maps every path above
700 ps of estimated logic for delay (12.7 % more synthesized cells). The
placement density of 62 % and global route still had room (0 overflow, M3 at
43 % of its tracks).

3. Port skew of the reset synchronizer
======================================

r3b went on through the ECO round, the GDS and the views, and was signed off
stage by stage (``make signoff`` on the stage-by-stage build, without
``--release``). The first sign-off failed one check:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.060138 ns (at most 0.05), u_core_reset_sync.stage2_q$_DFF_P_/CLK at 0.3726, mean 0.3125; 2 of 536 port registers over
   fail port_skew/func/TT/core_clk: 0.050211 ns (at most 0.05), u_core_reset_sync.stage2_q$_DFF_P_/CLK at 0.2803, mean 0.2301; 1 of 536 port registers over

Both stages of the core reset synchronizer sit beside the south edge next to
``u_data0``, on the only two leaves of that corner. Those leaves hang from a
level-3 buffer 110 um away, and the wire alone gives the leaf 90.7 ps. The
synchronizer's clock therefore arrived 56 and 60 ps after the mean register
at SS, where run r2 had 48 ps. The ECO round (``flow/eco.tcl``) now moves
every port register later than 60 % of the port-skew bound onto a chain of
clock buffers of its own, fed from the tree net that lets the chain end
nearest the mean. Its report (``runs/r3/eco_port_taps.txt``) reads:

.. code-block:: text

   u_core_reset_sync.stage1_q$_DFF_P_         368.0 ps   311.9 ps   341.9 ps
   u_core_reset_sync.stage2_q$_DFF_P_         372.0 ps   311.9 ps   341.9 ps
   core_clk: 2 registers from clkbuf_leaf_4_core_clk (177.2 ps) through 4 buffers, estimated 309.1 ps against a mean of 311.9 ps

A session on the ECO database with placement estimates gave 339.2 ps for both
registers. Sign-off then read a port skew of 25.7 ps at SS.

4. Result
=========

The following table compares r2 with the stage-by-stage build of r3b after
its ECO round, as the sign-off command measured both.

==========================================  ==============  ==============
Figure                                      r2              r3
==========================================  ==============  ==============
setup slack, SS, ``func``                   +0.2 ps         +32.5 ps
setup slack, TT and FF, ``func``            not recorded    +143.0, +191.6 ps
hold slack, FF                              +5.6 ps         +3.9 ps
shift setup slack, SS                       +462 ps         +472.6 ps
branch-cost stage (stage table)             888.4 ps        841.9 ps
ACS recursion (stage table)                 859.4 ps        693.5 ps
port skew, SS                               48.3 ps         25.7 ps
clock-pin slew, TT                          22.8 ps         22.8 ps
synthesized cells                           47,561          53,359
placed cells                                55,614          61,880
cell area                                   7,517 um2       8,294 um2
power, bench workload, TT                   71.4 mW         73.3 mW
static IR drop                              1.03 %          0.99 %
SLVT share (``scripts/slvt_share.tcl``)     0.39 %          0.38 %
==========================================  ==============  ==============

The worst setup path is still the branch-cost lookup, now at +32.5 ps, with
the ``cor_data`` input registers and the reset distribution next. The goal of
+20 ps at SS is met with 12.5 ps to spare. The cost is 6,266 more placed
cells (12 %) and 777 um2 of cell area. The ACS recursion gained 166 ps from
the same mapping. Hold at FF fell to +3.9 ps, which is the thinnest margin of
the block.

The sign-off of r3 (``runs/r3/signoff_summary.txt``) passed 29 checks and
failed two that the release run settles: ``rebuilt``, because the views were
committed only after this build had made them, and ``record``, whose figures
were still those of r2. Every project script passed on the same database
(utilization, SLVT share, fanout, clock tree, stage table, scan flush, reset
simulation, view check). The release run r4 rebuilt the same commits from a
clean checkout with one ``make signoff`` (``r4_release.rst``).

5. Checks seen to fail
======================

The floorplan check's new outline item failed on a copy of the settings with
a core width of 140.40 um (``MISS  core 138.240 x 193.320 um is not the frozen
140.400 x 193.320 um``). The start-utilization item of
``scripts/utilization.tcl`` failed on a copy held to 52 % (``FAIL: start
utilization 56.39 % lies more than 3.0 points from 52.0 %``).

6. Unchecked
============

- r3c was not taken through the ECO round, so whether its +12.9 ps on
  ``cor_data[68]`` would have reached +20 ps there is not known.
- The old and new ``shp_bmu`` were proven equivalent in Yosys only. The
  netlist against the RTL is the sign-off command's ``equiv`` check.
- The tap's arrival was estimated in the ECO from placement parasitics. Only
  the sign-off figure (25.7 ps of port skew) comes from extraction.

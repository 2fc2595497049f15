=================================
Run r6: area and power recovery
=================================

1. Where the cells and the power are
====================================

The signed-off database of release 1.0.1 is ``11_eco`` of run r5, which
rebuilt the layout of run r4 byte for byte. It holds 61,880 standard cells of
8,293.57 um² and six ``fakeram_256x128`` SRAMs of 8,426.88 um², and it draws
73.261 mW at TT with the bench workload. Every figure in this section comes
from ``scripts/breakdown.py`` run on the build and sign-off folders of run r5
(``runs/r6/breakdown_r5.txt``). The script reads the cells and nets of every
checkpoint from 2_scan to 11_eco through ``scripts/breakdown_cells.tcl``, the
per-instance power and the pin activity of the sign-off command, and the
locked limits.

A flow-added cell is classed by the checkpoint where its name first appears
and by the prefix that its stage gives it. Every class appeared where its
command runs: port, gain and long-wire buffers at 6_place, tree buffers and
dummy loads at 7_cts, hold buffers at 7_cts, 8_grt and 11_eco, and taps at
3_floorplan. The clock network traced from ``core_clk`` and ``fab_clk``
through buffers, inverters and gates holds exactly the cells that are named
as tree buffers. The cells and area by class are given in the following
table (run r5, ``scripts/breakdown.py``).

=======================  ======  ========  =======  ========  ==============================
Class                    Cells   um²       Share    Power mW  First checkpoint
=======================  ======  ========  =======  ========  ==============================
Synthesized logic        48,112  5,122.09  61.8 %   13.254    1_synth
Registers                5,225   2,049.29  24.7 %   8.174     1_synth
Clock gates              21      5.51      0.1 %    0.034     1_synth
Gain buffers             3,882   651.04    7.8 %    3.029     6_place
Hold buffers             2,787   203.17    2.4 %    0.787     7_cts 1,636, 8_grt 1,148, 11_eco 3
Clock tree buffers       697     162.59    2.0 %    5.834     7_cts 693, 11_eco 4
Port buffers             607     46.80     0.6 %    0.284     6_place
CTS dummy loads          523     47.79     0.6 %    0.262     7_cts
Setup repair             19      3.31      0.0 %    0.001     6_place 16, 7_cts 3
Long-wire buffers, tie   7       1.96      0.0 %    0.015     6_place 6, 8_grt 1
Total standard cells     61,880  8,293.57  100 %    31.675
=======================  ======  ========  =======  ========  ==============================

The clock tree row holds the 687 tree buffers, the six SRAM clock buffers and
the four ECO clock taps. Synthesis left 53,359 standard cells of 6,263.47 um².
Of these, 53,358 remain, and they cover 7,176.89 um² (+14.6 %), because 6_place
changed the master of 47,829 cells, most of them from LVT to RVT. The flow
added 8,522 cells of 1,116.68 um², and gain buffers are the bulk of that area.

Combinational cells were flattened by synthesis, so each one is given to a
unit by its fanout. Every fanout pin has one vote. A register pin votes for
the register's unit (from its name), an SRAM input for the survivor write
(``u_surv*``), the fill (data ``wd_in``) or the bank control (data address,
``ce_in`` and ``we_in``), a gate enable for the unit that most of its
registers belong to, a port for the unit that serves it, and a ``SE`` pin for
scan. A gate's input votes with the mix of units of its own fanout, and the
cell takes the unit with the largest share. Flow-added data buffers are
given units by the same rule. The following table gives the cells of
synthesized logic, flow-added cells and registers of each unit, with its area
and power (run r5, ``scripts/breakdown.py``).

========================  ======  ======  =========  ======  ======  ======
Unit                      Logic   Added   Registers  um²     mW      Share
========================  ======  ======  =========  ======  ======  ======
ACS                       30,743  2,183   1,408      4,191   12.753  17.4 %
BMU lookups and sums      8,236   1,027   1,280      1,450   4.703   6.4 %
Read inverse              991     1,483   570        423     2.348   3.2 %
Fill                      191     280     16         103     1.492   2.0 %
Bank control              1,936   308     362        377     1.327   1.8 %
AHB and configuration     4,665   810     1,241      1,052   1.105   1.5 %
Survivor write            222     88      19         45      0.538   0.7 %
Shaping output            431     197     129        102     0.499   0.7 %
Write interface           82      511     146        100     0.483   0.7 %
Traceback                 604     45      48         86      0.273   0.4 %
Scan                      8       349     0          145     0.016   0.0 %
Resets and synchronizers  3       21      6          4       0.009   0.0 %
Clock network                                                6.130   8.4 %
SRAMs                                                        41.586  56.8 %
========================  ======  ======  =========  ======  ======  ======

The ACS holds 52 % of the logic and register area and 17.4 % of the power.
The fill row is mostly 249 gain buffers that drive the write data of all four
data banks, and read inverse carries 1,085 of the 2,787 hold buffers. The
scan row is the ``scan_en`` tree and the ``scan_out`` buffers.

The power groups are given in the following table (run r5,
``scripts/breakdown.py``). The groups equal the clock, sequential,
combinational and macro figures of the sign-off report.

========================================  ========  ===========  ==========  ======
Group                                     Total mW  Internal mW  Leakage mW  Share
========================================  ========  ===========  ==========  ======
Clock network (tree, dummy loads, gates)  6.130     3.468        0.004       8.4 %
Registers                                 8.174     7.435        0.019       11.2 %
Combinational                             17.371    7.475        0.032       23.7 %
SRAMs, Liberty                            17.586    16.140       0.773       24.0 %
SRAMs, 4 mW each from the limits          24.000                             32.8 %
Total                                     73.261    34.517       0.829       100 %
========================================  ========  ===========  ==========  ======

The total checks out as follows: the sum of ``instances.tsv`` (49.261 mW)
plus 4.0 mW for each of the six SRAMs (``[power] macro_mw`` of the limits)
gives 73.261 mW, as ``power_mw`` in ``report.json`` does.

.. code-block:: text

   instances.tsv sum 49.261 mW + macro addition 24.000 mW (6 x) = 73.261 mW; report.json power_mw 73.261 mW; difference -0.0000 %
   report.json groups (mW): clock 6.130, sequential 8.174, combinational 17.371, macro 41.586

The registers' own clock pins are part of the register figure. This share is
estimated at 5.408 mW from the 407 registers whose ``D``, ``SI`` and ``QN``
stand still in the workload, so the clock reaches about 11.5 mW with them.
Inside the SRAMs, the Liberty model charges 1.345 pJ on ``clk`` at every
edge, and ``clk`` is never gated. This gives 2.690 mW per SRAM, which is all
of the SRAMs' Liberty internal power (0.34 uW comes from the other pins).

Of the 5,225 registers, 3,947 (75.5 %) sit behind one of the 21 clock gates.
A further 562 are on ``core_clk`` directly and 716 on ``fab_clk``. The gates
and how often each is open in the workload are given in the following table
(run r5, ``scripts/breakdown.py``). The open fraction is the duty of ``ENA``
and equals the ``GCLK`` toggle rate over ``CLK`` to three digits.

==============================  =========  ====================================  ===========
Gate                            Registers  Units                                 Open
==============================  =========  ====================================  ===========
``g_lane[*].u_search_gate``     8 x 336    ACS 176, BMU 160 each                 0.805
``g_lane[*].u_trace_gate``      8 x 6      traceback                             0.804
``u_read_gate``                 424        read inverse                          0.805
``u_trace_out_gate``            256        bank control 128, shaping output 128  0.805
``u_shadow_gate``               265        AHB and configuration                 0.056
``u_fill_gate``                 138        write interface 122, fill 16          0.978
``u_search_read_gate``          128        bank control                          0.804
==============================  =========  ====================================  ===========

On average, a register clock pin toggles at 0.737 of the core clock rate.
The SRAM enables are given in the following table (run r5,
``scripts/breakdown.py``).

==================  ==============  ==============  ===========  =================
SRAMs               ``ce_in`` duty  ``we_in`` duty  ``clk`` mW   Liberty total mW
==================  ==============  ==============  ===========  =================
``u_data0..3``      0.599           0.200           2.690 each   2.908 to 2.933
``u_surv0``         0.798           0.399           2.690        3.054
``u_surv1``         0.798           0.399           2.690        2.844
==================  ==============  ==============  ===========  =================

All SRAM power is an estimate. The macro has a typical-only Liberty view, and
the 4 mW per SRAM is the specification's allowance. Neither changes with
``ce_in``, so the model charges the 40 % of data-bank edges with ``ce_in``
deasserted as fully as the others. The power is that of one corner (TT) and
one workload. The clock-pin share of the registers is an estimate. The unit
of shared logic (table broadcast, reset fanout) follows the majority of its
fanout, so part of it belongs to neighbouring units. Nothing was measured for
the 1.0 database or for any other stage. The script exits non-zero when an
input file is missing, a line does not parse, the instances differ from
11_eco, or the total misses ``report.json`` by more than 1 %.

2. Fixes at the cause
=====================

2.1 Fixes
---------

Each fix answers a line of section 1. The following table gives them with
the figure that called for each.

=================================  ==========================================  ==========================================================
Fix                                Called for by (run r5)                      Change
=================================  ==========================================  ==========================================================
SRAM clock gate                    2.690 mW on each SRAM ``clk`` at every      ``shp_sram_256x128`` clocks the macro through a clock gate
                                   edge, ``ce_in`` duty 0.599 and 0.798        enabled by the chip enable, test enable ``scan_en``
Delay target on one cone           53,359 synthesized cells with 700 ps on     700 ps on the 4,378 gates in the input cone of the
                                   the whole design, 47,350 with 1,000 ps      branch-cost registers, 1,000 ps elsewhere
No gain buffering                  3,882 gain buffers, 651 um2, 3.03 mW,       ``repair_design`` without ``-buffer_gain``, so that setup
                                   47,829 cells changed master at 6_place      repair buffers only the critical nets
Scan chains stitched by leaf       825 of 1,980 scan links between two         the tree stage stitches each chain again leaf by leaf,
                                   leaves carry hold buffers, 1 of 1,511       first and last flop kept
                                   within one leaf
Hold repair from global route      1,636 hold buffers at the tree stage,       no hold repair at the tree stage, ``HB1xp67`` and
                                   1,148 at global route                       ``HB2xp67`` allowed for hold repair
Port skew at the tree stage        the reset synchronizer on a leaf 60 ps      the synchronizer placed at the centre of the registers,
                                   after the mean, mended by a chain of four   the latency-balancing delay buffers above groups of late
                                   clock buffers in the ECO round              port registers taken out, single late registers moved to
                                                                               a leaf near the mean, no clock buffer in the ECO round
=================================  ==========================================  ==========================================================

The pins of every attempt are those of release 1.0.1. ``flow/pins.tcl``
holds them, written by ``scripts/pin_freeze.tcl`` from the 1.0.1 database,
and the floorplan and global placement place no pins of their own. The
change to the SRAM wrapper alters the sequence at the macro's clock pin,
not at any port. The architecture states that the read data is undefined
after a cycle with ``ce_in`` low, so no reader uses it, and the locked bench
passes unchanged (16 of 16 items, 100 % lines, 99.0 % branches, 93.3 % of
mutants, 100 % of control mutants, sign-off ``--only`` on the new RTL).

2.2 Attempts
------------

The attempts were judged at placement, at the tree stage and at global
route. The following table gives the flow's own figures (setup at SS in
``func``, hold at FF with the test ports free, ideal clocks at placement,
estimated parasitics). The port skew is the furthest port register from the
mean register arrival at SS (``7_cts_port_skew.txt``).

==================  ==============================================  ==========  ===========  ============  ==========================
Attempt             Change from the one before                      Placement   Tree stage   Global route  Cells, area at global route
==================  ==============================================  ==========  ===========  ============  ==========================
r6a                 SRAM gate, cone target, frozen pins, centred    +17.5 ps    not timed    not reached   53,284 at placement
                    synchronizer, delay cells, no dummy loads,
                    power recovery at global route
r6b                 scan stitch by leaf, dummy loads kept           +17.5 ps    -3.4 ps      not reached   55,029, 7,613.8 um2 at
                                                                                                           the tree stage
r6c                 no gain buffering                               -4.7 ps     +2.2 ps      -26.3 ps      52,889, 6,695.5 um2
r6d                 late leaves fed higher, smaller delay cells     -4.7 ps     -18.9 ps     not reached
r6e                 r6d without power recovery                      -4.7 ps     -18.9 ps     -12.1 ps      53,781, 6,824.9 um2
r6f                 delay buffers taken out above late leaves       -4.7 ps     +32.7 ps     not reached
r6g                 port budgets read after the tree edits          -4.7 ps     +10.9 ps     +13.5 ps      53,230, 6,784.7 um2
r6h                 reset synchronizers held near the mean          -4.7 ps     +21.7 ps     +13.2 ps      53,228, 6,784.0 um2
r6i                 no hold repair at the tree stage                -4.7 ps     +21.7 ps     +20.3 ps      53,240, 6,785.0 um2
==================  ==============================================  ==========  ===========  ============  ==========================

The causes behind each step were the following.

- r6a. Without the tree builder's dummy loads, the free subtree came out
  59 ps after the mean at the east edge, and moving 128 corrected-beat
  registers to the nearest leaf near the mean loaded that one leaf until the
  port skew was 136 ps. The dummy loads were kept from then on, and a leaf
  takes at most two moved registers.
- r6b. Gain buffering cost 2,100 cells and 830 um2 at the tree stage against
  r6c, at equal slack, and ``repair_timing -recover_power`` at global route
  had not ended after 20 minutes. Area was above its target before routing.
- r6c. The corrected-beat registers sat on the free subtree 48 ps after the
  mean (port skew 52.6 ps). Their inputs have a 650 ps budget and little
  setup slack, and hold repair at the tree stage gave them up to three
  ``HB4xp67`` cells of 114 to 143 ps each at SS, so setup failed by 26 ps.
- r6d and r6e. Feeding the late leaves from higher nets met the port skew
  (23.4 ps) but loaded those nets. The port budgets were still those read
  before the edits, so hold repair again over-delayed the port inputs.
- r6f and r6g. The tree builder balances the free registers against the
  gated ones with a chain of three delay buffers ahead of the free subtree,
  where most port registers sit. Taking out the two above the late groups
  gave a port skew of 22.8 ps. The port budgets are now read after the
  edits. The reset distribution from ``u_core_reset_sync.stage2_q``, clocked
  55 ps after the mean, was then the worst path.
- r6h. With the synchronizers moved to a leaf near the mean the tree stage
  reached +21.7 ps, but global route stopped at +13.2 ps on the
  corrected-beat inputs. Hold repair on the tree stage's estimates had put
  three ``HB2xp67`` cells on them, and global route found 45.7 ps of hold
  slack left at FF on ``cor_data[89]``. The estimates of the tree stage put
  the free and gated subtrees up to 40 ps apart from where global route puts
  them.
- r6i. Hold repair from global route on left the port inputs with the delay
  they need, and global route reached +20.3 ps with hold +8.8 ps at FF and
  1,027 hold buffers where run r5 had 2,784 by then.

r6i was routed. The chain order at its tree stage depended on the chain file
that an earlier attempt had left, so the flow now stitches by leaf in name
order, and the release candidate was built again from a clean checkout as
run r6.

2.3 Routed candidate
--------------------

Run r6 built the candidate from a clean checkout of commit 444aca0 with one
``make signoff SIGNOFF_FLAGS=--record``. The views and the sign-off script
came from cdb0450, which was pulled into the checkout during the run and
changes neither. Its stages gave the following figures (flow reports, setup
at SS, hold at FF).

============================  ===========  ==========  =============  ==========
Stage                         Setup        Hold        Cells          Port skew
============================  ===========  ==========  =============  ==========
6_place (ideal clocks)        -4.7 ps      not timed   51,080         not timed
7_cts                         +21.7 ps     not mended  52,211         22.8 ps
8_grt                         +20.6 ps     +6.9 ps     53,245         not timed
10_final (extracted)          +16.4 ps     -0.8 ps     53,245         not timed
11_eco (extracted)            +21.7 ps     +4.9 ps     53,248         16.5 ps
============================  ===========  ==========  =============  ==========

The sign-off command passed every check of run r6, with setup +28.8 ps at SS
and hold +3.2 ps at FF. The worst hold path runs from ``scan_in[7]`` into
``u_cfg_cdc.config_holding_q[95]/SI``, and the next ones from the other
fabric inputs (``hwrite``, ``haddr[10]``). The ECO round had left them at
+4.9 ps or more with its 5 ps margin, so sign-off read these paths 1.7 ps
worse than the round did. The round's margin is now 8 ps. Run r7 repeated
only the ECO round, the views and the sign-off on the r6 build (the hashes
of every other stage were unchanged) and recorded its figures with
``--record``.

In runs r6 and r7 the views were copied into the checkout's ``views/`` as
soon as the run had built them, so the ``rebuilt`` check of those two runs
compared a file with its own copy. The release run compares the committed
views with ones that it builds from nothing.

3. Results
==========

The targets of release 1.1 are given in the following table with the
figures of run r5 (release 1.0.1) and run r7 (the sign-off command, except
where a script is named).

======================================  ======================  ===========================  ==================  ====
Figure                                  Release 1.0.1 (r5)      Target of 1.1                Run r7              Met
======================================  ======================  ===========================  ==================  ====
Setup, SS, ``func``                     +32.5 ps                at least +20 ps              +28.8 ps            yes
Hold, FF, both modes                    +3.9 ps                 at least +3.9 ps             +4.9 ps             yes
Synthesized cells                       53,359                  at most 50,000               49,400              yes
Placed standard cells, taps apart       61,880                  at most 55,000               53,259              yes
Cell area                               8,294 um2               at most 7,500 um2            6,786 um2           yes
Starting utilization, frozen outline    56.39 %                 aim 54 %, at most 55 %       54.77 % [1]         yes
Power, bench workload, TT               73.26 mW                at most 70.0 mW              63.27 mW            yes
Port-register skew, SS                  25.7 ps (ECO chain)     at most 50 ps from the tree  22.8 ps at the      yes
                                                                stage, no ECO clock buffer   tree stage [2],
                                                                                             16.5 ps signed
                                                                                             off
======================================  ======================  ===========================  ==================  ====

[1] ``scripts/utilization.tcl`` on ``3_floorplan.odb``.
[2] ``7_cts_port_skew.txt`` of run r6, which r7 shares.

The cells, area and power of run r7 by class and group are given in the
following table, against run r5 (``scripts/breakdown.py`` on both).

========================  ============  ==============  ============  ==============
Class                     Cells, r5     Area, r5 (um2)  Cells, r7     Area, r7 (um2)
========================  ============  ==============  ============  ==============
synthesized logic         48,112        5,122.09        44,146        4,305.96
registers                 5,225         2,049.29        5,225         1,904.60
clock gates               21            5.51            27            7.09
gain buffers              3,882         651.04          0             0
port buffers, tie         608           46.84           608           44.54
long-wire, slew repair    6             1.92            828           196.39
setup repair              19            3.31            267           53.71
hold buffers              2,787         203.17          1,046         76.25
clock tree buffers        697           162.59          661           154.20
CTS dummy loads           523           47.79           451           43.61
total                     61,880        8,293.57        53,259        6,786.35
========================  ============  ==============  ============  ==============

===========================================  ==========  ==========
Power group, bench workload at TT            Run r5      Run r7
===========================================  ==========  ==========
clock network                                6.130 mW    5.650 mW
registers                                    8.174 mW    7.333 mW
combinational                                17.371 mW   14.144 mW
SRAMs, Liberty view                          17.586 mW   12.140 mW
SRAMs, 4 mW each from the limits             24.000 mW   24.000 mW
total                                        73.261 mW   63.267 mW
===========================================  ==========  ==========

.. code-block:: text

   u_data0.u_macro    0.599    0.200     0.599     1.611   1.611      0.106    0.129    1.846   4.000
   u_surv0.u_macro    0.798    0.399     0.798     2.148   2.148      0.148    0.129    2.425   4.000
   instances.tsv sum 39.267 mW + macro addition 24.000 mW (6 x) = 63.267 mW; report.json power_mw 63.267 mW; difference -0.0000 %

The power fell by 9.99 mW. The SRAM clock gates give 5.45 mW of it, since
each macro's clock now toggles as often as its ``ce_in`` is asserted (0.599
and 0.798 of the core clock in the SRAM rows above, ``runs/r7/breakdown_r7.txt``).
The smaller netlist gives the rest: 3.23 mW of combinational power, most of
it the gain buffers and the larger cells of the whole-design delay target,
0.84 mW of registers and 0.48 mW of clock network. The synthesized cells
stay LVT (49,198 of 49,400), where the gain-buffering pass of release 1.0.1
had swapped most of them to RVT.

Synthesis left 49,400 cells, 3,959 fewer than release 1.0.1, and the flow
added 3,859 where it had added 8,521. Gain buffering no longer adds 3,882
cells, and scan stitching by leaf and hold repair from global route cut the
hold buffers from 2,787 to 1,046. Setup and electrical repair now buffer the
nets that need it (1,095 cells, 250 um2). The least setup slack, +28.8 ps,
is on the corrected-beat inputs, whose 650 ps budget leaves room for little
hold delay. The branch-cost lookup is the worst register-to-register stage
at +38.0 ps (``runs/r7/stage_table.rst``).

The layout picture of run r7 is ``shp_layout.png``. The buffers that gain
buffering spread over the ACS band and the bank channel in release 1.0.1 are
gone, and the repair buffers that remain sit mostly by the port registers
and on the reset distribution.

4. Checks seen to fail
======================

- ``scripts/lef_compare.py`` failed on a copy of the 1.0.1 abstract with
  ``wr_data[0]`` moved by one M4 track (``r6/lef_compare_fail.txt``).
- ``scripts/breakdown.py`` failed on a truncated ``instances.tsv``, on an
  ``instances.tsv`` cut at a line boundary, on a missing activity file, and
  on limits that put the total 4.1 % off the sign-off figure.
- The tree stage's own port-skew report showed 136.3 ps in attempt r6a and
  52.6 ps in r6c, above the 50 ps bound.

5. Unchecked
============

- The saving of the SRAM clock gate rests on the macro's Liberty view, which
  charges the clock pin at every edge. A macro that draws no clock power
  while disabled would save less.
- The change to the SRAM wrapper is shown by the locked bench and the reason
  in section 2.1, not by a formal proof.
- ``repair_timing -recover_power`` was dropped after it had not ended in 20
  minutes at global route in attempts r6b, r6d, r6f and r6g. Its effect on
  power at sign-off was not measured.
- The tree stage balances port skew at SS only. Sign-off met it at every
  corner.

6. Release
==========

Release 1.1 is commit f6a0e55, which holds the views and ``runs/signoff.csv``
of run r7. Run r8, one uninterrupted ``make signoff SIGNOFF_FLAGS=--release``
in a clean checkout of it beside the locked files, gave SIGNOFF PASS with 31
checks and every project script passing, and rebuilt the layout, netlist and
views of run r7 (``r8_release.rst``). The abstract's outline and pins equal
those of release 1.0.1 in both runs (``r8/lef_compare.txt``), and ``.ci/run``
passed 7 of 7 steps in a clean clone of f6a0e55 in 12.5 minutes.

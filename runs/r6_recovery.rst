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

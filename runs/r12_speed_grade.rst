==================================================
Runs r12 and r13: closure of the 1.1 GHz grade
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

   search read register to branch cost       682.1       145.1
   branch cost to ACS                        727.3       128.5
   ACS metric recursion                      722.7       133.2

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

The tree stage now moves each leaf of the east port registers up the tree
one buffer at a time until its registers are 15 ps ahead of the mean at FF,
unless one would then be more than 45 ps ahead at SS (``flow/cts.tcl``,
report ``7_cts_east_leaves.txt``). One buffer moves a leaf about 40 ps at
SS and 30 ps at FF. Run r13 repeated r12 from the tree stage with this
change in ``build/r13``.

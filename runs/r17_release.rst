==================================
Run r17: release run of 1.3.1
==================================

1. Run
======

Release 1.3.1 is commit 3f3e219. Its flow, constraints and RTL are those of
design commit f1e8f33, its views those of 602fa36, and 3f3e219 adds the
figures that run r16 recorded in ``runs/signoff.csv`` and the run records.
Run r17 was one uninterrupted ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of 3f3e219, placed beside the locked files, with an empty
``build/`` and ``HOME``, and with no other large session on the machine. It
took 115 minutes (1:54:37, ``/usr/bin/time``), its log ends with
``signoff: 0 failed`` from ``flow/signoff.sh`` and exit status 0, and it
holds no error of ``make``. It is the first build of the 1.3.1 layout by one
uninterrupted make, since run r16 repeated stages by hand while the flow
changed. The sign-off command gave SIGNOFF PASS at both levels
(``r17/signoff_summary.txt`` holds every line with its notes):

.. code-block:: text

   signoff 1.6d: shp_1100 (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        36 of 36 items passed, 80 s
   PASS  clocks       16 of 16 items passed, 250 s
   PASS  gatesim      24 of 24 items passed, 364 s
   PASS  drc          3 of 3 items passed, 474 s
   PASS  mutants      2 of 2 items passed, 476 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS shp_1100: 31 passed; not applicable: frozen, antenna, levels
   signoff 1.6d: shp (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        36 of 36 items passed, 79 s
   PASS  power        4 of 4 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 485 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS shp: 31 passed; not applicable: frozen, antenna, levels

The lock check applied, since the clone lay beside the locked files. The
``rebuilt`` check compared the six committed views with those that the run
built, and the ``record`` check compared every figure of each level with
``runs/signoff.csv`` (21 of 21 at each level). The mutant check counts the
locked bench alone at a release, so mutant 30 stays a survivor there
(``mutant_assertions.rst``, section 8).

The stages took the following wall-clock times (``/usr/bin/time``, 8
threads).

==========================  ==========  ===========
Stage                       Time        Peak memory
==========================  ==========  ===========
synthesis                   42 s        0.6 GB
scan swap, floorplan, grid  49 s        1.1 GB
global placement            574 s       1.1 GB
detailed placement          167 s       1.8 GB
spares                      14 s        0.8 GB
clock tree                  502 s       1.6 GB
global route                351 s       2.1 GB
detailed route              1,222 s     18.6 GB
final extraction            145 s       3.1 GB
ECO round (full route)      1,511 s     21.3 GB
ECO slew and hold swap      137 s       1.9 GB
==========================  ==========  ===========

The GDS, the views and the sign-off command at both levels followed, then
the project's scripts.

2. Comparison with run r16
==========================

Run r16 built the candidate's layout in the working build, with stages
repeated by hand. ``scripts/compare_builds.sh`` compared its checkpoints with
those of run r17 (``r17/compare_r16.txt``):

.. code-block:: text

   equal      1_synth.v ... 5_gpl.odb
   differs    6_place.odb
   differs    6_spares.odb
   equal      7_cts.odb
   differs    8_grt.odb, 9_route.odb, 10_final.odb, 11_eco.odb
   equal      10_final.def, 10_final.v, 11_eco.def, 11_eco.v
   differs    10_final.spef, 11_eco.spef (0 diff lines outside *DATE)
   differs    11_eco.gds (8710667 and 8710667 records, 0 differing, 116 BGNLIB or BGNSTR records with other dates only)
   equal      scan_chains.txt and the ten views

The databases from synthesis to global placement are equal byte for byte.
Written out as DEF, the detailed placement of r17 gives two neighbouring
cells, ``_74520_`` (``XOR2x2_ASAP7_75t_L``) and ``_74521_``
(``AND2x2_ASAP7_75t_L``), each other's orientation (N and FN), in the same
places, and ``6_spares.odb`` differs in the same two cells only. The tree
stage's legalization gives them back, and ``7_cts.odb`` is equal byte for
byte. The databases from the global route on differ in bytes, while the DEF
of ``8_grt.odb`` and ``9_route.odb`` (written by hand with ``write_def``),
and the DEF, netlist and parasitics of the final and ECO stages, are equal.
The GDS differs only in the date fields of 116 library and structure
headers (``scripts/gds_compare.py``, which reported 1 differing record on a
copy with one coordinate altered). The byte differences of the databases
from the global route on were not traced to a field. The scan chains, the
abstract, the four timing models, the spare list and the four constraint
views are equal, so the release run rebuilt from a clean checkout the
layout that run r16 signed off, and the committed views are those of that
layout.

3. Figures
==========

The figures of run r17 are given in the following table, beside those that
run r16 recorded.

=====================================  ==============  ==============
Figure                                 Run r16         Run r17
=====================================  ==============  ==============
setup slack, SS, ``func``, 909 ps      +7.3 ps         +7.3 ps
setup slack, SS, ``func``, 1,000 ps    +98.3 ps        +98.3 ps
hold slack, FF, both levels            +9.1 ps         +9.1 ps
hold slack, SS, both levels            +15.4 ps        +15.4 ps
synthesized cells                      43,349          43,349
placed cells                           48,371          48,371
cell area, spares included             6,199.7 um2     6,199.7 um2
power, TT, 909 ps (fabric 2.2725 ns)   66.25 mW        66.25 mW
power, TT, 1,000 ps (fabric 2.5 ns)    60.34 mW        60.34 mW
static IR drop, ``VDD``, 909 ps        0.93 %          0.93 %
port-register skew, SS                 28.7 ps         28.7 ps
wire length                            341,960 um      341,960 um
=====================================  ==============  ==============

4. Own scripts
==============

Every project script passed on the database of run r17
(``flow/signoff.sh``):

.. code-block:: text

   pass  utilization_start
   pass  utilization_final
   pass  slvt_share
   pass  fanout
   pass  clock_tree
   pass  stage_table
   pass  stage_table_1000
   pass  spares
   pass  east_window
   pass  scan_flush
   pass  reset_x
   pass  grade
   pass  outcomes
   pass  view_check
   pass  lef_compare
   signoff: 0 failed

Their reports equal those of run r16 in ``r16/`` byte for byte, except
``east_window.txt``, whose committed copy in ``r16/`` has the padded log
line taken out. The abstract keeps the outline and 623 pins of 1.0.1
(``r17/lef_compare.txt``).

5. Not run or not met
=====================

- Setup at 909 ps stays +7.3 ps, under the +20 ps goal, on the east inputs
  (``r16_reset_repair.rst``, section 5).
- The release run used the four-state reset simulation of 3f3e219, which
  releases ``fab_rst_n`` after 4 ``fab_clk`` cycles. Commit 5b1ed52 moves
  that release to the 16 ns of the power-up rule; it changes only the test.
- The extra bench ``tests/both_resets`` came after 3f3e219 and does not
  count at a release.
- No trial metal-only ECO was made on the 1.3.1 layout.

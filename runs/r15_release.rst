================================
Run r15: release run of 1.3
================================

1. Run
======

Release 1.3 is commit ed97727. Its flow, constraints and RTL are those of
design commit 7ed2768, its views those of f7284ed, and ed97727 adds the
figures that run r14 recorded in ``runs/signoff.csv`` and the run records.
Run r15 was one uninterrupted ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of ed97727, placed beside the locked files, with an empty
``build/`` and ``HOME``, and with no other large session on the machine. It
took 128 minutes, and its log ends with ``signoff: 0 failed`` from
``flow/signoff.sh``, exit status 0, and holds no error of ``make``. The
sign-off command gave SIGNOFF PASS at both levels (``r15/signoff_summary.txt``
holds every line with its notes):

.. code-block:: text

   signoff 1.6d: shp_1100 (block, asap7); logs in build/signoff/shp_1100
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        36 of 36 items passed, 101 s
   PASS  clocks       16 of 16 items passed, 310 s
   PASS  power        4 of 4 items passed, 420 s
   PASS  ir           2 of 2 items passed, 547 s
   PASS  drc          3 of 3 items passed, 608 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS shp_1100: 31 passed; not applicable: frozen, antenna, levels
   signoff 1.6d: shp (block, asap7); logs in build/signoff/shp
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        36 of 36 items passed, 101 s
   PASS  power        4 of 4 items passed, 302 s
   PASS  clocks       16 of 16 items passed, 362 s
   PASS  ir           2 of 2 items passed, 454 s
   PASS  drc          3 of 3 items passed, 595 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS shp: 31 passed; not applicable: frozen, antenna, levels

The lock check applied, since the clone lay beside the locked files. The
``rebuilt`` check compared the six committed views with those that the run
built, and the ``record`` check compared every figure of each level with
``runs/signoff.csv`` (21 of 21 at each level).

The stages took the following wall-clock times (``/usr/bin/time``, 8
threads).

==========================  ==========  ===========
Stage                       Time        Peak memory
==========================  ==========  ===========
synthesis                   47 s        0.6 GB
scan swap, floorplan, grid  55 s        1.1 GB
global placement            449 s       1.1 GB
detailed placement          168 s       1.8 GB
spares                      15 s        0.8 GB
clock tree                  334 s       1.5 GB
global route                359 s       2.1 GB
detailed route              1,456 s     18.7 GB
final extraction            190 s       3.0 GB
ECO round (full route)      1,912 s     21.1 GB
ECO slew and hold swap      109 s       1.8 GB
==========================  ==========  ===========

The GDS, the views and the sign-off command at both levels followed.

2. Comparison with run r14
==========================

Run r14 built the candidate's layout stage by stage in ``build/r14``: its
front end up to the spare stage is that of run r12, and its post-route swap
ran in a session of its own on the database that its ECO round wrote. The
checkpoints of runs r15 and r14 compare as follows (``r15/compare_r14.txt``).

.. code-block:: text

   equal      1_synth.v
   equal      2_scan.odb
   equal      3_floorplan.odb
   equal      4_pdn.odb
   equal      5_gpl.odb
   differs    6_place.odb
   differs    6_spares.odb
   equal      7_cts.odb
   equal      8_grt.odb
   equal      9_route.odb
   equal      10_final.odb
   equal      10_final.def
   equal      10_final.v
   differs    10_final.spef (0 diff lines outside *DATE)
   equal      11_eco.odb
   equal      11_eco.def
   equal      11_eco.v
   differs    11_eco.spef (0 diff lines outside *DATE)
   differs    11_eco.gds
   equal      scan_chains.txt
   equal      views/shp_top.lef
   equal      views/shp_top_ss.lib
   equal      views/shp_top_ff.lib
   equal      views/shp_top_shift_ss.lib
   equal      views/shp_top_shift_ff.lib
   equal      views/shp_top_spares.txt
   equal      views/shp_top_func_ss.sdc
   equal      views/shp_top_func_ff.sdc
   equal      views/shp_top_func_1000_ss.sdc
   equal      views/shp_top_func_1000_ff.sdc

The databases from synthesis to global placement are equal byte for byte.
The detailed placement of r15 gives one cell, ``_45175_``
(``OA21x2_ASAP7_75t_L`` at 48.816, 67.230 um), the orientation FS where run
r12 had S, in the same place (DEF of both, written from the databases), and
``6_spares.odb`` differs in the same cell only. The tree stage's
legalization gives the cell back one orientation, and every database from
``7_cts.odb`` on, the ECO round with its full route and the ten threshold
swaps included, is equal byte for byte. The SPEF files differ in their
``*DATE`` line only. The two ``11_eco.gds`` files have the same length and
the same 8,680,283 records, and differ only in 912 bytes of the date fields
of 114 library and structure header records (a comparison of the GDS
records, run on both files). The scan chains, the abstract, the four timing
models and the spare list are equal, so the release run rebuilt from a
clean checkout the layout that run r14 signed off, and the committed views
are those of that layout.

3. Figures
==========

The figures of run r15 are given in the following table, beside those that
run r14 recorded.

=====================================  ==============  ==============
Figure                                 Run r14         Run r15
=====================================  ==============  ==============
setup slack, SS, ``func``, 909 ps      +32.7 ps        +32.7 ps
setup slack, SS, ``func``, 1,000 ps    +123.7 ps       +123.7 ps
hold slack, FF, both levels            +8.7 ps         +8.7 ps
synthesized cells                      43,129          43,129
cell area, spares included             6,182.9 um2     6,182.9 um2
power, TT, 909 ps (fabric 2.2725 ns)   66.33 mW        66.33 mW
power, TT, 1,000 ps (fabric 2.5 ns)    60.41 mW        60.41 mW
wire length                            341,831 um      341,831 um
=====================================  ==============  ==============

4. Own scripts
==============

Every project script passed on the database of run r15 (``flow/signoff.sh``):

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
   pass  view_check
   pass  lef_compare
   signoff: 0 failed

5. Not run
==========

- The trial metal-only ECO is not part of a release run. Trial t6 on the
  database of r14, which r15 rebuilt byte for byte, stopped in its route
  (``r9_eco_trial.rst``, section 7).

================================
Run r11: release run of 1.2
================================

1. Run
======

Release 1.2 is commit 21e3625, whose flow, constraints, RTL and views are
those of the candidate e316643 (design commit 7161c83); the two commits
after e316643 change only records and documents. Run r11 was one
uninterrupted ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
21e3625, placed beside the locked files, with an empty ``build/`` and
``HOME``, and with no other large session on the machine. It took 113
minutes, and its log ends with ``signoff: 0 failed`` from
``flow/signoff.sh``, exit status 0, and holds no error of ``make``. The
sign-off command gave the following verdict (``r11/signoff_summary.txt``
holds every line with its notes).

.. code-block:: text

   SIGNOFF_CORES=8 bash flow/signoff.sh build/shp 11_eco --release
   signoff 1.6d: shp (block, asap7); logs in build/signoff/shp
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  slack        36 of 36 items passed, 113 s
   PASS  clocks       16 of 16 items passed, 338 s
   PASS  power        4 of 4 items passed, 384 s
   PASS  drc          3 of 3 items passed, 628 s
   PASS  mutants      2 of 2 items passed, 640 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       4 of 4 items passed, 47 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_user_bits_per_cycle=120 bench_lanes=8 bench_latency_min_cycles=520 bench_latency_max_cycles=520 synth_cells=49400 die_area_um2=27445 core_area_um2=26725 cell_area_um2=6895.8 wire_length_um=3.7035e+05 power_mw=63.537 period_ns=1 setup_slack_ns=0.026242 hold_slack_ns=0.008751 timed_endpoints=23192 exceptions=14 excepted_endpoints=1718 max_delays_ns=1 user_bits_per_lane_cycle=15 latency_spread_cycles=0
   SIGNOFF PASS shp: 31 passed; not applicable: frozen, antenna, levels

The lock check applied, since the clone lay beside the locked files, and the
``rebuilt`` check compared six committed views, the spare list among them,
with those that the run built. The planted faults, the SRAM read after an
idle cycle among them, each failed the bench as configured.

The stages took the following wall-clock times (``/usr/bin/time``, 8
threads).

==========================  ==========  ===========
Stage                       Time        Peak memory
==========================  ==========  ===========
synthesis                   50 s        0.7 GB
scan swap, floorplan, grid  62 s        1.1 GB
global placement            684 s       1.1 GB
detailed placement          167 s       1.8 GB
spares                      14 s        0.8 GB
clock tree                  263 s       1.6 GB
global route                314 s       2.2 GB
detailed route              1,365 s     19.5 GB
final extraction            144 s       3.1 GB
ECO round (full route)      1,707 s     22.2 GB
ECO slew swap               51 s        1.7 GB
==========================  ==========  ===========

The GDS, the views and the sign-off command followed, the command taking
about 12 minutes of the run.

2. Comparison with run r9
=========================

Run r9 built the candidate's layout stage by stage, and run r9b signed its
database off at e316643 and recorded the figures in ``runs/signoff.csv``.
Run r9's ECO round made its SLVT swap for slew in a session run by hand,
which 7161c83 made the flow's own step (``flow/eco_slew.tcl``). The
checkpoints of runs r11 and r9 compare as follows (``r11/compare_r9.txt``).

.. code-block:: text

   equal      1_synth.v
   equal      2_scan.odb
   equal      3_floorplan.odb
   equal      4_pdn.odb
   equal      5_gpl.odb
   equal      6_place.odb
   equal      6_spares.odb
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

Every database, from synthesis to the ECO round's, is equal byte for byte,
the full route of the ECO round included. The SPEF files differ in their
``*DATE`` line only. The two ``11_eco.gds`` files have the same length and
differ in 720 bytes, every one of them inside the date fields of the
library's and the 120 structures' header records (a script that walks the
GDS records, run on both files). The scan chains, the abstract, the four
timing models and the spare list are equal, so the release run rebuilt from
a clean checkout the layout that run r9b signed off, and the committed views
are those of that layout. The own scripts' reports of run r11 are equal
byte for byte to those of run r9b.

3. Figures
==========

The figures of run r11 are given in the following table, beside those that
run r9b recorded.

=====================================  ==============  ==============
Figure                                 Run r9b         Run r11
=====================================  ==============  ==============
setup slack, SS, ``func``              +26.2 ps        +26.2 ps
hold slack, FF                         +8.8 ps         +8.8 ps
synthesized cells                      49,400          49,400
cell area, spares included             6,895.8 um2     6,895.8 um2
power, bench workload, TT              63.54 mW        63.54 mW
wire length                            370,350 um      370,350 um
=====================================  ==============  ==============

The ``record`` check compared every figure of ``runs/signoff.csv`` and
passed (21 of 21).

4. Own scripts
==============

Every project script passed on the database of run r11 (``flow/signoff.sh``):

.. code-block:: text

   pass  utilization_start
   pass  utilization_final
   pass  slvt_share
   pass  fanout
   pass  clock_tree
   pass  stage_table
   pass  spares
   pass  scan_flush
   pass  reset_x
   pass  view_check
   pass  lef_compare
   signoff: 0 failed

The spare report gives 65 clusters with every type within 20.0 um of every
one of the 5,225 registers: worst 18.82 um (``INVx2``) over all types and
18.68 um for the spare flop, as in run r9. The comparison of the abstract with release 1.0.1 found the
outline (140.4 by 195.48 um) and the 623 pins equal (``r11/lef_compare.txt``).

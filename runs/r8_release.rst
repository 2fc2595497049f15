================================
Run r8: release run of 1.1
================================

1. Run
======

Release 1.1 is commit f6a0e55. Run r8 was one uninterrupted
``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of that commit,
placed beside the locked files, with an empty ``build/`` and ``HOME``. It took
99 minutes, and its log ends with ``signoff: 0 failed`` from
``flow/signoff.sh`` and holds no error of ``make``. The sign-off command gave
the following verdict (``r8/signoff_summary.txt``).

.. code-block:: text

   SIGNOFF_CORES=8 bash flow/signoff.sh build/shp 11_eco --release
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  slack        36 of 36 items passed, 99 s
   PASS  power        4 of 4 items passed, 336 s
   PASS  clocks       16 of 16 items passed, 337 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_user_bits_per_cycle=120 bench_lanes=8 bench_latency_min_cycles=520 bench_latency_max_cycles=520 synth_cells=49400 die_area_um2=27445 core_area_um2=26725 cell_area_um2=6786.3 wire_length_um=3.6907e+05 power_mw=63.267 period_ns=1 setup_slack_ns=0.028812 hold_slack_ns=0.004902 timed_endpoints=23192 exceptions=14 excepted_endpoints=1718 max_delays_ns=1 user_bits_per_lane_cycle=15 latency_spread_cycles=0
   SIGNOFF PASS shp: 31 passed; not applicable: frozen, antenna, levels

2. Comparison with run r7
=========================

Run r7 recorded the figures of release 1.1 on the build of run r6, whose
stages ran in a clean checkout of 444aca0 and, for the ECO round, of
821f380. Neither commit differs from f6a0e55 in any script that a stage
reads. The checkpoints of both runs compare as follows.

.. code-block:: text

   equal      1_synth.v
   equal      2_scan.odb
   equal      3_floorplan.odb
   equal      4_pdn.odb
   equal      5_gpl.odb
   equal      6_place.odb
   equal      7_cts.odb
   differs    8_grt.odb
   differs    9_route.odb
   differs    10_final.odb
   equal      10_final.def
   equal      10_final.v
   differs    10_final.spef (0 diff lines outside *DATE)
   differs    11_eco.odb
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

Every checkpoint up to ``7_cts`` and the synthesized netlist are equal byte
for byte. From ``8_grt`` on, the ``.odb`` files differ in their bytes, while
the DEF and the netlist of ``10_final`` and ``11_eco`` are equal, the SPEF of
both differ in their ``*DATE`` line only, and KLayout's ``LayoutDiff`` finds
the two ``11_eco.gds`` files equal (they differ in 708 bytes of header dates
and order). The cause of the difference inside the ``.odb`` files was not
looked into. The scan chain file and all five views are equal, so the
``rebuilt`` check of run r8 compared the committed views with views built
from nothing and found them equal.

3. Figures
==========

The figures of run r8 are given in the following table, beside those that
run r7 recorded.

=====================================  ==============  ==============
Figure                                 Run r7          Run r8
=====================================  ==============  ==============
setup slack, SS, ``func``              +28.8 ps        +28.8 ps
hold slack, FF                         +4.9 ps         +4.9 ps
hold slack, SS                         +6.0 ps         +6.0 ps
synthesized cells                      49,400          49,400
placed standard cells                  53,259          53,259
cell area                              6,786.3 um2     6,786.3 um2
power, bench workload, TT              63.27 mW        63.27 mW
static IR drop                         0.86 %          0.86 %
port-register skew, SS                 16.5 ps         16.5 ps
=====================================  ==============  ==============

The ``record`` check compared every figure of ``runs/signoff.csv`` and
passed, each equal to what run r7 recorded within the last digit.

4. Own scripts
==============

Every project script passed on the database of run r8: utilization at the
start and the end, SLVT share, distribution fanout, clock tree, stage table,
scan flush of all eight chains, four-state reset simulation, the view check
at every port and the comparison of the abstract with release 1.0.1.

.. code-block:: text

   pass  utilization_start
   pass  utilization_final
   pass  slvt_share
   pass  fanout
   pass  clock_tree
   pass  stage_table
   pass  scan_flush
   pass  reset_x
   pass  view_check
   pass  lef_compare
   signoff: 0 failed

5. Continuous integration
=========================

``.ci/run`` passed 7 of 7 steps in a clean clone of f6a0e55 with an empty
``HOME``, in 12.5 minutes while run r8 shared the machine.

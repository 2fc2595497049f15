==========================================
Run r4: release 1.0 from a clean checkout
==========================================

1. Run
======

Run r4 is the release run of ``shp_top`` 1.0. It was made in a fresh clone of
commit e35c275, with an empty ``build/``, an empty ``HOME`` and the flow's
pinned 8 threads, in three steps:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release --record" RUN=r4      # e35c275, 88 min
   signoff run signoff/shp.toml -D build=build/shp -D stage=11_eco --record
   make signoff SIGNOFF_FLAGS=--release RUN=r4                  # 709a4dd

The first command rebuilt every stage from synthesis to the GDS of the ECO
round and built the hand-off views from ``11_eco``. No stage was started by
hand. Its sign-off step then stopped at once, because the sign-off command
refuses to write the record in a release run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The view check then failed for want of the sign-off timing, and make ended
with exit status 2. The second command wrote ``runs/signoff.csv`` from the same database in a run
of its own (SIGNOFF PASS, 30 checks passed, ``runs/r4/record_run_summary.txt``). That file was committed as 709a4dd, which
changes no input of any stage, and the clone was moved to it. The third
command found every stage and view up to date by the content of its inputs,
so it rebuilt nothing, and ran the sign-off command with the release bars,
every project script and the view check. It ended with exit status 0.

The release procedure is therefore a recording run first and the release run
second, as ``README.md`` gives it.

2. Sign-off
===========

The sign-off command's verdict with the release bars
(``runs/r4/signoff_summary.txt``) was:

.. code-block:: text

   SIGNOFF_CORES=8 bash flow/signoff.sh build/shp 11_eco --release
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  slack        36 of 36 items passed, 114 s
   PASS  clocks       16 of 16 items passed, 317 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       3 of 3 items passed, 48 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS shp: 31 passed; not applicable: frozen, antenna, levels

The project's scripts on the same database, in the order that
``flow/signoff.sh`` runs them, all passed:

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
   signoff: 0 failed

3. Same figures as the stage-by-stage build
===========================================

Run r3 built the same design commit stage by stage in the working checkout,
with its ECO round run again after ``flow/eco.tcl`` changed. Every checkpoint
of r4 was compared with r3's by ``cmp``. The synthesized netlist,
``7_cts.odb``, ``9_route.odb``, ``10_final.def``, ``11_eco.def`` and
``11_eco.v`` are equal byte for byte, and so is the LEF view. The Liberty
views differ only in the header line that names the run. The flow therefore
repeats exactly at its pinned thread count, and the figures of r3 and r4 are
the same (section 4).

4. Figures
==========

The following table gives the main figures of r4 against r2, the previous
signed-off run.

==========================================  ==============  ==============
Figure                                      r2              r4
==========================================  ==============  ==============
setup slack, SS, ``func``                   +0.2 ps         +32.5 ps
setup slack, SS, ``shift``                  +462 ps         +472.6 ps
hold slack, FF (both modes)                 +5.6 ps         +3.9 ps
hold slack, SS                              +16.1 ps        +12.5 ps
clock-pin slew, TT                          22.8 ps         22.8 ps
port-register skew, SS                      48.3 ps         25.7 ps
synthesized cells                           47,561          53,359
placed cells                                55,614          61,880
cell area                                   7,517 um2       8,294 um2
utilization after routing                   not recorded    63.2 %
wire length                                 429,381 um      439,848 um
power, bench workload, TT                   71.4 mW         73.3 mW
static IR drop                              1.03 %          0.99 %
SLVT share (``scripts/slvt_share.tcl``)     0.39 %          0.38 %
largest distribution fanout                 13 loads        14 loads
DRC, router violations                      0, 0            0, 0
==========================================  ==============  ==============

Excerpts of this run are in ``runs/r4/``: the sign-off summary, the stage
table, the fanout summary, the clock tree, the scan flush and the view check.
The layout picture ``runs/shp_layout.png`` was drawn from ``11_eco.gds`` of
this run by ``flow/layout_image.py``.

5. Unchecked and estimated
==========================

- One uninterrupted ``make signoff SIGNOFF_FLAGS=--release`` from a clean
  checkout of 709a4dd was not run. The build came from e35c275, which
  differs from 709a4dd only in ``runs/signoff.csv``.
- Paths through an SRAM, and the SRAM's share of power and static drop, rest
  on the macro's typical-only Liberty view (10 % derate) and the 4 mW of the
  specification. They are estimates.
- The timing models of the views carry no on-chip variation, and ``shift`` has
  none. The view check compares ``func`` ports at SS and FF only.
- No chip floorplan, grid or router has read the LEF.
- Hold at FF has +3.9 ps, the least margin of the block. A chip's flat
  timing can read hold inside a block a few picoseconds worse than the block
  alone.

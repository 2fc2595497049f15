========================================
Hand-off views of the run r2 database
========================================

1. Purpose
==========

The hand-off views built by ``make views`` from the signed-off database of run
r2 (``11_eco``), and the view check on them against the sign-off timing of the
same database. The database is a copy of ``build/shp_r2``, given to make as
``BUILD_DIR``, with every checkpoint marked old so that no flow stage was
rebuilt. The views came from ``flow/views.tcl`` and ``flow/backend.mk`` as
changed with this record, on design commit 5b3c7f1 with changes in progress in
the checkout, at 4 threads. The commands were:

.. code-block:: text

   signoff run signoff/shp.toml -D build=$copy -D stage=11_eco --only timing --out $copy_timing -j 4
   make views BUILD_DIR=$copy RUN=r2 -o $copy/11_eco.odb -o $copy/11_eco.spef -o $copy/11_eco.gds -o $copy/11_eco.v -o $copy/11_eco.def
   make view-check BUILD_DIR=$copy VIEW_CHECK_TIMING=$copy_timing/timing -o $copy/11_eco.odb -o $copy/11_eco.spef

The timing run gave the figures of run r2 again (``setup_slack_ns=0.000207
hold_slack_ns=0.005636``) and ended in SIGNOFF PARTIAL, as ``--only`` leaves
the other checks out.

2. Abstract
===========

The abstract that ``write_abstract_lef -bloat_occupied_layers`` wrote
obstructed every occupied layer over the whole outline, M9 and the threshold
implants included:

.. code-block:: text

   LAYER M8 ;
    RECT  0 0 140.4 195.48 ;
   LAYER M9 ;
    RECT  0 0 140.4 195.48 ;

That obstruction covers the fourteen ``VDD`` and ``VSS`` pins on M9, and a
chip grid that respects it cannot reach them. ``flow/views.tcl`` now keeps the
obstructions of the routing layers below the supply pin layer only, which are
M1 to M7 for signals and M8 for the block's straps. The view check on the
older views failed with ``FAIL: M9 is obstructed and covers the supply pins``.
The following table compares the two abstracts.

=================  ==============================================  ===============================
Item               Before                                          After
=================  ==============================================  ===============================
outline            140.4 x 195.48 um                               140.4 x 195.48 um
signal pins        621, each on its edge and layer                 the same
supply pins        7 ``VDD`` and 7 ``VSS`` shapes on M9            the same
obstructed layers  M1 to M9, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP  M1 to M8
header             none                                            generator, stage, design commit
=================  ==============================================  ===============================

Five builds of the LEF from the same database in this work were equal byte
for byte (``cmp``), and so were the bodies of both Liberty files, whose first
line differs only by the run that ``RUN`` names. Their headers read ``design
commit 5b3c7f1 with uncommitted changes``, because the checkout held changes
in ``rtl`` and ``flow``. Copies to be committed must be built once those
changes are committed.

3. Constraints
==============

The constraint view was a copy of ``10_final.sdc`` whatever the stage, of
``func`` only. It had been written with both corners loaded and before
extraction, so every port delay counted from
``g_lane[2].u_bmu.cost_table_q[0]``, a register that sign-off does not use.
The views now hold one SDC for each mode and corner, each written from the
signed-off stage after its parasitics and with the mode read as sign-off
reads it.

The first ``shift`` views named other registers for ``core_clk``,
``u_bank_ctl.tbu_first_q_copy[3]`` at SS and ``u_wr_if.write_error_q`` at FF.
In ``shift`` the test enable of every clock gate is held at 1, and the kit's
Liberty then passes no clock through the gate in OpenSTA, so the gated
registers dropped out of the mean arrival. The constraint sessions now read
the kit through ``scripts/timing_session.tcl``, which removes that condition,
as sign-off times those registers. The reference registers of all four views
are then those of the sign-off reports, as the following table shows. Sign-off
uses the same register in both modes.

=============  ======  ====================================================  ==========================
Clock          Corner  Register in the constraint views and in sign-off      Arrival (sign-off report)
=============  ======  ====================================================  ==========================
``core_clk``   SS      ``g_lane[0].u_acs.metric_q[40]``                      316.2 ps
``core_clk``   FF      ``u_cfg.shadow_cost_q[45]``                           185.9 ps
``fab_clk``    SS      ``u_cfg_cdc.config_holding_q[186]``                   156.4 ps
``fab_clk``    FF      ``u_cfg_cdc.config_holding_q[107]``                   92.9 ps
=============  ======  ====================================================  ==========================

4. Timing models against sign-off
=================================

The check read the LEF and each Liberty file once into a fresh OpenROAD
session, as the macro of a generated top whose ports carry the block's pins.
Neither reader gave a warning at SS or at FF. The top took the clocks,
drivers, loads and port delays of the sign-off report, each port delay moved
by the reference register's arrival, which the model carries inside its arcs.
The following table gives the slack of one input and one output of each edge,
in the top and in sign-off, at SS and FF. The sign-off report keeps the worst
path of each endpoint only, so the ports are ones whose worst paths are also
those of their endpoints. Each goes straight to or from one port register,
except ``hready``, for which a flat session on the database found the same
worst paths as the report. ``hwdata[0]`` was tried first and dropped, because
its worst setup path ends at a register whose worst path starts elsewhere.

=======  ===============  ======  ===========  ===========  ========  ===========  ===========  ========
Edge     Port             Check   SS view      SS sign-off  SS diff   FF view      FF sign-off  FF diff
=======  ===============  ======  ===========  ===========  ========  ===========  ===========  ========
West     ``wr_data[0]``   setup   406.4 ps     367.9 ps     +38.5     494.5 ps     468.1 ps     +26.4
West     ``wr_data[0]``   hold    116.9 ps     63.9 ps      +53.0     44.5 ps      19.8 ps      +24.7
West     ``usr_data[0]``  setup   412.5 ps     399.4 ps     +13.1     474.4 ps     472.1 ps     +2.3
West     ``usr_data[0]``  hold    148.5 ps     138.5 ps     +10.0     84.6 ps      74.3 ps      +10.3
East     ``cor_data[0]``  setup   97.1 ps      54.4 ps      +42.7     226.2 ps     197.2 ps     +29.0
East     ``cor_data[0]``  hold    167.8 ps     108.9 ps     +58.9     61.7 ps      33.4 ps      +28.3
East     ``shp_data[0]``  setup   205.6 ps     194.7 ps     +10.8     255.9 ps     255.3 ps     +0.6
East     ``shp_data[0]``  hold    105.7 ps     99.5 ps      +6.2      55.0 ps      46.8 ps      +8.1
North    ``hready``       setup   358.5 ps     307.7 ps     +50.8     765.5 ps     734.4 ps     +31.1
North    ``hready``       hold    60.5 ps      29.1 ps      +31.4     23.0 ps      8.9 ps       +14.1
North    ``hrdata[0]``    setup   1045.8 ps    1031.1 ps    +14.7     1107.2 ps    1103.8 ps    +3.4
North    ``hrdata[0]``    hold    118.7 ps     114.6 ps     +4.1      59.5 ps      54.5 ps      +5.0
South    ``scan_in[0]``   setup   303.4 ps     264.8 ps     +38.7     390.2 ps     363.5 ps     +26.7
South    ``scan_in[0]``   hold    118.7 ps     65.2 ps      +53.4     47.6 ps      22.7 ps      +24.9
South    ``scan_out[0]``  setup   306.7 ps     293.4 ps     +13.3     376.3 ps     374.1 ps     +2.2
South    ``scan_out[0]``  hold    151.8 ps     143.4 ps     +8.4      84.3 ps      75.0 ps      +9.3
=======  ===============  ======  ===========  ===========  ========  ===========  ===========  ========

The models are never more pessimistic than sign-off, and more optimistic by up
to 58.9 ps at SS and 31.1 ps at FF. The cause is on-chip variation, which
``write_timing_model`` leaves out. A flat OpenROAD session on the database
with the ``func`` constraints reproduced sign-off's 367.9 ps and 63.9 ps for
``wr_data[0]``. In it the reference register's clock arrives at 339.1 ps on the
late side and 293.3 ps on the early side, about its mean of 316.2 ps, which
alone accounts for 22.9 ps of either check. The model's setup arc for a
falling input is -121.0 ps. The derated flat path gives -101.8 ps (138.5 ps
of data path and 17.9 ps of setup against 258.2 ps of capture clock behind
the pin), and the same path without derates about -122 ps. Outputs differ
less, because a Liberty delay arc holds one value, which the model takes from
the late path.

The check therefore passes a port whose view lies between 5 ps below the
sign-off slack and the derate spread of sign-off (10 %) of the clock period
above it, which is 100 ps on ``core_clk`` and 250 ps on ``fab_clk``. It fails
on any reader warning, on a missing or unread sign-off figure, on a port with
no path in the top, and on an abstract whose pins leave their edge or layer or
whose obstructions cover the supply pins. Made to fail on purpose, it caught
an unknown ``SITE`` in the LEF (``ODB-0186``), the SS model used in place of
the FF one (ten checks out of bounds at FF), a missing timing folder and the
older abstract.

None of the paths of the eight ports passes through an SRAM. Paths that do rest on the
SRAM's typical-only Liberty view with a 10 % derate, in sign-off as in the flat
timing of the hand-off netlist, and are estimates.

5. Unchecked
============

- ``make signoff`` was not run. Its new order (views, then the sign-off command
  with ``SIGNOFF_FLAGS``, then the project's scripts and the view check) was
  seen with ``make -n`` only.
- The LEF was read and timed in OpenROAD only. No chip floorplan, grid or
  router has used it, and the chip-level spacing at the outline is unchecked.
- Only ``func`` has timing models. ``shift`` was not compared.
- The committed copies of the LEF and Liberty files and their comparison by the
  sign-off command's ``rebuilt`` check do not exist yet.
- The GDS, netlist and SPEF views are copies of the stage's files and were not
  read back.

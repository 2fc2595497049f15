=================================================
Trials t1 to t3: metal-only ECO on the spares
=================================================

1. Change
=========

The trial change is the amendment of ``tests/eco/change.rst``: the read side
counts a run of corrected beats discarded while waiting as one protocol
error in ``ERRORS``, where release 1.2 counts one error for every such beat.
It is the kind of fix that reaches a block after tape-out, since one lost
``cor_first`` made a decoder's 256 stray beats count 256 errors. The RTL
patch (``tests/eco/rtl.patch``) adds one register, ``discard_seen_q``, and
changes the next state of ``read_error_q`` in ``shp_rd_inv``. The directed
test ``tests/eco/run.sh`` passes 34 checks on the patched RTL and fails 7 of
them on the released RTL (``ERRORS reads 5, expected 1`` and six more).
The locked testbench fails ``+test=read`` on the patched RTL, because its
model counts each discarded beat.

Synthesis of the patched RTL gave 49,543 cells against 49,400, with ABC
restructuring the whole netlist. The new logic, in nets of the released
netlist, is the following.

.. code-block:: text

   discard_seen_q.D = run & ~segment_open & ((cor_valid & ~cor_first) | discard_seen_q)
   read_error_q.D   = old_term & (~discard_seen_q | segment_open)

Here ``run`` is the synchronized core reset, high out of reset, and
``old_term`` is the released next state of ``read_error_q``. Cluster
``spare_c53`` lies in the east band, 12 um from the read-error logic, and
holds every cell that the change needs. ``tests/eco/change.tcl`` wires them
as given in the following table.

=================  ===========  ============================================================
Spare              Function     Connections
=================  ===========  ============================================================
``inv1``           cor_first    A from QN of ``cor_first_q``
``inv2``           segment      A from QN of ``segment_open_q``
``oai21``          run term     A1 QN of ``cor_valid_q``, A2 ``inv1``, B QN of the new flop
``nand2``          reset        A from ``_88613_`` (end of the core reset tree), B ``oai21``
``nor2``           next state   A ``nand2``, B ``inv2``
``dff``            new flop     D ``nor2``, clock on its ``core_clk`` leaf, SE and SI tied
``ao22``           error term   A1 and B1 the old term (``_88799_``), A2 flop QN, B2 ``inv2``
=================  ===========  ============================================================

The one broken connection is the input of buffer ``_88800_``, which now takes
the AO22 in place of the old term and keeps driving the long wire to
``read_error_q``.

2. Run
======

``make eco-trial`` (``tests/eco/trial.sh``) ran the directed test,
synthesized the patched RTL, ran ``make meco`` on the database of run r9a
in ``build/eco/layout`` and signed the result off with
``tests/eco/shp_eco.toml``. Run r9a was the 1.2 candidate at the time. The
whole trial took 45 minutes, the metal-only stage 1,385 s of it, most of it
in the detailed router's pass over the block. The stage's report was the
following.

.. code-block:: text

   cells added              0
   spares used              7
   nets routed again        14
   time                     1385 s
   ECO: detailed routing of the touched nets left 0 violations

The sign-off command's ``frozen`` check counts the nets whose wires changed,
the router's neighbours included. Its figures and the slack of the sign-off
runs before and after the change are given in the following table.

===========================  ===================  ===================
Figure                       Run r9a (start)      Trial t1
===========================  ===================  ===================
cells added                  (start)              0
cells removed, resized,      (start)              0, 0, 0
moved
nets rerouted                (start)              87
setup slack, SS, func        +28.5 ps             +29.4 ps
hold slack, SS               +14.6 ps             +15.6 ps
hold slack, FF               +8.6 ps              +8.7 ps
setup slack, SS, shift       +542.6 ps            +542.8 ps
timed endpoints              23,192               23,194
power, bench workload        63.53 mW             63.53 mW
===========================  ===================  ===================

3. Sign-off
===========

The configuration freezes the start database with ``base_layers``, ``pins``
and ``outline``, and takes the netlist synthesized from the patched RTL as
``files.synth``, with the patched RTL in its design file. Its verdict was the
following.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  rtl          6 of 6 items passed, 504 s
   PASS  slack        36 of 36 items passed, 122 s
   PASS  drc          3 of 3 items passed, 557 s
   PASS  lvs          7 of 7 items passed, 245 s
   FAIL  electrical   11 of 13 items passed, 116 s
           fail slew/func/SS: 3 pins over; worst _56055_/A2 0.3229 ns (at most 0.32), _56054_/A 0.3228 ns (at most 0.32)
   SIGNOFF FAIL shp_eco (not signed off): 21 passed; failed: electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

``frozen``, ``equiv``, ``rtl``, every layout check (placement, macros, grid,
routing, DRC, LVS, power, IR drop) and every timing check but ``electrical``
passed in both modes. The ``electrical`` failure is that of the start
database, on a net that the change does not touch (``r9_spares.rst``,
section 2), and release 1.2 fixes it in its ECO round.

The checks left out and the reason for each are given in the following
table.

==================================  =============================================================
Check                               Reason
==================================  =============================================================
lock                                the locked limits and bench describe the released function
bench, coverage, mutants, gatesim   the locked bench fails ``+test=read`` on the changed function
faults                              the planted faults are patches of the released RTL
goals                               the goals take their figures from the bench
design                              left out in t1 by the driver script, which now runs it
rebuilt                             the committed views are those of the release, not of the trial
record, levels                      the recorded figures are the release's, and no level is hardened below
==================================  =============================================================

4. Trials t2 and t3 on run r9
=============================

Trial t2 repeated ``make eco-trial`` on the database of run r9, the layout
of release 1.2. The route of the touched nets among the old wires stopped
on a pin that the change does not touch:

.. code-block:: text

   ECO: 7 spares used, 14 nets to route again
   [ERROR DRT-1231] Pin g_lane\[5\].u_acs.decision_q\[0\]$_SDFF_PP0_/SE does not have access point
   ECO: detailed routing of the touched nets stopped: DRT-1231
   ECO: wires of all 53983 signal nets removed, the block is routed again

The stage then routed every net again, which is still a metal-only change
(``frozen`` passed with 0 cells added, removed, resized or moved), but the
new route put one net over the slew limit, the same net as in run r9a:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 122 s
           fail slew/func/SS: 2 pins over; worst _56055_/A2 0.3303 ns (at most 0.32), _56054_/A 0.3302 ns (at most 0.32)
   SIGNOFF FAIL shp_eco (not signed off): 22 passed; failed: electrical; not applicable: antenna; not run: lock, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

A metal-only change cannot swap a cell's threshold flavour, as the ECO round
does, because the implant is a base layer, so such a slew must be mended
with a spare buffer. The sign-off command's notes on ECOs give the remedy
for DRT-1231: the net of the pin is routed again as well. Trial t3 added
that to the change script (the scan-enable net of
``g_lane[5].u_acs.decision_q[0]`` is taken off and put back on its pin) and
ran ``make meco`` and the sign-off of the trial in folders of their own
(``build/eco3``), on the same database and netlist.

The route of the 15 touched nets among the old wires then converged:

.. code-block:: text

   ECO: 7 spares used, 15 nets to route again
   ECO: detailed routing of the touched nets left 0 violations
   time                     1399 s

The figures of trial t3 against those of run r9 are given in the following
table.

===========================  ===================  ===================
Figure                       Run r9 (start)       Trial t3
===========================  ===================  ===================
cells added                  (start)              0
cells removed, resized,      (start)              0, 0, 0
moved
nets rerouted                (start)              88
setup slack, SS, func        +26.2 ps             +26.2 ps
hold slack, SS               +14.7 ps             +14.6 ps
hold slack, FF               +8.8 ps              +8.9 ps
setup slack, SS, shift       +534.4 ps            +534.4 ps
timed endpoints              23,192               23,194
power, bench workload        63.54 mW             63.54 mW
===========================  ===================  ===================

Every check that was run passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 101 s
   PASS  electrical   13 of 13 items passed, 112 s
   PASS  slack        36 of 36 items passed, 116 s
   PASS  frozen       3 of 3 items passed, 170 s
   PASS  lvs          7 of 7 items passed, 253 s
   PASS  rtl          6 of 6 items passed, 561 s
   PASS  drc          3 of 3 items passed, 594 s
   SIGNOFF PARTIAL shp_eco (not signed off): 23 passed; not applicable: antenna; not run: lock, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The metal-only stage took 1,399 s and the sign-off of the trial 10 minutes.
The checks left out are those of section 3, for the same reasons, and the
design check ran. The committed change script is that of t3, and
``make eco-trial`` runs it in ``build/eco``. It was not run again there
after the scan-enable lines were added, and t3 ran its two steps by hand
with ``-D layout=build/eco3/layout``. Trial t4 ran ``make eco-trial`` as
committed after the release run (section 5).

5. Trial t4 on the release database
====================================

After the release run r11 (``r11_release.rst``), trial t4 ran
``make eco-trial`` as committed in the clean clone of that run, with an
empty ``HOME``, on the run's own ``build/shp/11_eco``, which is equal byte
for byte to the database of run r9. It ran the directed test, synthesized
the patched RTL, ran the metal-only stage with the committed change script
and signed the result off, all in one command of 40 minutes. The route of
the touched nets converged without the fallback:

.. code-block:: text

   ECO: 7 spares used, 15 nets to route again
   ECO: detailed routing of the touched nets left 0 violations
   openroad -no_init -no_splash -exit flow/metal_eco.tcl: 1219.86 s, 21866548 KB

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 157 s
   PASS  rtl          6 of 6 items passed, 498 s
   PASS  drc          3 of 3 items passed, 528 s
   figures: synth_cells=49543 die_area_um2=27445 core_area_um2=26725 cell_area_um2=6895.8 wire_length_um=3.7042e+05 power_mw=63.537 period_ns=1 setup_slack_ns=0.026205 hold_slack_ns=0.008906 timed_endpoints=23194 ...
   SIGNOFF PARTIAL shp_eco (not signed off): 23 passed; not applicable: antenna; not run: lock, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The sign-off report gives ``cells_added`` 0 and ``nets_rerouted`` 88, setup
+26.2 ps at SS and hold +14.6 ps at SS and +8.9 ps at FF in both modes. The
``12_meco`` database, DEF and netlist of t4 are equal byte for byte to those
of t3, the SPEF differs in its ``*DATE`` line only, and the abstract and the
four timing models differ only in their first line, which names the design
commit (41fe1de for t3, 7161c83 for t4). So ``make eco-trial`` as committed
repeats trial t3. The stage took 1,220 s here against 1,399 s in t3, which
shared the machine with run r10 (``r10_release.rst``).

6. Trial t5: pin access rerouted by the stage
==============================================

For release 1.3 the metal-only stage was changed so that a DRT-1231 on a pin
of an untouched net no longer falls back to a full route. The net of the pin
named in the router's log loses its wires, its pin is taken off and put back
inside an incremental global route, and the touched-net route runs again, up
to four times (``reroute_pin_net`` in ``flow/eco_route.tcl``). Trial t5 ran
``make build/t5/12_meco.odb`` on the release 1.2 database of run r9 with the
change script of t2, which is that of t3 without its last two lines (the
scan-enable net taken off and put back). The constraints were read at
``CORE_PERIOD_PS=1000``, since the database is the 1.0 GHz layout. The log
shows the stage find and clear the pin by itself:

.. code-block:: text

   ECO: 7 spares used, 14 nets to route again
   ECO: detailed routing of the touched nets stopped: DRT-1231
   ECO: net6023 routed again for its pin g_lane\[5\].u_acs.decision_q\[0\]$_SDFF_PP0_/SE (DRT-1231)
   ECO: detailed routing of the touched nets left 0 violations

The stage's own report gave 0 cells added, 7 spares used and 14 touched nets
plus the one net for pin access, in 2,130 s (the touched-net route of t3 took
1,399 s, and t5 routed twice). Its corner report at SS gave setup WNS
18.7 ps before and 19.1 ps after, and hold WNS 21.1 ps and 21.3 ps, with
the fast corner's hold at 10.5 ps and 10.4 ps. Trial t5 was not signed off,
because its change script is the t2 one that the directed ECO test and the
sign-off of t3 already cover, and the database is no longer the one being
released. The change script of release 1.3 holds only the change.

7. Trial t6 on the 1.3 candidate
================================

Trial t6 ran ``make eco-trial`` with ``ECO_START=build/r14/11_eco``, the
database that run r14 built and signed off for release 1.3, and the change
script written for the 1.3 netlist (``tests/eco/change.tcl``). The directed
test of the amendment passed (``ECO PASS 34 checks``) and the patched RTL
was synthesized. ``make meco`` then took cluster ``spare_c56``, 15.2 um from
the read-error register, used 7 spares and touched 14 nets. The touched-net
route stopped on DRT-1231 at an untouched pin, which the stage rerouted by
itself as in t5:

.. code-block:: text

   ECO change: cluster spare_c56, 15.2 um from the read-error register
   ECO: 7 spares used, 14 nets to route again
   ECO: detailed routing of the touched nets stopped: DRT-1231
   ECO: net5991 routed again for its pin u_cfg_cdc.config_holding_q\[47\]$_DFFE_PP_/SE (DRT-1231)
   ECO: detailed routing of the touched nets left 65 violations
   ECO: wires of all 47820 signal nets removed, the block is routed again
   Error: metal_eco.tcl, 154 detailed routing left 65 violations

The touched-net route fell from 9,354 violations to 65 by its fourth
iteration and stayed at 65 to its twentieth, and the full-route fallback
went from 9,356 to 65 and stayed there. The stage stopped after 3,650 s
and wrote no database, so trial t6 was not signed off. The 65 markers are
38 metal spacings, 20 shorts and 7 end-of-line rules, 50 of them on M1 and
M2 and 9 on M6. They lie at the root buffers of the gated search and trace
clocks, the read clock and ``core_clk_regs`` against the supply rails, and
on a few signal nets, among them the spare cluster's tie net and the core
run net that the change connects. The ECO round of r14 had routed the same
block, before its fill went in, to 0 violations. The metal-only stage routes
with the fill and every cell in place, and that is the difference found
between the two routes, but it was not tried whether it is the cause. The
trial metal-only ECO on the 1.3 database is therefore open.

8. Findings
===========

- A route of only the touched nets works on a released database. It can
  stop on DRT-1231 at an untouched pin. Since release 1.3 the stage reroutes
  that pin's net itself (trial t5). Before, it fell back to a full route,
  which kept the base layers but moved a slew over the limit in t2.
- Slew and hold after a full route must be mended with spares, since a
  threshold swap changes the implant. No spare buffer was needed in t3.
- The spare mix served the change from one cluster. No change of the mix
  followed from the trials.
- On the 1.3 candidate the route of the metal-only stage, touched nets and
  fallback alike, stopped at 65 violations that its fill-in-place route
  could not clear (trial t6). The next step is a route of the same change
  with the fill taken out and put back, in the order of the ECO round.

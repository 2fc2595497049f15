====================
shp_top run records
====================

1. Runs
=======

Each run that decided something has a record in this folder. The following
table gives the main figures of every run, at SS in ``func`` for setup and at
FF for hold, with the last stage that the run reached.

=====  ==========  ============  ==========  =========  ========  =========  ==========  ==========================
Run    Stage       WNS (ps)      TNS (ps)    Hold (ps)  Overflow  DRC        Cell area   Record
=====  ==========  ============  ==========  =========  ========  =========  ==========  ==========================
r0     6_place     +29.1         0           -2.4 [1]   not run   not run    7,060 um2   ``r0_trial_placement.rst``
r1     10_final    -6.2          -7.8        -13.9      0         0          7,563 um2   ``r1_first_route.rst``
r2     11_eco      +0.2          0           +5.6       0         0          7,517 um2   ``r2_signed_off.rst``
r3a    8_grt       +5.2 [2]      0           +9.9 [2]   0         not run    7,504 um2   ``r3_closure.rst``
r3b    10_final    +38.7 [2]     0           +4.1 [2]   0         0 [3]      8,292 um2   ``r3_closure.rst``
r3c    10_final    +12.9 [2]     0           -0.5 [2]   0         0 [3]      7,715 um2   ``r3_closure.rst``
r3     11_eco      +32.5         0           +3.9       0         0          8,294 um2   ``r3_closure.rst``
r4     11_eco      +32.5         0           +3.9       0         0          8,294 um2   ``r4_release.rst``
r5a    11_eco      +32.5         0           +3.9       0         0          8,294 um2   ``r5_release.rst``
r5     11_eco      +32.5         0           +3.9       0         0          8,294 um2   ``r5_release.rst``
r6a    6_place     +17.5 [1]     0           not run    not run   not run    not run     ``r6_recovery.rst``
r6b    7_cts       -3.4 [2]      -3.4        -3.3 [2]   not run   not run    7,614 um2   ``r6_recovery.rst``
r6c    8_grt       -26.3 [2]     -217.7      -52.8 [2]  0         not run    6,696 um2   ``r6_recovery.rst``
r6d    7_cts       -18.9 [2]     -128.6      -16.4 [2]  not run   not run    6,815 um2   ``r6_recovery.rst``
r6e    8_grt       -12.1 [2]     -64.9       +6.6 [2]   0         not run    6,825 um2   ``r6_recovery.rst``
r6f    7_cts       +32.7 [2]     0           -1.1 [2]   not run   not run    6,754 um2   ``r6_recovery.rst``
r6g    8_grt       +13.5 [2]     0           +5.9 [2]   0         not run    6,785 um2   ``r6_recovery.rst``
r6h    8_grt       +13.2 [2]     0           +9.9 [2]   0         not run    6,784 um2   ``r6_recovery.rst``
r6i    10_final    +17.1 [2]     0           -3.1 [2]   0         0 [3]      6,785 um2   ``r6_recovery.rst``
r6     11_eco      +28.8         0           +3.2       0         0          6,786 um2   ``r6_recovery.rst``
r7     11_eco      +28.8         0           +4.9       0         0          6,786 um2   ``r6_recovery.rst``
r8     11_eco      +28.8         0           +4.9       0         0          6,786 um2   ``r8_release.rst``
r9a    11_eco      +28.5         0           +8.6       0         0          6,895 um2   ``r9_spares.rst``
r9     11_eco      +26.2         0           +8.8       0         0          6,896 um2   ``r9_spares.rst``
t1     12_meco     +29.4         0           +8.7       0         0          6,895 um2   ``r9_eco_trial.rst``
t2     12_meco     +27.6         0           +7.3       0         0          6,896 um2   ``r9_eco_trial.rst``
t3     12_meco     +26.2         0           +8.9       0         0          6,896 um2   ``r9_eco_trial.rst``
t4     12_meco     +26.2         0           +8.9       0         0          6,896 um2   ``r9_eco_trial.rst``
r9b    11_eco      +26.2         0           +8.8       0         0          6,896 um2   ``r9_spares.rst``
r10    10_final    not run       not run     not run    0         0          not run     ``r10_release.rst``
r10b   11_eco      not run       not run     not run    0         0          not run     ``r10_release.rst``
r11    11_eco      +26.2         0           +8.8       0         0          6,896 um2   ``r11_release.rst``
t5     12_meco     +19.1 [2]     0           +10.4 [2]  0         0          6,896 um2   ``r9_eco_trial.rst``
r12    11_eco      -15.2         -154.9      -4.9       0         0          6,180 um2   ``r12_speed_grade.rst``
r13    11_eco      -33.1 [2]     -1,024.3    -8.8 [2]   0         0          not run     ``r12_speed_grade.rst``
r13b   11_eco      not run       not run     not run    not run   not run    not run     ``r12_speed_grade.rst``
r12b   11_eco      -67.2 [2]     -2,352.2    -27.4 [2]  0         0 [3]      not run     ``r12_speed_grade.rst``
r14    11_eco      +32.7         0           +8.7       0         0          6,183 um2   ``r12_speed_grade.rst``
t6     12_meco     not run       not run     not run    0         65 [3]     not run     ``r9_eco_trial.rst``
r15    11_eco      +32.7         0           +8.7       0         0          6,183 um2   ``r15_release.rst``
r16a   7_cts       -134.2 [2]    -261.0      -81.0 [2]  not run   not run    not run     ``r16_reset_repair.rst``
r16    11_eco      +7.3          0           +9.1       0         0          6,200 um2   ``r16_reset_repair.rst``
r17    11_eco      +7.3          0           +9.1       0         0          6,200 um2   ``r17_release.rst``
r18a   8_grt       -62.9 [2]     -965.1      -31.5 [2]  0         not run    6,187 um2   ``r18_refusal.rst``
r18b   8_grt       -60.9 [2]     -898.1      -31.5 [2]  0         not run    not kept    ``r18_refusal.rst``
r18    11_eco      +12.8         0           +9.0       0         0          6,215 um2   ``r18_refusal.rst``
r19    11_eco      +12.8         0           +9.0       0         0          6,215 um2   ``r18_refusal.rst``
=====  ==========  ============  ==========  =========  ========  =========  ==========  ==========================

[1] With ideal clocks, before the clock tree.
[2] The flow's own report of the stage, not the sign-off command.
[3] Router violations after detailed routing.

Figures of r0 and of the attempts r3a to r3c are the flow's reports. Those
of r1, r2, r3 and r4 are the sign-off command's (``signoff_summary.txt`` in
each run's folder). r3a to r3c are attempts on the branch-cost stage, judged
at global route. r3 is the stage-by-stage build of r3b through the ECO round,
and r4 the release run, built by one ``make signoff`` in a clean checkout of the same
design commit. Runs r2 and r4 gave SIGNOFF PASS, and ``runs/signoff.csv``
holds the figures recorded from r4. The sign-off of r3 failed only ``rebuilt``
and ``record``, which r4 settled (``r3_closure.rst``). Cell area is that of the standard cells
without taps, fill and macros (51,164 cells in r0, 56,360 in r1, 55,614 in
r2, 61,880 in r3, 61,880 in r4).

Runs r5a and r5 are release runs of 1.0.1, each one ``make signoff`` in a
clean checkout of commit 09277db. Both rebuilt every checkpoint equal to
r4's byte for byte and gave SIGNOFF PASS. r5a ran where the sign-off command
could not find the locked limits to compare, so r5 repeated it with that
check in, and is the release run.

Attempts r6a to r6i of release 1.1 were judged at placement, the tree stage
and global route, and r6i was routed (``r6_recovery.rst``). Run r6 built the
candidate in a clean checkout and gave SIGNOFF PASS with hold +3.2 ps at FF,
below the +3.9 ps of release 1.0.1. Run r7 repeated its ECO round with more
hold margin, gave SIGNOFF PASS and recorded the figures of release 1.1 in
``runs/signoff.csv``. Run r8 is the release run of 1.1, one ``make signoff``
with the release bars in a clean checkout of f6a0e55. It gave SIGNOFF PASS
and rebuilt the layout, netlist and views of r7 (``r8_release.rst``). Cell area in r6 and r7 is 6,786 um2 for 53,248 and
53,259 placed cells.

Release 1.2 added spare cells. Run r9a built the candidate from the front
end of attempt r6i of 1.1 (equal inputs, equal ``1_synth.v`` to
``5_gpl.odb``) and failed sign-off on one slew after its ECO round had to
route the whole block again. Run r9 repeated the ECO round with the
electrical repair 10 % below the limits and an SLVT swap for slew after the
route, and gave SIGNOFF PASS (``r9_spares.rst``). Trials t1 to t3 carried
the metal-only ECO of ``tests/eco`` through on the databases of r9a and r9
(``r9_eco_trial.rst``). t1 and t2 failed ``electrical`` only, t3 passed. Run r10, the release run of 3a0d26b, was killed for memory in its ECO
round, and r10b, continued in the same clone, showed that the ECO round
wrote its database after extraction and lost the router's patches
(``r10_release.rst``). Run r9b signed off the database of r9 at the flow
that fixes this and recorded its figures. Run r11 is the release run of 1.2,
one ``make signoff`` with the release bars in a clean checkout of 21e3625.
It rebuilt every database of r9 byte for byte, gave SIGNOFF PASS and passed
every project script (``r11_release.rst``). Trial t4 then ran
``make eco-trial`` as committed on the database of r11 and repeated t3 byte
for byte (``r9_eco_trial.rst``).
Cell area of 1.2 includes 109.9 um2 of spares.

Runs r12 to r12b are the first candidates of the 1.1 GHz grade, timed at
909 ps (``r12_speed_grade.rst``). r12 was signed off at level ``shp_1100``
without the function, lock, record and view checks, and its figures above
are the sign-off command's. r13 and r12b are the flow's reports, and r13b
was stopped in its ECO round. None meets
the window of the east inputs. Trial t5 ran the metal-only stage on the
database of r9 at 1,000 ps and showed it clearing DRT-1231 by itself.
Run r14 repeated r12 from the tree stage with a clock branch of its own for
the east leaves and a threshold swap for hold after the ECO round's route,
and was signed off at both levels with ``--record``: SIGNOFF PASS at
``shp_1100`` (figures above, 909 ps) and at ``shp`` (+123.7 ps at
1,000 ps), every project script passing (``r12_speed_grade.rst``,
section 9, and ``r14/``). Trial t6 ran ``make eco-trial`` on the database of r14, and its
metal-only route stopped at 65 violations, so it was not signed off
(``r9_eco_trial.rst``, section 7). Run r15 is the release run of 1.3, one
``make signoff`` with the release bars in a clean checkout of ed97727. It
gave SIGNOFF PASS at both levels, passed every project script and rebuilt
every database of r14 from the tree stage on byte for byte, and its views
(``r15_release.rst``).

Run r16a was the first candidate of 1.3.1, stopped after its tree stage,
where the raw core reset pin into the AHB slave was 134.2 ps short of the
crossing bound. Run r16 built the layout of 1.3.1 with the core reset copied
into the fabric by a synchronizer of its own, a new east branch at the tree
stage, a setup swap after the ECO round's route and a tighter spare cover,
and was signed off at both levels with ``--record``: SIGNOFF PASS at
``shp_1100`` (figures above, 909 ps) and at ``shp`` (+98.3 ps at 1,000 ps),
every project script passing (``r16_reset_repair.rst`` and ``r16/``). Run
r17 is the release run of 1.3.1, one ``make signoff`` with the release bars
in a clean checkout of 3f3e219. It gave SIGNOFF PASS at both levels, passed
every project script, and rebuilt the DEF, netlist, parasitics, GDS records
and views of r16, whose stages had been repeated by hand
(``r17_release.rst`` and ``r17/``).

Runs r18a and r18b were the first two global routes of release 1.3.2 in a
clean clone, each with a delay cell of the hold repair in front of the core
reset tree, and run r18 is the layout of 1.3.2, built from global route on
after the fix of that stage and signed off at both levels with ``--record``
(``r18_refusal.rst`` and ``r18/``). Run r19 is the release run of 1.3.2,
one ``make signoff`` with the release bars in that clone at c13f11e. It
found every stage up to date, gave SIGNOFF PASS at both levels and passed
every project script (``r18_refusal.rst``, section 6, and ``r19/``).

The timing models of release 1.0.1 were derived on the r4 database in the
working build, which no flow stage rebuilt, and checked against it at every
port. That work, with the cause of the 1.0 models' optimism, is recorded in
``r5_timing_models.rst``. ``views_check.rst`` records the first view check,
on the r2 database.

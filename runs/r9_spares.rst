==============================================
Runs r9a and r9: spare cells and hold margin
==============================================

1. Spares
=========

Release 1.2 adds spare cells to the layout of release 1.1. The stage
``flow/spares.tcl`` runs after detailed placement (``6_spares.odb``) and
takes its content from ``flow/spare_cells.tcl``. It samples the free
standard-cell area on a 2 um grid and covers it greedily with cluster
centres, so that every sample point lies within 18 um (Manhattan) of a
centre and every register within 17 um. The 3 um left to the 20 um reach
covers the cluster's own extent and legalization. Each centre gets the 15
cells of the cluster, packed in three rows, and only the spares are
legalized, with every other cell locked. The stage took 14 s.

Runs r9a and r9 placed 65 clusters, 975 cells of 109.9 um², which is 1.62 % of
the other standard-cell area of the signed-off database. The flop of 61
clusters is clocked by ``core_clk`` and that of 4 clusters among the
fabric registers by ``fab_clk``. The greedy cover was tried beforehand on the
placed database of attempt r6i of release 1.1, whose front end equals that
of r9a. With the sample points alone it gave 65 clusters
but left a register 19.1 um from a spare, and with the registers added as
targets at 17 um it gave 65 clusters and a worst distance of 18.8 um.

``scripts/spare_report.tcl`` gives the worst distance from a register to a
spare of each type (run r9, ``r9/spares.txt``):

.. code-block:: text

   type     master             um  register
   inv1     INVx1           18.74  u_bank_ctl.search_word_q\[31\]$_DFF_P_
   inv2     INVx2           18.82  u_bank_ctl.search_word_q\[31\]$_DFF_P_
   dff      SDFHx1          18.68  u_sh_out.shp_data_q\[48\]$_SDFF_PP0_
   tiehi    TIEHIx1         17.50  u_bank_ctl.table_load_q_copy\[0\]$_DFF_P_
   PASS: 65 clusters, every type within 20.0 um of every register

The report was seen to fail on a copy of the placed database with cluster
c30 removed and one input of ``spare_c31_nand2`` taken off its tie. It named
the dont_touch spare with an open input and 14 types over 20 um, up to
21.65 um for the flop.

Two stages had to learn about the spares. The tree stage's removal of
buffers left without loads stopped on ``spare_c00_buf2`` (ODB-0362, since
the spare gates are dont_touch) and now passes over dont_touch cells. A flop
with its clock pin tied was tried in an OpenSTA session on the 1.1 database
first: ``check_setup`` reported it as an unclocked register, which the
sign-off check ``constrained`` does not allow, so the spare flops hang on
the clock tree.

2. ECO round
============

For a hold margin of at least 6 ps at sign-off, the ECO round repairs hold
with 12 ps in place of 8 ps. In run r9a this inserted 127 hold buffers,
where the 8 ps of run r7 had inserted 14. The round then routes the touched
nets among the old wires. Here the router stopped in its first iteration
on a pin of a net that it had not been given:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[0\].u_acs.metric_q\[49\]$_SDFF_PN0_/SE does not have access point

With that net's wires removed as well, the router ran 64 iterations and kept
222 violations in every one (136 metal spacing, 43 shorts, 36 end-of-line
keep-outs), most of them tree nets against the rails on M1 and M2, a median
of 6.8 um from the nearest new buffer. Removing the wires of the 136 nets
that the violations name and routing them again, in two more rounds, left
the same 222. The ECO round now removes every signal wire after its repair
and routes the whole block again from new global guides, as the route stage
does. The whole round then took 26 minutes and ended with no violation.

The sign-off run of r9a then failed one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 123 s
           fail slew/func/SS: 3 pins over; worst _56055_/A2 0.3229 ns (at most 0.32), _56054_/A 0.3228 ns (at most 0.32)

The new routes lengthened one net that the repair ahead of them had left
just under Liberty's limit. The repair of the ECO round now keeps 10 % below
the slew and capacitance limits, which buffered 2 nets with 4 buffers in
run r9. Every other check of r9a and every project script passed, with
setup +28.5 ps and hold +8.6 ps.

3. Run r9
=========

Run r9 took the build of r9a to its final stage and ran the ECO round again
in a copy, with the repair 10 % below the limits. That buffered 2 nets with
4 buffers, inserted 130 hold buffers and routed the block again with no
violation. One SRAM address net, driven by ``_55722_`` (AO21x1), still read
323.6 ps of slew at SS against 320 ps after the route. The ECO round now
ends by giving such a driver the SLVT twin of its cell, which has the same
layout and pins, so no wire changes. In run r9 this was applied to the
database of the round in a session of its own. The flow first did it inside
the round, after extraction, which dropped the router's patches in release
run r10b (``r10_release.rst``), and since 7161c83 ``flow/eco_slew.tcl`` does
it in a session of its own, as run r9 did.

Run r9 then built the views and gave SIGNOFF PASS with 29 checks, every
project script passing (``r9/signoff_summary.txt``). Run r9b repeated the
sign-off on the same database at commit e316643, whose flow makes the swap
in ``flow/eco_slew.tcl`` and whose views differ from those of r9 only in the
design commit of their headers, and recorded its figures in
``runs/signoff.csv`` (``r9b/signoff_summary.txt``). Its main figures are
given in the following table with those of release 1.1.

===================================  ==================  ==================
Figure                               Run r7 (1.1)        Run r9 (1.2)
===================================  ==================  ==================
setup slack, SS, func                +28.8 ps            +26.2 ps
hold slack, FF, both modes           +4.9 ps             +8.8 ps
hold slack, SS, both modes           +6.0 ps             +14.7 ps
placed standard cells, no spares     53,259              53,228
spare cells                          none                975, 109.9 um2
cell area                            6,786.3 um2         6,895.8 um2
power, bench workload, TT            63.27 mW            63.54 mW
port-register skew, SS               16.5 ps             19.5 ps
hold buffers of the ECO round        14                  130
===================================  ==================  ==================

The spares add 0.41 points to the starting utilization (54.77 % without
them, 55.18 % with them) and 0.27 mW to power with the hold buffers and the
new routes. Their flops' clock pins are part of the tree's 5.87 mW.

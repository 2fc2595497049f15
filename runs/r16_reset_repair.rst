================================================
Run r16: reset repairs and the layout of 1.3.1
================================================

1. Defects
==========

Release 1.3 showed three reset defects in simulation at its ports, each
against a sentence of *shp_top Interface*.

- An AHB transfer presented while ``fab_rst_n`` was low completed at once.
  The raw pin cleared the transfer flag and forced the stall to ready, and
  the write needed the register file out of reset, so it was lost.
- The configuration acknowledge was held at 0 during a core reset. The
  fabric's request stayed up through the reset with its holding register
  frozen, and the core loaded that copy at its first edge after the reset. A
  CTRL write of 0 made during a 350 ns core reset was undone, and a group
  was accepted.
- The status acknowledge was held at 0 during a fabric reset, in the same
  way. The first ERRORS read after a 620 ns fabric reset returned a copy
  248.9 ``fab_clk`` cycles old, against 32.

The stage table also left out the bank-channel addresses and enables into
the SRAMs, the traceback recursion and the code bits and lane mask into the
east port.

2. Repairs
==========

- ``shp_ahb_regs`` captures an address phase in and out of reset. The data
  phase stalls while the register file is in reset or ``fab_rst_n`` is low,
  which leads the synchronized reset by two edges, so it ends only at an
  edge at which the file is out of reset, also when the reset comes again
  while it waits. The transfer flag and stall are cleared while ``fab_rst_n``
  is low and the core logic is in reset, as at power-up.
- ``shp_cfg_cdc`` holds the configuration acknowledge at 1 while the core
  logic is in reset, and the status acknowledge while the fabric logic is in
  reset and from the first edge that samples ``fab_rst_n`` low. A request
  raised before or early in the receiver's reset is acknowledged without a
  load, and the first copy after a reset of either domain is taken after it
  (*shp_top Specification*, section 8.2, checks this against the minimum
  lengths).
- ``scripts/stages.txt`` has 17 rows, six of them new.

The first form of the power-up clear took the raw ``core_rst_n`` into the
fabric domain. Its tree stage (run r16a, design commit e267912) timed that
path at -134.2 ps:

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_ahb_regs.hreadyout_q$_SDFF_PP1_ (rising edge-triggered flip-flop clocked by fab_clk)
                         500.0  850.0 ^ input external delay
                                1024.0   data arrival time
                         909.0  909.0   max_delay
                                -134.2   slack

The pin is a ``core_clk`` port with 500 ps of budget from the mean clock,
which leaves 59 ps of the 909 ps crossing bound. The core logic's
synchronized reset now enters the fabric through a synchronizer of its own,
``u_core_reset_fab_sync``, which adds two flops to chain 7 (718). A clear on
the synchronized fabric reset, which lasts two edges past the pin, dropped a
transfer that the master started at the release while the core was still
in reset (``tests/grade``, both resets), so the clear ends with the pin. The
copy of the core reset reaches the fabric at most 13 ns after ``core_rst_n``
falls, and *shp_top Interface*, section 8.1, now asks that ``fab_rst_n``
stay low 16 ns from then at power-up.

3. Tests
========

``tests/outcomes`` is new. It runs each defect at 909 ps and 1,000 ps with
8 and 7 lanes, with a power-up from a stalled write in the AHB slave, in
about 20 s. ``tests/grade`` now checks that the first copy after a reset of
the receiving side answers a request raised after it. The results are given
in the following table.

========================================  ==================  ==================
Check                                     RTL of 1.3          RTL of d834835
========================================  ==================  ==================
``tests/outcomes``, case 1 (AHB)          1144 failed         passed
``tests/outcomes``, case 2a (CTRL)        6 and 7 failed      passed
``tests/outcomes``, case 2b (ERRORS)      1037 and 1039       passed
``tests/grade``, first copy after reset   failed at the       passed, 4 runs
                                          first core reset
four-state reset simulation               passed              passed
locked bench, coverage, mutants           passed              passed
========================================  ==================  ==================

The mutant check keeps three survivors, one of them new and not equivalent
(``runs/mutant_assertions.rst``, section 8).

4. Tree stage
=============

The new netlist (43,148 synthesized cells, 19 more than 1.3) placed
differently, and the east branch of 1.3 left the tree stage with a port
skew of 60.7 ps against the bound of 45.5 ps at 909 ps (placement estimate).
The branch moved only the east leaves that led the mean by less than 10 ps
at FF. The leaves left behind on the same driver came 16 ps earlier once it
lost the others, and a feed level is worth about 45 ps, so the north group
could only lag at FF (+14.4 ps) or lead by 49 ps at SS.

Every attempt below started from the same ``6_spares.odb`` and ran the tree
stage alone; the figures are the stage's own reports (``7_cts_port_skew.txt``,
``7_cts_east_branch.txt``, ``7_cts.txt``), from placement estimates.

=====  =============================================================  =========  ========
Try    East branch                                                    Port skew  Setup
=====  =============================================================  =========  ========
1      as in 1.3                                                      60.7 ps    +16.6 ps
2      every mostly-east group, half-way buffer of five strengths     39.0 ps    +18.7 ps
3      every group, one to three buffers from three feed levels       35.8 ps    +34.4 ps
4      one to four buffers                                            37.7 ps    +21.5 ps
5      4, and east registers over 32 ps ahead moved to a branch leaf  31.1 ps    +21.5 ps
6      4, and east registers over 24 ps ahead moved to a branch leaf  21.1 ps    +21.5 ps
=====  =============================================================  =========  ========

Buffer strength moved a group by 5 ps at most, a buffer of the branch by
about 15 ps and a feed level by about 45 ps. In try 4 the three groups sat
at -14.8, -22.9 and -8.7 ps at SS and -7.7, -14.7 and -3.0 ps at FF, and the
furthest register was an ``shp_data_q`` on a leaf shared with other
registers, 37.7 ps ahead. Try 6 moved six such registers (``shp_valid_q``
and five ``shp_data_q``) to branch leaves within 8 um, and its method is the
tree stage of run r16 (commit cbb12aa). On release 1.3 the routed port skew
came out 12.5 ps above the tree stage's estimate.

After the spare change of section 6 the tree stage ran again on the new
``6_spares.odb``: the three groups took branches of four, three and one
buffers, at -17.0, -18.1 and -17.5 ps at SS and -10.6, -10.1 and -5.7 ps at
FF (``r16/7_cts_east_branch.txt``), and the port skew was 24.9 ps, the
furthest register being ``u_rd_inv.usr_valid_q`` on the west edge
(``r16/7_cts_port_skew.txt``).

5. ECO round
============

Routed (``10_final``), run r16 had +36.3 ps of setup at 909 ps and -40.2 ps of
hold at FF before repair, with a port skew of 24.1 ps. The ECO round's hold
repair, sized ahead of its route on estimated wires, put two
``HB2xp67_ASAP7_75t_R`` cells on each east input whose register led the mean
by only 3 to 4 ps at FF, and left them with +35 to +39 ps of hold at FF and
setup down to -19.6 ps at 909 ps (``scripts/east_window.tcl`` on that
database):

.. code-block:: text

   port              setup SS   hold FF   delay FF  delay SS   offs SS   offs FF  cells
   cor_data[41]         -19.6      38.7      57.8     132.3      -9.8      -3.4      2
   cor_data[53]         -18.5      38.6      57.2     130.5      -9.8      -3.5      2

The post-route step of the ECO round now also swaps each hold delay cell on
a path under the setup goal of 20 ps to the next faster threshold, with the
same layout, where every pin of the cell keeps 9 ps of hold (commit 9c64ae4).
Run in a session of its own on that database, it swapped 149 cells (48 of
them to SLVT) and gave +20.1 ps of setup and +9.0 ps of hold at FF. Run r16
then repeated the ECO round with the committed step.

6. Spares
=========

The views of that database stopped at the spare report: the nearest XOR2
spare lay 20.47 um from the east port register ``shp_data_q[117]``, against
the 20 um reach of release 1.2. The spare stage covered every register within
17 um of a cluster centre, which left 3 um for the cluster's extent and for
legalization. It now covers them within 16 um (commit f1e8f33), which gave
68 clusters in place of 65, and run r16 was made again from its spare stage
on.

7. Run r16
==========

Run r16 is the database built at design commit f1e8f33 from the spare stage
on, in the build of the attempts above, whose front end (synthesis to
detailed placement) was made at d834835 with the same RTL and flow. Its
views were committed at 602fa36, and ``make signoff SIGNOFF_FLAGS=--record``
then gave SIGNOFF PASS at both levels, 30 checks passing at each
(``r16/signoff_summary.txt``), and every project script passed (``signoff: 0
failed``). The figures are given in the following table beside those of
release 1.3.

=====================================  ==============  ==============
Figure                                 Run r14 (1.3)   Run r16
=====================================  ==============  ==============
setup slack, SS, ``func``, 909 ps      +32.7 ps        +7.3 ps
setup slack, SS, ``func``, 1,000 ps    +123.7 ps       +98.3 ps
hold slack, FF and SS                  +8.7, +17.5 ps  +9.1, +15.4 ps
port-register skew, SS                 43.9 ps         28.7 ps
synthesized cells                      43,129          43,349
placed cells with spares               48,043          48,371
cell area, spares included             6,182.9 um2     6,199.7 um2
spares                                 990 in 66       1,020 in 68
power, TT, 909 ps (fabric 2.2725 ns)   66.33 mW        66.25 mW
power, TT, 1,000 ps (fabric 2.5 ns)    60.41 mW        60.34 mW
static drop, ``VDD``, 909 ps           0.98 %          0.93 %
SLVT share                             1.02 %          1.18 %
wire length                            341,831 um      341,960 um
=====================================  ==============  ==============

The ECO round of r16 gave +10.8 ps of setup by its own report after 327
threshold swaps (2 for hold, 325 for setup, 134 of them to SLVT), and
sign-off read +7.3 ps on ``cor_data[53]``. The east inputs keep two delay
cells each, now SLVT, and +37 ps of hold at FF (``r16/east_window.txt``), so
setup misses the +20 ps goal of release 1.3. The stage table gives its least
register-to-register slack, +49.0 ps at 909 ps, on a new row, the data bank
through its select register into the traceback data register
(``r16/stage_table.rst``).

8. Not run or not met
=====================

- The release run of 1.3.1 was not made.
- Setup at 909 ps misses the +20 ps goal (+7.3 ps). Sizing the east inputs'
  hold repair on routed parasitics was not tried.
- No trial metal-only ECO was made on the 1.3.1 layout.
- Run r16's database is not the output of one uninterrupted ``make``: its
  front end was made at d834835, its tree stage before the spare change was
  made six times by hand with ``make cts``, its ECO round twice, and its
  views once at 602fa36's predecessor f1e8f33. Every stage that it holds was
  made by the committed scripts of f1e8f33 from its inputs, but no run has
  yet rebuilt it from a clean checkout.

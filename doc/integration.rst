===========================
shp_top Integration Notes
===========================

1. Block
========

``shp_top`` is the trellis shaping encoder and inverse for four ONFI channels,
hardened flat on ASAP7 as the level ``shp``, and since release 1.3 also as
the level ``shp_1100`` from the same layout. Four instances serve the 16
channels of the controller. Each instance has eight lanes (``LANES`` = 8) and
six ``fakeram_256x128`` macros, runs its core at 1.0 GHz, or at 1.1 GHz in
the grade of section 1.3, and is configured over AHB-Lite on a 400 MHz
fabric clock. The ports and registers are specified in
*shp_top Interface*, and the design in *shp_top Specification*.

Figures marked "run r6" come from the signed-off database of run r6 (stage
``11_eco``) and from its sign-off reports and project scripts. Run r6 built
the layout in a clean checkout and gave SIGNOFF PASS, with every project
script passing. Run r7 repeated only the ECO round on the final database of
run r6, with 8 ps of hold margin in place of 5 ps, and then its views and
sign-off (design commit 821f380). Figures marked "run r7" come from that
database, which is the one of release 1.1. Its ECO round added 14 hold
buffers and resized 44 cells, where that of run r6 had added 3 and resized
3, and it left the clock tree, the pins, the grid and the scan chains as
they were, so the figures of run r6 on those hold for release 1.1. Run r8,
the release run of commit f6a0e55, rebuilt the layout and the views of
run r7 from a clean checkout. Figures of the
timing models and the view check are marked "models 1.1" and come from the
views of run r7. Figures marked "run r9" belong to release 1.2, whose
layout run r9 built and signed off (section 1.2). Run r11, the release run
of commit 21e3625, rebuilt every database of run r9 byte for byte from a
clean checkout, and the views with them. Figures marked "run r14" belong to
release 1.3, whose layout run r14 built and signed off at both grades
(section 1.3), and which the release run r15 of commit ed97727 rebuilt from a
clean checkout. Figures marked "run r16" belong to release 1.3.1, whose
layout run r16 built and signed off at both grades (section 1.4), and which
the release run r17 of commit 3f3e219 rebuilt from a clean checkout. Figures
marked "run r18" belong to release 1.3.2, whose layout run r18 built by two
runs of ``make views`` in a clean clone and signed off at both grades
(section 1.4), and which the release run r19 of commit c13f11e signed off
again in that clone, rebuilding no stage. Figures
marked "run r4" or "models 1.0.1" belong to release 1.0.1, whose layout is
that of run r4.

1.1 Changes in release 1.1
--------------------------

Release 1.1 keeps the die, the outline and every pin of release 1.0.1, and
recovers area and power inside them. The pins are placed from the 1.0.1
database, and every sign-off run compares the new abstract with that of
1.0.1. In run r6 the outline and all 623 pins (621 signal pins, ``VDD`` and
``VSS``) are equal. The comparison leaves out the obstructions, which may
differ between releases. In run r6 the abstract differs from that of 1.0.1
only in its header line. The main figures of the two releases are given in
the following table.

==================================  ========================  ========================
Figure                              Release 1.0.1 (run r4)    Release 1.1 (run r7)
==================================  ========================  ========================
outline, signal and supply pins     623 pins                  equal to 1.0.1
setup slack, SS, ``func``           +32.5 ps                  +28.8 ps
hold slack, FF                      +3.9 ps                   +4.9 ps
standard cells placed               61,880                    53,259
standard cell area                  8,293.6 um²               6,786.3 um²
power, bench workload, TT           73.3 mW                   63.3 mW
==================================  ========================  ========================

In run r7 the worst setup path starts at the port ``cor_data[90]`` and the
worst hold path at the port ``hwrite``, so both margins are in the timing
models (section 8.4).

The changes that an integrator sees are the following.

- Views. The timing models and the abstract are new, derived by the method
  of 1.0.1 (section 8.3) from the run r7 database. They must be used as one
  set with the GDS, netlist and SPEF of release 1.1. Models 1.0.1 do not
  describe the new layout, because the clock tree paths, the pin
  capacitances and the input slew limits have all changed (sections 4
  and 8.2).
- SRAM clocks. Each SRAM wrapper now clocks its macro through a clock gate
  enabled by the macro's chip enable, with ``scan_en`` as the test enable.
  No port, register or timing budget changes. A macro's read data holds
  after a cycle in which it is not enabled, and no reader uses it there.
- Scan. The flow stitches the chains again by clock leaf at the clock tree
  stage, so the flops of each chain and their order, the first and the last
  included, differ from 1.0.1. The eight chains keep their ports, clocks
  and lengths (section 7). Test patterns must be generated from the netlist of 1.1.
- Netlist. Synthesis maps only the branch-cost cone with a 700 ps delay
  target, and the flow adds no gain buffers. Hold is repaired with the
  ``HB1xp67`` and ``HB2xp67`` delay cells. The port-register skew is met at
  the clock tree stage, so the ECO round adds no clock tap.
- Power. The sign-off figure falls by 10.0 mW, given by group in the
  following table (run r5 rebuilt the layout of run r4 byte for byte).

==========================================  ==================  ==================
Group, bench workload at TT                 Run r5              Run r7
==========================================  ==================  ==================
clock network                               6.130 mW            5.650 mW
registers                                   8.174 mW            7.333 mW
combinational                               17.371 mW           14.144 mW
SRAMs, Liberty model                        17.586 mW           12.140 mW
SRAMs, 4 mW each from the specification     24.000 mW           24.000 mW
total                                       73.261 mW           63.267 mW
==========================================  ==================  ==================

The Liberty row of the SRAMs falls by 5.4 mW, which the clock gates save at
the macros' clock pins in cycles without chip enable, and the rest comes from
the smaller netlist. That part of the saving rests on the SRAM model, as do
all SRAM timing and power (section 8.5).

1.2 Changes in release 1.2
--------------------------

Release 1.2 keeps the die, the outline, every pin and the function of
release 1.1, and adds spare cells and a procedure for metal-only changes
(section 9). Its layout is the database of run r9, which the release run
r11 rebuilt byte for byte from a clean checkout of commit 21e3625 and signed
off with the release bars. The main figures are given in the following
table.

==================================  ========================  ========================
Figure                              Release 1.1 (run r7)      Release 1.2 (run r9)
==================================  ========================  ========================
outline, signal and supply pins     equal to 1.0.1            equal to 1.0.1
setup slack, SS, ``func``           +28.8 ps                  +26.2 ps
hold slack, FF and SS               +4.9, +6.0 ps             +8.8, +14.7 ps
standard cells placed, no spares    53,259                    53,228
spare cells                         none                      975 in 65 clusters
spare cell area                     none                      109.9 um², 1.62 %
standard cell area with spares      6,786.3 um²               6,895.8 um²
power, bench workload, TT           63.3 mW                   63.5 mW
==================================  ========================  ========================

The changes that an integrator sees are the following.

- Views. The abstract and the timing models are rebuilt from the run r9
  database by the method of 1.0.1, and must be used as one set with its GDS,
  netlist and SPEF. The abstract's outline and pins equal those of 1.0.1.
  ``views/shp_top_spares.txt`` is new and lists the spares (section 9.1).
- Spares. 975 spare cells sit among the standard cells. Their gates and ties
  have open outputs. Each spare flop is clocked from a leaf of the tree but
  is in no scan chain, so the eight chains keep their ports, clocks and
  lengths (section 7). The tree stage stitches them again by clock leaf, so
  test patterns must be generated from the netlist of 1.2.
- Hold. The ECO round repairs hold with 12 ps of margin in place of 8 ps and
  then routes the whole block again. Hold at FF grows from +4.9 ps to
  +8.8 ps.
- Netlist. The RTL is that of 1.1 with a simulation-only assertion added, and
  the synthesized netlist is equal byte for byte.

1.3 Speed grade at 1.1 GHz
--------------------------

Release 1.3 adds a 1.1 GHz grade of the same part. One layout, the database
of run r14, serves both grades: it is signed off with ``core_clk`` at 909 ps
at level ``shp_1100`` and at 1,000 ps at level ``shp``. Both grades keep the
function, the pins, the outline, the fabric clock of 400 MHz and every port
budget in ns of release 1.0.1, so a chip that integrated 1.0.1 takes either
grade with no floorplan change. The main figures are given in the following
table (run r14, sign-off command at each level).

==================================  ========================  ========================  ========================
Figure                              Release 1.2 (run r9)      1.3 at 1,000 ps           1.3 at 909 ps
==================================  ========================  ========================  ========================
sign-off level                      ``shp``                   ``shp``                   ``shp_1100``
outline, signal and supply pins     equal to 1.0.1            equal to 1.0.1            equal to 1.0.1
latency, write to shaped output     520 cycles, 520 ns        520 cycles, 520 ns        520 cycles, 472.7 ns
setup slack, SS, ``func``           +26.2 ps                  +123.7 ps                 +32.7 ps
hold slack, FF and SS               +8.8, +14.7 ps            +8.7, +17.5 ps            +8.7, +17.5 ps
fabric clock of the power workload  2.5 ns                    2.5 ns                    2.2725 ns
power, bench workload, TT           63.5 mW                   60.4 mW                   66.3 mW
static drop, ``VDD``                0.86 %                    0.89 %                    0.98 %
power assumed for each SRAM         4 mW                      4 mW                      4.4 mW
standard cells placed, no spares    53,228                    47,053                    47,053
standard cell area with spares      6,895.8 um²               6,182.9 um²               6,182.9 um²
==================================  ========================  ========================  ========================

The power at 909 ps is that of the testbench's workload, which ties the
fabric clock to 2.5 core periods and so runs it at 2.2725 ns; a chip that
runs the fabric at 2.5 ns draws a little less in the fabric domain. The
figure at 1,000 ps is lower than release 1.2's because the netlist is
smaller.

Which views and constraints a chip uses:

- Both grades use the same GDS, LEF, netlist, SPEF and the four timing
  models of section 8.2. The models carry no clock period, so the chip's own
  clocks decide the grade.
- A chip that runs ``core_clk`` at 909 ps uses the constraint views
  ``shp_top_func_ss.sdc`` and ``shp_top_func_ff.sdc``; one at 1,000 ps uses
  ``shp_top_func_1000_ss.sdc`` and ``shp_top_func_1000_ff.sdc``. Both write
  the fabric at 2,500 ps. ``shp_top_shift_*.sdc`` serve both.
- The source constraints are the same files for both grades.
  ``constraints/func.sdc`` takes the core period from the environment
  variable ``CORE_PERIOD_PS`` (909 or 1000) and the fabric period from
  ``FAB_PERIOD_PS`` (2,500 ps unless set). Level ``shp_1100`` signs the
  fabric off at 2,272.5 ps, 2.5 core periods, because its testbench and
  power workload run it there, so a chip that runs the fabric at 2.5 ns has
  margin on it.
- At 909 ps the crossings between the two clocks are bounded by 909 ps in
  both modes, and the core reset and the scan ports keep 500 ps. The minimum
  core reset is 17 ``core_clk`` cycles (15.5 ns) at 909 ps, and 16 ns meets
  both grades (*shp_top Specification*, section 8.2).

The changes inside the block that an integrator sees are the following.

- The east port registers sit in a fence 3.24 um wide along the east edge,
  each in the row of its pin, on the ungated clock and on a clock branch of
  their own that leads the mean register by about 35 ps at SS and 20 ps at
  FF. The port budgets still count from the mean arrival (section 5.1).
- The port-register skew is 43.9 ps at SS, within the 45.45 ps of the
  grade; the furthest register is an ``shp_data`` output register.
- The netlist is new: the branch cost is registered in coded form, so the
  scan chains hold other flops than in 1.2 and test patterns must be
  generated from the netlist of 1.3.

1.4 Changes in releases 1.3.1 and 1.3.2
---------------------------------------

Release 1.3.1 repairs the outcomes of the resets at the ports in a new
layout, and release 1.3.2 repairs the AHB slave's answer to a transfer that
meets both resets, again in a new layout. The die, the outline, every pin,
both speed grades, the latency and the function in normal operation are
those of release 1.3. The main figures are given in the following table (runs
r16 and r18, sign-off command at each level).

==================================  ========================  ========================  ========================
Figure                              Release 1.3.1 (run r16)   1.3.2 at 1,000 ps         1.3.2 at 909 ps
==================================  ========================  ========================  ========================
sign-off level                      both                      ``shp``                   ``shp_1100``
setup slack, SS, ``func``           +7.3 ps at 909 ps         +103.9 ps                 +12.8 ps
hold slack, FF and SS               +9.1, +15.4 ps            +9.0, +23.0 ps            +9.0, +23.0 ps
power, bench workload, TT           66.2 mW at 909 ps         60.6 mW                   66.5 mW
static drop, ``VDD``                0.93 % at 909 ps          0.88 %                    0.97 %
port-register skew, SS              28.7 ps                   24.0 ps                   24.0 ps
standard cells placed, no spares    47,351                    47,375                    47,375
standard cell area with spares      6,199.7 um²               6,214.8 um²               6,214.8 um²
scan chain 7                        718 flops                 720 flops                 720 flops
==================================  ========================  ========================  ========================

The changes that an integrator sees are the following.

- Resets (1.3.1). *shp_top Interface*, sections 7.2, 7.3 and 8, state the
  outcomes as they now are. An AHB transfer presented while ``fab_rst_n`` is
  low and the core is out of reset waits until the register file has left
  reset, and the first configuration or status copy after a reset of either
  domain is taken after that reset. At power-up ``fab_rst_n`` must stay low
  until at least 16 ns after ``core_rst_n`` has fallen (section 6).
- AHB under both resets (1.3.2). A transfer whose data phase waits while the
  slave sees both resets is refused with the two-cycle ERROR response and
  has no effect, so ``hresp`` is no longer tied to 0. The master must treat
  that ERROR as a transfer that did not take place. The slave sees both
  resets while ``fab_rst_n`` is low and its copy of ``core_rst_n``, which
  follows the pin within three ``fab_clk`` edges, is asserted (section 6).
- ``core_rst_n`` (1.3.2) is an asynchronous input that feeds a synchronizer
  in each domain. It has no budget against a clock, and its path from the
  pin to each first stage is bounded to 500 ps (section 5.1). ``hresp`` has
  arcs in the ``func`` models.
- Scan. Chain 7 holds two more flops in 1.3.1, the fabric's copy of the
  core reset, and two more again in 1.3.2, 720 in all (section 7). Test
  patterns must be generated from the netlist of the release in use.
- Views. The abstract, the four timing models and the spare list are
  rebuilt from the run r18 database and must be used as one set with its
  GDS, netlist and SPEF. The abstract's outline and pins equal those of
  1.0.1.

2. Outline, pins and keep-out
=============================

2.1 Outline
-----------

The block is a rectangle with its long edges west and east. Its outline is
given in the following table (run r6).

==============================  =====================================
Item                            Value
==============================  =====================================
die (LEF ``SIZE``)              140.40 x 195.48 um
core                            138.24 x 193.32 um
margin between die and rows     1.08 um on each side
signal layers                   M1 to M7
supply layers                   M8 and M9, pins on M9
==============================  =====================================

2.2 Pins
--------

Every signal pin is a 0.024 x 0.084 um shape on the die edge. The following
table gives the pins of each edge, their layer and where they lie along the
edge, in um from the die's south-west corner (run r6, LEF view, equal to
release 1.0.1).

=======  ======  ==============================================================  ==================
Edge     Layer   Pins                                                            Span
=======  ======  ==============================================================  ==================
West     M4      ``wr_valid``, ``wr_ready``, ``wr_data``, ``wr_zone``            y 49.2 to 130.1
West     M4      ``usr_valid``, ``usr_first``, ``usr_data``                      y 153.2 to 187.8
East     M4      ``shp_valid``, ``shp_data``                                     y 23.7 to 123.0
East     M4      ``cor_valid``, ``cor_first``, ``cor_data``                      y 153.9 to 187.9
North    M5      AHB-Lite ports, ``fab_clk`` (x 41.1), ``fab_rst_n`` (x 27.6)    x 1.9 to 66.0
South    M5      ``core_clk`` (x 67.9, in the ACS band)                          x 67.9
South    M5      ``core_rst_n`` (x 35.8), ``scan_en``, ``scan_mode``             x 2.0 to 35.9
South    M5      ``scan_in``, ``scan_out``                                       x 0.8 to 14.5
=======  ======  ==============================================================  ==================

The exact place of each pin is in the LEF view. The north pins stay between
x 0 and 66 um, next to the AHB slave at the north end of the west band.

2.3 Keep-out
------------

The LEF obstructs M1 to M8 over the whole outline, so the chip routes no
signal across the block and reaches each pin from outside on its own layer.
M9 is left open over the block for the chip's supply straps of section 3. The
block's rows start 1.08 um inside the die edge, so the block asks for no
placement halo, and the chip's rows may end at the outline. That spacing has
not been checked against the kit's rules at the chip level.

3. Power
========

The block has one supply pair, ``VDD`` and ``VSS``. The grid of the block ends
in M8 and M9 straps, given in the following table. Offsets are to the strap's
centre line, from the core's south-west corner.

=======  ===========  ======  =======  =======  ======  ==========================================
Layer    Direction    Width   Spacing  Pitch    Offset  Straps (run r6)
=======  ===========  ======  =======  =======  ======  ==========================================
M8       horizontal   1.6 um  1.6 um   21.6 um  2.0 um  9 per net, inside the block, obstructed in the LEF
M9       vertical     1.6 um  1.6 um   21.6 um  2.0 um  7 per net, the block's supply pins
=======  ===========  ======  =======  =======  ======  ==========================================

In die coordinates (run r6, LEF view) the ``VSS`` pins are centred at
x = 3.08 + 21.6 k um and the ``VDD`` pins at x = 6.28 + 21.6 k um (k = 0 to 6).
Each runs from y 1.071 to 194.409 um. The chip's grid must connect to all
fourteen pins. It can do so by M9 straps that continue the block's straps
across the north and south edges, or by straps that lie on the block's pins
over the block. The chip's M8 must stay outside the outline.

The block's static drop was analysed with ideal supplies over the whole length
of its M9 pins, at the typical corner (0.7 V), and with 4 mW for each SRAM. The
following table gives the result (run r7, sign-off ``ir`` and ``power``
checks).

==================================  =====================================
Figure                              Value
==================================  =====================================
drop on ``VDD``                     0.86 % (6.04 mV)
drop on ``VSS``                     0.79 % (5.54 mV)
power, bench workload at TT         63.3 mW, about 90 mA a rail
power assumed for each SRAM         4 mW
SRAMs within that power             36.1 mW, 24.0 mW assumed and 12.1 mW of the Liberty model
==================================  =====================================

The drops of the chip and the block add, and the specification allows 2 % per
rail in all. The chip's grid may therefore drop at most 1.13 % on ``VDD`` and
1.20 % on ``VSS`` up to the block's M9 pins. Both the power and the drop are
estimates, because the SRAM's power is the 4 mW assumed and the energy of
its Liberty model, not a characterized figure (section 8.5).

4. Clocks
=========

The block has two clocks, asynchronous to each other, each with its own
tree. The chip must give them the frequencies of the following table.

=============  ==========  ==========  ===========================================
Clock          ``func``    ``shift``   Pin
=============  ==========  ==========  ===========================================
``core_clk``   1.0 GHz     100 MHz     south edge, in the ACS band
``fab_clk``    400 MHz     100 MHz     north edge, beside the AHB slave
=============  ==========  ==========  ===========================================

Sign-off drove each clock port with a ``BUFx2_ASAP7_75t_L``. The chip's driver
must give a slew at the pin no larger than that buffer does. The insertion
delay of each tree and the slews are given in the following table (run r6).
Arrivals count from the port with that driver, as ``scripts/clock_tree.tcl``
measures them on the database, and span the flops of the clock. The timing
models count from the clock pin instead (section 8.3). Their
``min_clock_tree_path`` and ``max_clock_tree_path`` give the earliest early
and the latest late arrival at a register or SRAM, with the sign-off derates,
less the arrival that the driver gives at the pin.

======================================  ===================  ===================  ===================  ===================
Figure                                  ``core_clk``, SS     ``core_clk``, FF     ``fab_clk``, SS      ``fab_clk``, FF
======================================  ===================  ===================  ===================  ===================
insertion at flops, min to max          276.9 to 328.1 ps    161.2 to 198.0 ps    140.7 to 154.0 ps    80.8 to 92.0 ps
insertion at flops, mean                295.3 ps             174.2 ps             147.6 ps             86.2 ps
Liberty clock tree path, rise [1]       184.1 to 313.9 ps    107.5 to 193.9 ps    107.2 to 140.7 ps    64.0 to 86.8 ps
slew at the pin, ``BUFx2`` driver [2]   85.3 ps (run r4)     40.9 ps (run r4)     61.2 ps (run r4)     29.2 ps (run r4)
pin capacitance (Liberty) [1]           12.82 fF             13.28 fF             8.85 fF              9.08 fF
worst slew on the tree                  96.9 ps              80.3 ps              65.0 ps              38.2 ps
======================================  ===================  ===================  ===================  ===================

[1] Models 1.1, ``func`` and ``shift`` alike.

[2] Run r4 at the pin capacitance of models 1.0.1. No report of run r6 gives
this slew. The ``max_transition`` of models 1.1, which is the slew rounded up
to 0.1 ps, is 78.1, 37.6, 55.4 and 26.5 ps (section 8.2).

The worst slew at a register clock pin is 26.6 ps at the typical corner
(run r6, sign-off ``clocks`` check), against the sign-off limit of 60 ps. The
worst slew on the ``core_clk`` tree is at the clock gate of an SRAM. Each of
the six SRAMs is clocked through its own clock gate, enabled by the macro's
chip enable, so the ``core_clk`` tree has 27 clock gates (run r6).

5. Port budgets and latency
===========================

5.1 Budgets
-----------

A port budget is the delay outside the block. It counts from the mean clock
arrival at the block's registers, so a chip register clocked at that mean
arrival has the budget for its clock-to-output and wire into an input, or for
its wire and setup behind an output. The budgets are given in the following
table. Every input was signed off with a ``BUFx2_ASAP7_75t_L`` driver and
every output with a 4 fF load.

=====  ===============================================================================  ============  ================
Edge   Ports                                                                            Clock         Budget, ``func``
=====  ===============================================================================  ============  ================
West   ``wr_*``, ``usr_*``                                                              ``core_clk``  400 ps
East   ``shp_*``, ``cor_*``                                                             ``core_clk``  650 ps
North  ``h*``, ``fab_rst_n``                                                            ``fab_clk``   1,250 ps
South  ``scan_en``, ``scan_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``                  ``core_clk``  500 ps
South  ``scan_in[7]``, ``scan_out[7]``                                                  ``fab_clk``   1,250 ps
=====  ===============================================================================  ============  ================

``core_rst_n`` feeds a synchronizer in each domain and has no budget against
either clock. Its path from the pin to each first stage is bounded to 500 ps
instead. In ``shift`` every port has 4,000 ps, 40 % of the 10 ns period. The
minimum delay outside is 0 at every port. Each east port is driven or captured by a
flop at the east edge, so the route to the channel sequencers needs no
retiming flop.

The constraints resolve the mean arrival to the register that lies nearest to
it at each corner, and name that register as the reference pin of every port
delay. The registers of run r6 are given in the following table, with the
mean of their early and late clock arrival. They are those of the sign-off
timing and of the constraint views of section 8.

=============  ======  ====================================================  =============
Clock          Corner  Register                                              Arrival
=============  ======  ====================================================  =============
``core_clk``   SS      ``g_lane[4].u_bmu.branch_cost_q_copy2[3]``            295.3 ps
``core_clk``   FF      ``u_cfg.shadow_cost_q[55]``                           174.2 ps
``fab_clk``    SS      ``u_ahb_regs.cost_q[125]``                            147.6 ps
``fab_clk``    FF      ``u_ahb_regs.cost_q[119]``                            86.2 ps
=============  ======  ====================================================  =============

The port registers lie within 16.5 ps of the mean on ``core_clk`` and 6.9 ps
on ``fab_clk`` at SS (run r6, sign-off ``clocks`` check).

5.2 Latency
-----------

Beat j of a write group accepted in cycle T + j leaves on ``shp_data`` with
``shp_valid`` = 1 in cycle T + j + 520, for every beat of a group without a
gap. The specification allows at most 528 cycles, and the channel sequencers
can schedule program data against the 520. A corrected beat taken in cycle C
returns on ``usr_data`` in cycle C + 4. The write latency was 520 cycles for
every beat of every testbench run (run r6, sign-off ``bench`` figures).

6. Resets
=========

Both resets are active low and asynchronous at the pins, and each is
synchronized inside the block in its own domain. The clocks must run during
reset. The minimum lengths are given in the following table.

===============  =============================================================  ==============================================
Reset            Minimum low time                                               Logic of the domain
===============  =============================================================  ==============================================
``core_rst_n``   16 ns: 16 ``core_clk`` cycles at 1,000 ps, 17 at 909 ps        enters reset at the third rising edge after the pin falls, and leaves it at the third after it rises. Each edge can be one later if the pin changes within the synchronizer's setup time
``fab_rst_n``    4 ``fab_clk`` cycles                                           as for ``core_rst_n``, on ``fab_clk``
===============  =============================================================  ==============================================

The resets need no order, and either can be applied alone. At power-up,
``fab_rst_n`` must stay low until at least 16 ns after ``core_rst_n`` has
fallen, so that the AHB slave sees both resets and ends a data phase left by
the power-up state. The outcome of each reset is given
in the following table, in full in *shp_top Interface*, section 8.

=====================  ===========================================================================================
Reset                  Outcome
=====================  ===========================================================================================
``core_rst_n`` alone   groups in flight are dropped, ``wr_ready``, ``shp_valid`` and ``usr_valid`` go to 0 and the counters clear. The configuration is reloaded from the fabric registers with no AHB write, and the next beat accepted is beat 0 of a group
``fab_rst_n`` alone    the registers return to their reset values and ``CTRL.ENABLE`` is 0. The core finishes the group being filled, then holds ``wr_ready`` at 0 until ``ENABLE`` is written again. A transfer presented while the reset is low waits until the register file has left reset
both                   both outcomes apply, as *shp_top Interface*, section 8.2, gives in full. An AHB transfer whose data phase waits while the slave sees both resets is refused with the two-cycle ERROR response and has no effect. The slave sees both while ``fab_rst_n`` is low and its own copy of ``core_rst_n``, which follows the pin within three ``fab_clk`` edges, is asserted. A transfer that waits at other times lands, so none ends with OKAY without taking effect
=====================  ===========================================================================================

7. Scan
=======

The block has full scan with eight chains. The flow stitches them after
placement, and stitches each chain again by clock leaf at the clock tree
stage, keeping its first and last flop. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The chains are given in the following table (run r18,
``scan_chains.txt`` of the database and the scan shift simulation). Their
ports and clocks are those of release 1.0.1. Their lengths follow the
netlist: the core chains hold 616 or 617 flops since release 1.3, whose
coded branch cost has fewer flops, and chain 7 holds 720 since release
1.3.2. Release 1.3.1 added two flops there for the fabric's copy of the core
reset, and 1.3.2 two for the AHB slave's sample of ``fab_rst_n`` and the
second cycle of its ERROR response. Release 1.0.1 had 644 and 645 flops on
the core chains and 716 on chain 7.

=============  ============  =====  ===========================================
Chain          Clock         Flops  Output
=============  ============  =====  ===========================================
0, 3           ``core_clk``  616    equal to the input 616 cycles earlier
1, 2, 4 to 6   ``core_clk``  617    inverse of the input 617 cycles earlier
7              ``fab_clk``   720    equal to the input 720 cycles earlier
=============  ============  =====  ===========================================

Every scan flop has an inverting output, so a chain with an odd number of
flops inverts. In ``shift`` both ``scan_en`` and ``scan_mode`` are 1, both
clocks run at 100 MHz, and both resets are held at 1. ``scan_mode`` makes each
reset synchronizer pass its raw reset pin, so the resets are controlled from
the pins in test. In ``func`` both ``scan_en`` and ``scan_mode`` must be 0.

The chip times scan with the models of ``shift`` (section 8.2). They give each
``scan_in`` setup and hold arcs and each ``scan_out`` clock-to-output arcs
against the clock of its chain, and ``scan_en`` setup and hold arcs against
both clocks, since it reaches every scan flop and clock gate of both domains.
Sign-off itself holds ``scan_en`` at 1 in ``shift``, so the timing of
``scan_en`` in the models comes from the same layout and constraints with
that case value taken off, not from the sign-off command.

8. Hand-off views
=================

8.1 Views
---------

``make views`` builds the views into ``build/shp/views`` from the signed-off
stage (``SIGNOFF_STAGE``, ``11_eco``), every one from that database, and
``make signoff`` builds them before it signs off. The views are given in the
following table.

=================================  ====================================================================  ===========================================
View                               Contents                                                              Generator
=================================  ====================================================================  ===========================================
``shp_top.gds``                    layout of the signed-off stage                                        ``flow/gds.py`` (KLayout)
``shp_top.lef``                    outline, signal pins, supply pins on M9, M1 to M8 obstructed          ``flow/views.tcl``, ``write_abstract_lef``
``shp_top_ss.lib``                 timing model of ``func`` at SS                                        ``flow/views.tcl``, ``flow/timing_model.tcl``
``shp_top_ff.lib``                 timing model of ``func`` at FF                                        ``flow/views.tcl``, ``flow/timing_model.tcl``
``shp_top_shift_ss.lib``           timing model of ``shift`` at SS                                       ``flow/views.tcl``, ``flow/timing_model.tcl``
``shp_top_shift_ff.lib``           timing model of ``shift`` at FF                                       ``flow/views.tcl``, ``flow/timing_model.tcl``
``shp_top.v``                      routed netlist without taps and fill                                  ``flow/eco.tcl``, ``write_verilog``
``shp_top_ss.spef`` and ``_ff``    parasitics of the routed layout, one extraction for both corners      ``flow/eco.tcl``, ``extract_parasitics``
``shp_top_func_ss.sdc`` and so on  constraints of ``func`` and ``shift`` at SS and FF, as signed off     ``flow/views.tcl``, ``write_sdc``
``constraints/``                   source constraints of both modes                                      copies of ``constraints/``
``stage_table.rst``                worst SS register-to-register delay of each encode and search stage   ``scripts/stage_table.tcl``
``fanout.txt``                     loads of the distribution registers and their clones                  ``scripts/fanout.tcl``
=================================  ====================================================================  ===========================================

ASAP7 has one set of extraction rules, so both SPEF files hold the same
extraction. In the constraint views every port delay is resolved to the
reference register of its corner (section 5.1).

The LEF and the four Liberty files are also committed under ``views/``. Each
starts with a line that names its generator, the stage and the last commit of
``rtl``, ``flow`` and ``constraints``. Every sign-off run builds them again and
compares them with the committed copies (the ``rebuilt`` check).

8.2 Timing models
-----------------

The chip times the block with one model for each mode and corner, as given in
the following table. Each model is read for its own corner only, with
``read_liberty -corner`` or in a session of that corner.

================  ==========================  ==========================  =====================================================================
Mode              SS model                    FF model                    Pins held
================  ==========================  ==========================  =====================================================================
``func``          ``shp_top_ss.lib``          ``shp_top_ff.lib``          ``scan_en`` = 0, ``scan_mode`` = 0
``shift``         ``shp_top_shift_ss.lib``    ``shp_top_shift_ff.lib``    ``scan_mode`` = 1, ``core_rst_n`` = 1, ``fab_rst_n`` = 1
================  ==========================  ==========================  =====================================================================

A held pin has no arc in its mode's model. ``hburst``, ``hprot``,
``hmastlock`` and ``htrans[0]`` are unread, so none of them has an arc in any
model.

The models carry the on-chip variation of sign-off in their arcs. The chip
must therefore set no derate on the block's instance
(``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on it), or the
clock-to-output arcs are derated a second time. Setup and hold arcs are
constraints, which a ``-cell_delay`` derate does not touch.

Every arc counts from the block's pin, and the chip's timer adds the arrival
of its own clock and data there. The setup and hold arcs are scalars, found at
the slew that the sign-off driver gives at each pin. A sharper slew speeds up
the first gate behind the pin by a few picoseconds, which these arcs do not
follow, so a pin driven much harder than by a ``BUFx2_ASAP7_75t_L`` needs a
few picoseconds of hold margin in the chip. The limits of the models are
given in the following table.

==============================  ====================================================================================
Limit                           Value
==============================  ====================================================================================
``max_transition``, inputs      slew of a ``BUFx2_ASAP7_75t_L`` at the pin's capacitance, rounded up to 0.1 ps
``max_capacitance``, outputs    4 fF, the sign-off load, on every output with an arc
==============================  ====================================================================================

A boundary outside these limits was not signed off, and the chip's timer
flags it. The input limits are given in the following table (models 1.1,
``func`` and ``shift`` alike). Every limit follows the pin's capacitance in
the new netlist, so none may be taken from models 1.0.1.

=============================================  ===============  ===============
Pins                                           SS               FF
=============================================  ===============  ===============
``core_clk``                                   78.1 ps          37.6 ps
``fab_clk``                                    55.4 ps          26.5 ps
``wr_data``, ``wr_valid``, ``wr_zone``         9.0 to 11.8 ps   4.7 to 6.0 ps
``cor_data``, ``cor_valid``, ``cor_first``     9.2 to 15.9 ps   4.8 to 7.9 ps
AHB inputs with arcs                           9.3 to 12.4 ps   4.9 to 6.3 ps
``core_rst_n``, ``fab_rst_n``                  9.6, 13.5 ps     5.0, 6.9 ps
``scan_in``, ``scan_en``                       9.9 to 19.4 ps   5.2 to 10.6 ps
``scan_mode``, held in both modes              213.2 ps         100.2 ps
=============================================  ===============  ===============

``scan_mode`` drives the reset bypass and the test enables, and only its held
value matters.

8.3 Derivation of the models
----------------------------

``flow/views.tcl`` writes each model in an OpenROAD session of its own mode
and corner, from the signed-off database and its SPEF, with the mode's
constraints as sign-off reads them: 5 % derates early and late on cell and net
delays, a ``BUFx2_ASAP7_75t_L`` at every input and clock pin and 4 fF at every
output. The port budgets are left out. ``write_timing_model`` gives the pins,
their capacitance and the load tables, but it drops every derate while it
runs, and its arcs then read the nominal delay. ``flow/timing_model.tcl``
therefore gives each arc the derated figure of the worst path through it. For
that figure every port is launched or captured at the ideal edge of its clock,
so that the budgets, their reference register and its clock arrival play no
part.

The arcs count from the pins. In a top that drives the model as sign-off
drives the block, each pin sees an arrival of its own: the clock pin the
arrival through the driver into its capacitance, and each input the arrival
through its driver. These arrivals are measured in an ``sta`` session with the
model as the tool wrote it (``scripts/model_top.tcl``), with the sign-off
derates on the top's drivers and none on the block. Each arc is then the
following, for a rise and a fall of its pin.

======================================  =============================================================================================================
Arc                                     Value
======================================  =============================================================================================================
``setup_rising``, input                 worst late data arrival at a register, less the early clock latency there, plus the register's setup time, less the late arrival at the input pin in the top, plus the early arrival at the clock pin in the top
``hold_rising``, input                  worst late clock latency at a register, less the early data arrival there, plus the register's hold time, less the late arrival at the clock pin in the top, plus the early arrival at the input pin in the top
``rising_edge``, output                 worst late arrival at the output with the 4 fF load, less the late arrival at the clock pin in the top
``combinational_rise`` and ``_fall``    worst early arrival at the output with the 4 fF load, less the early arrival at the clock pin in the top
``min_clock_tree_path``                 earliest early clock arrival at a register or memory, less the early arrival at the clock pin in the top
``max_clock_tree_path``                 latest late clock arrival at a register or memory, less the late arrival at the clock pin in the top
======================================  =============================================================================================================

The latencies and arrivals inside the block carry the derates, and count from
the clock's ideal edge with the sign-off drivers in front, as sign-off counts
them. A load table keeps the slope of the tool's table about the top's load,
derated by 1.05 for the late arc and by 0.95 for the early one.

A Liberty timing group holds one delay table, which the timer uses for late
and early paths alike, and OpenSTA keeps a single table for two
``rising_edge`` groups between the same pins. The early clock-to-output delay
is therefore written as two combinational arcs from the clock pin, positive
unate for a rising output and negative unate for a falling one. In the chip's
hold analysis such a path starts at the clock source and passes the block as
data. In setup analysis the ``rising_edge`` arc is the later one and binds.
With ideal clocks, before the chip has a tree, OpenSTA takes the clock tree
path off the clock-to-output arcs.

Sign-off holds ``scan_en`` at 1 in ``shift``, so its timing is never seen
there. The models of ``shift`` release it (``constraints/scan_enable.tcl``),
and each domain captures it against its own clock with the shift budget of
4,000 ps. ``scan_en`` therefore has setup and hold arcs against both clocks,
and reaches every scan flop and clock gate. The scan inputs and outputs have
arcs against the clock of their chain.

8.4 View check
--------------

``make view-check`` (``scripts/view_check.tcl``), the last step of
``make signoff``, holds the LEF and every model to the signed-off layout. It
checks that each signal pin of the LEF lies on its edge and layer, that M1 to
M8 are obstructed over the outline and the supply pins on M9 are free, and
that the tool reads the LEF without a warning. It then times every model in
an empty top in ``sta`` and the signed-off database flat in OpenROAD, with its
SPEF and the same constraints, in ``func`` and ``shift`` at SS and FF. The top
takes the clocks, uncertainty, exceptions between clocks, drivers, loads and
derates of the flat session, no derate on the block, and each port delay
counted from its clock's ideal edge: the budget plus the reference register's
late arrival for a maximum delay and its early arrival for a minimum one, as
the timer counts a reference pin. For every signal port the worst setup and
hold slack of the two are compared. A port passes when the model is never
better than the flat layout by more than 1 ps. The check also fails on any
reader warning, on a model or flat session that is missing, on a port that is
timed on one side only, and on a ``max_transition`` or ``max_capacitance``
violation in the top with the sign-off drivers and loads.

The result on the models 1.1 against the run r7 database is given in the
following table, beside that of the models of release 1.0 against the run r4
database (*Timing models of release 1.0.1*). Pessimism is the flat slack less
the model's slack, so a negative figure means that the model reads better
than sign-off.

======  ======  ===========  ======================  =====================================
Mode    Corner  Port checks  Pessimism, 1.1          Pessimism, 1.0
======  ======  ===========  ======================  =====================================
func    SS      1,214        0.0 ps at every check   -2.7 to -38.6 ps, at every check
func    FF      1,214        0.0 ps at every check   -4.0 to -25.8 ps, at every check
shift   SS      1,212        0.0 ps at every check   no model
shift   FF      1,212        0.0 ps at every check   no model
======  ======  ===========  ======================  =====================================

Every port check of the models 1.1 equals the flat layout within 0.01 ps
(run r7, ``ports.tsv`` of the view check), as every check of the models 1.0.1 did on the run r4 database, so
no edge has a pessimism above 20 ps to explain. The models reproduce
sign-off at its own boundary, because every arc was derived from it. Any
pessimism that a chip sees comes from its own drivers, loads and derates.
The check of the 1.0 models shows what was missing in them.

8.5 Estimates
-------------

The following rest on estimates:

- Paths through an SRAM use its typical-only Liberty view with a 10 % derate.
  This holds for the flat timing with the netlist, SPEF and constraints, and
  for the stage table rows that start or end at a bank. No worst port path of
  any model starts or ends at an SRAM (models 1.1, view check of run r7), so
  no arc of the models rests on the SRAM's view.
- Power and static drop take the specification's 4 mW for each SRAM, added
  to the energy that the SRAM's Liberty model charges, most of it at
  the clock pin. Since release 1.1 the clock gate of each SRAM stops that
  pin in every cycle without chip enable, and the model's SRAM figure falls
  from 17.6 mW (run r5) to 12.1 mW (run r7). A real SRAM may draw no clock
  energy while it is disabled even without the gate, so this part of the
  saving, 5.4 mW of the 10.0 mW, rests on the model.
- The models equal sign-off at its drivers, loads and derates. A chip with
  larger derates, a much sharper slew at an input, or a slew or load beyond
  the limits of section 8.2, needs its own margin.

9. Spare cells and metal-only ECOs
==================================

9.1 Spares
----------

The block holds 68 clusters of the 15 spare cells that *shp_top
Specification*, section 12, defines, 1,020 cells in all (run r16). The clusters are
spread over the whole standard-cell area, the bands between the macro
columns, the gap between each column's two macros and the edges with the
port registers included. ``views/shp_top_spares.txt`` lists every spare with
its master, its lower-left corner in um, its cluster and whether it is free
or used. It is written from the signed-off database by
``scripts/spare_report.tcl``, and the sign-off command's ``rebuilt`` check
compares it with the one that each run builds.

Every spare is named ``spare_cNN_TYPE``, where NN is the cluster, numbered
from south to north and then from west to east, and TYPE is the spare's name
in the specification's table. Each input is tied to the cluster's own
``spare_cNN_lo`` or ``spare_cNN_hi`` net, driven by its ``tielo`` or
``tiehi``, and each output is open. The flop ``spare_cNN_dff`` has its SE and
SI inputs on ``spare_cNN_lo`` and belongs to no scan chain. Its clock pin is on
a leaf of the clock tree. In 64 clusters that is ``core_clk``, outside every
clock gate, and in 4 clusters among the fabric registers it is ``fab_clk``
(run r16).

9.2 Metal-only change
---------------------

A functional fix after the masks are made is carried out on the released
routed database, as follows.

1. The fix is written as an RTL patch and synthesized, and the new logic is
   expressed in nets that exist in the released netlist (register outputs,
   ports and the ends of distribution trees). No tool computes this patch.
2. The gates and flops of the patch are taken from the nearest clusters. The
   change is a Tcl script of ``eco_connect INSTANCE PIN NET`` and
   ``eco_disconnect INSTANCE PIN`` commands. A new net is created by naming it.
   Connecting a spare input takes it off its tie net. An input that the
   patch leaves unused stays tied.
3. ``make meco BUILD_DIR=FOLDER ECO_START=RELEASED ECO_CHANGE=SCRIPT`` copies
   the released ``.odb`` and ``.spef`` into the folder, applies the script,
   removes the wires of every net whose pins changed, routes them again with
   the incremental global router and the detailed router, extracts, and
   writes ``12_meco.odb``, ``.def``, ``.v``, ``.spef``, ``.gds`` and the views.
   No cell is added, removed or moved, so fill and every base layer stay as
   they were.
4. Setup and hold are repaired with spares too, in the change script, with
   a spare buffer as a hold delay or a repeater. The stage stops on a
   negative slack.
5. The changed layout is signed off by a configuration of its own whose
   ``[frozen]`` start is the released database with ``base_layers``, ``pins``
   and ``outline`` kept, and whose synthesized netlist is that of the patched
   RTL, so that ``equiv`` and ``rtl`` compare against the new function.

A spare flop on the wrong clock for the fix has its clock pin moved to a leaf
of the other clock in the same script. A register of the fix that needs a
clock gate is built as a free-running flop with a multiplexer feedback from a
spare AO22x1.

9.3 Trial
---------

The procedure was tried on the layout of release 1.2 with the change of
``tests/eco/change.rst``, which counts a run of discarded read beats as one
protocol error. One cluster, ``spare_c53`` in the east band, gave the new
flop and six gates, and one connection was broken. The layout kept every cell
and its place (0 cells added, removed, resized or moved), the sign-off
command counted 88 nets with changed wires, setup stayed at +26.2 ps and hold
at FF went from +8.8 ps to +8.9 ps (trial t3). ``frozen``, ``equiv``, ``rtl``
and every layout and timing check passed. ``make eco-trial`` repeated it
byte for byte on the database of the release run r11 (trial t4), with
the stage taking 20 minutes and the whole trial 40. The change and the trial
scripts were then written again for the netlist of release 1.3, and their
route on that layout stopped at 65 violations (trial t6). They stay in
``tests/eco`` for the layouts that they were written for and run at commit
90b8bb1 (``make eco-trial`` there), and no later layout was tried. The route of the touched nets can
stop on a pin that the change does not touch (DRT-1231). The change script
then takes that pin off its net and puts it back, so that the net is routed
again, as the trial's script does for one scan-enable pin. A full route of
the block keeps the base layers but can move slews and hold, which a
metal-only change must mend with spares, since a threshold swap is a change
of the implant.

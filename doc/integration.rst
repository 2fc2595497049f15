===========================
shp_top Integration Notes
===========================

1. Block
========

``shp_top`` is the trellis shaping encoder and inverse for four ONFI channels,
hardened flat on ASAP7 as the level ``shp``. Four instances serve the 16
channels of the controller. Each instance has eight lanes (``LANES`` = 8) and
six ``fakeram_256x128`` macros, runs its core at 1.0 GHz and is configured over
AHB-Lite on a 400 MHz fabric clock. The ports and registers are specified in
*shp_top Interface*, and the design in *shp_top Specification*.

Figures marked "run r4" come from the signed-off database of run r4 (stage
``11_eco``), the release run of version 1.0, and from its sign-off reports
and project scripts.

2. Outline, pins and keep-out
=============================

2.1 Outline
-----------

The block is a rectangle with its long edges west and east. Its outline is
given in the following table (run r4).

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
edge, in um from the die's south-west corner (run r4, LEF view).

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
Layer    Direction    Width   Spacing  Pitch    Offset  Straps (run r4)
=======  ===========  ======  =======  =======  ======  ==========================================
M8       horizontal   1.6 um  1.6 um   21.6 um  2.0 um  9 per net, inside the block, obstructed in the LEF
M9       vertical     1.6 um  1.6 um   21.6 um  2.0 um  7 per net, the block's supply pins
=======  ===========  ======  =======  =======  ======  ==========================================

In die coordinates (run r4, LEF view) the ``VSS`` pins are centred at
x = 3.08 + 21.6 k um and the ``VDD`` pins at x = 6.28 + 21.6 k um (k = 0 to 6).
Each runs from y 1.071 to 194.409 um. The chip's grid must connect to all
fourteen pins. It can do so by M9 straps that continue the block's straps
across the north and south edges, or by straps that lie on the block's pins
over the block. The chip's M8 must stay outside the outline.

The block's static drop was analysed with ideal supplies over the whole length
of its M9 pins, at the typical corner (0.7 V), and with 4 mW for each SRAM. The
following table gives the result (run r4, sign-off ``ir`` and ``power``
checks).

==================================  =====================================
Figure                              Value
==================================  =====================================
drop on ``VDD``                     0.99 % (6.93 mV)
drop on ``VSS``                     0.95 % (6.62 mV)
power, bench workload at TT         73.3 mW, about 105 mA a rail
power assumed for each SRAM         4 mW
==================================  =====================================

The drops of the chip and the block add, and the specification allows 2 % per
rail in all. The chip's grid may therefore drop at most 1.00 % on ``VDD`` and
1.05 % on ``VSS`` up to the block's M9 pins. Both the power and the drop are
estimates, because the SRAM's power is the 4 mW assumed, not a characterized
figure.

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
delay of each tree and the slews are given in the following table (run r4).
Arrivals count from the port with that driver, as ``scripts/clock_tree.tcl``
measures them on the database, and span the flops of the clock. The Liberty
views carry the tree's delay without the driver, as ``min_clock_tree_path`` and
``max_clock_tree_path`` on the clock pin.

======================================  ===================  ===================  ===================  ===================
Figure                                  ``core_clk``, SS     ``core_clk``, FF     ``fab_clk``, SS      ``fab_clk``, FF
======================================  ===================  ===================  ===================  ===================
insertion at flops, min to max          280.8 to 363.4 ps    163.0 to 222.6 ps    149.1 to 172.7 ps    85.2 to 105.4 ps
insertion at flops, mean                313.5 ps             184.4 ps             156.1 ps             91.5 ps
Liberty clock tree path, rise           227.6 to 318.0 ps    142.9 to 207.1 ps    109.5 to 140.4 ps    70.3 to 94.4 ps
slew at the pin, ``BUFx2`` driver       85.3 ps              40.9 ps              61.2 ps              29.2 ps
pin capacitance (Liberty)               14.08 fF             14.54 fF             9.88 fF              10.11 fF
worst slew on the tree                  126.5 ps             113.8 ps             73.8 ps              57.5 ps
======================================  ===================  ===================  ===================  ===================

The worst slew at a register clock pin is 22.8 ps at the typical corner
(run r4, sign-off ``clocks`` check), against the sign-off limit of 60 ps. The six
SRAMs are on the ``core_clk`` tree and ungated.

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
South  ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``  ``core_clk``  500 ps
South  ``scan_in[7]``, ``scan_out[7]``                                                  ``fab_clk``   1,250 ps
=====  ===============================================================================  ============  ================

In ``shift`` every port has 4,000 ps, 40 % of the 10 ns period. The minimum
delay outside is 0 at every port. Each east port is driven or captured by a
flop at the east edge, so the route to the channel sequencers needs no
retiming flop.

The constraints resolve the mean arrival to the register that lies nearest to
it at each corner, and name that register as the reference pin of every port
delay. The registers of run r4 are given in the following table. They are
those of the sign-off timing and of the constraint views of section 8.

=============  ======  ====================================================  =============
Clock          Corner  Register                                              Arrival
=============  ======  ====================================================  =============
``core_clk``   SS      ``u_bank_ctl.tbu_first_q_copy[1]``                    313.5 ps
``core_clk``   FF      ``u_cfg.shadow_cost_q[250]``                          184.4 ps
``fab_clk``    SS      ``u_cfg_cdc.config_holding_q[53]``                    156.1 ps
``fab_clk``    FF      ``u_cfg_cdc.config_holding_q[34]``                    91.6 ps
=============  ======  ====================================================  =============

The port registers lie within 25.7 ps of the mean on ``core_clk`` and 9.8 ps
on ``fab_clk`` at SS (run r4, sign-off ``clocks`` check).

5.2 Latency
-----------

Beat j of a write group accepted in cycle T + j leaves on ``shp_data`` with
``shp_valid`` = 1 in cycle T + j + 520, for every beat of a group without a
gap. The specification allows at most 528 cycles, and the channel sequencers
can schedule program data against the 520. A corrected beat taken in cycle C
returns on ``usr_data`` in cycle C + 4. The write latency was 520 cycles for
every beat of every testbench run (run r4, sign-off ``bench`` figures).

6. Resets
=========

Both resets are active low and asynchronous at the pins, and each is
synchronized inside the block in its own domain. The clocks must run during
reset. The minimum lengths are given in the following table.

===============  ==========================  ==============================================
Reset            Minimum low time            Logic of the domain
===============  ==========================  ==============================================
``core_rst_n``   16 ``core_clk`` cycles      enters reset at the third rising edge after the pin falls, and leaves it at the third after it rises. Each edge can be one later if the pin changes within the synchronizer's setup time
``fab_rst_n``    4 ``fab_clk`` cycles        as for ``core_rst_n``, on ``fab_clk``
===============  ==========================  ==============================================

The resets need no order, and either can be applied alone. The outcome of each
is given in the following table, in full in *shp_top Interface*, section 8.

=====================  ===========================================================================================
Reset                  Outcome
=====================  ===========================================================================================
``core_rst_n`` alone   groups in flight are dropped, ``wr_ready``, ``shp_valid`` and ``usr_valid`` go to 0 and the counters clear. The configuration is reloaded from the fabric registers with no AHB write, and the next beat accepted is beat 0 of a group
``fab_rst_n`` alone    the registers return to their reset values and ``CTRL.ENABLE`` is 0. The core finishes the group being filled, then holds ``wr_ready`` at 0 until ``ENABLE`` is written again. The AHB master must keep the bus idle while the reset is low
both                   both outcomes apply, and ``wr_ready`` stays 0 until ``ENABLE`` is written
=====================  ===========================================================================================

7. Scan
=======

The block has full scan with eight chains, stitched by the flow after
placement. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains are
given in the following table (run r4, ``scan_chains.txt`` of the database and
the scan shift simulation).

=======  ============  =====  ===========================================
Chain    Clock         Flops  Output
=======  ============  =====  ===========================================
0 to 5   ``core_clk``  644    equal to the input 644 cycles earlier
6        ``core_clk``  645    inverse of the input 645 cycles earlier
7        ``fab_clk``   716    equal to the input 716 cycles earlier
=======  ============  =====  ===========================================

Every scan flop has an inverting output, so a chain with an odd number of
flops inverts. In ``shift`` both ``scan_en`` and ``scan_mode`` are 1, both
clocks run at 100 MHz, and both resets are held at 1. ``scan_mode`` makes each
reset synchronizer pass its raw reset pin, so the resets are controlled from
the pins in test. In ``func`` both ``scan_en`` and ``scan_mode`` must be 0.

8. Hand-off views
=================

``make views`` builds the views into ``build/shp/views`` from the signed-off
stage (``SIGNOFF_STAGE``, ``11_eco``), every one from that database, and
``make signoff`` builds them before it signs off. The views are given in the
following table. Those in the table were built from the run r4 database.

=================================  ====================================================================  ===========================================
View                               Contents                                                              Generator
=================================  ====================================================================  ===========================================
``shp_top.gds``                    layout of the signed-off stage                                        ``flow/gds.py`` (KLayout)
``shp_top.lef``                    outline, signal pins, supply pins on M9, M1 to M8 obstructed          ``flow/views.tcl``, ``write_abstract_lef``
``shp_top_ss.lib``                 timing model at SS in ``func``                                        ``flow/views.tcl``, ``write_timing_model``
``shp_top_ff.lib``                 timing model at FF in ``func``                                        ``flow/views.tcl``, ``write_timing_model``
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

The LEF and both Liberty files start with a line that names the generator,
the stage and the last commit of ``rtl``, ``flow`` and ``constraints``. The
Liberty line also names the run. The two timing models are written in
sessions of their own, each with one corner loaded, from the ``func``
constraints with the test ports held and without the drivers, which would
otherwise be counted into every arc. ``scan_en`` and ``scan_mode`` therefore
have no arcs in them, and ``shift`` is timed from the netlist with its own
constraints. ``make view-check`` loads the LEF and each model as a macro in an
empty top and compares one input and one output of each edge with the
sign-off timing. Its record for the run r2 database is *Hand-off views of the
run r2 database*. On the run r4 database it passed at SS and FF, as recorded
in *Run r4: release 1.0 from a clean checkout* (its output is
``runs/r4/view_check.txt``).

The LEF and both Liberty files are also committed under ``views/``. The
committed copies were built from the database of run r3, the stage-by-stage
build of the same design commit (``a00825e``), and equal the views of run r4. Every sign-off run builds the views again and compares them with
the committed copies (the ``rebuilt`` check).

The following rest on estimates:

- Paths through an SRAM use its typical-only Liberty view with a 10 % derate.
  This holds for the flat timing with the netlist, SPEF and constraints, and
  for the stage table rows that start or end at a bank. No port path of the
  timing models passes through an SRAM.
- Power and static drop take 4 mW for each SRAM.
- The timing models carry no on-chip variation. At the ports checked, they
  showed up to 53.6 ps more slack at SS and 30.8 ps at FF than sign-off, and
  at most 0.5 ps less (run r4), so the chip should time the block's ports
  against the budgets of section 5, or apply its derates around the models.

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
and project scripts. Release 1.0.1 keeps that layout. Figures of its timing
models and view check are marked "models 1.0.1" and come from the views of
design commit a61b657, built from the run r4 database and checked against it
(``runs/r5_timing_models.rst``).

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
measures them on the database, and span the flops of the clock. The timing
models count from the clock pin instead (section 8.3). Their
``min_clock_tree_path`` and ``max_clock_tree_path`` give the earliest early
and the latest late arrival at a register or SRAM, with the sign-off derates,
less the arrival that the driver gives at the pin.

======================================  ===================  ===================  ===================  ===================
Figure                                  ``core_clk``, SS     ``core_clk``, FF     ``fab_clk``, SS      ``fab_clk``, FF
======================================  ===================  ===================  ===================  ===================
insertion at flops, min to max          280.8 to 363.4 ps    163.0 to 222.6 ps    149.1 to 172.7 ps    85.2 to 105.4 ps
insertion at flops, mean                313.5 ps             184.4 ps             156.1 ps             91.5 ps
Liberty clock tree path, rise [1]       224.7 to 347.7 ps    134.7 to 218.1 ps    112.5 to 157.6 ps    67.1 to 99.6 ps
slew at the pin, ``BUFx2`` driver       85.3 ps              40.9 ps              61.2 ps              29.2 ps
pin capacitance (Liberty)               14.08 fF             14.54 fF             9.88 fF              10.11 fF
worst slew on the tree                  126.5 ps             113.8 ps             73.8 ps              57.5 ps
======================================  ===================  ===================  ===================  ===================

[1] Models 1.0.1, ``func`` and ``shift`` alike.

The worst slew at a register clock pin is 22.8 ps at the typical corner
(run r4, sign-off ``clocks`` check), against the sign-off limit of 60 ps. The six
SRAMs are on the ``core_clk`` tree, each behind a clock gate enabled by its chip
enable.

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
``hmastlock`` and ``htrans[0]`` are unread, and ``hresp`` is tied inside the
block, so none of them has an arc in any model.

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
flags it. The input limits are given in the following table (models 1.0.1,
``func`` and ``shift`` alike).

=============================================  ===============  ===============
Pins                                           SS               FF
=============================================  ===============  ===============
``core_clk``                                   85.4 ps          40.9 ps
``fab_clk``                                    61.3 ps          29.2 ps
``wr_data``, ``wr_valid``, ``wr_zone``         9.3 to 13.6 ps   4.9 to 6.9 ps
``cor_data``, ``cor_valid``, ``cor_first``     9.7 to 22.2 ps   5.1 to 10.9 ps
AHB inputs with arcs                           9.6 to 26.0 ps   5.1 to 13.0 ps
``core_rst_n``, ``fab_rst_n``                  9.7, 16.9 ps     5.1, 8.8 ps
``scan_in``, ``scan_en``                       9.7 to 13.4 ps   5.1 to 7.2 ps
``scan_mode``, held in both modes              184.3 ps         87.0 ps
=============================================  ===============  ===============

``hready`` has the largest limit of the AHB inputs, because it has the most
loads. ``scan_mode`` drives the reset bypass and the test enables, and only
its held value matters.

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

The result on the models 1.0.1 is given in the following table, against the
models of release 1.0 (``runs/r5_timing_models.rst``). Pessimism is the flat
slack less the model's slack, so a negative figure means that the model reads
better than sign-off.

======  ======  ===========  ======================  =====================================
Mode    Corner  Port checks  Pessimism, 1.0.1        Pessimism, 1.0
======  ======  ===========  ======================  =====================================
func    SS      1,214        0.0 ps at every check   -2.7 to -38.6 ps, at every check
func    FF      1,214        0.0 ps at every check   -4.0 to -25.8 ps, at every check
shift   SS      1,212        0.0 ps at every check   no model
shift   FF      1,212        0.0 ps at every check   no model
======  ======  ===========  ======================  =====================================

Every port check of the models 1.0.1 equals the flat layout within 0.01 ps,
so no edge has a pessimism above 20 ps to explain. The models reproduce
sign-off at its own boundary, because every arc was derived from it. Any
pessimism that a chip sees comes from its own drivers, loads and derates.
The check of the 1.0 models shows what was missing in them.

8.5 Estimates
-------------

The following rest on estimates:

- Paths through an SRAM use its typical-only Liberty view with a 10 % derate.
  This holds for the flat timing with the netlist, SPEF and constraints, and
  for the stage table rows that start or end at a bank. No worst port path of
  any model starts or ends at an SRAM (models 1.0.1, view check), so no arc
  of the models rests on the SRAM's view.
- Power and static drop take 4 mW for each SRAM.
- The models equal sign-off at its drivers, loads and derates. A chip with
  larger derates, a much sharper slew at an input, or a slew or load beyond
  the limits of section 8.2, needs its own margin.

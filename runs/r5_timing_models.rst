=====================================
Timing models of release 1.0.1
=====================================

1. Finding
==========

The Liberty models of release 1.0 read more slack than the block's own
sign-off at every port that the view check probed, by up to 53.6 ps at SS in
``func`` (``runs/r4/view_check.txt``). That check tolerated a model up to 10 %
of the period better than sign-off, and probed one bit of one bus per edge.
``scan_en`` and ``scan_mode`` had no arcs, and ``shift`` had no model. This
record gives the cause, the fix and the new check. Every figure comes from
the run r4 database (stage ``11_eco``) in the working build, with the views
and scripts of the commits named in each section. Run r5, the release run of
1.0.1, is recorded in ``runs/r5_release.rst``.

2. Cause
========

``scripts/model_split.tcl`` took the four rows of the largest differences and
split each into its parts. It times the database flat in OpenROAD with the
``func`` constraints as sign-off reads them, then changes one factor at a
time towards what the 1.0 model assumed, and ends with the 1.0 model in the
top of the 1.0 view check. Its sign-off slacks equal the sign-off report
within 0.01 ps, and its model slacks equal the 1.0 view check within 0.1 ps.
The split is given in the following table, in ps (``runs/r5/model_split.txt``,
with the report lines of every step).

=====================  =====  ========  =========  ====  =========  ========  =========
Port and check         Total  Data OCV  Clock OCV  CRPR  Reference  Boundary  Remainder
=====================  =====  ========  =========  ====  =========  ========  =========
``cor_data[0]`` hold   +53.6  +7.9      +31.8      0.0   +4.7       +9.2      0.0
``hready`` setup       +51.4  +35.5     +15.5      0.0   +4.0       -3.6      0.0
``wr_data[0]`` hold    +47.5  +5.3      +30.9      0.0   +4.7       +6.6      0.0
``cor_data[0]`` setup  +37.1  +8.1      +31.7      0.0   +4.3       -7.0      0.0
=====================  =====  ========  =========  ====  =========  ========  =========

On-chip variation is most of each difference. ``write_timing_model`` takes
the derates, port delays, port loads and clock insertion out of the
constraints while it builds the model, so its arcs hold nominal delays. About
half of each clock part is on the launch side, because a budget counts from
the reference register's clock pin, whose arrival the derates move:

.. code-block:: text

   cor_data[0] hold, reference pin, with and without clock derates
   data_ocv   17.99    0.69  293.33 ^ u_bank_ctl.tbu_first_q_copy[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   clock_ocv  17.99    0.72  308.77 ^ u_bank_ctl.tbu_first_q_copy[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Clock reconvergence pessimism plays no part. OpenSTA gives no credit to a path
that is launched from an input delay with a reference pin, and every path
reads ``0.00 clock reconvergence pessimism``, even where launch and capture
share the tree down to ``clkbuf_1_1_0_core_clk_regs``. Sign-off is pessimistic
there by design, and the models take it over.

The reference part comes from the old check, which moved each budget by the
reference register's mean latency (313.51 ps on ``core_clk`` at SS). The
timer takes the pin's late arrival for a maximum delay and its early arrival
for a minimum one. These differ even without derates (308.77 and 317.80 ps),
because the kit's Liberty gives pin capacitance ranges.

The boundary part is the clock slew. The 1.0 model was written with every
driver removed, so its clock latency was timed at an ideal slew on
``core_clk``. Behind the ``BUFx2_ASAP7_75t_L`` (91 ps of slew) the first tree
buffer takes 41.12 ps, and at an ideal slew 24.09 ps, while the top added back
only the driver's 37.42 ps. The model's capture clock therefore came early,
which helps hold and costs setup. The remainder is zero: without derates and
drivers, the 1.0 model gives exactly the flat slack.

3. Fix
======

``flow/views.tcl`` and ``flow/timing_model.tcl`` (design commit a61b657) now
write each model in a session of one mode and corner with the sign-off
derates and drivers in place, and give every arc the derated figure of its
worst path, counted from the pin that a top drives. *shp_top Integration
Notes*, section 8.3, derives each arc. Four points came up while the check
was brought to pass, each seen in a run of the check.

- ``write_timing_model`` takes the port loads off while it runs, and the
  timer kept the reduced nets of that time until the SPEF was read again. The
  first models' output arcs were then up to 1.7 ps early, which failed 236
  output setup checks at SS. The session now reads the SPEF again after the
  tool.
- OpenSTA keeps one table for two ``rising_edge`` groups between the same
  pins. A test model with a second group 100 ps earlier gave the same delay
  for both. The early clock-to-output delay is therefore written as
  ``combinational_rise`` and ``combinational_fall`` arcs from the clock pin,
  which the same test showed taken in hold and passed over in setup.
- ``hresp`` is tied inside the block, and its pin carries 22.1 fF of inner
  wire. A ``max_capacitance`` of 4 fF on it failed in the top, so outputs
  without an arc get no load limit.
- The clock pins were first compared as ports, and the top times every path
  of their clock from them. They are now held to their slew limits only.

Sign-off holds ``scan_en`` at 1 in ``shift``. The models of ``shift`` are
written with ``constraints/scan_enable.tcl``, which releases it and gives
each domain its own budget of 4,000 ps, so ``scan_en`` has arcs against both
clocks.

4. View check
=============

``scripts/view_check.tcl`` now times every model in an empty top in ``sta``
against a flat OpenROAD session of the database with its SPEF and the same
constraints, for every signal port, setup and hold, in ``func`` and ``shift``
at SS and FF. It passes a port whose model is never better than flat timing
by more than 1 ps.

On the 1.0 models (commit 75a94f4) it failed, with exit status 1
(``runs/r5/view_check_1.0.txt``). Every one of the 2,428 port checks of
``func`` read better than flat timing, by 2.7 to 38.6 ps at SS and 4.0 to
25.8 ps at FF, and both models of ``shift`` were missing:

.. code-block:: text

   FAIL: func SS cor_data[0] setup: model 112.7 ps, flat 97.9 ps, better by 14.8 ps
   FAIL: func SS cor_data[0] hold: model 120.0 ps, flat 88.7 ps, better by 31.3 ps
   FAIL: shift SS: no model .../shp_top_shift_ss.lib

These differ from the 1.0 check's figures for the same ports, because the
top now counts each budget from the reference pin's late or early arrival
and sets the sign-off derates on its own drivers.

On the models of design commit a61b657 it passed (``runs/r5/view_check.txt``).
Each of the 4,852 port checks equals flat timing within 0.01 ps, the LEF and
the four models were read without a warning, and the sign-off drivers and
loads met every ``max_transition`` and ``max_capacitance`` in the top. No
worst port path starts or ends at an SRAM. The models were built twice from
the same database and compared equal byte for byte, and the sign-off
command's ``rebuilt`` check passed on the committed copies (5 of 5 items).

5. Unchecked
============

- Only the four rows of section 2 were split, at SS in ``func``. The FF
  corner, the outputs and ``shift`` of the 1.0 models were compared by the
  new check but not split.
- The models were read by OpenSTA and OpenROAD only. Whether another timer
  takes the combinational early arcs as clock-as-data paths was not tried.
- The timing of ``scan_en`` in ``shift`` comes from the project's sessions.
  The sign-off command does not time it.
- The models equal sign-off at its own boundary. A chip driver with another
  slew within ``max_transition`` was not timed against the flat layout.

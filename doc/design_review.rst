=======================
shp_top Design Review
=======================

1. Result
=========

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Every case in the following table failed on the
plan as it then stood, and the plan was corrected for each of them. The first
nine rows come from the first review and the last four from a second review of
the corrected plan, and the rows after them are faults found later. An entry
marked passed ran in full at the commit that the README names, or at the
commit given with it; an entry marked planned has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covering test or run
   * - A lane is enabled for one group and disabled for the next. Its single
       clock gate serves both the search of the later group and the traceback
       of the earlier one, which run at once, so the traceback state freezes.
       Positions 6 and 14 stop being a code word, and the read side returns a
       wrong syndrome bit.
     - serious
     - Each lane has one gate for its branch-cost unit and ACS and another for
       its traceback unit, each driven by the lane enable of its own group.
     - ``+test=lanes`` (passed)
   * - The core is reset, or one decoder beat is lost, in the middle of read
       traffic. The read side's beat count restarts off the segment boundary,
       so the syndrome formers restart at the wrong beat and 8 of every 256
       syndrome bits per lane are wrong in every later segment.
     - serious
     - ``cor_first`` marks beat 0 of each segment and restarts the count. A
       disagreement is counted as a protocol error, and ``usr_first`` marks
       the output.
     - ``+test=read``, ``+test=core_reset`` (passed)
   * - A register behind a clock gate whose enable is low during reset never
       sees its synchronous reset. The shadow enable stays unknown, so
       ``wr_ready`` is X or rises for a group that software never enabled,
       and ``shp_valid`` can hold a random 1.
     - serious
     - The gate enable is ORed with the domain's synchronized reset, and the
       minimum reset length allows one more cycle for the gate's latch.
     - four-state reset simulation (``tests/reset/``), ``+test=reset_min``,
       gate-level simulation from random starts in sign-off (passed, run r2)
   * - The configuration crossing samples a source that changes while the
       request is up, when two AHB writes come one fabric cycle apart or a
       fabric reset hits a copy. The core takes a mixed or metastable table.
       A long fabric reset never reaches the core, and a core reset alone is
       never followed by a reload.
     - serious
     - A fabric holding register without reset is loaded only while request
       and acknowledge are both low, and the copy runs continuously. The
       synchronized fabric reset clears the core's shadow enable.
     - ``+test=ahb``, ``+test=fab_reset``, ``+test=reset_min``,
       ``+test=core_reset`` (passed)
   * - The search stage holding the SRAM read (240 ps with derate), the bank
       multiplexer, about 110 um of wire, the 16:1 cost lookup and the
       four-cost sum needs 1,040 to 1,090 ps at SS in LVT by estimate,
       against a period of 1,000 ps.
     - serious
     - The read data is registered in the bank channel, and the lookup and
       sum take the next cycle. The ACS starts at T + 260.
     - stage table from placed and routed SS timing, latency figures of
       ``+test=workload`` (passed)
   * - The ACS band of 38 x 189 um was given the ACS lanes, the branch-cost
       units, the AHB slave and the configuration, about 61 % before buffers,
       scan flops and repair, while the other bands sit at 8 to 18 %.
     - serious
     - The AHB slave and the configuration move to the north end of the west
       band, and the branch-cost units into the bank channel. The ACS band
       holds the lanes only, at about 47 %.
     - placement utilization per region (passed, runs r1 and r2)
   * - The macros have their supplies on M4. Fed through M5 alone, each
       carries 5.7 mA up to 84 um to the nearest M6 strap and drops about
       29 mV against a limit of 14 mV.
     - serious
     - M5 and M6 straps both cross the macros with M5 to M6 vias, so M7 to
       M9 feed each macro directly.
     - sign-off IR check at 4 mW per SRAM on the first routed layout
       (passed, 1.06 % in run r1)
   * - The RTL copies that keep the branch-cost, cost-table and lane-enable
       registers under 16 loads have equal inputs. Synthesis merges them back
       into one register with 16 to 24 loads, and no clone is left to name.
     - serious
     - Every copy is marked ``(* keep *)``, and the fanout report checks that
       the copies survive synthesis and routing.
     - fanout report after routing (passed, run r2)
   * - The flow's buffers were budgeted at 5,000 cells, but SRAM input hold
       (about 4,100) and scan hold (about 1,200) alone exceed that.
     - moderate
     - 7,000 buffers are budgeted in the cell estimate, and the bands leave
       room for the utilization that they add after the 54 % start.
     - cell count at trial synthesis and after placement, placement
       utilization per region (passed, runs r0 to r2)
   * - The master leaves reset with ``fab_rst_n`` and writes ``ENABLE`` in
       the first cycle. The slave is still held in reset by its synchronizer
       and forgets the address phase, but the data phase completes with
       OKAY. Software believes that the block is enabled, and ``wr_ready``
       never rises.
     - serious
     - The address-phase capture has no reset. A transfer whose address
       phase falls in the synchronizer's release delay is captured, and its
       data phase has wait states until the register file leaves reset.
     - ``+test=fab_reset`` (passed)
   * - The core is reset alone in the middle of a read segment while the
       decoders keep sending. The syndrome former restarts from zero without
       the last four steps, so bit 14 of every lane is wrong in the next four
       beats, and the count restart marks a false segment start. These beats
       leave with ``usr_valid`` = 1.
     - serious
     - After a core reset the read side waits, and it discards and counts
       every beat until one with ``cor_first`` = 1 arrives.
     - ``+test=core_reset``, ``+test=read`` (passed)
   * - Groups follow back to back and the lane enable changes between them.
       In one cycle the ACS works on step 0 of the earlier group while the
       branch-cost unit loads the table of the later one, and a gate driven
       by one group's enable loses the other group's table, start metrics or
       last decisions. The output still decodes, so round-trip tests pass.
     - serious
     - The search gate of a lane is open while the lane is enabled for any
       group in the search pipeline, from the cycle that loads its table
       through its last decisions.
     - ``+test=lanes`` with shaped beats compared with the model, mask
       changed in both directions (passed)
   * - A core reset clears the status request just before the fabric's
       capture edge. Request and acknowledge are then both low, so the
       holding register loads zeros on the capture edge, and software reads
       a mixture of old and zero bits until the reset ends.
     - moderate
     - The status holding register does not load while the core is in
       reset. The minimum core reset is longer than the fabric's
       synchronizer and capture delay, so no request is on its way when the
       core leaves reset, and the acknowledge is low or held at 1 by a
       fabric reset.
     - ``+test=reset_min`` with the reset swept across every cycle of the
       status transfer (passed)

   * - From a random power-up state the AHB transfer flag is 1 and the stall
       flop 0. With ``hready`` taken from the slave's own ``hreadyout``, both
       hold each other through the whole fabric reset, so ``hreadyout`` is low
       or unknown in reset and a phantom write with random address and data
       follows it.
     - serious
     - While the slave sees both resets, a data phase that waits is refused
       with the two-cycle ERROR response and one that a random state left
       without a transfer ends idle. The slave's copy of the core reset comes
       from the pin through a synchronizer of its own on ``fab_clk``, so at
       power-up this is over by the fourth ``fab_clk`` edge after both pins
       fall. A fabric reset alone leaves both flops to the transfer that
       meets it, which waits.
     - four-state reset simulation (``tests/reset``), bench from random
       starts (passed); gate-level simulation in sign-off (passed, run r2)
   * - Each branch-cost bit feeds 8 candidate adders and 8 sign computations
       in the ACS, 24 to 33 pins after synthesis, over the limit of 16 loads.
     - moderate
     - The branch-cost register of each lane is held in four copies
       (``branch_cost_q``, ``branch_cost_q_copy1`` to ``_copy3``, named
       ``coded_cost_q`` and ``coded_cost_q_copy1`` to ``_copy3`` from
       release 1.3), one for each quarter of the states. ``(* keep *)`` stands
       on each register's own block, because on a declaration it does not
       stop the merge.
     - fanout report after routing (passed, run r2)
   * - The 520-cycle schedule moves the code bits one cycle later. A
       lane-enable mask that switched with the start of the next traceback
       would mask beat 255 of group g with the enable of group g + 1.
     - minor
     - The mask loads at the end of T + 518 and applies in T + 519 to
       T + 774 (*shp_top Specification*, section 5.3).
     - ``+test=lanes`` (passed)
   * - The traceback and east output gate closing after beat 255 leaves
       that beat on ``shp_data`` one cycle too long.
     - minor
     - The gate stayed open to T + 775, when ``shp_data`` loads 0. From
       release 1.3 ``shp_data_q`` takes the ungated clock and loads 0 in
       every cycle without a valid beat (*shp_top Specification*,
       section 10).
     - ``+test=gaps`` with one idle cycle between groups (passed)
   * - A fabric reset forces the configuration request low, so the handshake
       looks idle and the fabric holding register
       (``u_cfg_cdc.config_holding_q``) reloads during the reset. A core
       leaving its own reset with its request synchronizer one edge late can
       still capture the register while it changes and take a mixed copy. The
       directed test at the grade's own clocks showed this in 5 of 24 seeds at
       1,000 ps with late synchronizers.
     - minor
     - The holding register loads only while ``fab_rst_n`` is high and the
       handshake is idle, as the status holding register loads only out of
       core reset. The severity is minor because no group can use the mixed
       copy.
     - ``tests/grade`` with late synchronizers, seeds 1, 4, 5, 10, 13 and 21,
       with the fix (passed at 4d00efa)
   * - An AHB transfer is presented while ``fab_rst_n`` is low, or reaches
       the slave then while another slave held ``hready`` low. The raw reset
       clears its transfer flag, so the data phase ends at once with OKAY
       while the register file is in reset, and the write is lost.
     - serious
     - The address phase is captured in reset. The data phase is stalled
       while the register file is in reset or the fabric pin, which leads
       the synchronized reset by two edges, is low, so it ends only at an
       edge at which the file is out of reset, also when the reset comes
       again while it waits.
     - ``tests/outcomes``, case 1, every address edge of the pulse at both
       grades (passed)
   * - An AHB write waits in its data phase through a fabric reset, and the
       core reset comes too, or the write is sampled as both resets fall or
       just after the core logic has left reset. The power-up clear of the
       transfer flag and stall then ends its data phase with OKAY while the
       register file is in reset, and the write is lost.
     - serious
     - The clear is replaced by the ERROR response of the power-up row, so
       a transfer that meets both resets is refused and the master sees
       it. One that waits while the slave does not see both resets lands.
     - ``tests/refusal`` at both grades with 8 and 7 lanes (passed),
       ``tests/both_resets`` (passed)
   * - A core reset holds the configuration acknowledge at 0, so the fabric's
       request stays up through the reset with its holding register frozen,
       and the core loads that copy at its first edge after the reset. An
       ``ENABLE`` written 0 during a long core reset is undone, and a group
       is accepted. A fabric reset does the same to the status copy, and a
       counter read after it returns a copy from before the reset.
     - serious
     - Each receiving side holds its acknowledge at 1 while its logic is in
       reset, the fabric's also from the first edge that samples its pin
       low. The sender drops the request that it raised before or early in
       the reset, and the first copy after the reset is taken after it.
     - ``tests/outcomes``, cases 2a and 2b, and the first-copy checks of
       ``tests/grade`` with late synchronizers (passed)

2. Checks that needed no change
===============================

The following points were worked through and hold as planned.

* The identity (1 + D + D^2) g2 + D^2 g1 = 1 holds, so the read side returns
  the syndrome bit, and a disabled lane's all-zero code word decodes unchanged.
  The model tests (``model/test_shp_model.py``) cover it (passed).
* With start metrics 0 and 256 the largest compared difference is 496, so the
  10-bit modulo comparison is exact and every path ends in state 0. The model
  tests cover it (passed).
* The tie rule gives u = 0 only when the sign is taken of cand(1) minus
  cand(0). The specification states that order.
* With back-to-back groups and with gaps, no bank sees two accesses in one
  cycle and every read returns its own group's word. The derivation is in
  *shp_top Specification*, section 5.4, and ``+test=workload`` and
  ``+test=gaps`` cover it (passed).

3. Changes after the review
===========================

One register was added on the traceback data path in the bank channel after
these reviews, which moved the latency from 519 to 520 cycles. The derivation
is in *shp_top Specification*, section 5.3. The change was reviewed in the same
way, by working bank occupancy, the survivor overlap, the traceback against the
next fill, gaps, resets at a bank switch and the traceback clock gates through
it cycle by cycle. It holds, and the rows on the traceback lane-enable mask and
on beat 255 in the table above are the faults that this review found in the
documents.

4. Review of the 1.1 GHz speed grade
====================================

The plan of the 1.1 GHz grade (``core_clk`` at 909 ps, level ``shp_1100``)
and the limits of that level were reviewed in the same way before the grade
was built, by one reading that had the requirements, the plan, the limits of
both levels and the records of release 1.2. It worked the budgets, the limits
and the mode changes through at 909 ps. Every finding in the following table
failed on the plan or the limits as they then stood, and both were corrected
for each. The findings are numbered on from the nine of the first review,
which are the first nine rows of section 1. The last row is the change to the
branch-cost stage that followed finding 13, with the check that it changes no
output. Each covering run in this table names the run of release 1.3
that covered it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covering test or run
   * - 10
     - At 909 ps the corrected-beat inputs keep 229 ps inside the block. Their
       minimum input delay is 0 from the mean clock, so hold at FF needs a
       delay of the port register's lag behind the mean plus its hold time
       plus 8 ps, and that delay costs two to three times as much at SS. The
       worst input of run r9 (``cor_data[125]``, +26.2 ps at 1,000 ps) falls
       to about -65 ps, and moving its register beside the pin gains only a
       few ps of wire.
     - serious
     - Every east port register sits beside its pin in a placement fence of
       its own along the east edge and takes the ungated core clock, so no
       gate delay adds to its offset from the mean. The window that must
       close is stated: the hold delay needed at FF, scaled to SS, plus setup
       time and clock offset, within 229 ps (*shp_top Specification*,
       section 13).
     - placed and routed runs at 909 ps that report, for the worst east
       inputs, the hold delay, its cost at SS and the port registers' offset
       from the mean at SS and FF, and sign-off setup and hold at SS and FF
       at level ``shp_1100``: runs r12, r13 and r14 (east window at the final
       stage and after the ECO round, ``scripts/east_window.tcl``), sign-off
       of r14 at both levels (setup +32.7 ps at 909 ps on ``cor_data[55]``,
       hold +8.7 ps at FF) and the release run r15 (run table)
   * - 11
     - The limits of level ``shp_1100`` kept the latency rule of level
       ``shp``, at most 528 cycles and identical for every beat. A build of
       519 or 521 cycles, for example one with an extra lookup stage and no
       stage removed, passes them, while the channel sequencers are
       scheduled against the released 520.
     - serious
     - Goals of level ``shp_1100`` hold the latency at exactly 520 cycles,
       as minimum and maximum.
     - the latency goals of level ``shp_1100`` (minimum and maximum 520) and
       the testbench's latency figures at both levels: 520 for every beat in
       the sign-off of r14 at both levels and in the release run r15
   * - 12
     - The core reset and scan ports were budgeted in ``func`` at 50 % of the
       period. At 909 ps that leaves 454.5 ps outside, so the block would
       take 45 ps of the 500 ps that a chip which integrated the 1.0 GHz part
       routes for them.
     - serious
     - An entry ahead of the general one in the limits of level ``shp_1100``
       holds ``core_rst_n`` and ``scan_*`` at 500 ps in ``func``, and the
       constraints give them 500 ps at both grades.
     - sign-off ``sdc`` check of level ``shp_1100``, passed in the sign-off
       of r14 and the release run r15
   * - 13
     - The plan gave the branch-cost stage as 70 to 90 ps short at 909 ps,
       which is the case of the east inputs. From its +44.1 ps in run r9 the
       stage is about 47 ps short at zero slack and about 67 ps short of the
       +20 ps closure goal.
     - minor
     - Figures corrected. The stage was then shortened without a new cycle
       (last row).
     - stage table at 909 ps before and after the change: -46.9 ps on the
       routed 1.2 layout, +141.1 ps at placement in r12 and +98.2 ps signed
       off in r14 (``runs/r12/``, ``runs/r14/stage_table.rst``)
   * - 14
     - The minimum core reset of 16 cycles loses its spare cycle at 909 ps.
       With the fabric at 2.5 ns the status handshake's 10 ns of fabric time
       are 11 core cycles, and with the three core edges and the latch cycle
       it takes all 15 cycles of logic reset that a 16-cycle pulse gives.
     - minor
     - The minimum is re-derived as 17 cycles (15.5 ns) at 909 ps, with one
       cycle spare, and stays 16 cycles at 1,000 ps (*shp_top
       Specification*, section 8.2).
     - testbench reset runs (``+test=reset_min``, ``+test=core_reset``) at
       both levels, at 16 cycles with the fabric at 2.5 core periods, where
       14 cycles are needed, and the directed reset runs of ``tests/grade``
       at 17 cycles with the core at 909 ps and the fabric at 2.5 ns: the
       ``bench`` check of r14 at both levels and ``tests/grade`` in its
       sign-off run, and again in the release run r15
   * - 15
     - Power scales to about 69.9 mW at 1.1 GHz (the 63.54 mW of run r9
       times 1.1) before any added register or repair, and the grade had no
       power budget. The plan also still gave a latency of 519 cycles and
       ungated SRAM clocks.
     - minor
     - Power is held to 77 mW at 1.1 GHz, the 70 mW budget scaled with the
       clock, and each SRAM is taken at 4.4 mW for the IR drop. The plan now
       gives the latency and SRAM clocks of the design.
     - sign-off power and IR drop at both levels: 66.33 mW and 0.98 % at
       909 ps, 60.41 mW and 0.89 % at 1,000 ps (run r14)
   * -
     - Change to the branch-cost stage. The branch-cost unit registers only
       the coded costs of cells 1 and 3 (5 bits, 80 register bits per lane)
       in place of the full branch cost (6 bits, 96 bits). Leaving out the
       costs of cells 0 and 2 must change no decision, tie or output beat.
     - none, it holds
     - None needed. The code bits never touch cells 0 and 2, so their costs
       are the same on all four branches of a step. They add the same amount
       to every path metric and cancel in every compared difference, modulo
       1024 as well, and the worst compared difference is 376, so 10-bit
       metrics still hold (*shp_top Specification*, sections 3.3 and 13).
     - the locked testbench on the new RTL at both levels, with every shaped
       beat checked against the model, the lane unit test,
       ``make lane-test`` in CI, and the argument in the fix column; the
       ``bench`` check of r14 at both levels passed

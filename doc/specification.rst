=======================
shp_top Specification
=======================

1. Design
=========

The block ``shp_top`` shapes QLC program data for four ONFI channels and
inverts the shaping on read. It is hardened flat on ASAP7 as one layout that
is signed off at two speed grades (section 2). Eight lanes (parameter
``LANES``) each take one 15-bit user step per core cycle and map it onto four
QLC cells through the product's Gray map. Each lane runs a 16-state, rate 1/2 shaping code over a buffered group
of 256 steps and keeps the path of least cell cost. The read inverse takes the
corrected cell words back from the channels' LDPC decoders and returns the user
data.

The write path accepts 120 bits per core cycle with ``LANES`` = 8, which is 15
user bits per lane per cycle. Every shaped beat leaves exactly 520 core cycles
after its write beat was accepted. The planned size is about 50,000 placed cells
plus six ``fakeram_256x128`` macros. Eight lanes are planned, and seven are
accepted if the trial synthesis shows that eight do not fit. Every cell count in
this document is an estimate from the plan until the trial synthesis replaces
it.

2. Targets
==========

One layout serves two speed grades, which differ in the period of
``core_clk`` in ``func``. The layout is closed at 909 ps, and each grade is
signed off as a level of its own, with its own locked limits and the same
constraint files. The function, the latency in cycles, the die, the outline,
every pin, the fabric clock of the chip (400 MHz), the shift mode, the
uncertainties, the derates and every port budget in ns are the same at both
grades. The grades differ as the following table shows.

==========================  ===================================  ===================================
Item                        1.0 GHz grade                        1.1 GHz grade
==========================  ===================================  ===================================
Sign-off level              ``shp``                              ``shp_1100``
``core_clk`` in ``func``    1,000 ps                             909 ps
``fab_clk`` at sign-off     2,500 ps                             2,272.5 ps (2.5 core periods)
Latency limit               at most 528 cycles                   exactly 520 cycles
Latency of the design       520 cycles, 520 ns                   520 cycles, 473 ns
Power, bench workload, TT   at most 70 mW                        at most 77 mW
SRAM power for IR drop      4 mW each                            4.4 mW each
==========================  ===================================  ===================================

The 1.1 GHz grade replaces a 1.0 GHz part in place, so its port budgets stay in
ns (the routes outside the block do not shorten with the clock) and its latency
is held at the released 520 cycles, against which the channel sequencers are
scheduled. Its power and SRAM figures are those of 1.0 GHz scaled with the
clock. Level ``shp_1100`` signs off ``fab_clk`` at 2.5 core periods to match
its power workload (section 7), while the chip runs the fabric at 2.5 ns at
both grades.

The targets below are the specification's limits at both grades. The sign-off
configuration holds them, and no target is relaxed.

=========================  ==================================================================
Target                     Value
=========================  ==================================================================
Core clock                 period of the grade at SS, 0.63 V, 100 C. Hold at SS and FF
Fabric clock               400 MHz (2,500 ps), asynchronous to the core clock
Uncertainty                setup 30 ps on ``core_clk`` and 75 ps on ``fab_clk``, hold 8 ps
Modes                      functional, and scan shift at 100 MHz
Test                       full scan, synchronous resets and clock gating throughout
Throughput                 15 user bits per lane per core cycle (120 at eight lanes)
Lanes                      7 to 8
Latency                    write input to shaped output, identical for every beat, limit of the grade
West edge                  400 ps input and output delay (write input, user-data output)
East edge                  650 ps input and output delay (channel interface)
North edge                 1,250 ps (AHB-Lite)
Resets and scan ports      in ``func``, 500 ps on ``core_clk`` and 1,250 ps on ``fab_clk``
Outline                    rectangle, 1.4:1, long edges west and east, 54 % starting utilization
Layers                     signals on M1 to M7, M8 and M9 carry power
Vt mix                     SLVT at most 28 % of cells, LVT unrestricted
Static IR drop             2 % per rail, with the SRAM power of the grade
Fanout                     after routing, no register of the branch-cost, cost-table or lane-enable distribution drives more than 16 loads, and each clone is named after its RTL register
Stage table                worst routed SS register-to-register delay of every encode and search stage
=========================  ==================================================================

RTL freeze is declared at commit 4bdb471, whose RTL was routed and signed off
in run r1. A later RTL change needs a reason from a report, a review finding or
a failing test. The outline of section 11.1 is the one that joins the locked
limits at RTL freeze.

3. Coding of one step
=====================

3.1 Bit positions
-----------------

Lane ``l`` takes ``wr_data[15l+14:15l]``. Bits 13 to 0 are the straight bits
b13 to b0, and bit 14 is the syndrome bit ``s``. The lane's 16-bit cell word
holds cell ``c`` in bits ``4c+3:4c``. Label bit 0 is the lower page, bit 1 the
middle, bit 2 the upper and bit 3 the top page.

The straight bits fill the word in ascending order as the following table
shows. Positions 6 and 14 are the upper-page bits of cells 1 and 3, and they
carry the shaping.

========  ============  ==============================================
Cell      Word bits     Contents (label bit 3 to bit 0)
========  ============  ==============================================
0         3:0           b3, b2, b1, b0
1         7:4           b6, position 6, b5, b4
2         11:8          b10, b9, b8, b7
3         15:12         b13, position 14, b12, b11
========  ============  ==============================================

3.2 Codes
---------

The codes are defined in the following table. Sums are modulo 2 unless they are
costs or metrics.

==========================  ==========================================================================
Item                        Definition
==========================  ==========================================================================
Inverse syndrome former     t1(k) = s(k) + s(k-1) + s(k-2) and t2(k) = s(k-2), zero state at each group start
Unshaped word w(k)          straight bits as in 3.1, position 6 = t1(k), position 14 = t2(k)
Shaping code                rate 1/2, 16 states, g1 = 1 + D^3 + D^4, g2 = 1 + D + D^2 + D^4 (octal 23, 35)
State at step k             u(k-1) + 2u(k-2) + 4u(k-3) + 8u(k-4), next state (2 state + u) mod 16
Code bits                   y1(k) = u(k) + state[2] + state[3], y2(k) = u(k) + state[0] + state[1] + state[3]
Shaped word z(k)            w(k) with y1(k) added at position 6 and y2(k) at position 14
Gray map                    label = level XOR (level >> 1), so the level is the Gray decode of the label
Cell cost                   4-bit entry cost[zone][level], 16 entries per zone, four zones
Branch cost                 sum of the four cell costs of w(k) after the code bits (y1, y2) are applied, index i = y1 + 2 y2
Path metric                 10 bits, modulo 1024, compared by bit 9 of the 10-bit difference
Syndrome former (read)      s(k) = z6 g2 + z14 g1, that is z6(k) + z6(k-1) + z6(k-2) + z6(k-4) + z14(k) + z14(k-3) + z14(k-4), zero state at each segment start
==========================  ==========================================================================

The identity (1 + D + D^2) g2 + D^2 g1 = 1 makes the read side return ``s``
exactly. The code bits add u g1 and u g2 to positions 6 and 14, and the
syndrome former removes them because g1 g2 + g2 g1 = 0. This holds for any
path, so a lane whose search is disabled decodes unchanged.

3.3 Search
----------

The search runs backward over a group, from step 255 to step 0. The start
metrics are M\ :sub:`256`\ (0) = 0 and M\ :sub:`256`\ (q) = 256 for every other
state ``q``. For state ``q`` at step ``k`` the two candidates are

    cand(u) = (bc\ :sub:`k`\ (y(q, u)) + M\ :sub:`k+1`\ ((2q + u) mod 16)) mod 1024,  u = 0, 1

where y(q, u) are the code bits leaving state ``q`` with input ``u``. The
decision d\ :sub:`k`\ (q) is 1 exactly when bit 9 of (cand(1) - cand(0)) mod 1024
is 1. A tie gives a zero difference, whose bit 9 is 0, so d = 0 selects the
lower-numbered predecessor (2q) mod 16. The subtraction must be taken in this
order, because the reverse order would give a tie to u = 1. The new metric is
M\ :sub:`k`\ (q) = cand(d\ :sub:`k`\ (q)).

The implementation leaves the costs of cells 0 and 2 out of the search. The
code bits change only positions 6 and 14, which lie in cells 1 and 3, so the
costs of cells 0 and 2 are the same on all four branches of a step. The
branch-cost unit therefore looks up cells 1 and 3 only and registers the coded
cost cc\ :sub:`k`\ (i), the cost of cell 1 plus the cost of cell 3 for code-bit
index i, and the ACS adds cc\ :sub:`k` where the definition adds
bc\ :sub:`k`. Every metric held in the ACS is then M\ :sub:`k`\ (q) less
F\ :sub:`k`, the sum of the cell 0 and cell 2 costs of steps k to 255, which is
the same for every state. F\ :sub:`k` cancels in cand(1) - cand(0), modulo 1024
as well, so every decision, every tie and every shaped word equal those of the
definition. The start metrics are applied to the coded costs in the same way.

3.4 Traceback and disabled lanes
--------------------------------

The traceback starts in state 0 at step 0 and emits steps 0 to 255 in write
order. At step ``j`` it takes u(j) = d\ :sub:`j`\ (state(j)), forms the code bits
from state(j) and u(j), and moves to state (2 state(j) + u(j)) mod 16.

A lane whose enable is 0 when its group takes the configuration emits
u(j) = 0 at every step, so its shaped word equals w(j).

3.5 Read inverse
----------------

The read inverse applies the syndrome former of 3.2 to bits 6 and 14 of each
corrected word and reads the straight bits back from their positions. The
syndrome former starts from the zero state at beat 0 of each 256-beat segment.
The framing rules are in *shp_top Interface*, section 5.

4. Units
========

Each unit is one module in its own file, and the per-lane units are instantiated
``LANES`` times. The cell counts in the following table are the plan's
estimates at eight lanes.

=============================  ===========================================================================  ===============
Unit                           Function                                                                     Cells (est.)
=============================  ===========================================================================  ===============
``shp_acs`` (per lane)         16 add-compare-select units, 160 metric flops, 16 decision bits              28,000
``shp_bmu`` (per lane)         local cost-table copy, cost lookups of cells 1 and 3, four coded costs       5,000
``shp_tbu`` (per lane)         4-bit traceback state, code bits, masking by the lane enable                 1,000
``shp_wr_if``, ``shp_isf``     write port registers, beat and group count, zone capture, ``wr_ready``, ISF  1,500
``shp_bank_ctl``               bank rotation, addresses, zone per bank, read-data multiplexers              4,000
``shp_sh_out``                 east output port registers on the ungated core clock                         300
``shp_rd_inv``, ``shp_sf``     corrected-beat registers, segment framing, syndrome formers, user port       2,000
``shp_ahb_regs``               AHB-Lite slave and register file on ``fab_clk``                              1,500
``shp_cfg_cdc``, ``shp_cfg``   configuration and status crossings, core shadow                              2,000
wrappers                       ``shp_sram_256x128``, ``shp_clock_gate``, ``shp_sync``, ``shp_reset_sync``
flow buffers                   SRAM input hold (about 4,000), scan hold (about 1,200), tree and repeaters   7,000
=============================  ===========================================================================  ===============

5. Memories and schedule
========================

5.1 Memories
------------

Six ``fakeram_256x128`` macros are used, each behind the wrapper
``shp_sram_256x128`` with the macro instance ``u_macro`` inside. The macro is
16.72 x 84.0 um and single port. It performs one read or one write per cycle,
its read data is valid 218 ps after the clock edge that ends the read cycle, and
its read data is undefined after a cycle with ``ce_in`` low. Only the typical
view exists, so its timing is an estimate and carries a 10 % derate.

The banks are used as the following table shows.

==============================  ===================================  ==================================================================
Instance                        Word                                 Use
==============================  ===================================  ==================================================================
``u_data0`` to ``u_data3``      w of lane l at bits 16l+15:16l       group g uses bank g mod 4. Written steps 0 to 255 by the fill, read 255 to 0 by the search, then 0 to 255 by the traceback
``u_surv0``, ``u_surv1``        decisions of lane l at 16l+15:16l    group g uses bank g mod 2. Written 255 to 0 by the search, read 0 to 255 by the traceback
==============================  ===================================  ==================================================================

Bit q of a lane's decisions belongs to state q. Data bank bits above
16 x ``LANES`` are written 0.

The kit's behavioural model of the macro ORs a write into the old word.
Simulation therefore uses the project's own model, which stores the written
word and returns X after a clock edge with ``ce_in`` low.

Each wrapper gates the macro's clock with its chip enable (section 10), so
the macro sees no edge while it is idle and its read data then holds. No
reader uses the read data after an idle cycle, so the gate changes no port.

5.2 Schedule
------------

The schedule is fixed by the cycle T in which beat 0 of a group is accepted,
with A = T + 260. The following table gives every event of a group without a
gap. A step read in one cycle is registered at the end of the next.

===============================================================  ==========================  ==================
Event                                                            Cycle                       Cycle from T
===============================================================  ==========================  ==================
beat j accepted in the west port registers                       T + j                       T + j
w(j) written to data bank g mod 4                                T + j + 1                   T + j + 1
search reads step k from the data bank                           T + 257 + (255 - k)         T + 512 - k
read data of step k registered in the bank channel               end of T + 258 + (255 - k)  end of T + 513 - k
cost table and lane enables taken from the shadow                T + 258                     T + 258
coded costs of step k registered                                 end of T + 259 + (255 - k)  end of T + 514 - k
add-compare-select of step k, decisions registered at its end    A + 255 - k                 T + 515 - k
decisions of step k written to survivor bank g mod 2             A + 256 - k                 T + 516 - k
traceback reads step j from the survivor bank and the data bank  A + 257 + j                 T + 517 + j
code bits and data word of step j registered                     end of A + 258 + j          end of T + 518 + j
shaped word of step j formed and registered in the east port     end of A + 259 + j          end of T + 519 + j
beat j on ``shp_data`` with ``shp_valid`` = 1                    A + 260 + j                 T + 520 + j
===============================================================  ==========================  ==================

Groups may follow back to back with no idle cycle. The add-compare-select of
step 255 of group g + 1 then falls in the cycle after step 0 of group g, so the
ACS loads its start metrics in the cycle in which it would otherwise recurse.

The register-to-register stages of the following table are the ones that the
stage table reports from routed SS timing. Stages must be balanced rather than
deepened, because the latency is fixed at 520 cycles (5.3).

==========================  =================================================================
Stage                       Path
==========================  =================================================================
fill                        west port registers, inverse syndrome former, data bank write
search read                 data bank read, bank multiplexer, bank channel register
branch cost                 bank channel register, 16:1 cost lookups of cells 1 and 3, two-cost sums, coded-cost register
add-compare-select          metric registers, add, compare, select, metric and decision registers
decision write              decision registers, survivor bank write
traceback state             survivor bank read, traceback state, code-bit registers
traceback data              data bank read, bank multiplexer, bank channel register
shaped output               bank channel register, wire to the east band, code-bit XOR, east port registers
read inverse                three stages, from the corrected-beat registers through the syndrome formers to their registers, then to the bank channel register, then to the user port registers
==========================  =================================================================

5.3 Latency
-----------

Beat j of a group accepted in cycle T + j is on ``shp_data`` in cycle
T + j + 520. The latency is 520 cycles for every beat of every group without a
gap.

The plan's schedule had 519 cycles, with the data word of the traceback taken
from the bank read straight across the die into the east port registers. That
stage would have held the SRAM read (240 ps with the 10 % derate), the bank
multiplexer and about 90 um of wire over the ACS band and the survivor column,
followed by the code-bit XOR and the setup of the east port registers. No
estimate showed it over the period, but the wire crosses a macro column with no
repeater sites over it, and the latency is fixed at the ports once the channel
sequencers are scheduled against it. One cycle of the reserve was therefore
spent as deliberate margin. Two registers were added, both in cycle
T + 518 + j: the data word in the bank channel (``trace_word_q``) and the code
bits in ``shp_tbu``, which are XORed one cycle later. The lane-enable mask of
the traceback moves with them. It loads at the end of T + 518 and applies in
T + 519 to T + 774, so beat 255 of group g is masked with group g's enable and
not with that of group g + 1.

The limit of level ``shp`` (528 cycles) left a reserve of 8 cycles. Level
``shp_1100`` holds the latency at exactly 520 cycles, and one layout serves
both grades, so no reserve is left. A stage added anywhere must be removed
elsewhere.

5.4 Bank rotation
-----------------

A group holds its data bank from the first fill write to the last traceback
read. The following table gives the occupancy of one group, from the schedule
of 5.2.

==================  =====================  ===================
Bank                Access                 Cycles
==================  =====================  ===================
data, g mod 4       fill writes            T + 1 to T + 256
data, g mod 4       search reads           T + 257 to T + 512
data, g mod 4       idle                   T + 513 to T + 516
data, g mod 4       traceback reads        T + 517 to T + 772
survivor, g mod 2   decision writes        T + 261 to T + 516
survivor, g mod 2   traceback reads        T + 517 to T + 772
==================  =====================  ===================

Four data banks are needed. A group holds its data bank for 772 cycles, and
groups start at least 256 cycles apart. With back-to-back groups, group g + 3
starts filling at T + 769 while group g reads its bank until T + 772, so four
groups hold a data bank at once in cycles T + 769 to T + 772. With three banks
group g + 3 would write the bank that group g still reads. With four banks the
bank of group g is next written by group g + 4 at T + 1025, 253 cycles after its
last read (252 idle cycles between).

Two survivor banks are enough. A group holds its survivor bank from T + 261 to
T + 772, which is 512 cycles, exactly two group periods. Group g + 2 writes its
first decisions at T + 512 + 261 = T + 773, one cycle after the last traceback
read of group g, so no bypass is needed and no cycle is spare.

Within one group the accesses of the table above never share a cycle, and the
read of step 255 at T + 257 follows its write at T + 256. Every macro therefore
sees at most one access per cycle. A group with a gap is timed from its last beat (5.5),
and its later start only widens the spacing to the group before it.

5.5 Gaps in a group
-------------------

A cycle with ``wr_valid`` = 0 after beat 0 and before beat 255 of a group is a
protocol error. It is counted once per group, and the fill waits. The group is
then timed from its last beat, with T taken as the cycle of beat 255 minus 255.
Beat 255 appears exactly 520 cycles after it was accepted, and the 256 beats of
the group leave on 256 consecutive cycles ending there. Only the earlier beats
of that group see a longer latency.

5.6 Read-side latency
---------------------

A corrected beat taken in cycle C appears on ``usr_data`` in cycle C + 4. The
four registers are the corrected-beat register at the east edge, the syndrome
former register in the east band, a register in the bank channel that splits
the wire across the die, and the user-data port register at the west edge.

6. Control and status
=====================

The AHB-Lite slave on ``fab_clk`` holds the master copy of the configuration,
which is the four cost tables, ``ENABLE`` and the lane-enable mask. It captures
an address phase in and out of reset and stalls the data phase while the
register file is in reset or ``fab_rst_n`` is low. The pin leads the
synchronized reset by two edges, so a data phase ends only at an edge at which
the file is out of reset.

The slave sees both resets while ``fab_rst_n`` was low at its last edge
(``pin_rst_n_q``) and its copy of the core reset is asserted. A data phase that
waits then is refused with the two-cycle ERROR response and has no effect. The
transfer flag and the stall could otherwise hold each other from a random
power-up state when ``hready`` is taken from ``hreadyout``, and such a state
cannot be told from a captured transfer, so every waiting data phase ends this
way, and one that a random state left without a transfer ends idle. The copy
is taken from the ``core_rst_n`` pin through a two-stage synchronizer of its
own on ``fab_clk`` (``u_core_reset_fab_sync``), which puts the refusal of a
random power-up state within the first four ``fab_clk`` edges after both pins
fall.

A four-phase request and acknowledge handshake with two-stage ``shp_sync``
synchronizers copies the whole set into the core shadow, and the copy repeats
continuously. The fabric holding register (``u_cfg_cdc.config_holding_q``) has
no reset. It is loaded from the master copy only while ``fab_rst_n`` is high
and the handshake is idle, with the request and the synchronized acknowledge
both 0, in the same way as the status holding register below loads only out of
core reset. The data is therefore stable while the request is high. The reset
term is needed because a fabric reset forces the request low while the core can
still be about to capture a request raised just before the reset. The core
holds its acknowledge at 1 while its logic is in reset, so the fabric drops a
request raised before or early in a core reset, and the core takes no copy
until the fabric has seen the acknowledge fall and loaded a new one. A
configuration write is in the core shadow at most 16 ``fab_clk`` cycles plus 16
``core_clk`` cycles after its data phase completes.

A search takes the cost table of its group's zone and the lane enables from the
shadow in cycle T + 258 and keeps them for the group and its traceback. The
copies of the active cost table, the coded costs and the lane enables are
replicated in RTL so that no register drives more than 16 loads. Each copy is
named after its source register with a suffix and marked ``(* keep *)``,
because synthesis otherwise merges equal registers. The fanout report checks
that the copies survive synthesis and routing.

The status counters (groups accepted, groups emitted, segments read and
protocol errors) live on ``core_clk``. A second handshake copies them to the
fabric registers continuously. The core holding register has no reset and is
loaded from the counters only while the request and the acknowledge are both 0
and the core is out of reset, so a core reset cannot change it while the fabric
captures it. The fabric holds the status acknowledge at 1 from the first
``fab_clk`` edge that samples ``fab_rst_n`` low until its logic leaves reset,
so a copy that the core took before or early in a fabric reset is not
captured after it. A read returns a copy at most 32 ``fab_clk`` cycles old, and
the first copy of either handshake after a reset of either domain is taken
after that reset has ended.

7. Clocks
=========

The clocks are given in the following table. The SDC clock names equal the port
names.

=============  ========================  ==============  ====================================================
Clock          ``func``                  ``shift``       Notes
=============  ========================  ==============  ====================================================
``core_clk``   909 ps or 1,000 ps        10 ns           setup uncertainty 30 ps, hold 8 ps
``fab_clk``    2,272.5 ps or 2,500 ps    10 ns           setup uncertainty 75 ps, hold 8 ps, asynchronous
=============  ========================  ==============  ====================================================

``constraints/func.sdc`` takes the core period in ps from the environment
variable ``CORE_PERIOD_PS``, which each sign-off level sets in its ``func``
mode (909 for ``shp_1100``, 1000 for ``shp``). Where the variable is not set,
as in the flow, it takes ``core_period_ps`` from the flow's settings, which is
909, so the layout is closed at the faster grade.

The same file reads the fabric period from the variable ``FAB_PERIOD_PS``,
which defaults to 2,500 ps. Level ``shp`` and the flow use the default, and level
``shp_1100`` sets 2,272.5 ps, which is 2.5 core periods. The sign-off power
check requires the workload to run each clock at the period that the mode
signs off, and the testbench ties the fabric clock to 2.5 core periods
(section 14). Because 2,272.5 ps is tighter than the specification's
2,500 ps, the 1.1 GHz grade is signed off for a 400 MHz fabric with margin. A
chip at 1.1 GHz runs the fabric at 2.5 ns, and the directed test of section 14
covers the resets and the configuration at those clocks. Every port budget
stays in ns, the 1,250 ps of the north edge included.

Timing uses 5 % OCV on cells and nets, and 10 % on the SRAMs, which have a
typical view only. Setup is judged at SS, and hold at SS and FF. Every signal
that crosses between the clocks enters the other domain through a
``shp_sync`` or is the data of a holding register that is stable while it is
captured. Each such path is bounded by a maximum delay of 909 ps without a hold
check, in both directions, in both modes and at both grades, because one layout
must meet the faster grade. The bound is at most one period of the receiving
clock in every case, as 1.0 ns was at 1,000 ps, so the edge counts of section 13
hold at both grades. Each SRAM clock is gated with the SRAM's chip enable.

8. Resets
=========

8.1 Reset structure
-------------------

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous at the ports.
Each passes through a ``shp_reset_sync`` of two plain flops in its own domain,
and every control flop behind it has a synchronous reset. The AHB stall, the
AHB slave's sample of the pin and the status acknowledge also take the raw
``fab_rst_n``, and the slave's copy of the core reset takes the raw
``core_rst_n`` through a ``shp_sync`` on ``fab_clk`` (section 6). Datapath registers
whose contents are qualified by a valid flop (the fill, search and traceback
data words, the corrected-beat register) have no reset, because a reset valid
already keeps their contents from the ports. With ``scan_mode`` = 1 the
synchronizer passes the raw reset through. The clocks must run during reset.
The logic of a domain leaves reset at the third rising edge of its clock after
its reset port rises, which is the first edge at which it works normally.

8.2 Minimum lengths
-------------------

The minimum reset lengths are given in the following table.

===============  ================  ==========================  ============
Reset            Grade             Minimum low time            Time
===============  ================  ==========================  ============
``core_rst_n``   1.0 GHz           16 ``core_clk`` cycles      16 ns
``core_rst_n``   1.1 GHz           17 ``core_clk`` cycles      15.5 ns
``fab_rst_n``    both              4 ``fab_clk`` cycles        10 ns
===============  ================  ==========================  ============

A core reset of 16 ns meets both grades, because it is longer than 17 cycles
of 909 ps.

The synchronizer can add or lose one cycle at each end of the pulse, so a port
pulse of N cycles holds the logic in reset for at least N - 1 cycles.

The core reset must clear every flop, every pipeline and the status handshake.
An ungated flop is cleared at the first edge that sees the synchronized reset.
A gated flop is cleared at the same edge, because the reset is ORed into the
gate enable and passes the gate's latch in the low phase before that edge. The
minimum lengths still allow one more cycle for the latch. Every pipeline stage
carries its own valid flop, so the same edges clear every pipeline. The SRAM
contents are not cleared, and no word is read before it is written
again. When the core leaves reset, no status request may be on its way to the
fabric, and the acknowledge must be low or held at 1 by a fabric reset, so that
the holding register cannot load while the fabric still captures it. The
core's request falls in the first reset cycle. The fabric sees the low
request within three ``fab_clk`` edges (7.5 ns) and drops its acknowledge at the
next edge (10 ns). The core sees the low acknowledge within three ``core_clk``
edges more. The fabric's part is fixed in ns, so it takes more core cycles at
the faster grade. The following table counts the core cycles with the fabric
at 2.5 ns.

===================================================  ===========  ===========
Part of the core reset                               1,000 ps     909 ps
===================================================  ===========  ===========
fabric drops its acknowledge (10 ns)                 10 cycles    11 cycles
core sees the low acknowledge (three edges)          3 cycles     3 cycles
latch of the clock gates                             1 cycle      1 cycle
needed                                               14 cycles    15 cycles
logic reset of the minimum pulse (N - 1)             15 cycles    16 cycles
spare                                                1 cycle      1 cycle
===================================================  ===========  ===========

At 909 ps a 16-cycle pulse would give exactly the 15 cycles needed, with none
to spare, so the minimum at that grade is 17 cycles.

The configuration acknowledge is held at 1 from the first reset edge. The
fabric sees it within three ``fab_clk`` edges (7.5 ns) and raises no request
after that, and a request that it raised before reaches the core within three
``core_clk`` edges more (10.5 ns at 1,000 ps, 10.2 ns at 909 ps). The logic
reset of the minimum pulse lasts 15 ns at 1,000 ps and 14.5 ns at 909 ps, so
such a request arrives while the acknowledge is still held, and is
acknowledged without a load. The first configuration copy after the reset is
therefore taken after it.

The fabric reset must clear the register file, both handshakes at the fabric
end, and the core's shadow enable. A 4-cycle pulse holds the fabric logic in
reset for at least 3 ``fab_clk`` cycles (7.5 ns), which clears gated and
ungated flops alike. The synchronized fabric reset reaches the core through one
more ``shp_sync``, and a 7.5 ns pulse spans at least seven ``core_clk`` edges
at 1,000 ps and eight at 909 ps, so the core always sees it. The fabric's
request falls in the first reset cycle, and the core sees it and drops its
acknowledge within four ``core_clk`` edges (4 ns at 1,000 ps, 3.6 ns at
909 ps), so no configuration request is on its way when the fabric leaves
reset, and the core's acknowledge is low or held at 1 by a core reset.

At power-up the AHB slave first sees both resets in the cycle after the
``fab_clk`` edge at which its copy of the core reset is asserted, with
``fab_rst_n`` low at the edge before. The copy is asserted at the second
``fab_clk`` edge after ``core_rst_n`` falls, or the third if its synchronizer
resolves late, which is at most 7.5 ns after the pin falls. A data phase
left by the power-up state is refused in that cycle, and the slave is idle two
edges later. *shp_top Interface*, section 8.1, asks that ``fab_rst_n`` stay
low for 16 ns from the fall of ``core_rst_n`` at power-up, which covers that
edge with a setup time and more to spare.

The status acknowledge is set at the first ``fab_clk`` edge after ``fab_rst_n``
falls, or at the second if that flop resolves late, and is held until the
logic leaves reset. The core sees it within three ``core_clk`` edges (3 ns),
before the fourth edge after the pin falls. A request that the core raised
before then is sampled by the fabric's synchronizer at that edge or the fifth
and is at its output after the sixth at the latest. The logic of a 4-cycle
pulse leaves reset at the seventh edge or later, so that request meets the
held acknowledge and is not captured, and the first status copy after the
reset is taken after it.

8.3 Reset of one domain
-----------------------

A core reset alone drops every group in flight, so no further shaped beat of
them leaves. ``wr_ready``, ``shp_valid`` and ``usr_valid`` go to 0, the
counters clear, and the read side waits for a beat with ``cor_first`` = 1. The
continuous copy reloads the shadow from the fabric registers, and no AHB write
is needed. The next beat accepted is beat 0 of a group.

A fabric reset alone returns the fabric registers to their reset values. The
synchronized fabric reset clears the core's shadow enable but not its tables or
lane enables, so the core stops accepting at the next group boundary. Groups in
flight complete with the table and lane enables that they took. After the
reset the continuous copy reloads the shadow with the reset values.

The port-level outcome of each reset is given in *shp_top Interface*,
section 8.

9. Modes and scan
=================

The block has two modes, given in the following table.

===========  ====================================  ==============================
Mode         Settings                              Clocks
===========  ====================================  ==============================
``func``     ``scan_en`` = 0, ``scan_mode`` = 0    as in section 7
``shift``    ``scan_en`` = 1, ``scan_mode`` = 1    both at 10 ns (100 MHz)
===========  ====================================  ==============================

The design uses full scan with SDFH flops of the same flavour as the flops that
they replace. The flow swaps the flops after synthesis and stitches eight
chains by location after global placement. Chains 0 to 6 are on ``core_clk`` and
chain 7 on ``fab_clk``. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``,
and no chain ends on the first stage of a synchronizer. In RTL ``scan_in`` is
unread and ``scan_out`` is tied to 0. ``scan_en`` drives the test enable of every
clock gate, and ``scan_mode`` bypasses the reset synchronizers. In ``shift``
both resets are held released (``core_rst_n`` = ``fab_rst_n`` = 1), since the
tester shifts with the block out of reset.

10. Clock gating
================

Clock gates are ICG cells behind ``shp_clock_gate`` with test enable
``scan_en``. Every gate enable is ORed with the domain's synchronized reset, so
every gated flop sees its synchronous reset.

Each lane has two gates, because the search of group g + 1 and the traceback of
group g run at once. The search gate clocks the branch-cost unit and the ACS.
It is open while the lane is enabled for any group in the search pipeline, from
the cycle that loads that group's table (T + 258) through its last decisions
(end of T + 515). The windows of back-to-back groups overlap in two cycles. In
cycle T + 515 the ACS works on step 0 of group g while the branch-cost unit
looks up step 255 of group g + 1 with the table that it loaded at the end of
T + 514, so the gate follows the OR of both groups' lane enables. The
traceback gate is driven by the lane enable of the group being traced. The code
bits are masked by that group's lane enable from an ungated register, so a
disabled lane emits exactly w.

Further gates serve the fill (write port registers and inverse syndrome
former), the search read channel, the traceback read register
(``trace_word_q``), the read inverse and the configuration shadow. The
following table gives the window of each gate that follows a group, relative to
the group's T.

=========================  ======================  =====================================
Gate                       Open                    Reason for the end
=========================  ======================  =====================================
lane search                T + 258 to T + 515      last decisions registered
lane traceback             T + 518 to T + 773      last code bits registered
search read channel        T + 258 to T + 513      last search read registered
traceback read register    T + 518 to T + 773      last traceback data word registered
=========================  ======================  =====================================

The traceback read gate is enabled by ``trace_data_valid_q`` alone. The east
port registers, ``shp_data_q`` among them, take the ungated ``core_clk``, so
that no gate delay stands between them and the mean clock arrival that the
port budgets count from. ``shp_data_q`` loads 0 in every cycle without a valid
beat.

The fill gate is open while ``wr_ready`` is 1 or a fill write is due, the read
gate while any read-side stage holds a valid beat, and the shadow gate for a
shadow load or while the fabric reset is seen in the core.

Each SRAM wrapper has a gate of its own, enabled by the chip enable that
drives ``ce_in``. The macro's clock pin draws 1.345 pJ at every edge in the
Liberty view, whether ``ce_in`` is high or not, and the data banks are enabled
in 60 % of the cycles of the bench workload and the survivor banks in 80 %
(run r5, ``scripts/breakdown.py``).
The gate needs no reset term, because the macros hold no state that a reset
must clear.

11. Floorplan and clocking
==========================

11.1 Outline
------------

The core outline is a rectangle of height 1.4 times its width, with the long
edges west and east. It is sized for 54 % utilization at the start, counting the
synthesized cells with scan flops plus the macros. With the plan's estimate of
5,500 um² of cells and 8,256 um² of macros (six of 1,376 um²), the area is
(5,500 + 8,256) / 0.54 = 25,474 um². The width is the square root of
25,474 / 1.4, which is 134.9 um, so the core is about 135 x 189 um. The
1,376 um² is the macro's Liberty area. Its LEF outline of 16.72 x 84.0 um
covers 1,404 um², and counted that way the six macros take 8,427 um² and the
core grows to about 136 x 190 um. The trial synthesis replaced the estimate (run r0). Its netlist with scan flops
holds 5,994.7 um² of standard cells, and the six macros take 8,426.9 um² by
their LEF outline, so the core area is (5,994.7 + 8,426.9) / 0.54 = 26,707 um².
The width is the square root of 26,707 / 1.4, which is 138.1 um. Rounded up to
the placement site of 0.054 um the core is 138.24 um wide, and 1.4 times that,
rounded to whole rows of 0.270 um, gives 716 rows and a height of 193.32 um. The
following table gives the outline that results.

==============================  ====================
Item                            Value
==============================  ====================
core                            138.24 x 193.32 um
die (1.08 um margin each side)  140.40 x 195.48 um
aspect, height over width       1.398
utilization at the start        53.96 %
==============================  ====================

The flow takes this outline as fixed figures from its settings, so a later
netlist does not move it. The floorplan check reports the starting utilization
of each netlist against 54 %, and a move of more than one point is recorded
with its cause in the run record.

The flow's hold buffers, repeaters and clock tree of section 4 then raise the
utilization by several points (to 60.5 % in run r1), and the bands leave room
for them.

11.2 Bands
----------

Data flows west to east. The core is divided into the vertical bands of the
following table.

===========  ========================================================================================
x (um)       Contents
===========  ========================================================================================
0 to 16      write port registers, inverse syndrome formers, fill control, user-data port registers. AHB slave and configuration at the north end
16 to 33     ``u_data0`` (south, flush) and ``u_data1`` (north, flush), mirrored so the pins face east
33 to 49     bank channel: addresses, write data, read multiplexers, search and traceback read registers, read-inverse register, the eight branch-cost units
49 to 66     ``u_data2`` and ``u_data3``, pins facing west into the channel
66 to 104    eight ACS lanes as horizontal rows (about 28,000 cells, 47 % of the band)
104 to 121   ``u_surv0`` and ``u_surv1``, pins facing east
121 to 135   traceback units, syndrome formers
135 to 138   east port fence, 3.24 um wide, holding every ``cor_*`` and ``shp_*`` port register with its port and hold buffers
===========  ========================================================================================

Every band beside a macro is at least 14 um wide, so its rows get taps. The two
macros of a column are 84 um tall each, which leaves a 21 um gap between them
as a placement and routing channel. The macros block M1 to M4, so signals cross
them on M5 to M7.

11.3 Pins
---------

The pins are placed by edge as the following table shows.

=======  =================================================================================
Edge     Pins
=======  =================================================================================
West     ``wr_*``, ``usr_*``
East     ``shp_*``, ``cor_*``
North    AHB ports, ``fab_clk`` and ``fab_rst_n``, between x 0 and 66
South    ``core_clk`` (in the ACS band), ``core_rst_n``, scan ports
=======  =================================================================================

Every ``cor_*`` input is captured and every ``shp_*`` output launched by a
register beside its pin. These registers, with the buffers between them and
their pins, sit in a placement fence of their own (region ``east_ports``)
3.24 um wide along the east edge of the core, which keeps every other cell
out. The flow places each of them in the row of its pin and adds the cells of
every later repair to the fence before it legalizes. Every other output is
driven straight from a flop, and every other input goes straight into one.

11.4 Clocking
-------------

``core_clk`` enters on the south edge in the ACS band, which holds the largest
group of flops, and the tree is built from there to the bands on both sides.
The port budgets count from the mean clock arrival at the registers, and the
west port registers are kept near the mean insertion delay. ``fab_clk`` enters
on the north edge beside the AHB slave, and its tree serves the north end of
the west band only.

The east port registers take the ungated ``core_clk`` (section 10). An east
input has a minimum input delay of 0 from the mean clock, so the hold check
at FF needs delay equal to the register's lag behind the mean at FF plus about
22 ps (the derate of the capture clock, the hold time and the uncertainty,
less the port buffer), and that delay costs about 2.4 times as much at SS, out
of the 229 ps inside the block (section 13). A register ahead of the mean at
SS costs setup one for one. Wire delay hardly shrinks from SS to FF while
cell delay falls to about 0.56 of it, so a clock path that carries more wire
than the mean register's trails the mean by more at FF than at SS.

The tree stage therefore hangs each group of east leaves that share a driver
and hold mostly east port registers on a branch of clock buffers of its own:
one beside the leaves, just west of the fence, and up to three more spaced
evenly towards the tree net that feeds the branch. The feed is the net two
levels above the leaves' own or its neighbour on either side, and the branch
has one to four buffers, chosen for the group's estimated arrival nearest
16 ps ahead of the mean at SS, with no lag at FF and no leaf more than 24 ps
ahead at SS. A feed level is worth about 45 ps at SS and a buffer about 15 ps.
An east register on a leaf that it shares with other registers and still more
than 24 ps ahead moves to the nearest branch leaf within 30 um. The branch is
mostly cell delay, so it scales between corners as the mean does. Hold on the
east inputs is repaired only in the ECO round, on routed parasitics. The
global-route stage leaves them alone, because delay sized on its estimates
proved far larger than the inputs need. After the ECO round's route, a hold
delay cell on a path with under 20 ps of setup takes the next faster
threshold, with the same layout, where every pin of the cell keeps 9 ps of
hold. Section 13 gives the window that results.

The second stage of the core reset synchronizer
(``u_core_reset_sync.stage2_q``) is clocked from higher up the tree, at least
80 ps ahead of the mean register arrival. At 909 ps the synchronized reset
reaches about 4,000 synchronous resets through a buffer tree of a dozen
levels, and at placement that distribution was up to 116 ps short. The input
of the second stage comes straight from the first stage, and the early capture
only eases that path for hold.

12. Power grid, layers and cells
================================

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps,
and M8 and M9 straps, with the block's ``VDD`` and ``VSS`` pins on M9. The
macros have their supply pins on M4. M5 and M6 straps both run across them with
M5 to M6 vias, so M7 to M9 feed each macro directly. By the plan's estimate a
macro fed through M5 alone, with its current carried up to 84 um to the nearest
M6 strap, drops about 29 mV, more than twice the budget of section 13.

LVT is the base flavour for flops and clock buffers. SLVT is used only where the
ACS recursion needs it, at most 28 % of the cells. RVT may be used off the
critical paths.

Spare cells in clusters allow a functional fix after the masks are made to be
carried out in the metal and via layers alone. Each cluster contains the cells
of the following table. The gates are those that an ECO most often needs and
that the netlist uses most (AO21x1, INVx1, NOR2x1 and NAND2x1 lead its count of
logic cells). The library has no multiplexer cell, so an AO22x1 with an inverter
on the select stands in for one. The flop is the design's own scan flop without
reset, and a synchronous reset is built from the gates as in the RTL.

==============  ==============  ===========  ============================================
Spare           Master          Inputs tied  Typical use
==============  ==============  ===========  ============================================
``inv1``        INVx1           low          inversion, select of a multiplexer
``inv2``        INVx2           low          inversion of a loaded net
``buf2``        BUFx2           low          hold delay, short repeater
``buf4``        BUFx4f          low          repeater of a long or loaded net
``nand2``       NAND2x1         high         qualifier, decode
``nor2``        NOR2x1          low          qualifier, synchronous reset
``aoi21``       AOI21x1         low          set and hold term of a flag
``oai21``       OAI21x1         high         clear and hold term of a flag
``ao21``        AO21x1          low          set and hold term without inversion
``ao22``        AO22x1          high         two-input multiplexer, load enable
``xor2``        XOR2x2          high         parity, comparison, polarity fix
``xnor2``       XNOR2x2         high         comparison
``dff``         SDFHx1          low          new state bit, pipeline stage
``tielo``       TIELOx1         (driver)     constant 0, tie of the cluster's inputs
``tiehi``       TIEHIx1         (driver)     constant 1, tie of the cluster's inputs
==============  ==============  ===========  ============================================

The clusters take between 1 % and 2 % of the standard-cell area, about 1.5 %,
and are spread over the whole standard-cell area. Every register lies within
20 um (Manhattan, cell centre to cell centre) of a spare of each type. Each
cluster's inputs are tied to its own ``tielo`` or ``tiehi``, outputs are open,
and no spare joins a scan chain. The gates and ties are ``dont_touch``.

The spare flop's clock pin is on a leaf of the clock that most registers around
the cluster use, ``core_clk`` or ``fab_clk``. A flop whose clock pin is tied is
an unclocked register to the timer and fails the sign-off constrained check, and
an ECO on it would also have to route a new clock connection. A clocked spare
flop with its D input standing costs its clock pin's energy, about 0.9 uW at
1 GHz from the TT Liberty view, or some 0.06 mW for 65 flops plus their share
of the tree. An ECO that needs the flop on the other clock moves its clock pin
to a nearby leaf of that clock.

13. Derived sizes and margins
=============================

The main sizes and margins follow from the rules above, as the following table
summarizes for both grades. The derivations are given below it, with the port
budgets and crossing bounds in tables of their own.

============================  ===================================  ===================================
Quantity                      1,000 ps                             909 ps
============================  ===================================  ===================================
Branch cost (definition)      0 to 60                              0 to 60
Coded cost (registered)       0 to 30, 5 bits                      0 to 30, 5 bits
Worst compared difference     376, below 512                       376, below 512
Path metric                   10 bits                              10 bits
Latency reserve               8 cycles (528 - 520)                 none
SRAM read stage               240 ps of 1,000 ps (estimate)        240 ps of 909 ps (estimate)
IR drop budget                12.6 mV per rail                     12.6 mV per rail
SRAM current at 0.63 V        6.3 mA (4 mW)                        7.0 mA (4.4 mW)
============================  ===================================  ===================================

**Branch cost.** Four cell costs of at most 15 add up to at most 60. The coded
cost of 3.3 holds cells 1 and 3 only, so it is at most 30 and needs 5 bits. The
four coded costs of a lane take 20 bits, and the four copies of section 6 take
80 register bits per lane. Up to release 1.2 the full branch cost was
registered, 6 bits and 96 register bits per lane. Its lookup stage, from the
search read register to that register, had the least register-to-register
slack of run r9, +44.1 ps at 1,000 ps, which is about 47 ps short at 909 ps.
Leaving out cells 0 and 2 removes two lookups and one adder level from the
stage. The stage stays one cycle, so the stage count and the latency are
unchanged.

**Metric width.** The metrics held in the ACS differ from those of 3.3 by the
same amount in every state, so every compared difference is the same in both,
and it is bounded here with coded costs. At step 255 the compared successor
metrics differ by at most 256, and the coded costs by at most 30. After n steps
the states that can reach state 0 have metrics of at most 30 n, and the others
lie between 256 and 256 + 30 n. The worst compared difference therefore grows
to 256 + 30 x 3 + 30 = 376 at step 252. From step 251 down every state reaches
every other within four steps, so the metrics of one step spread by at most 120,
and no compared difference exceeds 150. Because 376 < 512, the sign of the
10-bit modulo difference equals the sign of the true difference. The chosen
path always ends in state 0. A path that ends elsewhere can be brought to state
0 by changing its last four inputs, which costs at most 120 and so less than
the start penalty of 256.

**Latency reserve.** The schedule of 5.2 gives 520 cycles. Against the limit of
528 at level ``shp`` that leaves 8 cycles for balancing stages, but level
``shp_1100`` allows exactly 520 and the layout is shared (5.3).

**Port budgets.** A port budget is fixed in ns at both grades, so the room
inside the block is the period less the budget and the setup uncertainty. The
following table gives it for each group of ports in ``func``.

=================================================================  ==========  =========  ==========  ==========
Ports                                                              Clock       Outside    1,000 ps    909 ps
=================================================================  ==========  =========  ==========  ==========
east (``shp_*``, ``cor_*``)                                        core_clk    650 ps     320 ps      229 ps
west (``wr_*``, ``usr_*``)                                         core_clk    400 ps     570 ps      479 ps
``scan_en``, ``scan_mode``, scan chains 0 to 6                     core_clk    500 ps     470 ps      379 ps
north (``h*``), ``fab_rst_n``, scan chain 7                        fab_clk     1,250 ps   1,175 ps    947.5 ps
=================================================================  ==========  =========  ==========  ==========

The scan ports keep 500 ps at 909 ps rather than half the period, because a
chip that integrated the 1.0 GHz part routes them alike. ``core_rst_n`` feeds
a synchronizer in each domain, so it has no budget against either clock, and
its path from the pin to each first stage is bounded to 500 ps instead. The
fabric ports are counted at the sign-off period of ``fab_clk`` (section 7),
which is 2,272.5 ps at level ``shp_1100``. In the chip, with the fabric at
2.5 ns, they keep 1,175 ps at both grades.

The east edge is the tight case. At 909 ps its 229 ps must hold the port
register's setup time, its clock offset from the mean arrival and, on an
input, any hold delay at SS. An input's minimum delay is 0 from the mean clock,
so hold at FF needs a delay of the register's lag behind the mean plus its hold
time plus the 8 ps hold uncertainty, and that delay costs two to three times as
much at SS. Every east input and output therefore goes straight between its
pin and a register beside it (11.3) on the ungated clock (section 10). An east
input closes when the hold delay that it needs at FF, scaled to SS, plus the
register's setup time and clock offset at SS fits in 229 ps. The clock tree
trades the hold delay against that offset by placing the east registers ahead
of the mean at FF (11.4).

**SRAM read stage.** The macro's read data is valid 218 ps after the clock,
which is 240 ps with the 10 % derate. The search read stage holds only this
read, the bank multiplexer and the short wire into the bank channel register.
The lookups of cells 1 and 3 and the coded-cost sums take the next cycle.

**IR drop.** The specification's limit is 2 % per rail. At the SS supply of
0.63 V this is 12.6 mV. The sign-off IR check runs at the typical corner, whose
supply is 0.7 V, where 2 % is 14 mV. The design holds to 12.6 mV on each of
``VDD`` and ``VSS``, so it also meets the limit at the slow corner's supply.

**Crossing bounds.** Each step of a four-phase handshake takes three edges of
the receiving clock, two for the synchronizer and one to respond. A
round of the configuration handshake is therefore 6 ``fab_clk`` and 6
``core_clk`` edges. A write that just misses a load waits at most one round for
the next, and the shadow takes the data three ``core_clk`` edges after that
load, so the write is in the shadow within 6 ``fab_clk`` plus 9 ``core_clk``
cycles. The bound of 16 plus 16 cycles leaves room for the phase of the two
clocks. A status round is likewise 6 ``fab_clk`` and 6 ``core_clk`` edges, and
a read sees data that is at most one round plus the load-to-capture time of
3 ``fab_clk`` and 1 ``core_clk`` edges old, against the bound of 32 ``fab_clk``
cycles (80 ns). These counts hold at both grades, and the following table gives
the times that they make with the fabric at 2.5 ns.

==========================================  ======================  ======================
Bound                                       1,000 ps                909 ps
==========================================  ======================  ======================
configuration copy, 6 fab + 9 core          15 + 9 = 24 ns          15 + 8.2 = 23.2 ns
configuration bound, 16 fab + 16 core       40 + 16 = 56 ns         40 + 14.5 = 54.5 ns
status round, 6 fab + 6 core                15 + 6 = 21 ns          15 + 5.5 = 20.5 ns
status copy age, round + 3 fab + 1 core     29.5 ns (11.8 fab)      28.9 ns (11.5 fab)
==========================================  ======================  ======================

A metastable first flop can make a synchronizer one edge late. With one late
edge at every step, the configuration copy takes about 8 ``fab_clk`` plus 11
``core_clk`` cycles, about 30 ns, and the worst status copy age measured with
late synchronizers is 34 ns. Both stay well inside the bounds of 16 plus 16
cycles (54.5 ns at 909 ps) and 32 ``fab_clk`` cycles (80 ns).

The reset bounds that mix the two clocks are derived in 8.2.

14. Figures of the testbench
============================

The testbench prints the figures of the following table. Latency counts only
beats of groups that had no gap and no reset.

================================  ========================================================================
Line                              Meaning
================================  ========================================================================
``FIGURE lanes N``                value of ``LANES``
``FIGURE user_bits_per_cycle X``  accepted user bits per core cycle over a window of back-to-back groups
``FIGURE latency_min_cycles N``   least write-to-output latency over every checked beat of the run
``FIGURE latency_max_cycles N``   greatest write-to-output latency over every checked beat of the run
================================  ========================================================================

The testbench takes the core period in ns as the plusarg ``+period_ns`` and runs
``fab_clk`` at 2.5 core periods. The runs of level ``shp_1100``, its power
workload among them, therefore run the core at 909 ps and the fabric at
2.2725 ns, the period at which that level signs off ``fab_clk`` (section 7),
and the runs of level ``shp`` run 1,000 ps and 2.5 ns. At 2.2725 ns the fabric
is faster than in the chip, so the fabric's share of the power at
1.1 GHz is taken slightly high, and the reset and crossing cases of that level
take fewer core cycles than at the grade's own clocks. The directed test in
``tests/grade`` runs the reset and configuration cases at those clocks, the
core at 909 ps and the fabric at 2.5 ns, with the core reset at the minimum of
8.2.

The project's own scripts measure what the sign-off command does not measure,
which is the SLVT share, register fanout in the three distributions, the stage
table, utilization, clock skew and insertion delay. The run records in
``runs/`` hold them.

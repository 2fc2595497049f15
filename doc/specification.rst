=======================
shp_top Specification
=======================

1. Design
=========

The block ``shp_top`` shapes QLC program data for four ONFI channels and
inverts the shaping on read. It is hardened flat on ASAP7 as the single
sign-off level ``shp``. Eight lanes (parameter ``LANES``) each take one 15-bit
user step per core cycle and map it onto four QLC cells through the product's
Gray map. Each lane runs a 16-state, rate 1/2 shaping code over a buffered group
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

The targets below are the specification's limits. The sign-off configuration
holds them, and no target is relaxed.

=========================  ==================================================================
Target                     Value
=========================  ==================================================================
Core clock                 1.0 GHz (1,000 ps) at SS, 0.63 V, 100 C. Hold at SS and FF
Fabric clock               400 MHz (2,500 ps), asynchronous to the core clock
Uncertainty                setup 30 ps on ``core_clk`` and 75 ps on ``fab_clk``, hold 8 ps
Modes                      functional, and scan shift at 100 MHz
Test                       full scan, synchronous resets and clock gating throughout
Throughput                 15 user bits per lane per core cycle (120 at eight lanes)
Lanes                      7 to 8
Latency                    at most 528 core cycles from write input to shaped output, identical for every beat
West edge                  400 ps input and output delay (write input, user-data output)
East edge                  650 ps input and output delay (channel interface)
North edge                 1,250 ps (AHB-Lite)
Outline                    rectangle, 1.4:1, long edges west and east, 54 % starting utilization
Layers                     signals on M1 to M7, M8 and M9 carry power
Vt mix                     SLVT at most 28 % of cells, LVT unrestricted
Static IR drop             2 % per rail, with 4 mW per SRAM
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
``shp_bmu`` (per lane)         local cost-table copy, cell cost lookups, four branch costs                  5,000
``shp_tbu`` (per lane)         4-bit traceback state, code bits, masking by the lane enable                 1,000
``shp_wr_if``, ``shp_isf``     write port registers, beat and group count, zone capture, ``wr_ready``, ISF  1,500
``shp_bank_ctl``               bank rotation, addresses, zone per bank, read-data multiplexers              4,000
``shp_sh_out``                 east output port registers                                                   300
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
branch costs of step k registered                                end of T + 259 + (255 - k)  end of T + 514 - k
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
deepened, because the latency leaves only the reserve of 5.3.

==========================  =================================================================
Stage                       Path
==========================  =================================================================
fill                        west port registers, inverse syndrome former, data bank write
search read                 data bank read, bank multiplexer, bank channel register
branch cost                 bank channel register, 16:1 cost lookups, four-cost sums, branch-cost register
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
not with that of group g + 1. The 9-cycle reserve between 519 and the limit of
528 cycles leaves 8 cycles.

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
which is the four cost tables, ``ENABLE`` and the lane-enable mask. A four-phase
request and acknowledge handshake with two-stage ``shp_sync`` synchronizers
copies the whole set into the core shadow, and the copy repeats continuously.
The fabric holding register has no reset and is loaded from the master copy only
while the request and the synchronized acknowledge are both 0. The data is
therefore stable while the request is high. A configuration write is in the core
shadow at most 16 ``fab_clk`` cycles plus 16 ``core_clk`` cycles after its data
phase completes.

A search takes the cost table of its group's zone and the lane enables from the
shadow in cycle T + 258 and keeps them for the group and its traceback. The
copies of the active cost table, the branch costs and the lane enables are
replicated in RTL so that no register drives more than 16 loads. Each copy is
named after its source register with a suffix and marked ``(* keep *)``,
because synthesis otherwise merges equal registers. The fanout report checks
that the copies survive synthesis and routing.

The status counters (groups accepted, groups emitted, segments read and
protocol errors) live on ``core_clk``. A second handshake copies them to the
fabric registers continuously. The core holding register has no reset and is
loaded from the counters only while the request and the acknowledge are both 0
and the core is out of reset, so a core reset cannot change it while the fabric
captures it. A read returns a copy at most 32 ``fab_clk`` cycles old.

7. Clocks
=========

The clocks are given in the following table. The SDC clock names equal the port
names.

=============  ===========  ==============  ====================================================
Clock          ``func``     ``shift``       Notes
=============  ===========  ==============  ====================================================
``core_clk``   1,000 ps     10 ns           setup uncertainty 30 ps, hold 8 ps
``fab_clk``    2,500 ps     10 ns           setup uncertainty 75 ps, hold 8 ps, asynchronous
=============  ===========  ==============  ====================================================

Timing uses 5 % OCV on cells and nets, and 10 % on the SRAMs, which have a
typical view only. Setup is judged at SS, and hold at SS and FF. Every signal
that crosses between the clocks enters the other domain through a
``shp_sync`` or is the data of a holding register that is stable while it is
captured. Each such path is bounded by a maximum delay of 1.0 ns without a hold
check. Each SRAM clock is gated with the SRAM's chip enable.

8. Resets
=========

8.1 Reset structure
-------------------

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous at the ports.
Each passes through a ``shp_reset_sync`` of two plain flops in its own domain,
and every control flop behind it has a synchronous reset. Datapath registers
whose contents are qualified by a valid flop (the fill, search and traceback
data words, the corrected-beat register) have no reset, because a reset valid
already keeps their contents from the ports. With ``scan_mode`` = 1 the
synchronizer passes the raw reset through. The clocks must run during reset.
The logic of a domain leaves reset at the third rising edge of its clock after
its reset port rises, which is the first edge at which it works normally.

8.2 Minimum lengths
-------------------

The minimum reset lengths are given in the following table.

===============  ==========================  ============
Reset            Minimum low time            Time
===============  ==========================  ============
``core_rst_n``   16 ``core_clk`` cycles      16 ns
``fab_rst_n``    4 ``fab_clk`` cycles        10 ns
===============  ==========================  ============

The synchronizer can add or lose one cycle at each end of the pulse, so a port
pulse of N cycles holds the logic in reset for at least N - 1 cycles.

The core reset must clear every flop, every pipeline and the status handshake.
An ungated flop is cleared at the first edge that sees the synchronized reset.
A gated flop is cleared at the same edge, because the reset is ORed into the
gate enable and passes the gate's latch in the low phase before that edge. The
minimum lengths still allow one more cycle for the latch. Every pipeline stage
carries its own valid flop, so the same edges clear every pipeline. The SRAM
contents are not cleared, and no word is read before it is written
again. The status handshake must be idle at both ends when the core leaves
reset, so that the holding register cannot load while the fabric still captures
it. The core's request falls in the first reset cycle. The fabric sees the low
request within three ``fab_clk`` edges (7.5 ns) and drops its acknowledge at the
next edge (10 ns). The core sees the low acknowledge within three ``core_clk``
edges more (13 ns). The 15 cycles of logic reset that a 16-cycle pulse gives
cover these 13 cycles and the cycle allowed for the latch, with one to spare.

The fabric reset must clear the register file, both handshakes at the fabric
end, and the core's shadow enable. A 4-cycle pulse holds the fabric logic in
reset for at least 3 ``fab_clk`` cycles (7.5 ns), which clears gated and
ungated flops alike. The synchronized fabric reset reaches the core through one
more ``shp_sync``, and a 7.5 ns pulse spans at least seven ``core_clk`` edges,
so the core always sees it. The fabric's request falls in the first reset
cycle, and the core sees it and drops its acknowledge within four ``core_clk``
edges (4 ns), so the configuration handshake is idle at both ends before the
fabric leaves reset. The status handshake sets no bound, because the core
changes its holding register only while its own request is low, and the fabric
captures it only after it sees that request rise.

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
former), the search read channel, the traceback and east output, the read
inverse and the configuration shadow. The following table gives the window of
each gate that follows a group, relative to the group's T.

=========================  ======================  =====================================
Gate                       Open                    Reason for the end
=========================  ======================  =====================================
lane search                T + 258 to T + 515      last decisions registered
lane traceback             T + 518 to T + 773      last code bits registered
search read channel        T + 258 to T + 513      last search read registered
traceback and east output  T + 518 to T + 775      ``shp_data`` loads 0 after beat 255
=========================  ======================  =====================================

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
121 to 135   traceback units, east port registers, corrected-beat registers, syndrome formers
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

The east ports are driven and captured only by flops placed at the east edge,
and every other output is driven straight from a flop and every other input
goes straight into one.

11.4 Clocking
-------------

``core_clk`` enters on the south edge in the ACS band, which holds the largest
group of flops, and the tree is built from there to the bands on both sides.
The port budgets count from the mean clock arrival at the registers, so the
port registers at the west and east edges are kept near the mean insertion
delay.
``fab_clk`` enters on the north edge beside the AHB slave, and its tree serves
the north end of the west band only.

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
summarizes. The derivations are given below it.

============================  ===============================================
Quantity                      Value
============================  ===============================================
Branch cost                   0 to 60, 6 bits
Worst compared difference     496, below 512
Path metric                   10 bits
Latency reserve               8 cycles (528 - 520)
East budget inside            350 ps
West budget inside            600 ps
North budget inside           1,250 ps
SRAM read stage               240 ps of the 1,000 ps period (estimate)
IR drop budget                12.6 mV per rail
Configuration copy            6 ``fab_clk`` + 9 ``core_clk`` cycles, within 16 + 16
Status copy age               about 12 ``fab_clk`` cycles, within 32
============================  ===============================================

**Branch cost.** Four cell costs of at most 15 add up to at most 60, which
needs 6 bits.

**Metric width.** At step 255 the compared successor metrics differ by at most
256, and the branch costs by at most 60. After n steps the states that can reach
state 0 have metrics of at most 60 n, and the others lie between 256 and
256 + 60 n. The worst compared difference therefore grows to
256 + 60 x 3 + 60 = 496 at step 252. From step 251 down every state reaches
every other within four steps, so the metrics of one step spread by at most 240,
and no compared difference exceeds 300. Because 496 < 512, the sign of the
10-bit modulo difference equals the sign of the true difference. The chosen
path always ends in state 0. A path that ends elsewhere can be brought to state
0 by changing its last four inputs, which costs at most 240 and so less than
the start penalty of 256.

**Latency reserve.** The schedule of 5.2 gives 520 cycles against the limit of
528, which leaves 8 cycles for balancing stages.

**Port budgets.** The east edge leaves 1,000 - 650 = 350 ps inside the block,
of which the setup uncertainty takes 30 ps. The 128 output bits and 128 input
bits therefore go straight between the port and a flop at the east edge. The
west edge leaves 600 ps, and the north edge 1,250 ps of the ``fab_clk`` period.

**SRAM read stage.** The macro's read data is valid 218 ps after the clock,
which is 240 ps with the 10 % derate. The search read stage holds only this
read, the bank multiplexer and the short wire into the bank channel register.
The cost lookup and the four-cost sum take the next cycle.

**IR drop.** The specification's limit is 2 % per rail. At the SS supply of
0.63 V this is 12.6 mV. The sign-off IR check runs at the typical corner, whose
supply is 0.7 V, where 2 % is 14 mV. The design holds to 12.6 mV on each of
``VDD`` and ``VSS``, so it also meets the limit at the slow corner's supply. At
4 mW each, a macro draws about 6.3 mA at 0.63 V.

**Crossing bounds.** Each step of a four-phase handshake takes at most three
edges of the receiving clock, two for the synchronizer and one to respond. A
round of the configuration handshake is therefore 6 ``fab_clk`` and 6
``core_clk`` edges. A write that just misses a load waits at most one round for
the next, and the shadow takes the data three ``core_clk`` edges after that
load, so the write is in the shadow within 6 ``fab_clk`` plus 9 ``core_clk``
cycles. The bound of 16 plus 16 cycles leaves room for the phase of the two
clocks. A status round is likewise 6 ``fab_clk`` and 6 ``core_clk`` edges, or
21 ns. A read sees data that is at most one round plus the load-to-capture time
of 3 ``fab_clk`` and 1 ``core_clk`` edges old, about 30 ns or 12 ``fab_clk``
cycles, against the bound of 32.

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

The project's own scripts measure what the sign-off command does not measure,
which is the SLVT share, register fanout in the three distributions, the stage
table, utilization, clock skew and insertion delay. No figure has been measured
yet. The run records in ``runs/`` will hold them.

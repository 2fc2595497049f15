===================
shp_top Interface
===================

1. Overview
===========

``shp_top`` has a write port and a user-data port on its west edge, the channel
interface on its east edge, an AHB-Lite register slave on its north edge, and
clocks, resets and scan on its south edge. Every port on the west and east
edges is on ``core_clk``, and the AHB ports are on ``fab_clk``. The widths below
are given for ``LANES`` = 8. With ``LANES`` = 7 the user data is 105 bits and
the cell data 112 bits wide. The coding of a step is defined in *shp_top
Specification*, section 3.

The block comes in two speed grades from one layout, with ``core_clk`` at
1.0 GHz (1,000 ps) or 1.1 GHz (909 ps). Every port, budget, latency in cycles
and behaviour given here is the same at both grades, and only the minimum core
reset of section 8.1 differs. The grades are defined in *shp_top
Specification*, section 2.

A port budget is the delay outside the block, counted from the mean clock
arrival at the port registers. The budgets below apply in ``func`` and are the
same in ns at both grades. Every port of the block also has a budget of 40 % of
the 10 ns period in the ``shift`` mode.

2. Ports
========

2.1 Clocks and resets
---------------------

The clock and reset ports are listed in the following table.

===============  ===  =====  ==========  ===============  ==========================================
Port             Dir  Width  Clock       Budget           Meaning
===============  ===  =====  ==========  ===============  ==========================================
``core_clk``     in   1                                   core clock, 1.1 GHz or 1.0 GHz by grade
``core_rst_n``   in   1      async       500 ps           core reset, active low, bounded to each of its two synchronizers
``fab_clk``      in   1                                   fabric clock, 400 MHz at both grades, asynchronous to ``core_clk``
``fab_rst_n``    in   1      async       1,250 ps         fabric reset, active low, timed on ``fab_clk``
===============  ===  =====  ==========  ===============  ==========================================

The fabric clock runs at 2.5 ns in the chip at both grades. The sign-off of
the 1.1 GHz grade times ``fab_clk`` at 2,272.5 ps in ``func`` (2.5 core
periods), which is tighter than 2.5 ns, so that grade is signed off for a
400 MHz fabric with margin. The budgets of the fabric ports stay in ns,
1,250 ps on the north edge.

2.2 Write and user-data ports
-----------------------------

The west-edge ports are listed in the following table.

===============  ===  =====  ==========  ===============  ==========================================
Port             Dir  Width  Clock       Budget           Meaning
===============  ===  =====  ==========  ===============  ==========================================
``wr_valid``     in   1      core_clk    400 ps           write beat valid
``wr_ready``     out  1      core_clk    400 ps           write beat ready
``wr_data``      in   120    core_clk    400 ps           step of lane l at bits 15l+14:15l. Bit 14 of a lane is the syndrome bit, bits 13:0 the straight bits
``wr_zone``      in   2      core_clk    400 ps           word-line zone of the group, sampled with beat 0
``usr_valid``    out  1      core_clk    400 ps           user beat valid
``usr_first``    out  1      core_clk    400 ps           marks the user beat of beat 0 of a segment
``usr_data``     out  120    core_clk    400 ps           recovered user data, same layout as ``wr_data``, 0 while ``usr_valid`` = 0
===============  ===  =====  ==========  ===============  ==========================================

2.3 Channel ports
-----------------

The east-edge ports are listed in the following table. Each is launched or
captured by a register beside its pin on the ungated ``core_clk``.

===============  ===  =====  ==========  ===============  ==========================================
Port             Dir  Width  Clock       Budget           Meaning
===============  ===  =====  ==========  ===============  ==========================================
``shp_valid``    out  1      core_clk    650 ps           shaped beat valid
``shp_data``     out  128    core_clk    650 ps           cell word of lane l at bits 16l+15:16l, cell c label at bits 4c+3:4c of the word, 0 while ``shp_valid`` = 0
``cor_valid``    in   1      core_clk    650 ps           corrected beat valid
``cor_first``    in   1      core_clk    650 ps           marks beat 0 of a segment
``cor_data``     in   128    core_clk    650 ps           corrected cell words, same layout as ``shp_data``
===============  ===  =====  ==========  ===============  ==========================================

2.4 AHB-Lite ports
------------------

The north-edge ports are listed in the following table.

===============  ===  =====  ==========  ===============  ==========================================
Port             Dir  Width  Clock       Budget           Meaning
===============  ===  =====  ==========  ===============  ==========================================
``hsel``         in   1      fab_clk     1,250 ps         slave select
``haddr``        in   12     fab_clk     1,250 ps         byte address
``htrans``       in   2      fab_clk     1,250 ps         transfer type, bit 1 set for NONSEQ and SEQ
``hwrite``       in   1      fab_clk     1,250 ps         write when 1
``hsize``        in   3      fab_clk     1,250 ps         transfer size, 0 to 2
``hburst``       in   3      fab_clk     1,250 ps         not used
``hprot``        in   4      fab_clk     1,250 ps         not used
``hmastlock``    in   1      fab_clk     1,250 ps         not used
``hready``       in   1      fab_clk     1,250 ps         previous transfer on the bus complete
``hwdata``       in   32     fab_clk     1,250 ps         write data, in the data phase
``hreadyout``    out  1      fab_clk     1,250 ps         0 inserts a wait state
``hresp``        out  1      fab_clk     1,250 ps         1 (ERROR) for a refused transfer, 8.2
``hrdata``       out  32     fab_clk     1,250 ps         read data, in the data phase
===============  ===  =====  ==========  ===============  ==========================================

2.5 Scan ports
--------------

The scan ports are listed in the following table. The testbench holds
``scan_en``, ``scan_mode`` and ``scan_in`` at 0.

===============  ===  =====  ==========  ===============  ==========================================
Port             Dir  Width  Clock       Budget           Meaning
===============  ===  =====  ==========  ===============  ==========================================
``scan_in``      in   8      per chain   500 / 1,250 ps   chain inputs, chain i at bit i. Unread in RTL
``scan_out``     out  8      per chain   500 / 1,250 ps   chain outputs. Tied to 0 in RTL
``scan_en``      in   1      core, fab   500 ps           shift enable, 1 in ``shift``
``scan_mode``    in   1      core, fab   500 ps           test mode, 1 in ``shift``. Bypasses the reset synchronizers
===============  ===  =====  ==========  ===============  ==========================================

Chains 0 to 6 are on ``core_clk`` and chain 7 on ``fab_clk``. In ``func`` the
chain ports of ``core_clk``, ``scan_en`` and ``scan_mode`` have a budget of
500 ps on ``core_clk``, and the ports of chain 7 one of 1,250 ps on
``fab_clk``. In ``shift`` ``scan_en`` reaches the scan flops and clock gates of
both domains, and each domain captures it against its own clock with the 40 %
budget of that mode.

3. Write port
=============

A write beat is accepted at a rising edge of ``core_clk`` where ``wr_valid``
and ``wr_ready`` are both 1. Beats are counted 0 to 255 in each group, and
``wr_zone`` is sampled with beat 0 only.

A cycle is named by the rising edge of its clock that ends it: an input in
cycle T is sampled at that edge, and an output in cycle T is on the port just
before it.

``wr_ready`` changes only between groups, that is when the next beat accepted
would be beat 0. It is then 1 exactly when the core logic is out of reset and
the shadow of ``CTRL.ENABLE`` is 1. Once beat 0 is accepted, ``wr_ready`` stays
1 until beat 255 is accepted.

The host keeps ``wr_valid`` at 1 from beat 0 to beat 255 of a group. A cycle
with ``wr_valid`` = 0 between groups is normal. A cycle with ``wr_valid`` = 0
after beat 0 and before beat 255 is a protocol error, which the following table
describes together with the other cases of the write port.

=========================================  ==========================================================================
Case                                       Outcome
=========================================  ==========================================================================
groups back to back                        accepted with no idle cycle, 120 user bits per cycle
idle cycles between groups                 no error, the next group is timed from its own beat 0
gap inside a group                         ``ERRORS`` counts 1 for the group in the first gap cycle, however many gap cycles follow. ``wr_ready`` stays 1, and the group waits for its remaining beats
output of a group with a gap               beat 255 leaves exactly 520 cycles after it was accepted, and the 256 beats leave on 256 consecutive cycles ending there
groups after a group with a gap            normal, 520 cycles for every beat
``wr_zone`` changing after beat 0          no effect on the group
``CTRL.ENABLE`` cleared inside a group     the group is accepted to beat 255, then ``wr_ready`` falls
=========================================  ==========================================================================

4. Shaped output
================

Beat j of a group that was accepted in cycle T + j is on ``shp_data`` with
``shp_valid`` = 1 in cycle T + j + 520, for every beat of a group without a gap.
``shp_valid`` is 1 exactly in the 256 cycles in which a group's beats are on
``shp_data``, and ``shp_data`` is 0 in every other cycle. The output has no back
pressure.

5. Read inverse
===============

A corrected beat is taken in every cycle with ``cor_valid`` = 1 while the core
logic is out of reset. The read side is either waiting, with no segment open,
or inside a segment, counting its beats from 0 to 255. The beat taken in cycle C
appears on ``usr_data`` with ``usr_valid`` = 1 in cycle C + 4, and
``usr_first`` = 1 marks the user beat of beat 0. ``usr_data`` and ``usr_first``
are 0 while ``usr_valid`` = 0.

The handling of every beat is given in the following table.

=====================  ===============  =====================================================  ===========  ==============
State                  ``cor_first``    Action                                                 User beat    ``ERRORS``
=====================  ===============  =====================================================  ===========  ==============
waiting                1                opens a segment at beat 0, syndrome formers restart    yes          no change
waiting                0                beat discarded                                         no           +1 for each such beat
in segment             0                next beat of the segment. After beat 255 it closes     yes          no change
in segment             1                opens a new segment at beat 0                          yes          +1
=====================  ===============  =====================================================  ===========  ==============

A segment that lost a beat is cut by the next ``cor_first``, which counts one error, and the
following segment is correct.

6. AHB-Lite slave
=================

The slave is 32 bits wide and answers OKAY to every transfer but one refused
under both resets (8.2, row "both resets together"). A transfer starts
at a rising edge of ``fab_clk`` where ``hsel``, ``htrans[1]`` and ``hready`` are
all 1, which is its address phase. The data phase follows in the next cycle and
completes at the first edge with ``hreadyout`` = 1. ``hburst``, ``hprot`` and
``hmastlock`` are ignored, and SEQ is handled as NONSEQ.

Writes take ``hwdata`` in the data phase, and the register updates at the end
of the data phase. The write sizes are given in the following table.

=========  ==============================================  ============================
``hsize``  Bits written                                    Address bits used
=========  ==============================================  ============================
0          byte ``8a+7:8a`` with a = ``haddr[1:0]``        ``haddr[11:0]``
1          halfword ``16h+15:16h`` with h = ``haddr[1]``   ``haddr[11:1]``
2          word                                            ``haddr[11:2]``
=========  ==============================================  ============================

A read returns in its data phase the whole word of the register addressed in
its address phase, whatever its size. A read that directly follows a write to
the same address returns the new value. Unmapped addresses read 0. Writes to
them and to read-only registers are ignored, and bits that a register does not
define read 0 and ignore writes.

``hreadyout`` is 1 except in the data phase of a transfer that meets the reset
of section 8.2. A refused transfer gets the two-cycle ERROR response of
AHB-Lite. ``hresp`` is 1 with ``hreadyout`` at 0 in its first cycle and with
``hreadyout`` at 1 in its second, at the end of which the data phase ends, and
the transfer has no effect.

7. Registers
============

7.1 Register map
----------------

The registers are listed in the following table. Offsets are byte addresses on
``haddr``.

=======================  ===========  ======  ==================================================================  ===============
Offset                   Name         Access  Bits                                                                Reset
=======================  ===========  ======  ==================================================================  ===============
0x000                    CTRL         RW      bit 0 ENABLE                                                        0
0x004                    LANE_EN      RW      bits LANES-1:0, bit l enables lane l                                all LANES bits 1
0x008                    INFO         RO      bits 3:0 = LANES                                                    LANES
0x010 + 8z, z = 0 to 3   COST_LO[z]   RW      cost of level i in zone z at bits 4i+3:4i, levels 0 to 7            0
0x014 + 8z, z = 0 to 3   COST_HI[z]   RW      cost of level 8 + i in zone z at bits 4i+3:4i, levels 8 to 15       0
0x040                    GROUPS_IN    RO      groups accepted, 32 bits, wraps                                     0
0x044                    GROUPS_OUT   RO      groups emitted, 32 bits, wraps                                      0
0x048                    SEGMENTS     RO      segments read, 32 bits, wraps                                       0
0x04C                    ERRORS       RO      protocol errors, 32 bits, wraps                                     0
=======================  ===========  ======  ==================================================================  ===============

The cost tables are indexed by the cell level, which is the Gray decode of the
label. The lane enable of a disabled lane makes the lane emit its unshaped word.

7.2 Counters
------------

The counters live on ``core_clk``. Only the core reset clears them. They
increment as the following table gives.

==============  ============================================================================
Counter         Increment
==============  ============================================================================
GROUPS_IN       beat 0 of a group accepted
GROUPS_OUT      beat 0 of a group on ``shp_data``
SEGMENTS        beat taken with ``cor_first`` = 1
ERRORS          a group with a write gap (once per group), and each read-side error of section 5
==============  ============================================================================

The fabric registers hold a copy of all four counters taken at one
``core_clk`` edge. A read returns a copy at most 32 ``fab_clk`` cycles old.
The first copy after a reset of either domain is taken after that reset has
ended.

7.3 When a configuration write takes effect
-------------------------------------------

The fabric registers are the master copy, and a continuous handshake copies
them to a core shadow. A configuration write is in the shadow at most 16
``fab_clk`` cycles plus 16 ``core_clk`` cycles after its data phase completes.
Each copy is the master copy as it stood at one ``fab_clk`` edge, and the first
copy after a reset of either domain is taken after that reset has ended.

The shadow of ``ENABLE`` is looked at only between groups. A group takes the
cost table of its zone and ``LANE_EN`` from the shadow in cycle T + 258, where T
is the cycle of its beat 0 (for a group with a gap, the cycle of beat 255 minus
255), and keeps them for its whole search and traceback. A write to a cost table
or to ``LANE_EN`` therefore applies to a group if its data phase completes at
least 16 ``fab_clk`` cycles plus 16 ``core_clk`` cycles before the group's cycle
T + 258. It does not apply if its data phase completes after that cycle. In
between, the order is free.

8. Resets
=========

8.1 Reset timing
----------------

Both resets are asynchronous at the ports and must be held low for at least
the minimum lengths of the following table. The clocks must run during reset.

===============  ======================  ===========================  ============
Reset            Grade                   Minimum low time             Time
===============  ======================  ===========================  ============
``core_rst_n``   1.0 GHz (1,000 ps)      16 ``core_clk`` cycles       16 ns
``core_rst_n``   1.1 GHz (909 ps)        17 ``core_clk`` cycles       15.5 ns
``fab_rst_n``    both                    4 ``fab_clk`` cycles         10 ns
===============  ======================  ===========================  ============

A ``core_rst_n`` pulse of 16 ns meets both grades. The logic of a domain enters
reset at the third rising edge of its clock after its reset port falls, and
leaves reset at the third rising edge after the port rises. Each edge can be
one later if the port changes within the setup time of the synchronizer. A
reset can be asserted again as soon as it is released, and each pulse of at
least the minimum length has the outcomes of 8.2. At power-up, ``fab_rst_n``
must stay low until at least 16 ns after ``core_rst_n`` has fallen, so that the
AHB slave sees both resets and ends a data phase left by the power-up state
(8.2, row "both resets together"). The
derivation of the minimum lengths is in *shp_top Specification*, section 8.

8.2 Outcomes
------------

The outcome of each reset at the ports is given in the following table. The
first access is one made in the first cycle after the logic has left reset.

=======================  ========================================================================================================
Case                     Outcome
=======================  ========================================================================================================
core reset, write port   ``wr_ready`` is 0 while the core logic is in reset. The group being filled and every group in flight are dropped, and none of their beats leaves on ``shp_data``
core reset, first write  the core reset clears the shadow of ``ENABLE``, so ``wr_ready`` stays 0 until the continuous copy has reloaded an ``ENABLE`` of 1, at most 16 ``fab_clk`` plus 16 ``core_clk`` cycles after the reset. The first beat accepted is beat 0 of a group
core reset, outputs      ``shp_valid`` and ``usr_valid`` are 0 from the cycle in which the core logic enters reset until new traffic produces beats
core reset, read port    beats offered while the core logic is in reset are ignored and not counted. After the reset the read side waits
core reset, first read   a beat with ``cor_first`` = 1 opens a segment and leaves on ``usr_data`` 4 cycles later. A beat with ``cor_first`` = 0 is discarded and counted in ``ERRORS``
core reset, registers    the counters clear. Until the first status copy after the reset, reads return the last copy taken before it. The AHB slave keeps working, and no AHB write is needed to restore the configuration
fabric reset, AHB        the master keeps the bus idle while ``fab_rst_n`` is low. ``hreadyout`` is then 1 and ``hresp`` 0. A transfer presented all the same waits in its data phase until the register file has left reset, and its data phase ends only at an edge at which the file is out of reset, also when ``fab_rst_n`` falls again while it waits. Every register returns to its reset value, and the counter copies read 0 until the next status copy
fabric reset, first AHB  a transfer whose address phase is sampled at the first or second ``fab_clk`` edge after ``fab_rst_n`` rises is captured. Its data phase has two or one wait states, one more if the synchronizer resolves late, until the register file has left reset, and then completes, so no write is lost. One sampled at the third edge has none
fabric reset, core       the core's shadow ``ENABLE`` clears, so the core accepts the rest of the group being filled and then holds ``wr_ready`` at 0. No beat 0 is accepted later than three ``core_clk`` cycles after the fabric logic has entered reset. Groups in flight complete with the table and lane enables that they took. The counters are not cleared
after a fabric reset     ``ENABLE`` is 0 until it is written again. A group that takes its configuration after the shadow has been reloaded uses the reset values (tables 0, every lane enabled)
both resets together     every outcome above applies, but an AHB transfer is answered as follows. No configuration copy taken before the core reset ends is loaded after it, so from three ``core_clk`` cycles after the fabric logic has entered reset, as in the row "fabric reset, core", no beat 0 is accepted until ``ENABLE`` is written, whenever the core reset ends. The AHB slave sees both resets while ``fab_rst_n`` was low at its last ``fab_clk`` edge and its own copy of ``core_rst_n`` is asserted. That copy follows the pin at the second ``fab_clk`` edge after it changes, or the third if its synchronizer resolves late. A transfer whose data phase waits while the slave sees both resets is refused with the ERROR response of section 6 and has no effect, also one sampled in the cycles after the core logic has left reset in which the copy is still asserted. A transfer that waits while the slave does not see both resets waits and lands as in the row "fabric reset, AHB", so no data phase ends with OKAY without taking effect. From a random power-up state ``hresp`` can be 1 in the two cycles after the slave first sees both resets, with no transfer on the bus
=======================  ========================================================================================================

9. Requests that meet
=====================

The outcome of every case in which two requests meet on one register, counter
or port is given in the following table. Where two outcomes are allowed, the
order is free and either is correct.

==========================================  ====================================================================================================
Case                                        Outcome
==========================================  ====================================================================================================
AHB write during a configuration copy       the master copy updates at the end of the data phase. The copy in progress is not disturbed, and the write reaches the shadow with a later copy within the bound of 7.3
two writes in successive cycles             both land in the master copy. The shadow takes them in one copy or in two successive ones (order free), never the second without the first
two writes to one register                  the later write wins
counter increment against its copy          the copy takes all four counters at one ``core_clk`` edge. An increment at that edge appears in the next copy, and a copy never mixes old and new bits
counter read against a copy update          the read returns the old copy or the new one (order free), never a mixture
``ENABLE`` changed with groups in flight    takes effect at the next group boundary after it reaches the shadow. Groups already accepted complete
``LANE_EN`` or a cost table changed         each group keeps what it took in its cycle T + 258, as in 7.3. Groups whose search and traceback overlap each use their own
``wr_zone`` changed inside a group          no effect, the zone is sampled with beat 0
gap in ``wr_valid`` inside a group          as in section 3
``cor_first`` against the beat count        ``cor_first`` always opens a segment at beat 0. An error is counted if a segment was open, as in section 5
beats while waiting                         discarded, each counted once in ``ERRORS``
AHB write then read of the same address     the read, in the next address phase, returns the written value
byte and halfword writes                    only the addressed byte lanes change, the rest of the register keeps its value
write to a read-only or unmapped address    ignored, OKAY with no wait state
reset in mid-traffic                        as in section 8.2
==========================================  ====================================================================================================

==========================================================
shp_top Amendment: One Error per Run of Discarded Beats
==========================================================

1. Change
=========

The read side of ``shp_top`` counts a run of corrected beats that it discards
while waiting as one protocol error in ``ERRORS``. Before this amendment every
discarded beat counted one error. A run starts with the first beat discarded
while no segment is open and ends when a beat with ``cor_first`` = 1 opens a
segment, or at a core reset. Cycles with ``cor_valid`` = 0 inside a run do not
end it. A run counts its error in the cycle in which its first beat counted
before, so a run of one beat counts exactly as before.

Nothing else changes. Discarded beats still produce no user beat, a segment
cut by ``cor_first`` still counts one error, the write side still counts one
error per group with a gap, and every latency, port and register address
stays as it was.

2. Read-side behaviour
======================

The following table replaces the handling table of *shp_top Interface*,
section 5. The changed rows are the two of the waiting state.

=====================  ===============  =====================================================  ===========  ==========================================
State                  ``cor_first``    Action                                                 User beat    ``ERRORS``
=====================  ===============  =====================================================  ===========  ==========================================
waiting                1                opens a segment at beat 0, syndrome formers restart    yes          no change
waiting, no run        0                beat discarded, a run starts                           no           +1
waiting, in a run      0                beat discarded                                         no           no change
in segment             0                next beat of the segment. After beat 255 it closes     yes          no change
in segment             1                opens a new segment at beat 0                          yes          +1
=====================  ===============  =====================================================  ===========  ==========================================

The core reset clears the run together with the counters, so the first beat
discarded after a core reset counts one error.

3. Registers
============

No register is added or moved. The definition of ``ERRORS`` changes as the
following table gives, in place of its rows in *shp_top Interface*,
sections 7.1 and 7.2.

=========  ======  ======  ==================================================================================  =====
Offset     Name    Access  Increment                                                                           Reset
=========  ======  ======  ==================================================================================  =====
0x04C      ERRORS  RO      a group with a write gap (once per group), a segment cut by ``cor_first``, and a    0
                           run of beats discarded while waiting (once per run). 32 bits, wraps
=========  ======  ======  ==================================================================================  =====

The following table gives the counts of some sequences on the read port, each
starting with the read side waiting.

=============================================================================  ==============  ======
Beats on the read port                                                         ``ERRORS`` now  Before
=============================================================================  ==============  ======
5 beats with ``cor_first`` = 0                                                 +1              +5
3 beats with ``cor_first`` = 0, 3 idle cycles, 2 beats with ``cor_first`` = 0  +1              +5
a full segment of 256 beats, then 4 beats with ``cor_first`` = 0               +1              +4
2 beats with ``cor_first`` = 0 directly followed by a full segment             +1              +2
=============================================================================  ==============  ======

4. Reason
=========

Firmware reads ``ERRORS`` as a count of protocol events. A write gap counts
once per group, but a single lost ``cor_first`` makes the read side discard
a whole segment of 256 beats, which counted 256 errors. A decoder that keeps
sending beats after losing its framing added one error in every core cycle,
which wraps the counter in about 4.3 s. An error threshold set
for events was therefore reached by one framing fault. With one error per
run, a framing loss counts once, as a gap does on the write side.

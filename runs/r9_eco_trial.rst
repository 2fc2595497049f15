===========================================
Trial t1: metal-only ECO on the spares
===========================================

1. Change
=========

The trial change is the amendment of ``tests/eco/change.rst``: the read side
counts a run of corrected beats discarded while waiting as one protocol
error in ``ERRORS``, where release 1.2 counts one error for every such beat.
It is the kind of fix that reaches a block after tape-out, since one lost
``cor_first`` made a decoder's 256 stray beats count 256 errors. The RTL
patch (``tests/eco/rtl.patch``) adds one register, ``discard_seen_q``, and
changes the next state of ``read_error_q`` in ``shp_rd_inv``. The directed
test ``tests/eco/run.sh`` passes 34 checks on the patched RTL and fails 7 of
them on the released RTL (``ERRORS reads 5, expected 1`` and six more).
The locked testbench fails ``+test=read`` on the patched RTL, because its
model counts each discarded beat.

Synthesis of the patched RTL gave 49,543 cells against 49,400, with ABC
restructuring the whole netlist. The new logic, in nets of the released
netlist, is the following.

.. code-block:: text

   discard_seen_q.D = run & ~segment_open & ((cor_valid & ~cor_first) | discard_seen_q)
   read_error_q.D   = old_term & (~discard_seen_q | segment_open)

Here ``run`` is the synchronized core reset, high out of reset, and
``old_term`` is the released next state of ``read_error_q``. Cluster
``spare_c53`` lies in the east band, 12 um from the read-error logic, and
holds every cell that the change needs. ``tests/eco/change.tcl`` wires them
as given in the following table.

=================  ===========  ============================================================
Spare              Function     Connections
=================  ===========  ============================================================
``inv1``           cor_first    A from QN of ``cor_first_q``
``inv2``           segment      A from QN of ``segment_open_q``
``oai21``          run term     A1 QN of ``cor_valid_q``, A2 ``inv1``, B QN of the new flop
``nand2``          reset        A from ``_88613_`` (end of the core reset tree), B ``oai21``
``nor2``           next state   A ``nand2``, B ``inv2``
``dff``            new flop     D ``nor2``, clock on its ``core_clk`` leaf, SE and SI tied
``ao22``           error term   A1 and B1 the old term (``_88799_``), A2 flop QN, B2 ``inv2``
=================  ===========  ============================================================

The one broken connection is the input of buffer ``_88800_``, which now takes
the AO22 in place of the old term and keeps driving the long wire to
``read_error_q``.

2. Run
======

``make eco-trial`` (``tests/eco/trial.sh``) ran the directed test,
synthesized the patched RTL, ran ``make meco`` on the database of run r9a
in ``build/eco/layout`` and signed the result off with
``tests/eco/shp_eco.toml``. Run r9a was the 1.2 candidate at the time. The
whole trial took 45 minutes, the metal-only stage 1,385 s of it, most of it
in the detailed router's pass over the block. The stage's report was the
following.

.. code-block:: text

   cells added              0
   spares used              7
   nets routed again        14
   time                     1385 s
   ECO: detailed routing of the touched nets left 0 violations

The sign-off command's ``frozen`` check counts the nets whose wires changed,
the router's neighbours included. Its figures and the slack of the sign-off
runs before and after the change are given in the following table.

===========================  ===================  ===================
Figure                       Run r9a (start)      Trial t1
===========================  ===================  ===================
cells added                  (start)              0
cells removed, resized,      (start)              0, 0, 0
moved
nets rerouted                (start)              87
setup slack, SS, func        +28.5 ps             +29.4 ps
hold slack, SS               +14.6 ps             +15.6 ps
hold slack, FF               +8.6 ps              +8.7 ps
setup slack, SS, shift       +542.6 ps            +542.8 ps
timed endpoints              23,192               23,194
power, bench workload        63.53 mW             63.53 mW
===========================  ===================  ===================

3. Sign-off
===========

The configuration freezes the start database with ``base_layers``, ``pins``
and ``outline``, and takes the netlist synthesized from the patched RTL as
``files.synth``, with the patched RTL in its design file. Its verdict was the
following.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  rtl          6 of 6 items passed, 504 s
   PASS  slack        36 of 36 items passed, 122 s
   PASS  drc          3 of 3 items passed, 557 s
   PASS  lvs          7 of 7 items passed, 245 s
   FAIL  electrical   11 of 13 items passed, 116 s
           fail slew/func/SS: 3 pins over; worst _56055_/A2 0.3229 ns (at most 0.32), _56054_/A 0.3228 ns (at most 0.32)
   SIGNOFF FAIL shp_eco (not signed off): 21 passed; failed: electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

``frozen``, ``equiv``, ``rtl``, every layout check (placement, macros, grid,
routing, DRC, LVS, power, IR drop) and every timing check but ``electrical``
passed in both modes. The ``electrical`` failure is that of the start
database, on a net that the change does not touch (``r9_spares.rst``,
section 2), and release 1.2 fixes it in its ECO round.

The checks left out and the reason for each are given in the following
table.

==================================  =============================================================
Check                               Reason
==================================  =============================================================
lock                                the locked limits and bench describe the released function
bench, coverage, mutants, gatesim   the locked bench fails ``+test=read`` on the changed function
faults                              the planted faults are patches of the released RTL
goals                               the goals take their figures from the bench
design                              left out in t1 by the driver script, which now runs it
rebuilt                             the committed views are those of the release, not of the trial
record, levels                      the recorded figures are the release's, and no level is hardened below
==================================  =============================================================

@@T2@@

==========================================
Run r18: AHB refusal under both resets
==========================================

1. Defect
=========

Release 1.3.1 ended an AHB data phase with OKAY and no effect when the core
reset met a transfer that waited in a fabric reset. The write of the
following input was lost, at 909 ps and 1,000 ps and with 8 and 7 lanes:
address phase of a word write to 0x028 sampled at ``fab_clk`` edge 16 with
``fab_rst_n`` low since 1.0 ns before that edge, and ``core_rst_n`` falling
13.6 ns after ``fab_rst_n``. ``hreadyout`` was 0 at edges 17 to 24 and 1 at
edge 25 while the register file was still in reset, and 0x028 read 0 after
both resets. The power-up clear of the slave (``~fab_rst_n`` and the
fabric's copy of the core reset) cleared the transfer flag and forced
``hreadyout`` to 1, so every transfer captured before it, or sampled while it
held, ended so. From a random power-up state a stalled data phase cannot be
told from a captured transfer, so no clear that completes with OKAY serves
both cases.

2. Repair
=========

While the slave sees both resets, a data phase that waits is refused with
the two-cycle ERROR response of AHB-Lite, and a stall that a random state
left without a transfer ends idle (c9d04a9). The slave sees both resets
while its own sample of ``fab_rst_n`` from the last edge (``pin_rst_n_q``) is
low and its copy of the core reset is asserted. ``hresp`` is the refusal of
the waiting cycle or the registered second cycle (``error_q``).

The locked bench checks ``hresp`` = 0 in every cycle from the fourth
``fab_clk`` edge on, from three random starts in the sign-off's gate-level
runs. A refusal of a random power-up stall must therefore end by that edge.
With the copy of the core reset taken from the core's synchronized reset
(two ``core_clk`` and two ``fab_clk`` flops) the slave first sees both resets
after the third edge, and a registered refusal spans edges 4 and 5. An RTL
run of the locked bench from random starts failed so at seed 22 of 40
(``BENCH FAIL hresp is not OKAY (fab cycle 4, 9.1 ns)``). The copy now comes
from the ``core_rst_n`` pin through the same two-stage synchronizer, the
first cycle of the response is the waiting cycle itself, and the response of
a random power-up stall ends at edge 4. In the same RTL run with 60 seeds at
each period, 62 of the 120 runs passed and none failed a check. The other 58
stopped on an RTL assertion of ``shp_bank_ctl`` that fires from a random
state before the core reset has acted, which the gate-level runs do not
have. The gate-level runs of the synthesized netlist passed (``gatesim``, 24
of 24).

3. Crossings and constraints
============================

The crossing check on the first netlist failed with ``reset/core_rst_n:
fab_rst_n: matches no crossing``. Synthesis had merged the slave's sample of
``fab_rst_n`` with the first stage of ``u_fab_reset_sync``, an equal flop,
so the synchronizer's first stage fed the AHB logic. Both blocks now carry
``(* keep *)`` (d57f42c), and the check passes with two crossings of
``fab_rst_n`` listed as ``other`` and both reset synchronizers of
``core_rst_n`` found.

``core_rst_n`` now feeds a synchronizer in each domain. A budget against
``core_clk`` with the 909 ps bound of the crossings left 59 ps for the wire
to the fabric stage (as the first form of 1.3.1 found), and a second budget
against ``fab_clk`` with false paths between the launches failed
``constrained`` (no bound on the paths to either first stage). The pin is
now an asynchronous input with its launch at the core clock's ideal edge,
``set_max_delay 500 -ignore_clock_latency -from`` the pin and the hold
check cut. The early run of both levels passes ``sdc``, ``constrained`` and
``exceptions`` with the note ``timed by set_max_delay alone, with no port
budget: core_rst_n``. Its recorded figure ``max_delays_ns``, the sum of the
distinct bounds, rises from 0.909 to 1.409; the longest bound stays 909 ps.

4. Route
========

The clone of d57f42c built synthesis to the tree stage with +21.8 ps of
setup at 909 ps. Global route then gave -62.9 ps (TNS -965 ps), on the core
reset tree from ``u_core_reset_sync.stage2_q`` to the ACS metrics. The hold
repair had put an ``HB2xp67_ASAP7_75t_R`` of 141 ps at SS on the
synchronizer's output net, in front of both its scan load and the reset tree:

.. code-block:: text

     1    0.7   15.9   61.9  308.5 ^ u_core_reset_sync.stage2_q$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     2   10.1  234.4  141.5  450.1 ^ hold6559/Y (HB2xp67_ASAP7_75t_R)
     1    7.4   52.1   62.1  512.2 ^ _41026_/Y (OA21x2_ASAP7_75t_SL)
     ...
                             -62.9   slack (VIOLATED)

In release 1.3.1 a repair buffer had split that net before the hold repair.
The global-route stage now splits each reset synchronizer's scan load onto a
buffer of its own (b66d9ff), which alone left the delay cell on the
synchronizer's net (-60.9 ps), and keeps the two output nets out of the
hold repair (c0bb3f9). The stage then gave +27.0 ps of setup at 909 ps, with
the hold of the east inputs left to the ECO round as before (-31.5 ps at SS
ahead of it).

5. Run r18
==========

Run r18 is the database of a clean clone of the repository, placed beside the
locked files, with an empty ``build/`` and ``HOME``. One ``make views`` at
d57f42c built synthesis to the tree stage, and after the two commits of
section 4 ``make views`` at c0bb3f9 built global route to the views, since
every stage depends on the content of its inputs. No stage was run by hand.
The routed final stage gave +42.6 ps of setup at 909 ps and -31.5 ps of hold
at SS on the east inputs ahead of the ECO round, whose repair and swap after
its route left +20.1 ps and +9.0 ps by its own report
(``r18/11_eco_swapped_corners.txt``, 211 cells swapped). The views were
committed at 1379d5b.

``make signoff SIGNOFF_FLAGS=--record`` then gave SIGNOFF PASS at both
levels, 30 checks passing at each (``r18/signoff_summary.txt``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 86 s
   PASS  crossings    9 of 9 items passed, 140 s
   PASS  gatesim      24 of 24 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 516 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shp_1100: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS shp: 30 passed; not applicable: frozen, antenna, levels, record

Every project script passed but the view check, which failed on
``core_rst_n`` (``r18/view_check_first.txt``):

.. code-block:: text

   FAIL: func SS core_rst_n setup: model 433.2 ps, flat 312.6 ps, better by 120.6 ps
   FAIL: func FF core_rst_n setup: model 469.6 ps, flat 397.2 ps, better by 72.4 ps

The timing model subtracted the capture clock's latency from the setup
figure of every input, but the bound of ``core_rst_n`` ignores clock latency.
An input path that ends at a path-delay bound now takes no latency credit
(1c4edef), and the views were built again from the same database.

The record run wrote ``runs/signoff.csv`` in the clone. A ``git checkout`` of
that file in the clone, made to pull the model fix, discarded it before it
was copied. The file was written again from the same run's
``build/signoff/shp_1100/report.json`` and ``build/signoff/shp/report.json``,
with the 19 figures of each level that the record had written and the
command's own format (six significant digits, rows sorted). The release run
compares every one of them with a new sign-off of the database.

6. Release run r19
==================

Release 1.3.2 is commit c13f11e, which adds the record, the views with the
model fix and the documents. Run r19 was one ``make signoff
SIGNOFF_FLAGS=--release`` in the clone of run r18 at c13f11e, beside the
locked files, with ``HOME`` set to a folder of its own. Its ``make`` found
every stage up to date by content, so it ran the sign-off command and the
project's scripts on the database of run r18. It took 28 minutes (27:50 by
``/usr/bin/time``), and its log ends with ``signoff: 0 failed`` and exit
status 0. The sign-off command gave SIGNOFF PASS at both levels
(``r19/signoff_summary.txt``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS shp_1100: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS shp: 31 passed; not applicable: frozen, antenna, levels

The ``record`` check compared every figure of each level with
``runs/signoff.csv``, and ``rebuilt`` the six committed views with those of
the build. The mutant check counts the locked bench alone at a release, so
mutants 30 and 107 stay survivors there (``mutant_assertions.rst``,
section 9). No clean build of the 1.3.2 layout by one uninterrupted make was
made.

7. Figures
==========

The figures of run r18 are given in the following table beside those of run
r16, the layout of release 1.3.1 (sign-off command at each level, and the
project's scripts where named).

=====================================  ==============  ==============
Figure                                 Run r16         Run r18
=====================================  ==============  ==============
setup slack, SS, ``func``, 909 ps      +7.3 ps         +12.8 ps
setup slack, SS, ``func``, 1,000 ps    +98.3 ps        +103.9 ps
hold slack, FF and SS                  +9.1, +15.4 ps  +9.0, +23.0 ps
setup slack, ``shift``                 +427.0 ps       +453.7 ps
port-register skew, SS                 28.7 ps         24.0 ps
clock-pin slew, TT                     54.0 ps         43.0 ps
synthesized cells                      43,349          43,390
placed cells with spares               48,371          48,410
cell area, spares included             6,199.7 um2     6,214.8 um2
spares                                 1,020 in 68     1,035 in 69
power, TT, 909 ps (fabric 2.2725 ns)   66.25 mW        66.50 mW
power, TT, 1,000 ps (fabric 2.5 ns)    60.34 mW        60.56 mW
static drop, ``VDD``, 909 ps           0.93 %          0.97 %
SLVT share                             1.18 %          1.01 %
wire length                            341,960 um      343,765 um
stage table, least slack, 909 ps       +49.0 ps        +98.9 ps
scan chain 7                           718 flops       720 flops
=====================================  ==============  ==============

Setup at 909 ps is again set by the east inputs, +12.8 ps on
``cor_data[100]``. Each keeps two delay cells from the ECO round's hold
repair ahead of its route, with +24 to +30 ps of hold at FF where +9 ps is
needed, and the registers lead the mean by 12 to 14 ps at SS and 7 to 8 ps
at FF (``r18/east_window.txt``, trimmed of the padding of its last line). The
floor of +7.3 ps is met, and the +20 ps goal of release 1.3 is not. The stage
table's least slack moved to +98.9 ps, on the data bank through its select
register into the traceback data register (``r18/stage_table.rst``).

8. Not run or not met
=====================

- Setup at 909 ps misses the +20 ps goal (+12.8 ps). Sizing the east inputs'
  hold repair on routed parasitics was not tried.
- No trial metal-only ECO was made on the 1.3.2 layout.
- The synchronizers of the RTL simulations are ideal, so the refusal tests
  see the slave's copy of the core reset two ``fab_clk`` edges behind the pin
  only.
- The stages of run r18 were built by two runs of ``make`` in one clone, not
  by one uninterrupted make from an empty build.

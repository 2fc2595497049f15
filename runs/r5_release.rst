==============================================
Run r5: release 1.0.1 from a clean checkout
==============================================

1. Run
======

Run r5 is the release run of ``shp_top`` 1.0.1. It was made in a fresh clone
of commit 09277db beside the project's own checkout, with an empty
``build/``, an empty ``HOME`` and the flow's pinned 8 threads, by one
uninterrupted command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It rebuilt every stage from synthesis to the GDS of the ECO round, built the
hand-off views from ``11_eco``, and ran the sign-off command with the release
bars, every project script and the view check. It took 103 minutes
(6,174 s) and ended with exit status 0.

An earlier run of the same command on the same commit, r5a, was made in a
clone under ``/var/cache``, where the checkout has no sibling folder with the
locked limits. It passed in the same way in 101 minutes, but the sign-off
command took its ``lock`` check as not applicable (``there is no
../shared/lock, so nothing was compared``), and gave 30 checks where a
release needs 31. Run r5 repeated it in a clone where that check runs.

2. Sign-off
===========

The sign-off command's verdict with the release bars
(``runs/r5/signoff_summary.txt``) was:

.. code-block:: text

   signoff 1.6d: shp (block, asap7); logs in build/signoff/shp
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  placement    4 of 4 items passed, 31 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  grid         7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  crossings    8 of 8 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  lvs          7 of 7 items passed, 169 s
   PASS  bench        16 of 16 items passed, 170 s
   PASS  electrical   13 of 13 items passed, 171 s
   PASS  parasitics   3 of 3 items passed, 172 s
   PASS  slack        36 of 36 items passed, 172 s
   PASS  corners      11 of 11 items passed, 172 s
   PASS  macros       7 of 7 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  power        4 of 4 items passed, 289 s
   PASS  routing      6 of 6 items passed, 362 s
   PASS  clocks       16 of 16 items passed, 409 s
   PASS  constrained  19 of 19 items passed, 409 s
   PASS  exceptions   3 of 3 items passed, 409 s
   PASS  sdc          23 of 23 items passed, 410 s
   PASS  gatesim      24 of 24 items passed, 450 s
   PASS  ir           2 of 2 items passed, 500 s
   PASS  rtl          6 of 6 items passed, 535 s
   PASS  drc          3 of 3 items passed, 544 s
   PASS  mutants      2 of 2 items passed, 561 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 41 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS shp: 31 passed; not applicable: frozen, antenna, levels

The project's scripts on the same database, in the order that
``flow/signoff.sh`` runs them, all passed:

.. code-block:: text

   pass  utilization_start
   pass  utilization_final
   pass  slvt_share
   pass  fanout
   pass  clock_tree
   pass  stage_table
   pass  scan_flush
   pass  reset_x
   pass  view_check
   signoff: 0 failed

3. Same layout as release 1.0
=============================

Every checkpoint of r5 from the synthesized netlist to ``11_eco.odb``,
``11_eco.def`` and ``11_eco.v`` is equal byte for byte to that of run r4, by
``cmp``. The SPEF files differ only in their ``*DATE`` line, and the GDS only
in the dates of its library and structure headers. The signed-off
figures are therefore those of r4 (``runs/signoff.csv``, which the ``record``
check compared), among them setup slack +32.5 ps at SS in ``func``, hold slack
+3.9 ps at FF, 53,359 synthesized cells and 73.26 mW.

The LEF and the four Liberty models that r5 built are equal byte for byte to
the committed ones in ``views/``, and to those of the working build from
which ``runs/r5_timing_models.rst`` was made. The view check of r5 gave the
same result as there: every one of 4,852 port checks of the four models
equal to flat timing within 0.01 ps, and no worst port path at an SRAM
(``runs/r5/view_check.txt``).

4. Unchecked
============

- The models were read by OpenSTA and OpenROAD only, in the view check.
- Run r5 was made on the project's machine with the installed tools. It was
  not repeated on another machine.

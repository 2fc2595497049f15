=========================================
Runs r10 and r10b: release run of 1.2
=========================================

1. Run
======

Release 1.2 is commit 3a0d26b. Run r10 was one
``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of that commit,
placed beside the locked files, with an empty ``build/`` and ``HOME``. It
built every stage from synthesis to the final database in 57 minutes. In the
ECO round's full route, 73 minutes in, the kernel's out-of-memory killer
stopped it:

.. code-block:: text

   Out of memory: Killed process 7468 (openroad.bin) total-vm:22317880kB, anon-rss:21598820kB
   make: *** [flow/backend.mk:92: build/shp/11_eco.def] Error 1

Trials t2 and t3 of the metal-only ECO were running on the same machine at
the time, one writing its views and the other in its own detailed route, so
three large sessions shared its 47 GB. Run r10b started the same command
again in the same clone, with nothing else of weight running. Since every
checkpoint up to ``10_final`` was complete and its inputs unchanged, make
rebuilt only the ECO round and what follows it. The release run of 1.2 is
therefore not one uninterrupted command, which the release asks for, and
one such run remains to be made.

Run r10b's ECO round rebuilt the layout of run r9 up to extraction, with
the same 265 nets repaired, the same full route to 0 violations and the same
SLVT swap of ``_55722_``. It then wrote the database, DEF and netlist again
after extraction to keep the swap, and extraction had dropped the router's
patches. Its checkpoints compare with those of run r9 as follows.

.. code-block:: text

   equal      1_synth.v, 2_scan.odb, 3_floorplan.odb, 4_pdn.odb, 5_gpl.odb
   equal      6_place.odb, 6_spares.odb, 7_cts.odb, scan_chains.txt
   differs    8_grt.odb, 9_route.odb, 10_final.odb
   equal      10_final.def, 10_final.v
   differs    10_final.spef (0 diff lines outside *DATE)
   equal      11_eco.v
   differs    11_eco.spef (0 diff lines outside *DATE)
   differs    11_eco.def (86,843 RECT patches in run r9, 632 in run r10b)
   equal      views/shp_top.lef, shp_top_ss.lib, shp_top_ff.lib

So the flow rebuilds run r9's layout from a clean checkout up to the ECO
round's extraction, and the DEF and netlist of the final database, as run r8
did for 1.1, and only the rewrite after extraction differed. Run r9 had made
the swap in a session of its own on the written database. Commit 7161c83
moved the swap into such a session, ``flow/eco_slew.tcl``, so that the flow
now does what run r9 did. Run r10b was stopped in its views, before the
sign-off command, to give the machine to the sign-off of the candidate
(run r9b). No release run of the candidate has been made.

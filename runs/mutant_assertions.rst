==============================================
Assertions behind the two surviving mutants
==============================================

1. Survivors
============

Mutation testing of the RTL leaves two survivors, the same two with and
without the assertions described below. The following table lists them as the
mutants check reports them.

======  =====================  =================================================================
Number  Place                  Change
======  =====================  =================================================================
9       ``rtl/shp_bmu.sv:31``  bit 5 of the reset value of ``g_lane[4].u_bmu.cost_table_q`` inverted
24      ``rtl/shp_acs.sv:95``  ``g_lane[2].u_acs.state_unit[4].start_decision`` stuck at 0
======  =====================  =================================================================

Neither mutant can change an output. A search loads the local cost table of
each enabled lane at its start, two edges of the lane's search clock before the
ACS takes the first branch cost of the group. The reset value of the table is
therefore not used by any path metric. The start decision of state 4 is stored
for step 255 and is read only by a traceback that is in state 4 at step 255.
The next state after state 4 is 8 or 9, while a traced path ends in state 0 and
so passes state 0 or 8 at step 255. The mutant also raises the start metric of
state 4, but only on paths that already carry the start penalty of 256, and a
traced path that ends in state 0 contains none of them.

Both arguments rest on properties that the ports do not show. Each is now
checked by an assertion in all bench runs, and a later change that breaks a
premise will fail the bench rather than leave a real fault among the
survivors.

2. Assertions
=============

The assertions sit in the RTL because the sign-off design check forbids a
testbench that reaches inside the design. A version of the testbench with the
same two checkers bound into ``shp_bank_ctl`` and ``shp_tbu`` failed that check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/shp_tb.sv:1869 bind shp_bank_ctl, tb/shp_tb.sv:1880 bind shp_tbu

Each file now ends in a section of simulation checks inside
```ifndef SYNTHESIS``. Synthesis reads the RTL with ``-D SYNTHESIS`` and
``--ignore-assertions``, so neither the assertions nor their bookkeeping
registers reach the netlist. A failed assertion reports through ``$error``,
after which Verilator stops the run. The run then ends without ``BENCH PASS``
and fails. The following table gives what each assertion checks.

=====  =======================  ================================================================
Check  File                     Property
=====  =======================  ================================================================
A      ``rtl/shp_bank_ctl.sv``  At every edge of a lane's search clock on which the ACS takes a
                                step of an enabled lane, the lane's cost table has been loaded
                                since the last core reset, at least two lane edges earlier.
B      ``rtl/shp_tbu.sv``       At step 255 of every traceback the state is 0 or 8 and the next
                                state is 0.
=====  =======================  ================================================================

Check A follows each lane's gated search clock from the core clock, because
``shp_bank_ctl`` sees both the table-load pulse and the ACS step but runs on the
ungated clock. A lane takes an edge when its ``search_clock_enable`` bit is set
at a core edge, and on each edge during a core reset. Check B counts the edges
of the lane's traceback clock from the start pulse (``first``). That clock runs
only for traced steps, which makes the count the step number.

3. Results
==========

Both runs below used the same working tree, once with ``shp_bank_ctl.sv`` and
``shp_tbu.sv`` as they were before the checks were added (a scratch copy) and
once with the checks. The following table compares them. The sign-off figures
come from ``signoff run signoff/shp.toml --only bench,coverage,mutants -j 4``,
and the cell figures from ``make synth`` with each version of the RTL and the
same flow scripts. Those scripts were an intermediate version with an ABC
delay target of 700 ps for the whole design (attempt r3b in ``r3_closure.rst``),
so the cell count is not that of a signed-off netlist.

=========================  ======================  ======================
Figure                     Without checks          With checks
=========================  ======================  ======================
bench                      16 of 16 items          16 of 16 items
line coverage              394 of 394 (100 %)      411 of 411 (100 %)
branch coverage            186 of 188 (98.94 %)    194 of 196 (98.98 %)
mutants, all               28 of 30 (93.3 %)       28 of 30 (93.3 %)
mutants, control logic     20 of 20 (100 %)        20 of 20 (100 %)
synthesized cells          53,365                  53,365
cell area (Yosys)          14,519.11 um2           14,519.11 um2
=========================  ======================  ======================

The mutant draw and the verdicts are identical in the two runs, and no mutant
was drawn in the new code. The two branches still uncovered are the same as
before (``rtl/shp_cfg.sv:46`` else, ``rtl/shp_reset_sync.sv:23`` then). The two
synthesized netlists are identical byte for byte. The rtl check, run on the
routed netlist of run r2 (``11_eco``) against the RTL with the checks, passed
with 6 of 6 items.

The line-coverage data of the run with the checks gives how often each check
acted over the twelve bench runs. It is taken as the number of entries to each
checking block less the entries to its else arm, read with
``verilator_coverage``.

=====  ====================================  ===========
Check  Counted event                         Count
=====  ====================================  ===========
A      lane ACS steps checked                498,759
B      traced paths checked at step 255      1,865
=====  ====================================  ===========

4. Planted faults
=================

Three faults are listed in ``signoff/shp.toml``, each a patch under
``tests/faults/`` that the bench must fail on. The following table gives the
fault and the check that reports it first.

==========================  =============================================  ======================
Patch                       Change                                         First report
==========================  =============================================  ======================
``skip_first_table_load``   first cost-table load after a reset skipped    check A
``start_metric_zero``       start metric 0 in every ACS state              output comparison
``start_decision_one``      step-255 decision of states 0 and 8 set to 1   check B
==========================  =============================================  ======================

All twelve bench runs failed on each patched copy. The failing
lines of ``test=workload`` are these, one for each patch in the order of the
table:

.. code-block:: text

   [368000] %Error: shp_bank_ctl.sv:426: Assertion failed in shp_tb.dut.u_bank_ctl.g_table_check[0]: lane 0: ACS step on branch costs from a cost table not loaded since reset

   BENCH FAIL shp_data of beat 221 of group 0 is 6e61c9fd04866d3b3730473551e3e14a, expected 6e6189bd04866d3b3730473551e3e14a (core cycle 847, 848.0 ns)

   [881000] %Error: shp_tbu.sv:84: Assertion failed in shp_tb.dut.g_lane[0].u_tbu: traced path ends in state 1

With a start metric of 0 the first wrong beat (beat 221 of group 0, cycle 847)
leaves the block before the traceback reaches step 255, where check B would
act, so the output comparison reports first. That patch is kept as a fault,
and ``start_decision_one`` was added as the fault that check B reports first.

The faults check passed with all three:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 22 s
   PASS  faults       3 of 3 items passed, 91 s

5. Commands
===========

Each command was run from the root of the working tree, with ``--out`` set to a
scratch folder.

.. code-block:: text

   signoff run signoff/shp.toml --only lock,design,bench,faults -j 4
   signoff run signoff/shp.toml --only bench,coverage,mutants -j 4
   signoff run signoff/shp.toml --only rtl -D build=build/shp_r2 -D stage=11_eco -j 4
   make synth BUILD_DIR=<folder> RTL_DIR=<copy of rtl> YOSYS_MAX_THREADS=2

Each patch was also applied with ``patch -p1`` to a scratch copy of the tree,
and ``signoff run signoff/shp.toml --only bench -j 4`` was run on the copy,
which gave the failing lines above.

6. Unchecked
============

- The checks act only in RTL bench runs under Verilator. Gate-level runs and
  the mutants' runs simulate the design as Yosys reads it, without assertions,
  so the checks back the argument for the two survivors but do not catch them.
  Both stay survivors.
- Each check holds for the stimulus of the twelve bench runs. No formal proof
  of either property was run.
- The full sign-off run (``make signoff``) was not repeated for this change.

7. Survivors of the 1.3 RTL
===========================

The mutation run of the 1.3 RTL (coded costs in ``shp_bmu`` and ``shp_acs``,
``signoff run signoff/shp_1100.toml --only lock,design,bench,coverage,mutants
-j 5`` at commit 0193a87) passed with three survivors. The edits to
``shp_acs.sv`` and ``shp_bmu.sv`` moved the draw, which now holds a third
mutant of the same kind as mutant 24.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 111 s
           note: survivor 9 (all): rtl/shp_bmu.sv:31: bit 5 of a constant inverted in 'cost_table_q <= '0;', in the logic of g_lane[4].u_bmu.cost_table_q (Yosys's $mux, pin A, bit 5 of 64)
           note: survivor 24 (all): rtl/shp_acs.sv:95: g_lane[2].u_acs.state_unit[4].start_decision stuck at 0
           note: survivor 30 (all): rtl/shp_acs.sv:95: g_lane[4].u_acs.state_unit[3].start_decision stuck at 1

Mutant 30 holds the start decision of state 3 at 1. State 3 takes its
predecessors 6 and 7, so a traced path would pass state 3 at step 255 and go
on to state 6 or 7, while check B holds every traced path in state 0 or 8 at
step 255. The mutant also sets the start metric of state 3 to 256 plus the
coded cost of its high branch, which only paths that carry the start penalty
see. The argument of section 1 therefore covers it, and check B backs it in
the same way. It stays a survivor for the reason given in section 6.

8. Survivors of the 1.3.1 RTL
=============================

The mutation run of the 1.3.1 RTL (``signoff run signoff/shp_1100.toml --only
lock,design,bench,coverage,mutants -j 6`` at commit d834835) passed with three
survivors. Mutants 9 and 24 are those of section 7. The synchronizer that
carries the core reset into the fabric (``u_core_reset_fab_sync``) moved the
draw, and mutant 30 now falls on it.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 82 s
           note: survivor 9 (all): rtl/shp_bmu.sv:31: bit 5 of a constant inverted in 'cost_table_q <= '0;', in the logic of g_lane[4].u_bmu.cost_table_q (Yosys's $mux, pin A, bit 5 of 64)
           note: survivor 24 (all): rtl/shp_acs.sv:95: g_lane[2].u_acs.state_unit[4].start_decision stuck at 0
           note: survivor 30 (all): rtl/shp_sync.sv:16: u_core_reset_fab_sync.stage2_q stuck at 1

Mutant 30 is not equivalent. It holds the fabric's copy of the core reset
out of reset, so the AHB slave is never cleared at power-up, and a transfer
state left by power-up in the transfer flag and the stall survives the
reset. The locked bench never starts from such a state, so it cannot catch
the mutant. The power-up case of ``tests/outcomes`` starts from a stalled
write and catches it: on a copy of the RTL without the power-up clear, which
behaves as the mutant does, it failed with "hreadyout is not 1 at the end of
the power-up fabric reset", and the write landed. That bench cannot serve the
mutant check as an extra bench, because it sets the start state and reads a
counter by hierarchical names that the check's flat mutant design does not
have (the check stopped with "Can't find definition of 'u_cfg'").

The port-only bench ``tests/both_resets`` serves the check as an extra bench
(``signoff/shp_common.toml``). It presents AHB transfers while both resets
are low, which must complete at once with no effect, and the mutant makes
them wait and land. The mutation run at level ``shp_1100`` with it
(``--only lock,design,bench,coverage,mutants -j 6``, the RTL of d834835)
caught mutant 30 in that bench, with 17 of 337 checks failed, and left
survivors 9 and 24:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 96 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 9 (all): rtl/shp_bmu.sv:31: bit 5 of a constant inverted in 'cost_table_q <= '0;', ...
           note: survivor 24 (all): rtl/shp_acs.sv:95: g_lane[2].u_acs.state_unit[4].start_decision stuck at 0
   30,all,caught,shp_both_resets_tb.default,rtl/shp_sync.sv:16: u_core_reset_fab_sync.stage2_q stuck at 1

An extra bench does not count at a release, so a release run still reports
mutant 30 as a survivor of the locked bench.

9. Survivors of the 1.3.2 RTL
=============================

Two mutation runs were made at level ``shp_1100`` on the RTL of 1.3.2, one
with the sign-off configuration (``--only design,bench,coverage,mutants -j 4``,
RTL of d57f42c) and one with a scratch copy of it without the extra bench, as
a release counts the benches (``--only mutants,coverage -j 4``, RTL of
c9d04a9, which differs only by two synthesis attributes). The draw moved into
the new refusal logic of the AHB slave with mutant 107.

=======  =============================================================  ===================  ====================
Mutant   Change                                                         Locked bench alone   With extra bench
=======  =============================================================  ===================  ====================
9        bit 5 of the reset value of ``g_lane[4].u_bmu.cost_table_q``   survived             survived
24       ``g_lane[2].u_acs.state_unit[4].start_decision`` stuck at 0    survived             survived
30       ``u_core_reset_fab_sync.stage2_q`` stuck at 1                  survived             caught
107      ``~hreadyout_q`` inverted in ``refuse`` (control)              survived             caught
=======  =============================================================  ===================  ====================

Both runs passed the check, the first with 2 survivors of 30 and none of 20
in control logic, the second with 3 of 30 and 1 of 20. Mutant 30 holds the
slave's copy of the core reset out of reset, so no transfer is ever refused,
and mutant 107 raises the refusal in a completing cycle instead of a waiting
one. The locked bench never presents a transfer while the slave sees both
resets, and starts from zeros, so it meets neither. ``tests/both_resets``
catches both as the extra bench, with the refusals that it expects under both
resets. At a release the extra bench does not count, and both stay survivors
there.

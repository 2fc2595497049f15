==============================================
Read check behind the SRAM clock gates
==============================================

1. Claim
========

Since release 1.1 each SRAM wrapper clocks its macro through a clock gate
enabled by the macro's chip enable. In a cycle with ``chip_enable`` low the
macro takes no edge, and its read data keeps the last word read. The
specification (section 5.1) states that no reader uses read data after such a
cycle. All read data of the six macros goes to ``shp_bank_ctl``, and no other
module reads a wrapper's ``read_data``. The following table gives each reader
and the cycle t in which it takes the data.

==============  ===========================  ================================  ============================================
Reader          Macro read                   Takes the data at the end of t    Into
==============  ===========================  ================================  ============================================
search word     ``u_data`` of bank           ``search_read_clock_enable``      ``search_word_q`` (on ``search_read_clk``)
                ``search_data_bank_q``
traceback word  ``u_data`` of bank           ``trace_data_valid_q``            ``trace_word_q`` (on ``trace_out_clk``)
                ``trace_data_bank_q``
decisions       ``u_surv`` of bank           ``trace_clock_enable[l]``         ``state_q`` and the code-bit registers of
                ``trace_data_bank_q[0]``                                       lane l's ``shp_tbu``, through
                                                                               ``trace_decisions`` without a register
==============  ===========================  ================================  ============================================

The claim is checked in this form. For every macro and every cycle t out of
core reset in which one of its readers takes its read data, the macro had
``chip_enable`` high and ``write_enable`` low in cycle t - 1. In the schedule
of section 5.2 this is the read of search step k in T + 512 - k, taken at the
end of T + 513 - k, and the read of traceback step j from both banks in
A + 257 + j, taken at the end of A + 258 + j.

Two kinds of load are not uses and are left out. During core reset every gate
is held open, so ``search_word_q``, ``trace_word_q`` and the traceback units
load on every edge. The traceback units are in reset on those edges, and both
words are replaced before a search step or a shaped beat takes them. The
traceback gate also stays open for two cycles after the last word of a group
(``trace_word_valid_q``, then ``output_valid``), so ``trace_word_q`` loads
twice more. ``shp_sh_out`` loads zero in place of those words.

2. Assertion
============

The check sits in ``shp_bank_ctl``, which drives every chip and write enable
and holds every take condition of the table. It follows check A in the section
of simulation checks inside ```ifndef SYNTHESIS`` (Assertions behind the two
surviving mutants, section 2). Two registers keep ``chip_enable & ~write_enable``
of each data and survivor macro from the cycle before. At each core edge out
of reset, each take condition of the table asserts the bit of the bank that
the reader selects. No port and no logic outside the guard were added.

The following table gives the three assertions of check C.

=======================  =================================================================
Reported at              Message
=======================  =================================================================
``shp_bank_ctl.sv:439``  ``data bank N: search word taken after a cycle without a read``
``shp_bank_ctl.sv:443``  ``data bank N: traceback word taken after a cycle without a read``
``shp_bank_ctl.sv:453``  ``survivor bank N: decisions taken after a cycle without a read``
=======================  =================================================================

A failure reports through ``$error``, after which Verilator stops the run, so
the run ends without ``BENCH PASS``. The bench check fails a run on a failed
assertion or ``$error`` in any case.

3. Results
==========

The netlist was synthesized twice with ``make synth`` and the same flow
scripts, once from a copy of ``rtl/`` taken before the edit and once from the
edited tree. Both ``1_synth.v`` files are equal byte for byte (``cmp`` exits
0, MD5 ``a56ba4e7897051681b3ecb56d0426183``, 49,406 cells including the six
macros, 14,085.28 um2 in Yosys). The sign-off figures below come from
``--only design,bench,coverage`` on each version of the RTL and from
``--only mutants`` on the edited tree.

The following table compares the two versions.

=========================  ======================  ======================
Figure                     Without check C         With check C
=========================  ======================  ======================
bench                      16 of 16 items          16 of 16 items
line coverage              411 of 411 (100 %)      416 of 416 (100 %)
branch coverage            194 of 196 (98.98 %)    197 of 199 (98.99 %)
mutants, all               not run                 28 of 30 (93.3 %)
mutants, control logic     not run                 20 of 20 (100 %)
synthesized netlist        MD5 a56ba4e7...         MD5 a56ba4e7...
=========================  ======================  ======================

The two uncovered branches are those of before (``rtl/shp_cfg.sv:46`` else,
``rtl/shp_reset_sync.sv:23`` then). The survivors are mutants 9 and 24, the
same two as in the earlier record. Mutant 21 (``trace_clock_enable[3]`` stuck
at 1) was proved equivalent, and control mutant 109 (``core_reset`` stuck at 1
at the fill gate) was set aside by the command's RAM rule and redrawn. The
mutants' runs read the RTL without assertions, so check C does not change
their draw.

Over the twelve bench runs check C acted as follows, counted from the line
coverage as the entries to each checking block less those to its else arm,
summed over the banks.

=================================  ===========
Assertion                          Count
=================================  ===========
search words checked               67,643
traceback words checked            65,253
decision steps checked             64,997
=================================  ===========

4. Planted fault
================

The fault ``tests/faults/sram_read_after_idle.patch`` leaves the traceback
read out of each data bank's chip enable. The macro then takes no edge during
the traceback, and the traceback word register takes the word that the bank
last read. The patch was applied with ``patch -p1`` to a scratch copy of the
edited tree and to one of the tree before the edit, and ``--only design,bench``
was run on each. All twelve runs failed on both. The first line of
``test=workload`` was, with check C and without it:

.. code-block:: text

   [626000] %Error: shp_bank_ctl.sv:443: Assertion failed in shp_tb.dut.u_bank_ctl.g_data_read_check[0]: data bank 0: traceback word taken after a cycle without a read

   BENCH FAIL shp_data of beat 1 of group 0 is 008125ea02e2debc6d1946256e7939ce, expected 0d55033fbddaf66265575c67c75e33c1 (core cycle 627, 628.0 ns), after: test workload

Without the check, beat 0 of group 0 is right. The last read of the bank
before its traceback was search step 0, which is also the first traceback
word, so the held word is right by chance. Check C reports the first idle
read at that word, two cycles before the output comparison finds beat 1. The
fault was added to ``signoff/shp.toml``, and the faults check passed with all
four:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 16 s
   PASS  faults       4 of 4 items passed, 32 s

5. Commands
===========

Each command was run from the root of the tree named, with ``--out`` set to a
scratch folder.

.. code-block:: text

   make synth BUILD_DIR=<folder> RTL_DIR=<copy of rtl before the edit> YOSYS_MAX_THREADS=4
   make synth BUILD_DIR=<folder> YOSYS_MAX_THREADS=4
   cmp <folder>/1_synth.v <folder>/1_synth.v
   signoff run signoff/shp.toml --only lock,design,bench,coverage -j 4
   signoff run signoff/shp.toml --only design,bench,coverage -j 4        (copy before the edit)
   signoff run signoff/shp.toml --only mutants -j 4
   signoff run signoff/shp.toml --only design,bench -j 4                 (each patched copy)
   signoff run signoff/shp.toml --only lock,design,bench,faults -j 4

6. Unchecked
============

- Check C acts only in RTL bench runs under Verilator. Gate-level runs and the
  mutants' runs simulate without assertions.
- The check holds for the stimulus of the twelve bench runs. No formal proof
  was run, and the address of each read is not checked.
- Scan shift, in which ``scan_en`` opens every gate, is outside the claim.
- The mutants check was not run on the RTL before the edit, and the full
  sign-off run (``make signoff``) was not repeated for this change.

# Rosasite-SHP: shp_top

`shp_top` is the trellis shaping encoder and its inverse for an enterprise QLC
SSD controller. Eight lanes each take one 15-bit step per core cycle, map it
onto four QLC cells through the Gray map, and run a 16-state shaping search
over each buffered 256-step group that picks the least-cost code word. The
shaped beats leave exactly 520 core cycles after they were written. The read
inverse returns the user data from the decoders' corrected beats. The block is
hardened flat on ASAP7 with six 256x128 SRAMs, and is configured over
AHB-Lite on a 400 MHz fabric clock. Since release 1.3 one layout serves two
speed grades: 1.1 GHz (`core_clk` at 909 ps, sign-off level `shp_1100`) and
1.0 GHz (1,000 ps, level `shp`).

<img src="runs/shp_layout.png" width="300" alt="shp_top layout, run r18">

Routed layout of run r18, the layout of release 1.3.2: macros dark blue,
standard cells grey, buffers orange, M7 signal wires green, the 69 spare
clusters framed red, and the east port registers with their port and hold
buffers purple in their fence along the east edge. Data flows west to east:
write ports, the `u_data0/1` column, the bank channel, `u_data2/3`, the ACS
band, the survivor column and the east ports.

## Releases

The releases are given in the following table, each with the run that
signed it off. Release 1.0 was built at e35c275 and signed off at 709a4dd,
one commit later, as `runs/r4_release.rst` records. Releases 1.0.1, 1.1,
1.2, 1.3 and 1.3.1 were built and signed off by one command at their own
commits.
Release 1.3.2 is commit c13f11e, whose flow, constraints and RTL are those
of design commit 1c4edef (the layout of c0bb3f9) and whose views are built
there. Run r18 built its layout in a clean clone by two runs of `make views` and signed
it off at both levels with `--record`, and the release run r19 signed it off
with the release bars (`runs/r18_refusal.rst`).

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 709a4dd | r4 (`runs/r4_release.rst`) | first signed-off layout, views and integration notes |
| 1.0.1 | 09277db | r5 (`runs/r5_release.rst`) | timing models with sign-off variation, models of `shift`, electrical limits, view check at every port; layout unchanged |
| 1.1 | f6a0e55 | r8 (`runs/r8_release.rst`) | area and power recovery in the same footprint and pins: SRAM clocks gated, delay target on the branch-cost cone only, no gain buffering, scan chains stitched by clock leaf, port skew met by the clock tree stage; new layout, abstract and timing models |
| 1.2 | 21e3625 | r11 (`runs/r11_release.rst`) | 65 spare cell clusters (975 cells, 1.62 % of the cell area) placed by a flow step of their own, the metal-only ECO stage `make meco` and its trial, hold of at least +6 ps (+8.8 ps), an assertion behind the SRAM clock gate; same footprint, pins and function; new layout, abstract, timing models and spare list |
| 1.3 | ed97727 | r15 (`runs/r15_release.rst`) | 1.1 GHz grade (level `shp_1100`, 909 ps) and the 1.0 GHz grade (level `shp`) from one layout: coded branch cost (43,129 synthesized cells), east port registers in a fence of their own on a clock branch of their own, hold swap after the ECO round's route, constraint views of both grades; same footprint, pins, function and latency; new layout, abstract, timing models and spare list |
| 1.3.1 | 3f3e219 | r17 (`runs/r17_release.rst`), layout of r16 (`runs/r16_reset_repair.rst`) | reset outcomes at the ports repaired (AHB transfer in a fabric reset waits, first configuration and status copies taken after a reset of either domain, power-up clear from the fabric's copy of the core reset); stage table of every encode and search stage; every east group on a clock branch of one to four buffers; setup swap of hold cells after the ECO round's route; same footprint, pins and latency; new layout, abstract, timing models and spare list; scan chain 7 of 718 flops |
| 1.3.2 | c13f11e | r19 on the layout of r18 (`runs/r18_refusal.rst`) | AHB transfer that waits while both resets hold refused with the two-cycle ERROR response, never OKAY without effect; the slave's copy of the core reset taken from the pin; `core_rst_n` an asynchronous input bounded to 500 ps; reset synchronizers kept apart from the slave's pin sample; scan load of each reset synchronizer split off before the hold repair of global route; same footprint, pins, latency and reset lengths; new layout, abstract, timing models and spare list; scan chain 7 of 720 flops |

An earlier release is rebuilt from its own commit. In a clean clone placed
beside the locked files, `git checkout COMMIT` and one
`make signoff SIGNOFF_FLAGS=--release` rebuild its layout and views from
committed files and sign them off. The release run of 1.0.1 rebuilt every checkpoint of 1.0 byte for byte
(`runs/r5_release.rst`), and that of 1.1 rebuilt the layout, netlist,
parasitics and views of run r7 (`runs/r8_release.rst`), that of 1.2
every database of run r9 byte for byte, and its views (`runs/r11_release.rst`),
that of 1.3 the layout and views of run r14 (`runs/r15_release.rst`), and
that of 1.3.1 the layout and views of run r16 (`runs/r17_release.rst`). The
release run of 1.3.2, r19, signed off in the clone where run r18 had built
its layout, and rebuilt no stage (`runs/r18_refusal.rst`, section 6).

Release 1.2 is commit 21e3625, whose flow, constraints, RTL and views are
those of e316643 (design commit 7161c83). Run r9 built its layout, run r9b
signed it off and recorded the figures in `runs/signoff.csv`
(`runs/r9_spares.rst`), and the release run r11, one uninterrupted
`make signoff SIGNOFF_FLAGS=--release` in a clean clone of 21e3625 beside
the locked files, rebuilt every database of run r9 byte for byte and gave
SIGNOFF PASS with every project script passing in 113 minutes. An earlier
release run, r10 of 3a0d26b, was stopped by the kernel's out-of-memory killer
while trials shared the machine, and its continuation showed a flow fault
that 7161c83 fixed (`runs/r10_release.rst`).

Release 1.3 is commit ed97727, whose flow, constraints and RTL are those of
design commit 7ed2768 and whose views are those of f7284ed. Run r14 built
its layout and signed it off at both levels with `--record`
(`runs/r12_speed_grade.rst`, section 9), and the release run r15, one
uninterrupted `make signoff SIGNOFF_FLAGS=--release` in a clean clone of
ed97727 beside the locked files, gave SIGNOFF PASS at levels `shp_1100` and
`shp` with every project script passing in 128 minutes. It rebuilt every
database of run r14 from the tree stage on byte for byte, and the views; its
detailed placement gave one cell another orientation, which the tree stage
gives back (`runs/r15_release.rst`).

The release run of 1.3.1, r17, was one uninterrupted
`make signoff SIGNOFF_FLAGS=--release` in a clean clone of 3f3e219 beside the
locked files. It gave SIGNOFF PASS at levels `shp_1100` and `shp` with every
project script passing in 115 minutes. Its DEF, netlist, parasitics, GDS
records, scan chains and views equal those of run r16, whose stages had been
repeated by hand. Two cells of its detailed placement take each other's
orientation, which the tree stage gives back, and its databases from the
global route on differ from r16's in bytes only (`runs/r17_release.rst`).

Releases 1.1, 1.2, 1.3, 1.3.1 and 1.3.2 keep the die, the outline and every pin of 1.0.1,
so a chip that integrated 1.0.1 takes them with no floorplan change. `flow/pins.tcl`
holds the pins of 1.0.1, and `make lef-compare`, which every sign-off run
calls, compares the new abstract with 1.0.1's and passed (623 pins and the
outline equal). The layout inside is new in each. The timing models and
the abstract of a release must be used together with its layout. What
changed and why is recorded in `runs/r6_recovery.rst` for 1.1, in
`runs/r9_spares.rst` for 1.2, in `runs/r12_speed_grade.rst` for 1.3, in
`runs/r16_reset_repair.rst` for 1.3.1 and in `runs/r18_refusal.rst` for
1.3.2, and the integrator's side in *shp_top Integration Notes*, sections
1.1 to 1.4.

The hand-off views are the following.

| View | Location | Generator |
|---|---|---|
| LEF abstract | `views/shp_top.lef` (committed), `build/shp/views/` | `flow/views.tcl` |
| Liberty, `func` at SS and FF | `views/shp_top_ss.lib`, `views/shp_top_ff.lib` (committed) | `flow/views.tcl`, `flow/timing_model.tcl`, one corner a session |
| Liberty, `shift` at SS and FF | `views/shp_top_shift_ss.lib`, `views/shp_top_shift_ff.lib` (committed) | as above |
| GDS | `build/shp/views/shp_top.gds` | `flow/gds.py` on `11_eco.def` |
| routed netlist | `build/shp/views/shp_top.v` | `flow/eco.tcl` |
| SPEF, SS and FF | `build/shp/views/shp_top_ss.spef`, `shp_top_ff.spef` | `flow/eco.tcl` (one set of RC rules) |
| constraints | `build/shp/views/shp_top_{func,shift}_{ss,ff}.sdc` (909 ps), `shp_top_func_1000_{ss,ff}.sdc` (1,000 ps), `constraints/` | `flow/views.tcl` |
| stage table | `build/shp/views/stage_table.rst`, excerpt in `runs/r18/` | `scripts/stage_table.tcl` |
| fanout report | `build/shp/views/fanout.txt` | `scripts/fanout.tcl` |
| spare cells | `views/shp_top_spares.txt` (committed), `build/shp/views/` | `scripts/spare_report.tcl` |

The sign-off command's `rebuilt` check compares the committed LEF, Liberty
and spare list with the ones that each sign-off run builds. *shp_top Integration Notes*
(`doc/integration.rst`) is the integrator's datasheet for these views, and
section 8 of it says which model the chip uses in which mode.

## Release 1.3.2: AHB transfers under both resets

Release 1.3.2 is release 1.3.1 with the AHB slave's outcome under both
resets repaired, as *shp_top Interface*, sections 2.4, 6 and 8.2, now state
it. The die, the outline, every pin, both speed grades, the minimum reset
lengths, the bounds of the configuration and status copies, the latency of
520 cycles and the function in normal operation are those of 1.3.1, and the
layout is new. What holds now:

- AHB slave: it sees both resets while `fab_rst_n` was low at its last
  `fab_clk` edge and its own copy of `core_rst_n` is asserted. A transfer
  whose data phase waits then is refused with the two-cycle ERROR response
  of AHB-Lite and has no effect. A transfer that waits at other times lands,
  so no data phase ends with OKAY without taking effect. `hresp` is 0 except
  in a refusal, and from a random power-up state it can be 1 in the two
  cycles after the slave first sees both resets.
- The slave's copy of the core reset comes from the `core_rst_n` pin through
  its two-stage synchronizer, so it follows the pin within three `fab_clk`
  edges. `core_rst_n` is therefore an asynchronous input with two
  synchronizers, bounded to 500 ps from the pin to each first stage instead
  of a port budget. The power-up rule stays: `fab_rst_n` low until at least
  16 ns after `core_rst_n` falls.
- The reset synchronizers keep their flops apart from the slave's sample of
  `fab_rst_n`, which synthesis had merged with the fabric synchronizer's
  first stage.
- Global route: each reset synchronizer's scan load is split onto a net of
  its own and the synchronizer's output net is kept out of the hold repair,
  since a delay cell there had cost the core reset tree 141 ps at SS.
- Tests: `tests/refusal` (new) fails on the RTL of 1.3.1 and passes on this
  one; `tests/both_resets` expects the refusal. Both run in CI, and the first
  also in `make signoff`.

The cause, the crossing and constraint findings and the route attempts are
recorded in `runs/r18_refusal.rst`.

## Release 1.3.1: reset outcomes

Release 1.3.1 is release 1.3 with the outcomes of the resets at the ports
repaired, as *shp_top Interface*, sections 7.2, 7.3 and 8, now state them.
The die, the outline, every pin, the function in normal operation, the
latency and both speed grades are those of 1.3, and the layout is new. What
holds now:

- AHB slave: a transfer presented while `fab_rst_n` is low waits in its data
  phase until the register file has left reset, and a data phase ends only at
  an edge at which the file is out of reset, also when the reset comes again
  while it waits. At power-up the transfer flag and stall were cleared while
  `fab_rst_n` was low and the core logic in reset, which release 1.3.2
  replaces by the refusal. The core reset reaches the fabric through a
  two-flop synchronizer of its own, so scan chain 7 had 718 flops, and
  `fab_rst_n` must stay low 16 ns after `core_rst_n` falls at power-up.
- Configuration and status copies: each receiving side holds its
  acknowledge at 1 during its own reset, the fabric's from the first edge
  that samples its pin low, so the first copy after a reset of either
  domain is taken after that reset.
- Stage table: 17 rows, every encode and search register stage of
  *shp_top Specification*, section 5.2, and the read inverse.
- Tree stage: every group of east port leaves hangs on a branch of one to
  four buffers of its own, and an east register that still leads the mean
  by more than 24 ps moves to a branch leaf. The port skew is 24.9 ps at the
  tree stage and 28.7 ps signed off (31.4 and 43.9 ps in 1.3).
- Tests: `tests/outcomes` (new) and the first-copy checks of `tests/grade`
  fail on the RTL of 1.3 and pass on this one. Both run in CI and in
  `make signoff`.

The causes, the first form of the power-up clear, whose raw `core_rst_n`
path failed timing, and the attempts at the tree stage are recorded in
`runs/r16_reset_repair.rst`.

## Release 1.3: the 1.1 GHz grade

Release 1.3 runs `core_clk` at 909 ps in `func` (1.1 GHz) at level
`shp_1100`, and the same layout is signed off at 1,000 ps at level `shp`. The
function, the latency of exactly 520 cycles (473 ns at 909 ps, 520 ns at
1,000 ps), the die, the outline, every pin and every port budget in ns are
those of release 1.0.1. Both levels read the same SDC files, which take the
core period from `CORE_PERIOD_PS` (909 or 1000) and, at level `shp_1100`,
the fabric period from `FAB_PERIOD_PS` (2,272.5 ps, 2.5 core periods, the
clock that the locked testbench and its power workload run). Its layout is
the database of run r14, signed off at both levels and recorded with
`--record` at commit f7284ed (`runs/r12_speed_grade.rst`, section 9).

What changed, each with the report that called for it:

- Branch cost in coded form: `shp_bmu` registers the costs of cells 1 and 3
  only, since those of cells 0 and 2 are common to every branch of a step.
  The routed 1.2 layout timed at 909 ps had -46.9 ps on the lookup stage;
  run r14 has +98.2 ps there at sign-off (`runs/r14/stage_table.rst`).
  Synthesized cells fell from 49,400 to 43,129.
- East edge: every `cor_*` and `shp_*` port register sits beside its pin in
  a 3.24 um fence along the east edge, on the ungated clock. The tree stage
  gives the east leaves a clock branch of their own, two `BUFx12` fed from
  the tree net that keeps its depth, because the north east leaves of run
  r12 carried 41 ps of wire in their clock path, which does not shrink at
  FF, and lagged the mean by 19.5 ps there. In r14 the input registers lead
  the mean by 34 to 35 ps at SS and 20 ps at FF, and the hold repair of the
  ECO round on routed parasitics leaves the ten worst east inputs at +26.8
  to +29.8 ps of setup and +28.4 to +30.7 ps of hold at FF, by
  `scripts/east_window.tcl` (`runs/r14/east_window.txt`); sign-off reads
  the worst at +32.7 ps of setup.
- The ECO round swaps cells to a higher threshold, with the same layout, on
  paths left under 9 ps of hold after its route (10 cells in r14), since
  its repair ahead of the route cannot see the new wires.
- The core reset synchronizer's second stage is clocked about 118 ps ahead
  of the mean, since its distribution was up to 116 ps short at 909 ps.
- `tests/grade` runs resets and configuration at the grade's own clocks. It
  found the fabric holding register reloading during a fabric reset, now
  fixed (4d00efa).
- The metal-only stage reroutes by itself the net of a pin that loses its
  access point (DRT-1231), shown on the 1.2 database (trial t5) and again on
  the 1.3 candidate (trial t6).
- The views include the functional constraints of both grades:
  `shp_top_func_{ss,ff}.sdc` at 909 ps and `shp_top_func_1000_{ss,ff}.sdc`
  at 1,000 ps. The timing models carry no period and serve both.

The east-input window took three recorded attempts before r14: r12 (the
fence alone: -15.2 ps setup, -4.9 ps hold at FF), r13 (east leaves moved up
the tree: -33.1 ps) and r12b (hold delay of R-flavour buffers sized in the
ECO round: -67.2 ps), each with its cause in `runs/r12_speed_grade.rst`.

## Targets and results

The targets of release 1.3.2 are given in the following table with the
figures of release 1.3.1 beside them. The 1.3.2 figures come from run r18,
whose database was signed off at both levels with `--record` at commit
1379d5b (`runs/r18/signoff_summary.txt`); rows that name a script come from
the project's own scripts on that database. The release run r19 of c13f11e
signed off the same database with the same figures (`runs/r19/`).

| Figure | Release 1.3.1 (runs r16, r17) | Target of 1.3.2 | Release 1.3.2 (run r18) | Met |
|---|---|---|---|---|
| AHB write that waits in a fabric reset and meets the core reset | ends with OKAY, write lost | refused or landed, never OKAY without effect | refused with the two-cycle ERROR response; `tests/refusal` passes, 7 of 90 checks fail in each run on the RTL of 1.3.1 | yes |
| AHB write sampled as both resets fall | ends with OKAY, write lost | refused or landed | refused with ERROR after one wait state (`tests/refusal` case 2) | yes |
| AHB transfer during a fabric reset alone | waits and lands | unchanged | waits and lands (`tests/outcomes` case 1, `tests/refusal` control, `tests/both_resets`) | yes |
| Power-up from a random AHB state | cleared while both resets are low | no stall and no write after reset, four-state simulation clean | refused or ended idle by the fourth `fab_clk` edge; `tests/reset`, the locked bench from random starts (`gatesim`) and `tests/outcomes` pass | yes |
| Core clock, `func` | SIGNOFF PASS at 909 ps and 1,000 ps | the same from one layout | SIGNOFF PASS at both levels | yes |
| Setup, SS, `func` | +7.3 ps at 909 ps, +98.3 ps at 1,000 ps | at least +7.3 ps at 909 ps; goal +20 ps | +12.8 ps at 909 ps (east inputs), +103.9 ps at 1,000 ps | goal no |
| Hold, FF and SS, both modes | +9.1 ps (FF), +15.4 ps (SS) | at least +6 ps | +9.0 ps (FF), +23.0 ps (SS), both modes | yes |
| Latency | 520 cycles | 520 cycles for every beat | 520 for every beat of every bench run, both levels | yes |
| Minimum reset lengths, copy bounds | *shp_top Interface*, 7.2, 7.3 and 8.1 | unchanged | unchanged; `tests/grade` and `tests/outcomes` pass | yes |
| Stage table | 17 rows, least slack +49.0 ps | every encode and search register stage | 17 rows; least register-to-register slack +98.9 ps at 909 ps, data bank to traceback data register (`runs/r18/stage_table.rst`) | yes |
| Synthesized cells | 43,349 | at most 50,000 | 43,390 | yes |
| Placed standard cells, taps and spares apart | 47,351 | at most 55,000 | 47,375 (`scripts/utilization.tcl`) | yes |
| Spare cells | 1,020 in 68 clusters, 1.89 %, reach 18.39 um | 1 % to 2 % of the cell area, every register within 20 um of each type | 1,035 in 69 clusters, 116.7 um², 1.91 %; worst reach 18.58 um (`scripts/spare_report.tcl`) | yes |
| Cell area, spares included | 6,199.7 um² | at most 7,500 um² | 6,214.8 um² | yes |
| Starting utilization, frozen outline | 52.14 % | at most 55 % | 52.16 % (`scripts/utilization.tcl`) | yes |
| Power, bench workload, TT | 66.25 mW at 909 ps, 60.34 mW at 1,000 ps | at most 77.0 mW at 909 ps | 66.50 mW at 909 ps (fabric at 2.2725 ns), 60.56 mW at 1,000 ps | yes |
| Static IR drop, `VDD` | 0.93 % at 909 ps | at most 2 % per rail | 0.97 % (6.78 mV) at 909 ps, 0.88 % (6.18 mV) at 1,000 ps | yes |
| Port-register skew, SS | 28.7 ps | within 45.45 ps at 909 ps | 24.0 ps | yes |
| SLVT share | 1.18 % | under 28 % | 1.01 % (`scripts/slvt_share.tcl`) | yes |
| East input registers against the mean | about 25 ps ahead at SS and 12 ps at FF | at or ahead of the mean at SS and FF | 12 to 14 ps ahead at SS and 7 to 8 ps at FF (`scripts/east_window.tcl`) | yes |

Setup at 909 ps meets the floor of +7.3 ps that release 1.3.1 set and misses
the +20 ps goal, which release 1.3 met with +32.7 ps. The worst paths are the
east inputs (`cor_data`): the hold repair of the ECO round, sized ahead of its
route, puts two delay cells on each input and leaves +24 to +30 ps of hold at
FF where +9 ps is needed, and the swap after the route takes them to a faster
threshold (`runs/r18/east_window.txt`). The starting utilization is 1.84
points under the 54 % of the specification, because the coded branch cost of
1.3 shrank the netlist inside the frozen outline of 1.0.1. The targets tables
of releases 1.3 and 1.3.1 stand in the README of their commits, ed97727 and
3f3e219.

The specification's limits (`signoff/shp_1100.limits.toml` and
`signoff/shp.limits.toml`, locked) are given in the following table with
the figures of run r18 at each level. Where one figure is given it holds at
both.

| Target | Limit, `shp_1100` / `shp` | Measured or constrained (r18) | Met |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, func | 909 ps / 1,000 ps | setup slack +12.8 ps / +103.9 ps | yes |
| Hold at SS and FF, both modes | 0 ps | +9.0 ps (FF), +23.0 ps (SS) | yes |
| Fabric clock | 2,500 ps | constrained at 2,272.5 ps at `shp_1100` (2.5 core periods, the clock of its power workload) and 2,500 ps at `shp`; no path below the slack above | yes |
| Crossings, both modes | 909 ps / 1,000 ps | constrained at 909 ps at both levels by `set_max_delay 909` (sign-off `sdc`, `exceptions`) | yes |
| Scan ports in `func` | 500 ps | as constrained (sign-off `sdc`) | yes |
| Core reset in `func` | 500 ps | an asynchronous input with a synchronizer in each domain, bounded to 500 ps from the pin to each first stage, hold cut (sign-off `sdc`, `constrained`) | yes |
| Shift mode, both clocks | 10 ns | setup +453.7 ps, hold +9.0 ps | yes |
| Throughput | 15 bits per lane per cycle | 15.0 (120 at 8 lanes), bench workload | yes |
| Lanes | 7 to 8 | 8 | yes |
| Latency, write to shaped output | exactly 520 / at most 528, identical | 520 for every beat of every bench run | yes |
| Power per SRAM in the power and IR checks | 4.4 mW / 4 mW | as assumed by the checks | yes |
| Static IR drop | 2 % per rail | 0.97 % (6.78 mV) / 0.88 % (6.18 mV), `VDD` | yes |
| SLVT share | at most 28 % | 1.01 % (`scripts/slvt_share.tcl`) | yes |
| Distribution fanout | 16 loads, clones named | all named, at most 16 (`scripts/fanout.tcl`) | yes |
| Outline | die 27,440 to 27,450 um², rectangle 1.4:1 | 140.40 x 195.48 um (27,445 um²), core 138.24 x 193.32 um | yes |
| Starting utilization | 54 % | 52.16 % for this netlist in the frozen outline (within 3 points) | yes |
| Clock-pin slew (ASAP7, TT) | 60 ps | 43.0 ps | yes |
| Port-register skew (ASAP7) | 45.45 ps / 50 ps | 24.0 ps (SS) | yes |
| Placed cells | about 50,000 | 48,410 routed with 1,035 spares, 43,390 synthesized; the ceiling is 100,000 | yes |
| DRC, LVS, routing | clean | 0 markers beyond stock rules, LVS pass, 0 router violations | yes |
| Stage table | reported | `runs/r18/stage_table.rst` (909 ps) and `stage_table_1000.rst`; least register-to-register slack +98.9 ps at 909 ps | yes |
| Coverage, mutants | (project) | 100 % lines, 99.0 % branches; 90 % of mutants and 95 % of control mutants by the locked bench alone, 93.3 % and 100 % with the extra bench | yes |
| Liberty at SS and FF, both modes | (project) never better than sign-off by over 1 ps | 4,858 port checks, each within 1.0 ps of flat timing or worse (models 1.3.2, `runs/r18/view_check.txt`) | yes |

## What is closed and what is open

Levels `shp_1100` and `shp` are released as 1.3 (commit ed97727, release run
r15), as 1.3.1 (commit 3f3e219, release run r17) and as 1.3.2 (commit
c13f11e, release run r19). The release run of 1.3.2 gives SIGNOFF PASS at
both levels with the lock check and the release bars, and every project
script passes on its database, the view check, the spare report, the
comparison of the abstract with 1.0.1 and the refusal test among them. Its
`make` found every stage of the clone's build up to date, so it signed off
the layout that run r18 built there by two runs of `make`, not a build by one
uninterrupted make from an empty folder. The commits after c13f11e change
run records and documents only, and every figure of this README is that of
run r18 (views at design commit 1c4edef, layout of c0bb3f9).

Closed: specification and interface documents, reference model, RTL,
self-checking bench, constraints by mode and grade, the flow to GDS with a
scripted ECO round, hand-off views and integration notes, timing models of
both modes that reproduce sign-off at every port, uninterrupted release runs
from clean checkouts of releases 1.0.1, 1.1, 1.2, 1.3 and 1.3.1 (1.3.2 has
had none, as the open items say), the area and power recovery of release 1.1
(`runs/r6_recovery.rst`), the spare cells, metal-only ECO procedure and hold
margin of release 1.2 (`runs/r9_spares.rst`, `runs/r9_eco_trial.rst`,
`runs/r11_release.rst`), the 1.1 GHz grade of release 1.3
(`runs/r12_speed_grade.rst`), and the reset outcomes and stage table of
release 1.3.1 (`runs/r16_reset_repair.rst`), and the AHB refusal under both
resets of release 1.3.2 (`runs/r18_refusal.rst`). The claim that no reader takes an
SRAM's read data after a cycle without a read, on which the SRAM clock gate
of 1.1 rests, is asserted in every bench run, and a planted fault shows the
assertion failing (`runs/sram_gate_assertion.rst`).

Open and known weaknesses:

- Setup at 909 ps is +12.8 ps, under the +20 ps goal of release 1.3 (+32.7 ps
  there). The east inputs carry two hold delay cells each from the ECO
  round's repair ahead of its route, and +24 to +30 ps of hold at FF where
  +9 ps is needed. Not tried: sizing that repair on routed parasitics, or a
  lead of the east branch at FF larger than the 7 ps that r18 gives.
- A transfer whose data phase waits while the AHB slave sees both resets is
  refused with ERROR, also one that a master presented in the cycles after
  the core logic has left reset while the slave's copy of the core reset is
  still asserted. From a random power-up state the slave cannot tell a
  stalled transfer from one that a master presented, so it refuses both, and
  `hresp` can be 1 in the two cycles after it first sees both resets. The
  locked bench checks `hresp` in every cycle from the fourth `fab_clk` edge,
  and the response of a random power-up stall ends exactly at that edge,
  with no edge to spare. At power-up `fab_rst_n` must stay low until at
  least 16 ns after `core_rst_n` falls.
- The layout of 1.3.2 has not been built by one uninterrupted make from an
  empty build folder. Run r18 built it in a clean clone by two runs of
  `make views`, the second after the global-route fix, and the release run
  r19 found every stage up to date. A `make signoff SIGNOFF_FLAGS=--release`
  of c13f11e from empty takes about two hours and was not made.
- `core_rst_n` has no port budget. It feeds a synchronizer in each domain and
  is bounded to 500 ps from the pin to each first stage, which the sign-off
  command accepts as an asynchronous input.
- Mutants 30 (`u_core_reset_fab_sync.stage2_q` stuck at 1) and 107 (the
  refusal raised in a completing cycle) survive the locked bench, which
  alone counts at a release. The port-only bench `tests/both_resets`, an
  extra bench of the mutant check, catches both
  (`runs/mutant_assertions.rst`, section 9).
- The synchronizers of the RTL simulations are ideal, so the refusal tests
  show only the outcome with the slave's copy two `fab_clk` edges behind the
  pin, and a copy that lags by three edges passes `tests/both_resets` too.
- The trial metal-only ECO was not made on the 1.3, 1.3.1 or 1.3.2 layout. The
  trial change of 1.3 and its scripts stay in `tests/eco/` outside the build
  and CI and run at commit 90b8bb1; there, trial t6 on the 1.3 database
  stopped at 65 route violations (`runs/r9_eco_trial.rst`, section 7).
- The report `build/signoff/own/east_window.txt` ends in a line padded with
  blanks, because `flow/signoff.sh` writes the script's report and its log to
  the same file. No check reads the clock periods of the constraint views.
- The ECO round routes the whole block again. The full route takes about 30
  minutes, and the metal-only stage keeps it only as a fallback.
- A release run needs about 22 GB in the ECO round's full route and 20 GB in
  the detailed route, so it must have the machine to itself.
- Every path through an SRAM is an estimate: the macro has a typical-only
  Liberty view, timed with a 10 % derate, and its power is the 4 mW of the
  specification plus the Liberty view's clock-pin energy. The SRAM clock gate
  saves that energy in idle cycles, about 5.4 mW of the power figure, which a
  real macro that draws no clock power while disabled would not give. The
  static drop rests on the same estimate.
- The timing models equal sign-off at its own boundary, the `BUFx2` driver
  and the 4 fF load. Their setup and hold arcs are scalars found at the
  sign-off slew, so a pin driven much harder needs a few picoseconds of hold
  margin in the chip. Only OpenSTA and OpenROAD have read them. Their early
  clock-to-output delays are combinational arcs from the clock pin, which
  another timer may treat otherwise. The timing of `scan_en` in `shift` comes
  from the project's sessions with its case value taken off, since sign-off
  holds it. No chip floorplan or router has read the LEF.
- Two mutants survive on the 1.3.2 RTL besides mutants 30 and 107, both
  argued equivalent, and the mutation runs simulate without assertions
  (`runs/mutant_assertions.rst`).
- The SRAM clock gate rests on the assertion and the bench, not on a formal
  proof. The assertion runs in RTL simulation only.
- The spare flops stand in no scan chain, so a flop that an ECO takes into use
  is not scanned. The spare reach is measured from cell centre to cell
  centre; the worst, 18.58 um, leaves 1.42 um to the 20 um of the target.
- The clock tree's free subtree and its gated subtrees scale differently
  between corners. Only the east port registers have branches built for it,
  and the tree stage sets them on placement estimates.
- Not tried: power recovery by downsizing, smaller clock tree buffers (the
  tree draws 6.4 mW at 909 ps), and gating the 720 fabric-domain registers that run on
  `fab_clk` unconditionally.

## Using it

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage
with a checkpoint database each, driven by `make` at a pinned 8 threads:

    make synth floorplan pdn gpl place   # front end, build/shp/1_synth.v to 6_place.odb
    make spares                          # spare cell clusters, 6_spares.odb
    make cts grt route final gds eco     # back end, to 11_eco.odb and 11_eco.gds
    make views                           # hand-off views of the signed-off stage (11_eco)
    make view-check                      # LEF and every timing model against flat timing, every port
    make lef-compare                     # outline and pins of the LEF against release 1.0.1
    make signoff                         # all of the above, the sign-off command, own scripts, view check
    make grade-test                      # resets and configuration at 909 ps and 1,000 ps against a 2.5 ns fabric
    make outcome-test                    # reset outcomes at the ports: AHB in reset, first copies, power-up
    make both-resets-test                # AHB transfers under a fabric reset and under both resets, ports only
    make refusal-test                    # AHB writes that meet both resets: refused with ERROR or landed, never lost
    make ci                              # the test command: every landing's checks

A metal-only ECO on a released layout is one `make meco` in a build folder of
its own, with the released database and a change script of new and broken
connections on named spares:

    make meco BUILD_DIR=build/eco/layout ECO_START=build/shp/11_eco ECO_CHANGE=CHANGE.tcl

It copies the database, applies the change, routes the touched nets again,
extracts, writes `12_meco.odb`, `.def`, `.v`, `.spef` and `.gds` and builds
the views of the changed layout. No cell is added, removed or moved, and a
negative slack stops it, since repair in such a change uses spares in the
change script. *shp_top Integration Notes*, section 9, gives the procedure.
The trial change of release 1.3 and its scripts (`tests/eco/`) were written
for the netlist and layout of 1.3. They stay in the tree outside the build
and CI, and run at commit 90b8bb1, where `make eco-trial` ran them
(`runs/r9_eco_trial.rst`, section 7).

A release is one `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout. A change that moves the signed-off figures first needs a run of
its own with `SIGNOFF_FLAGS=--record` and a commit of `runs/signoff.csv`,
since the sign-off command will not record in a release run.
`scripts/compare_builds.sh OLD NEW` compares the checkpoints and views of
two build folders, the SPEF without its date line and the GDS record by
record without its dates (`scripts/gds_compare.py`).
`build/` is a work folder, and every result is rebuilt from committed files.
Each stage depends on a hash of its scripts, settings and sources, so a stage
is made again only when the content of its inputs changes. `make ci` runs the
model tests, the lane unit test, the four-state reset simulation, the
directed tests at the grade's clocks (`make grade-test`), of the reset
outcomes (`make outcome-test`), of AHB transfers under both resets
(`make both-resets-test`) and of the writes that meet both resets
(`make refusal-test`),
`signoff run --only lock,design,bench,coverage,mutants` at level `shp_1100`
and `--only lock,design,bench` at level `shp`, the flow through global
placement, the floorplan check and `signoff run --early` at level
`shp_1100`, and ends with a count of passed and failed steps. `make signoff`
signs off the same database at both levels, `shp_1100` first.

## Required tools

- `signoff` (the installed sign-off command, 1.6d): the project's sign-off.
  Only SIGNOFF PASS is signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator 5,
  Icarus Verilog, Python 3.11 with pytest, git (the view headers name the
  design commit), and the ASAP7 platform of OpenROAD-flow-scripts in
  `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench, its reference model and AHB master, the SRAM model (locked), pending list |
| `model/` | Python reference model and its tests |
| `tests/` | vector file and generator, lane unit test, reset, grade, reset outcome, both-resets, refusal and scan simulations, planted faults, the trial ECO of release 1.3 (`tests/eco/`, run at commit 90b8bb1) |
| `constraints/` | `func.sdc`, `shift.sdc` |
| `flow/` | one script per stage, `settings.tcl` by stage |
| `scripts/` | the project's own measurements |
| `signoff/` | sign-off configurations of levels `shp_1100` and `shp`, their shared part, locked limits |
| `views/` | committed LEF, Liberty views and spare list of the release |
| `runs/` | run table, run records, report excerpts, layout picture |


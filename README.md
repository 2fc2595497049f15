# Rosasite-SHP: shp_top

`shp_top` is the trellis shaping encoder and its inverse for an enterprise QLC
SSD controller. Eight lanes each take one 15-bit step per core cycle, map it
onto four QLC cells through the Gray map, and run a 16-state shaping search
over each buffered 256-step group that picks the least-cost code word. The
shaped beats leave exactly 520 core cycles after they were written. The read
inverse returns the user data from the decoders' corrected beats. The block is
hardened flat on ASAP7 at 1.0 GHz as sign-off level `shp`, with six
256x128 SRAMs, and is configured over AHB-Lite on a 400 MHz fabric clock.
Release 1.3, a 1.1 GHz grade of the same part signed off at level
`shp_1100` and at level `shp` from one layout, is in progress on main and
not released (section "Release 1.3 in progress").

<img src="runs/shp_layout.png" width="300" alt="shp_top layout, run r9">

Routed layout of run r9, which the release run r11 of 1.2 rebuilt byte for
byte: macros dark blue, standard cells grey, buffers
orange, M7 signal wires green, and the 65 spare clusters framed red. Data
flows west to east: write ports, the `u_data0/1` column, the bank channel,
`u_data2/3`, the ACS band, the survivor column and the east ports.

## Releases

The releases are given in the following table, each with the run that
signed it off. Release 1.0 was built at e35c275 and signed off at 709a4dd,
one commit later, as `runs/r4_release.rst` records. Releases 1.0.1, 1.1 and
1.2 were built and signed off by one command at their own commits.

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 709a4dd | r4 (`runs/r4_release.rst`) | first signed-off layout, views and integration notes |
| 1.0.1 | 09277db | r5 (`runs/r5_release.rst`) | timing models with sign-off variation, models of `shift`, electrical limits, view check at every port; layout unchanged |
| 1.1 | f6a0e55 | r8 (`runs/r8_release.rst`) | area and power recovery in the same footprint and pins: SRAM clocks gated, delay target on the branch-cost cone only, no gain buffering, scan chains stitched by clock leaf, port skew met by the clock tree stage; new layout, abstract and timing models |
| 1.2 | 21e3625 | r11 (`runs/r11_release.rst`) | 65 spare cell clusters (975 cells, 1.62 % of the cell area) placed by a flow step of their own, the metal-only ECO stage `make meco` and its trial, hold of at least +6 ps (+8.8 ps), an assertion behind the SRAM clock gate; same footprint, pins and function; new layout, abstract, timing models and spare list |

An earlier release is rebuilt from its own commit. In a clean clone placed
beside the locked files, `git checkout COMMIT` and one
`make signoff SIGNOFF_FLAGS=--release` rebuild its layout and views from
committed files and sign them off. The release run of 1.0.1 rebuilt every checkpoint of 1.0 byte for byte
(`runs/r5_release.rst`), and that of 1.1 rebuilt the layout, netlist,
parasitics and views of run r7 (`runs/r8_release.rst`), and that of 1.2
every database of run r9 byte for byte, and its views (`runs/r11_release.rst`).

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

Releases 1.1 and 1.2 keep the die, the outline and every pin of 1.0.1, so a
chip that integrated 1.0.1 takes them with no floorplan change. `flow/pins.tcl`
holds the pins of 1.0.1, and `make lef-compare`, which every sign-off run
calls, compares the new abstract with 1.0.1's and passed (623 pins and the
outline equal). The layout inside is new in each. The timing models and
the abstract of a release must be used together with its layout. What
changed and why is recorded in `runs/r6_recovery.rst` for 1.1 and in
`runs/r9_spares.rst` for 1.2, and the integrator's side in *shp_top
Integration Notes*, sections 1.1 and 1.2.

The hand-off views are the following.

| View | Location | Generator |
|---|---|---|
| LEF abstract | `views/shp_top.lef` (committed), `build/shp/views/` | `flow/views.tcl` |
| Liberty, `func` at SS and FF | `views/shp_top_ss.lib`, `views/shp_top_ff.lib` (committed) | `flow/views.tcl`, `flow/timing_model.tcl`, one corner a session |
| Liberty, `shift` at SS and FF | `views/shp_top_shift_ss.lib`, `views/shp_top_shift_ff.lib` (committed) | as above |
| GDS | `build/shp/views/shp_top.gds` | `flow/gds.py` on `11_eco.def` |
| routed netlist | `build/shp/views/shp_top.v` | `flow/eco.tcl` |
| SPEF, SS and FF | `build/shp/views/shp_top_ss.spef`, `shp_top_ff.spef` | `flow/eco.tcl` (one set of RC rules) |
| constraints | `build/shp/views/shp_top_{func,shift}_{ss,ff}.sdc`, `constraints/` | `flow/views.tcl` |
| stage table | `build/shp/views/stage_table.rst`, excerpt in `runs/r9/` | `scripts/stage_table.tcl` |
| fanout report | `build/shp/views/fanout.txt` | `scripts/fanout.tcl` |
| spare cells | `views/shp_top_spares.txt` (committed), `build/shp/views/` | `scripts/spare_report.tcl` |

The sign-off command's `rebuilt` check compares the committed LEF, Liberty
and spare list with the ones that each sign-off run builds. *shp_top Integration Notes*
(`doc/integration.rst`) is the integrator's datasheet for these views, and
section 8 of it says which model the chip uses in which mode.

## Release 1.3 in progress

Main holds the work of release 1.3 from commit 0193a87 on: `core_clk` at
909 ps in `func` (1.1 GHz) at level `shp_1100`, with the function, the
latency of exactly 520 cycles (473 ns), the die, the outline, every pin and
every port budget in ns of release 1.0.1. Both levels read the same SDC
files, which take the core period from `CORE_PERIOD_PS` (909 or 1000) and,
at level `shp_1100`, the fabric period from `FAB_PERIOD_PS` (2,272.5 ps,
2.5 core periods, the clock that the locked testbench and its power workload
run). Landed so far:

- Branch cost in coded form: `shp_bmu` registers the costs of cells 1 and 3
  only, since those of cells 0 and 2 are common to every branch of a step.
  Synthesized cells fell from 49,400 to 43,129 (run r12), and the lookup stage has
  +141.1 ps at placement at 909 ps (run r12), against -46.9 ps for the
  routed 1.2 layout timed at 909 ps.
- East port registers, with their port and hold buffers, in a 3.24 um fence
  along the east edge, all on the ungated clock (`shp_data_q` moved off the
  trace-out gate). Hold on the east inputs is repaired in the ECO round only.
- The core reset synchronizer's second stage is clocked 118 ps ahead of the
  mean, since its distribution was up to 116 ps short at 909 ps.
- `tests/grade` runs resets and configuration at the grade's own clocks
  (909 ps and 1,000 ps against a 2.5 ns fabric). It found the fabric holding
  register reloading during a fabric reset, now fixed (4d00efa).
- The metal-only stage reroutes by itself the net of a pin that loses its
  access point (DRT-1231), shown on the 1.2 database by trial t5.
- The locked testbench, coverage and mutants pass on the new RTL at both
  levels, with three survivors, all argued equivalent
  (`runs/mutant_assertions.rst`, section 7).

Open: no layout of 1.3 closes the east inputs. The following table gives
the main figures of the candidates against the targets of 1.3
(`runs/r12_speed_grade.rst`). Run r12 was built at commit 4d00efa with the
fix of the ECO round's hold loop of b5ced06, which is the flow that main
holds, and r13 at b5ced06.

| Figure | Release 1.2 (run r9, 1,000 ps) | Target of 1.3 | Best of 1.3 so far | Met |
|---|---|---|---|---|
| Setup, SS, `func`, 909 ps | -72.3 ps timed at 909 ps (`cor_data[125]`) | at least +20 ps | -15.2 ps (r12, sign-off), all on east inputs; +69.7 ps elsewhere before the ECO round (r12) | no |
| Hold, FF and SS | +8.8 ps (FF) | at least +6 ps | -4.9 ps at FF on east inputs (r12, sign-off) | no |
| Latency | 520 cycles | 520 for every beat | 520 (locked bench, both levels) | yes |
| Synthesized cells | 49,400 | at most 50,000 | 43,129 (r12, sign-off `size`) | yes |
| Cell area, spares included | 6,895.8 um² | at most 7,500 um² | 6,180.4 um² (r12) | yes |
| East register offset from the mean, FF | +4.3 ps | at or ahead of the mean | +17.4 ps (r13), +19.5 ps (r12) | no |
| Power, bench workload, TT | 63.54 mW at 1,000 ps | at most 77.0 mW at 909 ps | 66.33 mW at 909 ps, fabric at 2.2725 ns (r12) | yes |
| Port-register skew, SS, tree stage | 17.8 ps | within 45.5 ps | 27.8 ps (r12, ECO round), 41.6 ps (r13, tree stage) | yes |

The east inputs need their port registers at or ahead of the mean clock at
FF. Three attempts did not get there. In r12 the tree left the east
registers 15 ps behind the mean at SS and 20 ps at FF. In r13 their leaves
moved up the tree, which put them ahead at SS but still 17 ps behind at FF,
because their clock paths carry more wire than the mean register's, and
setup fell further. In r12b the ECO round sized the hold delay of each east
input itself, but its R-flavour buffers cost nearly twice the assumed delay
at SS once routed (-67.2 ps). The hold delay that the lag at FF needs costs
about 2.4 times as much setup at SS, more than the 120 to 145 ps that the
inputs have. The best figure is r12's, whose flow main holds. Next come a
clock branch for the east fence whose delay is mostly in cells, and a hold
repair of the east inputs sized on estimated wires with LVT delay.
No full sign-off of a 1.3 layout, views of 1.3, trial ECO on a 1.3 database
or release run exists. The committed views are still those of release 1.2,
so the `rebuilt` check fails on main until they are built from a 1.3
layout, and `runs/signoff.csv` has no figures of level `shp_1100`.
`tb/pending`, the project's narrowing of the locked pending list, lists these items.

## Targets and results

The targets of release 1.2 are given in the following table with the figures
of release 1.1 beside them. The 1.2 figures come from run r9, whose database
run r9b signed off at commit e316643 (design commit 7161c83) and recorded in
`runs/signoff.csv` with the sign-off command, and which the release run r11
of 21e3625 rebuilt byte for byte, with the same figures and the same reports
of every project script. Rows that name a script come from the project's
own scripts on that database.

| Figure | Release 1.1 (run r7) | Target of 1.2 | Release 1.2 (runs r9, r11) | Met |
|---|---|---|---|---|
| Setup, SS, `func` | +28.8 ps | at least +20 ps | +26.2 ps | yes |
| Hold, FF and SS, both modes | +4.9 ps (FF), +6.0 ps (SS) | at least +6 ps | +8.8 ps (FF), +14.7 ps (SS) | yes |
| Synthesized cells | 49,400 | at most 50,000 | 49,400 | yes |
| Placed standard cells, taps and spares apart | 53,259 | at most 55,000 | 53,228 | yes |
| Spare cells | none | 1 % to 2 % of the cell area, every register within 20 um of each type | 975 cells in 65 clusters, 109.9 um², 1.62 %; worst reach 18.82 um (`scripts/spare_report.tcl`) | yes |
| Cell area, spares included | 6,786 um² | at most 7,500 um² | 6,895.8 um² | yes |
| Starting utilization, frozen outline | 54.77 % | at most 55 % without spares | 54.77 % without spares, 55.18 % with them (`scripts/utilization.tcl`) | yes |
| Power, bench workload, TT | 63.27 mW | at most 70.0 mW | 63.54 mW | yes |
| Port-register skew, SS | 22.8 ps at the tree stage | at most 50 ps from the tree stage, no ECO clock buffer | 17.8 ps at the tree stage, 19.5 ps signed off, no clock buffer in the ECO round | yes |
| Trial metal-only ECO | none | frozen, equiv, rtl, layout and timing pass | trial t3 on run r9: frozen, equiv, rtl, every layout and timing check pass; 0 cells added, 7 spares, 88 nets rerouted, setup +26.2 ps and hold +8.9 ps after; repeated byte for byte by `make eco-trial` on the release database (t4) (`runs/r9_eco_trial.rst`) | yes |

The specification's limits (`signoff/shp.limits.toml`, locked) are given in
the following table with the figures of run r9.

| Target | Limit | Measured (r9) | Met |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, func | 1,000 ps | setup slack +26.2 ps (closure goal +20 ps) | yes |
| Hold at SS and FF, both modes | 0 ps | +8.8 ps (FF), +14.7 ps (SS) | yes |
| Fabric clock | 2,500 ps | no path below the slack above | yes |
| Shift mode, both clocks | 10 ns | setup +534.4 ps, hold +8.8 ps | yes |
| Throughput | 15 bits per lane per cycle | 15.0 (120 at 8 lanes), bench workload | yes |
| Lanes | 7 to 8 | 8 | yes |
| Latency, write to shaped output | at most 528, identical | 520 for every beat of every bench run | yes |
| Static IR drop, 4 mW per SRAM | 2 % per rail | 0.86 % (6.05 mV) | yes |
| SLVT share | at most 28 % | 0.87 % (`scripts/slvt_share.tcl`) | yes |
| Distribution fanout | 16 loads, clones named | 13 loads, all named (`scripts/fanout.tcl`) | yes |
| Outline | die 27,440 to 27,450 um², rectangle 1.4:1 | 140.40 x 195.48 um (27,445 um²), core 138.24 x 193.32 um | yes |
| Starting utilization | 54 % | 54.77 % for this netlist in the frozen outline | yes |
| Clock-pin slew (ASAP7, TT) | 60 ps | 28.8 ps | yes |
| Port-register skew (ASAP7) | 50 ps | 19.5 ps (SS) | yes |
| Placed cells | about 50,000 | 54,203 routed with 975 spares, 49,400 synthesized; the ceiling is 100,000 | yes |
| DRC, LVS, routing | clean | 0 markers beyond stock rules, LVS pass, 0 router violations | yes |
| Stage table | reported | `runs/r9/stage_table.rst`; least register-to-register slack +44.1 ps, branch-cost lookup; +26.2 ps on the corrected-beat input `cor_data[125]` | yes |
| Coverage, mutants | (project) | 100 % lines, 99.0 % branches; 93 % of mutants, 100 % of control mutants, locked bench | yes |
| Liberty at SS and FF, both modes | (project) never better than sign-off by over 1 ps | 4,852 port checks, each equal to flat timing to the report's 0.1 ps (models 1.2, `runs/r9/view_check.txt`) | yes |

## What is closed and what is open

Level `shp` is released as 1.2 (commit 21e3625, release run r11), with
SIGNOFF PASS under the release bars and the lock check, and every project
script passing, the view check at every port, the spare report and the
comparison of the abstract with 1.0.1 among them. Its pending list held no
row. The rows of `tb/pending` on main are those of the 1.3 work.

Closed: specification and interface documents, reference model, RTL,
self-checking bench, constraints by mode, the flow to GDS with a scripted ECO
round, hand-off views and integration notes, the setup margin of the
branch-cost stage (goal +20 ps), timing models of both modes that reproduce
sign-off at every port, uninterrupted release runs from clean checkouts, the
area and power recovery of release 1.1 (`runs/r6_recovery.rst`), and the
spare cells, metal-only ECO procedure and hold margin of release 1.2, every
target of which the release meets (`runs/r9_spares.rst`,
`runs/r9_eco_trial.rst`, `runs/r11_release.rst`). The
claim that no reader takes an SRAM's read data after a cycle without a read,
on which the SRAM clock gate of 1.1 rests, is now asserted in every bench
run, and a planted fault shows the assertion failing
(`runs/sram_gate_assertion.rst`).

Open and known weaknesses:

- Release 1.3 is not closed (section "Release 1.3 in progress"). Main's RTL
  and flow are those of the 1.3 work, so `make signoff` on main builds a 1.3
  layout that fails `slack` on the east inputs, and `rebuilt` and `record`
  until the views and figures of 1.3 are committed. Release 1.2 is rebuilt
  from its own commit, 21e3625.

- The ECO round routes the whole block again. A route of only the touched
  nets among the old wires did not converge on the first 1.2 candidate
  after 127 hold buffers, with 222 violations that ripping up their nets did
  not clear, and the cause was not found. The full route takes about 26
  minutes, and the metal-only stage keeps it only as a fallback.
- Slew after the ECO round's route is mended by SLVT swaps of the drivers,
  one in run r9, since the repair ahead of the route cannot see the new
  wires.
- A release run needs about 22 GB in the ECO round's full route and 20 GB
  in the detailed route. Run r10 was killed for memory with two trials on
  the same 47 GB machine, so a release run must have the machine to itself.
- The metal-only stage routes the touched nets among the old wires. On the
  release 1.2 database that route stopped on DRT-1231 at a pin the change
  does not touch (trial t2). Trial t3 passed by rerouting that pin's net in
  the change script, and `make eco-trial` repeated it byte for byte (t4).
  Since 1.3 the stage reroutes such a net itself (trial t5, 2,130 s), and
  `tests/eco/change.tcl` is written for the 1.3 netlist, but it has not yet
  run on a 1.3 database.
- Every path through an SRAM is an estimate: the macro has a typical-only
  Liberty view, timed with a 10 % derate, and its power is the 4 mW of the
  specification plus the Liberty view's clock-pin energy. The SRAM clock gate
  saves that energy in idle cycles, about 5.4 mW of the power figure,
  which a real macro that draws no clock power while disabled would not
  give. The static drop rests on the same estimate.
- The timing models equal sign-off at its own boundary, the `BUFx2` driver
  and the 4 fF load. Their setup and hold arcs are scalars found at the
  sign-off slew, so a pin driven much harder needs a few picoseconds of hold
  margin in the chip. Only OpenSTA and OpenROAD have read them. Their early
  clock-to-output delays are combinational arcs from the clock pin, which
  another timer may treat otherwise. The timing of `scan_en` in `shift` comes
  from the project's sessions with its case value taken off, since sign-off
  holds it. No chip floorplan or router has read the LEF.
- Two mutants survive on the 1.2 RTL and three on the 1.3 RTL, all argued
  equivalent. RTL assertions check their premises in every bench run
  (`runs/mutant_assertions.rst`), but the mutation runs simulate without
  assertions, so the mutants stay survivors.
- The SRAM clock gate rests on the assertion and the bench, not on a formal
  proof, because the gated and ungated macro clocks are not equivalent cycle
  by cycle. The assertion runs in RTL simulation only.
- The spare flops stand in no scan chain, so a flop that an ECO takes into use
  is not scanned. The spare reach is measured from cell centre to cell
  centre, and the worst, 18.82 um, leaves 1.2 um to the 20 um of the target.
- The clock tree's free subtree and its gated subtrees scale differently
  between corners, so a register on one can lead the mean at SS and trail
  it at FF. The tree stage estimates clock wires on M5 and misjudged the FF
  arrival of the east leaves by about 25 ps in run r13.
- Not tried: power recovery by downsizing, smaller clock tree buffers (the
  tree draws 5.9 mW), and gating the 716 fabric-domain registers that run on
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
    make ci                              # the test command: every landing's checks
    make eco-trial                       # trial metal-only ECO on build/shp/11_eco, in build/eco

A metal-only ECO on a released layout is one `make meco` in a build folder of
its own, with the released database and a change script of new and broken
connections on named spares:

    make meco BUILD_DIR=build/eco/layout ECO_START=build/shp/11_eco ECO_CHANGE=tests/eco/change.tcl

It copies the database, applies the change, routes the touched nets again,
extracts, writes `12_meco.odb`, `.def`, `.v`, `.spef` and `.gds` and builds
the views of the changed layout. No cell is added, removed or moved, and a
negative slack stops it, since repair in such a change uses spares in the
change script. *shp_top Integration Notes*, section 9, gives the procedure.

A release is one `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout. A change that moves the signed-off figures first needs a run of
its own with `SIGNOFF_FLAGS=--record` and a commit of `runs/signoff.csv`,
since the sign-off command will not record in a release run.
`build/` is a work folder, and every result is rebuilt from committed files.
Each stage depends on a hash of its scripts, settings and sources, so a stage
is made again only when the content of its inputs changes. `make ci` runs the
model tests, the lane unit test, the four-state reset simulation, the
directed test at the grade's clocks (`make grade-test`),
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
| `tests/` | vector file and generator, lane unit test, reset and scan simulations, planted faults, trial ECO (`tests/eco/`) |
| `constraints/` | `func.sdc`, `shift.sdc` |
| `flow/` | one script per stage, `settings.tcl` by stage |
| `scripts/` | the project's own measurements |
| `signoff/` | sign-off configurations of levels `shp_1100` and `shp`, their shared part, locked limits |
| `views/` | committed LEF, Liberty views and spare list of the release |
| `runs/` | run table, run records, report excerpts, layout picture |


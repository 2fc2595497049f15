# Rosasite-SHP: shp_top

`shp_top` is the trellis shaping encoder and its inverse for an enterprise QLC
SSD controller. Eight lanes each take one 15-bit step per core cycle, map it
onto four QLC cells through the Gray map, and run a 16-state shaping search
over each buffered 256-step group that picks the least-cost code word. The
shaped beats leave exactly 520 core cycles after they were written. The read
inverse returns the user data from the decoders' corrected beats. The block is
hardened flat on ASAP7 at 1.0 GHz as sign-off level `shp`, with six
256x128 SRAMs, and is configured over AHB-Lite on a 400 MHz fabric clock.

<img src="runs/shp_layout.png" width="300" alt="shp_top layout, run r4">

Routed layout of run r4: macros dark blue, standard cells grey, buffers
orange, M7 signal wires green. Data flows west to east: write ports, the
`u_data0/1` column, the bank channel, `u_data2/3`, the ACS band, the survivor
column and the east ports.

## Releases

The releases are given in the following table, each with the run that
signed it off. Release 1.0 was built at e35c275 and signed off at 709a4dd,
one commit later, as `runs/r4_release.rst` records. Release 1.0.1 was built
and signed off by one command at its own commit.

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 709a4dd | r4 (`runs/r4_release.rst`) | first signed-off layout, views and integration notes |
| 1.0.1 | 09277db | r5 (`runs/r5_release.rst`) | timing models with sign-off variation, models of `shift`, electrical limits, view check at every port; layout unchanged |

Release 1.0.1 keeps the layout of 1.0. Run r5, one uninterrupted
`make signoff SIGNOFF_FLAGS=--release` in a clean checkout of 09277db, rebuilt
every checkpoint up to `11_eco` equal byte for byte to run r4's and gave
SIGNOFF PASS at level `shp` with the release bars, every project script
passing. What changed is the timing models. Release 1.0 wrote them with OpenSTA's `write_timing_model`, which
drops every derate while it runs, so they read up to 54 ps more slack than
sign-off at the ports (`runs/r5_timing_models.rst`). The models now take the
derated figure of the worst path through each arc, count every arc from the
block's pin, carry an early clock-to-output arc of their own and state the
sign-off slew and load as `max_transition` and `max_capacitance`. Models of
`shift` time the scan ports, `scan_en` against both clocks. The view check
compares every signal port of all four models, setup and hold, with flat
timing of the signed-off database, and fails where a model reads better than
it by more than 1 ps. It failed on every timed port of the 1.0 models and
passed on these.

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
| stage table | `build/shp/views/stage_table.rst`, excerpt in `runs/r4/` | `scripts/stage_table.tcl` |
| fanout report | `build/shp/views/fanout.txt`, excerpt in `runs/r4/` | `scripts/fanout.tcl` |

The sign-off command's `rebuilt` check compares the committed LEF and Liberty
with the ones that each sign-off run builds. *shp_top Integration Notes*
(`doc/integration.rst`) is the integrator's datasheet for these views, and
section 8 of it says which model the chip uses in which mode.

## Targets and results

The targets are the specification's limits (`signoff/shp.limits.toml`,
locked). Every figure below comes from run r4 (built at commit e35c275,
released at 709a4dd, design commit a00825e), signed off by `signoff` 1.6d
(figures in `runs/signoff.csv`). Run r5, the release run of 1.0.1 at commit
09277db, rebuilt the same layout byte for byte and met the same figures. A row
that names another source says so.

| Target | Limit | Measured (r4) | Met |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, func | 1,000 ps | setup slack +32.5 ps (closure goal +20 ps) | yes |
| Hold at SS and FF, both modes | 0 ps | +3.9 ps (FF), +12.5 ps (SS) | yes |
| Fabric clock | 2,500 ps | no path below the slack above | yes |
| Shift mode, both clocks | 10 ns | setup +472.6 ps, hold +3.9 ps | yes |
| Throughput | 15 bits per lane per cycle | 15.0 (120 at 8 lanes), bench workload | yes |
| Lanes | 7 to 8 | 8 | yes |
| Latency, write to shaped output | at most 528, identical | 520 for every beat of every bench run | yes |
| Static IR drop, 4 mW per SRAM | 2 % per rail | 0.99 % (6.9 mV) | yes |
| SLVT share | at most 28 % | 0.38 % (`scripts/slvt_share.tcl`) | yes |
| Distribution fanout | 16 loads, clones named | 14 loads, all named (`scripts/fanout.tcl`) | yes |
| Outline | die 27,440 to 27,450 um², rectangle 1.4:1 | 140.40 x 195.48 um (27,445 um²), core 138.24 x 193.32 um | yes |
| Starting utilization | 54 % | 54 % at the freeze; 56.39 % for this netlist in the frozen outline (+2.4 points from the 700 ps ABC target, `runs/r3_closure.rst`) | moved, recorded |
| Clock-pin slew (ASAP7, TT) | 60 ps | 22.8 ps | yes |
| Port-register skew (ASAP7) | 50 ps | 25.7 ps (SS) | yes |
| Placed cells | about 50,000 | 61,880 routed, 53,359 synthesized; the ceiling is 100,000 | above the plan |
| DRC, LVS, routing | clean | 0 markers beyond stock rules, LVS pass, 0 router violations | yes |
| Stage table | reported | `runs/r4/stage_table.rst`; least slack +32.5 ps, branch-cost lookup | yes |
| Coverage, mutants | (project) | 100 % lines, 99.0 % branches; 93 % of mutants, 100 % of control mutants | yes |
| Liberty at SS and FF, both modes | (project) never better than sign-off by over 1 ps | 4,852 port checks, each equal to flat timing within 0.01 ps (models 1.0.1, `runs/r5/view_check.txt`) | yes |

## What is closed and what is open

Level `shp` is signed off and released as 1.0.1: run r5 gave SIGNOFF PASS
with the release bars in one uninterrupted `make signoff` from a clean
checkout of 09277db, and the project's own scripts passed on the same
database, the view check at every port among them (`runs/r5_release.rst`).
`signoff/pending` holds no row.

Closed: specification and interface documents, reference model, RTL,
self-checking bench, constraints by mode, the flow to GDS with a scripted ECO
round, hand-off views and integration notes, the setup margin of the
branch-cost stage (goal +20 ps, `runs/r3_closure.rst`), timing models of both
modes that reproduce sign-off at every port (`runs/r5_timing_models.rst`),
and an uninterrupted release run from a clean checkout (run r5).

Open and known weaknesses:

- Hold at FF closes with +3.9 ps, the thinnest margin of the block. The
  chip's flat timing can read hold inside a block a few picoseconds worse.
- Setup closes with +32.5 ps at SS on the branch-cost lookup, above the
  closure goal of +20 ps. The 700 ps ABC target that bought it raised the
  synthesized cells by 12.7 %, so the block has 61,880 placed cells against
  the plan's 50,000, and the starting utilization in the frozen outline is
  56.39 % against the 54 % of the freeze (`runs/r3_closure.rst`).
- Every path through an SRAM is an estimate: the macro has a typical-only
  Liberty view, timed with a 10 % derate, and its power is the 4 mW of the
  specification. The static drop and the power figures rest on it too. No
  worst port path of the timing models passes through an SRAM.
- The timing models equal sign-off at its own boundary, the `BUFx2` driver
  and the 4 fF load. Their setup and hold arcs are scalars found at the
  sign-off slew, so a pin driven much harder needs a few picoseconds of hold
  margin in the chip. Only OpenSTA and OpenROAD have read them. Their early
  clock-to-output delays are combinational arcs from the clock pin, which
  another timer may treat otherwise. The timing of `scan_en` in `shift` comes
  from the project's sessions with its case value taken off, since sign-off
  holds it. No chip floorplan or router has read the LEF.
- Two mutants survive, both argued equivalent. RTL assertions check their
  premises in every bench run (`runs/mutant_assertions.rst`), but the mutation
  runs simulate without assertions, so the mutants stay survivors.
- Attempt r3c (tight ABC target on the branch-cost cone only) was stopped
  after routing at +12.9 ps and never went through the ECO round.
- The core reset synchronizer needed a clock tap of its own in the ECO round
  to meet the port-register skew (`runs/r3_closure.rst`). The tree builder
  still puts it on a far leaf.

## Using it

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage
with a checkpoint database each, driven by `make` at a pinned 8 threads:

    make synth floorplan pdn gpl place   # front end, build/shp/1_synth.v to 6_place.odb
    make cts grt route final gds eco     # back end, to 11_eco.odb and 11_eco.gds
    make views                           # hand-off views of the signed-off stage (11_eco)
    make view-check                      # LEF and every timing model against flat timing, every port
    make signoff                         # all of the above, the sign-off command, own scripts, view check
    make ci                              # the test command: every landing's checks

A release is one `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout. A change that moves the signed-off figures first needs a run of
its own with `SIGNOFF_FLAGS=--record` and a commit of `runs/signoff.csv`,
since the sign-off command will not record in a release run.
`build/` is a work folder, and every result is rebuilt from committed files.
Each stage depends on a hash of its scripts, settings and sources, so a stage
is made again only when the content of its inputs changes. `make ci` runs the
model tests, the lane unit test, the four-state reset simulation,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through
global placement, the floorplan check and `signoff run --early`, and ends with
a count of passed and failed steps.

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
| `tb/` | top-level bench, its reference model and AHB master, the SRAM model |
| `model/` | Python reference model and its tests |
| `tests/` | vector file and generator, lane unit test, reset and scan simulations, planted faults |
| `constraints/` | `func.sdc`, `shift.sdc` |
| `flow/` | one script per stage, `settings.tcl` by stage |
| `scripts/` | the project's own measurements |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `views/` | committed LEF and Liberty views of the release |
| `runs/` | run table, run records, report excerpts, layout picture |


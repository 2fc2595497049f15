#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# breakdown.py : cells, area and power of a signed-off database
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

import pandas as pd

REPO = Path(__file__).resolve().parent.parent
CHECKPOINTS = ["2_scan", "3_floorplan", "4_pdn", "5_gpl", "6_place", "7_cts", "8_grt", "9_route", "10_final", "11_eco"]
TOLERANCE_PCT = 1.0


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def need(path):
    if not path.is_file():
        raise Failure(f"missing input file {path}")
    return path


# ----------------------------------------------------------------------------
# Units and classes
# ----------------------------------------------------------------------------

UNITS = [
    (r"g_lane\[\d+\]\.u_bmu\.", "BMU lookups and sums"),
    (r"g_lane\[\d+\]\.u_acs\.", "ACS"),
    (r"u_bank_ctl\.surv_", "survivor write"),
    (r"g_lane\[\d+\]\.u_tbu\.", "traceback"),
    (r"u_sh_out\.", "shaping output"),
    (r"u_rd_inv\.", "read inverse"),
    (r"u_(ahb_regs|cfg|cfg_cdc)\.", "AHB and configuration"),
    (r"u_bank_ctl\.", "bank control"),
    (r"u_wr_if\.g_lane\[\d+\]\.u_isf\.", "fill"),
    (r"u_wr_if\.", "write interface"),
    (r"u_(core_reset_sync|fab_reset_sync|fab_reset_core_sync)\.", "resets and synchronizers"),
]
UNIT_ORDER = [unit for _, unit in UNITS] + ["scan", "other"]

# Ports count for the unit that serves them.
PORT_UNITS = [
    (r"wr_", "write interface"),
    (r"usr_|cor_", "read inverse"),
    (r"shp_", "shaping output"),
    (r"h", "AHB and configuration"),
    (r"scan_", "scan"),
]

# SRAM inputs: the data banks take fill data and bank-control addressing, the
# survivor banks belong to the survivor write.
MACRO_PIN_UNITS = [
    (r"u_surv\d\.", r".*", "survivor write"),
    (r"u_data\d\.", r"wd_in", "fill"),
    (r"u_data\d\.", r".*", "bank control"),
]

FLOW_CLASSES = [
    (r"input\d+$|output\d+$", "port buffers"),
    (r"gain\d+$", "gain buffers"),
    (r"wire\d+$", "long-wire buffers"),
    (r"load_slew\d+$", "slew repair buffers"),
    (r"(rebuffer|split|clone)\d+$", "setup repair"),
    (r"hold\d+$", "hold buffers"),
    (r"clkbuf_core_clk_tap", "ECO clock taps"),
    (r"clkbuf_sram_", "SRAM clock buffers"),
    (r"clkbuf_|delaybuf_", "clock tree buffers"),
    (r"clkload\d+$", "CTS dummy loads"),
    (r"eco_slew", "ECO slew buffers"),
    (r"eco_hold", "ECO hold buffers"),
]

CLASS_ORDER = (["synthesized logic", "registers", "clock gates", "ties"]
               + [label for _, label in FLOW_CLASSES]
               + ["macros", "taps", "fill and decap"])
CLOCK_CLASSES = {"clock gates", "clock tree buffers", "SRAM clock buffers", "ECO clock taps", "CTS dummy loads"}
DATA_CLASSES = {"synthesized logic", "ties", "port buffers", "gain buffers", "long-wire buffers", "slew repair buffers",
                "setup repair", "hold buffers", "ECO slew buffers", "ECO hold buffers"}


def unit_of_register(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "other"


def unit_of_port(name):
    for pattern, unit in PORT_UNITS:
        if re.match(pattern, name):
            return unit
    return "other"


def is_register(master):
    return re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", master) is not None


def is_icg(master):
    return master.startswith("ICG")


def is_repeater(master):
    return re.match(r"(BUF|INV|CKINV|HB)", master) is not None


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_synth_netlist(path):
    cells = {}
    for line in path.open():
        match = re.match(r"\s*(\S+)\s+(\S+)\s*\($", line)
        if match and match[1] != "module":
            cells[plain(match[2])] = match[1]
    if not cells:
        raise Failure(f"{path}: no cell instance found")
    return cells


def read_instances(path):
    cells = {}
    for number, line in enumerate(path.open(), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}")
        cells[plain(fields[0])] = fields[1]
    return cells


def read_masters(path):
    masters = pd.read_csv(path, sep="\t", index_col="master")
    if masters.empty or masters["area_um2"].isna().any():
        raise Failure(f"{path}: unparsed master table")
    return masters


def read_connections(path):
    drivers, sinks = {}, collections.defaultdict(list)
    for number, line in enumerate(path.open(), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}")
        net, inst, pin, direction = fields
        inst = plain(inst)
        port = inst == "PORT"
        if (direction == "OUTPUT") != port:
            drivers[net] = (inst, pin)
        else:
            sinks[net].append((inst, pin))
    return drivers, sinks


def read_power(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = []
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Failure(f"{path}:1: unparsed header: {' '.join(header)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}") from None
            rows.append([plain(fields[0]), fields[1], *values])
    power = pd.DataFrame(rows, columns=columns).set_index("instance")
    if power.index.duplicated().any():
        raise Failure(f"{path}: instance listed twice: {power.index[power.index.duplicated()][0]}")
    return power


ACTIVITY_SET = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_APPLY = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    activity = {}
    applied = []
    for number, line in enumerate(path.open(), 1):
        match = ACTIVITY_SET.match(line.strip())
        if match and not applied:
            try:
                activity[plain(match[1])] = (float(match[2]), float(match[3]))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}") from None
            continue
        applied.append(line.strip())
        if applied != ACTIVITY_APPLY[:len(applied)]:
            raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not activity or applied != ACTIVITY_APPLY:
        raise Failure(f"{path}: no activity, or the lines that apply it are not complete")
    return activity


def read_clock_pin_energy(path):
    text = path.read_text()
    units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) and re.search(r'voltage_unit\s*:\s*"1V"', text)
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*(pin|bus)\s*\(", text, re.S)
    values = pin and re.findall(r"(rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", pin[1])
    if not units or not values:
        raise Failure(f"{path}: no clk internal power in pF and V found")
    energies = {float(value) for _, row in values for value in row.split(",")}
    if len(energies) != 1:
        raise Failure(f"{path}: the clk internal power is not one figure: {sorted(energies)}")
    return energies.pop() * 1e-12


def activity_of(activity, pin):
    if pin not in activity:
        raise Failure(f"activity: no entry for {pin}")
    return activity[pin]


# ----------------------------------------------------------------------------
# Netlist analysis
# ----------------------------------------------------------------------------

def trace_clocks(final, drivers, sinks, outputs, clock_ports):
    """Clock network cells, and the gate and root that clock each register and macro."""
    network, clocked, stray = set(), {}, []
    pending = [(net, port, None) for net, (inst, port) in drivers.items() if inst == "PORT" and port in clock_ports]
    while pending:
        net, root, gate = pending.pop()
        for inst, pin in sinks.get(net, []):
            if inst == "PORT":
                continue
            master = final[inst]
            if is_icg(master) and pin == "CLK":
                network.add(inst)
                pending += [(output, root, inst) for output in outputs[inst]]
            elif is_register(master) and pin == "CLK" or master.startswith("fakeram") and pin == "clk":
                clocked[inst] = (root, gate)
            elif is_repeater(master):
                network.add(inst)
                pending += [(output, root, gate) for output in outputs[inst]]
            else:
                stray.append(f"{inst}/{pin}")
    if stray:
        raise Failure(f"clock reaches a pin that is neither tree, gate nor clock pin: {stray[:5]}")
    return network, clocked


def vote_units(final, drivers, sinks, outputs, register_unit, gate_unit, skip):
    """Unit of every data cell by the shares of its fanout pins."""
    shares = {}

    def pin_share(inst, pin):
        if inst == "PORT":
            return {unit_of_port(pin): 1.0}
        master = final[inst]
        if is_register(master):
            return {"scan": 1.0} if pin == "SE" else ({register_unit[inst]: 1.0} if pin != "CLK" else None)
        if is_icg(master):
            return {"scan": 1.0} if pin == "SE" else ({gate_unit[inst]: 1.0} if pin == "ENA" else None)
        if master.startswith("fakeram"):
            for prefix, pattern, unit in MACRO_PIN_UNITS:
                if re.match(prefix, inst) and re.match(pattern, pin):
                    return {unit: 1.0}
        if inst in skip:
            return None
        return shares.get(inst)

    loops = 0
    for start in outputs:
        if start in shares or start in skip or is_register(final[start]) or is_icg(final[start]) or final[start].startswith("fakeram"):
            continue
        stack, open_cells = [(start, False)], set()
        while stack:
            inst, expanded = stack.pop()
            if inst in shares:
                continue
            fanout = [(sink, pin) for net in outputs[inst] for sink, pin in sinks.get(net, [])]
            if not expanded:
                if inst in open_cells:
                    loops += 1
                    shares[inst] = {}
                    continue
                open_cells.add(inst)
                stack.append((inst, True))
                for sink, pin in fanout:
                    if sink != "PORT" and sink not in shares and sink not in skip and not (
                            is_register(final[sink]) or is_icg(final[sink]) or final[sink].startswith("fakeram")):
                        stack.append((sink, False))
                continue
            total = collections.Counter()
            counted = 0
            for sink, pin in fanout:
                share = pin_share(sink, pin)
                if share:
                    total.update(share)
                    counted += 1
            shares[inst] = {unit: value / counted for unit, value in total.items()} if counted else {}
            open_cells.discard(inst)
    if loops:
        raise Failure(f"{loops} combinational loops met while tracing fanout")
    return {inst: max(sorted(share), key=share.get) if share else "other" for inst, share in shares.items()}


# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------

def table(title, columns, rows, lines):
    """Fixed-width table: columns are (heading, format); text left, numbers right."""
    def text(value, spec):
        if isinstance(value, float) and math.isnan(value):
            return ""
        return format(value, spec) if spec else str(value)

    cells = [row if row[0] == "-" else [text(value, spec) for value, (_, spec) in zip(row, columns)] for row in rows]
    widths = [max([len(heading)] + [len(row[index]) for row in cells]) for index, (heading, _) in enumerate(columns)]

    def line(values):
        return "  ".join(value.ljust(width) if not spec else value.rjust(width)
                         for value, width, (_, spec) in zip(values, widths, columns)).rstrip()

    rule = "  ".join("-" * width for width in widths)
    lines += ["", title, rule, line([heading for heading, _ in columns]), rule]
    for row in cells:
        lines.append(rule if row[0] == "-" else line(row))
    lines.append(rule)


def rows_with_rule(rows, total):
    return rows + [["-"] * len(total), total]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cells, area and power of a signed-off database by class, unit and clock gate.")
    parser.add_argument("build", type=Path, help="build folder of the level (1_synth.v, checkpoints)")
    parser.add_argument("signoff", type=Path, help="sign-off folder of the level (report.json, power/, activity/)")
    parser.add_argument("--limits", type=Path, default=REPO / "signoff/shp.limits.toml")
    parser.add_argument("--output", type=Path, help="report file (default: standard output)")
    parser.add_argument("--dump", type=Path, help="folder for the OpenROAD dump (default: a temporary folder)")
    args = parser.parse_args()

    # Inputs
    synth_netlist = need(args.build / "1_synth.v")
    for checkpoint in CHECKPOINTS:
        need(args.build / f"{checkpoint}.odb")
    report = json.loads(need(args.signoff / "report.json").read_text())
    power = read_power(need(args.signoff / "power/instances.tsv"))
    activity = read_activity(need(args.signoff / "activity/activity.tcl"))
    clock_pin_energy = read_clock_pin_energy(need(args.signoff / "power/macro0.lib"))
    limits = tomllib.loads(need(args.limits).read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "cell_area_um2", "placed_cells"):
        if key not in figures:
            raise Failure(f"report.json: no figure {key}")
    macro_mw = limits.get("power", {}).get("macro_mw", {})

    # Dump of the checkpoints
    scratch = None if args.dump else tempfile.TemporaryDirectory(prefix="breakdown.")
    dump = args.dump or Path(scratch.name)
    helper = REPO / "scripts/breakdown_cells.tcl"
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(helper)],
                            env=os.environ | {"BUILD": str(args.build), "OUT": str(dump)},
                            capture_output=True, text=True)
    if result.returncode != 0 or "BREAKDOWN CELLS DONE" not in result.stdout:
        raise Failure(f"{helper.name} failed:\n{(result.stdout + result.stderr)[-2000:]}")

    synth = read_synth_netlist(synth_netlist)
    stages = {checkpoint: read_instances(dump / f"{checkpoint}.insts") for checkpoint in CHECKPOINTS}
    masters = read_masters(dump / "masters.tsv")
    drivers, sinks = read_connections(dump / "connections.tsv")
    final = stages["11_eco"]

    # Stage at which every cell first appears
    born = {}
    history = [("1_synth", synth)] + list(stages.items())
    for stage, cells in history:
        for inst in cells:
            born.setdefault(inst, stage)
    removed = collections.Counter()
    resized = collections.Counter()
    for (_, before), (stage, after) in zip(history, history[1:]):
        removed[stage] = sum(1 for inst in before if inst not in after and not before[inst].startswith("FILLER"))
        resized[stage] = sum(1 for inst, master in after.items() if inst in before and before[inst] != master)
    if set(stages["2_scan"]) != set(synth):
        raise Failure("the scan checkpoint does not hold the synthesized instances")

    # Classes
    kinds = {}
    unknown = []
    for inst, master in final.items():
        kind = masters.loc[master, "type"] if master in masters.index else None
        if kind is None:
            raise Failure(f"no master {master} in the database for {inst}")
        if kind == "BLOCK":
            kinds[inst] = "macros"
        elif kind == "CORE_WELLTAP":
            kinds[inst] = "taps"
        elif kind == "CORE_SPACER":
            kinds[inst] = "fill and decap"
        elif is_icg(master):
            kinds[inst] = "clock gates"
        elif is_register(master):
            kinds[inst] = "registers"
        elif kind in ("CORE_TIEHIGH", "CORE_TIELOW"):
            kinds[inst] = "ties"
        elif born[inst] == "1_synth":
            kinds[inst] = "synthesized logic"
        else:
            kinds[inst] = next((label for pattern, label in FLOW_CLASSES if re.match(pattern, inst)), None)
            if kinds[inst] is None:
                unknown.append(inst)
    if unknown:
        raise Failure(f"{len(unknown)} flow cells of no known name: {unknown[:5]}")

    # Clock network by tracing, held against the names
    outputs = collections.defaultdict(list)
    for net, (inst, pin) in drivers.items():
        if inst != "PORT":
            outputs[inst].append(net)
    network, clocked = trace_clocks(final, drivers, sinks, outputs, ["core_clk", "fab_clk"])
    loads = {inst for inst, kind in kinds.items() if kind == "CTS dummy loads"}
    named = {inst for inst, kind in kinds.items() if kind in CLOCK_CLASSES} - loads
    if network - loads != named:
        raise Failure(f"clock network and names differ: traced only {sorted(network - loads - named)[:5]}, "
                      f"named only {sorted(named - network)[:5]}")
    registers = [inst for inst, kind in kinds.items() if kind == "registers"]
    unclocked = [inst for inst in registers if inst not in clocked]
    if unclocked:
        raise Failure(f"{len(unclocked)} registers reached by no clock: {unclocked[:5]}")

    # Units
    register_unit = {inst: unit_of_register(inst) for inst in registers}
    behind = collections.defaultdict(list)
    for inst in registers:
        behind[clocked[inst][1]].append(inst)
    gate_unit = {}
    for gate in (inst for inst, kind in kinds.items() if kind == "clock gates"):
        counts = collections.Counter(register_unit[inst] for inst in behind[gate])
        gate_unit[gate] = counts.most_common(1)[0][0] if counts else "other"
    skip = network | loads
    unit = vote_units(final, drivers, sinks, outputs, register_unit, gate_unit, skip)
    unit |= register_unit
    for inst, kind in kinds.items():
        if kind in DATA_CLASSES and inst not in unit:
            unit[inst] = "other"

    # Power per instance
    if set(power.index) != set(final):
        missing = sorted(set(final) - set(power.index))
        extra = sorted(set(power.index) - set(final))
        raise Failure(f"instances.tsv and 11_eco differ: {len(missing)} missing (first {missing[:3]}), "
                      f"{len(extra)} extra (first {extra[:3]})")
    cells = pd.DataFrame({"master": pd.Series(final), "kind": pd.Series(kinds)})
    cells["area"] = cells["master"].map(masters["area_um2"])
    cells["unit"] = pd.Series(unit)
    cells["born"] = pd.Series({inst: born[inst] for inst in final})
    cells = cells.join(power[["internal_w", "switching_w", "leakage_w", "total_w"]])
    macro_cells = cells[cells["kind"] == "macros"]
    added_w = {inst: macro_mw.get(master, 0.0) / 1e3 for inst, master in macro_cells["master"].items()}
    cells["added_w"] = pd.Series(added_w).reindex(cells.index).fillna(0.0)

    # Report
    shown_limits = args.limits.resolve().relative_to(REPO) if args.limits.resolve().is_relative_to(REPO) else args.limits
    lines = [f"# Generated by scripts/breakdown.py from {args.build} and {args.signoff}, limits {shown_limits}. Do not edit."]
    lines.append(f"# Design {report.get('top')} level {report.get('name')}, signoff {report.get('version')}, verdict {report.get('verdict')}.")

    # Cells by class
    standard = cells[~cells["kind"].isin(["macros", "taps", "fill and decap"])]
    order = [stage for stage, _ in history]
    rows = []
    for kind in CLASS_ORDER:
        part = cells[cells["kind"] == kind]
        if part.empty:
            continue
        stage_counts = collections.Counter(part["born"])
        where = ", ".join(f"{stage} {count}" for stage, count in sorted(stage_counts.items(), key=lambda item: order.index(item[0])))
        rows.append([kind, len(part), part["area"].sum(), 100 * part["area"].sum() / standard["area"].sum()
                     if kind in set(standard["kind"]) else float("nan"), 1e3 * part["total_w"].sum(), where])
    table("Cells by class in 11_eco (area from the database masters, share of the standard-cell area, Liberty power at TT)",
          [("class", ""), ("cells", "d"), ("area um2", ".2f"), ("share %", ".1f"), ("power mW", ".3f"), ("first checkpoint", "")],
          rows_with_rule(rows, ["standard cells (no taps, fill, macros)", len(standard), standard["area"].sum(), 100.0,
                                1e3 * standard["total_w"].sum(), ""]),
          lines)
    lines.append(f"report.json: placed_cells {figures['placed_cells']}, cell_area_um2 {figures['cell_area_um2']:.2f}; "
                 f"here {len(standard)} cells, {standard['area'].sum():.2f} um2")
    if len(standard) != figures["placed_cells"]:
        raise Failure(f"standard cells {len(standard)} against placed_cells {figures['placed_cells']} of report.json")

    synthesized = standard[standard["born"] == "1_synth"]
    synth_area = sum(masters.loc[master, "area_um2"] for inst, master in synth.items()
                     if not master.startswith("fakeram"))
    lines.append(f"synthesized standard cells: {sum(1 for master in synth.values() if not master.startswith('fakeram'))} "
                 f"in 1_synth.v ({synth_area:.2f} um2), {len(synthesized)} left in 11_eco ({synthesized['area'].sum():.2f} um2)")
    lines.append("removed by stage: " + ", ".join(f"{stage} {count}" for stage, count in removed.items() if count)
                 + "; master changed by stage (resize, flavour, scan): "
                 + ", ".join(f"{stage} {count}" for stage, count in resized.items() if count))
    flavours = collections.Counter(re.sub(r".*_75t_", "", master) for master in synthesized["master"])
    lines.append("flavour of the synthesized cells in 11_eco: " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items())))

    # Cells and area by unit
    data = standard[standard["kind"].isin(DATA_CLASSES | {"registers"})]
    rows = []
    for name in UNIT_ORDER:
        part = data[data["unit"] == name]
        logic = part[part["kind"] == "synthesized logic"]
        added = part[~part["kind"].isin(["synthesized logic", "registers"])]
        flops = part[part["kind"] == "registers"]
        if part.empty:
            continue
        rows.append([name, len(logic), logic["area"].sum(), len(added), added["area"].sum(), len(flops), flops["area"].sum(),
                     part["area"].sum()])
    table("Cells and area by unit (logic and flow-added data cells by fanout majority, registers by name)",
          [("unit", ""), ("logic", "d"), ("logic um2", ".2f"), ("added", "d"), ("added um2", ".2f"),
           ("registers", "d"), ("reg um2", ".2f"), ("total um2", ".2f")],
          rows_with_rule(rows, ["total", *(sum(row[index] for row in rows) for index in range(1, 8))]), lines)

    added_rows = []
    flow_kinds = [kind for kind in CLASS_ORDER if kind in DATA_CLASSES - {"synthesized logic"} and (data["kind"] == kind).any()]
    for name in UNIT_ORDER:
        part = data[(data["unit"] == name) & data["kind"].isin(flow_kinds)]
        if not part.empty:
            added_rows.append([name] + [int((part["kind"] == kind).sum()) for kind in flow_kinds])
    if added_rows:
        table("Flow-added data cells by unit (count)", [("unit", "")] + [(kind, "d") for kind in flow_kinds],
              rows_with_rule(added_rows, ["total"] + [sum(row[index] for row in added_rows) for index in range(1, len(flow_kinds) + 1)]),
              lines)

    # Power by group
    def group_of(kind):
        if kind in CLOCK_CLASSES:
            return "clock network"
        if kind == "registers":
            return "registers"
        if kind in DATA_CLASSES:
            return "combinational"
        return kind

    cells["group"] = cells["kind"].map(group_of)
    liberty_total = cells["total_w"].sum()
    added_total = cells["added_w"].sum()
    total = liberty_total + added_total
    clock_rate = activity_of(activity, "core_clk")[0]

    # Registers' clock-pin share, estimated from registers whose D, SI and Q stand still.
    flops = cells[cells["kind"] == "registers"].copy()
    flops["clock_rate"] = [activity_of(activity, f"{inst}.CLK")[0] for inst in flops.index]
    standing = pd.Series([all(activity_of(activity, f"{inst}.{pin}")[0] == 0 for pin in ("D", "SI", "QN")) for inst in flops.index],
                         index=flops.index)
    still = flops[standing & (flops["clock_rate"] > 0)]
    idle_w = (still["internal_w"] / still["clock_rate"]).groupby(still["master"]).median()
    clock_pin_w = None
    if set(flops["master"]) <= set(idle_w.index):
        clock_pin_w = float((flops["clock_rate"] * flops["master"].map(idle_w)).sum())

    rows = []
    for group in ["clock network", "registers", "combinational", "macros", "taps", "fill and decap"]:
        part = cells[cells["group"] == group]
        if part.empty:
            continue
        rows.append([group + (" (Liberty)" if group == "macros" else ""), len(part), 1e3 * part["internal_w"].sum(),
                     1e3 * part["switching_w"].sum(), 1e3 * part["leakage_w"].sum(), 1e3 * part["total_w"].sum(),
                     100 * part["total_w"].sum() / total])
        if group == "macros":
            per = ", ".join(f"{master} {value:g} mW" for master, value in macro_mw.items())
            rows.append([f"macros (limits: {per})", len(part), float("nan"), float("nan"), float("nan"),
                         1e3 * added_total, 100 * added_total / total])
    table("Power by group at TT with the bench workload (mW; from instances.tsv, macros plus the limits' addition)",
          [("group", ""), ("cells", "d"), ("internal", ".3f"), ("switching", ".3f"), ("leakage", ".3f"), ("total", ".3f"), ("share %", ".1f")],
          rows_with_rule(rows, ["total", len(cells), 1e3 * cells["internal_w"].sum(), 1e3 * cells["switching_w"].sum(),
                                1e3 * cells["leakage_w"].sum(), 1e3 * total, 100.0]), lines)
    clock_parts = cells[cells["group"] == "clock network"].groupby("kind")["total_w"].sum()
    lines.append("clock network by class (mW): " + ", ".join(f"{kind} {1e3 * watts:.3f}" for kind, watts in clock_parts.items()))
    if clock_pin_w is None:
        lines.append("register clock pins: not separated (no standing register of every master)")
    else:
        lines.append(f"register clock pins, estimate inside 'registers': {1e3 * clock_pin_w:.3f} mW "
                     f"(median internal power of {len(still)} registers whose D, SI and QN stand still, per clock toggle, "
                     f"times each register's clock toggles); clock network with them {1e3 * (clock_parts.sum() + clock_pin_w):.3f} mW")
    difference = 100 * (1e3 * total / figures["power_mw"] - 1) if figures["power_mw"] else float("inf")
    lines.append(f"instances.tsv sum {1e3 * liberty_total:.3f} mW + macro addition {1e3 * added_total:.3f} mW "
                 f"({len(macro_cells)} x) = {1e3 * total:.3f} mW; report.json power_mw {figures['power_mw']:.3f} mW; "
                 f"difference {difference:+.4f} %")
    lines.append(f"report.json groups (mW): clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
                 f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f}")

    # Power by unit
    rows = []
    for name in UNIT_ORDER:
        part = cells[(cells["unit"] == name) & cells["kind"].isin(DATA_CLASSES | {"registers"})]
        if part.empty:
            continue
        logic = part[part["kind"] != "registers"]["total_w"].sum()
        flops_w = part[part["kind"] == "registers"]["total_w"].sum()
        rows.append([name, 1e3 * logic, 1e3 * flops_w, 1e3 * (logic + flops_w), 100 * (logic + flops_w) / total])
    for group in ["clock network", "macros"]:
        part = cells[cells["group"] == group]
        watts = part["total_w"].sum() + part["added_w"].sum()
        rows.append([group, float("nan"), float("nan"), 1e3 * watts, 100 * watts / total])
    rest = cells[cells["group"].isin(["taps", "fill and decap"])]["total_w"].sum()
    rows.append(["taps, fill and decap", float("nan"), float("nan"), 1e3 * rest, 100 * rest / total])
    table("Power by unit (mW; logic holds synthesized and flow-added data cells, registers include their clock pins)",
          [("unit", ""), ("logic", ".3f"), ("registers", ".3f"), ("total", ".3f"), ("share %", ".1f")],
          rows_with_rule(rows, ["total", float("nan"), float("nan"), 1e3 * total, 100.0]), lines)

    # Clock gating
    gate_rows = []
    roots = collections.Counter(clocked[inst][0] for inst in registers if clocked[inst][1] is None)
    gated = sum(len(behind[gate]) for gate in behind if gate is not None)
    for gate in sorted(gate for gate in behind if gate is not None and behind[gate]):
        enable = activity_of(activity, f"{gate}.ENA")
        gated_rate = activity_of(activity, f"{gate}.GCLK")[0]
        source_rate = activity_of(activity, f"{gate}.CLK")[0]
        mix = collections.Counter(register_unit[inst] for inst in behind[gate])
        gate_rows.append([gate.replace(".u_icg", ""), clocked[behind[gate][0]][0],
                          ", ".join(f"{name} {count}" for name, count in mix.most_common()), len(behind[gate]),
                          enable[1], gated_rate / source_rate if source_rate else float("nan")])
    idle_gates = sorted(inst for inst, kind in kinds.items() if kind == "clock gates" and not behind.get(inst))
    for root, count in sorted(roots.items()):
        gate_rows.append([f"(no gate, {root})", root, "", count, float("nan"), 1.0])
    table("Registers by clock gate (open: ENA duty, and GCLK toggles over the gate's CLK toggles, bench workload)",
          [("gate", ""), ("clock", ""), ("registers by unit", ""), ("registers", "d"), ("ENA duty", ".3f"), ("GCLK/CLK", ".3f")],
          gate_rows, lines)
    lines.append(f"registers behind a clock gate: {gated} of {len(registers)} ({100 * gated / len(registers):.1f} %); "
                 f"ungated: " + ", ".join(f"{root} {count}" for root, count in sorted(roots.items()))
                 + (f"; gates with no register: {idle_gates}" if idle_gates else ""))
    lines.append(f"mean clock-pin toggle rate of the registers: {flops['clock_rate'].mean() / clock_rate:.3f} of core_clk "
                 f"({clock_rate:.4g} toggles/s); fab_clk runs at {activity_of(activity, 'fab_clk')[0] / clock_rate:.3f} of it")

    rows = []
    for name in UNIT_ORDER:
        part = flops[flops.index.map(register_unit) == name]
        if part.empty:
            continue
        gates = [clocked[inst] for inst in part.index]
        rows.append([name, len(part), sum(1 for _, gate in gates if gate), sum(1 for root, gate in gates if not gate and root == "core_clk"),
                     sum(1 for root, gate in gates if not gate and root == "fab_clk"), part["clock_rate"].mean() / clock_rate,
                     1e3 * part["total_w"].sum()])
    table("Registers by unit and clock (clock rate: mean CLK toggles over core_clk's)",
          [("unit", ""), ("registers", "d"), ("gated", "d"), ("core_clk", "d"), ("fab_clk", "d"), ("clock rate", ".3f"), ("power mW", ".3f")],
          rows_with_rule(rows, ["total", len(flops), gated, roots.get("core_clk", 0), roots.get("fab_clk", 0),
                                flops["clock_rate"].mean() / clock_rate, 1e3 * flops["total_w"].sum()]), lines)

    # SRAMs
    rows = []
    for inst in sorted(macro_cells.index):
        clock = activity_of(activity, f"{inst}.clk")[0]
        rows.append([inst, activity_of(activity, f"{inst}.ce_in")[1], activity_of(activity, f"{inst}.we_in")[1],
                     clock / clock_rate, 1e3 * cells.loc[inst, "internal_w"], 1e3 * clock * clock_pin_energy,
                     1e3 * cells.loc[inst, "switching_w"], 1e3 * cells.loc[inst, "leakage_w"],
                     1e3 * cells.loc[inst, "total_w"], 1e3 * cells.loc[inst, "added_w"]])
    table(f"SRAMs (mW; clk charges {1e12 * clock_pin_energy:.3f} pJ per edge whether or not ce_in is asserted)",
          [("instance", ""), ("ce duty", ".3f"), ("we duty", ".3f"), ("clk/core", ".3f"), ("internal", ".3f"),
           ("on clk", ".3f"), ("switching", ".3f"), ("leakage", ".3f"), ("Liberty", ".3f"), ("added", ".3f")],
          rows_with_rule(rows, ["total", float("nan"), float("nan"), float("nan"), *(sum(row[index] for row in rows) for index in range(4, 10))]),
          lines)
    lines.append(f"SRAM internal power beyond the clk pin: {sum(row[4] - row[5] for row in rows) * 1e3:.2f} uW in total")

    # A report whose total misses the sign-off figure is not written.
    if not abs(difference) <= TOLERANCE_PCT:
        raise Failure(f"total {1e3 * total:.3f} mW misses report.json power_mw {figures['power_mw']:.3f} mW by {difference:+.3f} %")
    text = "\n".join(lines) + "\n"
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    else:
        sys.stdout.write(text)
    print(f"breakdown: PASS, total {1e3 * total:.3f} mW against {figures['power_mw']:.3f} mW ({difference:+.4f} %)", file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"breakdown: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)

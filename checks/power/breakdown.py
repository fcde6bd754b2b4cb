"""Breaks the sign-off power of one run down by class, unit, register bank and clock tree branch.

The per-instance power and the pin activity are the sign-off run's own files. The netlist gives the clock tree, the
clock gates and the fan-out that attributes unnamed cells to a unit. The load rates come from the RTL workload run of
load_rates.py.
"""
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from netlist_units import PHYSICAL, Design, NetlistError, attribute, read_liberty, read_netlist, trace_clocks

NAME = "power breakdown"
CORE_HZ = 117.5e6
SUM_TOLERANCE_MW = 0.01
BANK_MINIMUM = 8
CUT_MW = 0.05
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
# The lines that apply the activity, written twice into activity.tcl (ports, then pins).
ACTIVITY_SCRIPT = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}
WINDOW_NOTE = re.compile(r"activity is counted from ([0-9.eE+-]+) to ([0-9.eE+-]+) ns")
CLASSES = ["flops", "clock gates", "clock tree", "logic", "SRAM", "pads", "spares", "physical"]

# Planned gating changes, as patterns on the bank name.
CHANGES = [
    ("merge", r"\.u_merge\."),
    ("baselines", r"\.u_baseline_(high|low)\."),
    ("DCT coefficients", r"\.u_dct\.coef_value$"),
    ("shape", r"\.u_shape\."),
    ("event records", r"u_trace\.record_"),
    ("SRAM read registers", r"\.u_sram\.read_data$"),
    ("MBIST", r"\.u_mbist\."),
    ("SPI", r"\.u_spi\."),
    ("1PPS", r"\.u_timestamp\.(pps_count|last_second|pps_last)$"),
    ("over-run", r"\.u_threshold\.over_run$"),
    ("threshold", r"\.u_threshold\."),
]


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# REPORT
def read_report(run):
    with open(need(os.path.join(run, "report.json"))) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"report.json does not parse: {error}")
    power = report.get("checks", {}).get("power")
    if power is None:
        fail("report.json has no checks.power section")
    if any("power" == str(item).split()[0] for item in report.get("not_run", []) if item):
        fail("the run lists the power check as not run")
    if power.get("status") not in ("pass", "fail"):
        fail(f"the power check did not run (status {power.get('status')})")
    figures = {}
    for key in FIGURES:
        value = power.get("figures", {}).get(key, {}).get("value")
        if not isinstance(value, (int, float)):
            fail(f"report.json has no power figure {key}")
        figures[key] = float(value)
    notes = power.get("notes", [])
    window = None
    for note in notes:
        match = WINDOW_NOTE.search(note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    if window is None:
        fail("report.json has no activity window note in the power check")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    return power["status"], figures, notes, window, total[0] if total else ""


def read_instances(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot parse line: {line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse line: {line.strip()[:80]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: cannot parse line: {line.strip()[:80]}")
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_activity(run):
    path = need(os.path.join(run, "activity", "activity.tcl"))
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = ACTIVITY.match(text)
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: cannot parse line: {text[:80]}")
            elif text not in ACTIVITY_SCRIPT:
                fail(f"{path}:{number}: cannot parse line: {text[:80]}")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_libraries(run):
    """Cell to (pin directions, clock pins, kind), from the Liberty files that the power run read."""
    script = need(os.path.join(run, "power", "power.tcl"))
    with open(script) as handle:
        match = re.search(r"set ::so::libs \[list (.*)\]", handle.read())
    if not match:
        fail(f"{script} names no Liberty files")
    return read_liberty(re.findall(r'"([^"]+)"', match.group(1)))


def bank_of(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


# TABLES
def table(headers, rows, align=None):
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in text)) if text else len(headers[index])
              for index in range(len(headers))]
    align = align or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{headers[i]:{align[i]}{widths[i]}}" for i in range(len(headers))).rstrip(), rule]
    for row in text:
        lines.append("  ".join(f"{row[i]:{align[i]}{widths[i]}}" for i in range(len(headers))).rstrip())
    lines.append(rule)
    return lines


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="final flat netlist")
    parser.add_argument("--loads", required=True, help="loads.tsv of load_rates.py")
    parser.add_argument("--rst", required=True, help="reStructuredText output")
    args = parser.parse_args()

    status, figures, notes, window, total_text = read_report(args.run)
    rows = read_instances(args.run)
    activity = read_activity(args.run)
    try:
        cells = read_libraries(args.run)
        design = Design(read_netlist(args.netlist), cells)
    except NetlistError as error:
        fail(str(error))
    loads, cycles, load_window = read_loads(args.loads)

    # the netlist and the power table must list the same cells, fill and pads' bond cells aside
    for name, (cell, _) in rows.items():
        if name not in design.instances and not PHYSICAL.match(cell):
            fail(f"{name} ({cell}) of instances.tsv is not in {args.netlist}")
        if name in design.instances and design.instances[name][0] != cell:
            fail(f"{name} is {cell} in instances.tsv and {design.instances[name][0]} in {args.netlist}")
    missing = [name for name in design.instances if name not in rows]
    if missing:
        fail(f"{len(missing)} netlist instances have no power, first {missing[0]}")
    for name, (cell, _) in rows.items():
        if name not in design.instances:
            cells.setdefault(cell, {"pins": {}, "clocks": set(), "kind": "logic", "library": ""})
            design.instances[name] = (cell, {})
    if abs(load_window[0] - window[0]) > 1.0 or abs(load_window[1] - window[1]) > 1.0:
        fail(f"the load run's window {load_window} is not the sign-off window {window}")

    sinks, tree = trace_clocks(design)
    unit, by_fanout, by_fanin = attribute(design, sinks, tree)
    power = {name: value for name, (_, value) in rows.items()}
    out = []

    # BY CLASS
    out += ["By class", "--------", ""]
    out += [f"Run {os.path.abspath(args.run)} (power check {status}): {total_text}.", ""]
    out += table(["figure", "value"], [[key, f"{figures[key]:.3f}"] for key in FIGURES])
    out += [""] + [f"- {note}" for note in notes] + [""]

    # BY UNIT
    classes = {name: "clock tree" if name in tree else design.kind(name) for name in design.instances}
    grid = defaultdict(lambda: defaultdict(float))
    for name, value in power.items():
        grid[unit[name]][classes[name]] += value
    total = sum(power.values())
    if abs(total * 1e3 - figures["power_mw"]) > SUM_TOLERANCE_MW:
        fail(f"instances.tsv sums to {total * 1e3:.4f} mW, the report gives power_mw {figures['power_mw']:.4f} mW")
    ordered = sorted(grid, key=lambda key: -sum(grid[key].values()))
    unit_rows = [[key] + [mw(grid[key][kind]) for kind in CLASSES] + [mw(sum(grid[key].values()))] for key in ordered]
    column_sums = [sum(grid[key][kind] for key in grid) for kind in CLASSES]
    unit_rows.append(["total"] + [mw(value) for value in column_sums] + [mw(total)])
    if abs(sum(column_sums) * 1e3 - figures["power_mw"]) > SUM_TOLERANCE_MW:
        fail(f"the unit table sums to {sum(column_sums) * 1e3:.4f} mW, not power_mw {figures['power_mw']:.4f} mW")
    out += ["By unit", "-------", ""]
    out += [f"Power in mW. Unnamed logic cells take the unit of the flops, gates, macros or pads that their output "
            f"reaches through logic ({by_fanout} cells), else the unit of the flops that drive them ({by_fanin} "
            f"cells), else they are unattributed logic. A clock tree cell takes the unit of every sink below it, "
            f"or counts as a shared branch of its root.", ""]
    out += table(["unit"] + CLASSES + ["total"], unit_rows)
    out += [""]

    # BY REGISTER BANK
    banks = defaultdict(list)
    for name in design.instances:
        if classes[name] == "flops" and name.startswith("u_core."):
            banks[bank_of(name)].append(name)
    clock_of = {}
    for sink in sinks:
        if sink["kind"] == "flops":
            clock_of[sink["instance"]] = (sink["root"], sink["gate"])
    bank_info = {}
    for bank, members in banks.items():
        edges = []
        changes = []
        for member in members:
            for pin, store in (("CLK", edges), ("Q", changes)):
                key = f"{member}.{pin}"
                if key not in activity:
                    fail(f"no activity for {key}")
                store.append(activity[key][0])
        clocks = {clock_of.get(member, ("none", None)) for member in members}
        gates = sorted({gate for _, gate in clocks if gate})
        roots = sorted({root for root, _ in clocks})
        if bank not in loads:
            fail(f"no load rate for {bank} in {args.loads}")
        bits, load_cycles, enable, enable_cycles = loads[bank]
        if enable and load_cycles > enable_cycles:
            fail(f"{bank}: {load_cycles} cycles with a new value, but its enable {enable} was high in {enable_cycles}")
        if bits != len(members):
            fail(f"{bank}: {len(members)} flops in the netlist, {bits} in {args.loads}")
        bank_info[bank] = {
            "flops": len(members),
            "cells": ",".join(sorted({design.instances[m][0].replace("sg13g2_", "") for m in members})),
            "power": sum(power[m] for m in members),
            "edge": sum(edges) / len(edges) / 2 / CORE_HZ,
            "change": sum(changes) / len(changes) / CORE_HZ,
            "roots": roots,
            "gates": gates,
            "load": load_cycles / cycles,
            "enable": enable,
            "duty": enable_cycles / cycles if enable else None,
        }

    # IDLE EDGE COST
    idle = []
    for bank, members in banks.items():
        for member in members:
            root, gate = clock_of.get(member, (None, None))
            clk, q, d = (activity.get(f"{member}.{pin}", (None,))[0] for pin in ("CLK", "Q", "D"))
            if root == "core_clk" and gate is None and q == 0 and d == 0 and abs(clk / 2 / CORE_HZ - 1) < 0.01:
                idle.append(power[member])
    if len(idle) < 20:
        fail(f"only {len(idle)} ungated core_clk flops are idle with D and Q still, too few to cost an edge")
    idle_power = sum(idle) / len(idle)
    idle_energy = idle_power / CORE_HZ
    gate_power = [power[name] for name in design.instances if classes[name] == "clock gates"]

    # CLOCK TREE BRANCHES
    above = set()
    below_gate = defaultdict(set)
    for sink in sinks:
        if sink["root"] != "core_clk":
            continue
        if sink["kind"] == "clock gates":
            above.update(sink["path"])
        elif sink["gate"]:
            below_gate[sink["gate"]].update(sink["path"])
    leaf_banks = defaultdict(set)
    for sink in sinks:
        if sink["root"] == "core_clk" and not sink["gate"] and sink["kind"] == "flops" \
                and sink["instance"].startswith("u_core."):
            for cell in sink["path"]:
                leaf_banks[cell].add(bank_of(sink["instance"]))
    for sink in sinks:
        if sink["root"] == "core_clk" and not sink["gate"] and not (sink["kind"] == "flops"
                                                                     and sink["instance"].startswith("u_core.")):
            for cell in sink["path"]:
                leaf_banks[cell].add(f"({sink['kind']})")
    bank_leaf = defaultdict(float)
    shared_ungated = 0.0
    for cell, owners in leaf_banks.items():
        if cell in above:
            continue
        if len(owners) == 1 and not next(iter(owners)).startswith("("):
            bank_leaf[next(iter(owners))] += power[cell]
        else:
            shared_ungated += power[cell]
    for bank in bank_info:
        bank_info[bank]["leaf"] = bank_leaf.get(bank, 0.0)

    out += ["By register bank", "----------------", ""]
    out += [f"Edge rate is the CLK pin's rate over core_clk (117.5 MHz), Q rate the mean Q change per bit and "
            f"cycle, both from the sign-off activity. Load is the share of the {cycles} core_clk cycles of the "
            f"window in which the RTL register took a new value. A load that keeps the value is not seen, so it "
            f"is a lower bound. Enable is the duty of the named enable in the same run, where one is listed.", ""]
    headers = ["bank", "flops", "cell", "mW", "edge", "Q rate", "clock", "load", "enable", "duty"]
    ordered = sorted(bank_info, key=lambda b: (bool(bank_info[b]["gates"]), -bank_info[b]["flops"], b))
    bank_rows = []
    for bank in ordered:
        info = bank_info[bank]
        if info["flops"] < BANK_MINIMUM:
            continue
        clock = ", ".join(info["roots"]) + ("" if not info["gates"] else " via " + ", ".join(
            gate.replace("u_core.", "").replace(".u_gate", "") for gate in info["gates"]))
        bank_rows.append([bank.replace("u_core.", ""), info["flops"], info["cells"], mw(info["power"]),
                          f"{info['edge']:.3f}", f"{info['change']:.4f}", clock, f"{info['load']:.4f}",
                          info["enable"] or "-", "-" if info["duty"] is None else f"{info['duty']:.4f}"])
    out += table(headers, bank_rows, ["<", ">", "<", ">", ">", ">", "<", ">", "<", ">"])
    small = [bank for bank in bank_info if bank_info[bank]["flops"] < BANK_MINIMUM]
    out += ["", f"{len(small)} banks of fewer than {BANK_MINIMUM} flops hold "
            f"{sum(bank_info[b]['flops'] for b in small)} flops and "
            f"{mw(sum(bank_info[b]['power'] for b in small))} mW.", ""]

    # CLOCK TREE
    out += ["Clock tree", "----------", ""]
    tree_rows = [["core_clk, root to gates and shared", len(above), mw(sum(power[c] for c in above))]]
    for gate in sorted(below_gate):
        cells_below = below_gate[gate] - above
        tree_rows.append([f"below {gate.replace('u_core.', '').replace('.u_gate', '')}", len(cells_below),
                          mw(sum(power[c] for c in cells_below))])
    for bank in sorted(bank_leaf, key=lambda b: -bank_leaf[b]):
        count = sum(1 for cell, owners in leaf_banks.items() if owners == {bank} and cell not in above)
        tree_rows.append([f"ungated leaves of {bank.replace('u_core.', '')}", count, mw(bank_leaf[bank])])
    shared_count = sum(1 for cell, owners in leaf_banks.items()
                       if cell not in above and (len(owners) > 1 or next(iter(owners)).startswith("(")))
    tree_rows.append(["ungated leaves shared by banks or macros", shared_count, mw(shared_ungated)])
    other_roots = defaultdict(set)
    for sink in sinks:
        if sink["root"] != "core_clk":
            other_roots[sink["root"]].update(sink["path"])
    for root in sorted(other_roots):
        tree_rows.append([f"{root}", len(other_roots[root]), mw(sum(power[c] for c in other_roots[root]))])
    core_tree = above.union(*below_gate.values(), leaf_banks)
    out += [f"Buffers and inverters on clock paths, {len(tree)} cells and {mw(sum(power[c] for c in tree))} mW in "
            f"all, of which {len(core_tree)} cells and {mw(sum(power[c] for c in core_tree))} mW on core_clk. "
            f"A cell that feeds a gate counts above the gates even where it also feeds ungated flops.", ""]
    out += table(["branch", "cells", "mW"], tree_rows)
    out += [""]

    # SAVINGS
    out += ["Estimated saving", "----------------", ""]
    out += [f"The idle-edge cost is the mean power of the {len(idle)} ungated core_clk flops whose D and Q did not "
            f"change in the window: {idle_power * 1e6:.2f} uW per flop at 117.5 MHz, or "
            f"{idle_energy * 1e15:.1f} fJ per edge. A gated bank saves (1 - rate) times that for each flop, and "
            f"(1 - rate) times the power of the leaf buffers that only it uses. The rate is the enable duty where "
            f"one is listed, else the load rate, which is a lower bound, so the saving is then an upper bound. "
            f"A new gate cell costs about {sum(gate_power) / len(gate_power) * 1e6:.1f} uW (mean of the "
            f"{len(gate_power)} gates). The table lists the banks of {BANK_MINIMUM} or more flops. The sums by "
            f"change also take the smaller banks that match a change, since its gate would stop them too.", ""]
    saving_rows = []
    by_change = defaultdict(lambda: [0, 0.0, 0.0, 0])
    for bank in ordered:
        info = bank_info[bank]
        if info["gates"] or info["roots"] != ["core_clk"]:
            continue
        change = next((label for label, pattern in CHANGES if re.search(pattern, bank)), "other")
        if info["flops"] < BANK_MINIMUM and change == "other":
            continue
        rate = info["duty"] if info["duty"] is not None else info["load"]
        flops = (1 - rate) * info["flops"] * idle_energy * CORE_HZ * info["edge"]
        leaf = (1 - rate) * info["leaf"]
        entry = by_change[change]
        entry[0] += info["flops"]
        entry[1] += flops
        entry[2] += leaf
        entry[3] += 1
        if info["flops"] < BANK_MINIMUM:
            continue
        saving_rows.append([bank.replace("u_core.", ""), info["flops"], f"{rate:.4f}",
                            "enable" if info["duty"] is not None else "load", mw(flops), mw(leaf), mw(flops + leaf),
                            change])
    out += table(["bank", "flops", "rate", "from", "flops mW", "leaves mW", "mW", "change"], saving_rows,
                 ["<", ">", ">", "<", ">", ">", ">", "<"])
    out += [""]
    change_rows = []
    grand = 0.0
    for label in [label for label, _ in CHANGES] + ["other"]:
        if label not in by_change:
            continue
        flops, saved, leaf, count = by_change[label]
        grand += saved + leaf
        verdict = "keep" if saved + leaf >= CUT_MW * 1e-3 else "cut"
        change_rows.append([label, count, flops, mw(saved), mw(leaf), mw(saved + leaf), verdict])
    change_rows.append(["total", sum(v[3] for v in by_change.values()), sum(v[0] for v in by_change.values()),
                        mw(sum(v[1] for v in by_change.values())), mw(sum(v[2] for v in by_change.values())),
                        mw(grand), ""])
    out += table(["change", "banks", "flops", "flops mW", "leaves mW", "mW", f"at {CUT_MW} mW"], change_rows)
    out += [""]

    text = "\n".join(out)
    print(text)
    os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
    with open(args.rst, "w") as handle:
        handle.write(text + "\n")
    print(f"PASS {NAME}: {len(rows)} instances, {total * 1e3:.3f} mW against power_mw {figures['power_mw']:.3f} mW")


def read_loads(path):
    loads = {}
    window = cycles = None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# window_ns "):
                window = tuple(float(value) for value in line.split()[2:4])
            elif line.startswith("# cycles "):
                cycles = int(line.split()[2])
            elif fields[0] == "bank":
                continue
            elif len(fields) == 5 and fields[1].isdigit() and fields[2].isdigit():
                loads[fields[0]] = (int(fields[1]), int(fields[2]), fields[3], int(fields[4]) if fields[4] else 0)
            else:
                fail(f"{path}:{number}: cannot parse line: {line.strip()[:80]}")
    if window is None or not cycles:
        fail(f"{path} has no window or no cycles")
    return loads, cycles, window


if __name__ == "__main__":
    main()

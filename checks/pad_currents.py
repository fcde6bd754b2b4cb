#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")

# The rail's sum can exceed the cells' draw by the current that passes between supply pads (0.9% on VDD of 1.5.1),
# and can fall short of it only by rounding.
OVER = 0.02
UNDER = 0.001


def fail(message):
    print(f"FAIL pad currents: {message}")
    sys.exit(1)


def bond_size(lef_path):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(lef_path).read_text(), re.M)
    if not size:
        fail(f"no SIZE in {lef_path}")
    return float(size.group(1)), float(size.group(2))


def lef_sizes(lef_path):
    text = Path(lef_path).read_text()
    return {name: (float(width), float(height)) for name, width, height in
            re.findall(r"^MACRO (\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S)}


def read_def(path, size, pad_sizes):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    bonds = {}
    for name, x, y, orient in re.findall(r"^\s*- (IO_BOND_u_pad_\S+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                                         text, re.M):
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        bonds[name[len("IO_BOND_"):]] = (int(x) / scale + width / 2, int(y) / scale + height / 2)
    cells = {}
    for name, master, x, y, orient in re.findall(r"^\s*- (u_pad_\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) "
                                                 r"(\S+)", text, re.M):
        if master not in pad_sizes:
            fail(f"no LEF size of {master}")
        width, height = pad_sizes[master] if orient in ("N", "S", "FN", "FS") else pad_sizes[master][::-1]
        cells[name] = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
    pins = re.search(r"^PINS\b.*?;(.*?)^END PINS", text, re.S | re.M)
    if not pins:
        fail(f"{path} has no PINS section")
    sources = {net: [] for net in NETS}
    for statement in pins.group(1).split(";"):
        head = re.match(r"\s*- (\S+) \+ NET (\S+)", statement)
        if not head or head.group(2) not in NETS:
            continue
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) "
                                r"\( (-?\d+) (-?\d+) \)", statement):
            layer, x1, y1, x2, y2, x, y = port.groups()
            box = tuple(value / scale for value in (int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2)))
            center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            pad = min(bonds, key=lambda name: (bonds[name][0] - center[0]) ** 2 + (bonds[name][1] - center[1]) ** 2,
                      default=None)
            if pad is None or abs(bonds[pad][0] - center[0]) > 1.0 or abs(bonds[pad][1] - center[1]) > 1.0:
                fail(f"no bond pad under the {head.group(2)} port at {center}")
            # The drop run holds the port over the bond pad at the supply and joins it to the pad cell's pin nodes.
            # So the pad's box is the pad cell with its bond pad.
            if pad not in cells:
                fail(f"no pad cell {pad} beside its bond pad")
            cell = cells[pad]
            box = (min(box[0], cell[0]), min(box[1], cell[1]), max(box[2], cell[2]), max(box[3], cell[3]))
            sources[head.group(2)].append((pad, layer, box))
    return sources


def inside(box, x, y):
    return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3


def imbalance(currents):
    """Smallest |sum of +-current| over the ways of signing a node's segment currents: zero where Kirchhoff's current
    law can hold at a node that neither feeds nor draws current."""
    if len(currents) > 16:
        fail(f"a node with {len(currents)} segments is beyond the signing search")
    first, rest = currents[0], currents[1:]
    best = sum(currents)
    for signs in range(1 << len(rest)):
        total = first + sum(-value if signs >> bit & 1 else value for bit, value in enumerate(rest))
        best = min(best, abs(total))
    return best


def pad_currents(current_path, sources):
    """Current that each pad feeds into the grid.

    The drop run holds the bond pads at the supply and joins them to each pad cell's pin nodes; those joints are not
    listed among the segments. A pad cell holds no load, so every node in it obeys Kirchhoff's current law, except the
    pin nodes that the supply enters. They are found as the nodes whose segment currents cannot balance under any
    signing. A pin node lies next to the supply, so the segments at it carry current away from it (towards it for the
    ground rail), and the pad's current is the sum over its pin nodes' segments. Current that passes from one supply
    pad's cell through the ring or the grid into another's is counted at both, since the files give no direction, so a
    pad's figure is an upper bound of its current and the rail's sum can exceed the cells' draw by that current."""
    nodes = {}
    rows = 0
    with open(current_path) as table:
        for row in csv.DictReader(table):
            rows += 1
            try:
                ends = ((row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"])),
                        (row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"])))
                amps = abs(float(row["Current"]))
            except (KeyError, ValueError):
                fail(f"{current_path}: unreadable row {row}")
            for node in ends:
                if any(inside(box, node[1], node[2]) for _, _, box in sources):
                    nodes.setdefault(node, []).append(amps)
    if rows == 0:
        fail(f"{current_path} holds no segments")
    flows = {pad: 0.0 for pad, _, _ in sources}
    pins = {pad: 0 for pad, _, _ in sources}
    for node, currents in nodes.items():
        total = sum(currents)
        if total < 1e-9 or imbalance(currents) <= 0.01 * total:
            continue
        pad = next(pad for pad, _, box in sources if inside(box, node[1], node[2]))
        flows[pad] += total
        pins[pad] += 1
    for pad, count in pins.items():
        if count == 0:
            fail(f"{current_path}: no node of {pad} takes current from the supply")
    return flows, pins


def cell_draw(instances_path):
    """Power of every instance but the pads, whose own current the drop run leaves out."""
    if not Path(instances_path).exists():
        fail(f"missing {instances_path}")
    total = 0.0
    with open(instances_path) as table:
        rows = csv.DictReader(table, delimiter="\t")
        for row in rows:
            try:
                if not row["instance"].startswith(("u_pad_", "IO_")):
                    total += float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                fail(f"{instances_path}: unreadable row {row}")
    if total <= 0:
        fail(f"{instances_path} holds no instance power")
    return total


def drop_figures(log_path):
    text = Path(log_path).read_text()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"),
                       ("average", "Average IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not match:
            fail(f"{log_path} has no '{label}' line")
        figures[key] = float(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--ir", required=True, help="the drop run's folder with NET.current.csv and NET.log")
    parser.add_argument("--bond-lef", required=True, help="the bond pad's LEF, for its size")
    parser.add_argument("--pad-lef", required=True, help="the I/O cells' LEF, for their sizes")
    parser.add_argument("--power", required=True, help="the power run's instances.tsv, for the cells' draw")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--label", default="")
    options = parser.parse_args()

    sources = read_def(options.def_path, bond_size(options.bond_lef), lef_sizes(options.pad_lef))
    watts = cell_draw(options.power)
    print(f"pad currents{' of ' + options.label if options.label else ''}: {options.ir}")
    print("net\tpad\tpin_nodes\tcurrent_ma\tshare_pct")
    for net in NETS:
        if not sources[net]:
            fail(f"no {net} ports on pads in {options.def_path}")
        current_path = Path(options.ir) / f"{net}.current.csv"
        log_path = Path(options.ir) / f"{net}.log"
        for path in (current_path, log_path):
            if not path.exists():
                fail(f"missing {path}")
        flows, pins = pad_currents(current_path, sources[net])
        figures = drop_figures(log_path)
        total = sum(flows.values())
        if total == 0:
            fail(f"{net}: no current leaves any bond pad in {current_path}")
        expected = watts / options.supply
        for pad in sorted(flows):
            print(f"{net}\t{pad}\t{pins[pad]}\t{1000 * flows[pad]:.3f}\t{100 * flows[pad] / total:.1f}")
        print(f"{net}\ttotal\t{sum(pins.values())}\t{1000 * total:.3f}\t100.0")
        print(f"{net} drop: worst {1000 * figures['worst']:.2f} mV ({100 * figures['worst'] / options.supply:.3f}%), "
              f"average {1000 * figures['average']:.2f} mV, pads carry {1000 * total:.3f} mA of "
              f"{1000 * expected:.3f} mA ({watts * 1000:.3f} mW at {options.supply} V), "
              f"{100 * (total - expected) / expected:+.2f}%")
        if total > (1 + OVER) * expected or total < (1 - UNDER) * expected:
            fail(f"{net}: the pads carry {1000 * total:.3f} mA, not the {1000 * expected:.3f} mA that the cells draw")
    return 0


if __name__ == "__main__":
    sys.exit(main())

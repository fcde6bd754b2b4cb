#!/usr/bin/env python3
"""Counts the cells and area of a gate netlist, with and without buffers and ties."""

import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def areas(liberty_files):
    """{cell: area} from the Liberty files."""
    found = {}
    for path in liberty_files:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{(.*?)\barea\s*:\s*([\d.]+)", text, re.DOTALL):
            found.setdefault(match[1], float(match[3]))
    return found


def kind(cell):
    if cell.startswith("sg13g2_IOPad"):
        return "pad"
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffer"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    if re.match(r"sg13g2_(s?dfr|dfrbp|sdf|dll|dlh)", cell):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of cells, pads and macros")
    parser.add_argument("--label", default="", help="first column of the summary line, such as the lane count")
    arguments = parser.parse_args()

    area_of = areas(arguments.lib)
    counts, area = collections.Counter(), collections.Counter()
    unknown = set()
    for cell, _ in INSTANCE.findall(arguments.netlist.read_text()):
        if cell in KEYWORDS:
            continue
        if cell not in area_of:
            unknown.add(cell)
            continue
        counts[kind(cell)] += 1
        area[kind(cell)] += area_of[cell]
    if unknown:
        print(f"cells without a Liberty area: {', '.join(sorted(unknown))}", file=sys.stderr)
        return 1

    standard = [name for name in counts if name not in ("pad", "macro")]
    core = [name for name in standard if name not in ("buffer", "tie")]
    print(f"{'kind':10} {'cells':>8} {'area_um2':>12}")
    for name in sorted(counts):
        print(f"{name:10} {counts[name]:8d} {area[name]:12.1f}")
    print(f"{'cells':10} {sum(counts[n] for n in standard):8d} {sum(area[n] for n in standard):12.1f}")
    print(f"{'no buf/tie':10} {sum(counts[n] for n in core):8d} {sum(area[n] for n in core):12.1f}")
    print(f"summary {arguments.label} cells={sum(counts[n] for n in standard)} area={sum(area[n] for n in standard):.1f} "
          f"cells_without_buffers_ties={sum(counts[n] for n in core)} area_without_buffers_ties={sum(area[n] for n in core):.1f} "
          f"registers={counts['register']} macros={counts['macro']} pads={counts['pad']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

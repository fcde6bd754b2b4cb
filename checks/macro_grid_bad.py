#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import macro_grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--instance", default=r"u_core.u_trace.g_pmt\[1\].g_segment\[1\].u_sram.g_macro.u_macro")
    parser.add_argument("--macro", default=os.environ.get("SRAM"), help="the SRAM macro, by default the build's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.macro:
        sys.exit("no SRAM macro named: give --macro or set SRAM")

    scale, components, _, _ = macro_grid.read_def(args.def_file)
    macro = macro_grid.read_macro(args.lef, args.macro)
    if args.instance not in components:
        sys.exit(f"no instance {args.instance}")
    _, location, orient = components[args.instance]
    stripes = [macro_grid.place(rect, macro["size"], macro["origin"], location, orient, scale)
               for rect in macro["pins"]["VDD!"]]

    # The strap that crosses most VDD! stripes of the macro is the one over the band of short stripes.
    with open(args.def_file) as source:
        lines = source.readlines()
    net = None
    best = (0, None)
    wire = re.compile(r"^\s*(\+ ROUTED|NEW) TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)\s*$")
    for number, line in enumerate(lines):
        if line.startswith("    - "):
            net = line.split()[1]
        match = wire.match(line)
        if net != "VDD" or not match:
            continue
        half = int(match.group(2)) // 2
        x1, y1 = int(match.group(3)), int(match.group(4))
        x2 = x1 if match.group(5) == "*" else int(match.group(5))
        y2 = y1 if match.group(6) == "*" else int(match.group(6))
        rect = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        crossed = sum(macro_grid.overlaps(rect, stripe) for stripe in stripes)
        if crossed > best[0]:
            best = (crossed, number)
    if best[1] is None:
        sys.exit(f"no VDD TopMetal1 strap crosses {args.instance}")

    # A removed first segment hands its ROUTED keyword to the next one.
    number = best[1]
    removed = lines[number]
    if removed.lstrip().startswith("+ ROUTED"):
        lines[number + 1] = lines[number + 1].replace("NEW", "+ ROUTED", 1)
    del lines[number]
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"{args.instance}: removed the VDD strap over {best[0]} VDD! stripes: {removed.strip()}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# One spare cell is taken out of a routed DEF and another moved by ten sites: the floorplan check must report both.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    spares = re.findall(r"^\s+- (spare_c\d+_\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M)
    gates = [spare for spare in spares if not re.search(r"tie|dfrbp", spare[1])]
    if len(gates) < 2:
        raise SystemExit(f"{args.def_path}: fewer than two spare gates")
    lost, moved = gates[0], gates[-1]

    text, count = re.subn(rf"^\s+- {lost[0]} .*?;\n", "", text, count=1, flags=re.M | re.S)
    if count != 1:
        raise SystemExit(f"{lost[0]} not found")
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text, count=1,
                  flags=re.M)
    text = re.sub(rf" \( {lost[0]} \S+ \)", "", text)

    shifted = f"+ FIXED ( {int(moved[2]) + 4800} {moved[3]} )"
    text, count = re.subn(rf"(- {moved[0]} \S+ )\+ FIXED \( -?\d+ -?\d+ \)", lambda match: match.group(1) + shifted,
                          text, count=1)
    if count != 1:
        raise SystemExit(f"{moved[0]} not found")

    Path(args.out).write_text(text)
    print(f"lost {lost[0]}, moved {moved[0]} by 4.80 um")


if __name__ == "__main__":
    main()

import argparse
import re
import sys

SPARE_NAME = re.compile(r"spare_c(\d+)_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit(f"FAIL spare map: no UNITS line in {args.def_path}")
    scale = float(units.group(1))

    # Tie nets by the pins they feed, and the other nets on spare pins
    tie_of = {}
    used_on = {}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"FAIL spare map: no NETS section in {args.def_path}")
    for statement in nets.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0]):
            if SPARE_NAME.match(name.group(1)):
                tie_of[(instance, pin)] = name.group(1)
            elif SPARE_NAME.match(instance):
                used_on[(instance, pin)] = name.group(1)

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit(f"FAIL spare map: no COMPONENTS section in {args.def_path}")
    rows = []
    for match in re.finditer(r"^\s+- (spare_c(\d+)_\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;",
                             components.group(1), re.M):
        instance, cluster, cell, x, y, orient = match.groups()
        ties = sorted(f"{pin}:{net}" for (name, pin), net in tie_of.items() if name == instance)
        use = sorted(f"{pin}:{net}" for (name, pin), net in used_on.items() if name == instance)
        rows.append((int(cluster), instance, cell, int(x) / scale, int(y) / scale, orient, ",".join(ties),
                     "used " + ",".join(use) if use else "free"))
    placed = re.findall(r"^\s+- spare_c\d+_\S+ ", components.group(1), re.M)
    if not rows or len(rows) != len(placed):
        sys.exit(f"FAIL spare map: {len(rows)} fixed spare cells of {len(placed)} in {args.def_path}")

    free = sum(1 for row in rows if row[7] == "free")
    with open(args.out, "w") as out:
        out.write("# Spare cells of the final layout: lower-left corner in um, DEF orientation, the tie net on each\n")
        out.write("# pin, and the nets of a spare that a change has put to use.\n")
        out.write(f"# Written by flow/spare_map.py from {args.def_path}. {free} of {len(rows)} spares are free.\n")
        out.write("instance\tcell\tx\ty\torient\tcluster\tties\tuse\n")
        for cluster, instance, cell, x, y, orient, ties, use in sorted(rows):
            out.write(f"{instance}\t{cell}\t{x:.3f}\t{y:.3f}\t{orient}\t{cluster}\t{ties}\t{use}\n")
    print(f"spare map: {len(rows)} cells in {len({row[0] for row in rows})} clusters, {free} free, "
          f"{len(rows) - free} used")


if __name__ == "__main__":
    main()

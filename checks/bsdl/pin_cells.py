import argparse
import csv
import os
import sys

import boundary_trace as boundary


def fail(message):
    print(f"PIN CELLS FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins", help="hand-off pin list, which gains a boundary column in place")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", default=os.environ.get("LIB_SLOW", "").split())
    args = parser.parse_args()

    for path in [args.pins, args.netlist] + args.lib:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    try:
        cells = boundary.trace_chain(boundary.Graph(args.netlist, args.lib))
    except boundary.TraceError as error:
        fail(str(error))
    numbers = {cell.port: number for number, cell in enumerate(cells)}

    with open(args.pins) as table:
        lines = [line for line in table if not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows or "net" not in rows[0] or "boundary" in rows[0]:
        fail(f"{args.pins} is not a pin list without a boundary column")
    fields = list(rows[0]) + ["boundary"]
    for row in rows:
        row["boundary"] = numbers.pop(row["net"], "none")
    if numbers:
        fail("boundary cells on no listed pin: " + ", ".join(sorted(numbers)))

    with open(args.pins, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"pin list: {len(cells)} boundary cells traced from tdi, {len(rows) - len(cells)} pins without one")


if __name__ == "__main__":
    main()

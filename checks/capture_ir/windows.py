import argparse
import csv
import os
import sys


def fail(message):
    print(f"CAPTURE IR FAIL: {message}")
    sys.exit(1)


def read_switching(path, key):
    """Rows of the switching table as (pattern, count of the key column, row)."""
    if not os.path.isfile(path):
        fail(f"missing switching table {path}")
    with open(path, newline="") as source:
        reader = csv.DictReader(source, delimiter="\t")
        header = reader.fieldnames or []
        for column in ("pattern", key):
            if column not in header:
                fail(f"{path} has no column {column} (header: {' '.join(header) or 'none'})")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                rows.append((int(row["pattern"]), int(row[key]), row))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: cannot parse line")
    if not rows:
        fail(f"{path} lists no patterns")
    return rows


def split_patterns(path):
    """The protocol lines, and the lines of each pattern by its number, from the start line to its end line."""
    if not os.path.isfile(path):
        fail(f"missing pattern file {path}")
    protocol = []
    blocks = {}
    order = []
    current = None
    finished = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if current is not None:
                blocks[current].append(line)
                if words == ["end"]:
                    current = None
            elif words[:1] == ["pattern"]:
                current = int(words[1])
                blocks[current] = [line]
                order.append(current)
            elif words == ["finish"]:
                finished = True
            else:
                protocol.append(line)
    if not finished or current is not None:
        fail(f"{path} does not end with finish")
    return protocol, blocks, order


def protocol_value(protocol, key, path):
    values = [line.split()[1:] for line in protocol if line.split()[:1] == [key]]
    if len(values) != 1 or len(values[0]) != 1:
        fail(f"{path} needs exactly one {key} line with one value")
    return values[0][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--switching", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--key", default="nets_changed", help="column of the switching table that ranks the patterns")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--out", required=True, help="folder of the pattern copies and their dumps")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    rows = read_switching(args.switching, args.key)
    protocol, blocks, order = split_patterns(args.patterns)
    window_ns = protocol_value(protocol, "launch_capture_ns", args.patterns)
    if not order or order[0] != 0 or "none" not in blocks[0][0].split():
        fail(f"the first pattern of {args.patterns} is not the chain test 0 with procedure none")
    worst = sorted(rows, key=lambda row: (-row[1], row[0]))[:args.count]
    if len(worst) < args.count:
        fail(f"{args.switching} lists {len(worst)} patterns, fewer than {args.count}")

    # Each window is replayed from a copy of the file holding only the chain test and its pattern, because the start
    # of a dump costs the simulator time in proportion to the time already simulated. The capture state depends on
    # the pattern's own load alone, since in test mode the SRAM read registers capture the SRAM inputs and the TAP is
    # held in reset.
    os.makedirs(args.out, exist_ok=True)
    with open(args.table, "w") as out:
        out.write("pattern\tnets\twindow_ns\tpatterns\tvcd\n")
        for pattern, count, _ in worst:
            if pattern not in blocks:
                fail(f"pattern {pattern} of {args.switching} is not in {args.patterns}")
            single = os.path.abspath(os.path.join(args.out, f"pattern_{pattern}.txt"))
            with open(single, "w") as copy:
                copy.writelines(protocol + blocks[0] + blocks[pattern] + ["finish\n"])
            vcd = os.path.abspath(os.path.join(args.out, f"pattern_{pattern}.vcd"))
            out.write(f"{pattern}\t{count}\t{window_ns}\t{single}\t{vcd}\n")
            print(f"pattern {pattern}: {count} nets change between the frames ({args.key})")
    print(f"{len(worst)} windows of {window_ns} ns in {args.table}")


if __name__ == "__main__":
    main()

import argparse
import os
import re
import sys

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("windows")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(args.windows) as source:
        header = source.readline()
        rows = [line.rstrip("\n").split("\t") for line in source if line.strip()]
    columns = header.rstrip("\n").split("\t")
    if not rows or "vcd" not in columns or "pattern" not in columns:
        print(f"FAIL cut window: no windows in {args.windows}")
        sys.exit(1)
    vcd_column = columns.index("vcd")

    # The first window's dump keeps its header and its first 5 ns, with the launch edge and the fall of core_clk but
    # not the end of the window.
    source_vcd = rows[0][vcd_column]
    cut_vcd = os.path.abspath(os.path.join(args.out, os.path.basename(source_vcd)))
    unit_ps = None
    first = None
    kept = 0.0
    with open(source_vcd) as source, open(cut_vcd, "w") as out:
        for line in source:
            match = re.match(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", line)
            if match:
                unit_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
            if line.startswith("#"):
                time = int(line[1:])
                first = time if first is None else first
                if unit_ps is None or (time - first) * unit_ps > 5000:
                    break
                kept = (time - first) * unit_ps
            out.write(line)
    if unit_ps is None:
        print(f"FAIL cut window: no timescale line in {source_vcd}")
        sys.exit(1)
    rows[0][vcd_column] = cut_vcd
    with open(os.path.join(args.out, "windows.tsv"), "w") as out:
        out.write(header)
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"pattern {rows[0][columns.index('pattern')]}: dump cut to {kept / 1000:.3f} ns in {cut_vcd}")


if __name__ == "__main__":
    main()

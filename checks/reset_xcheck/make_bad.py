import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--instance", default="u_core.trigger_threshold$_DFFE_PN0P_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    start = text.find(" \\" + args.instance + " ")
    if start < 0:
        sys.exit(f"{args.instance} not in {args.netlist}")
    end = text.index(";", start)

    # The register keeps its clock and data, and its reset pin is tied inactive.
    block, count = re.subn(r"\.RESET_B\((.*?)\)", ".RESET_B(1'b1)", text[start:end + 1], count=1, flags=re.S)
    if count != 1:
        sys.exit(f"{args.instance} has no RESET_B pin")
    with open(args.out, "w") as out:
        out.write(text[:start] + block + text[end + 1:])
    print(f"{args.instance}: reset removed")


if __name__ == "__main__":
    main()

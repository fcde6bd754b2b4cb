import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--register", default="u_core.trigger_threshold",
                        help="flop instance, or the register name before synthesis's $ suffix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    pattern = re.compile(r"^\s*sg13g2_\w+\s+\\(" + re.escape(args.register) + r"(\$\S*)?) ", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{args.register}: {len(matches)} flops in {args.netlist}, expected 1")
    start = matches[0].start()
    end = text.index(";", start)

    # The register keeps its clock and data, and its reset pin is tied inactive.
    block, count = re.subn(r"\.RESET_B\((.*?)\)", ".RESET_B(1'b1)", text[start:end + 1], count=1, flags=re.S)
    if count != 1:
        sys.exit(f"{matches[0].group(1)} has no RESET_B pin")
    with open(args.out, "w") as out:
        out.write(text[:start] + block + text[end + 1:])
    print(f"{matches[0].group(1)}: reset removed")


if __name__ == "__main__":
    main()

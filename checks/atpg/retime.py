import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patterns")
    parser.add_argument("--procedure", required=True)
    parser.add_argument("--edges", required=True, help="the new pulses, for example 'core_clk rise 10 fall 14.255'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patterns) as source:
        lines = source.read().splitlines(keepends=True)
    found = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["pattern"]:
            break
        if words[:2] == ["procedure", args.procedure]:
            lines[number] = f"procedure {args.procedure} {args.edges}\n"
            found += 1
            print(f"procedure {args.procedure}: {' '.join(words[2:])} changed to {args.edges}")
    if found != 1:
        sys.exit(f"{args.patterns}: {found} procedure lines named {args.procedure}")
    with open(args.out, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()

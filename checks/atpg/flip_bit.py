import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patterns")
    parser.add_argument("--pattern", type=int, default=1)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patterns) as source:
        lines = source.read().splitlines(keepends=True)
    current = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["pattern"]:
            current = int(words[1])
        if current == args.pattern and words[:2] == ["unload", str(args.chain)]:
            bits = words[2]
            cycle = next((index for index, bit in enumerate(bits) if bit in "01"), None)
            if cycle is None:
                sys.exit(f"pattern {args.pattern} chain {args.chain} expects only X")
            flipped = bits[:cycle] + ("1" if bits[cycle] == "0" else "0") + bits[cycle + 1:]
            lines[number] = line.replace(bits, flipped)
            with open(args.out, "w") as out:
                out.writelines(lines)
            print(f"pattern {args.pattern} chain {args.chain} cycle {cycle}: expected {bits[cycle]} changed to "
                  f"{flipped[cycle]}")
            return
    sys.exit(f"no unload of chain {args.chain} in pattern {args.pattern}")


if __name__ == "__main__":
    main()

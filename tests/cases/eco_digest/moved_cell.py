"""Writes a copy of a routed DEF in which the first placed standard cell has moved one site to the right."""
import argparse
import re
import sys

SITE = 480


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    moved = None
    section = None
    with open(args.def_file) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
            elif words[:2] == ["END", "COMPONENTS"]:
                section = None
            elif section and moved is None and "+ PLACED (" in line and words[2].startswith("sg13g2_"):
                match = re.search(r"\+ PLACED \( (\d+) (\d+) \)", line)
                line = line.replace(match[0], f"+ PLACED ( {int(match[1]) + SITE} {match[2]} )")
                moved = words[1]
            target.write(line)
    if moved is None:
        sys.exit("no placed standard cell found")
    print(f"moved {moved} by one site")


if __name__ == "__main__":
    main()

import argparse

import klayout.db as db

# Each entry is a wide line and a neighbour beside it, as (x, y, width, length) in um, and whether it breaks the rule.
PAIRS = [
    ((0, 0, 10, 200), (13, 20, 2, 80), True),  # 3 um gap over 80 um
    ((0, 300, 8, 150), (12, 300, 8, 60), True),  # two wide lines, 4 um over 60 um
    ((0, 600, 10, 200), (13, 620, 3, 40), False),  # 3 um gap, but only 40 um side by side
    ((0, 900, 12, 200), (17, 900, 12, 200), False),  # 5 um gap, the limit itself
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    shapes = top.shapes(layout.layer(134, 0))
    for first, second, _ in PAIRS:
        for x, y, width, length in (first, second):
            shapes.insert(db.DBox(x, y, x + width, y + length))
    layout.write(args.out)
    print(f"{args.out}: {sum(bad for _, _, bad in PAIRS)} faulty and {sum(not bad for _, _, bad in PAIRS)} legal pairs")


if __name__ == "__main__":
    main()

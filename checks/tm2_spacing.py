import argparse
import os
import sys

import klayout.db as db

# TopMetal2 drawing, as in the kit's layer properties. Fill (134/22) is left out, because the rule is on drawn lines.
TOPMETAL2 = (134, 0)
WIDE = 5.0  # a line wider than this
RUN = 50.0  # side by side for more than this
SPACE = 5.0  # needs at least this gap


def fail(message):
    print(f"FAIL TopMetal2 spacing: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, default the only top cell")
    parser.add_argument("--show", type=int, default=20)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"missing GDS {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell for cell in layout.top_cells() if args.top in (None, cell.name)]
    if len(tops) != 1:
        fail(f"{len(tops)} top cells match in {args.gds}: {[cell.name for cell in layout.top_cells()]}")
    top = tops[0]
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        fail(f"no layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {args.gds}")
    um = 1.0 / layout.dbu

    # SHAPES
    # Everything under the top cell counts: routing, supply straps and ring, the pads and the seal ring.
    lines = db.Region(top.begin_shapes_rec(index)).merged()
    if lines.is_empty():
        fail(f"no TopMetal2 shapes under {top.name}")
    half = round(WIDE / 2 * um)
    wide = lines.sized(-half).sized(half) & lines
    shown_cells = {}
    for shape in top.begin_shapes_rec(index).each():
        name = layout.cell(shape.cell_index()).name
        shown_cells[name] = shown_cells.get(name, 0) + 1
    print(f"TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]} in {top.name}: {lines.count()} merged polygons, "
          f"{wide.count()} parts wider than {WIDE} um")
    print("shapes by cell: " + ", ".join(f"{name} {count}" for name, count in
                                         sorted(shown_cells.items(), key=lambda item: -item[1])))

    # SPACING
    # Gaps are measured by projection, so only facing edges count, and a pair is kept if the facing part runs
    # more than RUN. A notch inside one wide line counts as well, as in the kit's deck.
    # Shielding is off, because with it a wide line beside another wide line was hidden by the second line's own
    # copy in the wide set. No third line fits in a gap under 5 um at the kit's 2 um width and space, so nothing is
    # reported through a shield. Each pair then comes twice and is kept once.
    pairs = lines.separation_check(wide, round(SPACE * um), False, db.Region.Projection, None,
                                   round(RUN * um) + 1, None, False)
    found = []
    seen = set()
    for pair in pairs.each():
        first, second = pair.first, pair.second
        key = frozenset(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])) for edge in (first, second))
        if key in seen:
            continue
        seen.add(key)
        run = min(first.length(), second.length()) / um
        box = pair.bbox()
        found.append((pair.distance() / um, run, box.center().x / um, box.center().y / um))
    found.sort()
    print(f"pairs closer than {SPACE} um over more than {RUN} um beside a line wider than {WIDE} um: {len(found)}")
    for gap, run, x, y in found[:args.show]:
        print(f"  gap {gap:.3f} um, run {run:.1f} um, at ({x:.1f}, {y:.1f})")
    if found:
        fail(f"{len(found)} pairs, worst gap {found[0][0]:.3f} um")
    print("PASS TopMetal2 spacing")


if __name__ == "__main__":
    main()

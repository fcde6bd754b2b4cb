import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

NWELL_SPACE = 1.8  # NW.b1, the monitor's NWell may be on another net
NWELL_SEARCH = 10.0  # how far out the nearest NWell is looked for

# EXEMPT LAYERS
# Only layers that carry no mask data at all are exempt, each with its reason from the SG13G2 Layout Rules.
# Pin shapes are not used for mask generation and must lie on drawn shapes of their layer (7.4 Pin Layer Rules).
EXEMPT_PURPOSES = {"pin": "pin purpose, not used for mask generation (SG13G2 Layout Rules, 7.4)"}
# These are named as not considered for mask generation (3.1 Grid Rules). EdgeSeal.boundary and prBoundary.boundary
# are die-sized boxes in the final GDS, so they always cover the keep-out.
MARKER = "marker layer, not considered for mask generation (SG13G2 Layout Rules, 3.1)"
EXEMPT_LAYERS = dict.fromkeys(("DigiBnd", "DigiSub", "dfpad", "EdgeSeal", "HeatRes", "HeatTrans", "IND", "NoDRC",
                               "NoMetFiller", "NoRCX", "RadHard", "Recog", "RES", "Scribe", "SRAM", "TEXT"), MARKER)
# prBoundary is the outline of layout cells in the layer table and has no step in the process sequence.
EXEMPT_LAYERS["prBoundary"] = "cell boundary, no process step (SG13G2 Layout Rules, 2 Layer Table)"

BLOCKAGE = re.compile(r"-\s+(?:LAYER\s+(?P<layer>\S+)|(?P<placement>PLACEMENT))"
                      r"(?P<options>(?:\s+\+\s+(?:SOFT|PUSHDOWN|EXCEPTPGNET|SLOTS|FILLS"
                      r"|(?:PARTIAL|COMPONENT|SPACING|DESIGNRULEWIDTH|MASK)\s+\S+))*)"
                      r"(?P<rects>(?:\s+RECT\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*-?\d+\s+-?\d+\s*\))+)")
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"FAIL keep-out: {message}")
    sys.exit(1)


def read_blockages(def_path):
    """DEF units per micron, the layer blockage boxes by layer and the hard placement blockage boxes."""
    units, count, statements, ended = None, None, [], False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("BLOCKAGES"):
                count = int(line.split()[1])
            elif line.startswith("END BLOCKAGES"):
                ended = True
                break
            elif count is not None:
                statements.append(line)
    if units is None or count is None or not ended:
        fail(f"no units or no complete BLOCKAGES section in {def_path}")

    statements = [" ".join(statement.split()) for statement in " ".join(statements).split(";") if statement.strip()]
    if len(statements) != count:
        fail(f"BLOCKAGES of {def_path} announces {count} statements and holds {len(statements)}")
    layers, hard = {}, []
    for statement in statements:
        match = BLOCKAGE.fullmatch(statement)
        if not match:
            fail(f"blockage not understood in {def_path}: {statement}")
        boxes = [tuple(int(value) for value in rect) for rect in RECT.findall(match.group("rects"))]
        if match.group("layer"):
            layers.setdefault(match.group("layer"), set()).update(boxes)
        elif not re.search(r"\+ (SOFT|PARTIAL)\b", match.group("options")):
            hard += boxes
    return units, layers, hard


def layer_keepout(layers, units):
    boxes = {}
    for layer, layer_boxes in layers.items():
        for box in layer_boxes:
            boxes.setdefault(box, []).append(layer)
    if not boxes:
        fail("no layer blockage in the DEF")
    if len(boxes) > 1:
        fail("the layer blockages differ: " + "; ".join(
            f"{coordinates(box, 1 / units)} on {', '.join(names)}" for box, names in boxes.items()))
    return next(iter(boxes))


def keepout_box(def_path):
    """The keep-out, which every layer blockage of the DEF must be, in DEF units, and those units per micron."""
    units, layers, _ = read_blockages(def_path)
    return layer_keepout(layers, units), units


def coordinates(box, scale):
    if isinstance(box, db.Box):
        box = (box.left, box.bottom, box.right, box.top)
    x1, y1, x2, y2 = (value * scale for value in box)
    return f"({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) um"


def layer_names(lyp_path):
    names = {}
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        if name and source and re.fullmatch(r"\d+/\d+", source):
            names[tuple(int(field) for field in source.split("/"))] = name
    return names


def exemption(name):
    layer, _, purpose = name.partition(".")
    return EXEMPT_LAYERS.get(layer) or EXEMPT_PURPOSES.get(purpose)


def square_gap(region, box, limit):
    """Gap from the box to a region that lies outside it, as the least enlargement of the box that reaches it."""
    # Bisection keeps no overlap at low and an overlap at high, so the result is exact to one database unit.
    low, high = 0, limit
    while high - low > 1:
        middle = (low + high) // 2
        if (region & db.Region(box.enlarged(middle, middle))).is_empty():
            low = middle
        else:
            high = middle
    return low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--map", required=True, help="the platform's LEF-to-GDS layer map, for the routing layers")
    parser.add_argument("--layers", required=True, help="the kit's layer properties, for layer names")
    args = parser.parse_args()

    names = layer_names(args.layers)
    if not names:
        fail(f"no layer names in {args.layers}")
    routing = []
    for line in open(args.map):
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and "NET" in fields[1].split(",") and fields[0] not in routing:
            routing.append(fields[0])
    if not routing:
        fail(f"no routing layers in {args.map}")
    failures = 0

    # KEEP-OUT FROM THE DEF
    units, layers, hard = read_blockages(args.def_path)
    missing = [layer for layer in routing if layer not in layers]
    if missing:
        fail(f"no layer blockage on {', '.join(missing)} in {args.def_path}")
    keepout_def = layer_keepout(layers, units)
    print(f"keep-out {coordinates(keepout_def, 1 / units)}, the layer blockage of {', '.join(layers)}")

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    um = layout.dbu
    scale = 1.0 / (units * um)
    keepout = db.Box(*(round(value * scale) for value in keepout_def))
    keepout_region = db.Region(keepout)

    # PLACEMENT BLOCKAGE
    placement = db.Region()
    for box in hard:
        placed = db.Box(*(round(value * scale) for value in box))
        placement.insert(placed)
        if placed.overlaps(keepout):
            print(f"hard placement blockage {coordinates(box, 1 / units)}, beyond the keep-out by "
                  f"{(keepout.left - placed.left) * um:.3f} um west, {(keepout.bottom - placed.bottom) * um:.3f} um "
                  f"south, {(placed.right - keepout.right) * um:.3f} um east and "
                  f"{(placed.top - keepout.top) * um:.3f} um north")
    uncovered = keepout_region - placement
    if not uncovered.is_empty():
        print(f"FAIL keep-out: the hard placement blockage leaves {uncovered.area() * um * um:.2f} um2 of the keep-out "
              f"open, from {coordinates(uncovered.bbox(), um)}")
        failures += 1

    # SHAPES INSIDE
    # The query box is one unit smaller than the keep-out, so a shape that only touches its edge from outside is
    # never counted. Text objects are not shapes of a region and carry no mask data.
    indexes = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                                 layout.get_info(index).datatype))
    labels, reasons = {}, {}
    for index in indexes:
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "unnamed")
        labels[index] = f"{name} ({info.layer}/{info.datatype})"
        reasons[index] = exemption(name)
    exempt = [index for index in indexes if reasons[index]]
    for index in exempt:
        print(f"exempt   {labels[index]}: {reasons[index]}")
    inner = keepout.enlarged(-1, -1)
    nwell_inside = False
    for index in indexes:
        inside = db.Region(top.begin_shapes_rec_touching(index, inner)) & keepout_region
        if inside.is_empty():
            continue
        line = f"{labels[index]}: {inside.area() * um * um:.2f} um2 inside, from {coordinates(inside.bbox(), um)}"
        if index in exempt:
            print(f"note     {line}, exempt")
        else:
            print(f"FAIL keep-out: {line}")
            failures += 1
            nwell_inside |= labels[index].startswith("NWell.drawing ")

    # NWELL SPACING
    # The keep-out is enlarged by the spacing on every side, so the test is square at the corners. The band
    # around it is cut into sides and corners to tell where an NWell comes near.
    nwell = next((index for index in indexes if labels[index].startswith("NWell.drawing ")), None)
    if nwell is None:
        fail(f"no NWell.drawing layer in {args.gds}, so its spacing to the keep-out cannot be measured")
    nwell_label = labels[nwell]
    space, search = round(NWELL_SPACE / um), round(NWELL_SEARCH / um)
    window = keepout.enlarged(search, search)
    outside = db.Region(top.begin_shapes_rec_touching(nwell, window)) - keepout_region
    left, bottom, right, upper = keepout.left, keepout.bottom, keepout.right, keepout.top
    zones = {
        "north edge": db.Box(left, upper, right, upper + search),
        "east edge": db.Box(right, bottom, right + search, upper),
        "south edge": db.Box(left, bottom - search, right, bottom),
        "west edge": db.Box(left - search, bottom, left, upper),
        "northeast corner": db.Box(right, upper, right + search, upper + search),
        "southeast corner": db.Box(right, bottom - search, right + search, bottom),
        "southwest corner": db.Box(left - search, bottom - search, left, bottom),
        "northwest corner": db.Box(left - search, upper, left, upper + search),
    }
    nearest = None
    for zone, zone_box in zones.items():
        near = outside & db.Region(zone_box)
        if near.is_empty():
            continue
        gap = square_gap(near, keepout, search)
        if nearest is None or gap < nearest[0]:
            nearest = (gap, zone)
        if gap < space:
            offending = near & db.Region(keepout.enlarged(space, space))
            print(f"FAIL keep-out: {nwell_label} {gap * um:.3f} um from the {zone}, nearer than {NWELL_SPACE:.3f} um, "
                  f"from {coordinates(offending.bbox(), um)}")
            failures += 1
        else:
            print(f"note     {nwell_label} {gap * um:.3f} um from the {zone}")
    if nwell_inside:
        nearest_text = "inside the keep-out"
    elif nearest:
        nearest_text = f"{nearest[0] * um:.3f} um from the {nearest[1]}"
    else:
        nearest_text = f"none within {NWELL_SEARCH:.3f} um"
    print(f"nearest  {nwell_label}: {nearest_text}")

    if failures:
        sys.exit(1)
    print(f"ok       keep-out: no shape of the {len(indexes) - len(exempt)} searched layers of {top.name} inside "
          f"(and {len(exempt)} exempt), no NWell nearer than {NWELL_SPACE:.3f} um (nearest {nearest_text}), "
          f"covered by the hard placement blockage")


if __name__ == "__main__":
    main()

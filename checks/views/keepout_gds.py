import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Devices and contacts mark a cell, the rest of the forbidden layers are routing and fill.
DEVICE_LAYERS = ("Activ", "GatPoly", "Cont")


def fail(message):
    print(f"FAIL keep-out: {message}")
    sys.exit(1)


def keepout_box(def_path):
    """The hard placement blockage of the DEF, in DEF units, and those units per micron."""
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    boxes = re.findall(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or len(boxes) != 1:
        fail(f"expected one hard placement blockage in {def_path}, found {len(boxes)}")
    return [int(value) for value in boxes[0]], int(units.group(1))


def layer_names(lyp_path):
    names = {}
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        if name and source and re.fullmatch(r"\d+/\d+", source):
            names[tuple(int(field) for field in source.split("/"))] = name
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--map", required=True, help="the platform's LEF-to-GDS layer map")
    parser.add_argument("--layers", required=True, help="the kit's layer properties, for layer names")
    args = parser.parse_args()

    names = layer_names(args.layers)
    if not names:
        fail(f"no layer names in {args.layers}")
    forbidden = set()
    for line in open(args.map):
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[0] not in ("COMP", "DIEAREA", "NAME"):
            forbidden.add(int(fields[2]))
    if not forbidden:
        fail(f"no routing layers in {args.map}")
    forbidden |= {layer for (layer, _), name in names.items() if name.split(".")[0] in DEVICE_LAYERS}
    labels = {names.get((layer, 0), str(layer)).split(".")[0] for layer in forbidden}
    print("forbidden layers: " + ", ".join(sorted(labels)))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    (x1, y1, x2, y2), def_units = keepout_box(args.def_path)
    scale = 1.0 / (def_units * layout.dbu)
    keepout = db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))
    um = layout.dbu
    print(f"keep-out ({x1 / def_units:.2f}, {y1 / def_units:.2f}) to ({x2 / def_units:.2f}, {y2 / def_units:.2f}) um "
          f"in {top.name}")

    # SHAPES INSIDE
    # Shapes that only touch the edge from outside are left out. Every other layer is reported with what reaches in.
    inner = keepout.enlarged(-1, -1)
    failures = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec_touching(index, inner))
        inside = region & db.Region(keepout)
        if inside.is_empty():
            continue
        name = names.get((info.layer, info.datatype), "unnamed")
        box = inside.bbox()
        line = (f"{name} ({info.layer}/{info.datatype}): {inside.area() * um * um:.2f} um2 inside, from "
                f"({box.left * um:.2f}, {box.bottom * um:.2f}) to ({box.right * um:.2f}, {box.top * um:.2f}) um")
        if info.layer in forbidden or name.endswith(".filler"):
            print(f"FAIL keep-out: {line}")
            failures += 1
        else:
            print(f"note     {line}")
    if failures:
        sys.exit(1)
    print("ok       keep-out: no device, contact, routing, via or fill shape inside")


if __name__ == "__main__":
    main()

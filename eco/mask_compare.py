"""Compares two GDS files of the same die layer by layer and names the masks in which they differ.

Each layer and datatype is flattened from the top cell in both files and the two are compared by XOR, so a cell that
moved, a changed fill array and a rerouted wire all show on the layers that they draw. The run fails if a mask differs
that is not named in --changed, and reports a named mask that did not change.
"""
import argparse
import multiprocessing
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYOUTS = {}


def fail(message):
    print(f"FAIL mask compare: {message}")
    sys.exit(1)


def layer_names(lyp_path):
    names = {}
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        if name and source and re.fullmatch(r"\d+/\d+", source):
            names[tuple(int(field) for field in source.split("/"))] = name
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def flat(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cells()[0].begin_shapes_rec(index))


def compare(task):
    before_path, after_path, key = task
    for path in (before_path, after_path):
        if path not in LAYOUTS:
            LAYOUTS[path] = read(path)
    before = flat(LAYOUTS[before_path], key)
    after = flat(LAYOUTS[after_path], key)
    difference = before ^ after
    return key, before.count(), after.count(), difference.count(), difference.area() * LAYOUTS[before_path].dbu ** 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, help="the kit's layer properties, for layer names")
    parser.add_argument("--changed", nargs="+", required=True, help="the masks that may differ, by name")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    names = layer_names(args.layers)
    before = read(args.before)
    after = read(args.after)
    if before.top_cells()[0].name != after.top_cells()[0].name or before.dbu != after.dbu:
        fail("the files differ in their top cell or database unit")
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    del before, after

    # Large layers first, so that the workers finish together.
    order = sorted(keys, key=lambda key: key[0] in (1, 5, 6, 8, 10, 19, 29, 30), reverse=True)
    with multiprocessing.Pool(args.threads) as pool:
        results = {result[0]: result[1:] for result in
                   pool.imap_unordered(compare, [(args.before, args.after, key) for key in order])}

    changed = set()
    for key in keys:
        name = names.get(key, f"{key[0]}/{key[1]}")
        count_before, count_after, count_xor, area = results[key]
        if count_xor:
            changed.add(name)
            print(f"  {name:24s} {key[0]:3d}/{key[1]:<3d} {count_before:9d} / {count_after:9d} polygons, "
                  f"{count_xor} differ, {area:.3f} um2")
        else:
            print(f"  {name:24s} {key[0]:3d}/{key[1]:<3d} {count_before:9d} polygons, equal")

    # MASKS
    # A layer's drawing, fill and pin purposes make one mask; the mask takes the name before the purpose.
    masks = sorted({name.split(".")[0] for name in changed})
    print(f"layers that differ: {', '.join(sorted(changed)) or 'none'}")
    unexpected = [mask for mask in masks if mask not in args.changed]
    if unexpected:
        fail(f"masks differ that are not named as changed: {', '.join(unexpected)}")
    unchanged = [mask for mask in args.changed if mask not in masks]
    if unchanged:
        print(f"named as changed but equal: {', '.join(unchanged)}")
    print(f"MASK COMPARE PASS: {len(keys)} layers compared, masks that differ: {', '.join(masks) or 'none'}")


if __name__ == "__main__":
    main()

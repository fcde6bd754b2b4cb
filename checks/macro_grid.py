#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

SUPPLY_PINS = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
PIN_LAYER = "Metal4"
STRAP_LAYER = "TopMetal1"
BUCKET = 20000


def fail(message):
    print(f"FAIL macro grid: {message}")
    sys.exit(1)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# LEF
def read_macro(paths, name):
    macro = None
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        with open(path) as lef:
            words = lef.read().split()
        index = 0
        while index < len(words):
            if words[index] == "MACRO" and words[index + 1] == name:
                macro = {"size": None, "origin": (0.0, 0.0), "pins": defaultdict(list)}
                index += 2
                pin = layer = None
                while not (words[index] == "END" and words[index + 1] == name):
                    word = words[index]
                    if word == "SIZE":
                        macro["size"] = (float(words[index + 1]), float(words[index + 3]))
                    elif word == "ORIGIN":
                        macro["origin"] = (float(words[index + 1]), float(words[index + 2]))
                    elif word == "PIN":
                        pin = words[index + 1]
                    elif word == "LAYER":
                        layer = words[index + 1]
                    elif word == "RECT" and pin in SUPPLY_PINS and layer == PIN_LAYER:
                        macro["pins"][pin].append(tuple(float(value) for value in words[index + 1:index + 5]))
                    elif word == "OBS":
                        pin = None
                    index += 1
            index += 1
    if macro is None or macro["size"] is None:
        fail(f"no macro {name} in the LEFs")
    for pin in SUPPLY_PINS:
        if not macro["pins"][pin]:
            fail(f"{name} has no {pin} shape on {PIN_LAYER}")
    return macro


def place(rect, size, origin, location, orient, scale):
    """Moves a LEF rectangle of the macro into DEF coordinates."""
    width, height = size
    corners = []
    for x, y in ((rect[0] + origin[0], rect[1] + origin[1]), (rect[2] + origin[0], rect[3] + origin[1])):
        turned = {
            "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
            "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
        }[orient]
        corners.append((round(turned[0] * scale) + location[0], round(turned[1] * scale) + location[1]))
    (x1, y1), (x2, y2) = corners
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# DEF
def read_def(path):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")

    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        vias[words[1]] = via_shapes(words)

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section.group(1),
                             re.M):
        components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no SPECIALNETS")
    wires = defaultdict(list)
    placed_vias = defaultdict(list)
    for entry in section.group(1).split(" ;"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in ("VDD", "VSS"):
            continue
        read_routing(words, words[1], vias, wires, placed_vias)
    return int(units.group(1)), components, wires, placed_vias


def via_shapes(words):
    """Returns the via's rectangles by layer, relative to its origin."""
    shapes = defaultdict(list)
    if "VIARULE" in words:
        def field(name, count):
            index = words.index(name)
            return [int(value) if re.fullmatch(r"-?\d+", value) else value for value in words[index + 1:index + 1 + count]]
        cut_x, cut_y = field("CUTSIZE", 2)
        bottom, cut, top = field("LAYERS", 3)
        space_x, space_y = field("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = field("ENCLOSURE", 4)
        rows, columns = field("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
        offset_x, offset_y = field("ORIGIN", 2) if "ORIGIN" in words else (0, 0)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        array = (offset_x - width // 2, offset_y - height // 2, offset_x + width - width // 2,
                 offset_y + height - height // 2)
        shapes[cut].append(array)
        shapes[bottom].append((array[0] - bottom_x, array[1] - bottom_y, array[2] + bottom_x, array[3] + bottom_y))
        shapes[top].append((array[0] - top_x, array[1] - top_y, array[2] + top_x, array[3] + top_y))
        shapes["layers"] = [bottom, cut, top]
    else:
        for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words)):
            x1, y1, x2, y2 = (int(match.group(index)) for index in range(2, 6))
            shapes[match.group(1)].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return shapes


def read_routing(words, net, vias, wires, placed_vias):
    index = words.index("+") if "+" in words else len(words)
    layer = None
    width = 0
    points = []

    def close_path():
        half = width // 2
        for first, second in zip(points, points[1:]):
            wires[(net, layer)].append((min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                                        max(first[0], second[0]) + half, max(first[1], second[1]) + half))

    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            close_path()
            points = []
            layer = words[index + 1]
            width = int(words[index + 2])
            index += 3
            continue
        if word == "(":
            x = words[index + 1]
            y = words[index + 2]
            previous = points[-1] if points else (0, 0)
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            points.append(point)
            index = words.index(")", index) + 1
            if index < len(words) and words[index] in vias:
                for via_layer, rects in vias[words[index]].items():
                    if via_layer == "layers":
                        continue
                    for rect in rects:
                        placed_vias[(net, via_layer)].append(
                            (point[0] + rect[0], point[1] + rect[1], point[0] + rect[2], point[1] + rect[3]))
                points = []
                index += 1
            continue
        index += 1
    close_path()


class Index:
    def __init__(self, rects):
        self.buckets = defaultdict(list)
        for rect in rects:
            for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
                for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                    self.buckets[(bx, by)].append(rect)

    def touching(self, rect):
        found = set()
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                for other in self.buckets.get((bx, by), ()):
                    if overlaps(rect, other):
                        found.add(other)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", default=os.environ.get("SRAM"), help="the SRAM macro, by default the build's")
    args = parser.parse_args()
    if not args.macro:
        fail("no SRAM macro named: give --macro or set SRAM")

    scale, components, wires, placed_vias = read_def(args.def_file)
    macro = read_macro(args.lef, args.macro)
    instances = sorted(name for name, (master, _, _) in components.items() if master == args.macro)
    if not instances:
        fail(f"no instance of {args.macro} in {args.def_file}")

    # The stack from a Metal4 stripe to a TopMetal1 strap is Via4, Metal5 and TopVia1.
    indexes = {}
    for net in ("VDD", "VSS"):
        indexes[net] = {
            "Via4": Index(placed_vias[(net, "Via4")]),
            "TopVia1": Index(placed_vias[(net, "TopVia1")]),
            "strap": Index(wires[(net, STRAP_LAYER)]),
        }
        if not wires[(net, STRAP_LAYER)]:
            fail(f"{net} has no {STRAP_LAYER} wires in {args.def_file}")

    missing = 0
    total = 0
    for name in instances:
        _, location, orient = components[name]
        connected = defaultdict(int)
        counts = defaultdict(int)
        for pin, net in SUPPLY_PINS.items():
            index = indexes[net]
            for rect in macro["pins"][pin]:
                stripe = place(rect, macro["size"], macro["origin"], location, orient, scale)
                counts[pin] += 1
                total += 1
                reached = False
                for cut in index["Via4"].touching(stripe):
                    landing = (cut[0] - 1, cut[1] - 1, cut[2] + 1, cut[3] + 1)
                    for top_cut in index["TopVia1"].touching(landing):
                        if index["strap"].touching(top_cut):
                            reached = True
                            break
                    if reached:
                        break
                if reached:
                    connected[pin] += 1
                else:
                    missing += 1
                    box = " ".join(f"{value / scale:.2f}" for value in stripe)
                    print(f"FAIL {name} {pin} stripe ({box}) has no via to a {net} {STRAP_LAYER} strap")
        summary = ", ".join(f"{pin} {connected[pin]}/{counts[pin]}" for pin in SUPPLY_PINS)
        print(f"     {name}: {summary}")

    if missing:
        print(f"FAIL macro grid: {missing} of {total} supply stripes of {len(instances)} macros are not connected")
        sys.exit(1)
    print(f"PASS macro grid: all {total} supply stripes of {len(instances)} macros reach the {STRAP_LAYER} straps")


if __name__ == "__main__":
    main()

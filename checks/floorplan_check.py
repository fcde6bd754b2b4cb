#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# TARGETS
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
PENDING_ITEMS = {"utilization", "spare share", "spare reach", "spare reach in channels"}
KEEPOUT = 300.0
KEEPOUT_HALO = 2.4
SPARE_NAME = re.compile(r"spare_c(\d+)_")
SPARE_REACH = 150.0
SPARE_REACH_CHANNEL = 270.0
SPARE_SHARE = (0.01, 0.02)
SPARE_KINDS = {"inverter": r"inv_", "nand2": r"nand2_", "nor2": r"nor2_", "and2, or2 or aoi21": r"(and2|or2|a21oi)_",
               "mux2": r"mux2_", "xor2": r"xor2_", "buffer": r"buf_", "flop with reset": r"dfrbp_",
               "scan flop with reset": r"sdfrbp_", "tie low": r"tielo", "tie high": r"tiehi"}
SRAM_HALO = (2.88, 3.78)
FILL_MASTERS = re.compile(r"sg13g2_(fill|decap)_")
CHANNEL = 60.0
ROW_GAP = 40.0
CONTROL_STRIP = 100.0
CHAIN_COUNT = 4
CHAIN_SPREAD = 0.02
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ALL_LAYERS = SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]
TM2_WIDE = 5.0
TM2_SPACING = 5.0
TM2_RUN = 50.0
SCAN_IN = {0: "pmt1_high_0", 1: "pmt2_high_0", 2: "pmt3_high_0", 3: "pmt1_low_0"}
SUPPLY_MASTERS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
                  "sg13g2_IOPadIOVss": "IOVSS"}
SUPPLY_TOTALS = {"VDD": 5, "VSS": 5, "IOVDD": 4, "IOVSS": 4}
MIDDLE_PADS = {"adc_clk": "w", "core_clk": "n"}
BOUNDARY_CELLS = 47
BOUNDARY_MEMBER = re.compile(r"u_bsr_(\w+?)(?:\.(capture_shift|update_stage)(?:\$\S*)?|\.(u_extest_mux)|(_buffer))$")
NO_CELL_PINS = {"tck", "tms", "tdi", "trst_n", "tdo", "test_mode", "scan_enable"}
BOUNDARY_ALONG = 44.0  # half the 88 um pad pitch of the east side, the tightest of the ring
BOUNDARY_DEPTH = 40.0  # an output cell's three members stand side by side from the edge inward, 34 um with their gaps
HALO_ALONG = 25.0  # the cells of the pads in front of the halo queue along its edge, a row or a flop width each
SHIFT_SLACK = 44.0  # half a pad pitch over the ring distance between the places of the wire's two cells
CONE_DEPTH = 6  # gates searched from a boundary flop, where the last cell reaches the TAP's tdo flop through three
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
# Buffers, inverters and delay cells that repair puts on a path count for no gate of the cone, because hold repair
# can chain five delay cells on one shift wire.
REPAIR_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)")


def port_side(port):
    """The side of each port, from the pin list of the specification."""
    if port.startswith(("pmt1_", "adc_clk")):
        return "w"
    if port.startswith(("pmt2_", "core_clk")):
        return "n"
    if port.startswith("pmt3_"):
        return "s"
    return "e"


class Findings:
    def __init__(self, pending=None):
        self.failures = 0
        self.pending = pending or {}
        self.open = 0

    def fail(self, message):
        self.failures += 1
        print(f"FAIL {message}")

    def note(self, message):
        print(f"     {message}")

    def require(self, condition, message, item=None):
        if condition:
            self.note(message)
        elif item in self.pending:
            # A listed miss stays visible in every run, and counts as open rather than passed.
            self.open += 1
            print(f"PENDING {message}: {self.pending.pop(item)}")
        else:
            self.fail(message)


def read_pending(path):
    pending = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1].strip():
                raise ValueError(f"{path}:{number}: an item and its reason, tab-separated, expected")
            pending[fields[0]] = fields[1]
    return pending


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"].setdefault(pin, {"use": "SIGNAL", "direction": "INPUT", "rects": []})
                elif words[0] == "USE" and pin is not None:
                    macros[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    macros[name]["pins"][pin]["rects"].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


# DEF
def def_statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not area:
        raise ValueError(f"{path}: no DIEAREA")
    design["die"] = [int(value) / scale for value in area.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))
    if not rows:
        raise ValueError(f"{path}: no ROW lines")
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(?:.*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", statement, re.S)
        if not match:
            raise ValueError(f"{path}: unreadable component: {statement[:80]}")
        name, master, status, x, y, orient = match.groups()
        placed = status is not None
        components[name] = {"master": master, "placed": placed, "status": status,
                            "x": int(x) / scale if placed else None, "y": int(y) / scale if placed else None,
                            "orient": orient}
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise ValueError(f"{path}: unreadable pin: {statement[:80]}")
        use = re.search(r"\+ USE (\S+)", statement)
        ports = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
                                r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", statement, re.S):
            layer, x1, y1, x2, y2, x, y = port.groups()
            ports.append((layer, (int(x) + int(x1)) / scale, (int(y) + int(y1)) / scale,
                          (int(x) + int(x2)) / scale, (int(y) + int(y2)) / scale))
        pins[match.group(1)] = {"net": match.group(2), "use": use.group(1) if use else "SIGNAL", "ports": ports}
    design["pins"] = pins

    blockages = []
    for statement in def_statements(text, "BLOCKAGES"):
        match = re.match(r"- (LAYER (\S+)|PLACEMENT)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if not match:
            raise ValueError(f"{path}: unreadable blockage: {statement[:80]}")
        kind, layer, options, *box = match.groups()
        blockages.append({"layer": layer if layer else "PLACEMENT", "soft": "SOFT" in options,
                          "box": [int(value) / scale for value in box]})
    design["blockages"] = blockages

    design["special"] = wires(def_statements(text, "SPECIALNETS"), scale, special=True)
    design["supply"] = supply_shapes(def_statements(text, "SPECIALNETS"), def_statements(text, "VIAS"), scale)
    design["nets"] = {}
    design["routes"] = {}
    for statement in def_statements(text, "NETS"):
        match = re.match(r"- (\S+)", statement)
        if not match:
            raise ValueError(f"{path}: unreadable net: {statement[:80]}")
        name = match.group(1)
        head = statement.split("+", 1)[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
    design["routes"] = wires(def_statements(text, "NETS"), scale, special=False)
    return design


def wires(statements, scale, special):
    """Rectangles of the routed wiring as (net, layer, x1, y1, x2, y2) in microns; vias are left out."""
    shapes = []
    for statement in statements:
        name = statement.split()[1]
        for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            layer, *box = match.groups()
            shapes.append((name, layer, *[int(value) / scale for value in box]))
        for match in re.finditer(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW) (\S+)((?: \d+)?)(.*?)(?=\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER|\+ USE|\+ SHIELD|$)",
                                 statement, re.S):
            layer, width, body = match.groups()
            half = int(width) / 2 if special and width.strip() else 0
            points = []
            for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", body):
                x, y = point.groups()
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                else:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                shapes.append((name, layer, *[value / scale for value in box]))
    return shapes


def via_boxes(statements, scale):
    """Bottom and top layer boxes of each generated or drawn via, relative to its origin."""
    vias = {}
    for statement in statements:
        name = statement.split()[1]
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) \S+ (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?", statement)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
            rows, columns = int(rows or 1), int(columns or 1)
            width = columns * int(cut_x) + (columns - 1) * int(space_x)
            height = rows * int(cut_y) + (rows - 1) * int(space_y)
            layers = {}
            for layer, extra_x, extra_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
                half_x = width / 2 + int(extra_x)
                half_y = height / 2 + int(extra_y)
                layers[layer] = (-half_x / scale, -half_y / scale, half_x / scale, half_y / scale)
            vias[name] = layers
            continue
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not rects:
            raise ValueError(f"unreadable via: {statement[:80]}")
        layers = {}
        for layer, *box in rects:
            box = [int(value) / scale for value in box]
            old_box = layers.get(layer, box)
            layers[layer] = (min(old_box[0], box[0]), min(old_box[1], box[1]), max(old_box[2], box[2]),
                             max(old_box[3], box[3]))
        vias[name] = layers
    return vias


def supply_shapes(statements, via_statements, scale):
    """TopMetal1 and TopMetal2 supply shapes as (net, kind, layers, box), with each via as one shape on two layers."""
    vias = via_boxes(via_statements, scale)
    shapes = []
    for statement in statements:
        net = statement.split()[1]
        for match in re.finditer(r"(?:\+ (?:ROUTED|FIXED|COVER)|\bNEW) (\S+) (\d+)(?: \+ SHAPE (\S+))?((?: \( \S+ \S+(?: \S+)? \))+)"
                                 r"(?: ([A-Za-z_]\w*))?", statement):
            layer, width, kind, body, via = match.groups()
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body):
                x = points[-1][0] if x == "*" else int(x) / scale
                y = points[-1][1] if y == "*" else int(y) / scale
                points.append((x, y))
            if via:
                if via not in vias:
                    raise ValueError(f"via {via} of {net} is not in the VIAS section")
                x, y = points[0]
                layers = vias[via]
                if not {"TopMetal1", "TopMetal2"} <= set(layers):
                    continue
                for via_layer in ("TopMetal1", "TopMetal2"):
                    box = layers[via_layer]
                    shapes.append((net, "via", via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
                continue
            if layer not in ("TopMetal1", "TopMetal2"):
                continue
            half = int(width) / scale / 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                else:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                shapes.append((net, kind or "STRIPE", layer, box))
    return shapes


# GEOMETRY
def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, tolerance=0.005):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(point, size, orient):
    """A point of a macro's view in the placed macro, relative to its lower-left corner (DEF orientations)."""
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def core_box(design):
    rows = design["rows"]
    top = max(row[1] for row in rows)
    height = 3.78
    return (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), top + height)


# CHECKS
def check_utilization(findings, floorplan, macros):
    core = core_box(floorplan)
    area = 0.0
    spare_area = 0.0
    for name, component in floorplan["components"].items():
        view = macros.get(component["master"])
        if view is None:
            findings.fail(f"no LEF view of {component['master']}")
            continue
        if not view["class"].startswith(("CORE", "BLOCK")):
            continue
        if SPARE_NAME.match(name):
            spare_area += view["size"][0] * view["size"][1]
        else:
            area += view["size"][0] * view["size"][1]
    free = (core[2] - core[0]) * (core[3] - core[1]) - KEEPOUT * KEEPOUT
    utilization = area / free
    findings.require(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"starting utilization {100 * utilization:.2f}% of the core less the keep-out "
                     f"(target {100 * UTILIZATION:.0f}% +-{100 * UTILIZATION_TOLERANCE:.0f}), without the spare cells",
                     "utilization")
    findings.note(f"with the {spare_area:.1f} um2 of spare cells {100 * (area + spare_area) / free:.2f}%")


def check_keepout(findings, design, macros):
    core = core_box(design)
    keepout = (core[0], core[1], core[0] + KEEPOUT, core[1] + KEEPOUT)
    for layer in ["PLACEMENT"] + ALL_LAYERS:
        covered = any(b["layer"] == layer and not b["soft"] and covers(b["box"], keepout) for b in design["blockages"])
        findings.require(covered, f"{layer.lower() if layer == 'PLACEMENT' else layer} blockage over the keep-out "
                                  f"({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f})")
    inside = [name for name, component in design["components"].items()
              if component["placed"] and overlaps(placed_box(component, macros), keepout)]
    findings.require(not inside, f"cells in the keep-out: {len(inside)} {inside[:5]}")
    halo = (keepout[0], keepout[1], keepout[2] + KEEPOUT_HALO, keepout[3] + KEEPOUT_HALO)
    covered = any(b["layer"] == "PLACEMENT" and not b["soft"] and covers(b["box"], halo) for b in design["blockages"])
    findings.require(covered, f"placement blockage over the keep-out and its {KEEPOUT_HALO:.2f} um halo")
    inner = (halo[0], halo[1], halo[2] - 0.001, halo[3] - 0.001)
    near = [name for name, component in design["components"].items()
            if component["placed"] and name not in inside and overlaps(placed_box(component, macros), inner)]
    findings.require(not near, f"cells within {KEEPOUT_HALO:.2f} um of the keep-out: {len(near)} {near[:5]}")
    straps = [shape for shape in design["special"] if overlaps(shape[2:], keepout)]
    findings.require(not straps, f"supply wires in the keep-out: {len(straps)} of {len(design['special'])} "
                                 f"{straps[:3]}")
    routes = [shape for shape in design["routes"] if overlaps(shape[2:], keepout)]
    findings.require(not routes, f"signal wires in the keep-out: {len(routes)} {routes[:3]}")


def check_pads(findings, design, macros):
    core = core_box(design)
    die = design["die"]
    supplies = defaultdict(set)
    totals = defaultdict(int)
    wrong = []
    for name, component in design["components"].items():
        match = re.match(r"u_pad_([nsew])[a-z]*_(.+)", name)
        if not match or not component["master"].startswith("sg13g2_IOPad"):
            continue
        side, function = match.groups()
        box = placed_box(component, macros)
        on_side = {"w": box[2] <= core[0], "e": box[0] >= core[2], "s": box[3] <= core[1], "n": box[1] >= core[3]}
        if not on_side[side]:
            wrong.append(name)
        supply = SUPPLY_MASTERS.get(component["master"])
        if supply:
            supplies[side].add(supply)
            totals[supply] += 1
        if function in MIDDLE_PADS:
            center = (box[1] + box[3]) / 2 if side in "we" else (box[0] + box[2]) / 2
            middle = (die[1] + die[3]) / 2 if side in "we" else (die[0] + die[2]) / 2
            findings.require(MIDDLE_PADS[function] == side and abs(center - middle) <= 0.05 * (die[2] - die[0]),
                             f"{function} pad {center - middle:+.0f} um from the middle of side {side}")
    findings.require(not wrong, f"pads off the side that their name gives: {wrong}")
    for side in "nesw":
        findings.require(supplies[side] == set(SUPPLY_TOTALS), f"supply pads on side {side}: {sorted(supplies[side])}")
    findings.require(dict(totals) == SUPPLY_TOTALS, f"supply pads in all: {dict(totals)}")

    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        port = re.sub(r"\[(\d+)\]", r"_\1", name.replace("\\", ""))
        side = port_side(port)
        for layer, x1, y1, x2, y2 in pin["ports"]:
            position = {"w": x2 <= core[0], "e": x1 >= core[2], "s": y2 <= core[1], "n": y1 >= core[3]}
            if not position[side]:
                misplaced.append(name)
    findings.require(not misplaced, f"ports off their side: {sorted(set(misplaced))}")


def check_supply_straps(findings, design, macros):
    """Every core supply pad reaches the ring of its net by supply metal of its own, outside the core."""
    core = core_box(design)
    shapes = [shape for shape in design["supply"] if not overlaps(shape[3], core)]
    # A via is kept as one shape on each of its two layers; both halves share one origin box centre.
    joined = defaultdict(set)
    for index, a in enumerate(shapes):
        for other in range(index + 1, len(shapes)):
            b = shapes[other]
            if a[0] != b[0]:
                continue
            same_via = a[1] == b[1] == "via" and a[2] != b[2] and \
                abs((a[3][0] + a[3][2]) - (b[3][0] + b[3][2])) < 0.01 and abs((a[3][1] + a[3][3]) - (b[3][1] + b[3][3])) < 0.01
            if (a[2] == b[2] and touches(a[3], b[3])) or same_via:
                joined[index].add(other)
                joined[other].add(index)
    checked = 0
    unjoined = []
    for name, component in sorted(design["components"].items()):
        net = SUPPLY_MASTERS.get(component["master"])
        if net not in ("VDD", "VSS") or not component["placed"]:
            continue
        checked += 1
        view = macros[component["master"]]
        origin = (component["x"], component["y"])
        pins = []
        for layer, x1, y1, x2, y2 in view["pins"][net.lower()]["rects"]:
            if layer in ("TopMetal1", "TopMetal2"):
                corners = [transform(point, view["size"], component["orient"]) for point in ((x1, y1), (x2, y2))]
                pins.append((layer, (origin[0] + min(c[0] for c in corners), origin[1] + min(c[1] for c in corners),
                                     origin[0] + max(c[0] for c in corners), origin[1] + max(c[1] for c in corners))))
        reached = {index for index, shape in enumerate(shapes) if shape[0] == net
                   and any(layer == shape[2] and touches(box, shape[3]) for layer, box in pins)}
        queue = list(reached)
        while queue:
            for other in joined[queue.pop()]:
                if other not in reached:
                    reached.add(other)
                    queue.append(other)
        rings = {shapes[index][2] for index in reached if shapes[index][1] == "RING"}
        if rings:
            findings.note(f"{name}: {net} joins the ring on {', '.join(sorted(rings))} through "
                          f"{len(reached)} shapes of its own")
        else:
            unjoined.append(name)
    if checked == 0:
        findings.fail("no core supply pads to check")
    findings.require(not unjoined, f"core supply pads without their own strap to the ring: {len(unjoined)} of "
                                   f"{checked} {unjoined}")


def check_macros(findings, design, macros):
    core = core_box(design)
    srams = {name: component for name, component in design["components"].items()
             if component["master"].startswith("RM_IHPSG13")}
    findings.require(len(srams) == 9, f"{len(srams)} SRAM macros")
    boxes = {}
    for name, component in sorted(srams.items()):
        view = macros[component["master"]]
        box = placed_box(component, macros)
        boxes[name] = box
        signal = [(x1 + x2) / 2 for pin in view["pins"].values() if pin["use"] == "SIGNAL"
                  for _, x1, y1, x2, y2 in pin["rects"]]
        ys = [(y1 + y2) / 2 for pin in view["pins"].values() if pin["use"] == "SIGNAL"
              for _, x1, y1, x2, y2 in pin["rects"]]
        placed = [transform(point, view["size"], component["orient"]) for point in zip(signal, ys)]
        west = all(x < 1.0 for x, _ in placed)
        inside = box[0] >= core[0] and box[1] >= core[1] and box[3] <= core[3]
        strip = core[2] - box[2]
        findings.require(west and inside and strip >= CONTROL_STRIP,
                         f"{name} {component['orient']}: pin edge {'west' if west else 'not west'}, "
                         f"{'inside' if inside else 'outside'} the core, {strip:.1f} um from its east edge")
    for name, box in boxes.items():
        channel = (box[0] - CHANNEL, box[1], box[0], box[3])
        blocked = [other for other, other_box in boxes.items() if other != name and overlaps(channel, other_box)]
        findings.require(not blocked, f"{name}: {CHANNEL:.0f} um channel on the pin side free of macros")
        for other, other_box in boxes.items():
            if other != name and box[0] < other_box[2] and other_box[0] < box[2] and other_box[1] >= box[3]:
                gap = other_box[1] - box[3]
                if gap < ROW_GAP:
                    findings.fail(f"{name} and {other} are {gap:.1f} um apart, under {ROW_GAP:.0f} um")


def check_chains(findings, design, macros, chains_path):
    chains = defaultdict(list)
    with open(chains_path) as tsv:
        lines = [line for line in tsv if not line.startswith("#")]
        header = lines[0].split() if lines else []
        if header != ["chain", "order", "instance", "clock", "edge"]:
            raise ValueError(f"{chains_path}: unexpected header {header}")
        for line in lines[1:]:
            chain, order, instance, clock, edge = line.rstrip("\n").split("\t")
            chains[int(chain)].append((int(order), instance, clock, edge))
    findings.require(sorted(chains) == list(range(CHAIN_COUNT)), f"chains {sorted(chains)}")

    pin_net = {}
    drivers = {}
    components = design["components"]
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            master = components.get(instance, {}).get("master")
            if master in macros and macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (instance, master)

    def source(net):
        """The net behind the buffers that repair put on a scan path."""
        inversions = 0
        while net in drivers and re.match(r"sg13g2_(buf|inv|dlygate)", drivers[net][1]):
            instance, master = drivers[net]
            inversions += master.startswith("sg13g2_inv")
            net = pin_net.get((instance, "A"))
        return net if inversions % 2 == 0 else None

    lengths = []
    for chain, cells in sorted(chains.items()):
        cells.sort()
        flops = [cell for cell in cells if cell[3] != "latch"]
        lengths.append(len(flops))
        if not flops:
            findings.fail(f"chain {chain} holds no flop")
            continue
        findings.require(flops[0][2] == "adc_clk", f"chain {chain} starts on {flops[0][2]}")
        edges = [cell[3] for cell in flops if cell[2] == "adc_clk"]
        findings.require(edges == sorted(edges), f"chain {chain}: falling-edge ADC flops first")
        scan_in = pin_net.get((next((name for name in components if name.endswith("_" + SCAN_IN[chain])
                                      and name.startswith("u_pad_")), ""), "p2c"))
        previous_net = scan_in
        previous_clock = None
        latch_pending = False
        for order, instance, clock, edge in cells:
            component = components.get(instance)
            if component is None:
                findings.fail(f"chain {chain} order {order}: {instance} is not in the layout")
                previous_net = None
                continue
            if edge == "latch":
                if not component["master"].startswith("sg13g2_dllrq"):
                    findings.fail(f"chain {chain}: lockup {instance} is a {component['master']}")
                data_pin = "D"
                latch_pending = True
            else:
                if not component["master"].startswith("sg13g2_sdf"):
                    findings.fail(f"chain {chain}: {instance} is a {component['master']}, no scan flop")
                data_pin = "SCD"
                if previous_clock is not None and clock != previous_clock and not latch_pending:
                    findings.fail(f"chain {chain} order {order}: {previous_clock} to {clock} without a lockup latch")
                if latch_pending and clock == previous_clock:
                    findings.fail(f"chain {chain} order {order}: lockup latch without a change of clock")
                previous_clock = clock
                latch_pending = False
            if previous_net is None or source(pin_net.get((instance, data_pin))) != previous_net:
                findings.fail(f"chain {chain} order {order}: {instance}/{data_pin} is not on the previous Q "
                              f"({pin_net.get((instance, data_pin))} against {previous_net})")
            previous_net = pin_net.get((instance, "Q"))
        last = flops[-1][1]
        feeder = drivers.get(source(pin_net.get((last, "D"))))
        clocks = {cell[1]: cell[2] for cell in flops}
        first_stage = feeder is not None and (feeder[1].startswith("sg13g2_IOPad")
                                              or clocks.get(feeder[0], flops[-1][2]) != flops[-1][2])
        findings.require(not first_stage, f"chain {chain} ends on {last}, fed by {feeder[0] if feeder else None}")
        scan_out = source(pin_net.get((f"u_scan_mux_{chain}", "A1")))
        findings.require(scan_out is not None and scan_out == previous_net,
                         f"chain {chain} ends on u_scan_mux_{chain}/A1")

    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        findings.require(spread <= CHAIN_SPREAD, f"chain lengths {lengths}, spread {100 * spread:.2f}%")
    listed = {cell[1] for cells in chains.values() for cell in cells}
    left_out = [name for name, component in components.items()
                if component["master"].startswith("sg13g2_sdf") and name not in listed and not SPARE_NAME.match(name)]
    findings.require(not left_out, f"scan flops on no chain, spare flops aside: {len(left_out)} {left_out[:5]}")


def check_layers(findings, design, flow_paths):
    above = sorted({shape[1] for shape in design["routes"] if shape[1] not in SIGNAL_LAYERS})
    findings.require(not above, f"signal wires only on Metal1 to Metal5 (found also {above})")
    pins = sorted({name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"
                   for port in pin["ports"] if port[0] not in SIGNAL_LAYERS})
    findings.require(not pins, f"signal ports only on Metal1 to Metal5 (not {pins[:5]})")
    settings = 0
    for path in flow_paths:
        with open(path) as script:
            for match in re.finditer(r"set_routing_layers(.*)", script.read()):
                for kind, low, high in re.findall(r"-(signal|clock) (\w+)-(\w+)", match.group(1)):
                    settings += 1
                    findings.require(high in SIGNAL_LAYERS and low in SIGNAL_LAYERS,
                                     f"{path}: {kind} routing {low} to {high}")
    if settings == 0:
        findings.fail("no set_routing_layers in the flow scripts")


def check_topmetal2(findings, design):
    """The kit's TM2.bR: lines wider than 5 um keep 5 um from lines that run beside them for over 50 um."""
    shapes = [shape for shape in design["special"] if shape[1] == "TopMetal2"]
    misses = []
    for index, a in enumerate(shapes):
        for b in shapes[index + 1:]:
            width_a = min(a[4] - a[2], a[5] - a[3])
            width_b = min(b[4] - b[2], b[5] - b[3])
            if max(width_a, width_b) <= TM2_WIDE:
                continue
            run_x = min(a[4], b[4]) - max(a[2], b[2])
            run_y = min(a[5], b[5]) - max(a[3], b[3])
            if run_x > TM2_RUN and 0 < -run_y < TM2_SPACING:
                misses.append((a, b))
            elif run_y > TM2_RUN and 0 < -run_x < TM2_SPACING:
                misses.append((a, b))
    if not shapes:
        findings.fail("no TopMetal2 supply wires to check")
    findings.require(not misses, f"TopMetal2 lines side by side under {TM2_SPACING:.0f} um: {len(misses)} of "
                                 f"{len(shapes)} shapes {misses[:2]}")


def check_spares(findings, design, floorplan, macros, chains_path):
    """Spare clusters: kept as the floorplan placed them, tied off, off the chains and within reach of every cell."""
    planned = {name: component for name, component in floorplan["components"].items() if SPARE_NAME.match(name)}
    found = {name: component for name, component in design["components"].items() if SPARE_NAME.match(name)}
    clusters = defaultdict(list)
    for name in planned:
        clusters[SPARE_NAME.match(name).group(1)].append(name)
    findings.require(planned, f"spare cells in the floorplan: {len(planned)} in {len(clusters)} clusters")
    lost = sorted(set(planned) - set(found))
    added = sorted(set(found) - set(planned))
    moved = sorted(name for name in set(planned) & set(found)
                   if any(planned[name][key] != found[name][key] for key in ("master", "x", "y", "orient"))
                   or found[name]["status"] != "FIXED")
    findings.require(not lost, f"spare cells lost since the floorplan: {len(lost)} of {len(planned)} {lost[:5]}")
    findings.require(not moved, f"spare cells moved, resized or not fixed: {len(moved)} {moved[:5]}")
    findings.require(not added, f"spare cells that the floorplan does not have: {len(added)} {added[:5]}")

    # Contents of each cluster
    short = []
    for cluster, names in sorted(clusters.items()):
        masters = [planned[name]["master"] for name in names]
        missing = [kind for kind, pattern in SPARE_KINDS.items() if not any(re.search(pattern, m) for m in masters)]
        if missing:
            short.append(f"c{cluster} lacks {', '.join(missing)}")
    findings.require(not short, f"every cluster holds {', '.join(SPARE_KINDS)}: {len(short)} short {short[:3]}")

    # Ties, open outputs, chains
    cells = {name for name in found if name in design["components"]}
    tied = defaultdict(set)
    faults = []
    for net, connections in design["nets"].items():
        members = [(instance, pin) for instance, pin in connections if instance != "PIN"]
        spare_members = [(instance, pin) for instance, pin in members if instance in cells]
        if not spare_members:
            continue
        if len(spare_members) != len(members):
            faults.append(f"{net} joins spare and other cells")
        drivers = [(instance, pin) for instance, pin in spare_members
                   if macros[design["components"][instance]["master"]]["pins"][pin]["direction"] == "OUTPUT"]
        tie_drivers = [d for d in drivers if re.search(r"tie(lo|hi)$", design["components"][d[0]]["master"])]
        if drivers != tie_drivers or len(drivers) != 1:
            faults.append(f"{net} is driven by {drivers}")
        for instance, pin in spare_members:
            tied[instance].add(pin)
    for name in sorted(cells):
        view = macros[design["components"][name]["master"]]
        inputs = {pin for pin, data in view["pins"].items() if data["use"] == "SIGNAL" and data["direction"] == "INPUT"}
        if inputs - tied[name]:
            faults.append(f"{name} inputs open: {sorted(inputs - tied[name])}")
    findings.require(not faults, f"spare inputs tied by the clusters' tie cells, outputs open: {len(faults)} faults "
                                 f"{faults[:3]}")
    with open(chains_path) as tsv:
        chained = {line.split("\t")[2].replace("\\", "") for line in tsv if line[:1].isdigit()}
    on_chains = sorted(name for name in planned if name in chained)
    findings.require(not on_chains, f"spare flops on the scan chains: {len(on_chains)} {on_chains[:3]}")

    # Barred areas and reach
    core = core_box(design)
    barred = [(core[0], core[1], core[0] + KEEPOUT + KEEPOUT_HALO, core[1] + KEEPOUT + KEEPOUT_HALO)]
    channels = []
    for component in design["components"].values():
        if component["master"].startswith("RM_IHPSG13") and component["placed"]:
            x1, y1, x2, y2 = placed_box(component, macros)
            barred.append((x1 - SRAM_HALO[0], y1 - SRAM_HALO[1], x2 + SRAM_HALO[0], y2 + SRAM_HALO[1]))
            channels.append((x1 - CHANNEL, y1, x1, y2))
    barred += channels
    misplaced = sorted(name for name in cells if any(overlaps(placed_box(found[name], macros), box) for box in barred))
    findings.require(not misplaced, f"spare cells in the keep-out, an SRAM halo or a pin channel: {len(misplaced)} "
                                    f"{misplaced[:3]}")
    centres = []
    for names in clusters.values():
        boxes = [placed_box(planned[name], macros) for name in names]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    reach = {"outside": (0.0, None), "channel": (0.0, None)}
    logic = 0
    for name, component in design["components"].items():
        view = macros.get(component["master"])
        if (not component["placed"] or view is None or not view["class"].startswith("CORE") or name in cells
                or FILL_MASTERS.match(component["master"])):
            continue
        logic += 1
        box = placed_box(component, macros)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres) ** 0.5 if centres else float("inf")
        where = "channel" if any(c[0] <= x <= c[2] and c[1] <= y <= c[3] for c in channels) else "outside"
        if distance > reach[where][0]:
            reach[where] = (distance, name)
    findings.require(reach["outside"][0] <= SPARE_REACH,
                     f"every cell outside the pin channels within {SPARE_REACH:.0f} um of a spare cluster's centre: "
                     f"farthest {reach['outside'][0]:.1f} um ({reach['outside'][1]})", "spare reach")
    findings.require(reach["channel"][0] <= SPARE_REACH_CHANNEL,
                     f"every cell in the pin channels within {SPARE_REACH_CHANNEL:.0f} um: farthest "
                     f"{reach['channel'][0]:.1f} um ({reach['channel'][1]})", "spare reach in channels")
    if reach["channel"][1] is not None:
        # How near a cluster could come to the farthest cell in a channel: the nearest centre, on a 1 um column grid,
        # whose cluster box lies in the core and clear of every barred area.
        box = placed_box(design["components"][reach["channel"][1]], macros)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        first = clusters[sorted(clusters)[0]]
        boxes = [placed_box(planned[name], macros) for name in first]
        width = max(b[2] for b in boxes) - min(b[0] for b in boxes)
        height = max(b[3] for b in boxes) - min(b[1] for b in boxes)
        best = float("inf")
        radius = int(reach["channel"][0]) + 1
        for step in range(-radius, radius + 1):
            cx = x + step
            if cx - width / 2 < core[0] or cx + width / 2 > core[2]:
                continue
            blocked = sorted((b[1] - height / 2, b[3] + height / 2) for b in barred
                             if b[0] < cx + width / 2 and cx - width / 2 < b[2])
            low, high = core[1] + height / 2, core[3] - height / 2
            candidates = [min(max(y, low), high)] + [edge for span in blocked for edge in span if low <= edge <= high]
            for cy in candidates:
                if all(not (span[0] < cy < span[1]) for span in blocked):
                    best = min(best, ((cx - x) ** 2 + (cy - y) ** 2) ** 0.5)
        findings.note(f"nearest that a cluster clear of the barred areas can stand to that cell: {best:.1f} um")
    share = len(found) / (logic + len(found)) if logic else 0.0
    findings.require(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                     f"spare cells {len(found)} of {logic + len(found)} placed cells, fill aside: {100 * share:.2f}% "
                     f"(aimed at {100 * SPARE_SHARE[0]:.0f} to {100 * SPARE_SHARE[1]:.0f}%)", "spare share")


# BOUNDARY SCAN
def netlist(design, macros):
    """Pin to net, net to driver and net to sinks, from the DEF's connections."""
    pin_net = {}
    drivers = {}
    sinks = defaultdict(list)
    components = design["components"]
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            master = components.get(instance, {}).get("master")
            direction = macros.get(master, {}).get("pins", {}).get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            elif direction is not None:
                sinks[net].append((instance, pin))
    return pin_net, drivers, sinks


def logic_pins(macros, master, direction):
    return [pin for pin, data in macros[master]["pins"].items()
            if data["use"] == "SIGNAL" and data["direction"] == direction]


def sources(net, design, macros, pin_net, drivers):
    """Pad and flop outputs that start the logic cone of a net, within CONE_DEPTH gates."""
    found = {}
    reached = {}
    stack = [(net, 0)]
    while stack:
        current, depth = stack.pop()
        if current not in drivers or depth > CONE_DEPTH or reached.get(current, CONE_DEPTH + 1) <= depth:
            continue
        reached[current] = depth
        instance, _ = drivers[current]
        master = design["components"][instance]["master"]
        if master.startswith("sg13g2_IOPad"):
            found[current] = ("pad", instance)
        elif SEQUENTIAL.match(master) or master.startswith("RM_IHPSG13"):
            found[current] = ("flop", instance)
        else:
            step = 0 if REPAIR_CELLS.match(master) else 1
            stack += [(pin_net.get((instance, pin)), depth + step) for pin in logic_pins(macros, master, "INPUT")]
    return found


def loads(net, design, macros, pin_net, sinks):
    """Pads and flops that a net reaches within CONE_DEPTH gates."""
    found = set()
    reached = {}
    stack = [(net, 0)]
    while stack:
        current, depth = stack.pop()
        if current is None or depth > CONE_DEPTH or reached.get(current, CONE_DEPTH + 1) <= depth:
            continue
        reached[current] = depth
        for instance, pin in sinks.get(current, []):
            master = design["components"][instance]["master"]
            if master.startswith("sg13g2_IOPad") or SEQUENTIAL.match(master) or master.startswith("RM_IHPSG13"):
                found.add((instance, pin))
            else:
                step = 0 if REPAIR_CELLS.match(master) else 1
                stack += [(pin_net.get((instance, out)), depth + step) for out in logic_pins(macros, master, "OUTPUT")]
    return found


def pad_side(box, core):
    if box[2] <= core[0]:
        return "w"
    if box[0] >= core[2]:
        return "e"
    if box[3] <= core[1]:
        return "s"
    if box[1] >= core[3]:
        return "n"
    return None


def ring_position(core, x, y, side=None):
    """Place of a point on the core's perimeter, clockwise from its north-east corner, on the nearest edge."""
    width, height = core[2] - core[0], core[3] - core[1]
    if side is None:
        gaps = {"e": core[2] - x, "s": y - core[1], "w": x - core[0], "n": core[3] - y}
        side = min(gaps, key=gaps.get)
    x = min(max(x, core[0]), core[2])
    y = min(max(y, core[1]), core[3])
    return {"e": core[3] - y, "s": height + core[2] - x, "w": height + width + y - core[1],
            "n": 2 * height + width + x - core[0]}[side]


def check_boundary(findings, design, macros):
    """Boundary cells in the core's edge in front of their own pads, and their chain from tdi round the pad ring."""
    core = core_box(design)
    halo = (core[0], core[1], core[0] + KEEPOUT + KEEPOUT_HALO, core[1] + KEEPOUT + KEEPOUT_HALO)
    inner = (halo[0], halo[1], halo[2] - 0.001, halo[3] - 0.001)
    perimeter = 2 * (core[2] - core[0] + core[3] - core[1])
    components = design["components"]
    pin_net, drivers, sinks = netlist(design, macros)

    cells = defaultdict(dict)
    for name, component in components.items():
        match = BOUNDARY_MEMBER.match(name)
        if match:
            pin, flop, mux, buffer = match.groups()
            cells[pin][flop or mux or "buffer"] = name
    if not cells:
        findings.fail("no boundary cells (u_bsr_*) in the layout")
        return
    loose = sorted(name for members in cells.values() for name in members.values()
                   if not components[name]["placed"] or components[name]["status"] != "FIXED")
    findings.require(not loose, f"boundary cells not fixed: {len(loose)} {loose[:5]}")
    headless = sorted(pin for pin, members in cells.items() if "capture_shift" not in members)
    if headless:
        findings.fail(f"boundary cells without a capture flop: {headless}")

    # Pads by connectivity
    pads = {}
    for pin, members in sorted(cells.items()):
        found = set()
        if "u_extest_mux" in members:
            net = pin_net.get((members["u_extest_mux"], "X"))
            found = {instance for instance, pad_pin in loads(net, design, macros, pin_net, sinks)
                     if pad_pin == "c2p"}
        elif "capture_shift" in members:
            # The first cell's cone also holds tdi's pad, so the pads of the TAP and compliance pins are left out.
            net = pin_net.get((members["capture_shift"], "D"))
            found = {instance for kind, instance in sources(net, design, macros, pin_net, drivers).values()
                     if kind == "pad" and not any(instance.endswith("_" + other) for other in NO_CELL_PINS)}
        if len(found) != 1:
            findings.fail(f"boundary cell of {pin}: {len(found)} pads found by connectivity {sorted(found)}")
            continue
        pads[pin] = found.pop()
    signal_pads = {name for name, component in components.items()
                   if component["master"].startswith("sg13g2_IOPad") and component["master"] not in SUPPLY_MASTERS
                   and not any(name.endswith("_" + pin) for pin in NO_CELL_PINS)}
    bare = sorted(signal_pads - set(pads.values()))
    findings.require(not bare, f"signal pads without a boundary cell: {len(bare)} {bare}")

    # Distance from the pad, or from the halo's edge for a pad in front of it
    targets = {}
    far = []
    off_halo = []
    inside = []
    worst = (0.0, None)
    for pin, pad in sorted(pads.items()):
        box = placed_box(components[pad], macros)
        side = pad_side(box, core)
        if side is None:
            findings.fail(f"pad {pad} of boundary cell {pin} is not outside the core")
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        point = (min(max(centre[0], core[0]), core[2]) if side in "ns" else core[0] if side == "w" else core[2],
                 min(max(centre[1], core[1]), core[3]) if side in "we" else core[1] if side == "s" else core[3])
        facing = (side == "w" and point[1] < halo[3]) or (side == "s" and point[0] < halo[2])
        target = ((core[0], halo[3]) if side == "w" else (halo[2], core[1])) if facing else point
        targets[pin] = (side, target, ring_position(core, *point, side))
        along_axis = 1 if side in "we" else 0
        depth_of = {"w": lambda x, y: x - core[0], "e": lambda x, y: core[2] - x,
                    "s": lambda x, y: y - core[1], "n": lambda x, y: core[3] - y}[side]
        figures = []
        for name in cells[pin].values():
            member = placed_box(components[name], macros)
            x, y = (member[0] + member[2]) / 2, (member[1] + member[3]) / 2
            along = abs((x, y)[along_axis] - target[along_axis])
            depth = depth_of(x, y)
            to_pad = abs((x, y)[along_axis] - point[along_axis]) + depth
            figures.append((along + depth, along, depth, to_pad, name))
            if overlaps(member, inner):
                inside.append(name)
        distance, along, depth, to_pad, name = max(figures)
        limit = HALO_ALONG if facing else BOUNDARY_ALONG
        if along > limit or depth > BOUNDARY_DEPTH:
            (off_halo if facing else far).append(f"{pin} {along:.1f} um along, {depth:.1f} um deep")
        if facing:
            findings.note(f"keep-out case {pad}: pad faces the halo, its cell {along:.1f} um along from the halo's "
                          f"edge and {depth:.1f} um deep, {to_pad:.1f} um from the pad")
        else:
            findings.note(f"boundary cell {pin}: {along:.1f} um along and {depth:.1f} um deep from {pad}")
            if distance > worst[0]:
                worst = (distance, pin)
    findings.note(f"farthest boundary cell from its pad, the keep-out cases aside: {worst[1]}, {worst[0]:.1f} um")
    findings.require(not far, f"boundary cells over {BOUNDARY_ALONG:.0f} um along or {BOUNDARY_DEPTH:.0f} um deep "
                              f"from their pads: {len(far)} {far}")
    findings.require(not off_halo, f"boundary cells of pads facing the halo over {HALO_ALONG:.0f} um from its edge: "
                                   f"{len(off_halo)} {off_halo}")
    findings.require(not inside, f"boundary cells in the keep-out or its halo: {len(inside)} {inside}")

    # Chain from tdi
    tdi = [name for name, component in components.items()
           if re.match(r"u_pad_[nsew]_tdi$", name) and component["master"].startswith("sg13g2_IOPad")]
    if len(tdi) != 1:
        findings.fail(f"boundary chain: {len(tdi)} tdi pads")
        return
    capture = {pin: members["capture_shift"] for pin, members in cells.items() if "capture_shift" in members}
    cones = {pin: sources(pin_net.get((name, "D")), design, macros, pin_net, drivers) for pin, name in capture.items()}
    net = pin_net.get((tdi[0], "p2c"))
    chain = []
    while True:
        following = [pin for pin in capture if net in cones[pin] and (not chain or pin != chain[-1])]
        if len(following) != 1 or following[0] in chain:
            if following:
                findings.fail(f"boundary chain after {chain[-1] if chain else tdi[0]} goes on to {sorted(following)}")
            break
        chain.append(following[0])
        net = pin_net.get((capture[chain[-1]], "Q"))
    ends = sorted(instance for instance, _ in loads(net, design, macros, pin_net, sinks)
                  if instance.startswith("u_core.u_tap.")) if chain else []
    findings.require(len(chain) == BOUNDARY_CELLS and len(chain) == len(capture),
                     f"boundary chain from {tdi[0]} holds {len(chain)} of {len(capture)} cells "
                     f"({BOUNDARY_CELLS} expected)")
    findings.require(bool(ends), f"boundary chain ends on {chain[-1] if chain else None}, which reaches the TAP "
                                 f"at {ends[:2]}")
    if not chain:
        return

    # Ring order, from tdi clockwise
    tdi_box = placed_box(components[tdi[0]], macros)
    tdi_side = pad_side(tdi_box, core)
    origin = ring_position(core, (tdi_box[0] + tdi_box[2]) / 2, (tdi_box[1] + tdi_box[3]) / 2, tdi_side)
    chained = [pin for pin in chain if pin in targets]
    ring = sorted(chained, key=lambda pin: (targets[pin][2] - origin) % perimeter)
    mismatch = next((index for index, (a, b) in enumerate(zip(chain, ring)) if a != b), None)
    findings.require(chained == chain and mismatch is None,
                     f"boundary chain follows the pad ring from {tdi[0]} clockwise, starting on side "
                     f"{targets[chain[0]][0] if chain[0] in targets else None} with {chain[0]}"
                     + ("" if mismatch is None else f": after {chain[mismatch - 1] if mismatch else tdi[0]} comes "
                        f"{chain[mismatch]} where the ring has {ring[mismatch]}"))
    places = []
    for pin in chain:
        box = placed_box(components[capture[pin]], macros)
        places.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    steps = [(ring_position(core, *place) - origin) % perimeter for place in places]
    back = [f"{chain[index]} before {chain[index + 1]}" for index in range(len(chain) - 1)
            if steps[index + 1] <= steps[index]]
    findings.require(not back, f"boundary chain in ring order by placement, steps back: {len(back)} {back[:4]}")

    # Shift wires
    wires = []
    for index in range(len(chain) - 1):
        a, b = chain[index], chain[index + 1]
        length = abs(places[index][0] - places[index + 1][0]) + abs(places[index][1] - places[index + 1][1])
        if a in targets and b in targets:
            ring_distance = abs(ring_position(core, *targets[a][1], targets[a][0])
                                - ring_position(core, *targets[b][1], targets[b][0]))
            ring_distance = min(ring_distance, perimeter - ring_distance)
            wires.append((length, ring_distance + SHIFT_SLACK, a, b))
    over = [f"{a} to {b} {length:.1f} um (limit {limit:.1f})" for length, limit, a, b in wires if length > limit]
    if wires:
        length, limit, a, b = max(wires)
        findings.note(f"longest shift wire {a} to {b}: {length:.1f} um (limit {limit:.1f} um, the ring distance of "
                      f"their places and {SHIFT_SLACK:.0f} um)")
    findings.require(wires and not over, f"shift wires over the ring distance of their cells' places and "
                                         f"{SHIFT_SLACK:.0f} um: {len(over)} {over[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", nargs="+", required=True)
    parser.add_argument("--pending", help="items listed as open, with their reasons")
    options = parser.parse_args()

    try:
        pending = read_pending(options.pending) if options.pending else {}
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the pending list: {error}")
        print("floorplan check: 1 failed")
        return 1
    findings = Findings(pending)
    try:
        macros = read_lefs(options.lef)
        placed = read_def(options.placed)
        floorplan = read_def(options.floorplan_def)
        check_utilization(findings, floorplan, macros)
        check_keepout(findings, placed, macros)
        check_pads(findings, placed, macros)
        check_supply_straps(findings, placed, macros)
        check_macros(findings, placed, macros)
        check_chains(findings, placed, macros, options.chains)
        check_layers(findings, placed, options.flow)
        check_topmetal2(findings, placed)
        check_spares(findings, placed, floorplan, macros, options.chains)
        check_boundary(findings, placed, macros)
    except (OSError, ValueError, KeyError) as error:
        findings.fail(f"cannot check: {error!r}")
    for item in findings.pending:
        if item in PENDING_ITEMS:
            findings.note(f"pending item {item} is met on this layout")
        else:
            findings.fail(f"pending item {item} is no item of this check")
    print(f"floorplan check: {findings.failures} failed, {findings.open} pending")
    return 1 if findings.failures else 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("input")
parser.add_argument("output")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()
um = round(1 / layout.dbu)


def layer(number, datatype):
    return layout.layer(number, datatype)


def region(number, datatype, near=None):
    if near is None:
        return db.Region(top.begin_shapes_rec(layer(number, datatype)))
    return db.Region(db.RecursiveShapeIterator(layout, top, layer(number, datatype), near, False))


# PROCESS MONITOR KEEP-OUT
# The hard placement blockage of the DEF is the keep-out. The kit's metal fill does not know it, so every fill
# instance that reaches into it is taken out again.
keepouts = []
for line in open(args.def_file):
    found = re.match(r"\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if found:
        keepouts.append(db.Box(*(int(value) for value in found.groups())))
if len(keepouts) != 1:
    sys.exit(f"expected one hard placement blockage in {args.def_file}, found {len(keepouts)}")
keepout = keepouts[0]

fill_cells = {cell.cell_index() for cell in layout.each_cell() if re.match(r"(Met\d|TM\d)_\w*FILL_CELL$", cell.name)}
removed = 0
for inst in list(top.each_inst()):
    if inst.cell_index not in fill_cells or not inst.bbox().touches(keepout):
        continue
    cell_index = inst.cell_index
    cell_box = inst.cell.bbox()
    array = inst.cell_inst
    kept = [trans for trans in array.each_trans() if not cell_box.transformed(trans).touches(keepout)]
    removed += array.size() - len(kept)
    inst.delete()
    for trans in kept:
        top.insert(db.CellInstArray(cell_index, trans))
print(f"metal fill instances removed from the keep-out: {removed}")

# FREE AREA
# Activ and GatPoly fill stay off every cell, so only the space between cells inside the seal ring is free: the
# gap between core and pads, the pad ring's outer margin and the SRAM halos.
seal = region(39, 0).merged()
inside = seal.holes() if seal.holes().area() > 0 else db.Region(seal.bbox())
cells = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if inst.cell_index in fill_cells or name.startswith("VIA") or "sealring" in name.lower():
        continue
    cells.insert(inst.bbox())
free = inside.sized(-5 * um) - cells.sized(2 * um) - db.Region(keepout).sized(2 * um)


# Spacings are the kit's filler rules (AFil.c, c1, d, e, i and GFil.d, e, f). Only shapes near the free area are
# read, since the flat chip would take twenty minutes.
near = free.sized(3 * um)


def sized(shapes, distance):
    return shapes.sized(round(distance * um))


def region_near(number, datatype):
    return region(number, datatype, near)


nwell = region_near(31, 0)
nwell_band = sized(nwell, 1.1) - sized(nwell, -1.1)
pwell_block = region_near(46, 21)
pwell_block_band = sized(pwell_block, 1.5) - sized(pwell_block, -1.5)
activ = region_near(1, 0)
gatpoly = region_near(5, 0)
contact = region_near(6, 0)
trans = region_near(26, 0)
activ_keep = (sized(gatpoly, 1.1) + sized(contact, 1.1) + sized(activ, 0.42) + sized(trans, 1.0) + nwell_band
              + pwell_block_band + region_near(1, 23))
gatpoly_keep = (sized(activ, 1.1) + sized(gatpoly, 1.1) + sized(contact, 1.1) + sized(region_near(14, 0), 1.1)
                + sized(region_near(7, 21), 1.1) + sized(region_near(28, 0), 1.1) + sized(trans, 1.1) + nwell_band
                + region_near(5, 23))


# ACTIV AND GATPOLY FILL
# Each tile holds an Activ square under a GatPoly square that encloses it by 0.2 um on every side, more than the
# 0.18 um end cap that the kit asks of GatPoly fill across Activ fill. Tiles stand 0.8 um apart (GFil.c).
tile = layout.create_cell("ACTIV_GATPOLY_FILL_CELL")
tile.shapes(layer(5, 22)).insert(db.Box(0, 0, round(4.6 * um), round(4.6 * um)))
tile.shapes(layer(1, 22)).insert(db.Box(round(0.2 * um), round(0.2 * um), round(4.4 * um), round(4.4 * um)))
before = top.child_instances()
top.fill_region((free - activ_keep - gatpoly_keep).merged(), tile.cell_index(),
                 db.Box(0, 0, round(5.4 * um), round(5.4 * um)), db.Point(0, 0))
print(f"Activ and GatPoly fill tiles: {top.child_instances() - before}")

# DENSITY
chip = region(39, 4).merged()
chip_area = chip.area() if chip.area() > 0 else top.bbox().area()
for name, number, low in [("Activ", 1, 35), ("GatPoly", 5, 15), ("Metal1", 8, 35), ("Metal2", 10, 35),
                          ("Metal3", 30, 35), ("Metal4", 50, 35), ("Metal5", 67, 35), ("TopMetal1", 126, 25),
                          ("TopMetal2", 134, 25)]:
    share = 100.0 * (region(number, 0) + region(number, 22)).merged().area() / chip_area
    print(f"{name:10s} {share:6.2f} % global density, {'meets' if share >= low else 'BELOW'} {low} %")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(args.output, save)

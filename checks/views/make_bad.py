import argparse
import csv
import os
import shutil
from pathlib import Path

import klayout.db as db

from keepout_gds import keepout_box


def read(path):
    lines = path.read_text().splitlines(keepends=True)
    comments = [line for line in lines if line.startswith("#")]
    rows = list(csv.DictReader((line for line in lines if not line.startswith("#")), delimiter="\t"))
    return comments, rows


def write(path, comments, rows):
    with open(path, "w", newline="") as out:
        out.writelines(comments)
        writer = csv.DictWriter(out, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    design = args.design
    findings = []

    # PIN LIST
    # One output port loses its line, one input port gets a second one, the north side's VSS pad is named VDD and
    # tck claims a boundary cell.
    comments, rows = read(args.views / f"{design}_pins.tsv")
    dropped = next(row for row in rows if row["direction"] == "output")
    doubled = next(row for row in rows if row["direction"] == "input")
    renamed = next(row for row in rows if row["side"] == "north" and row["net"] == "VSS")
    rows.remove(dropped)
    rows.append(dict(doubled))
    renamed["net"] = "VDD"
    tck = next(row for row in rows if row["net"] == "tck")
    tck["boundary"] = "7"
    write(args.out / f"{design}_pins.tsv", comments, rows)
    findings += [f"pin list: port {dropped['net']} is listed 0 times",
                 f"pin list: port {doubled['net']} is listed 2 times",
                 "pin list: no VSS pad on the north side", f"pin list: supply VDD on {renamed['pad']}",
                 "pin list: tck has boundary cell 7, which it must not have", "or not numbered 0 to 46 once each"]

    # PARASITICS
    # The fast corner's SPEF is the slow one's.
    os.symlink((args.views / f"{design}_slow.spef").resolve(), args.out / f"{design}_fast.spef")
    findings.append("SPEF capacitance unit: fast SPEF")

    # CHAIN ENDS
    # Chain 0 claims 100 flops more than the chain map holds.
    comments, rows = read(args.views / f"{design}_chain_ends.tsv")
    rows[0]["flops"] = str(int(rows[0]["flops"]) + 100)
    rows[0]["core_clk_flops"] = str(int(rows[0]["core_clk_flops"]) + 100)
    write(args.out / f"{design}_chain_ends.tsv", comments, rows)
    findings += [f"chain ends: chain {rows[0]['chain']} has", "differ by more than 2%"]

    # MEMORY TEST
    # The read-back expects a fail: its pass bit is cleared in the operations, so the vectors disagree as well.
    comments, rows = read(args.views / f"{design}_mbist_operations.tsv")
    read_back = [row for row in rows if row["tdo"] != "-"][-1]
    read_back["tdo"] = f"0x{int(read_back['tdo'], 16) & ~0b1000:07x}"
    write(args.out / f"{design}_mbist_operations.tsv", comments, rows)
    findings += [f"memory test: read-back {read_back['tdo']} is not a pass",
                 f"memory test: vectors of the dr at TCK {read_back['first_tck']}"]

    # SPARE CELLS
    # The first spare of the map is left out and the second given another cell.
    comments, rows = read(args.views / f"{design}_spares.tsv")
    lost, changed = rows[0], rows[1]
    changed["cell"] = "sg13g2_inv_8"
    write(args.out / f"{design}_spares.tsv", comments, rows[1:])
    findings += [f"spare map: {lost['instance']} of the netlist is missing",
                 f"spare map: {changed['instance']} is sg13g2_inv_8"]

    # KEEP-OUT
    # A Metal3 fill square inside the keep-out, and a Metal3 wire that only touches its edge from outside.
    (x1, y1, x2, y2), units = keepout_box(args.def_path)
    layout = db.Layout()
    layout.dbu = 0.001
    um = layout.dbu
    top = layout.create_cell(design)
    scale = 1.0 / (units * layout.dbu)
    left, bottom, right, upper = (round(value * scale) for value in (x1, y1, x2, y2))
    keepout = db.Region(db.Box(left, bottom, right, upper))
    top.shapes(layout.layer(30, 22)).insert(db.Box(left + 10000, bottom + 10000, left + 12000, bottom + 12000))
    top.shapes(layout.layer(30, 0)).insert(db.Box(right, bottom, right + 2000, bottom + 50000))
    keepout_findings = ["keep-out: Metal3.filler (30/22): 4.00 um2 inside"]

    # The release 1.0 fault with a kit filler: one abuts the east edge in row 20 as the fillers there did, so its
    # NWell and pSD reach in, and one stands 2.0 um north of the keep-out, flipped so that its NWell faces it. A third
    # one off the northeast corner has its NWell 5 nm short of the spacing, so the limit itself is tested.
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
    library = db.Layout()
    library.read(str(kit))
    source = library.cell("sg13g2_fill_8")
    if source is None or library.dbu != layout.dbu:
        raise SystemExit(f"no sg13g2_fill_8 in {kit}, or not at {layout.dbu} um")
    outline = source.bbox_per_layer(library.layer(189, 4))
    if outline.empty():
        raise SystemExit(f"sg13g2_fill_8 of {kit} has no prBoundary outline")
    filler = layout.create_cell(source.name)
    filler.copy_tree(source)
    east = db.Trans(db.Trans.R0, right - outline.left, bottom + 20 * outline.height() - outline.bottom)
    flipped = outline.transformed(db.Trans.M0)
    north = db.Trans(db.Trans.M0, (left + right) // 2 - flipped.left, upper + 2000 - flipped.bottom)
    nwell = db.Region(source.begin_shapes_rec(library.layer(31, 0)))
    psd = db.Region(source.begin_shapes_rec(library.layer(14, 0)))
    corner_well = nwell.transformed(db.Trans.M0).bbox()
    corner = db.Trans(db.Trans.M0, right + 1795 - corner_well.left, upper + 1795 - corner_well.bottom)
    for trans in (east, north, corner):
        top.insert(db.CellInstArray(filler.cell_index(), trans))

    north_gap = (nwell.transformed(north).bbox().bottom - upper) * um
    if not 0 < north_gap < 1.8:
        raise SystemExit(f"the north filler's NWell is {north_gap:.3f} um from the keep-out, not nearer than 1.8 um")
    keepout_findings += [
        f"keep-out: NWell.drawing (31/0): {(nwell.transformed(east) & keepout).area() * um * um:.2f} um2 inside",
        f"keep-out: pSD.drawing (14/0): {(psd.transformed(east) & keepout).area() * um * um:.2f} um2 inside",
        "keep-out: NWell.drawing (31/0) 0.000 um from the east edge, nearer than 1.800 um",
        f"keep-out: NWell.drawing (31/0) {north_gap:.3f} um from the north edge, nearer than 1.800 um",
        "keep-out: NWell.drawing (31/0) 1.795 um from the northeast corner, nearer than 1.800 um"]
    layout.write(str(args.out / f"{design}.gds"))

    (args.out / "keepout_findings.txt").write_text("\n".join(keepout_findings) + "\n")
    (args.out / "findings.txt").write_text("\n".join(findings) + "\n")
    for finding in findings + keepout_findings:
        print(f"expected: {finding}")


if __name__ == "__main__":
    main()

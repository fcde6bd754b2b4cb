import argparse
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()

NAME = "trg_bondpad"

# SIZES
# The cell is drawn as placed on the south side: y = 0 faces the die edge, and its last OVERLAP lies on the I/O
# cell's pad pin.
WIDTH = 70.0  # over the I/O cell's 70 um pad pin
PAD = 70.0  # dfpad, the bonded part
ENCLOSURE = 2.15  # TopMetal2 around the opening, Pas.c 2.10
# The I/O cells' pad pin is only 3 um deep on every metal, so the cell brings the whole TopMetal2 exit of Pad.fR
# itself. The exit also sets the opening 9.15 um back from the I/O cell, whose Activ starts 6 um inside it.
EXIT = 7.0
# The TopMetal2 overlaps the pad pin over its whole depth rather than abutting it, since the drop analysis does not
# join shapes that only touch on the die's south and west sides.
OVERLAP = 3.0
HEIGHT = PAD + EXIT + OVERLAP

# LAYERS
TOPMETAL2 = (134, 0)
TOPMETAL2_PIN = (134, 2)
TOPMETAL2_LABEL = (134, 25)
PASSIV = (9, 0)
DFPAD = (41, 0)
# No metal below TopMetal2, so there is no TopVia2 to break under bonding (Pad.kR) and nothing for Pad.fR to ask an
# exit of. The kit's fill is kept out of the whole cell, as its own bond pad does with its filler exclusion.
NOFILL = [(1, 23), (5, 23), (8, 23), (10, 23), (30, 23), (50, 23), (67, 23), (126, 23)]

# GDS
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(NAME)


def draw(layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


draw(TOPMETAL2, 0, 0, WIDTH, HEIGHT)
draw(TOPMETAL2_PIN, 0, 0, WIDTH, HEIGHT)
draw(DFPAD, 0, 0, WIDTH, PAD)
draw(PASSIV, ENCLOSURE, ENCLOSURE, WIDTH - ENCLOSURE, PAD - ENCLOSURE)
for layer in NOFILL:
    draw(layer, 0, 0, WIDTH, HEIGHT)
cell.shapes(layout.layer(*TOPMETAL2_LABEL)).insert(db.DText("pad", db.DTrans(WIDTH / 2, HEIGHT / 2)))

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
save = db.SaveLayoutOptions()
save.write_context_info = False
save.gds2_write_timestamps = False
layout.write(str(out / f"{NAME}.gds"), save)

# LEF
# The form of the platform's bond pad, so that the pad placement takes it alike, with the pin on TopMetal2 only.
lef = f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO {NAME}
  CLASS COVER ;
  ORIGIN 0 0 ;
  FOREIGN {NAME} 0 0 ;
  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;
  SYMMETRY X Y R90 ;
  SITE sg13g2_ioSite ;
  PIN pad
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;
    END
  END pad
END {NAME}

END LIBRARY
"""
(out / f"{NAME}.lef").write_text(lef)

print(f"{out / NAME}.gds and .lef: {WIDTH:g} x {HEIGHT:g} um, opening {WIDTH - 2 * ENCLOSURE:g} x "
      f"{PAD - 2 * ENCLOSURE:g} um, TopMetal2 exit {EXIT:g} um, {OVERLAP:g} um on the pad pin")

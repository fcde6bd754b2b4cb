# Corners, modes, crossings and the rest are the same in both builds.
include = ["signoff/trg_chip.limits.toml", "signoff/trg_chip_modes.toml"]
design = "design.json"
# A 2.4 mm die with 44,000 instances: every tool of the run gets three times its time-out.
patience = 3

[files]
synth = "build/synth/trg_chip.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# VIEWS
# The layout is written with the kit's technology LEF, whose generated via rules the DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "build/layout/bondpad/trg_bondpad.lef"]

# The bond pad is the project's own (flow/bondpad.py), but no [[macro]]: it is metal alone, so lvs compares its pin
# as a black box with no transistors and drc checks inside it. Listed as a macro it would need a Liberty view and a
# model, and equiv would then find its 72 instances only in the final netlist.



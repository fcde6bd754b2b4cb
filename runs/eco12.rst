Release 1.2 ECO
===============

Release 1.2 changes one thing in the 1.1 masks: the TAP's instruction register and MBIST request take their new value
on the falling TCK edge in Update-IR, Update-DR and (for the instruction) Test-Logic-Reset, as IEEE 1149.1 asks, where
1.1 took it on the rising edge that leaves those states. The change is made on the 1.1 routed database as a
metal-only ECO (``eco/``). The RTL, constraints and layout scripts of 1.1 are unchanged, so ``make`` still rebuilds
the 1.1 database, which the ECO stage checks against the digest of release 1.1 before it starts.

The figures below come from the ECO stage of commit ``dd398d4`` on the 1.1 database built by the same commit (its
digest matched), and from the recorded whole sign-off run of that ECO database
(``signoff run signoff/trg_chip_eco.toml --record -j 6``). The release run of ``d6e5b93`` rebuilt both databases
byte for byte.

RTL and bench
-------------

In the patched RTL the four instruction flops and the request flop sit in ``always_ff @(negedge tck ...)`` blocks
with the same next-state logic as before. The synthesized netlist of 1.1 already has exactly that logic in front of
the five flops, so the change in the layout is their clock pins alone.

The edge bench (``trg_tap_edge_tb``, added by the bench patch) follows the TAP state from TMS and fails on any change
of the two registers that is not on a falling TCK edge in an allowed state. On release 1.1 it fails as it must::

    EDGE FAIL instruction 0001->1111 at 1863.700 ns on a rising TCK edge in Update-IR (to Run-Test/Idle)
    (11 bad changes in all)

once on the 1.1 RTL and once on the 1.1 final netlist. On the patched RTL and on the ECO's final netlist::

    EDGE PASS netlist: every change on a falling TCK edge in its state; instruction 7 changes of 7 due
    (5 in Update-IR of 5, 2 in Test-Logic-Reset of 2), request 4 of 4 due, 16 value checks, 314 TCK cycles

The sign-off bench's MBIST check takes its reference at the falling edge in Update-DR in the patched copy. With the
1.1 reference the interrupt fell two core edges before it, at the window's lower end, since the request now reaches
the core half a TCK period earlier. With the new reference it falls five edges after (window -2 to +20).

Choice of the inverted clock
----------------------------

The stage tries each source in a session of its own, with the update flops moved onto its output and wires estimated
from placement, and reads the slew at the new sinks and the skew over every falling-edge sink (tdo flop included) at
the slow corner::

    candidate _62467_          sg13g2_inv_2  slew 0.102 ns at the new sinks, falling-edge skew 0.000 ns
    candidate spare_c55_inv_2  sg13g2_inv_2  slew 0.127 ns at the new sinks, falling-edge skew 0.141 ns
    candidate spare_c55_inv_4  sg13g2_inv_4  slew 0.070 ns at the new sinks, falling-edge skew 0.098 ns

Every candidate keeps its sinks well inside the 0.15 ns that sign-off allows at a clock pin, so the lowest skew
decides: the tdo inverter ``_62467_``, which sits 5 to 45 um from the five flops. The spare cluster ``spare_c55`` lies
95 um away, and a spare would have added a sink to a TCK leaf net. No spare cell is used, and the spare map counts
855 of 855 free.

Routing and fill
----------------

The three nets that change (``_31444_``, now 7 pins, ``clknet_leaf_8__00407_``, 8 pins, and ``clknet_leaf_9__00407_``,
5 pins) lose their wires, get new guides from an incremental global route with clock nets held to Metal2 and Metal3,
and are routed again by the detailed router. The router's top layer stays at Metal5: with Metal3 as its top layer it
routed anew all 9,942 nets that have wire above it, and left 291,610 violations. 1,447 fill shapes on Metal2 and
Metal3 in a box round the three nets (inside the core) are taken out before routing and the box is filled again
after. A first try with the box reaching past the core's east edge drew core fill outside the core, and the GDS then
had 930 fewer Activ and GatPoly fill tiles along the whole east side, because that fill keeps clear of the core fill's
outline.

The router's own check gives one marker, a TopMetal2 short inside the VDD pad ``u_pad_e_vdd_0``, the same as at the
1.1 final stage. Sign-off's DRC decks find none.

Masks
-----

``make eco-masks`` flattens every layer of both GDS files and compares them (66 layers and datatypes)::

    Metal2.drawing   10/0   2291054 / 2291059 polygons, 24 differ, 27.432 um2
    Metal2.filler    10/22   267487 /  267474 polygons, 672 differ, 585.055 um2
    Via1.drawing     19/0   1987708 / 1987708 polygons, 2 differ, 0.072 um2
    Via2.drawing     29/0   1198646 / 1198652 polygons, 28 differ, 1.011 um2
    Metal3.drawing   30/0    981543 /  981555 polygons, 13 differ, 25.738 um2
    Metal3.filler    30/22   213180 /  213139 polygons, 593 differ, 816.545 um2
    MASK COMPARE PASS: 66 layers compared, masks that differ: Metal2, Metal3, Via1, Via2

Every other layer is equal, Activ, GatPoly, Cont, the implants, NWell, Metal1, Metal4, Metal5 and both top metals
among them. The bad case, with Metal3 left out of the list, fails on Metal3.

The sign-off configuration of the ECO (``signoff/trg_chip_eco.toml``) freezes the 1.1 database: ports, netlist,
clock tree, logic, placement, base layers, pins, pin order and outline, and the layers Metal1, Metal4, Metal5, both top
metals and Via3, Via4, TopVia1 and TopVia2. Its ``except`` list names the five flops (netlist, clock tree, logic) and
``clknet_leaf_9__00407_``, whose one new Via1 sign-off counts on Metal1; that via's Metal1 lies inside the flop's CLK
pin, so the Metal1 mask is equal. Frozen figures: 0 cells added, removed, resized or moved, and 4 nets rerouted. The
DEF shows three nets with new wiring and the new fill; what the fourth counted net is was not traced.

Timing, power and drop
----------------------

Slack in ns from the whole sign-off runs, 1.1 on its own database (``build/signoff/trg_chip``, commit ``7055d1c``'s
layout) against the ECO:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, capture, mbist
     - 0.366 / 0.366
     - 3.438 / 3.438
     - 5.159 / 5.159
     - 0.327 / 0.327
     - 0.189 / 0.189
     - 0.109 / 0.109
   * - shift
     - 2.904 / 2.793
     - 4.887 / 4.887
     - 5.973 / 5.973
     - 0.327 / 0.327
     - 0.189 / 0.189
     - 0.109 / 0.109

The one change is the shift mode's worst path at the slow corner, from the tdo flop to the ``tdo`` port against the
40 ns output budget: the inverter now drives six flops, so the tdo flop's clock arrives 0.111 ns later. The TCK
slew at the five new sinks and the tdo flop is 0.104 ns at slow, 0.066 ns at typical and 0.042 ns at fast (sign-off's
timing reports), within the 0.15 ns limit. Power is 44.30 mW and the worst drop 0.335% on VDD, as in 1.1. Wire length
rose by 80 um to 2,917,544 um, and vias by 6 to 359,042.

Sign-off and own scripts
------------------------

The recorded whole run of the ECO configuration::

    PASS  frozen       19 of 19 items passed, 361 s
    PASS  equiv        6 of 6 items passed, 503 s
    PASS  drc          3 of 3 items passed, 1545 s
    PASS  rtl          7 of 7 items passed, 1657 s
    PASS  lvs          23 of 23 items passed, 1674 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS trg_chip-eco: 30 passed; not applicable: rebuilt, levels, faults, record

``equiv`` compares the final netlist with the patched RTL's synthesis (37,503 cells; the resynthesis differs from
1.1's 37,599 in structure, not in registers), and ``rtl`` with the patched RTL. The own scripts on the ECO's netlist,
DEF and GDS (``make eco-checks``) all passed, with the same figures as 1.1:

- scan shift through the four chains, 0 mismatches; reset check, no unknown output;
- memory test clean and with the five stuck bits, done after 30,646 to 31,010 core cycles as in 1.1; the tester's
  sequence replays in 4,362 TCK and its vector file is identical to that of 1.1;
- stuck-at: 209,453 collapsed faults (1.1: 209,451), test coverage 97.82%, fault coverage 93.22%, 681 patterns,
  replay of all of them passed, 16 of 16 injected faults seen;
- hold share 1.56%, TopMetal2 spacing, macro grid 936 of 936, shift-power drop passed;
- floorplan check at the ECO stage: 855 of 855 spares in place; keep-out search of the GDS: nothing inside;
- pad currents: VDD 36.97 mA and VSS 36.67 mA over the pads, with the 1.1 shares.

The kit's extra DRC deck ran on the ECO's GDS on four threads in deep mode and gave 0 markers in all 292 rule lines
(1 hour 57 minutes, ``drc_extra.rst``).

Release run
-----------

``make signoff`` of commit ``d6e5b93`` in a fresh clone with an empty build folder, run as Build notes, Checks,
describes (``env -i`` with the variables of Build notes, Environment, an empty HOME, ``make deps``,
``make deps-check``, ``make signoff THREADS=8``), ended with exit 0 after 91 minutes 21 seconds. It rebuilt the 1.1
layout, whose final DEF matched the 1.1 digest and is byte for byte the DEF from which the figures above were taken,
as is the ECO's DEF. Both sign-off runs passed under ``--release``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       19 of 19 items passed, 357 s
    SIGNOFF PASS trg_chip-eco: 31 passed; not applicable: rebuilt, levels, faults

Every own script on the ECO's design passed with the figures above (stuck-at replay of 681 patterns in 91 s, 16 of
16 injected faults seen; edge bench passing on the patched RTL and the ECO's netlist and failing on both 1.1 views;
mask comparison; digest, mask, views and check bad cases), and the pad-current report passed.

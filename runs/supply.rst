Core supply from every pad
==========================

The first signed-off layout (commit ``208e4cf``) joined the core ring to the pad ring only through the ring builder's
TopMetal2 straps over the I/O cells of the west and east sides. On the north and south the ring sides are TopMetal2
and the pad rails TopMetal1, with the other net's rail and ring side in the way, so the builder made no strap there.

Cause
-----

The floorplan check now traces every core VDD and VSS pad to its ring through supply metal outside the core. Its first
run on a floorplan with straps on the north and south only still failed two pads::

    FAIL core supply pads without their own strap to the ring: 2 of 10 ['u_pad_e_vdd_0', 'u_pad_w_vdd_0']

On the west and east the builder puts a pair of straps on every I/O cell, and over both VDD pads it had placed a 20 um
VSS strap and no VDD strap. So in ``208e4cf`` no core VDD pad and only two VSS pads had a strap of their own, and the
rest of the current ran through the rails inside the I/O cells, round the corners. The sign-off drop run of that
layout shows it in the share of each pad (``checks/pad_currents.py`` on ``ir/NET.current.csv``): the two south VDD
pads carried 0.6% and 0.3% of the VDD current.

The south side of the inner ring was also missing between the south-west corner and the first TopMetal1 strap. The
ring stood exactly 5 um from the keep-out's TopMetal2 blockage, and the ring builder dropped that piece.

Fix
---

- Every core supply pad gets a TopMetal2 strap of its own from its TopMetal1 rail to the ring side of its net, with
  TopVia2 arrays where it meets TopMetal1 (``flow/pdn.tcl``, PAD STRAPS). Pads, rails and ring sides are found by
  query. The straps were 40 um wide at first and are 25 um now (below). Where the other net's TopMetal2 ring side
  lies between, the strap stops 6 um short of it and drops to a TopMetal1 bridge under it, clear of the other net's
  TopMetal1 stripes. Straps stay clear of the other net's straps and of via arrays already there.
- The rings stand 6 um off the core and 6 um apart, and the inner ring is whole on all four sides.
- The drop script at 1.25 x shift power feeds each net at the supply pads' bond pads instead of the nearest strap.

The layout was rebuilt from the floorplan on (commit ``156041b``, ``make layout layout-eco``, about 7 minutes on eight
threads). The floorplan check then found every pad joined::

    u_pad_n_vdd_0: VDD joins the ring on TopMetal1, TopMetal2 through 423 shapes of its own
    ...
    floorplan check: 0 failed

Before and after
----------------

Both columns are sign-off runs on the same workload (the committed ``+test=workload`` of ``156041b``): the recorded
whole run of ``208e4cf`` and ``signoff run --only placement,grid,macros,antenna,routing,parasitics,slack,electrical,
power,ir`` on ``156041b``. The shift-power drop is ``make shift-ir`` on each final DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - ``208e4cf``
     - ``156041b``
   * - static drop, VDD (sign-off ``ir``)
     - 2.56 mV, 0.213%
     - 1.82 mV, 0.152%
   * - static drop, VSS
     - 1.70 mV, 0.142%
     - 1.28 mV, 0.107%
   * - VDD pad shares, east / north / south 0 / south 1 / west
     - 39.8 / 37.4 / 0.6 / 0.3 / 21.9%
     - 28.2 / 34.2 / 5.1 / 15.1 / 17.4%
   * - VSS pad shares, east / north / south 0 / south 1 / west
     - 32.3 / 14.3 / 9.1 / 17.5 / 26.8%
     - 23.0 / 15.6 / 23.5 / 15.6 / 22.2%
   * - drop at 1.25 x shift power (33.0 mW on ``156041b``), VDD / VSS
     - 0.58% / 0.39% (fed at the nearest strap)
     - 0.594% / 0.336% (fed at the bond pads)
   * - power of the workload
     - 19.53 mW
     - 19.63 mW
   * - setup slack, func, slow / hold slack, fast
     - +0.992 / +0.111 ns
     - +0.970 / +0.110 ns

The south-west VDD pad still carries only 5% because it sits beside the keep-out, where no cell draws current.

Straps and the kit's rules
--------------------------

The first straps were 40 um wide. The kit's extra rule deck marked each of them, and each TopMetal1 bridge, with
Slt.c.TM2 or Slt.c.TM1, since metal over 30 um wide needs slits (``drc_extra.rst``). Narrowed to 25 um (commit
``25dc7c3``), they failed sign-off's main deck on a layout rebuilt with them::

    fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (359.39, 2044.64)
    fail rule/TM2.b: 4 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 μm.' at (382.34, 280.20) ...

The VDD pad's TopMetal2 plate has slots that end 1.5 um below the pin shape over its rail, and the narrower strap
ended beside them. One bridge stopped 0.22 um short of the ring side that the wider one had overlapped. A strap now
starts where the pad's own TopMetal2 pin shape does, and a strap or bridge that would end under 2 um from a shape of
its own net is widened to meet it (``57486fb``).

A run of the kit's main deck, restricted to the TopMetal1, TopMetal2, TopVia1 and TopVia2 tables, on that GDS then
found 1,976 TopVia2 markers (TV2.a, TV2.b) at the five VDD pads. The strap's via array on the rail crowded the cuts
with which the VDD pad joins its own TopMetal2 plate to the rail. Sign-off's DRC takes the kit's I/O cells as black
boxes, so it had not seen them on the earlier layouts either, where no strap sat over a VDD pad's rail. The strap now
puts no via on a rail that the pad covers with its own TopMetal2 (``7d4c57b``), and the same four tables then passed
on the rebuilt GDS::

    ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅
    Total DRC Run time: 91.99 seconds

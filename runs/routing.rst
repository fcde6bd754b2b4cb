Clock trees, routing and GDS
============================

``make layout layout-eco`` took the placed design (``4_place``) through the clock trees (``5_cts``), global and
detailed routing (``6_route``), fill cells and the GDS (``6_final``) and one ECO round (``7_eco``), on eight threads.
Every stage from the tree on times the flow constraints and the shift mode at the slow and the fast corner together.

Clock trees
-----------

The register trees are built with a fanout of 8 at the leaves and a leaf slew of 0.25 ns at the slow corner. The
SRAM clock pins are taken off the core clock before the tree is built and get their own branch from the pad (root,
three trunk repeaters, one buffer a column, one a macro). That branch alone reached the SRAMs 0.83 ns ahead of their
read registers, and one repeater ahead of the register tree's root brought the lead to 1.03 ns on estimates. On the
routed and extracted layout the lead is 1.01 ns at the slow corner, with at most 0.063 ns of slew at the SRAM clock
pins. No hold cell sits at an SRAM input.

The first tree was judged on the platform's wire values and then on an extraction without ``-for_timing``, which
hands the timer no parasitics at all, so the latencies read 1.0 ns and the SRAM inputs missed hold by 0.56 ns. With
the extraction handed over, and with estimates on the extraction rules, the two agree within 0.03 ns.

Shift mode
----------

The flow constraints leave the test pins free and take hold off them, so the first routed layout missed hold in
shift mode by 1.49 ns at 5,500 endpoints (scan_enable and the scan inputs change right after the shift edge). The
shift constraints are now a second mode in the same session, and hold repair mended all of them, in a trial
with 217 cells, most near the root of the scan_enable tree and at the scan inputs.

Fill
----

The kit's metal fill (1 um squares 1.5 to 2 um apart) left the routed core at 11 to 19 % on Metal2 to Metal5 in
800 um windows, and the kit's density deck failed MFil.h in 26 windows. The core now gets its metal fill in the
database (squares of 1 to 4 um at the rules' 0.42 um), kept out of the process monitor keep-out, and the kit's fill
covers the rest of the die. The kit's Activ and GatPoly fill flattened the whole die and was stopped after ten
minutes at 17 GB, so an own script fills Activ and GatPoly between the cells. The kit's density deck
(``run_drc.py --density_only``) then passed on ``build/layout/6_final.gds``: Activ 39.2 %, GatPoly 20.4 %, Metal1 to
Metal5 44.5 to 57.7 %, TopMetal1 49.6 %, TopMetal2 41.7 % of the die.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - func setup / hold, slow
     - func hold, fast
     - shift hold, slow / fast
   * - 5_cts
     - estimates
     - 0.485 / 0.246
     - 0.099
     - 0.246 / 0.099
   * - 6_route
     - extracted
     - 0.795 / 0.237
     - 0.111
     - 0.282 / 0.111
   * - 6_final
     - extracted, with fill
     - 0.638 / 0.279
     - 0.111
     - 0.279 / 0.111

Capture and MBIST equal func, and TNS is 0.00 in every mode and corner. Sign-off's ``slack``, ``electrical`` and
``clocks`` checks pass on ``6_final`` (setup 0.992 ns, hold 0.111 ns). Its first run failed ``electrical`` on two
A_DOUT pins at 80.5 fF against 64 fF, which detours in the SRAM channels cause and only routed wires show. A round
of repair on extracted wires in ``6_route`` mended them.

Not run: drc (beyond density), lvs, antenna, routing, power and ir of sign-off.

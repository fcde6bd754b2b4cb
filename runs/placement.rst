First placement with scan
=========================

``make place`` took the 8-lane netlist through the floorplan, the pads, the power grid, the SRAM farm, the scan swap,
a first global placement, the chain stitch and a second placement with repair, in about 30 s on eight threads. The
floorplan came from the netlist as the specification derives it (``build/layout/floorplan.txt``)::

    standard cells in the netlist       612548.7 um2
    scan swap of 6412 flops              93071.5 um2
    9 macros                            717479.1 um2
    core side sqrt(area / 0.53 + 300.0^2)   1665.93 um
    starting utilization               52.93 %
    die                               2398 x 2398 um

Timing was read in each mode at the slow corner with ideal clocks, the flow's constraints and 5% derates::

    func     worst slack max 0.31   min -0.50
    shift    worst slack max 2.40   min  0.23
    capture  worst slack max 0.33   min  0.23
    mbist    worst slack max 0.31   min -0.50

Setup meets the 8.51 ns clock in every mode, against the aim of a worst slack no worse than -0.43 ns at this stage.
The hold misses in func and mbist are left to the clock tree and hold repair, which come next. The worst recovery
path runs from the ``test_mode`` pad through the core reset's test multiplexer and 22 buffers to the window history
flops, 6.16 ns against the 8 ns bound.

The placement holds 44,248 instances, and the design area of 1,470,003 um2 fills 53% of the core by the tool's own
count. The floorplan and scan check passed with four chains of 1,603 flops each, no scan flop off a chain and no
TopMetal2 pair closer than 5 um.

A guide region that held the window registers and lanes in the middle of the free area was tried on an earlier
netlist. It raised the wire length from 2.54 M to 3.25 M um and the worst setup slack went from 0 to -0.17 ns, so
the datapath is left to the placer.

Not run at this stage: the clock trees, hold repair, routing and anything after it.

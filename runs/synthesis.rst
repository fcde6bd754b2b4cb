Synthesis and lane count
========================

The lane count is the parameter that moves the size most. We synthesized the whole chip at each accepted value with
``make lanes`` (the flow's constraints, slow corner, technology LEF for wires) and took the one whose cell count
lies nearest the planned 32,000. Counts are standard cells of ``build/lanes-N/synth/trg_chip.v`` from
``checks/cell_count.py``; the 72 pads and nine SRAMs are not counted.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - area (um2)
     - cells without buffers and ties
     - area without buffers and ties (um2)
     - registers
   * - 8
     - 37,545
     - 612,375
     - 36,196
     - 599,656
     - 6,491
   * - 12
     - 40,389
     - 650,388
     - 38,967
     - 636,831
     - 6,739
   * - 16
     - 45,615
     - 709,032
     - 44,060
     - 694,232
     - 6,987

We set ``LANES = 8``. All three lie above the estimate, so the nearest is the smallest. An earlier build of the same
day, before the RTL was complete, gave 46,642, 49,839 and 54,675: the counts follow the RTL and are estimates until
RTL freeze.

Timing at synthesis
-------------------

At 8 lanes synthesis reports the 8.51 ns clock missed by 0.01 ns by its estimate of the layout. Its own report with
ideal clocks, wires by fan-out and no repair shows a worst slack of -1.40 ns and a total of -168 ns, on lane
accumulators and products behind the lane controls (``u_dct.acc_first``, ``u_dct.coef_step``), which fan out to
every lane and are left to placement to buffer. After placement with repair (``make place``, same day) the worst
setup slack in functional mode at the slow corner was +0.27 ns, with ideal clocks.

Equivalence
-----------

The first proof of the placed netlist found 6,178 points that differ. The checker had taken the pad cells as boxes,
compared at their pins, so the constants on ``test_mode`` and ``scan_enable`` did not reach the scan-out
multiplexers and the scan enables behind the input pads. We gave the check a model of the signal pads
(kept with the tool settings in ``tools/``) and dropped the supply pads from both designs, and the placed netlist was then proved
equal to the RTL in about 20 s. A netlist with one XOR gate turned into an XNOR was not proved equal (exit 2, no
proof), so the job does not pass a changed netlist.

What was not run: synthesis at the fast corner, and the whole sign-off run.

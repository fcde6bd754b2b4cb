Spare cells, keep-out halo and own bond pad
===========================================

Release 1.0 had no spare cells, let the NWell and pSD of the cells at the keep-out's east edge reach into the keep-out,
and used the flow platform's bond pad, whose opening stood 8.1 um from the I/O cells' Activ with TopVia2 under it.
These runs took the layout to release 1.1. Each started from the floorplan, since all three changes are made there.

Spare cells
-----------

``flow/spares.tcl`` places the clusters in the floorplan, before global placement, and fixes them. The first layout
put one cluster at the west end of each SRAM row gap, next to the pin channel. Placement then missed setup by
0.53 ns in the functional mode, against +0.31 ns in release 1.0 (``make place``, ideal clocks)::

    Startpoint: u_core.u_trace.g_pmt[1].g_segment[1].u_sram.u_macro
    Endpoint: u_core.u_trace.g_pmt[1].g_segment[1].u_sram.read_data[2]$_DFF_P_
       6.71    6.71 ^ .../u_macro/A_DOUT[2] (RM_IHPSG13_1P_512x32_c2_bm_bist)
       0.30    7.29 v _56395_/Y (sg13g2_a22oi_1)
       0.76    8.05 ^ _56396_/Y (sg13g2_inv_1)
      -0.53   slack (VIOLATED)

The read multiplexer ``_56395_`` had been placed at x = 1,955 um, in the control strip, while its SRAM and register
stand at x = 1,470 um. The cluster sat exactly where the channel opens into the row gap, which is where the read
logic of the two SRAMs beside the gap is placed, and the legalizer pushed the overflow far away. With the gap
clusters moved to the middle of each gap, placement gave +0.26 ns, and the read path was no longer the worst.

The clusters at the ends of the channels first also replaced the grid points within half a pitch of them. That left
42 cells, and then 7, more than 150 um from a cluster under the stack. Grid points are now only compared with each
other. The first cluster also had an OR2. With it, 912 spare cells were 2.03% of the placed cells at placement, over
the 2% aimed at, so it was dropped (the AOI21 and AND2 with an inverter give an OR).

Floorplan check on the final DEF of the release layout (``make floorplan-check-final``)::

    spare cells in the floorplan: 855 in 57 clusters
    spare cells lost since the floorplan: 0 of 855 []
    spare cells moved, resized or not fixed: 0 []
    spare inputs tied by the clusters' tie cells, outputs open: 0 faults []
    spare flops on the scan chains: 0 []
    spare cells in the keep-out, an SRAM halo or a pin channel: 0 []
    every cell outside the pin channels within 150 um of a spare cluster's centre: farthest 147.2 um (_44807_)
    every cell in the pin channels within 270 um: farthest 260.8 um (rebuffer2246)
    spare cells 855 of 47729 placed cells, fill aside: 1.79% (aimed at 1 to 2%)

The cells in the SRAM pin channels stay beyond 150 um, since no cluster may stand in a channel, an SRAM halo or the
keep-out, and the channels run along the SRAMs' 416.6 um sides. The check now also gives, for the farthest cell in a
channel, the nearest place where a cluster clear of those areas could stand. On the final layout of the release run of
``7055d1c``::

    every cell in the pin channels within 270 um: farthest 257.8 um (rebuffer2245)
    nearest that a cluster clear of the barred areas can stand to that cell: 210.6 um

So no placement of the clusters brings that cell within 210 um; the clusters in the middle of the row gaps leave it at
257.8 um, and clusters at the row-gap ends next to the channels displaced the SRAMs' read logic (above).

The ECO round on the routed database (``make layout-eco``) kept them too: the same check on ``7_eco.def`` found
none of the 855 lost or moved. Its bad case loses ``spare_c00_a21oi_2`` and moves ``spare_c56_xor2_1`` by 4.8 um, and the check names both and
nothing else. The stuck-at generator first stopped on the spare flops' tied clocks and, after the spare class was
added, on a chain whose last flop also feeds functional logic that passes its value in shift mode::

    ATPG FAIL: no scan-out port found for the chain ending in u_core.u_spi.u_input_sync.sync_stage2[0]$_DFF_P_

The scan-out search now follows every sensitized path, breadth first, to the first output port.

Keep-out halo
-------------

The placement blockage now reaches 2.40 um beyond the keep-out's north and east edges, and the rows stop there. The
keep-out search of the hand-off GDS now fails on every drawn layer inside the keep-out and on NWell nearer than
1.8 um to it. On the release 1.0 GDS (``make keepout-check-reference``) it fails::

    FAIL keep-out: pSD.drawing (14/0): 11.25 um2 inside, from (665.210, 366.660) to (665.280, 666.660) um
    FAIL keep-out: NWell.drawing (31/0): 38.82 um2 inside, from (665.040, 368.410) to (665.280, 666.660) um
    FAIL keep-out: NWell.drawing (31/0) 0.000 um from the east edge, nearer than 1.800 um, ...

On the release 1.1 GDS it passes, with the nearest NWell 2.160 um east of the keep-out and 4.140 um north of it.

Bond pad
--------

``flow/bondpad.py`` draws the bond pad from the kit's pad rules: 70 x 77 um of TopMetal2, a 65.7 um square opening
with 2.15 um of TopMetal2 round it (2.1 um asked), fill exclusion over it on the lower layers, and nothing below
TopMetal2. Its inner 7 um were the joint to the pad cell's pin and the metal exit of Pad.fR. On a test die of 16 pads
with the chip's tightest pitch, run through the same merge, seal ring and fill, the kit's main deck gave no Pad marker
with this pad against 240 Pad.fR markers with the platform's, and the extra deck none against 4 Pad.d1R and 576
Pad.kR. The opening stands 15.15 um from the I/O cells' Activ and 28.75 um from the seal ring.

The first GDS of the chip placed the bond pads of the west, north and east sides over their pad cells; only the
south side, unturned, was right.
The GDS merge reads LEF paths from the DEF's folder, so the relative path of the new LEF was not found, and it made
an empty cell of zero size with only a warning::

    Warning: Macro not found in LEF file: trg_bondpad - creating dummy macro

Sign-off's lvs caught it::

    fail gds/cells: 74 cells differ between the GDS and the database: IO_BOND_u_pad_e_interrupt (trg_bondpad) is not
    at (2296.50, 1067.00) in the GDS, ...

The 831 markers that sign-off noted in release 1.0 and did not count were Pad.fR on Metal2 to TopMetal2 (Metal2
444, Metal3 to TopMetal1 72 each, TopMetal2 99): the rule asks every metal that leaves a pad's dfpad area for 7 um of
exit, the platform's bond pad carries Metal2 to TopMetal2 over its whole dfpad, and the I/O cell's pad pin beside it
is only 3 um deep on each metal. The new pad has no metal below TopMetal2 and brings its own 7 um of TopMetal2.

The merge now takes absolute LEF paths and stops on a missing one. With the GDS merged again, sign-off's drc passed
with the bond pad checked inside (it is no longer among the black boxes) and without the note of 831 uncounted Pad.fR
markers that every earlier run carried, and lvs passed 24 of 24 items.

Listed as a ``[[macro]]`` with its LEF, GDS and SPICE netlist alone, the bond pad failed sign-off's macros check for
want of a Liberty view and a model. With both added, equiv failed instead, since the bond pads are not in the
synthesized netlist::

    fail macros: only in the final netlist: IO_BOND_u_pad_e_interrupt (trg_bondpad), ... and 67 more

Without the ``[[macro]]`` entry, with the LEF among the platform LEFs as the platform's bond pad was, macros and equiv
pass.

The first release run of 1.1 (``make signoff`` in a fresh clone of ``a074f56``) gave SIGNOFF PASS, and then its last
step, each supply pad's share of the current in sign-off's drop run, failed::

    VDD     u_pad_e_vdd_0   10.080  42.7
    VDD     u_pad_n_vdd_0   13.540  57.3
    VDD     u_pad_s_vdd_0   0.000   0.0
    VDD     u_pad_s_vdd_1   0.000   0.0
    VDD     u_pad_w_vdd_0   0.000   0.0
    FAIL pad currents: VDD: the pads carry 23.62 mA, not the 36.67 mA that the cells draw

In the drop run's current file, every bond pad on the east and north sides is joined to its pad cell's pin by a
segment from the pin's node, 1.5 um inside the pad cell, to the bond pad, and carries the pad's current. On the south
and west sides the bond pad's nodes end at its own edge and no segment reaches the pin, so those pads fed nothing.
The layout was joined there (the bond pad's TopMetal2 abuts the pin's, and lvs passed), but the drop analysis joins
shapes that only touch on one side and not on the other. The bond pad now lies over the pin's whole 3 um depth
(70 x 80 um, placed 3 um further in), which every extraction reads as one shape. Where the other 13 mA of that run
entered the grid was not traced.

With the overlap, sign-off's drop run feeds each supply at its port, which now covers the pad cell's pin, and the
pin carries the current through the pad cell as one node: no current leaves any bond pad, and the current appears at
the pin's shapes inside the cell. The report now takes each supply pad's cell with its bond pad as the feed box. On
the final layout (``59190a6``)::

    VDD     u_pad_e_vdd_0   10.269  27.8
    VDD     u_pad_n_vdd_0   13.647  36.9
    VDD     u_pad_s_vdd_0   1.611   4.4
    VDD     u_pad_s_vdd_1   4.003   10.8
    VDD     u_pad_w_vdd_0   7.435   20.1
    VDD     total   36.966  100.0
    VSS     total   39.013  100.0
    FAIL pad currents: VSS: the pads carry 39.01 mA, not the 36.67 mA that the cells draw

The VDD shares are within half a point of release 1.0's (27.7, 37.0, 4.6, 11.1 and 19.6%), and all five pads feed.
The report counts every segment that leaves a box, so current that runs along the pad ring's rails through a pad
cell from another pad is counted there too; on VSS that makes 6% more than the cells draw, over the report's 5%.
The drop file has no node voltages that would give each segment's direction, so a box cannot separate it. The drop
on VDD rose from 0.300% to 0.335% with the change.

The report now counts at the nodes where the supply enters instead of across a box's edge. In the current file, one
node of each supply pad cell on each of Metal3, Metal4, Metal5 and TopMetal1 (and TopMetal2 on VDD), at the pin's
centre line, has segment currents that no signing balances, while every other node in a pad cell balances: a pad
cell draws no current, so those are the nodes that the drop run joins to the bond pad, held at the supply, by a link
that the file does not list. Such a node stands next to the supply, so every segment at it carries current away from
it (towards it on VSS), and the pad's current is the sum over them. Current passing along the pad ring through the
cell no longer counts. On the same drop run of the final layout (``59190a6``)::

    VDD     u_pad_e_vdd_0   5       10.269  27.8
    VDD     u_pad_n_vdd_0   5       13.647  36.9
    VDD     u_pad_s_vdd_0   5       1.611   4.4
    VDD     u_pad_s_vdd_1   5       4.003   10.8
    VDD     u_pad_w_vdd_0   5       7.435   20.1
    VDD     total   25      36.966  100.0
    VSS     u_pad_e_vss_0   4       7.866   21.5
    VSS     u_pad_n_vss_0   4       5.922   16.2
    VSS     u_pad_s_vss_0   4       8.509   23.2
    VSS     u_pad_s_vss_1   4       5.137   14.0
    VSS     u_pad_w_vss_0   4       9.233   25.2
    VSS     total   20      36.667  100.0

VSS now sums to the 36.67 mA that the cells draw (44.00 mW at 1.2 V in the drop run's own log) and VDD to 0.8% more;
the report passes. The VDD figures are those of the box count, since no VDD current passed along the ring there; the
0.30 mA over on VDD was not traced. Two readings of the same files agree: each pad cell's terminal in
the drop run's voltage file stands 2 to 14 uV off its bond pad's voltage (the file gives 1 uV steps), in the same
order as the pads' currents, and a closed line drawn round the core between the pad ring and the core ring crosses 36.67 mA of
VSS current.

ADC capture clock
-----------------

The first whole run on the new layout failed clocks at the slow corner in three modes::

    fail port_skew/func/slow_1p08V_125C/adc_clk: 0.80303 ns (at most 0.75),
    u_core.u_capture_pmt3.upper_low[0]$_DFF_N_/CLK at 2.453, mean 1.65; 22 of 72 port registers over

Release 1.0 had passed at 0.627 ns and the first 1.1 layout at 0.656 ns. The ADC clock pad passes a rising edge in
0.14 ns and a falling one in 1.32 ns at the slow corner with the port's 1 ns input transition, so the 36 falling-edge
capture flops (bits 11..6) sit about 1 ns after the 36 rising-edge ones (bits 5..0), and the mean lies between the two
groups. Small changes of the tree moved the worst one across the limit. The clock tree stage now buffers the leaf
nets of the rising-edge capture flops, one stage at a time, until the two groups' mean arrivals lie within 0.5 ns::

    ADC capture groups 1.036 ns apart before, 0.492 ns after 5 buffer stages (slow)

The first buffers were of size 2. On the layout with the overlapping bond pad the tree stage came out differently
(the groups 0.855 ns apart before the buffers), and sign-off's clocks check failed the clock-pin slew at the typical
corner::

    fail slew/func/typ_1p20V_25C: 170.15 ps (at most 150), u_core.u_capture_pmt1.sample_high[8]$_DFF_P_/CLK;
    5 of 6495 pins over

The flow's own clock-slew report had shown 199 ps there. With size-4 buffers three stages bring the groups from 0.855
to 0.466 ns apart, and the flow's report gives 115 ps at that pin.

Results of the release run are in ``release11.rst``.

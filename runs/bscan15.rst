Boundary scan on the rebuilt layout
===================================

Release 1.5 adds the boundary-scan register (47 cells), EXTEST and SAMPLE/PRELOAD, a released ``tdo`` and a BSDL
file. The layout was rebuilt from the changed RTL on the floorplan, pad sites, keep-out and macro places of 1.4. It
was built twice. The first layout failed two own checks of its test patterns, and the second, with the memory-test
mode flop at the head of its scan chain, is the release layout (Test patterns, below). The figures come from the
development build of ``0ab5a2e``, which ran ``make views``, a whole sign-off run without ``--release`` and the own
scripts on the final design, unless a line names the first layout.

Constraints
-----------

The boundary pins take no ``tck``-relative delay. ``adc_clk`` to ``tck`` has the 8 ns maximum delay with no hold
check, as ``adc_clk`` to ``core_clk`` has, in every mode where ``tck`` is defined. The first layout kept the hold
check in shift mode, and hold repair there put delay cells on the PMT pins' wires to their observe flops until the
8 ns bound was left with +0.025 and +0.059 ns. In shift mode the TAP is held in reset, so no boundary cell captures,
and the hold check on that crossing was dropped there too.

The first crossing list named every input as a source of the boundary cells, which made ``tdi`` asynchronous to
the TAP. The list now names the pins and the core registers that reach a boundary cell one by one, and lists the
update stages and the EXTEST select into the four output pins on their own. ``make boundary-paths`` reports the
paths that these bounds stand in for, on the final layout with the extraction of the views (functional mode)::

    BOUNDARY PATH pmt1_high[0] to its observe flop   arrival   6.184 ns  required   7.802 ns  slack   1.618 ns
    BOUNDARY PATH rst_n to its observe flop          arrival   1.735 ns  required   7.802 ns  slack   6.068 ns
    BOUNDARY PATH update flop to trigger_threshold   arrival  57.220 ns  required  63.584 ns  slack   6.364 ns
    BOUNDARY PATH adc_clk to tck, worst              arrival   6.342 ns  required   7.833 ns  slack   1.491 ns
    BOUNDARY PATH tdo enable to tdo                  arrival  57.288 ns  required  59.745 ns  slack   2.457 ns
    BOUNDARY PATH boundary chain, fast               hold slack   0.134 ns

The update path leaves the falling ``tck`` edge at 50 ns and spends 4.46 ns in the output pad into 10 pF, so the pin
is valid 7.2 ns after the edge, against the 40 ns of the JTAG rule. The worst ``adc_clk`` to ``tck`` path is
a PMT pin into its observe flop (1.491 ns), which leaves each PMT pin within 6.4 ns of its ADC window there.

Placement and clock trees
-------------------------

``flow/boundary.tcl`` places each boundary cell in the core's edge in front of its pad, found from the pad instance,
and fixes it. The first version chose the row by the cell's y alone, and on the east side the SRAM stack splits the
rows, so cells landed in a row segment behind the stack. Rows are now found by both coordinates. The floorplan check
on the placed and the final DEF (``make floorplan-check``, ``make floorplan-check-final``)::

    farthest boundary cell from its pad, the keep-out cases aside: trigger_threshold, 31.0 um
    boundary cells in the keep-out or its halo: 0 []
    boundary chain from u_pad_e_tdi holds 47 of 47 cells (47 expected)
    boundary chain in ring order by placement, steps back: 0 []
    longest shift wire pmt3_high_0 to pmt1_high_0: 603.4 um (limit 648.8 um, the ring distance of their places and 44 um)
    starting utilization 52.07% of the core less the keep-out (target 53% +-1), without the spare cells
    spare cells in the floorplan: 798 in 57 clusters
    every cell outside the pin channels within 150 um of a spare cluster's centre: farthest 147.0 um (_37928_)
    every cell in the pin channels within 270 um: farthest 260.1 um (u_core.u_trace.write_word\[1\]\[26\]$_DFF_P_)
    spare cells 798 of 45063 placed cells, fill aside: 1.77% (aimed at 1 to 2%)
    floorplan check: 0 failed, 0 pending

The four pads in front of the keep-out (``pmt1_high_0``, ``pmt1_high_1``, ``pmt3_high_0``, ``pmt3_high_1``) have
their cells at the halo's edge, 5.7 to 21.8 um along from it. The spare clusters lost their 4x inverter (14 cells a
cluster, 798 cells), since 855 spare cells were 2.07% of the placed cells in 1.4 and the boundary cells add to the
count. At placement they are 1.94%. Both pending floorplan items of 1.4 are met on the 1.5 placement and left the
pending list.

The observe cells of ``core_clk`` and ``adc_clk`` hang behind their own buffers on the pad nets. The clock stage
takes both buffers off the pad nets while the trees are built and puts them back after, so that they are never a
sink of a tree. The first run left them on and the tree builder hung the ``core_clk`` buffer on a leaf of the
register tree. The register tree's root is now found by the register clock pins that each load of the pad net
reaches, not by its place in the net's pin list (B5). The clock stage's log::

    clock observe buffer u_bsr_adc_clk_buffer back on pad net _00369_
    clock observe buffer u_bsr_core_clk_buffer back on pad net _00409_
    core clock pad net load clkbuf_0__00409_/A: 6165 register clock pins
    core clock pad net load u_bsr_core_clk_buffer/A: 0 register clock pins
    register tree root: clkbuf_0__00409_/A with 6165 register clock pins
    ADC capture groups 0.761 ns apart before, 0.386 ns after 3 buffer stages (slow)
    SRAM clock at 1.172 ns, read registers at 2.154 ns: lead 0.982 ns with 0 delay stages, SRAM clock slew at most 0.063 ns (slow)

The SRAM lead needed no delay stage on this layout (1.135 ns with one stage on the first). The ``tck`` tree has 133
sinks round the ring, 26 leaf buffers and 15,146 um of wire. Its boundary flops see latencies from 0.95 to 1.19 ns
at the slow corner, and the hold along the boundary chain at the fast corner is +0.134 ns (above).

Routing and the flow's timing
-----------------------------

The final stage reports +0.262 ns setup and +0.120 ns hold in func, capture and mbist with the flow's own
extraction and the kit's cell Liberty (Timed replay, below, for the Liberty). Under the flow's merged constraints the
first layout reported -0.046 ns, on ``test_mode`` through the EXTEST select gate and the multiplexer to ``spi_miso``
and ``trigger_threshold`` (8.05 ns against the 8 ns that the flow puts on every path from the test pins), and the
release layout +0.034 ns. That bound only keeps the static test pins' wires short during the layout. The sign-off
modes take ``test_mode`` as a constant and do not time the path. The router leaves one short on TopMetal2 between
the VDD strap and the VDD pin of ``u_pad_e_vdd_0``, one net, which the kit's DRC deck does not flag (sign-off
``drc``, 3 of 3).

Sign-off, development build
---------------------------

A whole sign-off run without ``--release`` gave 28 passed, ``electrical`` open, and ``record`` failed on the setup
slack recorded from the first layout (``runs/signoff.csv`` now holds this run's figures)::

    PASS  slack        78 of 78 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  electrical   25 of 37 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_e_tdo/pad 1.035e+04 fF (at most 1e+04)
    figures: ... power_mw=34.389 period_ns=8.51 setup_slack_ns=0.6044 hold_slack_ns=0.12046 ...

The capacitance items are ``tdo``'s tri-state pad. Its Liberty pad pin has 0.345 pF (0.332 typical, 0.321 fast),
which the timer adds to the board's 10 pF, and its delay tables end at 10 pF. Each tri-state and bidirectional pad
of the kit (``sg13g2_IOPadTriOut30mA``, ``sg13g2_IOPadTriOut16mA``, ``sg13g2_IOPadTriOut4mA``,
``sg13g2_IOPadInOut30mA``) has tables to 10 pF and a pad pin of 0.17 to 0.37 pF, so none of them meets the check
with the specification's load, and the item stays pending. ``tdo`` meets its 40 ns output budget with 2.5 ns to
spare at the slow corner, on a delay extrapolated 3.5% past the table.

The first run of the gate-level check failed the ``resets`` runs from all ones and from random starts, on
``spi_miso`` at 101 ns: that run left ``trst_n`` high, so the EXTEST select and the update stages started at 1. The
bench now holds ``trst_n`` low from power-up, as the board's pull-down does (Peel-TRG hand-off notes, JTAG), and the
check passes 24 of 24.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (layout of 1.3)
     - 1.5
   * - synthesized cells (sign-off)
     - 34,328
     - 34,279
   * - placed cells, final
     - 45,738
     - 45,063
   * - starting utilization
     - 51.94%
     - 52.07%
   * - spare cells, share at placement and final
     - 855, 2.07%, 1.87%
     - 798, 1.94%, 1.77%
   * - setup, slow, func and mbist / capture (sign-off)
     - +0.654 / +0.939 ns
     - +0.604 / +0.682 ns
   * - hold, fast (sign-off)
     - +0.121 ns
     - +0.120 ns
   * - workload power (sign-off)
     - 34.10 mW
     - 34.39 mW
   * - hold cells, share of area
     - 2.54%
     - 2.64%
   * - wire length (sign-off)
     - 2,983,644 um
     - 2,975,986 um
   * - ADC capture window, port registers (sign-off, 0.75 ns allowed)
     - 0.59 ns
     - 0.614 ns (fast), 0.565 ns (slow)
   * - SRAM clock lead
     - not recorded
     - 0.982 ns, no delay stage

Test patterns
-------------

The first 1.5 layout failed two own checks on its final netlist, and both were traced before the layout was built
again.

Stuck-at faults by unit. ``u_core.u_trace`` fell to 97.611% against 98.728% in release 1.2 (limit 1.0 point), with
194 faults not detected against 54 in 1.4, all scan enables stuck at 0 that act only in shift. The generator starts
the chain test from X. A flop whose scan enable is stuck at 0 loads its functional input, which here reads its own
enable, clear and hold logic. When the flops of that logic sit behind it on the same chain, its unknown value shifts
into them and comes back, so the flop and the scan-out stay unknown for the whole test and the fault is not counted.
For 140 of the 151 trace flops that 1.4 saw and the first 1.5 layout did not, the memory-test mode flop
(``u_core.u_mbist.mbist_mode``), whose clear makes them known, had moved behind them on chain 0 (position 1562, one
trace flop at 998). The generator of this commit on the 1.4 netlist gives 1.4's figures, so the chain order was the
cause. The stitch now puts the mode flop at the head of its chain's core part. Starting the chain test from the state
after a reset would see about 1,400 more of these faults, but needs a reset pulse in the protocol, the replay and the
tester, and was not tried.

Transition injection. A slow-to-fall fault on ``u_window.window[1][2][18]`` CLK, counted detected by pattern 14, did
not act in the replay. The generator graded a slow fall on a clock pin as merged pulses wherever a flop below the pin
captured a new value. Where a clock gate above the pin is closed at the launch edge, the pin does not pulse then and
the flop sees one normal capture pulse, so the fault does nothing, as the replay showed. A slow fall is now counted
only with every clock gate above the pin enabled in the launch frame. On the first layout's 1,366 patterns that took
630 collapsed classes (721 faults) off the detected count, 91.77% to 91.45%.

The rebuilt layout also ended in an internal error of the router in the third round of its repair on extracted wires,
after the second round had been undone. The first round held both margins (setup +0.181 ns, hold +0.121 ns in the
router's extraction), so the repair now makes two rounds at most.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5, first layout
     - 1.5, mode flop first
   * - stuck-at test coverage, patterns
     - 98.00%, 623
     - 97.97%, 621
     - 98.09%, 634
   * - ``u_core.u_trace`` stuck-at coverage, not detected
     - 99.326%, 54
     - 97.611%, 194
     - 99.542%, 37
   * - faults acting only in shift
     - 
     - 3,544
     - 3,291
   * - transition test coverage, patterns
     - 92.02%, 1,442
     - 91.77%, 1,366 (old clock-pin grading)
     - 91.52%, 1,398

The transition faults of the release layout (1,398 patterns, 91.52%) were replayed with no mismatch, and 20 of 20
injected detected faults were seen. Against the first layout's patterns the fixed grading alone gave 91.45%.

Coverage by unit against release 1.4 (``tests/cases/atpg_units/release14.tsv`` and ``release14_transition.tsv``, from a
fresh build of ``7725e32`` that gave 98.00% and 92.02% again). For stuck-at faults every change lies in the class that
acts only in shift, which follows the chain order as above: units whose flops now have their enable logic behind
them lost (``g_pmt[*].u_merge`` 99.410% to 98.285%, ``u_tot`` 95.973% to 94.518%, ``g_raw_slot[*]`` 98.946% to
97.951%), and others gained (``u_timestamp`` 94.724% to 97.388%, ``u_crossing`` 98.243% to 99.470%, the DCT lanes
98.807% to 99.424%). The total rose from 98.00% to 98.09%, with 3,291 faults acting only in shift against 3,456. The
own check by unit against release 1.2 passes on the trace units, which it guards. For transition faults the total
fell from 92.02% to 91.52%: 599 more slow clock pins are counted not detected by the corrected grading (31 to 630,
``g_raw_slot[*]`` 98.38% to 79.25%, ``u_dct`` 95.57% to 94.18% and ``u_shape`` among them), and the faults that SAT
did not try within its limit rose from 13,077 to 13,463, which moves units by up to 2 points either way
(``u_regs`` 82.03% to 80.05%, ``u_baseline_high`` 98.39% to 99.23%).

Timed replay
------------

The timed replay's sample now starts with a path-delay pattern. ``checks/atpg_timed/path_pattern.py`` takes the
worst ``core_clk`` paths of the capture mode from ``sdf.tcl`` and tries them from the worst, robust first, on both
frames with every flop free. On the first layout the four worst had no test, two because their side inputs cannot
pass the edge and two because their own edges cannot occur together, and the fifth had a robust test. On the release
layout the 32 worst, from the DCT's PMT registers into the window sums, are all false in that way, so the search now
takes up to 200 paths. The 33rd, ``u_spi.bus_address[1]`` to ``u_regs.read_register[1]`` (slack 0.546 ns in the
timed script), has a robust test::

    TIMED PATH PATTERN: path 33, robust, pattern 1398, end chain 0 cycle 285, start chain 0 load cycle 312, need 7.189 ns
    ATPG REPLAY PASS: 7 patterns, 12848 shift cycles, 88 s
    ATPG REPLAY FAIL: 7 patterns, 12848 shift cycles, 83 s; first mismatches: pattern 1 chain 0 cycle 285: expected 0, seen 1

The sample passes with the pulses 8.51 ns apart and fails at 6.9 ns on the path's end flop, which the target
requires. On the first layout the simulator's flop still captured about 0.13 ns inside the need (its setup check
only reports), so the close spacing stays some 0.3 ns inside it.

The gap between the timed script's slack and sign-off's comes from the cell Liberty. The flow, the SDF and
``sdf.tcl`` read the kit's slow Liberty, which gives every input pin a capacitance range, and the timer takes its
upper end for late arrivals. Sign-off reads the flow platform's copy, whose ranges are the nominal value. On the
timed script's worst path of the first layout (``g_pmt[2].u_merge.s1_diff_low[8]`` to ``s2_product[18]``)::

    item (ns)                          timed script   sign-off   difference
    launch clock at the start flop        2.3902       2.3610     +0.0292
    cell delays, clock pin to D           7.1463       6.8358     +0.3105
    wire delays                           0.0866       0.0849     +0.0017
    capture clock at the end flop         2.0628       2.0928     -0.0300
    clock reconvergence credit            0.1718       0.1445     +0.0273
    library setup time                    0.3357       0.3332     +0.0025
    slack                                 0.5304       0.8773     -0.3469

Swapping the Liberty in either session gives the other's slack within 0.1 ps, and the kit's file with only its
range lines removed gives sign-off's. The SPEFs of the views, of a fresh extraction and of sign-off differ only in
their date line, so the last record's guess (the slow SPEF's capacitance scale) was wrong. On the release layout the
two read +0.353 and +0.682 ns for the capture mode at the slow corner. Which Liberty is right was not decided, and
1.4's pair was not measured again.

What was not run
----------------

- No timed gate-level run of the boundary register, so the decoded-select mutant, which only glitches tell apart,
  stays a listed equivalent.
- The timed replay ran at the slow corner only, and its five transition patterns are still chosen by the faults on
  the worst path of ``path.txt``, which is false.
- 46 scan-enable faults of clock gates that act only in shift were not analysed.
- Which cell Liberty is right for timing (kit or flow platform copy) was not decided.

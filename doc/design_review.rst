Design review
=============

Before design work the plan went through a design review against the requirements. Concrete cases were worked
through it step by step, covering area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans and the design's own hazards. Every fault below was shown by its failing case, and
the specification now carries the fix. A second round on the corrected plan found R12 to R15, and a review of the
first signed-off layout, its scripts and its run records found R16 to R20. A mask-assembly and hand-off review of
release 1.0 found R21 to R24. R25 is the TAP's update edge, listed as a known limitation up to 1.1 and fixed in
release 1.2. The plan for release 1.3, power recovery by clock gating, was reviewed before its RTL and gave P1 to P5.
The plan for release 1.4, at-speed transition patterns, was reviewed before its scripts and gave T1 to T4. The plan for
release 1.5, IEEE 1149.1 boundary scan, was reviewed before its RTL and gave B1 to B5. The plans for release 1.5.1 and
for release 1.6, the 1024-sample derivative ``trg_chip_1k``, were reviewed together before the derivative's RTL and
gave D1 to D7. A review of the reset crossings after release 1.5.1 found X1 and X2.

The last column names what covers each case. It records no result. Results are in runs/ and in the sign-off reports.
Bench runs are named by their plusarg, and ``checks/`` holds the project's own scripts. D1 to D6 are covered as
their last column says in the derivative's first full pass (``runs/derivative1k.rst``). D7's goal joins the
derivative's limits with closure, after that pass.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A trigger level lasts many samples. With 2-of-3 over threshold for six samples, each trigger cycle latched the
       time stamps again or restarted the delay, and a trigger during a running delay overwrote the pending event's
       stamps and type. A 120-sample time-over-threshold trigger with a delay of 450 closed its segment 570 samples
       after the event began. With two segments full, one pulse counted six lost events, and two overlapping delays
       could leave three segments full and none to write.
     - serious
     - An event starts only with no delay running and fewer than two segments full, and latches its stamps and type
       then. Later triggers only OR their type into the record. A lost event is counted once, on the trigger's rising
       edge.
     - ``+test=events`` (long pulses, a trigger during the delay, back-to-back events, triggers with two segments
       full), ``+test=workload``
   * - R2
     - Event A closes at address W and writing moves to a segment that still holds an old event or power-up contents.
       Event B, triggered at W + 100 with a delay of 100, closes at W + 200, so 312 of its 512 words are stale and
       nothing marks them.
     - serious
     - Each segment counts the words written since it became the write target, up to 512. The record holds that count
       with the end address.
     - ``+test=events`` (back-to-back events, the first event after reset, an event over stale words)
   * - R3
     - A register bit held the ADC domain in reset alone. Its toggle cleared from 1 to 0 while the core ran, so the
       core saw a change and loaded a stale or cleared bank into S0, a transfer accepted while the logic behind it was
       in reset. In one phase S0 loaded in two consecutive cycles, against the two-cycle spacing that the merge and
       STEP rely on.
     - serious
     - No reset of the ADC domain alone. ``rst_n`` resets both domains, the toggle and its synchronizer reset to the
       same value, and the core accepts vectors only after it has seen the ADC release through a synchronizer.
     - ``+test=resets`` (``rst_n`` in each phase of a transfer, alone and with ``trst_n``, from a random start, no
       vector accepted during or just after reset, first vector checked), the four-state reset simulation
   * - R4
     - The baseline started at zero. With a pedestal of 250 and a threshold of 100 the first sample is over threshold,
       so the baseline freezes at zero for good, 3-of-3 fires on every sample, two segments fill and every later
       trigger is lost. A pedestal step larger than the threshold does the same later.
     - serious
     - The baseline starts from sample 0, and a freeze lasts ``FREEZE_LIMIT`` samples at most.
     - ``+test=baseline`` (pedestal from reset, a pedestal step, a pulse longer than the freeze limit)
   * - R5
     - STEP was written with the clock ratio inverted, ``ceil((144 / LANES) x 117.5 / 40)``, which gives 36, 53 and 27
       samples at 12, 8 and 16 lanes instead of 5, 7 and 4. A parameter or model derived from it skips most windows.
     - serious
     - ``STEP = ceil((144 / LANES) x 40 / 117.5)``, with the cycle check of the specification (14, 20 and 11 cycles
       of samples against 13, 19 and 10 of evaluation).
     - elaboration check of STEP in rtl for 8, 12 and 16 lanes, ``tb/lanes.sh`` (model against RTL at 12 and 16 lanes, outside sign-off)
   * - R6
     - The shape bounds were fractions of X(1). X(1) is negative when the pulse sits in the later half of the window,
       and bounds of 0.2 and 0.8 of X(1) = -1000 give the empty range from -200 to -800, so a pulse triggers in only
       some of its windows.
     - minor
     - The bounds compare the sign-corrected X(k) with fractions of ``|X(1)|``.
     - ``+test=shape`` (pulses in both halves of the window), ``model/test_model.py``
   * - R7
     - The baseline difference was 18 bits signed (up to 131,071) while the merged value reaches 262,143. With a ratio
       of 48 and L = 4000 the value 192,000 was clipped by 32%.
     - minor
     - x is 19 bits signed, and the lane widths follow.
     - ``+test=threshold`` (full-scale low gain at the largest ratio)
   * - R8
     - A post-trigger delay that counts samples stops while the ADC clock is stopped, and the event then closes over a
       gap that nothing marks.
     - minor
     - The specification states that the delay counts samples and waits. The gap flag marks the first word after the
       stop.
     - ``+test=gap`` (ADC clock stopped during a delay)
   * - R9
     - The plan called every SRAM setup negative and the hold 0.85 ns. The Liberty gives up to 0.97 ns of setup on
       ``A_MEN`` and ``A_WEN``, and an address hold of 1.02 ns at 0.19 ns clock slew, 1.38 ns at 0.6 ns. A 0.5 ns
       clock lead plus 0.39 ns of clock-to-Q misses it by about 0.18 ns at the slow corner, with the 50 ps hold
       uncertainty, and by less at the fast one, so up to 792 SRAM inputs would need delay cells.
     - minor
     - Memory table corrected. The SRAM clock pins sit on an early branch about 1 ns ahead, with bounded slew, the bit
       masks are tied off, and up to 2.5% of cell area goes to the remaining SRAM hold cells, within the 8%.
     - sign-off timing (setup/hold, func and mbist, both corners), ``checks/hold_share.py``
   * - R10
     - Once the SRAMs are turned, 32 of their 36 VDD! stripes lie in a 38.8 um band beside the pin edge. TopMetal1
       straps at the stock 75.6 um pitch can miss that band, and the periphery is then fed through four stripes.
       Sign-off's grid check does not see it.
     - minor
     - A macro grid finds each macro's supply pins by query and puts a VDD strap across the band of short stripes, and
       straps for each net over the array.
     - ``checks/macro_grid.py`` (every VDD!, VDDARRAY! and VSS! stripe of every macro has a via to the grid), sign-off
       IR drop
   * - R11
     - The stage budget read 8.51 - 0.255 - 0.1 - 0.18 = 7.3 ns, which is 7.975 ns, and left out the 5% derate on the
       data path. A path sized to it needs 8.73 ns.
     - minor
     - The budget is (period - uncertainty - clock OCV - setup) / 1.05 less the clock-to-Q, about 7.0 ns of logic and
       wire.
     - sign-off timing (setup, func, slow corner, 5% OCV, routed and extracted)
   * - R12
     - With a pedestal of 50 on both gains and a ratio of 32, a saturated sample was merged as L x 32 with the
       low-gain pedestal still in it, an error of 32 x 50 - 50 = 1,550 counts.
     - serious
     - Six baselines, one per gain channel, are subtracted before the merge. The ratio multiplies the baseline-free low
       gain, and saturation is tested on raw H.
     - ``+test=threshold`` (per-gain pedestals with H saturating), ``+test=baseline``
   * - R13
     - One long trigger started a second event when its delay ended. Time over threshold with an occupancy of 13
       stays high for about 114 samples, so with a delay of 100 one shower made two events and filled both free
       segments.
     - serious
     - An event starts only on a rising edge of the combined enabled trigger. A trigger that is still high when a
       delay ends or a segment is released must fall first.
     - ``+test=events`` (a trigger still high when its delay ends, delay 0), ``+test=tot``
   * - R14
     - A flat window gives X(k) = 0 for every k. With both bounds at 0, their reset value, the inclusive bounds passed
       and the shape trigger fired with no pulse.
     - serious
     - A PMT passes only if ``|X(1)| > 256 x SHAPE_MIN``. The test is strict, so zero never passes.
     - ``+test=shape`` (flat input), ``model/test_model.py`` (a flat window gives X = 0)
   * - R15
     - MBIST overwrote trace segments that were still marked full, so the controller could read March patterns as an
       event with a valid record.
     - serious
     - MBIST entry clears the full flags, records, word counts and running delay. Triggers, trace writes and SPI trace
       reads are blocked until the SRAMs are back in functional mode.
     - ``+test=jtag`` (a segment full before MBIST reads as not full after it, trigger pins at 0 during the test)
   * - R16
     - The core ring met the pad ring only through the ring builder's straps on the west and east, and over both VDD
       pads there the builder had put a VSS strap instead. No core VDD pad and only two VSS pads had a strap of their
       own, so the current ran through the rails inside the I/O cells round the corners. The two south VDD pads
       carried 0.6% and 0.3% of the VDD current in the sign-off drop run.
     - serious
     - Every core supply pad has a TopMetal2 strap of its own to the ring side of its net, found by query, with a
       TopMetal1 bridge under the other net's ring side on the north and south. The rings stand 6 um off the core.
     - floorplan check (each core supply pad traced to its ring), sign-off ``ir`` with each pad's share of its rail
       (``make pad-currents``), drop at 1.25 x shift power fed at the bond pads (``make shift-ir``)
   * - R17
     - The workload added about 4 counts of noise to the high gain and 2 to the low gain, so most ADC bits stayed
       still. The drop target is set at 1.25 times the functional peak, and the power of such a workload can lie well
       under it.
     - serious
     - The workload runs full-scale noise on all six channels with every trigger enabled and the buffers writing. Its
       power was measured beside the old workload's, and the higher one is the workload.
     - sign-off ``power`` and ``ir`` on ``+test=workload``, the power of both workloads in runs/
   * - R18
     - Two mutants in the memory test's failing-SRAM priority and first-failing-SRAM field survived, because the pins
       cannot make one SRAM fail alone.
     - minor
     - A second bench forces read-data bits of one SRAM, then of two (one among SRAMs 4 to 7), during the memory test
       and reads the result over JTAG.
     - the fault bench listed under ``[[extra_bench]]``, sign-off ``mutants``, the final-netlist memory test with
       stuck bits in SRAMs 0, 4, 5, 6 and 7
   * - R19
     - The kit's extra DRC rules had never run on the layout, since the sign-off configuration leaves them out as a
       release does above 10,000 cells, and the README did not say so.
     - minor
     - The extra rules were run once on the closing GDS, and the README names the decks that ran and what they gave.
     - the run of the kit's extra rule deck on the closing GDS (runs/)
   * - R20
     - The outline was fixed at RTL freeze only in the floorplan script, so a run could grow the die unnoticed.
     - minor
     - The limits carry the frozen die area as a goal.
     - sign-off ``goals`` (``die_area_um2`` at most 5,750,404 um2)
   * - R21
     - The layout had no spare cells, so a logic fix found after masks would need every layer again.
     - serious
     - 57 clusters of spare gates and flops (855 cells) on a 208.4 um grid, in the SRAM row gaps and at the ends of
       the pin channels, placed and fixed in the floorplan with inputs tied and outputs open, off the scan chains.
     - floorplan check at the final stage (spares counted against the floorplan, ties, reach, share), its bad case
       with one spare lost and one moved (``make floorplan-check-final-bad``), the spare fault class of the stuck-at
       report and ``make atpg-spare-bad``, the spare map of ``make views`` and its bad case
   * - R22
     - NWell (0.24 um) and pSD (0.07 um) of the cells abutting the keep-out reached into it. The monitor's NWell may
       be on another net, and NW.b1 asks 1.8 um between NWell regions of different nets.
     - serious
     - A placement halo of 2.40 um on the keep-out's north and east sides, with the rows cut there.
     - the keep-out search of ``make views`` (every drawn layer, NWell at 1.8 um), its bad case with kit fillers
       placed as in 1.0, and ``make keepout-check-reference`` on the 1.0 GDS; the floorplan check (no cell within
       2.40 um)
   * - R23
     - The platform's bond pad abutting the I/O cells put their Activ 8.1 um from the passivation opening (Pad.d1R,
       11.2 um recommended) and TopVia2 under the opening (Pad.kR), and gave sign-off 831 noted Pad.fR markers.
     - minor
     - An own bond pad of TopMetal2 with the opening 7 um further out, no metal below TopMetal2, and its inner 3 um
       over the pad cell's pin.
     - sign-off ``drc`` and ``lvs``, the kit's extra deck on the closing GDS of 1.1, on the layout with the bond pad's
       first form and on a test die with the final one (runs/), and the supply pads' current report (runs/)
   * - R24
     - ``make signoff`` imported python-sat and compiled C++, which only the CI script installed.
     - minor
     - ``make deps`` installs the packages for CI and for a new machine alike, and ``make deps-check`` lists every
       program, module, variable and kit file that the flow needs.
     - ``make deps-check`` and its bad cases (CI), a fresh clone tried with an empty HOME (runs/)
   * - R25
     - The instruction register and the MBIST request took their new value on the rising TCK edge that leaves
       Update-IR or Update-DR (and Test-Logic-Reset), half a cycle after the falling edge that IEEE 1149.1 asks for.
     - minor
     - Release 1.2 clocks the five flops from the inverter that clocks the tdo flop, as a metal-only change on the 1.1
       routed database (Metal2, Metal3, Via1, Via2). From release 1.3 the change is in ``rtl/`` and the edge bench in
       ``tb/``.
     - for 1.2, the ECO's checks of its release commit (runs/, Release 1.2 ECO). From 1.3, the edge bench on the RTL
       and the final netlist and its failure on a rising-edge copy of the RTL (``make tap-edge-rtl tap-edge-final
       tap-edge-rtl-bad``)
   * - P1
     - The plan took "most flops see every clock edge" and asked for 15% less power. In 1.2, 3,739 of 6,412 flops
       already sat behind gates and each SRAM was enabled only on an access, so gating memories and operands saves
       nothing. The banks still ungated see about 1,780 idle flop edges a cycle, about 5 mW with the leaf buffers,
       against the 6.7 mW that 15% needs.
     - serious
     - The goal is 10% (39.9 mW), and only the banks still ungated are gated, each confirmed by its estimated saving
       in a per-instance breakdown of the 1.2 layout taken before the RTL changed. An idle edge costs 42.6 fJ there,
       not 25, so the planned banks came to 9.36 mW.
     - the breakdown of the 1.2 layout (``make power-breakdown``, runs/, Power breakdown of release 1.2), then the 1.3
       whole sign-off's power figures against it (runs/, Release 1.3 power recovery)
   * - P2
     - Read registers gated only in the cycle after an access never load in capture, because the macros are never
       accessed while ``test_mode`` is high. A stuck-at-1 on a write-data branch, seen in 1.2 through that macro's read
       register, is then observed by no flop, and about 5,000 to 7,000 faults of the SRAM inputs would go undetected.
     - serious
     - The read registers' gate opens in the cycle after a functional or BIST access of their macro and whenever
       ``test_mode`` is high.
     - stuck-at patterns on the 1.3 netlist, coverage against 1.2's, and the undetected faults of the SRAM wrapper and
       trace units compared with 1.2 (runs/, Release 1.3 power recovery)
   * - P3
     - With the whole MBIST engine gated by ``mbist_mode``, the engine could never leave idle, since it does so on an
       edge at which ``mbist_mode`` is still low. Busy and done would stay low for good after the TAP's request.
     - serious
     - The sequence state, request synchronizer, busy, done and result stay on the free-running clock. The march
       counters, BIST address and data and the compare pipeline are gated by ``mbist_mode``.
     - the memory test run twice after one reset on the RTL and the final netlist, and its failure on a copy with the
       sequence gated (``make mbist-twice-rtl mbist-twice mbist-twice-rtl-bad``), the bench's jtag run
   * - P4
     - The 1.2 function existed only as patches applied to copies. Rebuilt from ``rtl/``, 1.3 would update the TAP on
       the rising edge again, and the 1.2 ECO stage would rewire the 1.3 database's flops by name.
     - serious
     - Both 1.2 patches are folded into ``rtl/`` and ``tb/``. ``make signoff`` builds 1.3 alone, and 1.2 is rebuilt
       from its release commit.
     - the edge bench on the 1.3 RTL and final netlist (``make tap-edge-rtl tap-edge-final``)
   * - P5
     - With the SPI bank gated while chip select is high, the last falling SCK edge of a read loads bit 31 of the
       prefetched word into ``spi_miso``, and the clear on the synchronized chip select never runs. ``spi_miso`` then
       stays high while ``spi_cs_n`` is high, where the interface asks for 0.
     - minor
     - ``spi_miso`` stays on the free-running clock, outside the gated SPI bank.
     - a read whose next word has bit 31 set, with ``spi_miso`` checked low while ``spi_cs_n`` is high, on the RTL and
       the final netlist, and its failure on a copy with ``spi_miso`` gated (``make spi-miso-rtl spi-miso
       spi-miso-rtl-bad``)
   * - T1
     - The stuck-at pattern file has one cycle length and one pulse per capture procedure, and the replay bench pulsed
       at fixed times of 10 and 30 ns. Two pulses 8.51 ns apart could not be written. Put into the first or third
       capture cycle they come 10 ns after a ``scan_enable`` change, whose tree is timed only at 40 ns in shift, so far
       flops shift while near ones capture and a good die fails. A spacing of 40 ns is no longer at speed, and the
       zero-delay replay shows none of it.
     - serious
     - Both pulses lie in the second capture cycle (rise 10, fall 14.255, rise 18.51, fall 22.765 ns). A procedure line
       lists several pulses, and the replay takes every edge from the file. It fails a file whose launch and capture
       edges are not 8.51 ns apart or whose pulses come within 40 ns after a ``scan_enable`` change.
     - replay of every transition pattern on the final netlist with the file's edges (``make
       atpg-transition-replay``), and its failure on copies with the pair 40 ns apart, with the pulses 10 ns after the
       ``scan_enable`` change and with one expected bit flipped (``make atpg-transition-replay-bad``)
   * - T2
     - The only collapse routine joined a cell's faults of equal stuck-at function. On an AND2 with A held at 1 while B
       rises, the slow-to-rise faults at the output and at B are detected and the one at A is not, yet A/0, B/0 and
       the output's /0 form one stuck-at class, so A would count as detected. Every multi-input cell would gain such
       credit, and the coverage would be overstated by an unknown amount.
     - serious
     - Transition faults are collapsed only across nets with one driver and one reader and along buffers and
       inverters.
     - the transition fault count and coverage in the generator's report, and injected transition faults on inputs of
       multi-input cells in the replay, each counted detected one showing a mismatch (``make
       atpg-transition-inject``)
   * - T3
     - The plan allowed an ``adc_clk`` pulse pair for faults that only an ADC-domain launch excites. The bank input of
       the S0 multiplexer changes only on an ``adc_clk`` edge and only S0 (on ``core_clk``) observes it, so no such
       pair detects it, and the crossing has only an 8 ns max-delay bound and no period to run at. The generator would
       file these faults as redundant, which drops them from the denominator.
     - medium
     - No ``adc_clk`` pair. These faults form the class "not testable by launch on capture", kept in the denominator,
       and the report gives fault coverage beside test coverage.
     - the classes of the transition report, with this class counted and named
   * - T4
     - The worst capture path has +0.939 ns at the slow corner, about 7.2 ns of path. At 1.20 V and 25 C it takes
       about 4.6 ns, so with edges 8.51 ns apart only a defect over about 3.8 ns fails, while one over about 0.65 ns
       fails in the field at the slow corner.
     - medium
     - The hand-off notes give the test conditions (1.08 V, hot where the tester allows) and the capture-mode slack
       at the slow and typical corners.
     - hand-off notes, Test program, with the capture-mode slack of the release's sign-off
   * - B1
     - The plan timed the boundary pins with ``tck``-relative delays added by ``-add_delay``. A PMT pin launched at the
       falling TCK edge with 40 ns of input delay was timed against the next ``adc_clk`` edge, about -27 ns on all 36
       pins, and the 8 ns bound on ``rst_n``, ``pps`` and the SPI inputs counted the 40 ns (about -32 ns). Nothing
       bounded ``adc_clk`` to ``tck``.
     - serious
     - No ``tck``-relative delay on a functional pin. ``adc_clk`` to ``tck`` gets the 8 ns maximum delay without hold
       check, and the specification derives that the existing crossing bounds meet the 40% rule (PMT pin to observe
       flop within 8 - 4.5 ns, update flop to pin within 11.49 ns plus the tree latency). Sign-off's crossing list
       names the boundary flops before the reset and synchronizer entries.
     - sign-off ``slack``, ``constrained`` and ``crossings`` in all four modes on the 1.5 layout, and the reported
       paths from ``pmt1_high[0]`` and ``rst_n`` to their observe flops and from an update flop to
       ``trigger_threshold`` in the boundary-scan run record of release 1.5 (runs/)
   * - B2
     - The plan asked the board for a pull-up on ``trst_n``. With the JTAG header open in the field and ``tck`` tied,
       the TAP never resets, so the EXTEST select, the instruction and the MBIST request power up at random. The
       trigger pins then show the update flops' random values, or a memory test blocks triggers, until a power cycle.
     - serious
     - ``trst_n`` is pulled low on the board and driven high only by a probe, and pull-ups go on ``tms``, ``tdi`` and
       ``tdo`` only. The select is not cleared from ``rst_n``, because the tester drives ``rst_n`` as a boundary input
       in EXTEST.
     - the four-state reset check (``make reset-xcheck``) from X with ``trst_n`` low and ``rst_n`` pulsed alone on the
       1.5 netlist, and a gate-level start from all ones with the same sequence; sign-off's gate-level runs of the
       bench from random starts and from all ones, whose ``resets`` run holds ``trst_n`` low from power-up as the
       board does (it failed on ``spi_miso`` while it left ``trst_n`` high)
   * - B3
     - The select was set in Update-IR when the instruction was EXTEST and cleared only in Test-Logic-Reset. Loading
       BYPASS, IDCODE or SAMPLE after EXTEST left it at 1, so the trigger pins kept the update values, which the
       standard does not allow under those instructions.
     - medium
     - The select flop takes "the new instruction is EXTEST" on every falling edge in Update-IR, and 0 in
       Test-Logic-Reset.
     - ``+test=boundary`` (EXTEST, then BYPASS, IDCODE and SAMPLE, with the trigger pins following the core after each
       Update-IR), and the same sequence in the BSDL replay
   * - B4
     - With ``tdo`` released outside the shift states, the four-state reset check (every output known after reset) and
       the bench's check of ``tdo`` at 0 read z and fail on a correct design.
     - medium
     - ``tdo`` is high-impedance outside Shift-IR and Shift-DR in the interface. The bench and the reset check model the
       board's pull-up and expect 1 while ``tdo`` is released.
     - the reset check on the 1.5 netlist with the pull-up modelled (``make reset-xcheck``), and its bad case with the
       ``tdo`` enable flop's reset removed
   * - B5
     - The clock stage took the register tree's root as the last input pin on the ``core_clk`` pad net other than the
       SRAM root buffer. With an observe buffer on that net, the pin order made the observe buffer the root, the delay
       stages went in front of it, the SRAM lead stayed at about 0.83 ns and the stage gave up after 16 tries. CI ends
       at global placement and would not see it.
     - medium
     - The clock stage finds each tree's root by what it drives (register clock pins), never by its place in the net's
       pin list.
     - the clock stage's log of the 1.5 layout, with the SRAM lead of at least 0.95 ns and its stage count, in the
       boundary-scan run record of release 1.5 (runs/)
   * - D1
     - The plan gave the word count the address's width, 10 bits at 1024. A count that saturates at 1024 then holds 0
       when it gets there, so the saturation test ``count == 1024`` is ``count == 0``. The count never leaves 0, every
       event records 0 words, and the readout discards the whole trace. At 512 the same rule would give 9 bits and
       change the 512 netlist.
     - serious
     - Addresses have log2(``TRACE_WORDS``) bits and counts one bit more, 10 and 11 at 1024. ``EVENT_INFO_s`` of
       ``trg_chip_1k`` is [9:0] end address, [20:10] word count, [21] thr, [22] tot, [23] shape.
     - an ``+test=events`` case on the 1024 build, with ``POST_DELAY`` 1023 after more than 1024 writes and the count
       read back as 1024; the 512 build's netlist proven equal to that of release 1.5.1 by the equivalence checker
   * - D2
     - The plan named the derivative's top module ``trg_chip_1k``. The testbench instantiates ``trg_chip``, and
       sign-off's gate-level runs and size check pair the design file's top with the netlist, so a netlist that holds
       only ``trg_chip_1k`` does not elaborate and the derivative cannot pass.
     - serious
     - The top module is ``trg_chip`` in both builds, and ``TRACE_WORDS`` comes as a define from each build's design
       file. The chips are told apart by ``CHIP_ID``, IDCODE and the hand-off file names.
     - sign-off ``gatesim``, ``rtl`` and ``size`` on the derivative's first full pass
   * - D3
     - With one ``CHIP_ID`` for both builds, software written for the 512 map reads PMT 2, segment 1 at
       ``0x9200 + w``, which on the 1024 chip is PMT 1, segment 0, word 512 + w, and it misreads ``EVENT_INFO_s``.
     - medium
     - ``trg_chip_1k`` has ``CHIP_ID`` ``0x54524732``, and station software reads it first.
     - the testbench's register checks on both builds (``CHIP_ID``, ``POST_DELAY``, ``EVENT_INFO_s`` and trace window
       reads against each build's map)
   * - D4
     - The BSDL writer fixed the MBIST register at 26 bits and the IDCODE at ``0x17261001``. On the derivative, whose
       register has 27 bits, the replay fails, and a board tool would drop the top bit of the failing address.
     - medium
     - The writer takes the IDCODE and the register lengths from the build, and a BSDL of the wrong length joins the
       replay's bad cases.
     - the BSDL replay of both builds (``make bsdl-replay``) and its failure on a wrong-length BSDL among the bad
       cases (``make bsdl-replay-bad``)
   * - D5
     - CI took 24 min 44 s on release 1.5. Running the mutants side by side saves about 7 min, and the derivative's
       bench step (about 5 min at four threads) and second synthesis would put CI over 20 minutes again. The
       derivative's SRAM farm would never be placed in CI.
     - medium
     - The step budget is measured after 1.5.1, and both builds' bench steps run side by side. The derivative's
       floorplan check runs in CI where the 20-minute aim allows, or else in ``make signoff`` with the reason in the
       build notes.
     - the time of a CI run from a clean clone, recorded in runs/
   * - D6
     - The farm that is not turned was given as 1,530 x 1,090 um, with the 60 um channels on edges that have no pins.
       With the pin edges facing north or south it is 1,269 um high and about 1,350 to 1,430 um wide.
     - medium
     - The figures are corrected for both orientations in the specification (The 1024-sample derivative, SRAM
       farm), and the orientation is chosen at the first placement.
     - the floorplan record of the derivative's first placement
   * - D7
     - The derivative's limits had no ``die_area_um2`` goal, so any outline would pass.
     - medium
     - The outline is frozen at the derivative's first synthesis, and its limits gain the goal after its first full
       pass, before closure and release.
     - the derivative's floorplan check against the frozen outline, and the goal in its limits at release
   * - X1
     - ``rst_n`` low for 150 ns, and ``spi_cs_n`` falls between the last ``core_clk`` edge before ``rst_n`` rises and the
       core's release edge, followed by a write of 5 to ``CONTROL``. The SPI slave takes the frame, because its input
       synchronizer and chip-select follower run through the reset and show a falling edge after the release.
     - medium
     - The chip-select follower reads low through the reset and in the first cycle after it, so a frame starts only on
       a fall after a high level taken at or after the release edge.
     - bench run ``spi_reset``, which sweeps the fall across the release at both depths
   * - X2
     - After a passing memory test, ``rst_n`` alone falls within two ``tck`` edges before a Capture-DR of the MBIST
       register, which reads done 1 and pass 0 with no fail flag, since the synchronized done lags the result that
       the reset clears at once. A capture that meets the edge on which busy falls and done rises can also resolve
       the two synchronizers apart and read neither.
     - medium
     - The status crosses as one word under a four-phase handshake. The core holds a copy that changes only on the
       edge where it answers a freeze request, holds only a word seen in two consecutive cycles, and has no reset on
       that side.
     - bench run ``mbist_reset``, with a capture after ``rst_n`` at several phases, and sign-off ``crossings``. The
       guard against a torn word needs the reset to arrive within a cycle, which a run without delays cannot show.

Release 1.5.2: reset crossings at the SPI slave and the MBIST status
====================================================================

Two faults of the RTL sat where an asynchronous input or status meets a reset. Both are in the RTL that the two
builds share. Release 1.5.2 repairs them in the RTL and takes ``trg_chip`` through a new layout. ``trg_chip_1k`` takes
the same RTL, but its first-pass layout (``runs/derivative1k.rst``) was not built again.

The faults
----------

SPI frame at the reset exit. Peel-TRG interface (Clocks and resets) ignores a frame whose ``spi_cs_n`` was already
low when the core left reset. With E0 the last rising ``core_clk`` edge before ``rst_n`` rises and E2 the core's
release edge, a fall of ``spi_cs_n`` between E0 and E2 was taken as a frame start. The input synchronizer and the
chip-select follower ran through the reset, so the first cycles after the release showed a falling edge, and the
frame registers, out of reset by then, started a frame.

MBIST status under ``rst_n`` alone. ``done`` crossed to ``tck`` through a two-flop synchronizer, while the result bits
were taken straight from the core, gated by the synchronized ``done``. ``rst_n`` clears ``done``, the fail flags and
the pass bit at once, so for two rising ``tck`` edges a Capture-DR read done 1, pass 0 and no fail flag
(``0x0000005``). Busy and done also crossed as two synchronizer bits, so a capture that met the edge on which busy
falls and done rises could resolve them apart. That second case needs a flop that goes metastable and follows from
the structure alone.

The repairs
-----------

- ``trg_spi``: the chip-select follower has a reset and reads low through the reset and in the first cycle after it.
  A frame starts only on a fall that follows a high level taken at or after E2.
- ``trg_status_crossing`` (new): the status word (busy, done and the result while done) crosses to ``tck`` under a
  four-phase handshake. The TAP raises a freeze request, and the core samples the status in consecutive cycles,
  holds a word seen in two fresh samples and answers. The TAP then loads the held word and drops the request. The
  core half has no reset, so that ``rst_n`` cannot change the held word while the TAP loads it, and the double sample
  keeps a word torn by the reset's arrival from being held. A change reaches the MBIST register within 13 rising
  ``tck`` edges.
- Sign-off's crossing list names the freeze request and its answer as synchronizers and the held word as qualified
  data, in place of the busy and done synchronizers. ``crossings`` passed 21 of 21.

The first layout of the handshake sampled the status in every cycle. Its 106 instances drew 0.40 mW of the workload's
35.09 mW (sign-off's instance table). The core half now samples only while a freeze request is unanswered, behind
two clock gates, and the next layout measured 34.01 mW in all.

Before and after on the bench
-----------------------------

Two runs were added to the testbench, ``spi_reset`` (joined to the resets entry) and ``mbist_reset`` (joined to the
jtag entry). Both were run on the RTL before the repair (``7a73333``) and after it, at 512 and 1,024 words, with the
same results at both depths.

``spi_reset``: ``rst_n`` low for 150 ns, rising 3.40 ns after E0. The fall of ``spi_cs_n`` is swept over 24
positions, half a core cycle apart and a quarter cycle off every edge, each followed by a write of 5 to ``CONTROL``
and a read-back::

    positions   fall against E2 (cycles)     before the repair          after the repair
    0 to 7      -5.75 to -2.25               CONTROL 0, pass            CONTROL 0, pass
    8 to 11     -1.75, -1.25, -0.75, -0.25   CONTROL 5, MISMATCH        CONTROL 0, pass
    12 to 23    +0.25 to +5.75               CONTROL 5, pass            CONTROL 5, pass

    before:  spi_reset: 4 mismatches over 24 positions        BENCH FAIL
    after:   spi_reset: all 24 positions as expected          BENCH PASS

``mbist_reset``: after a passing test, ``rst_n`` alone falls for 150 ns at R1 + 10, R1 + 60, R2 + 10 and R2 + 60 ns
of a Capture-DR at R3::

    before:  captured 0000005 at R3, expected 000000d or 0000001, MISMATCH    (all four positions)
    after:   captured 000000d at R3, the status before the reset               (all four positions)

After every reset the test ran again and passed, as specified. The status in reset (``0x0000001``) was not seen at
these positions. No run without delays can reach the double sample, since the reset there arrives at every flop at
once. A copy of the RTL without it passed every run, which is listed in Peel-TRG verification, Known weaknesses.

Four older checks captured the status about three ``tck`` edges after the Update-DR that changed the request and
failed on the handshake: the jtag run's clearing checks, its second running check and the fault bench's clearing
check. They now wait 14 ``tck`` cycles in Run-Test/Idle, and the jtag run captures busy and its clearing on the 14th
edge in 12 trials one ``tck`` period apart. A copy of the RTL with two more flops on the answer fails that check.

On the final netlist the boundary run's test-mode step failed: the last flop of chain 1 is now the freeze request's
synchronizer, which has no reset and follows the TAP while the core is held in reset. The step now stops
``core_clk`` and ``adc_clk`` while ``test_mode`` is high, and passes on the RTL and on the final netlist.

The bench passed 16 of 16 runs at 512 words and 17 of 17 at 1,024. Sign-off's bench, coverage (lines 99.2%, branches
98.7%) and mutants passed, with two survivors (a clock gate's test enable stuck at 1, and the memory test's
``bist_idle`` under a stuck case match). The twelve runs of ``trg_tb`` now take 46 s together on this machine
against sign-off's aim of 40 s, which sign-off notes and does not fail.

The layout
----------

The floorplan, pads, rows and spare grid are those of 1.5.1. Synthesis gave 34,677 cells (1.5.1: 34,279). The routed
repair on extracted wires stopped in the router's internal error, in its buffer-site search (index 442 of a list of
442), within its design repair for the A_DOUT loads::

    [INFO RCX-0910] Routed: setup slack -0.041, total -0.121, hold slack 0.086, pins at or over limits 27.
    thread '<unnamed>' panicked at crates/lp-opt/src/buf/sites.rs:98:64:
    index out of bounds: the len is 442 but the index is 442

It stopped the same way when the A_DOUT nets had been buffered first, and ran through with its design repair left
out. ``repair_design`` alone on the same extraction buffered 16 nets without the error. The route stage now repairs
the limits on extracted wires on its own, routes the changed nets again, and runs the combined repair for setup and
hold only::

    [INFO RCX-0911] Round 1 kept: setup slack -0.041, total -0.121, hold slack 0.113, pins at or over limits 12.
    [INFO RCX-0911] Round 2 kept: setup slack -0.041, total -0.121, hold slack 0.120, pins at or over limits 12.
    limits after routing: 10 pins over, 0 of them not on pads

The -0.041 ns is the flow's own 8 ns bound from ``test_mode`` through the EXTEST multiplexer to an output pad, which
the sign-off modes hold static and do not time. The ten pins over their limits are the output pads' board loads.

Sign-off of the development build
---------------------------------

``make views`` and ``make signoff-run`` (``--release``) on the development build of the RTL and flow of ``e461cd4``,
which the release commit keeps::

    PASS  crossings    21 of 21 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          24 of 24 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       17 of 18 items passed
            fail excepted_endpoints: 11363, recorded as 11235 (within 0.02)
    SIGNOFF FAIL trg_chip (not signed off): 29 passed; failed: record

The record failed only because ``runs/signoff.csv`` held 1.5.1's figures. It now holds this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5.1
     - 1.5.2 development build
   * - setup, slow, func and mbist
     - +0.727 ns
     - +0.562 ns (an SRAM read of ``A_DOUT[15]``)
   * - setup, slow, capture
     - +0.965 ns
     - +0.648 ns
   * - setup, slow, shift (registers)
     - +5.209 ns
     - +5.764 ns
   * - hold, fast
     - +0.134 ns
     - +0.114 ns
   * - ``tdo`` output, slow
     - +2.486 ns
     - +2.560 ns
   * - workload power
     - 34.52 mW
     - 34.01 mW
   * - IR drop, VDD and VSS
     - 0.248%, 0.195%
     - 0.245%, 0.202%
   * - synthesized cells
     - 34,279
     - 34,677

The own scripts on the development build (``checks/signoff.sh --own``) passed 27 of 28 steps. Two checks of the
project needed their own repair on the new layout, and each was seen to fail first:

- The timed transition replay (``make atpg-transition-timed``) must fail on the path-delay pattern's end flop with
  the capture edge brought inside the path's need. Its edge was at 6.9 ns. On this layout the pattern is on path 3
  (paths 1 and 2 are false in capture mode), whose need is 7.337 ns, and the replay passed with no mismatch at 6.9 ns
  and at 6.6 ns. At 6.3 ns it fails on the end flop (chain 0, cycle 600) and two flops beside it. The edge is now
  6.3 ns. The simulated end flop thus catches its transition at least 0.74 ns inside the need, against about
  0.13 ns on the 1.5 layout, and we did not find why.
- The scan shift check's bad case, two neighbours swapped at order 800 of chain 2, was not caught in CI on the new
  chains: the check compared the chains' contents in place only after the random bits, and the two flops drew the
  same bit. The contents are now also compared after the flush, where neighbours hold opposite bits, and the swap
  fails at both elements (``SCAN MISMATCH chain 2 element 800 holds 1, expected 0``).

Other figures of the own scripts on this layout:

- hold cells 1.58% of the cell area (1.5.1: 3.22%), 0.01% at the SRAM inputs;
- IR drop in shift 0.676% VDD and 0.408% VSS, in the worst capture window 1.293% VDD and 0.884% VSS, against 2%;
- stuck-at 97.96% test coverage with 646 patterns (1.5.1: 98.09%, 640; 1.2's floor 97.82%), transition 91.74% with
  1,402 patterns and 91.42 ms at 25 MHz, all replayed with no mismatch;
- memory test on the final netlist: the last poll that saw busy at 30,646 core cycles, the first that saw done at
  31,010, the tester replay's read-back at 49,989;
- spare cells 1.80% of the 44,328 placed cells, every cell within 147.2 um of a cluster and 260.2 um in the SRAM pin
  channels;
- pad currents: VDD pads 28.308 mA against the cells' 28.081 mA (+0.81%), VSS exact.

Under the kit's cell Liberty (``make liberty-slacks``), which the layout closes against, setup is +0.381 ns in func,
capture and mbist at the slow corner, and hold +0.089 ns at the fast corner, below the +0.10 ns target. Sign-off's
Liberty gives +0.114 ns. The routed repair reported +0.120 ns of hold on its own extraction with the kit's Liberty, so
the views' extraction reads that hold 0.031 ns worse. This is listed as open.

The release run
---------------

Release 1.5.2 is commit ``6d02c16``. We built it from a fresh clone of the commit with an empty build folder,
``env -i`` with an empty HOME and the variables of Build notes, Environment, then::

    make deps && make deps-check && make signoff-design DESIGN=trg_chip THREADS=8

``trg_chip_1k`` was left out, since its layout is a first pass outside this release. The run took 2 hours 51 minutes
47 seconds on eight threads, with a CI run and the development build's checks sharing the machine for its first half.
The sign-off under ``--release`` passed, and so did every own script after it::

    PASS  crossings    21 of 21 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    33 passed, 0 failed

So release 1.5.2 is signed off. ``lock`` was not applicable because the clone had no locked copy beside it; it
passed, 2 of 2, in the development build's run. The final DEF, the netlist, the stuck-at, transition and
boundary-scan patterns and the BSDL are byte-identical to the development build's, and every figure above is the
same in both runs (setup +0.562 ns, hold +0.114 ns, 34.007 mW, pads 28.308 and 28.080 mA of 28.081 mA).

Not run for this release: ``make signoff`` of both builds, the derivative's layout on the new RTL, and the kit's extra
DRC deck on the new GDS.

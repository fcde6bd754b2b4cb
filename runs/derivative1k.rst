First full pass of the 1024-sample derivative
=============================================

``trg_chip_1k`` keeps 1,024 samples of every channel in each segment, on nine ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
macros. This run took it from the RTL with ``TRACE_WORDS`` = 1024 through synthesis, the floorplan, placement, clock
trees, routing, fill, seal ring, GDS, the hand-off views and a whole sign-off run without ``--release``, with
``make views DESIGN=trg_chip_1k`` and ``make signoff-run DESIGN=trg_chip_1k SIGNOFF_FLAGS=`` in the derivative's
build folder. The build routes with setup misses in this first pass (``FIRST_PASS``), so that every miss shows.
Sign-off passed 27 checks and failed three: slack, electrical and record. The layout was built from the RTL of
``20efb6b``, before the SPI release boundary and the MBIST status handshake of release 1.5.2, and has not been built
again from later RTL.

Synthesis and outline
---------------------

Synthesis gave 34,205 cells (33,059 without buffers and ties), 589,853 um2 of standard cells and 6,570 registers,
17 more than the 512 build: 10 in the trace buffer, 5 in the memory test, 1 in the TAP and 1 in ``POST_DELAY``. The
floorplan's derivation with the frozen formula (Peel-TRG specification, The 1024-sample derivative, Outline)::

    standard cells in the netlist       589999.3 um2
    scan swap of 6437 flops                93434.3 um2
    four lockup latches                    116.1 um2
    9 macros                          1261644.2 um2
    placed area                        1945194.0 um2
    core side sqrt(area / 0.53 + 300.0^2)   1939.12 um
    core                              1939.20 x 1939.14 um (513 rows)
    starting utilization               53.00 %
    die from core + 2 x (140.0 + 180.0 + 45.0)   2669.20 um
    die from pads, 20 on the longest side   2240.00 um
    die                               2670 x 2670 um

The outline was frozen there: 513 rows and a die of 2,670 um, which the build now gives to the floorplan. The
derivative's limits have no ``die_area_um2`` goal yet (7,128,900 um2 for this outline).

Floorplan and first placement
-----------------------------

The farm stays turned (R270) in three columns of three in the east, with the pin edges facing west and 60 um
channels, the rows 40 um apart and a control strip of 120 um along the east edge::

    SRAM PMT 1 segment 2  ...g_pmt\[0\].g_segment\[2\].u_sram.g_macro.u_macro at 1055.04 672.84 R270
    SRAM PMT 2 segment 2  ...g_pmt\[1\].g_segment\[2\].u_sram.g_macro.u_macro at 1451.52 672.84 R270
    SRAM PMT 3 segment 0  ...g_pmt\[2\].g_segment\[0\].u_sram.g_macro.u_macro at 1848.00 1587.60 R270

Turned, the pin edges face the datapath to the west, the data flow runs west to east into the channels as in
``trg_chip``, and the macros' Metal4 stripes cross the TopMetal1 straps, so the macro grid stays as it is. Not turned,
the read registers would sit in row gaps north or south of each macro and the grid would need straps over the
stripes. The picture is ``doc/layout_1k.png``. The logic keeps about 630 um of the core's width west of the farm,
against about 790 um in ``trg_chip``.

The floorplan check passes its utilization (52.99% of the core less the keep-out, 53.31% with the spare cells), pin
sides, keep-out, macro orientation, boundary cells and chains. Two spare-cell items stay pending for this pass
(``checks/floorplan_pending_1k.tsv``): a cell in the east control strip lies 358.5 um from a cluster, since the
grid's last column falls inside the wider stack and is dropped, and a cell in a pin channel 302.3 um, since each
row-gap cluster sits in the middle of a gap 336 um long. The 630 spare cells are 1.42% of the final cells. A grid of
nine gave 1.91% but still 199 um, and a grid of ten stopped the detailed placer, so the fix belongs to closure:
clusters beside the stack and at the gaps' channel ends.

Placed timing with ideal clocks read -0.63 ns, on the memory test's result logic::

    Startpoint: u_core.u_mbist.expected[13]$_DFF_P_
    Endpoint: u_core.u_mbist.first_address[4]$_DFFE_PN0P_
       1.05    1.05 ^ u_core.u_mbist.expected[13]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1.05    2.10 v _49151_/Y (sg13g2_inv_1)
       ...
       1.51    5.83 v _49293_/Y (sg13g2_nand3_1)
      -0.63   slack (VIOLATED)

The expected-data flops fan out to the compare of all nine macros' read data, which the farm spreads over 1,330 um,
and the mismatches then pass the priority encoder to the first failing address in the same cycle.

Clock trees and routing
-----------------------

The SRAM branch led the read registers as in ``trg_chip``::

    SRAM clock at 1.225 ns, read registers at 2.375 ns: lead 1.151 ns with 0 delay stages, SRAM clock slew at most 0.067 ns (slow)

Setup read -0.732 ns after the tree, -0.865 ns at global route and -1.172 ns after the repair and 476 hold cells
there, on the same result logic and on ``spi_miso``'s output. The route stage stops at such a miss. This pass went on
(``FIRST_PASS``), and detailed routing ended with -0.892 ns. The repair on extracted wires then stopped in its first
round with an internal error of the router::

    thread '<unnamed>' panicked at crates/lp-opt/src/buf/sites.rs:98:64:
    index out of bounds: the len is 514 but the index is 514
    [CRITICAL LPN-0009] internal error: panicked at crates/lp-opt/src/buf/sites.rs:98:64:

514 is one past the 513 rows. A first pass leaves that repair out, so the routed wires were not repaired, and the
route stage reported 14 pins over their limits, 4 of them not on pads. The final stage read -1.221 ns and +0.083 ns
of hold at the fast corner.

Sign-off
--------

::

    PASS  bench        17 of 17 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 97 s
    FAIL  electrical   27 of 37 items passed, 209 s
    FAIL  slack        75 of 78 items passed, 236 s
            fail setup/func/slow_1p08V_125C: -0.95435 ns (at least 0), u_core.u_mbist.expected[21]$_DFF_P_/Q to
            u_core.u_mbist.first_address[8]$_DFFE_PN0P_/D; 19 of 13892 endpoints miss, by 13.37 ns in all
    PASS  ir           2 of 2 items passed, 700 s
    PASS  gatesim      24 of 24 items passed, 716 s
    PASS  drc          3 of 3 items passed, 1555 s
    PASS  lvs          24 of 24 items passed, 1734 s
    SIGNOFF FAIL trg_chip_1k (not signed off): 27 passed; failed: slack, electrical, record

- Slack: all 19 to 21 failing endpoints, in func, capture and mbist at the slow corner, are in the memory test's
  result (first failing address, SRAM, fail flags, failed), from ``expected[21]``. Everything else holds at least
  +0.23 ns, and the SRAM read paths +0.455 ns (the specification's estimate was about +0.6). Hold is +0.013 ns at the
  fast corner.
- Electrical: 12 bit-mask pins of the macros (``A_BM``, ``A_BIST_BM``, tied high) reach 0.779 ns of slew against
  0.595 ns, and 3 to 6 nets up to 336.7 fF against 300 fF, both left by the skipped repair on extracted wires.
- Record: ``runs/signoff.csv`` had no rows for the derivative. They were written by a run with ``--record`` on the
  checks that give the recorded figures, and committed.
- Power 35.28 mW on the workload (limit 39.9), drop 0.267% on VDD and 0.281% on VSS, 7 of 7 RTL items, 24 of 24
  gate-level runs, mutants and coverage pass, and DRC and LVS are clean.

The three failing items stand in ``signoff/pending`` under ``trg_chip_1k`` with these figures.

Own scripts and views
---------------------

``make views DESIGN=trg_chip_1k`` wrote the hand-off views under ``trg_chip_1k.*``. Its own scripts gave:

- stuck-at patterns: 200,197 collapsed faults, 97.89% test coverage (limit 97.82%), 621 patterns of 1,610 shift
  cycles;
- transition patterns: 248,442 collapsed faults, 91.80% (limit 85%);
- the memory test on the final netlist: done and pass after 40,658 to 41,034 core cycles, four backgrounds;
- the BSDL with IDCODE ``0x17262001`` and a 27-bit MBIST register, replayed on the final netlist (41 steps, 1,684 TCK,
  no mismatch); its bad cases fail (``make bsdl-replay-bad DESIGN=trg_chip_1k``), among them a copy with a 26-bit
  register, with ``the MBIST register is 27 bits on the chip, the BSDL gives 26``;
- hold cells 1.80% of the cell area, none at the SRAM inputs.

The own checks that ``make signoff`` runs after the sign-off command then ran on this layout
(``make own-checks-final DESIGN=trg_chip_1k``): 27 of 28 passed, among them the replays of both pattern sets with
their injected faults, the timed replay, the shift drop (0.608% VDD, 0.751% VSS) and the capture-window drop (1.415%
VDD, 1.722% VSS, against 2%), the memory test twice after one reset and the boundary path report. The ``spi_miso``
check failed: its bench expected the 512 build's ``CHIP_ID``. It now takes the build's (``25dc4e1``) and passes on this
netlist. Under the kit's cell Liberty, which the layout reads, the derivative misses hold by 0.038 ns in shift mode at
the fast corner, where sign-off's copy gives +0.013 ns::

    mode     corner  kit setup  platform setup  kit hold  platform hold   (ns)
    func     slow    -1.1281    -0.9543         +0.2715   +0.3005
    func     fast    +2.1909    +2.1964         +0.0416   +0.0694
    shift    fast    +5.0236    +5.0494         -0.0380   +0.0126

Equivalence of the 512 build
----------------------------

The 512 build's synthesized netlist from the depth-parameterized RTL differs from release 1.5.1's only in the nine
macro instance names (``u_sram.g_macro.u_macro`` for ``u_sram.u_macro``). The equivalence checker proved it equal to
the RTL of 1.5.1 (``3776768``), with the nine macros compared at their pins::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
    (not paired one to one), assuming inputs held at constants: scan_enable=0, test_mode=0; ...; boxes, compared at
    their pins alone: 9

The 512 build on this RTL went through ``make views`` and a whole sign-off with ``--release`` in the development build
folder: **SIGNOFF PASS**, 30 passed, with the figures of release 1.5.1 (setup +0.727 ns, hold +0.134 ns, power
34.516 mW). Its final DEF differs from 1.5.1's only in the nine macro instance names and in the order of the
components that the new names move, and its stuck-at and transition patterns are byte-identical. The same build from
a fresh clone of ``86b13e6`` (``make signoff-design``, empty build folder and HOME, eight threads) gave **SIGNOFF
PASS** under ``--release`` and ``33 passed, 0 failed`` for its steps in 1 hour 25 minutes 19 seconds, with the same
final DEF as the development build. ``make signoff``, which runs both builds one after the other, was not run from a
fresh clone; the derivative's half of it ran in its development build (above).

CI with both builds
-------------------

CI now runs the derivative's lane beside the product's, on four threads, and the boundary mutants once both are
done. A run of ``47f91de`` from a fresh clone (``.ci/run``, empty HOME, nothing else on the machine) gave ``35 passed,
0 failed`` in 1,121 s (18 min 41 s). The step times, in seconds::

    derivative lane  signoff-bench-1k 92, synthesis-1k 5, layout-1k 20, signoff-early-1k 66, floorplan-1k 5,
                     depth-mutants 496, depth-mutants-cases 168                                  (852 in all)
    product lane     deps-cases 7, model 1, signoff-bench 182, synthesis 6, layout 10, equivalence 4,
                     signoff-early 57, floorplan 5, own-checks 34, own-checks-cases 46, atpg-sample 121,
                     atpg-sample-cases 123, atpg-spare-cases 15, atpg-transition-sample 44,
                     atpg-transition-sample-cases 41, the RTL checks and their cases 12
    then             boundary-mutants 171, boundary-mutants-cases 91

The derivative's depth mutants, three at a time beside the product's lane, set the lane's length. An earlier run of
``cdd7ce7`` failed two bad-case steps: the macro grid's bad case still named the 512 macro through a removed constant,
and the TAP edge bench's rising-update patch no longer applied to the TAP with the build's register width. Both were
mended (``065dbd8``, ``47f91de``).

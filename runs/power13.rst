Release 1.3 power recovery
==========================

Release 1.3 clocks every core register bank of eight flops or more that loads under an enable through a clock gate,
66 gates in all against 20 in release 1.2. The banks and their enables come from the breakdown of the 1.2 layout
(``power12.rst``). The function is that of 1.2, and the floorplan, pads, halo, spare clusters and bond pads are those
of 1.1. The workload power fell from 44.30 mW to 34.10 mW, 23% below 1.2 and 5.8 mW under the goal of 39.9 mW.

The 1.3 figures come from the recorded whole sign-off run on the layout of ``aece9aa`` (recorded in ``e1e59ec``,
SIGNOFF PASS, 29 checks), its breakdown (``make power-breakdown POWER_RUN=build/signoff/trg_chip``) and the own
scripts on the same layout (``make own-checks-final views pad-currents``). The 1.2 figures come from the recorded
whole run of the 1.2 ECO configuration and its breakdown.

Power by class
--------------

Sign-off's power check, mode func, corner typ_1p20V_25C, stimulus window of 99,975 ns, in mW:

=============  ======  ======  ======
class             1.2     1.3  change
=============  ======  ======  ======
total          44.303  34.101  -10.20
internal       30.429  22.689   -7.74
switching      13.862  11.400   -2.46
leakage         0.012   0.012    0.00
clock tree      8.079   6.285   -1.79
sequential     24.735  17.405   -7.33
combinational  10.193   9.108   -1.09
macro           0.992   0.992    0.00
pad             0.303   0.310   +0.01
=============  ======  ======  ======

Most of the gain is in the flops' clock pins. The clock tree lost 1.79 mW, mostly the leaf buffers that now sit below
the gates and stop with them. The shared part of the core_clk tree, above the gates, fell from 2.89 to 1.15 mW.
Combinational power fell because the enable multiplexers in front of the gated flops are gone.

Each change against its estimate
--------------------------------

The measured saving is the unit's total in the 1.2 breakdown less that in the 1.3 breakdown, with its flops, gates,
tree, logic and SRAM. It holds the gates' own power and any change of placement and repair, so it is not the
estimate's quantity exactly.

==========================================  ===========  ========  ========  ========
change                                      estimate mW  1.2 unit  1.3 unit  saved mW
==========================================  ===========  ========  ========  ========
merge, three stages of each PMT                   1.274     2.985     1.936     1.049
baselines, step and update                        1.212     2.841     1.991     0.850
DCT coefficients, a gate for each step            0.578     1.771     1.311     0.460
shape, stages A and B and operands                1.627     4.543     2.873     1.670
event records, segment state, lost count          1.216     2.036     0.927     1.109
SRAM read registers                               1.442     3.235     2.051     1.184
MBIST counters, operation, compare                0.907     0.954     0.196     0.758
SPI frame registers                               0.624     0.658     0.199     0.459
1PPS count and last second                        0.300     0.444     0.171     0.273
over-run counters and S4 flags                    0.182     0.332     0.145     0.187
register read                                     0.153     0.214     0.044     0.170
core_clk tree above the gates                         -     2.889     1.150     1.739
==========================================  ===========  ========  ========  ========

The ten planned changes were estimated at 9.36 mW. Together with the register read they saved 8.17 mW in their
units, and the shared tree 1.74 mW more. The units gated already in 1.2 moved by a few tenths either way with the new
placement (DCT lanes -0.40 mW, window +0.14 mW, crossing +0.14 mW).

- The last seven flops of the threshold (the S5 flags) were estimated at 0.03 mW and left on the free-running clock.
- The SPI bank was first gated while chip select is high. In the workload window chip select is low 94% of the time
  (duty of the gate's enable in the sign-off activity), so the unit rose to 0.807 mW on the first 1.3 layout. Its
  registers now load only on an SCK edge in a frame, at the start of a frame, after a bus strobe and when chip select
  rises, which gave 0.199 mW.
- A window kept as a ring with a write pointer was not taken. The window holds 7.81 mW, most of it in the shift of
  its 16-sample histories on every sample, but the change would move data on the window-to-pair path and the goal
  was met without it. Its saving and timing were not estimated.

Layout runs
-----------

Every run starts from the RTL with the 1.1 floorplan and the scripts of the commit. The flow reaches the GDS in about
eight minutes on eight threads, so each change was judged on the routed layout and sign-off's own power check
rather than at placement.

- Layout of ``f988559`` (first gated RTL). Routing stopped in the routed repair round with an internal error of the
  router's buffer placement (an index past the end of a row's sites). That round's design repair was left out once
  to see the layout, and the route stage then left only the ten output pad pins over their limits. Sign-off's timing
  and power on it: setup +0.647 ns, hold +0.0997 ns at the fast corner on a raw-slot path (against +0.10), power
  34.89 mW.
- Layout of ``af53e3c`` (register read gate, routed hold margin 0.12 ns, route stage stopping on any inner pin over
  its limit). With design repair back in, the router ran clean. The limit check stopped the first try on 66 A_DOUT
  pins of SRAM (2,1), which the design repair then buffered. Whole sign-off: electrical failed on
  ``u_core.u_trace.g_pmt[2].g_segment[1].u_sram.u_macro/A_DOUT[2]`` at 66.19 fF (at most 64), where the flow's
  extraction read 59.9 fF. Power 35.33 mW, setup +0.756 ns, hold +0.133 ns.
- Layout with 12% of capacitance in hand in the routed repair (``6b2405f``, recorded in ``70a265b``): SIGNOFF PASS, 35.33 mW. The
  A_DOUT net above read 54.8 fF in the flow after its buffer.
- Layout of ``aece9aa`` (SPI gate on SCK edges): SIGNOFF PASS, recorded, 34.10 mW. This is release 1.3's layout.

After the tree of the release layout, in the flow's view on placement parasitics with uncertainty and derates, the
worst setup at the slow corner was +0.24 ns, from the DCT sequencer's ``go`` into the window's ``sum_reg``, and the
worst hold at the fast corner +0.10 ns, on the scan inputs of raw-slot, S0 and coefficient flops. On the first
layout, read at the final stage in the same view, the worst setup ran from the sequencer's ``pair_step`` into a
lane's product register (+0.28 ns), whose launch flop hangs on an ungated branch 0.15 ns later than the lane gate's
branch. Sign-off, with its own extraction, read +0.647 ns on that layout, so no change was made for it. Hold repair
added 2,292 cells (2.54% of the cell area, 0.00% at SRAM inputs), against 1.56% in 1.2. They draw 0.44 mW in the
workload, against 0.33 mW for the 1,380 hold cells of 1.2.

Timing
------

Worst slack in ns, 1.2 / 1.3, setup and hold over register and output paths:

=======  ===============  ===============  ===============  ===============  ===============  ===============
mode     setup slow       setup typical    setup fast       hold slow        hold typical     hold fast
=======  ===============  ===============  ===============  ===============  ===============  ===============
func     +0.366 / +0.654  +3.438 / +3.689  +5.159 / +5.285  +0.327 / +0.346  +0.189 / +0.223  +0.109 / +0.121
capture  +0.366 / +0.939  +3.438 / +3.689  +5.159 / +5.285  +0.327 / +0.346  +0.189 / +0.223  +0.109 / +0.121
mbist    +0.366 / +0.654  +3.438 / +3.689  +5.159 / +5.285  +0.327 / +0.346  +0.189 / +0.223  +0.109 / +0.121
shift    +2.793 / +2.922  +5.133 / +5.212  +6.327 / +6.369  +0.327 / +0.346  +0.189 / +0.223  +0.109 / +0.121
=======  ===============  ===============  ===============  ===============  ===============  ===============

The clock tree is built on the gates: each gate is a sink of the trunk, with its own subtree below it. Of the 1,182
tree cells of core_clk, 31 (0.78 mW) lie between the root and the gates. Sign-off's clock checks pass in every mode:
clock slew 136 ps at most (limit 150, at an SRAM read register), core_clk port skew 0.07 ns (0.5 allowed) and ADC
capture skew 0.56 to 0.59 ns (0.75 allowed).

Size, drop and test
-------------------

=====================================  ===================  ===================
figure                                 1.2                  1.3
=====================================  ===================  ===================
synthesized cells                      37,599               34,328
placed cells                           47,760               45,738
cell area, um2                         800,415              790,021
placed utilization                     54.62%               54.25%
starting utilization                   52.93%               51.94% (pending)
wire length, um                        2,917,544            2,983,644
IR drop at the workload, VDD / VSS     0.335% / 0.226%      0.253% / 0.198%
IR drop in shift, VDD / VSS            0.735% / 0.429%      0.531% / 0.433%
stuck-at collapsed faults              209,453              198,837
test / fault coverage                  97.82% / 93.22%      98.00% / 93.13%
patterns                               681                  623
memory test, core cycles               30,646 to 31,010     30,646 to 31,010
scan chains                            1,603 flops          1,606, 1,605, 1,605, 1,605
=====================================  ===================  ===================

- The pattern replay on the final netlist passed (623 patterns, no mismatch) and all 16 injected faults were seen.
- The undetected faults of the SRAM wrapper and trace units against 1.2 (``make atpg-units``): the wrapper's test
  coverage is 92.887% against 92.866%, with 421 faults undetected against 412. The trace unit and the raw slots
  improved. A read register that never loaded in capture would have cost the wrapper thousands of faults.
- The memory test ran twice after one reset on the final netlist, each run done after 30,646 to 31,010 cycles, and
  the five fault runs passed.
- ``spi_miso`` stayed low while ``spi_cs_n`` was high after a read whose next word has bit 31 set, on the final
  netlist. The TAP edge bench passed on it, 7 of 7 instruction and 4 of 4 request changes on falling edges.
- Pad currents pass: VDD 28.39 of 28.17 mA (0.8% over, as in 1.1), VSS 28.16 mA.
- The floorplan check passes with two items pending: the starting utilization of the frozen outline (51.94%,
  target 53% within one point) and the 855 spares at 2.07% of the placed cells at placement (1.87% in the final
  layout, aimed at 1 to 2%). Both follow from keeping the 1.1 floorplan with a smaller netlist.

Estimate before routing
-----------------------

``make power-estimate POWER_STAGE=5_cts`` runs the workload on the tree stage's netlist without cell delays and
reports the typical corner with placement parasitics. On the 1.1 layout it read 37.17 mW against sign-off's 44.30 mW
on 1.2, 7.1 mW low, nearly all of it in sequential internal power, whose cause was not found. On the first 1.3
layout it read 30.59 mW, 6.58 mW under 1.1's estimate, where sign-off later measured 9.41 mW less. The estimate was
therefore read only as a direction. It starts the registers at 0 (Verification, Known weaknesses).

Not done
--------

- The ring-buffer window, above.
- The router's internal error was not reported further. It came back on none of the later layouts.
- The kit's extra DRC deck on the final GDS is in ``drc_extra.rst``.

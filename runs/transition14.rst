Release 1.4 transition patterns
===============================

Release 1.4 adds launch-on-capture transition patterns for ``core_clk`` to the production test. The RTL, floorplan
and layout are those of 1.3, so every figure below comes from the 1.3 final netlist and DEF. The patterns come from
``checks/atpg/transition.py`` of commit ``3a8b629`` at 4 threads and seed 1 (``build/checks/atpg_transition``,
1,612 s), and the checks from ``make atpg-transition-replay atpg-transition-replay-bad atpg-transition-inject
atpg-transition-units capture-ir capture-ir-bad atpg-transition-timed`` on the same files. The release run repeats
them from a fresh clone (``release14.rst``).

Generation
----------

The generator simulates both frames of every pattern: the launch frame from the loaded state and the capture frame
from the state after the launch edge, each with the clock gates' enables taken from its own frame. A fault is
detected where the capture frame with the site held at its launch-frame value gives another captured state. Random
patterns come first, loaded with runs of random values and kept only if at most 1,442 ``core_clk`` flops (23.4%,
twice the workload's 11.7% per cycle) change at their launch edge. SAT then works on up to 3,000 of the faults left,
on a CNF of both frames whose launch frame is tied to the capture frame's state, and each cube is filled adjacently
along its chain. Two runs of the same commit gave byte-identical pattern, fault and switching files.

=======================================================================  =========  =======
class                                                                    collapsed      all
=======================================================================  =========  =======
detected by launch on capture patterns                                     181,107  223,988
untestable: held constant by the test-mode pins                             24,722   30,402
untestable: unobservable, blocked by the test-mode pins                     14,886   22,160
untestable: tied by a constant cell                                         10,660   12,336
untestable: unobservable, reaches only SRAM inputs                             384    1,022
untestable: TAP domain and clocks of flops off the chains                      206      292
untestable: redundant, SAT proves the capture frame cannot detect it            37       44
not testable by launch on capture, SAT proves no launch reaches it           1,296    1,506
not testable by launch on capture, adc_clk tree                                684    1,152
not testable by launch on capture, only an adc_clk flop or an input            592      664
not detected: not tried, over the SAT fault limit                           13,077   15,606
not detected: clock pins without a capture that shows them, inverted            31       46
not detected: SAT aborted, outputs only                                         26       28
=======================================================================  =========  =======

::

    collapsed: 247708 faults, 181107 detected, 50895 untestable, test coverage 92.02%, fault coverage 73.11%
    all: 309246 faults, 223988 detected, 66256 untestable, test coverage 92.18%, fault coverage 72.43%
    patterns: 1442 (1441 launch on capture patterns and the chain test), 1606 shift cycles each
    tester time at 25 MHz: 2321781 cycles of 40 ns, 92.87 ms
    launch toggles, random patterns: 827 patterns, mean 1068 (17.3%), max 1441 (23.4%) of 6165 core_clk flops
    launch toggles, deterministic patterns: 614 patterns, mean 491 (8.0%), max 1494 (24.2%) of 6165 core_clk flops

The aim of 85% is met with 7 points in hand, so no further attempt was made. The largest group left undetected is
the faults that SAT never tried. Each try took about 0.5 s and its pattern dropped about seven other faults, so the
limit of 3,000 keeps the generation at about 27 minutes. The stuck-at run on the same netlist with the same
generator files stayed at 98.00% (198,837 faults, 623 patterns).

By unit, from ``make atpg-transition-units``:

==============================================  =======  ========  =============  ===============
unit                                             faults  detected  test coverage  not launchable
==============================================  =======  ========  =============  ===============
DCT lanes                                        47,216    43,335         98.64%               11
window                                           43,352    25,583         87.20%              551
shape                                            42,438    35,990         91.29%              384
merge                                            18,158    15,463         98.23%                1
registers                                        11,176     7,748         82.03%                2
trace                                            10,058     6,554         88.47%               58
SRAM wrappers                                     9,744     4,511         98.75%                0
memory test                                       6,104     4,377         88.07%               26
SPI                                               5,800     3,941         78.32%              105
crossing                                          3,548       880         47.21%              972
time stamp                                        1,954       804         56.78%               83
threshold                                         1,940     1,195         74.97%               19
ADC capture (three units)                         1,446         0          0.00%              266
==============================================  =======  ========  =============  ===============

The crossing and the ADC capture units hold the class that only an ``adc_clk`` launch would excite: the holding
banks, their side of the S0 multiplexer and the synchronizers' D pins. They stay in the denominator.

One fault in the first run was graded wrongly. A clock pin's fault was first credited with every flop on the pin's
net. Injected, two slow-to-fall faults on flop clock pins that the report counted detected showed no mismatch, since
the flop behind the pin neither launched nor captured a new value in those patterns. The grading now takes only the
flops behind the pin's own cell. Coverage moved from 92.03% to 92.02% and the pattern count from 1,455 to 1,442.

Replay and injected faults
--------------------------

Every pattern replays in the simulator on the final netlist with the edges of the file, without delays:

::

    ATPG REPLAY PASS: 1442 patterns, 2317458 shift cycles, 181 s

The bad cases fail before any simulation with their own messages: the pair 40 ns apart, the pair 10 ns after the
``scan_enable`` fall, three pulses, a cut procedure line, ``launch_capture_ns 8.5`` and no ``waveform_capture`` line.
A copy with one expected bit flipped reports exactly that bit (pattern 1, chain 2, cycle 0).

Of 20 faults that the report counts detected, drawn with seed 1, all showed a mismatch up to their first detecting
pattern: six on inputs of multi-input cells (NAND2 A, NOR2 A and B, A21OI B1, O21AI B1, A22OI B2), four on flop clock
pins (two of each direction) and ten others. A slow-to-fall at input C of a NAND4 that the report counts not detected
showed no mismatch in any of the 1,442 patterns:

::

    INJECT PASS: 20 of 20 detected faults seen by the replay, the fault counted not detected unseen in every pattern

Power and drop in the pair
--------------------------

The three patterns with the most nets changing between the frames were replayed with a VCD of their launch-to-capture
window, and their power read at the typical corner with extracted parasitics (``make capture-ir``):

=======  ============  ==========
pattern  nets changed  power (mW)
=======  ============  ==========
502            16,421      46.846
221            16,217      44.233
327            16,161      39.584
=======  ============  ==========

::

    CAPTURE IR PASS: patterns 502 46.846 mW, 221 44.233 mW, 327 39.584 mW; worst 502, 58.558 mW at 1.25 times;
    workload 34.10 mW; VDD 1.296%, VSS 1.011% against 2.000%

The worst window draws 1.37 times the workload's power, and its drop at 1.25 times stays within 2% per rail. The pads'
own power (9.3 to 18.6 mW in these windows) is drawn from the pad ring and left off the core grid, as in the shift
drop. The bad cases fail on a limit of 0.01%, on a dump cut short after 4.256 ns and on dumps read under the wrong
scope.

Timed replay
------------

A sample of five transition patterns, picked by ``checks/atpg_timed/sample.py`` among those that first detect faults
on the worst capture path, replays with the slow corner's cell and wire delays of the final layout from an SDF
(``make atpg-transition-timed``). The SDF is written by OpenROAD from the final DEF and the hand-off slow SPEF. The
simulator applied all 165,336 cell delays and reported 5,454 SDF entries it did not apply.

- At 8.51 ns: pass, 0 timing-check violations, 116 s.
- With the capture edge moved to 5.0 ns after the launch edge: fail with mismatches from the first sampled pattern.

Tried by hand on an earlier sample, the replay still passed at 7.0 and 6.0 ns and failed at 5.5 ns. The sample
therefore does not sensitize the worst capture path, which needs 7.931 ns in this script's timing (slack 0.579 ns).
That slack reads worse than sign-off's capture-mode +0.939 ns. The likely cause is the hand-off slow SPEF, which
scales capacitance by 1.12, but this was not checked. The failing spacing was set to 5.0 ns for that reason. The timed replay shows that the patterns pass with real
delays at speed; it does not show that they catch a small delay on the worst path.

What was not run
----------------

- No launch-on-shift patterns and no ``adc_clk`` pulse pair, as the specification rules out.
- No path-delay patterns. The gross-delay model says nothing about small delays.
- The tester's timing accuracy and the pulse shape of a real tester channel are not modelled.

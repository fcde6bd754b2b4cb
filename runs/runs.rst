Runs
====

One line per run that decided something. Slack is in ns at the slow corner in the functional mode, area is the
standard-cell area in um2 without the nine SRAMs and the pads, and the commit is the one whose files made the run.
Records of the runs are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synthesis at 8, 12, 16 lanes
     - ``b65eaf5``
     - synthesis
     - -0.01 (estimate)
     - 
     - 
     - 
     - 
     - 612,375 (8 lanes)
     - synthesis.rst
   * - first placement with scan
     - ``999895b``
     - detailed placement, ideal clocks
     - +0.31
     - 0
     - -0.50 (before the tree)
     - 0.095 (placer)
     - 
     - 752,524
     - placement.rst
   * - crossings on the placed design
     - ``999895b``
     - detailed placement
     - 
     - 
     - 
     - 
     - 
     - 
     - crossings.rst
   * - clock trees, routing, GDS
     - ``7b30889``
     - GDS with seal ring and fill, ECO round
     - +0.638 (flow, extracted); sign-off +0.992
     - 0
     - +0.111 (fast)
     - 0 edges short of real tracks
     - 0 (router)
     - 785,227
     - routing.rst
   * - whole sign-off, first run
     - ``7b30889``
     - sign-off on the GDS, routing failed
     - met (the report was replaced by the second run)
     - 
     - met
     - 
     - 0 (DRC deck)
     - 
     - signoff.rst
   * - whole sign-off, second run, recorded
     - ``208e4cf``
     - SIGNOFF PASS
     - +0.992
     - 0
     - +0.111
     - 
     - 0
     - 785,227
     - signoff.rst
   * - own scripts on the final layout
     - ``208e4cf``, ``2e29c1b``
     - final netlist, DEF and GDS
     - 
     - 
     - 
     - 
     - 
     - 
     - own_checks.rst
   * - ``make signoff`` from a clean checkout
     - ``d8f6312``
     - SIGNOFF PASS, record compared
     - +0.992
     - 0
     - +0.111
     - 
     - 0
     - 785,227
     - signoff.rst
   * - supply straps from every pad, floorplan to ECO
     - ``156041b``
     - GDS with seal ring and fill, ECO round
     - +0.626 (flow, extracted); sign-off +0.970
     - 0
     - +0.110 (fast)
     - 
     - 0 (router)
     - 785,546
     - supply.rst
   * - both workloads through sign-off's power check
     - ``208e4cf`` layout, bench of ``50b042d``
     - sign-off ``power``
     - 
     - 
     - 
     - 
     - 
     - 
     - workload.rst
   * - whole sign-off, third run, recorded
     - ``156041b`` layout, ``50b042d`` bench
     - SIGNOFF PASS
     - +0.970
     - 0
     - +0.110
     - 
     - 0
     - 785,546
     - signoff.rst
   * - straps 25 um wide, whole sign-off
     - ``25dc7c3``
     - sign-off, DRC failed (TM1.b 1, TM2.b 4), stopped before its last checks
     - met (slack check passed, figure not kept)
     - 
     - met
     - 
     - 5
     - 
     - supply.rst
   * - whole sign-off, fourth run, recorded
     - ``7d4c57b``
     - SIGNOFF PASS
     - +0.958
     - 0
     - +0.110
     - 
     - 0
     - 785,503
     - signoff.rst
   * - release 1.0, make signoff from a clean clone
     - ``89494d8``
     - SIGNOFF PASS with ``--release``, record 18 of 18
     - +0.958
     - 0
     - +0.110
     - 
     - 0
     - 785,503
     - release.rst
   * - placement with spare clusters at the west ends of the SRAM row gaps (a trial, not committed)
     - ``343c6bf`` with that change
     - detailed placement, ideal clocks
     - -0.53
     - 
     - -0.55 (before the tree)
     - 
     - 
     - 
     - layout11.rst
   * - whole sign-off, first on the 1.1 layout (bond pad as a macro without Liberty)
     - ``ca8c4ff``
     - SIGNOFF FAIL: macros, clocks (ADC port skew 0.803 ns)
     - +0.740
     - 0
     - +0.110
     - 
     - 0
     - 803,756
     - layout11.rst
   * - whole sign-off on the 1.1 layout, recorded (bond pad abutting its pin)
     - ``dad0ceb``
     - SIGNOFF PASS
     - +0.678
     - 0
     - +0.110
     - 
     - 0
     - 804,021
     - release11.rst
   * - release run of ``a074f56`` (make signoff, fresh clone)
     - ``a074f56``
     - SIGNOFF PASS with ``--release``, then the pad-current report failed (south and west pads fed nothing)
     - +0.678
     - 0
     - +0.110
     - 
     - 0
     - 804,021
     - layout11.rst
   * - whole sign-off, bond pad over its pin, size-2 capture buffers
     - ``162195f``
     - SIGNOFF FAIL: clocks (capture flop clock slew 170 ps at typical)
     - 
     - 
     - 
     - 
     - 
     - 
     - layout11.rst
   * - whole sign-off on the final 1.1 layout, recorded
     - ``59190a6``
     - SIGNOFF PASS
     - +0.366
     - 0
     - +0.109
     - 
     - 0
     - 800,415
     - release11.rst
   * - release 1.1, make signoff from a fresh clone
     - ``f3284a2``
     - SIGNOFF PASS with ``--release``, record 18 of 18, own scripts pass; pad-current report fails
     - +0.366
     - 0
     - +0.109
     - 
     - 0
     - 800,415
     - release11.rst
   * - release 1.1, make signoff from a fresh clone, pad currents at the pin nodes
     - ``7055d1c``
     - SIGNOFF PASS with ``--release``, record 18 of 18, own scripts and pad-current report pass
     - +0.366
     - 0
     - +0.109
     - 
     - 0
     - 800,415
     - release11.rst
   * - release 1.2 ECO, recorded whole run of the ECO configuration
     - ``dd398d4``
     - SIGNOFF PASS, frozen 19 of 19 (0 cells added, removed, resized or moved), own scripts pass
     - +0.366
     - 0
     - +0.109
     - 
     - 0
     - 800,415
     - eco12.rst
   * - release 1.2, make signoff from a fresh clone (1.1 and the ECO)
     - ``d6e5b93``
     - SIGNOFF PASS with ``--release`` on both configurations, record 18 of 18 each, own scripts and pad-current
       report pass
     - +0.366
     - 0
     - +0.109
     - 
     - 0
     - 800,415
     - eco12.rst
   * - power breakdown of the 1.2 layout, from its recorded whole run
     - ``1d97e27``
     - per-instance power by class, unit, bank and clock tree; 9.36 mW estimated for the ten planned gates
     - 
     - 
     - 
     - 
     - 
     - 800,415
     - power12.rst
   * - first 1.3 layout, gated RTL
     - ``f988559``
     - routed repair stopped by a router error; with its design repair left out, sign-off timing and power only
     - +0.647
     - 0
     - +0.0997 (fast, raw slot)
     - 
     - 1 (TopMetal2 in a VDD pad, as in 1.1)
     - 773,065
     - power13.rst
   * - 1.3, register read gate, hold margin 0.12 ns, limit stop
     - ``af53e3c``
     - whole sign-off FAIL: electrical (A_DOUT of SRAM (2,1) at 66.19 fF, 64 allowed), record
     - +0.756
     - 0
     - +0.133
     - 
     - 0
     - 795,021
     - power13.rst
   * - 1.3, 12% of capacitance in hand
     - ``6b2405f``
     - recorded whole sign-off, SIGNOFF PASS, 35.33 mW
     - +0.756
     - 0
     - +0.133
     - 
     - 0
     - 795,025
     - power13.rst
   * - 1.3, SPI frame gate on SCK edges
     - ``aece9aa``
     - recorded whole sign-off, SIGNOFF PASS, 34.10 mW; own scripts and pad currents pass
     - +0.654
     - 0
     - +0.121
     - 
     - 0
     - 790,021
     - power13.rst
   * - release 1.3, make signoff from a fresh clone
     - ``48a9aa0``
     - SIGNOFF PASS with ``--release``, record 18 of 18, power 34.10 mW, own scripts and pad-current report pass
     - +0.654
     - 0
     - +0.121
     - 
     - 0
     - 790,021
     - release13.rst
   * - 1.4 transition patterns on the 1.3 final netlist
     - ``3a8b629``
     - 1,442 patterns, 92.02% transition test coverage; replay, injection, timed sample and capture-window drop pass
     - +0.654
     - 0
     - +0.121
     - 
     - 0
     - 790,021
     - transition14.rst
   * - release 1.4, make signoff from a fresh clone
     - ``7725e32``
     - SIGNOFF PASS with ``--release``, record 18 of 18, power 34.10 mW, own scripts and pad-current report pass
     - +0.654
     - 0
     - +0.121
     - 
     - 0
     - 790,021
     - release14.rst
   * - 1.5 boundary scan, first layout
     - ``564ddf9``
     - whole layout and views; sign-off with ``--only`` 21 passed, ``electrical`` open on ``tdo``; stuck-at units and
       transition injection failed
     - +0.872
     - 0
     - +0.126
     - 
     - 0
     - 795,199
     - bscan15.rst
   * - 1.5 boundary scan, mode flop first in its chain
     - ``0ab5a2e``
     - whole sign-off without ``--release``: 28 passed, ``electrical`` open, ``record`` failed before its update;
       every own script passes
     - +0.604
     - 0
     - +0.120
     - 
     - 0
     - 787,883
     - bscan15.rst
   * - release 1.5, make signoff from a fresh clone
     - ``0ab5a2e``
     - SIGNOFF FAIL with ``--release`` on ``electrical`` alone (``tdo``'s pad load, pending), 29 passed, record 18 of
       18, power 34.39 mW; every own script and the pad-current report pass
     - +0.604
     - 0
     - +0.120
     - 
     - 0
     - 787,883
     - release15.rst
   * - release 1.5.1, make signoff from a fresh clone
     - ``3776768``
     - SIGNOFF PASS with ``--release``, 30 passed, record 18 of 18, power 34.52 mW; 33 of 33 steps of the release run
       pass, the own scripts among them
     - +0.727
     - 0
     - +0.134
     - 
     - 0
     - 797,170
     - release151.rst
   * - derivative ``trg_chip_1k``, first full pass (views and whole sign-off without ``--release``)
     - ``3e042d3``
     - SIGNOFF FAIL, 27 passed; failed: slack, electrical, record (recorded since); power 35.28 mW; stuck-at 97.89%,
       transition 91.80%, memory test 40,658 to 41,034 cycles, BSDL replay pass
     - -0.954
     - -13.37
     - +0.013
     - 
     - 0
     - 779,236
     - derivative1k.rst
   * - ``trg_chip`` on the depth RTL, views and whole sign-off with ``--release`` (development build)
     - ``47f91de``
     - SIGNOFF PASS, 30 passed, the figures of release 1.5.1; DEF as 1.5.1's but for the nine macro names, patterns
       byte-identical
     - +0.727
     - 0
     - +0.134
     - 
     - 0
     - 797,170
     - derivative1k.rst
   * - ``trg_chip`` on the depth RTL, ``make signoff-design`` from a fresh clone
     - ``86b13e6``
     - SIGNOFF PASS with ``--release``, 30 passed; 33 of 33 steps, the own scripts among them; final DEF as the
       development build's
     - +0.727
     - 0
     - +0.134
     - 
     - 0
     - 797,170
     - derivative1k.rst
   * - ``trg_chip`` with the reset-crossing repairs, first layout (development build)
     - ``8b6d4b5``
     - whole sign-off with ``--release``: timing, electrical, DRC and LVS pass; bench and gatesim fail on the old
       status checks and the boundary run's test-mode step; 0.40 mW in the free-running status crossing
     - +0.658
     - 0
     - 
     - 
     - 
     - 806,483
     - release152.rst
   * - ``trg_chip`` with the sampling status crossing, route stage
     - ``3cd9c88``
     - stopped in the routed repair by the router's internal error (index 442 of 442 in its buffer-site search)
     - -0.041 (flow)
     - -0.121 (flow)
     - +0.086 (flow)
     - 
     - 
     - 
     - release152.rst
   * - ``trg_chip`` 1.5.2, views and whole sign-off with ``--release`` (development build)
     - ``e461cd4``
     - 29 passed, record failed on the figures of 1.5.1 in runs/signoff.csv; own scripts 27 of 28, the timed
       replay's bad case at 6.9 ns not failing
     - +0.562
     - 0
     - +0.114
     - 
     - 0
     - 788,003
     - release152.rst
   * - release 1.5.2, ``make signoff-design`` for ``trg_chip`` from a fresh clone
     - ``6d02c16``
     - SIGNOFF PASS with ``--release``, 29 passed; 33 of 33 steps, the own scripts among them; final DEF and patterns
       as the development build's
     - +0.562
     - 0
     - +0.114
     - 
     - 0
     - 788,003
     - release152.rst

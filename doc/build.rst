Build notes
===========

Peel-TRG is built by make, from its RTL to the sealed and filled GDS, the hand-off views and the sign-off. The flow
runs on the ``chip`` machine image, as root.

Machine
-------

The image brings every program, kit and interpreter that the flow needs. None of these can be installed by the
project's own targets.

.. list-table::
   :header-rows: 1

   * - item
     - version
     - place
   * - the design tools, OpenROAD, KLayout, Verilator and the ``signoff`` command
     - as in Tools, Versions
     - on ``PATH``
   * - IHP SG13G2 kit
     - 0.3.0
     - ``/opt/pdk``
   * - ``ihp-sg13g2`` platform of OpenROAD-flow-scripts (the GDS layer map and the RC settings)
     - 
     - ``/opt/orfs/flow``
   * - Python
     - 3.11, under pyenv
     - ``/root/.pyenv``
   * - Python with KLayout's module
     - 
     - ``/opt/eda``

Environment
-----------

The image sets the following variables for its shells. ``/etc/profile.d`` does not, so a login shell started with a
clean environment lacks them, and its ``python3`` is then Debian's 3.13, into which pip refuses to install.

.. list-table::
   :header-rows: 1

   * - variable
     - value on the image
     - read by
   * - ``PDK_ROOT``
     - ``/opt/pdk``
     - the Makefile, the testbench script, the simulation checks and the sign-off configuration, which need it in
       the environment
   * - ``FLOW_HOME``
     - ``/opt/orfs/flow``
     - the layout scripts and the sign-off configuration (the Makefile sets this default)
   * - ``PYTHON_EXE``
     - ``/opt/eda/bin/python3``
     - the GDS merge and the layout checks, which fall back to ``python3``
   * - ``PATH``
     - ``/root/.pyenv/shims`` ahead of ``/usr/bin``
     - every target that runs ``python3``

In such a shell, set them before anything else::

    export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow PYTHON_EXE=/opt/eda/bin/python3
    export PATH=/root/.pyenv/shims:/root/.pyenv/bin:$PATH

Packages
--------

Install the packages and check the machine::

    make deps
    make deps-check

``make deps`` installs the Debian packages that the flow calls (make, bash, coreutils, diffutils, sed, grep, mawk,
bc, python3 and g++) and the Python packages pytest and python-sat 1.9.dev27 into ``python3``. CI installs through
the same target, so both get the same pins. To keep the packages out of the pyenv interpreter, make a virtual
environment from it and pass it as ``PYTHON=venv/bin/python3`` to every make call.

``make deps-check`` prints one line for each program, interpreter, Python package, module, variable and kit file that
the flow needs, and ends with ``DEPS PASS`` or ``DEPS FAIL``. Any missing item is a ``FAIL`` line and a non-zero
exit, and a pinned package in another version counts as missing. ``make deps-check-bad`` runs the check with the
sign-off command hidden from ``PATH``, a module that does not exist, a wrong pin and ``PDK_ROOT`` unset, and each run
must fail on exactly that item.

A quick test of a new machine is ``make model-tests``, which needs pytest, and ``make atpg-sample`` on an existing
placed netlist (``CHECK_NETLIST`` and ``CHECK_CHAINS``), which compiles the fault simulator with g++ and uses
python-sat.

Checks
------

The test command is::

    make check

It runs two lanes side by side. The product's lane runs the reference model's unit tests, the sign-off command's
lock, design, bench, coverage and mutants checks, synthesis, the layout through placement with the scan chains
stitched, and a check of the layout reports for unconstrained endpoints, unmatched constraints, illegal placement and
unconnected supplies. Then come the equivalence of the placed netlist with the RTL, the sign-off command's early run
on the placed DEF, the floorplan and scan check, the own scripts on the placed netlist, a bounded run of the stuck-at
pattern generator with a replay of its first patterns and its spare-cell cases, a bounded run of the transition
pattern generator with a replay of its first patterns and the replay's timing and flipped-bit cases, and the RTL
checks of the TAP edges, the memory test, ``spi_miso`` and the clock gates. The derivative's lane, on four threads,
runs the sign-off command's lock, design, bench and coverage checks on ``trg_chip_1k``, its synthesis and placement,
the early run on that placement, its floorplan check, and its depth mutants with their bad case, three at a time.
Once both lanes are done the boundary-scan mutants and their bad case run, built and run side by side on two threads
each. The dependency check's bad cases run first. Each check written here also runs on a bad input that it must
reject. The command ends with a line ``N passed, N failed``, and CI runs it through ``.ci/run``.

``make signoff`` is the release run, and it runs outside CI. It builds both chips in turn, ``trg_chip`` and then
``trg_chip_1k``, each in its own build folder. For each it builds the layout to the GDS and the hand-off views
with the stuck-at and transition patterns, runs the whole sign-off with ``--release`` and the report of each supply
pad's current from its drop run, and then the own scripts on the final netlist, DEF and GDS (the replay of both pattern
sets with their injected faults and faults by unit, the timed replay of a transition sample, the drop in the worst
launch-to-capture window, the memory test twice after one reset, the ``spi_miso`` check, the TAP edge bench, the
setup and hold under both cell Liberties, the BSDL replay with its bad BSDLs and the boundary path report among them).
``checks/signoff.sh`` runs each of these steps whatever the steps before it gave, keeps each log in
``build/release``, and ends with the list of failed steps, a failed sign-off by its failed checks, and a line
``N passed, N failed``.
The project needs the installed ``signoff`` command, which is the sign-off, and the tools of Tools, which also says
which tool runs each step. Only ``tools/`` names them.

A release is built with ``make signoff`` in a fresh clone of its commit (Releases, below).

Releases
--------

Every release is built with ``make signoff`` in a fresh clone of its commit, with an empty build folder and an empty
HOME after ``make deps``, on eight threads. Each gave **SIGNOFF PASS** under ``--release`` with every own script
passing, except 1.5, whose sign-off failed on the load of ``tdo``.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what changed
     - release run
   * - 1.5.2
     - ``6d02c16``
     - SPI frames start only after a chip-select high level taken at the core's release; the MBIST status crosses to
       ``tck`` as one word under a four-phase handshake; limits on extracted wires repaired before the combined
       routed repair; layout rebuilt on the 1.5.1 floorplan, patterns regenerated; built with ``make signoff-design``
       for ``trg_chip`` alone
     - 2 h 51 min 47 s, **SIGNOFF PASS** and 33 of 33 steps, sharing the machine with a CI run and other jobs
       (``runs/release152.rst``)
   * - 1.5.1
     - ``3776768``
     - ``tdo``'s board load of 9.6 pF in the constraints (the layout differs from 1.5's from timing-driven placement
       on), the kit's cell Liberty kept for the layout with both measured, the pad-current report against the cells'
       exact draw, a release run that runs every step whatever the others give, boundary mutants side by side in CI
     - 1 h 18 min 2 s, **SIGNOFF PASS** and 33 of 33 steps (``runs/release151.rst``)
   * - 1.5
     - ``0ab5a2e``
     - boundary-scan register (47 cells), EXTEST and SAMPLE/PRELOAD, ``tdo`` on a tri-state pad released outside
       Shift-IR and Shift-DR, BSDL and its replay, layout rebuilt on the 1.4 floorplan with re-sized spare clusters,
       stuck-at and transition patterns regenerated
     - 1 h 15 min 2 s, every own script passing, sign-off failed on ``tdo``'s load alone (``runs/release15.rst``)
   * - 1.4
     - ``7725e32``
     - launch-on-capture transition patterns for ``core_clk`` (1,442 patterns, 92.02%), replayed with the file's
       edges, injected faults, a timed sample and the capture-window drop; RTL, floorplan and layout of 1.3
     - 1 h 57 min 10 s, with a CI run sharing the machine (``runs/release14.rst``)
   * - 1.3
     - ``48a9aa0``
     - clock gates on every core bank of eight flops or more that loads under an enable (66 gates), chosen by a
       per-instance breakdown of 1.2 (``runs/power12.rst``): workload power 34.10 mW from 44.30 mW; layout rebuilt on
       the 1.1 floorplan
     - 59 min 30 s (``runs/release13.rst``)
   * - 1.2
     - ``d6e5b93``
     - metal-only ECO on the 1.1 masks: the TAP's instruction register and MBIST request update on the falling TCK
       edge (Metal2, Metal3, Via1 and Via2, no cell added or moved); its commit builds 1.1 and applies the ECO stage
       from ``eco/``
     - 91 min 21 s, 1.1 included (``runs/eco12.rst``)
   * - 1.1
     - ``7055d1c``
     - 57 spare-cell clusters (855 cells), a 2.40 um halo round the keep-out, an own bond pad, balanced ADC capture
       buffers; setup +0.366 ns (1.0: +0.958)
     - 47 min 53 s (``runs/release11.rst``)
   * - 1.0
     - ``89494d8``
     - first release, with no spare cells, NWell and pSD inside the keep-out and 744 extra-deck markers at the bond
       pads
     - 46 min 39 s (``runs/release.rst``)

An earlier release is built from its own commit: a fresh clone, ``git checkout`` of the release commit, then ``make
deps`` and ``make signoff``. Each commit carries the copy of the locked files of its own time. Against the present
lock, which adds the workload power goal of 39.9 mW and the 1.2 testbench, the sign-off of 1.0 to 1.2 fails: their
copies no longer equal the lock, and their measured power (1.0: 44.21 mW, 1.1 and 1.2: 44.30 mW) lies above the
goal. Those runs, and 1.3 and 1.4 under the 1.5 commit's machine, were not made again.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make ... DESIGN=trg_chip_1k``
     - any target below for the 1024-sample derivative, from ``design_1k.json`` with ``signoff/trg_chip_1k.toml``, in
       ``build/1k`` and with hand-off files named ``trg_chip_1k.*``; ``trg_chip`` is the default
   * - ``make synth``
     - ``build/synth/trg_chip.v`` and the constraints it used
   * - ``make floorplan``, ``make place``
     - ``build/layout/2_floorplan.def``, ``build/layout/4_place.def`` and ``4_place.v``
   * - ``make layout``, ``make gds``, ``make layout-eco``
     - clock trees, routing and the final stage, the GDS with seal ring and fill, and the flow's ECO round
   * - ``make views``
     - the hand-off views in ``build/views``: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC by mode, pin
       list, chain map and chain ends, the memory-test sequence for the tester, and the stuck-at and transition
       patterns with their reports (Peel-TRG hand-off notes, Hand-off views, lists each with its command)
   * - ``make equiv``
     - the placed netlist proved equal to the RTL
   * - ``make early``
     - ``signoff run --early`` on the placed DEF, in ``build/signoff-early``
   * - ``make own-checks``, ``make own-checks-final``
     - the own scripts on the placed or the final design
   * - ``make bench``, ``tb/lanes.sh``
     - every testbench run in the simulator, and the model against the RTL at 12 and 16 lanes
   * - ``make cases``, ``make model-tests``
     - the reference model's cases in ``tests/cases``, and its unit tests
   * - ``make lanes``
     - synthesis at 8, 12 and 16 lanes, for the cell counts in ``runs/``
   * - ``make floorplan-check-final``
     - the floorplan check on the final DEF, with the spare cells counted against the floorplan
   * - ``make keepout-check-reference REFERENCE_LAYOUT=DIR``
     - the keep-out search on another layout's GDS, such as release 1.0's, which must fail
   * - ``make deps``, ``make deps-check``
     - the Debian and Python packages installed, and every program, module and kit file the flow needs listed
   * - ``make power-breakdown``, ``make power-estimate``
     - the power of a sign-off run by class, unit, register bank and clock tree (``POWER_RUN``), and the workload
       power of a stage database before routing (``POWER_STAGE``)
   * - ``make tap-edge-rtl``, ``make mbist-twice-rtl``, ``make spi-miso-rtl``, ``make gate-leak-rtl``
     - the TAP edge bench, the memory test twice after one reset, the ``spi_miso`` check and the clock-gate check on
       the RTL; each has a ``-bad`` target that must fail, and the first three run on the final netlist in
       ``make own-checks-final``
   * - ``make atpg-transition``, ``make atpg-transition-replay``, ``make atpg-transition-inject``,
       ``make atpg-transition-timed``, ``make capture-ir``
     - the transition patterns of ``CHECK_NETLIST`` in ``build/checks/atpg_transition``, their replay, the injected
       transition faults, the timed replay of a sample with the slow corner's SDF, and the drop in the worst
       launch-to-capture window; the replay and the drop have ``-bad`` targets that must fail
   * - ``make bsdl``, ``make bsdl-replay``, ``make bsdl-replay-bad``
     - the BSDL from the netlist's boundary order and the pin list, read by the BSDL parser package, its replay on
       ``BSDL_NETLIST`` as the boundary-scan set, and the swapped, missing, wrong-code and syntax cases that must fail
   * - ``make boundary-mutants``, ``make boundary-mutants-bad``
     - the boundary-scan mutants against the ``boundary`` and ``jtag`` runs, and a comment-only patch that must
       survive and fail the check
   * - ``make boundary-paths``
     - the boundary pins' paths at the slow corner and the hold along the boundary chain at the fast corner, on the
       final layout (a report)
   * - ``make signoff``
     - for each chip the layout, the views, the whole sign-off with ``--release``, the pad currents and the own
       scripts on the final design, every step whatever the others gave, with the failures listed at the end
   * - ``make depth-mutants``, ``make depth-mutants-bad``
     - the depth mutants against the derivative's runs (``DESIGN=trg_chip_1k``), and a comment-only patch that must
       survive and fail the check
   * - ``make signoff-run``
     - the sign-off command alone on views already built, with ``SIGNOFF_FLAGS`` (``--release`` by default)
   * - ``make liberty-slacks``
     - setup and hold of each mode at the slow and fast corners on the final layout, under the kit's cell Liberty and
       under the flow platform's copy, in ``build/checks/liberty/slacks.tsv``
   * - ``make pad-currents``, ``make pad-currents-bad``
     - each supply pad's current from the sign-off drop run, and a supply of twice and of 0.92 times the real one,
       which must fail

The derivative is in its first full pass. Its build routes with setup misses and leaves out the repair on extracted
wires, whose first round stopped with an internal error of the router on its layout (``FIRST_PASS`` in the Makefile,
``runs/derivative1k.rst``), so its sign-off lists misses that closure mends. Its placement and floorplan check take
about a minute and run in CI.

A stage is redone only when the content of one of its inputs, its settings or a tool version changes. ``build/`` may
be a plain folder or a link to a cache.

Targets
-------

The figures come from the release run of 1.5.2 (``6d02c16``, ``runs/release152.rst``), its whole sign-off with
``--release`` and the own scripts on the same layout, unless the row names another run.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run and commit
   * - workload power
     - 39.9 mW at most, func, typical corner, over the workload's stimulus window
     - 34.01 mW (1.5.1: 34.52 mW)
     - whole sign-off (goal)
   * - core clock, setup at the slow corner
     - 8.51 ns, 255 ps uncertainty, 5% derates; +0.30 ns in func, capture and mbist
     - +0.562 ns in func and mbist, +0.648 in capture, +5.764 in shift (40 ns); +0.381 in func, capture and mbist
       under the kit's cell Liberty (``make liberty-slacks``)
     - whole sign-off
   * - hold at slow and fast
     - 50 ps uncertainty; +0.10 ns
     - +0.114 ns at fast and +0.319 ns at slow, every mode; the boundary chain +0.119 ns at fast; +0.089 ns at fast
       under the kit's cell Liberty, below the +0.10 ns (``make liberty-slacks``)
     - whole sign-off, ``make boundary-paths``
   * - ADC clock 40 MHz, TCK 10 MHz, asynchronous; crossings
     - 8 ns bound on every crossing
     - every crossing item passes (21), 18 exceptions each with its reason; ``adc_clk`` to ``tck`` worst +1.540 ns
     - whole sign-off, ``make boundary-paths``
   * - core outputs within 12 ns into 10 pF, ``tdo`` into 9.6 pF, JTAG at 40% of TCK, ADC data 1.5 to 4.5 ns
     - port budgets of the specification
     - met in every mode at all corners (sign-off slack, sdc and clocks checks); ADC capture registers within
       0.704 ns of their mean arrival (0.75 allowed); clock-pin slew 122 ps at most (150 allowed); an EXTEST output
       valid 7.4 ns after its falling TCK edge; ``tdo``'s net 9.95 pF with its pad pin, within the pad's 10 pF
       tables, and +2.560 ns of its 40 ns budget
     - whole sign-off, ``make boundary-paths``
   * - throughput
     - one vector per 2.94 core cycles at most
     - 2.9376 cycles per vector
     - whole sign-off (goal)
   * - threshold trigger latency
     - at the pin within 8 core cycles of S0
     - output register 6 cycles after S0, held by RTL assertions; pins change on the 9th core edge after the ADC edge
       that follows assembly in every bench run
     - bench, ``50b042d``
   * - memory test
     - March C- on all nine SRAMs in under 50,000 cycles, passing on the final netlist
     - done and pass on the final netlist, twice after one reset; the last poll that saw busy came 30,646 core
       cycles after the request and the first that saw done 31,010; a stuck bit in SRAM 0, 4, 5, 6 or 7 is each
       found with its SRAM and address
     - ``make own-checks-final`` and ``make views``
   * - scan chains
     - four, placement-ordered, within 2%, lockup latches at clock changes, shift at 25 MHz
     - 1,626, 1,626, 1,625 and 1,625 flops, one lockup latch each; flush and random pattern through every chain on
       the final netlist with no mismatch; the spare flops stay off the chains; the memory-test mode flop leads the
       core part of chain 0
     - ``make own-checks-final``
   * - stuck-at scan patterns (hand-off)
     - patterns checked on the final netlist, 95% test coverage aimed at, not below 1.2's
     - 201,332 collapsed stuck-at faults: 97.96% test coverage (1.2: 97.82%, 1.5.1: 98.09%), 92.36% fault coverage,
       646 patterns of 1,626 shift cycles; the replay of all 646 on the final netlist has no mismatch and sees all 16
       injected faults; the spare cells' 2,964 collapsed faults are a class of their own, outside both figures
     - ``make views`` and ``make own-checks-final``
   * - transition patterns (hand-off)
     - ``core_clk`` launch on capture, 85% test coverage aimed at
     - 250,242 collapsed faults: 91.74% test coverage, 72.30% fault coverage, 1,402 patterns; all replayed with no
       mismatch, 20 of 20 injected detected faults seen; the timed sample with a path-delay pattern on the 3rd
       capture path (the 2 worse are false) passes; capture-window drop 1.293% VDD and 0.884% VSS
     - ``make views`` and ``make own-checks-final``
   * - boundary scan and BSDL
     - IEEE 1149.1 SAMPLE/PRELOAD, EXTEST, ``tdo`` released outside the shift states, BSDL in the hand-off
     - 47 cells; the bench's ``boundary`` run passes on the RTL and both netlists; 16 of 17 mutants caught and one
       listed equivalent; the BSDL passes the parser and its replay on the final netlist (41 steps, 1,683 TCK), and
       the swapped, missing and wrong-code BSDLs fail
     - bench, ``make boundary-mutants``, ``make views``, ``make bsdl-replay-bad``
   * - starting utilization, outline
     - 53%; outline fixed at RTL freeze
     - 52.38% (52.92% with the spare cells) on the outline frozen at 52.93%; die 2,398 x 2,398 um
       (5,750,404 um2, the limits' goal, met)
     - ``make floorplan-check``; sign-off goals
   * - hold buffers
     - under 8% of cell area, 2.5% at SRAM inputs
     - 1.58%, 0.01% at the SRAM inputs (seven cells)
     - ``make own-checks-final`` (hold share)
   * - static IR drop at 1.25 x functional peak
     - 2% per rail, so 1.6% at the workload's power
     - 0.245% (2.94 mV) on VDD and 0.202% on VSS at the workload's power, fed at the ten core supply pads
     - whole sign-off and ``make pad-currents``
   * - static IR drop at 1.25 x scan-shift power
     - 2% per rail
     - 0.676% on VDD (8.11 mV), 0.408% on VSS (4.89 mV), at 1.25 times the scan flush's power, fed at the bond pads
     - ``make shift-ir``
   * - TopMetal2 spacing (TM2.bR) on the final GDS
     - 5 um beside lines over 5 um wide for over 50 um
     - no pair under 5 um among the wide TopMetal2 polygons, pads, ring, straps and seal ring included
     - ``make tm2-spacing``
   * - DRC, LVS, antennas, density
     - clean, no waiver
     - 0 markers of the kit's main and density rules with the own bond pad checked inside, LVS 24 of 24, no antenna
       fault; the kit's extra rules, run by hand on the final GDS: 0 markers in all 292 rules on the
       1.5 GDS (release 1.0 had 744, Pad.kR 576 and Pad.d1R 168)
     - whole sign-off; extra rules in ``runs/drc_extra.rst``
   * - cell count
     - about 32,000 (estimate), set by ``LANES``
     - 34,677 synthesized cells at 8 lanes, 44,328 placed at the final stage, 798 of them spare
     - whole sign-off
   * - spare cells
     - a cluster within about 150 um of every logic cell, 1 to 2% of the placed cells, kept by every stage
     - 57 clusters of 14 cells, 798 cells, 1.80% of the final cells; every cell outside the SRAM pin channels within
       147.2 um of a cluster centre, cells in the channels within 260.2 um; all 798 fixed where the floorplan put
       them, tied off, off the chains
     - ``make floorplan-check-final``
   * - process-monitor keep-out
     - no cells or routing; no drawn layer inside and NWell 1.8 um off (NW.b1)
     - nothing of the block inside on any drawn layer; nearest NWell 2.11 um
     - keep-out search of ``make views``
   * - bond pads against the kit's recommended pad rules
     - opening 11.2 um from I/O Activ (Pad.d1R), no TopVia2 under it (Pad.kR)
     - own bond pad: opening 15.15 um from the I/O cells' Activ, 28.75 um from the seal ring, TopMetal2 only
     - test die of ``flow/bondpad.py``, sign-off drc, the extra deck on the final GDS (``runs/layout11.rst``,
       ``runs/drc_extra.rst``)

No SDC limits the slew on clock paths with ``set_max_transition -clock_path``, so no own clock-slew check is needed.
The sign-off command holds the clock-pin slew at the typical corner (122 ps against 150).

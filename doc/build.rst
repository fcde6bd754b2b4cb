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

It runs the reference model's unit tests, the sign-off command's lock, design, bench, coverage and mutants checks,
synthesis, the layout through placement with the scan chains stitched, and a check of the layout reports for
unconstrained endpoints, unmatched constraints, illegal placement and unconnected supplies. Then come the equivalence
of the placed netlist with the RTL, the sign-off command's early run on the placed DEF, the floorplan and scan check,
the own scripts on the placed netlist, a bounded run of the stuck-at pattern generator with a replay of its first
patterns and its spare-cell cases, and a bounded run of the transition pattern generator with a replay of its first
patterns and the replay's timing and flipped-bit cases. The dependency check's bad cases run first. Each check written here also runs on
a bad input that it must reject. The command ends with a line ``N passed, N failed``, and CI runs it through
``.ci/run``.

``make signoff`` is the release run, and it runs outside CI. It builds the layout to the GDS, the hand-off views with
the stuck-at and transition patterns, and runs the own scripts on the final netlist, DEF and GDS (the replay of both
pattern sets with their injected faults and faults by unit, the timed replay of a transition sample, the drop in the
worst launch-to-capture window, the memory test twice after one reset, the ``spi_miso`` check and the TAP edge bench
among them). Then
comes the whole sign-off run with ``--release``, and last the report of each supply pad's current from its drop run.
The project needs the installed ``signoff`` command, which is the sign-off, and the tools of Tools, which also says
which tool runs each step. Only ``tools/`` names them.

A release is built with ``make signoff`` in a fresh clone of its commit, with an empty build folder and an empty HOME
after ``make deps``. On eight threads this took 46 minutes 39 seconds for release 1.0 (``89494d8``) and 47 minutes
53 seconds for release 1.1 (``7055d1c``), 91 minutes 21 seconds for release 1.2 (``d6e5b93``), which builds and
signs off 1.1 as well, 59 minutes 30 seconds for release 1.3 (``48a9aa0``), and 1 hour 57 minutes 10 seconds for release 1.4
(``7725e32``), whose transition generation alone takes about 27 minutes at four threads.

Earlier releases
----------------

Releases 1.0 to 1.3 are built the same way from their own commits: a fresh clone, ``git checkout`` of the release
commit, then ``make deps`` and ``make signoff``. Release 1.3 (``48a9aa0``) carries the same locked limits as 1.4 and
the locked testbench of its time, which the present lock no longer holds. Release 1.2's commit builds 1.1 first and applies its ECO stage from
``eco/`` on the 1.1 database, and its release run signs off both. Each commit carries the copy of the locked files
of its own time. Against the present lock, which adds the workload power goal of 39.9 mW and the 1.2 testbench,
their sign-off fails: their copies no longer equal the lock, and their measured power (1.0: 44.21 mW, 1.1 and 1.2:
44.30 mW) lies above the goal. Those runs were not made again under the present lock.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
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
   * - ``make signoff``
     - the layout, the views, the own scripts on the final design, the whole sign-off with ``--release`` and the pad
       currents

A stage is redone only when the content of one of its inputs, its settings or a tool version changes. ``build/`` may
be a plain folder or a link to a cache.

Targets
-------

The figures come from the recorded whole sign-off run on the release 1.3 layout (commit ``aece9aa``, recorded in
``e1e59ec``, ``runs/power13.rst``) and from the own scripts on the same layout, unless the row names another run.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run and commit
   * - workload power
     - 39.9 mW at most, func, typical corner, over the workload's stimulus window
     - 34.10 mW (1.2: 44.30 mW); sequential 17.41, combinational 9.11, clock tree 6.29, macros 0.99, pads 0.31 mW
     - whole sign-off (goal), ``aece9aa``
   * - core clock, setup at the slow corner
     - 8.51 ns, 255 ps uncertainty, 5% derates; +0.30 ns in func, capture and mbist
     - +0.654 ns in func and mbist, +0.939 in capture, +2.922 in shift (40 ns)
     - whole sign-off, ``aece9aa``
   * - hold at slow and fast
     - 50 ps uncertainty; +0.10 ns
     - +0.121 ns at fast and +0.346 ns at slow, every mode
     - whole sign-off, ``aece9aa``
   * - ADC clock 40 MHz, TCK 10 MHz, asynchronous; crossings
     - 8 ns bound on every crossing
     - every crossing item passes, 16 exceptions each with its reason
     - whole sign-off, ``aece9aa``
   * - core outputs within 12 ns into 10 pF, JTAG at 40% of TCK, ADC data 1.5 to 4.5 ns
     - port budgets of the specification
     - met in every mode at all corners (sign-off slack, sdc and clocks checks); ADC capture registers within
       0.59 ns of their mean arrival (0.75 allowed); clock-pin slew 136 ps at most (150 allowed)
     - whole sign-off, ``aece9aa``
   * - throughput
     - one vector per 2.94 core cycles at most
     - 2.9376 cycles per vector
     - whole sign-off (goal), ``aece9aa``
   * - threshold trigger latency
     - at the pin within 8 core cycles of S0
     - output register 6 cycles after S0, held by RTL assertions; pins change on the 9th core edge after the ADC edge
       that follows assembly in every bench run
     - bench, ``50b042d``
   * - memory test
     - March C- on all nine SRAMs in under 50,000 cycles, passing on the final netlist
     - done and pass after 30,646 to 31,010 core cycles on the final netlist, twice after one reset; a stuck bit in
       SRAM 0, 4, 5, 6 or 7 is each found with its SRAM and address
     - ``make own-checks-final`` and ``make views``, ``aece9aa``
   * - scan chains
     - four, placement-ordered, within 2%, lockup latches at clock changes, shift at 25 MHz
     - 1,606, 1,605, 1,605 and 1,605 flops, one lockup latch each; flush and random pattern through every chain on
       the final netlist with no mismatch; the spare flops stay off the chains
     - ``make own-checks-final``, ``aece9aa``
   * - stuck-at scan patterns (hand-off)
     - patterns checked on the final netlist, 95% test coverage aimed at, not below 1.2's
     - 198,837 collapsed stuck-at faults, the gates' enable logic among them: 98.00% test coverage (1.2: 97.82%),
       93.13% fault coverage, 623 patterns of 1,606 shift cycles; the replay of all 623 on the final netlist has no
       mismatch and sees all 16 injected faults; the SRAM wrapper's coverage is 92.89% (1.2: 92.87%); the spare
       cells' 3,078 collapsed faults are a class of their own, outside both figures
     - ``make views`` and ``make own-checks-final``, ``aece9aa``
   * - starting utilization, outline
     - 53%; outline fixed at RTL freeze
     - 51.94% (52.53% with the spare cells) on the outline frozen at 52.93%, pending; die 2,398 x 2,398 um
       (5,750,404 um2, the limits' goal, met)
     - ``make floorplan``, ``aece9aa``; sign-off goals
   * - hold buffers
     - under 8% of cell area, 2.5% at SRAM inputs
     - 2.54%, 0.00% at the SRAM inputs
     - ``make own-checks-final`` (hold share), ``aece9aa``
   * - static IR drop at 1.25 x functional peak
     - 2% per rail, so 1.6% at the workload's power
     - 0.253% (3.03 mV) on VDD and 0.198% on VSS at 34.10 mW, fed at the ten core supply pads, each of which feeds
       its rail (VDD 4.1 to 39.5% a pad, VSS 12.2 to 27.3%)
     - whole sign-off and ``make pad-currents``, ``aece9aa``
   * - static IR drop at 1.25 x scan-shift power
     - 2% per rail
     - 0.531% on VDD (6.37 mV), 0.433% on VSS (5.20 mV), at 1.25 times the scan flush's power, fed at the bond pads
     - ``make shift-ir``, ``aece9aa``
   * - TopMetal2 spacing (TM2.bR) on the final GDS
     - 5 um beside lines over 5 um wide for over 50 um
     - no pair under 5 um among the wide TopMetal2 polygons, pads, ring, straps and seal ring included
     - ``make tm2-spacing``, ``aece9aa``
   * - DRC, LVS, antennas, density
     - clean, no waiver
     - 0 markers of the kit's main and density rules with the own bond pad checked inside, LVS 23 of 23, no antenna
       fault; the kit's extra rules, run by hand on the final GDS: 0 markers in all 292 rules (release 1.0 had 744,
       Pad.kR 576 and Pad.d1R 168)
     - whole sign-off, ``aece9aa``; extra rules in ``runs/drc_extra.rst``
   * - cell count
     - about 32,000 (estimate), set by ``LANES``
     - 34,328 synthesized cells at 8 lanes, 45,738 placed, 855 of them spare
     - whole sign-off, ``aece9aa``
   * - spare cells
     - a cluster within about 150 um of every logic cell, 1 to 2% of the placed cells, kept by every stage
     - 57 clusters, 855 cells, 1.87% of the final cells and 2.07% at placement (pending); every cell outside the SRAM
       pin channels within 147.0 um of a cluster centre, cells in the channels within 259.2 um (no place clear of the
       channels, halos and keep-out lies nearer than 210.6 um to the farthest); all 855 fixed where the floorplan put
       them, tied off, off the chains
     - ``make floorplan-check-final``, ``aece9aa``
   * - process-monitor keep-out
     - no cells or routing; no drawn layer inside and NWell 1.8 um off (NW.b1)
     - nothing of the block inside on any drawn layer; nearest NWell 2.11 um
     - keep-out search of ``make views``, ``aece9aa``
   * - bond pads against the kit's recommended pad rules
     - opening 11.2 um from I/O Activ (Pad.d1R), no TopVia2 under it (Pad.kR)
     - own bond pad: opening 15.15 um from the I/O cells' Activ, 28.75 um from the seal ring, TopMetal2 only
     - test die of ``flow/bondpad.py``, sign-off drc, the extra deck on the final GDS (``runs/layout11.rst``,
       ``runs/drc_extra.rst``)

No SDC limits the slew on clock paths with ``set_max_transition -clock_path``, so no own clock-slew check is needed.
The sign-off command holds the clock-pin slew at the typical corner (136 ps against 150).

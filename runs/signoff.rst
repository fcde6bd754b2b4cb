Whole sign-off runs
===================

Two whole runs of ``signoff run signoff/trg_chip.toml`` were made on the routed, filled and sealed layout that
``make layout layout-eco gds`` builds, at twelve cores. The own scripts ran on the same final netlist and DEF.

First run
---------

The layout of commit ``7b30889``. 28 checks passed and two failed::

    ERROR routing      5 of 6 items passed, 493 s
            error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm adc_clk
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for trg_chip: run once with --record, and commit it
    SIGNOFF FAIL trg_chip (not signed off): 28 passed; failed: routing, record

The pad step had given every signal port two pins, one over the pad's pin strip and one over its bond pad, and the
router's checker stops on a port with more than one pin. The pad step now gives each port a single pin that holds
both shapes (commit ``208e4cf``). The layout was rebuilt from the floorplan on, with the same outline, and its setup
slack in the flow's own report moved from +0.638 to +0.498 ns at the slow corner.

Second run
----------

The layout of commit ``208e4cf``, with ``--record``, which wrote ``runs/signoff.csv``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  bench        17 of 17 items passed, 36 s
    PASS  crossings    18 of 18 items passed, 117 s
    PASS  placement    3 of 3 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  antenna      1 of 1 items passed, 144 s
    PASS  grid         11 of 11 items passed, 145 s
    PASS  parasitics   3 of 3 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 156 s
    PASS  electrical   37 of 37 items passed, 159 s
    PASS  macros       7 of 7 items passed, 168 s
    PASS  slack        78 of 78 items passed, 171 s
    PASS  corners      18 of 18 items passed, 173 s
    PASS  exceptions   3 of 3 items passed, 264 s
    PASS  constrained  33 of 33 items passed, 264 s
    PASS  clocks       44 of 44 items passed, 264 s
    PASS  sdc          44 of 44 items passed, 265 s
    PASS  routing      6 of 6 items passed, 465 s
    PASS  power        5 of 5 items passed, 472 s
    PASS  gatesim      24 of 24 items passed, 473 s
    PASS  mutants      2 of 2 items passed, 520 s
    PASS  ir           2 of 2 items passed, 559 s
    PASS  rtl          7 of 7 items passed, 1051 s
    PASS  drc          3 of 3 items passed, 1306 s
    PASS  lvs          23 of 23 items passed, 1483 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS trg_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of the second run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (func, mbist; capture; shift)
     - +0.992 ns; +1.076 ns; +2.739 ns
   * - hold slack, fast corner, every mode
     - +0.111 ns
   * - clock slew at the registers (typical)
     - 115 ps
   * - power of the workload (typical corner)
     - 19.53 mW
   * - static IR drop, worst rail
     - 2.56 mV, 0.21%
   * - die, core
     - 2,398 x 2,398 um (5,750,404 um2), 1,667.04 x 1,666.98 um (2,778,922 um2)
   * - placed cells, cell area, utilization of the core
     - 46,884, 785,227 um2, 54.1%
   * - synthesized cells
     - 37,599
   * - wire length, vias, router violations, DRC markers
     - 2,954,867 um, 361,846, 0, 0
   * - lines and branches covered, mutants caught
     - 99.2%, 98.7%, 93.3% (all) and 95.0% (control)

The own scripts on the same final netlist and DEF (``make own-checks-final``) all passed: the scan shift through the
four chains, the four-state reset check, the memory test in 30,646 to 31,010 core cycles and its two runs with a stuck
bit that must fail, the macro grid (936 of 936 stripes reach the straps) and the hold share (1.88% of cell area, none
at the SRAM inputs).

Clean checkout
--------------

``make signoff`` in a fresh clone of commit ``d8f6312``, with an empty build folder, rebuilt synthesis, the layout
to the GDS and the ECO round, the views and the own scripts (all passed), then ran the whole sign-off. The layout
came out the same as the recorded one (the GDS has the same size, and the record check compares the figures)::

    PASS  slack        78 of 78 items passed, 174 s
    PASS  routing      6 of 6 items passed, 648 s
    PASS  ir           2 of 2 items passed, 685 s
    PASS  gatesim      24 of 24 items passed, 905 s
    PASS  rtl          7 of 7 items passed, 1408 s
    PASS  drc          3 of 3 items passed, 1412 s
    PASS  lvs          23 of 23 items passed, 1473 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Third run: supply straps and the peak workload
----------------------------------------------

The layout of commit ``156041b`` (a strap from every core supply pad to the ring, ``supply.rst``) with the bench of
``50b042d`` (the peak workload over its stimulus and the memory-test fault bench, ``workload.rst``), with
``--record``::

    PASS  bench        17 of 17 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  slack        78 of 78 items passed, 213 s
    PASS  power        5 of 5 items passed, 458 s
    PASS  ir           2 of 2 items passed, 764 s
    PASS  gatesim      24 of 24 items passed, 839 s
    PASS  mutants      2 of 2 items passed, 943 s
    PASS  lvs          23 of 23 items passed, 1411 s
    PASS  drc          3 of 3 items passed, 1465 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS trg_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals now include the frozen die area (5,750,404 um2, met exactly). The own scripts on the same final netlist,
DEF and GDS (``make own-checks-final own-checks-bad``) all passed, and each bad case failed as it must.

.. list-table:: Before and after, slack in ns (setup / hold)
   :header-rows: 1

   * - mode, corner
     - ``208e4cf``
     - ``156041b``
   * - func and mbist, slow
     - +0.992 / +0.332
     - +0.970 / +0.329
   * - func and mbist, typical
     - +3.811 / +0.193
     - +3.805 / +0.190
   * - func and mbist, fast
     - +5.371 / +0.111
     - +5.361 / +0.110
   * - capture, slow
     - +1.076 / +0.332
     - +1.132 / +0.329
   * - shift, slow
     - +2.739 / +0.332
     - +2.710 / +0.329
   * - shift, fast
     - +5.903 / +0.111
     - +5.894 / +0.110

.. list-table:: Before and after, power, drop and area
   :header-rows: 1

   * - figure
     - ``208e4cf``
     - ``156041b``
   * - power of the workload (typical corner)
     - 19.53 mW, whole run of the old case
     - 44.20 mW, stimulus of the peak case
   * - static drop VDD / VSS (sign-off ``ir``)
     - 2.56 mV (0.213%) / 1.70 mV (0.142%)
     - 3.34 mV (0.278%) / 2.58 mV (0.215%)
   * - VDD pad shares, east / north / south 0 / south 1 / west
     - 39.8 / 37.4 / 0.6 / 0.3 / 21.9%
     - 25.6 / 37.4 / 4.9 / 13.4 / 18.7%
   * - VSS pad shares, east / north / south 0 / south 1 / west
     - 32.3 / 14.3 / 9.1 / 17.5 / 26.8%
     - 21.6 / 15.4 / 23.0 / 13.6 / 26.3%
   * - drop at 1.25 x shift power, VDD / VSS (``make shift-ir``)
     - 0.58% / 0.39%
     - 0.594% / 0.336%
   * - hold cells (``make hold-share``)
     - 1.88%, none at SRAM inputs
     - 1.84%, none at SRAM inputs
   * - placed cells, cell area
     - 46,884, 785,227 um2
     - 46,892, 785,546 um2
   * - mutants caught (all, control)
     - 93.3%, 95.0%
     - 100%, 95.0% (the extra bench counts; the design's own bench alone gives 93.3% and 95.0%)

At 1.25 times the recorded workload the drop would be about 4.2 mV (0.35%), inside the 2% target. The drop scales
with the current, since the grid is linear.

Fourth run: the straps under the kit's rules
--------------------------------------------

The straps of ``156041b`` broke the kit's slit rule, and their first narrower form broke TM1.b and TM2.b in a whole
run on ``25dc7c3`` (``supply.rst``, Straps and the kit's rules). The layout of ``7d4c57b``, with ``--record``::

    PASS  slack        78 of 78 items passed, 247 s
    PASS  ir           2 of 2 items passed, 727 s
    PASS  mutants      2 of 2 items passed, 876 s
    PASS  drc          3 of 3 items passed, 1235 s
    PASS  lvs          23 of 23 items passed, 1586 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS trg_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Third and fourth run
   :header-rows: 1

   * - figure
     - ``156041b``
     - ``7d4c57b``
   * - setup, func slow / capture slow / shift slow (ns)
     - +0.970 / +1.132 / +2.710
     - +0.958 / +1.113 / +2.698
   * - hold, fast / slow (ns)
     - +0.110 / +0.329
     - +0.110 / +0.329
   * - power of the workload
     - 44.20 mW
     - 44.21 mW
   * - static drop VDD / VSS
     - 3.34 mV (0.278%) / 2.58 mV (0.215%)
     - 3.45 mV (0.288%) / 2.72 mV (0.227%)
   * - VDD pad shares, east / north / south 0 / south 1 / west
     - 25.6 / 37.4 / 4.9 / 13.4 / 18.7%
     - 27.7 / 37.0 / 4.6 / 11.1 / 19.6%
   * - VSS pad shares, east / north / south 0 / south 1 / west
     - 21.6 / 15.4 / 23.0 / 13.6 / 26.3%
     - 21.3 / 16.1 / 23.3 / 14.2 / 25.1%
   * - placed cells, cell area
     - 46,892, 785,546 um2
     - 46,883, 785,503 um2

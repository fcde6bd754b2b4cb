Release 1.1
===========

Release 1.1 adds spare cells, a placement halo round the process-monitor keep-out and an own bond pad to release 1.0
(``layout11.rst``). The RTL and the outline are unchanged.

Recorded whole run
------------------

``signoff run signoff/trg_chip.toml --record -j 6`` on the final layout of commit ``59190a6`` (the figures are in
``signoff.csv`` from commit ``f3284a2``)::

    PASS  clocks       44 of 44 items passed, 974 s
    PASS  gatesim      24 of 24 items passed, 1093 s
    PASS  mutants      2 of 2 items passed, 1234 s
    PASS  lvs          23 of 23 items passed, 1492 s
    PASS  rtl          7 of 7 items passed, 1548 s
    PASS  drc          3 of 3 items passed, 1572 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS trg_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at the slow corner runs from the DCT lanes' PMT select through the 18-bit adder of a window sum
register (+0.366 ns, 4% of the period). Release 1.0 had +0.958 ns, and the run of ``dad0ceb``, with the same spare
clusters and the first bond pad, +0.678 ns on a reset recovery path. The layouts differ only where placement and
repair came out differently round the fixed clusters; the RTL, constraints and settings of these paths are the same.

Release run
-----------

``make signoff`` ran four times in a fresh clone with an empty build folder, as a new user runs it: ``env -i`` with
only the variables of Build notes, Environment, and an empty HOME, then ``make deps``, ``make deps-check`` and
``make signoff THREADS=8``. The first try stopped at ``make deps-check``, which listed the bond pad's GDS, a file the
flow builds, as missing; the check now leaves it out (``d864dd6``).

- ``a074f56`` (the bond pad abutting its pin, size-2 capture buffers): 48 minutes 47 seconds. Every own script
  passed and the sign-off run gave SIGNOFF PASS under ``--release``, 30 checks, record 18 of 18. The last step, the
  report of each supply pad's current, failed, since the south and west supply pads fed nothing in the drop run
  (``layout11.rst``). That led to the bond pad over the pin.
- ``59190a6`` (the final layout): every own script passed on the final netlist, DEF and GDS: scan shift, reset,
  memory test with its five fault runs (done after 30,646 to 31,010 core cycles), macro grid, hold share 1.56%,
  TopMetal2 spacing, shift-power drop 0.735% / 0.429%, the stuck-at patterns (681, replay of all of them passed in
  90 s, 16 of 16 injected faults seen), the floorplan check at the final stage (855 of 855 spare cells in place) and
  all bad cases. Its sign-off run was stopped, since the recorded whole run of the same layout had moved the setup
  slack by more than the record check allows, and the figures were recorded first (``f3284a2``).
- ``f3284a2``: every own script passed again with the same figures (stuck-at replay of 681 patterns in 85 s), and the
  floorplan check at the final stage found 855 of 855 spare cells in place. Its sign-off run under ``--release``::

      PASS  drc          3 of 3 items passed, 1195 s
      PASS  rtl          7 of 7 items passed, 1343 s
      PASS  lvs          23 of 23 items passed, 1498 s
      PASS  goals        2 of 2 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS trg_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

  The pad-current report, which ``make signoff`` runs after it, fails as ``layout11.rst`` describes.
- ``7055d1c`` (release 1.1; the same layout, with the pad-current report counting at the pads' pin nodes and the
  floorplan check giving the nearest free place for a cluster beside the farthest cell in a pin channel): 47 minutes
  53 seconds, exit 0. Every own script passed with the figures above (stuck-at: 209,451 collapsed faults, 97.82% /
  93.22%, 681 patterns, replay of all 681 passed in 112 s; floorplan check at the final stage 855 of 855 spare cells
  in place, farthest channel cell 257.8 um from a cluster, 210.6 um from the nearest free place). Its sign-off run
  under ``--release``::

      PASS  drc          3 of 3 items passed, 1440 s
      PASS  rtl          7 of 7 items passed, 1444 s
      PASS  lvs          23 of 23 items passed, 1544 s
      PASS  goals        2 of 2 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS trg_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

  and then the pad-current report passed::

      VDD     total   25      36.966  100.0
      VDD drop: worst 4.02 mV (0.335%), average 2.58 mV, pads carry 36.97 mA of 36.67 mA (44.00 mW at 1.2 V)
      VSS     total   20      36.667  100.0
      VSS drop: worst 2.72 mV (0.227%), average 1.83 mV, pads carry 36.67 mA of 36.67 mA (44.00 mW at 1.2 V)

  with the shares of ``layout11.rst``. ``make signoff`` ends clean here for the first time in 1.1.

Release 1.0 against 1.1
-----------------------

The 1.0 column is the recorded whole run of ``7d4c57b`` (the layout of release 1.0) and the own scripts of the 1.0
release run. The 1.1 column is the recorded whole run above and the own scripts of the release run on the same
layout. Setup and hold are sign-off's, in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup, slow: func and mbist / capture / shift
     - +0.958 / +1.113 / +2.698
     - +0.366 / +0.366 / +2.904
   * - setup, typical: func / shift
     - +3.793 / +4.730
     - +3.438 / +4.887
   * - setup, fast: func / shift
     - +5.356 / +5.889
     - +5.159 / +5.973
   * - hold, every mode: fast / typical / slow
     - +0.110 / +0.190 / +0.329
     - +0.109 / +0.189 / +0.327
   * - ADC capture port skew, slow (at most 0.75)
     - 0.627
     - 0.513
   * - clock-pin slew, typical (at most 150 ps)
     - 106 ps
     - 118 ps
   * - power, peak workload over its stimulus (typical)
     - 44.21 mW
     - 44.30 mW
   * - static drop, VDD / VSS
     - 0.288% / 0.227%
     - 0.335% / 0.226%
   * - drop at 1.25 x shift power, VDD / VSS
     - 0.601% / 0.338%
     - 0.735% / 0.429% (``make shift-ir``, fed at the bond pads)
   * - placed cells / of them spare
     - 46,883 / 0
     - 47,760 / 855
   * - cell area (sign-off)
     - 785,503 um2
     - 800,415 um2
   * - starting utilization (cells of the netlist with scan, and macros; ``make floorplan``)
     - 52.93%
     - 52.93%, and 53.52% with the spare cells over the core less keep-out and halo
   * - sign-off utilization
     - 54.09%
     - 54.62%
   * - wire length
     - 2,941,093 um
     - 2,917,464 um
   * - hold cells
     - 1.83%
     - 1.56%
   * - DRC, main and density rules
     - 0, with 831 uncounted Pad.fR markers in the black-boxed bond pads
     - 0, the bond pad checked inside
   * - LVS
     - 23 of 23
     - 23 of 23, the bond pad a black box with no transistors
   * - kit's extra deck (run by hand)
     - 744: Pad.kR 576, Pad.d1R 168
     - 0 on the closing GDS (``drc_extra.rst``), as on the GDS of ``17ed19a`` (bond pad of 70 x 77 um) and on a test
       die with the final bond pad
   * - keep-out search of the GDS
     - NWell and pSD inside (new search)
     - nothing inside, nearest NWell 2.16 um
   * - stuck-at: collapsed faults, test / fault coverage, patterns
     - 208,784, 97.80% / 93.21%, 667
     - 209,451, 97.82% / 93.22%, 681, and 3,078 spare-cell faults outside both

The floorplan check, which counts the floorplan DEF's cells, gives 52.92% in both releases and 53.49% with the spare
cells. The VDD drop rose from 0.288% to 0.335%: in 1.1 sign-off's drop run feeds each supply at its port over the pad
cell's pin (``layout11.rst``). The pad-current report of the release run of ``7055d1c`` gives the VDD shares of the
east, north, two south and west pads as 27.8, 36.9, 4.4, 10.8 and 20.1% (1.0: 27.7, 37.0, 4.6, 11.1 and 19.6%).

Release 1.0
===========

``make signoff`` ran in a fresh clone of commit ``89494d8`` with an empty build folder, on eight threads, and took
46 minutes 39 seconds. It rebuilt synthesis, the layout from the floorplan to the sealed and filled GDS and the ECO
round, and the hand-off views with the stuck-at patterns, then ran the own scripts on the final netlist, DEF and GDS
and the release run ``signoff run signoff/trg_chip.toml -j 8 --release``::

    PASS  bench        17 of 17 items passed, 51 s
    PASS  slack        78 of 78 items passed, 177 s
    PASS  power        5 of 5 items passed, 540 s
    PASS  ir           2 of 2 items passed, 747 s
    PASS  gatesim      24 of 24 items passed, 833 s
    PASS  mutants      2 of 2 items passed, 932 s
    PASS  drc          3 of 3 items passed, 1155 s
    PASS  rtl          7 of 7 items passed, 1337 s
    PASS  lvs          23 of 23 items passed, 1377 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF of the clean build is byte for byte the one of the recorded fourth run (``7d4c57b``), and ``strmcmp``
finds no difference between its GDS and the GDS on which the kit's extra rules ran (``drc_extra.rst``). The GDS files
differ only in their time stamps.

At a release the extra bench does not count, so the mutants check judged the design's own bench alone: 28 of 30
mutants caught over all modules and 19 of 20 in control logic, with the two priority mutants and the hand-back
survivor left (the bars are 26 of 30 and 14 of 20). With the fault bench the first figure is 30 of 30.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (func and mbist; capture; shift)
     - +0.958 ns; +1.113 ns; +2.698 ns
   * - hold slack, fast / slow corner, every mode
     - +0.110 / +0.329 ns
   * - power of the workload over its stimulus (typical corner)
     - 44.21 mW
   * - static drop, VDD / VSS
     - 3.46 mV (0.288%) / 2.72 mV (0.227%)
   * - placed cells, cell area, wire length
     - 46,883, 785,503 um2, 2,941,093 um
   * - DRC, LVS
     - 0 markers of the main and density decks, 23 of 23
   * - coverage
     - 99.2% of lines, 98.7% of branches (the design's own bench)

.. list-table:: Own scripts in the same run
   :header-rows: 1

   * - script
     - result
   * - scan shift
     - 4 chains of 1,603 flops, 19,256 bits compared at the scan-outs, no mismatch
   * - four-state reset
     - no unknown output after reset
   * - memory test on the final netlist
     - pass after 30,646 to 31,010 core cycles; stuck bits in SRAMs 0, 4, 5, 6 and 7 each found with their SRAM and
       address
   * - stuck-at patterns
     - 208,784 collapsed faults, 97.80% test coverage, 93.21% fault coverage, 667 patterns (487 s to generate); the
       replay of all 667 passes (1,070,804 shift cycles, 90 s); one flipped expected bit fails; 16 of 16 injected faults
       seen
   * - macro grid, hold share, TopMetal2 spacing
     - 936 of 936 stripes, 1.83% (none at SRAM inputs), no pair under 5 um
   * - drop at 1.25 x shift power (33.0 mW)
     - 0.601% on VDD (7.22 mV), 0.338% on VSS (4.05 mV)
   * - pad currents
     - the pads carry 36.59 mA on each rail, the cells' current at 1.2 V; the run at the wrong supply fails
   * - hand-off views
     - every file present and checked, each check failing on its bad input

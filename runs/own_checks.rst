Own scripts on the final layout
===============================

The project's own scripts ran on the final netlist, DEF and GDS of the layout that the second whole sign-off run
passed (commit ``208e4cf``). The scan, reset, memory-test, macro-grid and hold-share scripts ran as
``make own-checks-final``. The TopMetal2 spacing and scan-shift drop scripts ran as ``make tm2-spacing shift-ir``
with the scripts of commit ``2e29c1b``.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift
     - four chains of 1,603 flops and one lockup latch each; 19,256 scan-out bits and 6,416 chain elements compared,
       no mismatch
   * - four-state reset
     - no control output unknown in the 400 core cycles after ``rst_n`` (100 ns) and ``trst_n`` (200 ns)
   * - memory test
     - done and pass 30,646 to 31,010 core cycles after the request; a stuck bit in SRAM 5 at address 291 and one in
       SRAM 0 at address 511 are reported with that SRAM and address
   * - macro grid
     - 936 of 936 supply stripes of the nine SRAMs reach the TopMetal1 straps
   * - hold share
     - 1,695 hold cells, 14,740 um2, 1.88% of cell area; none at the SRAM inputs
   * - TopMetal2 spacing
     - 254 merged TopMetal2 polygons, 170 of them wider than 5 um; no pair under 5 um over more than 50 um
   * - drop at 1.25 x scan-shift power
     - 26.33 mW in shift, priced at 32.91 mW; VDD 7.01 mV (0.58%), VSS 4.71 mV (0.39%)

Each script was also run on its bad input and rejected it: two swapped and one cut chain element, an output register
without reset, an SRAM model with a stuck bit where a pass was expected, a macro with one strap removed, DEFs with
too many hold cells, a GDS with two close wide pairs, and the drop against a 0.01% limit.

Notes and weaknesses
--------------------

- The shift activity is that of the 0101 flush, in which every scan flop toggles in every 40 ns cycle. Patterns from
  a test generator switch less, so this is the worst case.
- The core ring meets the pad ring only through TopMetal2 straps over the I/O cells of the west and east sides (51
  for VDD, 53 for VSS), and none on the north and south sides. The drop script feeds each supply pad at the strap
  nearest to it, 87 to 682 um away, and leaves out the resistance of the pad ring inside the I/O cells. The
  sign-off command's own drop (0.21% at the workload) is fed at the pads as it defines them. Straps to the pads of the
  north and south sides would shorten the path and are the next change to the grid.
- With a 12 um search limit the spacing script finds wide TopMetal2 pairs at exactly 5.000 um over runs of 61 to
  69 um around the core ring and near the pads. They are legal, since the rule is "under 5 um", but have no margin.
- The spacing script measures facing edges with shielding switched off. The kit's deck for the same rule was not run
  on its own, so whether it would see two wide lines side by side the same way is not known.
- The simulations have no delays, so the lockup latches' tolerance of clock skew is not simulated. The sign-off
  timing of the shift mode covers it.

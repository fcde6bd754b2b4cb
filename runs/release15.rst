Release 1.5 build
=================

Release 1.5 is commit ``0ab5a2e``. We built it as a release is built: a fresh clone of the commit, an empty build
folder, ``env -i`` with an empty HOME and the variables of Build notes, Environment, then::

    make deps && make deps-check && make signoff THREADS=8

The run took 1 hour 15 minutes 2 seconds on eight threads, with a CI run of the same commit and the kit's extra DRC
deck sharing the machine. Every own script of ``make own-checks-final`` passed, and then the sign-off under
``--release`` failed on one check, the pending item of ``tdo``'s load, which ``--release`` does not excuse::

    FAIL  electrical   25 of 37 items passed, 178 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_e_tdo/pad 1.035e+04 fF (at most 1e+04)
    PASS  lvs          24 of 24 items passed, 1373 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL trg_chip (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

So release 1.5 is not signed off. The twelve failing items are the one pin ``u_pad_e_tdo/pad`` in each mode and
corner (10.35 pF at the slow corner against the 10 pF of its delay tables), the item that ``signoff/pending`` lists
with its reason (``runs/bscan15.rst``, Sign-off, development build). Without ``--release`` the same failures read as
open, as in the development run. The other 29 checks passed, among them slack (78 of 78), gate-level simulation (24
of 24), mutants, DRC, LVS and power, with ``power_mw=34.389``, setup +0.604 ns (func and mbist) and +0.682 ns
(capture) at the slow corner, and hold +0.120 ns at the fast corner.

``make signoff`` stops when the sign-off command fails, so the pad-current report that follows it was run by hand in
the same clone (``make pad-currents pad-currents-bad``). It passes, and its bad case fails::

    VDD drop: worst 2.88 mV (0.240%), average 2.05 mV, pads carry 28.64 mA of 28.42 mA (34.10 mW at 1.2 V)
    VSS drop: worst 2.32 mV (0.193%), average 1.46 mV, pads carry 28.40 mA of 28.42 mA (34.10 mW at 1.2 V)

The final DEF, the stuck-at patterns and the transition patterns are byte-identical to the development build's
(``runs/bscan15.rst``). The own scripts gave, among the rest:

- stuck-at patterns (200,764 collapsed faults, 98.09% test coverage, 634 patterns), their replay of all 634, 16 of 16
  injected faults, and the faults by unit against 1.2 (pass);
- transition patterns (248,988 collapsed faults, 91.52%, 1,398 patterns), their replay of all 1,398 in 106 s, every
  timing and flipped-bit case, and 20 of 20 injected detected faults seen with the one counted not detected unseen;
- the timed replay, whose path-delay pattern sensitizes the 33rd capture path (need 7.189 ns), passing at 8.51 ns
  and failing at 6.9 ns on that path's end flop;
- the capture-window drop::

      CAPTURE IR PASS: patterns 335 44.806 mW, 268 38.560 mW, 446 47.809 mW; worst 446, 59.761 mW at 1.25 times;
      workload 34.39 mW; VDD 0.982%, VSS 0.888% against 2.000%

- the BSDL replay on the final netlist (41 steps, 1,683 tester cycles) and its swapped, missing, wrong-code and
  syntax cases, which fail;
- scan shift, the reset X check from X and from all ones, the memory test with its five fault runs and twice after
  one reset (30,646 to 31,011 cycles), the TAP edge bench and the ``spi_miso`` check on the final netlist;
- hold share 2.64%, TopMetal2 spacing, macro grid, shift-power drop (0.587% VDD, 0.386% VSS), the floorplan check
  (0 failed, 0 pending) and the boundary path report.

The mutants check lists four survivors under ``--release``, those of 1.4: the over-run counters without reset, a
clock gate's test enable stuck at 1, the memory test's idle flag, and a stuck mismatch bit of SRAM 6, which only the
fault bench catches.

A CI run of the same commit (``.ci/run`` in a fresh clone, empty HOME) gave ``28 passed, 0 failed`` in 24 minutes
44 seconds, with the boundary-scan mutants (629 s) and their bad case among the steps.

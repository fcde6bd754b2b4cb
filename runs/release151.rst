Release 1.5.1 build
===================

Release 1.5.1 is commit ``3776768``. We built it as a release is built: a fresh clone of the commit, an empty build
folder, ``env -i`` with an empty HOME and the variables of Build notes, Environment, then::

    make deps && make deps-check && make signoff THREADS=8

The run took 1 hour 18 minutes 2 seconds on eight threads, with the derivative's layout and sign-off sharing the machine. The
sign-off under ``--release`` passed, and so did every own script that ``make signoff`` runs after it::

    PASS  electrical   37 of 37 items passed, 211 s
    PASS  slack        78 of 78 items passed, 229 s
    PASS  lvs          24 of 24 items passed, 1382 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    33 passed, 0 failed

So release 1.5.1 is signed off. The figures are ``power_mw=34.516``, setup +0.727 ns (func and mbist), +0.965 ns
(capture) and +5.209 ns (shift) at the slow corner, and hold +0.134 ns at the fast corner.

The tdo load
------------

The constraints give ``tdo`` 9.6 pF after the 10 pF of every output, as the specification derives it from the
tri-state pad's tables and its pad pin (Sizes and margins, Budgets). The electrical items of ``tdo``'s pad in
functional mode, before in the development build of 1.5 and after in this run (the other modes read the same)::

    corner      1.5: tdo pad net    limit      1.5.1: tdo pad net   limit      output slack 1.5 / 1.5.1
    slow        10,347 fF (fail)    10,000     9,947 fF (pass)      10,000     +2.472 / +2.486 ns
    typical     10,332 fF (fail)    10,000     9,932 fF (pass)      10,000     +4.894 / +4.882 ns
    fast        10,321 fF (fail)    10,076     9,921 fF (pass)      10,076     +6.162 / +6.137 ns

The pad drives the lighter load 0.05 ns faster, 4.49 ns at the slow corner. The clock of the ``tdo`` enable flop
arrives 0.055 ns later in this layout, which takes back most of it, so the slack grows by 0.014 ns. The pending list
is empty.

What changed in the layout
--------------------------

The synthesized netlist is byte-identical to 1.5's. The layout is not: the floorplan, the first placement and the
scan stage give identical DEFs, and the first to differ is the timing-driven global placement of ``4_place``, which
reads the constraints and so sees ``tdo``'s new load. From there every stage differs (149,493 components in the
final DEF against 149,064). The stuck-at and transition patterns were generated again on the new netlist and differ
(640 stuck-at patterns, 98.09%; 1,390 transition patterns, 91.56%). The BSDL and the boundary-scan patterns are
byte-identical to 1.5's. The final DEF, the netlist and all patterns of this run are byte-identical to the
development build's.

Which Liberty the layout closes against
---------------------------------------

``make liberty-slacks`` timed the final layout of this run in every mode at the slow and fast corners, once with the
kit's cell Liberty (revision 0.1.4), which synthesis and the layout read, and once with the flow platform's copy
(revision 0.1.3), which sign-off reads. The pads and the SRAM keep the kit's views, and the views' extraction gives
the parasitics::

    mode     corner  kit setup  platform setup  kit hold  platform hold   (ns)
    func     slow    +0.6746    +0.7273         +0.3647   +0.3954
    func     fast    +2.3140    +2.3187         +0.1126   +0.1335
    shift    slow    +2.4736    +2.4858         +0.3647   +0.3954
    shift    fast    +5.8443    +5.8631         +0.1126   +0.1335
    capture  slow    +0.6746    +0.9649         +0.3647   +0.3954
    capture  fast    +2.3140    +2.3187         +0.1126   +0.1335
    mbist    slow    +0.6746    +0.7273         +0.3647   +0.3954
    mbist    fast    +2.3140    +2.3187         +0.1126   +0.1335

The script takes the worst endpoint of each mode, output ports included, so the shift rows are ``tdo``'s output path
(sign-off gives +5.209 ns for the registers in shift).

The kit's file gives the smaller slack in every row, by up to 0.29 ns of setup (capture, slow) and 0.02 ns of hold
(fast), and the platform's rows equal sign-off's figures for the same endpoints. The specification (Sizes and margins, Cell Liberty) keeps
the layout on the kit's Liberty, the later characterization and the more pessimistic for both checks, so the flow
did not change and the layout was not rebuilt for it.

Pad currents
------------

The report summed 28.64 mA on the VDD pads of 1.5 against 28.42 mA that the cells draw. Two causes were found:

- The expected draw came from the drop log's total power, which it prints to three digits (3.41e-02 W). The power
  run's instance table sums to 34.075 mW without the pads, whose own current the drop run leaves out, so the cells
  draw 28.396 mA at 1.2 V. The report now takes that sum, and the VSS pads carry 28.397 mA of it.
- Current that flows from one supply pad's cell through the pad ring into another's is counted at both, since the
  drop run's current file gives no direction. At the south-west corner 0.0907 mA leaves ``u_pad_s_vdd_0`` and the
  same 0.0907 mA enters ``u_pad_w_vdd_0`` on the ring's four rails, and the corner has no other connection.

Signing the ring segments by the cells' terminal voltages took the 1.5 VDD sum to 28.458 mA, but on this layout the
corner filler and ``u_pad_w_vdd_0`` read the same voltage to the file's 1 uV, and nothing was caught, so that part
was taken back. The rest of the excess (about 0.155 mA) was not located: a path through the core grid back into a
pad cell cannot be signed from these files. Each pad's figure is therefore the sum at its pin nodes, an upper bound
of its current, and the check holds the rail's sum between 0.1% under and 2% over the draw. This run::

    VDD drop: worst 2.97 mV (0.247%), average 2.05 mV, pads carry 28.746 mA of 28.500 mA (34.200 mW at 1.2 V), +0.86%
    VSS drop: worst 2.33 mV (0.194%), average 1.46 mV, pads carry 28.500 mA of 28.500 mA (34.200 mW at 1.2 V), +0.00%

The bad cases at twice and at 0.92 times the supply fail, on the upper and the lower bound.

The release run
---------------

``make signoff`` now runs the views, the sign-off command, the pad currents and every own script one after another,
whatever each gives, and fails at the end with the list. It was seen to do so once on the development build, with
one own script made to fail (the hold-cell limit set to 1%) and a stale pending row left for ``tdo``, and the
sign-off limited to lock, power, ir and electrical::

    FAIL signoff (357 s), last lines of build/release/signoff.log:
    FAIL  electrical   37 of 38 items passed, 179 s
            fail pending/capacitance/*: nothing fails under the pending row trg_chip:electrical:capacitance/*: remove the row
    ...
    FAIL hold share: hold cells take 3.22% of the standard-cell area
    ...
    PASS boundary-paths (33 s)
    failed:
      hold-share
      signoff electrical
    31 passed, 2 failed

Every step after the failed sign-off ran, the pad currents among them. That build and its changes were not
committed.

CI
--

The boundary mutants now build and run side by side, two threads each and seven at a time on this machine, which took
them from 658 s to 165 s. A CI run of ``3776768`` from a fresh clone (``.ci/run``, empty HOME) gave ``28 passed,
0 failed`` in 1,015 s (16 min 55 s), with the derivative's layout at four threads sharing the machine. No step was
dropped or shortened.

Release 1.3 build
=================

Release 1.3 is commit ``48a9aa0``. We built it as a release is built: a fresh clone of the commit, an empty build
folder, ``env -i`` with an empty HOME and the variables of Build notes, Environment, then::

    make deps && make deps-check && make signoff THREADS=8

The run ended with exit 0 after 59 minutes 30 seconds on eight threads. Its sign-off under ``--release``::

    PASS  power        5 of 5 items passed, 674 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``power_mw=34.101``, ``setup_slack_ns=0.65379`` and ``hold_slack_ns=0.12146``, the figures of the recorded run
(``power13.rst``). Every own script passed on the final design, among them:

- scan shift and the reset X check; the memory test with its five fault runs, and twice after one reset;
- stuck-at patterns (198,837 collapsed faults, 98.00% test coverage, 623 patterns), their replay and 16 of 16
  injected faults, and the faults by unit against 1.2;
- the TAP edge bench and the ``spi_miso`` check on the final netlist;
- hold share 2.54%, TopMetal2 spacing, macro grid 936 of 936, shift-power drop;
- the floorplan check with 0 failed and 1 pending (the starting utilization), the keep-out search of the views, and
  the pad currents with their bad case.

The final DEF of the release build is byte-identical to that of the development build of ``aece9aa``. With
``--release`` the fault bench does not count, so the mutants check lists one more survivor than the recorded run (a
stuck mismatch bit of SRAM 6 in the failing-SRAM priority), as in every release since 1.0.

The line ``fatal: not a git repository`` in the log comes from the seal-ring step: the kit's PCell library, which
KLayout loads there, asks git for the revision of the kit's own folder, which is no repository. It appears in the
development build too, and the step's output does not depend on it.

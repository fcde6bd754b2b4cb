Release 1.4 build
=================

Release 1.4 is commit ``7725e32``. We built it as a release is built: a fresh clone of the commit, an empty build
folder, ``env -i`` with an empty HOME and the variables of Build notes, Environment, then::

    make deps && make deps-check && make signoff THREADS=8

The run ended with exit 0 after 1 hour 57 minutes 10 seconds on eight threads, against 59 minutes 30 seconds for 1.3.
The transition generation took 27 minutes of it and the transition checks about 15, and a CI run of the same commit
shared the machine for 15 minutes. Its sign-off under ``--release``::

    PASS  power        5 of 5 items passed, 1035 s
    PASS  lvs          23 of 23 items passed, 2266 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``power_mw=34.101``, setup +0.654 ns (func, slow), capture-mode setup +0.939, +3.689 and +5.285 ns at the slow,
typical and fast corners, and hold +0.121 ns, the figures of 1.3. The final DEF is byte-identical to that of the
development build, which is the 1.3 layout. Every own script passed on the final design, among them:

- stuck-at patterns (198,837 collapsed faults, 98.00% test coverage, 623 patterns), their replay of all 623 and 16 of
  16 injected faults, and the faults by unit against 1.2;
- transition patterns (247,708 collapsed faults, 92.02% test coverage, 1,442 patterns), byte-identical to the
  development run's; their replay of all 1,442 in 285 s, every timing and flipped-bit case, and 20 of 20 injected
  detected faults seen with the one counted not detected unseen;
- the timed replay of a five-pattern sample: pass at 8.51 ns, fail with the capture edge 5.0 ns after launch;
- the capture-window drop::

      CAPTURE IR PASS: patterns 502 46.846 mW, 221 44.233 mW, 327 39.584 mW; worst 502, 58.558 mW at 1.25 times;
      workload 34.10 mW; VDD 1.296%, VSS 1.011% against 2.000%

- scan shift, the reset X check, the memory test with its five fault runs and twice after one reset, the TAP edge
  bench and the ``spi_miso`` check on the final netlist;
- hold share 2.54%, TopMetal2 spacing, macro grid, shift-power drop, the floorplan check (0 failed, 1 pending, the
  starting utilization), the keep-out search of the views, and the pad currents with their bad case.

The mutants check lists four survivors under ``--release``, those of 1.3: the over-run counters without reset and a
clock gate's test enable stuck at 1 (Verification, Known weaknesses), the memory test's idle flag, and a stuck
mismatch bit of SRAM 6, which only the fault bench catches and which ``--release`` does not count.

A CI run of the same commit (``.ci/run`` in a fresh clone, empty HOME) gave ``26 passed, 0 failed``, with the bounded
transition generation, its sample replay and the replay's bad cases among the steps.

Verification
============

The chip is verified against its specification at three levels. A Python reference model computes every
sample-level result of Peel-TRG interface, and its generator writes directed and random cases. A self-checking
testbench, written from the interface and not by the authors of the RTL, drives only the pins of ``trg_chip`` and
compares pins, registers and trace words with those cases. The sign-off command then runs the same bench on the RTL
and the netlists, measures coverage and draws mutants. The project's own scripts cover what sign-off does not.

Reference model and cases
--------------------------

The reference model (``model/trg_model.py``) computes, sample by sample and in exact integers, everything that
"Peel-TRG interface, Processing" and "Trace buffer" define: the six baselines with their two-sample lag and freeze
rule, the merge, threshold and coincidence, time over threshold, the DCT of every window with the decision lag of
2 STEP, the trigger pins, the trace words, segments, events, the lost count and the registers. It takes the lane count
only to derive STEP. It knows nothing of clock cycles, so time stamps, ``PPS_COUNT``, ``LAST_SECOND`` and the 1PPS flag
of the trace word are left to the testbench, which checks them in its own runs.

``model/gen_cases.py`` writes one folder per case under ``tests/cases/``, with fixed seeds, for the default ``LANES`` of
``trg_chip`` (``--lanes`` overrides it). ``make cases`` runs it, and ``python3 -m pytest -q model/`` runs the model's
unit tests against hand-computed values.

.. list-table::
   :header-rows: 1

   * - file
     - content, one record per line, hexadecimal
   * - ``config.txt``
     - register writes done after reset, before sample 0
   * - ``stimulus.txt``
     - H and L of the three PMTs per sample, and a flag that stops ``adc_clk`` for 100 ns before the sample
   * - ``writes.txt``
     - register writes during the stimulus (releases, coincidence modes), started after sample N
   * - ``samples.txt``
     - per sample: over, saturated, ``thr``, ``tot``, ``shape``, both pin levels, event start, lost, gap, write target
   * - ``events.txt``
     - every event that filled a segment: start, segment, types, end, end address, word count
   * - ``trace.txt``, ``final.txt``
     - the valid words of the segments full at the end, and the registers expected at the end with a compare mask
   * - ``dct.txt``
     - X(1) .. X(6) of every evaluated window in decimal, and whether the PMT passed

Every file starts with a comment line naming the generator and ends with ``end``.

Two rules keep the cases independent of cycle timing, and the generator checks both before it writes a case:

- A write of ``writes.txt`` gives the same results wherever it takes effect within the 400 samples after sample N, so
  the testbench may finish the SPI frame at any time in that span.
- Every stimulus ends with a few hundred identical, quiet samples. Running on with the last sample 700 times sets no
  pin and changes no expected register or trace word, so the testbench may stop ``adc_clk`` or keep driving.

Testbench
---------

``tb/trg_tb.sv`` instantiates ``trg_chip`` as ``dut`` and picks its run by ``+test=NAME``. It drives the ADC pins in
double data rate with data changing 1.5 to 4.5 ns after each ``adc_clk`` edge, an SPI master in mode 0 at 10 MHz and a
JTAG master at 10 MHz, and takes the core clock's period from ``+period_ns``. Every run has a watchdog and ends with
``BENCH PASS`` or ``BENCH FAIL``. ``tb/run.sh`` builds the bench in the simulator and runs all twelve runs. ``tb/lanes.sh`` regenerates the cases
at 12 and 16 lanes, builds a copy of the RTL with that lane count and runs the seven case runs against it, since the
bench itself may not override a parameter.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - all six channels noisy, every trigger enabled, segments filling and released, SPI reads during the stimulus;
       every pin every cycle, the final registers and the trace; prints ``FIGURE cycles_per_vector``
   * - ``threshold``
     - 2-of-3 and 3-of-3 near the threshold, the pin latency, saturation at the largest ratio with the low gain at
       full scale, per-gain pedestals with the high gain saturated
   * - ``tot``
     - time over threshold with several occupancies and PMT counts, sharing ``trigger_threshold``
   * - ``shape``
     - pulses in both halves of the window, a flat top, bounds that pass and fail, ``SHAPE_MIN`` of 0
   * - ``events``
     - long trigger pulses, a trigger during the delay and still high at its end, back-to-back events, two segments
       full, lost events, word counts over stale words, delay 0; every trace word compared
   * - ``baseline``
     - a pedestal from reset above the threshold, a pedestal step, a pulse longer than the freeze limit
   * - ``gap``
     - ``adc_clk`` stopped inside a delay, on the closing sample and outside a delay
   * - ``spi``
     - reset values and read/write behaviour of every register, unmapped and read-only addresses, cut frames, unknown
       commands, the trace window of segments that are not full, releases, ``LOST`` counting and clearing, the
       ``spi_miso`` edge
   * - ``pps``
     - ``PPS_COUNT``, ``LAST_SECOND``, ``CYCLE_COUNT``, event stamps and the 1PPS flag in the trace
   * - ``jtag``
     - TAP reset, IDCODE, BYPASS, every instruction code, a memory test to done and pass in under 50,000 cycles,
       trace and triggers blocked during it, a full segment reading as not full after it, ``trst_n`` aborting it
   * - ``resets``, ``resets +seed=2``
     - ``rst_n`` and ``trst_n`` alone and together at their minimum lengths, in each phase of the ADC period, in
       mid-traffic and from a random start, the first vector after reset read back from the trace, an SPI frame and a
       JTAG scan across the release, an access in the first cycle after each reset, the test-mode reset bypass

The case runs compare the trigger pins in every cycle. Except ``events``, which compares every trace word, they read
the first 16 and the last 48 words of each SRAM and every word within two samples of a flag change, so that all twelve
runs stay under 40 s in the simulator.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - sign-off lock, design, bench
     - 2, 14 and 17 items passed; ``bench_cycles_per_vector`` 2.9377 against at most 2.94
     - ``signoff run --only lock,design,bench``, RTL of 25 December
   * - sign-off coverage
     - 3 of 3 items passed (90% of lines and branches)
     - ``signoff run --only mutants,coverage``, same RTL
   * - sign-off mutants
     - 28 of 30 over all modules and 19 of 20 in control logic caught (one more proved equal), three survivors
       listed below
     - ``signoff run --only mutants``, bench of commit ``051b119``
   * - model against RTL at 12 and 16 lanes
     - the seven case runs pass at both lane counts
     - ``tb/lanes.sh``, commit ``051b119``
   * - model unit tests
     - 22 passed
     - ``make model-tests``

Known weaknesses
----------------

- ``CYCLE_COUNT`` stopping at its maximum and ``LOST`` stopping at 65,535 are not simulated, since they take too long.
- The priority between failing SRAMs in the memory test needs a fault in one SRAM, which the pins cannot make. A run
  with test mode raised during the test makes every SRAM fail at once, which checks the flags, the first address and
  SRAM 0 as the first failing one, but not a first failure on SRAM 4 to 7. Two mutants there survive (a stuck
  mismatch bit of SRAM 6 in the priority logic, and bit 2 of the first failing SRAM stuck at 0). The final-netlist
  memory test with a faulty SRAM model is the project script that covers them.
- A third survivor changes the idle flag of the SRAM wrappers only in the two cycles in which the memory test hands
  the SRAMs back. All enables are low in both versions then, and the only trace is one bit of the test-mode read
  register, which the next cycle overwrites. No pin shows it in a short run.
- The ordering of a register write or a release against the event logic in the same cycle is free in the interface,
  so the bench allows 1 to 8 cycles from a release to the fall of ``interrupt``.
- The 1PPS flag may sit on the expected sample or its neighbour, and ``EVENT_CYCLES`` and ``LAST_SECOND`` are checked
  to one cycle, which is the synchronizer's uncertainty.
- The expected pin latency of nine core edges after the ADC edge that follows assembly rests on the documented
  crossing. The pins alone cannot separate the load of S0 from the output path, so the six-cycle bound from S0 is
  also held by assertions in the RTL.
- ``scan_enable`` stays low in every run. The chains are tested by the scan shift simulation on the final netlist.

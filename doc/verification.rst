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
``BENCH PASS`` or ``BENCH FAIL``. ``tb/run.sh`` builds this bench and the memory-test fault bench below in the
simulator, runs the bench's fourteen runs in twelve simulations and then the fault runs, four at 512 words and five at
1024. ``tb/lanes.sh`` regenerates the cases at 12 and 16 lanes, builds a copy of the RTL with that lane count and runs
the seven case runs against it, since the bench itself may not override a parameter.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - noise over the whole ADC range on all six channels, pulses that saturate the high gain and cross the
       thresholds through the low gain, every trigger enabled, segments filling and released, SPI reads during the
       stimulus; every pin every cycle, the final registers and the trace; prints ``FIGURE cycles_per_vector``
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
     - a pedestal from reset above the threshold, a pedestal step, a pulse longer than the freeze limit, and a reset
       60 samples into a pulse, after which the six baselines must stay frozen for samples 2 to 257 and follow from 258
   * - ``gap``
     - ``adc_clk`` stopped inside a delay, on the closing sample and outside a delay
   * - ``spi``
     - reset values and read/write behaviour of every register, unmapped and read-only addresses, cut frames, unknown
       commands, the trace window of segments that are not full, releases, ``LOST`` counting and clearing, the
       ``spi_miso`` edge
   * - ``pps``
     - ``PPS_COUNT``, ``LAST_SECOND``, ``CYCLE_COUNT``, event stamps and the 1PPS flag in the trace
   * - ``jtag``, ``mbist_reset``
     - TAP reset, IDCODE, BYPASS, every instruction code with the length of the register it selects, ``tdo``
       released outside Shift-IR and Shift-DR, a memory test to done and pass in under 50,000 cycles, trace and
       triggers blocked during it, a full segment reading as not full after it, ``trst_n`` aborting it. The checks of
       the cleared status (after the passing test and after the test failed by ``test_mode``) and of the second
       running test wait 14 TCK cycles in Run-Test/Idle, and the run fails if such a capture comes within 13 rising
       TCK edges of its Update-DR. Twelve trials, each started one TCK period later, capture busy after a request and
       0 after its clearing on exactly the 14th edge.

       ``mbist_reset`` drops ``rst_n`` for 150 ns at R1 + 10, R1 + 60, R2 + 10 and R2 + 60 ns of a Capture-DR of the
       MBIST register after a passing test, where R1, R2 and R3 are the rising TCK edges into Select-DR-Scan, into
       Capture-DR and out of it. The capture at R3 must read the status from before the reset (``000000d``) or the
       request alone (``0000001``), the test must pass again after each reset, and every poll with the request at 1
       must read a status that the core can hold.
   * - ``boundary``
     - SAMPLE/PRELOAD and EXTEST on all 47 cells, the pins handed back to the core by every other instruction,
       ``trst_n`` in mid-EXTEST, ``test_mode`` under EXTEST and ``tdo`` in every TAP state (below)
   * - ``resets``, ``resets +seed=2``, ``spi_reset``
     - ``rst_n`` and ``trst_n`` alone and together at their minimum lengths, in each phase of the ADC period, in
       mid-traffic and from a random start, the first vector after reset read back from the trace, an SPI frame and a
       JTAG scan across the release, an access in the first cycle after each reset, the test-mode reset bypass. The
       random start holds ``trst_n`` low, as the board's pull-down does (Peel-TRG hand-off notes, JTAG), so the TAP
       must ignore random TMS and TDI there and keep ``tdo`` released. A probe then takes the TAP on a random walk
       with ``trst_n`` high, ``trst_n`` falls wherever the walk ends, and the first reset releases both resets.

       ``spi_reset`` sweeps the fall of ``spi_cs_n`` across the release of a 150 ns ``rst_n``. E2 is the second rising
       core edge after ``rst_n`` rises, on which the core leaves reset. The fall takes 24 positions half a core cycle
       apart, from 5.75 cycles before E2 to 5.75 after, each a quarter cycle off the core edges and placed from the
       edges as simulated. A frame begun from that low level writes 5 to ``CONTROL``, which must read 0 after a fall
       before E2 and 5 after a fall after it. The run also fails if a fall lies more than 0.01 cycles from its planned
       place or within a fifth of a period of any core edge. Each position is logged on one line.

Sign-off takes at most twelve runs of a bench, so three pairs share a simulation, joined by ``+`` in ``+test=``, and
run one after the other. Both design files list the same twelve, and ``tb/run.sh`` runs them in the same order.

.. list-table::
   :header-rows: 1

   * - sign-off run
     - runs in it
   * - ``+test=workload``, ``threshold``, ``tot``, ``shape``, ``events``, ``baseline``, ``gap``
     - one case run each
   * - ``+test=spi+pps``
     - ``spi``, then ``pps``
   * - ``+test=jtag+mbist_reset``
     - ``jtag``, then ``mbist_reset``
   * - ``+test=boundary``
     - ``boundary``
   * - ``+test=resets+spi_reset``
     - ``resets`` with seed 1, then ``spi_reset``
   * - ``+test=resets +seed=2``
     - ``resets`` with seed 2

The case runs compare the trigger pins in every cycle. Except ``events``, which compares every trace word, they read
the first 16 and the last 48 words of each SRAM and every word within two samples of a flag change, to keep the runs
short. Sign-off aims at 40 s for all twelve together and notes a longer total without failing. In the run of
``tb/run.sh`` under Results they took 45.3 s at 512 words and 63.2 s at 1024, so both builds are now over that aim.

Boundary scan
~~~~~~~~~~~~~

The ``boundary`` run keeps its own copy of the TAP state, the instruction, the EXTEST select and both stages of the
boundary register, and steps it on the TCK edges that Peel-TRG interface, JTAG gives. Every bit that leaves ``tdo`` in
Shift-DR under EXTEST or SAMPLE/PRELOAD is compared with that copy, and a mismatch names the cell's pin. The four
output pins are compared 1 ns after every TCK edge. Under EXTEST they must show the update stage, while ``test_mode``
is 1 the scan-outs, and otherwise the core's outputs wherever the run has put the core in a known state.

The board's pull-up is a weak driver on ``tdo``, so a released ``tdo`` reads 1. The runs that check ``tdo``
(``jtag``, ``mbist_reset``, ``resets`` and ``boundary``) reverse it for 1 ns, 25 ns after every TCK edge. A driven
``tdo`` keeps its level against both pulls, and a released one follows them. ``tdo`` must be driven from the falling
edge in Shift-IR or Shift-DR to the falling edge in the next state and released at all other times, so the probe after
a rising edge expects the drive of the state before. We did not use a ``pullup`` primitive, because no driver could
then reverse the pull and still lose against the pad.

The core is held in three states. In the quiet state it has just left reset with ``adc_clk`` stopped, and every output
is 0. In the busy state a held ramp on the high gains of PMTs 1 and 2 keeps both triggers high, its event fills
segment 0 so that ``interrupt`` is high, and a read of ``CHIP_ID`` that rests after its second data bit holds
``spi_miso`` at 1. In the running state the ADC stream sends random data with the thresholds at their reset values.

.. list-table::
   :header-rows: 1

   * - step
     - core
     - what must hold
   * - length and flush
     - quiet
     - A 112-bit scan under SAMPLE/PRELOAD comes out 47 bits late. Ones, then zeros, and the reverse pass through
       every cell. A DR scan resting in Pause-DR and an IR load resting in Pause-IR give the same results.
   * - SAMPLE/PRELOAD
     - quiet, running, busy
     - Every captured bit equals its pin at Capture-DR. Before each of three scans in the quiet and busy states the PMT
       pins and ``pps`` take new random values, and four scans run while the ADC stream changes the pins.
   * - PRELOAD, then EXTEST
     - quiet, busy
     - The complement of the core's outputs, preloaded, reaches the pins at the falling edge in the Update-IR that
       loads EXTEST. Ten scans then drive 0000, 1111, a walking 1 and a walking 0, each with new random inputs, and
       every output pin is compared at every edge.
   * - hand-back
     - quiet, busy
     - After EXTEST, each of BYPASS, IDCODE, SAMPLE/PRELOAD and MBIST gives the pins back to the core at the falling
       edge in its Update-IR, and the register it selects reads right. An IR path that skips Shift-IR (IDCODE from
       Capture-IR) and Test-Logic-Reset reached through ``tms`` do the same.
   * - ``trst_n`` in mid-EXTEST
     - busy
     - ``trst_n`` falls six bits into an EXTEST Shift-DR. The pins return to the core within 0.5 ns and ``tdo`` is
       released. IDCODE is read in the first access after the release, and EXTEST loaded again shows the update
       stage as it was, since the cut scan never reached Update-DR.
   * - ``test_mode`` under EXTEST
     - in reset, clocks stopped
     - With 1111 in the update stage, ``core_clk`` and ``adc_clk`` stop and ``test_mode`` rises. The pins take the
       scan-outs and keep them through an EXTEST scan that loads 0000 and through a new EXTEST load. After
       ``test_mode`` falls they show 0000, and ``core_clk`` runs again.
   * - every input at random
     - unknown
     - ``rst_n``, both clocks and the SPI inputs are random too, in four scans under SAMPLE/PRELOAD and three under
       EXTEST.

The run fails unless every cell has captured both values, every output pin has shown both values from its update
stage and ``tdo`` has been probed after a falling edge in all 16 TAP states. The output cells count only captures
under EXTEST, where they take the core's value behind the multiplexer.

The clocks are stopped in the ``test_mode`` step because the scan-outs are the last flops of the chains, and with
``test_mode`` high and ``scan_enable`` low the clocks still load every chain flop. ``rst_n`` holds only the flops
that have a reset, and the chain order comes from placement, so any chain may end on a flop without one. On the
final netlist of the status crossing's first layout, chain 1 ends on the second stage of the freeze request's
synchronizer (``u_core.u_status_crossing.u_freeze_sync.sync_stage2``). It follows the TAP's freeze request, which
toggles every few TCK cycles while the TAP runs, so ``trigger_shape`` changed under the check and the run failed
there while ``core_clk`` ran. With both clocks stopped, every chain flop holds its value.

Boundary-scan mutants
~~~~~~~~~~~~~~~~~~~~~

``make boundary-mutants`` runs ``checks/boundary_mutants/run.py``. For each patch in ``tests/cases/boundary_mutants/``
it copies ``rtl/``, applies the patch, builds ``trg_tb`` on the copy and runs ``boundary`` and ``jtag``. A mutant is
caught when either run fails or passes its 120 s limit. The unmutated RTL must pass both runs first, and the check
fails on a survivor, on a patch that does not apply and on a build that fails. A mutant that no zero-delay
simulation can tell from the RTL is listed with its reason in ``tests/cases/boundary_mutants/equivalent.tsv``. It
must survive, and the check fails if it is caught, so that the list stays true. ``make boundary-mutants-bad`` gives
it a patch that changes only a comment in the output cell, which must survive and fail the check. The bench is
compiled with ``-O0`` here, the cheapest setting. In the latest run under Results a mutant took 52 to 112 s with its
build and both runs, three mutants at a time.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - failing runs
     - first failure
   * - ``cells_swapped``
     - the ``rst_n`` and ``pps`` cells swapped in the chain
     - ``boundary``
     - the length probe differs at bits 42 (``rst_n``) and 43 (``pps``)
   * - ``input_captures_scan_in``
     - input cells capture the next cell instead of the pin
     - ``boundary``
     - the length probe differs at 21 bits
   * - ``opcodes_swapped``
     - codes of EXTEST and SAMPLE/PRELOAD exchanged
     - ``boundary``
     - ``spi_miso`` shows the update stage with 0010 loaded
   * - ``output_captures_pad``
     - output cells capture the pin behind the EXTEST multiplexer
     - ``boundary``
     - the four output bits differ in the first EXTEST scan
   * - ``select_decoded_instruction``
     - the select decoded from the instruction register
     - none
     - survives (see Known weaknesses)
   * - ``select_decoded_shift``
     - the select decoded from the instruction shift stage
     - ``boundary``, ``jtag``
     - ``trigger_threshold`` follows a shifting instruction in Shift-IR
   * - ``select_ignores_test_mode``
     - the select not forced off while ``test_mode`` is 1
     - ``boundary``
     - ``spi_miso`` follows the update stage with ``test_mode`` high
   * - ``select_kept_in_reset``
     - the select not cleared in Test-Logic-Reset
     - ``boundary``
     - ``spi_miso`` keeps the update stage in Test-Logic-Reset
   * - ``select_no_reset``
     - the select without the ``trst_n`` reset
     - ``boundary``
     - the pins stay with the update stage just after ``trst_n`` falls
   * - ``select_set_only``
     - the select only set in Update-IR
     - ``boundary``
     - ``spi_miso`` keeps the update stage after BYPASS is loaded
   * - ``tdo_data_rising_edge``
     - ``tdo`` data on the rising TCK edge
     - ``boundary``, ``jtag``
     - the first IDCODE reads ``2e4c2002``
   * - ``tdo_enable_no_reset``
     - the ``tdo`` enable without the ``trst_n`` reset
     - ``boundary``
     - ``tdo`` still driven just after ``trst_n`` falls in Shift-DR
   * - ``tdo_enable_rising_edge``
     - the ``tdo`` enable on the rising edges into and out of the shift states
     - ``boundary``, ``jtag``
     - ``tdo`` driven after the rising edge from Capture-DR into Shift-DR
   * - ``tdo_enable_stuck``
     - the ``tdo`` enable stuck at 1 after reset
     - ``boundary``, ``jtag``
     - ``tdo`` driven in Run-Test/Idle
   * - ``tdo_from_cell_1``
     - ``tdo`` taken from cell 1
     - ``boundary``, ``jtag``
     - the length probe differs at 50 bits, and code 0000 selects 46 bits
   * - ``update_rising_edge``
     - the update stage loading on the rising TCK edge
     - ``boundary``
     - ``spi_miso`` has not changed at the falling edge in Update-DR under EXTEST
   * - ``update_unqualified``
     - the update stage loading in every Update-DR
     - ``boundary``
     - after ``trst_n`` cuts an EXTEST scan, the IDCODE access loads the update stage, and EXTEST then shows it on
       ``spi_miso``

Memory test with faulty SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins cannot make an SRAM fail, so a second top, ``tb/trg_mbist_fault_tb.sv``, puts a stuck read bit into the
kit's SRAM model. The sign-off configuration lists it as an extra bench, which the coverage and mutant checks run
and the bench and gate-level checks do not. A small module is bound into every instance of the macro model. It finds
its SRAM from ``g_pmt[p].g_segment[s]`` in its own instance path, which the RTL and the flattened designs of the
mutant check share, and forces the model's read data in the cycle after a memory-test read of the faulty address.
The bench runs the memory test over JTAG and compares all 26 bits of the MBIST register with the result that March C-
gives in the order of Peel-TRG interface, MBIST: pass clear, the fail flags of the faulty SRAMs, the first failing SRAM
and the first failing address. Two SRAMs caught by the same read rank by number, as in the test-mode run of ``jtag``.
The request is then cleared, and a capture after 14 TCK cycles in Run-Test/Idle must read 0, since a change of the
status takes up to 13 rising TCK edges to reach the register.

.. list-table::
   :header-rows: 1

   * - run
     - faults
     - expected result
   * - ``+fault=6:100:5:0``
     - SRAM 6 reads bit 5 of address 100 as 0
     - flag 6, first SRAM 6 at address 100, found by r0 of the first background
   * - ``+fault=6:300:9:0 +second_fault=8:300:9:0``
     - SRAMs 6 and 8 read bit 9 of address 300 as 0
     - flags 6 and 8, first SRAM 6 at address 300, both found by the same read
   * - ``+fault=2:40:21:1 +second_fault=6:100:5:0``
     - SRAM 2 reads bit 21 of address 40 as 1, SRAM 6 as in the first run
     - flags 2 and 6, first SRAM 6 at address 100, since SRAM 2 is found only by r1 of the next element

Trace depth
-----------

The model, the bench and the memory-test fault bench take the trace depth from the build: the model from its
``TRACE_WORDS`` argument or environment variable, the benches from the define that each design file gives. The
widths, the register map, ``CHIP_ID``, IDCODE, the MBIST register and the backgrounds follow it as Peel-TRG interface
gives them for each build. ``model/gen_cases.py --trace-words 1024`` writes the derivative's cases to
``tests/cases/trace_words_1024/``, only the files that differ from the 512 case, and the bench reads them first at
1024. ``TRACE_WORDS=1024 sh tb/run.sh`` builds the benches with the 1024-word macro's model.

Every run passes at both depths. The ``spi+pps`` run gains a stage of long segments at either depth: an event with
``POST_DELAY`` of ``TRACE_WORDS`` - 1 after more than ``TRACE_WORDS`` writes, whose count must read back as
``TRACE_WORDS`` (Design review, D1), the write address's wrap, and the last word of each of the nine segments and
each record over SPI. The register runs read ``CHIP_ID`` and ``EVENT_INFO_s`` in each build's layout (D3), the ``jtag``
run each build's IDCODE and MBIST register length, and the memory test must finish under each build's cycle bound
(30,720 and 40,960 cycles of March C-, under 50,000). The fault bench gains bridged bits, which only the background
that sets the two bits apart finds, at both depths, and at 1024 a fault run with ten-bit failing addresses. The
workload run fails above 2.94 cycles per vector.

Sixteen mutants of the depth-dependent RTL (``tests/cases/depth_mutants``) must each fail some run of the 1024
build: a word count one bit short, saturation at 512 or one word short, a nine-bit delay counter, write address,
``POST_DELAY`` or record count, the 512-word window map and hit, the 512 build's ``CHIP_ID`` and IDCODE, a short MBIST
result, a failing address of nine bits, the last address at 511, and a background dropped or replaced. ``make
DESIGN=trg_chip_1k depth-mutants`` runs them with the boundary-scan mutants' runner on the ``spi+pps`` and ``jtag``
runs and two fault-bench runs, and a comment-only patch must survive and fail the check. All 16 were caught.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - sign-off design, bench
     - 14 and 17 items passed; ``bench_cycles_per_vector`` 2.9376 against at most 2.94
     - ``signoff run --only design,bench``, RTL of commit ``0c4ba83``
   * - sign-off coverage
     - 3 of 3 items passed, 99.2% of lines and 98.7% of branches, the same with the main bench alone
     - ``signoff run --only coverage,mutants``, same RTL
   * - sign-off mutants
     - 30 of 30 over all modules and 19 of 20 in control logic caught (one more proved equal), one survivor listed
       below; with the main bench alone, which is what a release counts, 93.3% and 95.0%
     - same run
   * - sign-off gate-level simulation
     - 24 of 24 items passed: the twelve runs on the synthesized and the final netlist, each from three random starts
       and from all ones
     - ``signoff run --only gatesim`` on the routed layout of commit ``208e4cf``
   * - fault runs on the final netlist
     - the three fault runs pass, from two random starts each
     - sign-off's gate-level build of the same final netlist with ``trg_mbist_fault_tb`` as top, run by hand
   * - model against RTL at 12 and 16 lanes
     - the seven case runs pass at both lane counts
     - ``tb/lanes.sh``, same RTL
   * - model unit tests
     - 22 passed
     - ``make model-tests``
   * - release 1.3: sign-off bench, coverage, mutants, gate-level simulation
     - bench 17 of 17; 99.16% of lines and 98.44% of branches; mutants 28 of 30 over all modules and 19 of 20 in
       control logic caught, the survivors listed below; gate-level 24 of 24
     - recorded whole sign-off on the layout of ``aece9aa``
   * - release 1.3: own checks of the gating
     - the clock-gate check passes on 66 gates, the memory test passes twice after one reset, ``spi_miso`` stays low
       while ``spi_cs_n`` is high, and the TAP edge bench passes; each fails on its bad case
     - ``make gate-leak-rtl mbist-twice-rtl spi-miso-rtl tap-edge-rtl`` and their ``-bad`` targets, the last three
       also on the final netlist of ``aece9aa``
   * - release 1.4: sign-off bench, coverage, mutants
     - bench 17 of 17 with the reset in the middle of a long pulse; 99.16% of lines and 98.44% of branches; mutants
       28 of 30 and 19 of 20 caught, the same survivors, which change no output (below)
     - ``signoff run --only design,bench,coverage,mutants`` on the bench of ``eac3de8``
   * - release 1.4: transition patterns
     - 1,442 patterns, 92.02% transition test coverage; all replay with no mismatch; 20 of 20 injected detected
       faults seen and the one counted not detected unseen; each timing and flipped-bit case fails; the timed sample
       passes at 8.51 ns and fails at 5.0 ns; capture-window drop 1.296% VDD and 1.011% VSS
     - ``make atpg-transition-replay atpg-transition-replay-bad atpg-transition-inject atpg-transition-timed
       capture-ir`` on the 1.3 final netlist (``runs/transition14.rst``)

Release 1.5 adds the ``boundary`` run and the boundary-scan mutants. We measured them on the RTL of commit
``3ee5e57`` (unchanged at ``f890e15``) with 4 threads.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - bench
     - 15 of 15 runs pass. The twelve runs of ``trg_tb`` take 19.1 s together (``boundary`` 0.4 s, ``jtag`` 1.3 s,
       ``spi+pps`` 3.7 s), and the whole script 3 min 6 s with both builds.
     - ``PDK_ROOT=/opt/pdk THREADS=4 sh tb/run.sh``
   * - ``boundary`` run
     - 51 boundary scans with 2,503 bits compared on ``tdo``, the output pins compared at 8,316 TCK edges, each cell
       captured each value at least 4 times, 62 cell values changed between the four captures with the ADC stream
       running, ``tdo`` probed in all 16 states
     - same run
   * - boundary-scan mutants
     - 16 of 17 caught, and ``select_decoded_instruction`` survives as listed. 672 s in all, 27 to 43 s for
       each mutant.
     - ``make boundary-mutants BOUNDARY_MUTANT_THREADS=4``
   * - bad case of the mutant check
     - the comment-only patch survives and the check fails, as it must, in 80 s
     - ``make boundary-mutants-bad``
   * - sign-off lock, design, bench, coverage, mutants
     - All five pass. Bench 17 of 17 items, 99.19% of lines and 98.71% of branches, mutants 28 of 30 over all
       modules and 19 of 20 in control logic caught, with the same survivors as in release 1.4. With the main bench
       alone 90.0% and 95.0% of the mutants are caught.
     - ``make signoff-bench THREADS=4``, 5 min 14 s
   * - sign-off bench, coverage, mutants and gate-level simulation after the ``resets`` run holds ``trst_n`` low
     - bench 17 of 17, 99.19% of lines and 98.71% of branches, mutants 28 of 30 and 19 of 20 caught with the same
       survivors, gate-level 24 of 24 on the synthesized and final netlists
     - whole sign-off without ``--release`` on the layout of ``0ab5a2e`` (``runs/bscan15.rst``)

The MBIST status crossing under a handshake and the SPI slave's release boundary bring the runs ``spi_reset`` and
``mbist_reset``, the 14-edge status checks and the stopped clocks in the ``boundary`` run's ``test_mode`` step. We ran
``tb/run.sh`` once at each depth on commit ``7482c53`` with 4 threads (``PDK_ROOT=/opt/pdk THREADS=4 sh tb/run.sh``,
then with ``TRACE_WORDS=1024``). The machine has 15 cores and ran other builds at the same time, with a load average of
6 to 9, so the times below are those of a busy machine.

.. list-table::
   :header-rows: 1

   * - run
     - 512 words (s)
     - 1024 words (s)
   * - ``workload``
     - 2.6
     - 3.1
   * - ``threshold``
     - 3.2
     - 3.5
   * - ``tot``
     - 2.7
     - 4.5
   * - ``shape``
     - 2.4
     - 2.6
   * - ``events``
     - 10.2
     - 20.2
   * - ``baseline``
     - 1.5
     - 2.2
   * - ``gap``
     - 2.8
     - 4.1
   * - ``spi+pps``
     - 7.3
     - 8.4
   * - ``jtag+mbist_reset``
     - 4.7
     - 7.4
   * - ``boundary``
     - 0.9
     - 0.9
   * - ``resets+spi_reset``
     - 3.7
     - 3.3
   * - ``resets +seed=2``
     - 3.2
     - 2.9
   * - the twelve runs of ``trg_tb``
     - 45.3
     - 63.2
   * - each fault run
     - 0.6 to 0.7, four runs
     - 0.9 to 1.0, five runs
   * - the whole script with both builds
     - 498
     - 484

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - bench at both depths
     - 16 of 16 runs pass at 512 and 17 of 17 at 1024
     - the two runs of ``tb/run.sh`` above
   * - ``spi_reset``
     - All 24 positions as expected at both depths. E0, E1 and E2 lie 3.40 ns before and 5.11 and 13.62 ns after the
       rise of ``rst_n``. The frames begun 5.75 to 0.25 cycles before E2 were ignored and those begun 0.25 to 5.75
       cycles after it wrote 5.
     - same runs
   * - ``mbist_reset``
     - At all four positions and both depths the capture at R3 read ``000000d``, the status from before the reset.
       The test passed again after each reset, done between 30,586 and 30,999 core cycles after its start at 512 and
       between 40,646 and 41,368 at 1024.
     - same runs
   * - status checks of ``jtag``
     - The two cleared-status checks captured 0 on the 18th rising TCK edge after their Update-DR, and all twelve
       trials read busy and then 0 on the 14th, at both depths.
     - same runs
   * - ``boundary`` on the final netlist
     - Before the clocks were stopped, the scan-outs read 0100 as ``test_mode`` rose and the run failed with
       ``trigger_shape is 0 after the falling TCK edge in TAP_CAPTURE_DR with test_mode high, expected 1``. After,
       it passes from random starts with seeds 1, 2 and 3 and from all ones, with the same 0100 (5.3 s with seed 1).
       On the RTL the scan-outs read 0000 and the run passes.
     - sign-off's gate-level build of its flattened final netlist of the crossing's first layout, with the bench and
       RTL of commit ``ba795c0`` (before) and ``7482c53`` (after), built by hand as sign-off builds it
   * - ``select_ignores_test_mode`` after the change
     - ``boundary`` fails with ``spi_miso is 0 after the falling TCK edge in TAP_UPDATE_DR with test_mode high,
       expected 1, the scan-out as test_mode rose``
     - that patch applied to a copy of the RTL, ``boundary`` alone
   * - boundary-scan mutants
     - 16 of 17 caught, and ``select_decoded_instruction`` survives as listed. 554 s in all, 52 to 112 s for each
       mutant, on the busy machine.
     - ``make boundary-mutants BOUNDARY_MUTANT_THREADS=4``, commit ``7482c53``
   * - a crossing slower than 13 edges
     - A copy of the RTL with two more ``tck`` flops on the handshake's answer fails ``jtag`` at the first trial:
       ``busy after a request (trial 0) (captured 14 TCK edges after the Update-DR): expected 00000003 got
       00000001``.
     - ``tb/run.sh`` on that copy, ``jtag`` alone
   * - a crossing without its torn-word guard
     - A copy of the RTL that holds the second fresh sample without comparing it with the first passes
       ``jtag+mbist_reset``, ``resets+spi_reset`` and the four fault runs at 512 (see Known weaknesses).
     - ``tb/run.sh`` on that copy with those runs

Workload power
~~~~~~~~~~~~~~

The specification holds the IR drop at 1.25 times the functional peak, and the workload run is that peak. In its
stimulus each ADC data bit changes from one sample to the next 47% of the time before the quiet tail (43% over all
4,000 samples), every lane of the DCT is busy, the buffers write and the SPI bus reads. Sign-off's power check
counts the activity from ``stimulus_start_ns`` to ``stimulus_end_ns``, which the run prints. The register and trace
readout after the stimulus takes nine tenths of the run with the ADC clock stopped, and counting it would halve the
figure.

We measured the earlier and the current workload case with the power check at the typical corner, on the routed
layout of commit ``208e4cf``, the earlier case given to the same bench with ``+cases``
(``signoff run --only power -j 4``).

.. list-table::
   :header-rows: 1

   * - workload case
     - power over the stimulus
     - power over the whole run
   * - earlier, pedestals with noise of 4 and 2 counts
     - 41.60 mW
     - 19.53 mW
   * - current, noise over the full ADC range
     - 44.12 mW
     - 19.50 mW

The flip-flops' clock pins and the clock tree take most of the power in both cases (sequential 23.6 and 24.7 mW,
clock tree 7.9 mW). The full-scale noise adds 2.5 mW, in the combinational logic (9.0 to 10.2 mW), the flip-flops'
data inputs and the SRAMs (0.80 to 0.99 mW). Over the whole run the current case is 0.03 mW lower, because its longer
trace readout (1,303 against 1,165 us) dilutes it.

At the current case's 44.12 mW the sign-off IR check on the same layout finds a static drop of 0.38% on VDD (4.57 mV)
and 0.27% on VSS, against at most 1.6% (``signoff run --only power,ir -j 4``).

Known weaknesses
----------------

- ``CYCLE_COUNT`` stopping at its maximum and ``LOST`` stopping at 65,535 are not simulated, since they take too long.
- The memory-test fault bench reaches inside the SRAM models, so it stands as an extra bench. It counts for coverage
  and mutants but not at a release, and neither the bench check nor the gate-level check runs it. With the main bench
  alone the two mutants in the failing-SRAM priority survive (a stuck mismatch bit of SRAM 6, and bit 2 of the first
  failing SRAM stuck at 0).
- The survivor changes the idle flag of the SRAM wrappers only in the two cycles in which the memory test hands the
  SRAMs back. All enables are low in both versions then. The only state that differs is bit 26 of the read registers'
  test-mode fold, and only if ``test_mode`` is high in those cycles, which the next cycle overwrites. Peel-TRG
  interface keeps ``test_mode`` static and does not define the fold, and the RTL has no scan chains, so no pin or
  scan-visible state shows it.
- The ordering of a register write or a release against the event logic in the same cycle is free in the interface,
  so the bench allows 1 to 8 cycles from a release to the fall of ``interrupt``.
- The 1PPS flag may sit on the expected sample or its neighbour, and ``EVENT_CYCLES`` and ``LAST_SECOND`` are checked
  to one cycle, which is the synchronizer's uncertainty.
- The expected pin latency of nine core edges after the ADC edge that follows assembly rests on the documented
  crossing. The pins alone cannot separate the load of S0 from the output path, so the six-cycle bound from S0 is
  also held by assertions in the RTL.
- ``scan_enable`` stays low in every run. The chains are tested by the scan shift simulation and by the replay of the
  stuck-at and transition patterns on the final netlist.
- The transition replay runs without delays, so it checks the two frames' logic and the file's edges, not path
  delays. The timed replay with the slow corner's SDF holds one path-delay pattern, for the worst capture path that
  can be sensitized (the 33rd on the release 1.5 layout, need 7.189 ns; path 3 of the 200 searched on the release
  1.5.2 layout, need 7.337 ns), and five transition patterns. On 1.5.2 it passes at 8.51 ns and at 6.6 ns, and fails
  at 6.3 ns on that path's end flop, so the simulated end flop catches its transition at least 0.74 ns inside the
  need that timing gives. We did not find the cause of that gap. The worse paths (32 on 1.5, 2 on 1.5.2) are false in capture mode by SAT, so a
  small delay on them is not tested, and the five transition patterns are still chosen by faults on the worst path,
  which is one of them. Only the slow corner is replayed.
- The transition generator tries at most 3,000 faults by SAT, and 13,463 collapsed faults left after it stay not
  detected in the denominator (release 1.5). Until release 1.5 a slow fall on a clock pin was counted detected even
  where a clock gate above the pin was closed at the launch edge, where it does nothing; 1.4's 92.02% counted such
  faults. Clock pins are graded as gross delays only: a small delay on a clock branch moves an
  edge, which the two-frame model cannot see.
- A select decoded from the instruction register survives the boundary-scan mutants. The instruction and the select
  load on the same falling edges and are cleared together, so in a simulation without delays the pins are the same at
  every moment. Only the decode's glitches in silicon differ, and no run of this bench can show them. The mutant stays
  in the set as a listed equivalent, which must survive. No timed gate-level run of it was made.
- Every boundary scan starts with Capture-DR, so no run can see whether the capture and shift stage holds under
  IDCODE, BYPASS or MBIST. Only the update stage's hold is checked.
- The RTL ties the scan-outs to 0, so the ``boundary`` run sees only 0 from a scan-out at the pins with ``test_mode``
  high. It takes the scan-outs' values from the pins as ``test_mode`` rises, which a select that is not forced off
  would also pass, and it relies on the update stage changing under it afterwards. On the final netlist of the status
  crossing's first layout the scan-outs read 0100, so three pins differ from the update stage there. The run does not
  know which flop ends each chain, so it cannot compare a pin with that flop, and it stops both clocks instead so that
  no chain flop can change.
- The output pins are compared 1 ns after each TCK edge and at a few fixed points, not continuously, so a glitch
  between edges is not seen. ``trst_n`` is asserted in mid-EXTEST once, in Shift-DR.
- Until release 1.5 the ``resets`` run left ``trst_n`` high from power-up, so that its first reset met the TAP in a
  random state. A TAP that never saw ``trst_n`` low can now power up in EXTEST and drive the output pins from update
  stages that have no reset, which the board rule of Peel-TRG hand-off notes, JTAG excludes. The gate-level check of
  sign-off failed the run that way from all ones and from some random starts (``spi_miso`` high in the first SPI
  frame), so the run now holds ``trst_n`` low from power-up like every other run. A probe's random walk after the
  SPI frames of the random start stands in for the unknown state, and ``trst_n`` falls where it ends (Exit1-DR with
  seed 1 and Update-IR with seed 2, in the RTL bench run). No run therefore lets a TAP whose instruction, EXTEST
  select or MBIST request powered up at random see TCK edges before ``trst_n``, and the bench does not check whether
  a walk loaded EXTEST or set the MBIST request. Apart from the walk's end, ``trst_n`` falls after power-up only in
  Run-Test/Idle and Shift-DR.
- The boundary-scan mutants run on the RTL only. The ``boundary`` run also passes in sign-off's gate-level check on
  the synthesized and final 1.5 netlists, from random starts and from all ones, without delays.
- Until release 1.5 the bench seeded the ADC stream's generator at its declaration. The simulator made the variable
  a local of the one process that used it and dropped the initial value, so the generator stayed at 0. Every run
  changed the ADC data 1.5 ns after each ``adc_clk`` edge and drove 0 where no case gave a sample. The generator is
  now seeded inside that process. Every result above from before release 1.5 was measured with the old stream.
- The TAP's update edge (from release 1.2) is checked by an own bench, ``tb/trg_tap_edge_tb.sv``, because the
  sign-off bench may not reach inside the chip. ``make tap-edge-rtl tap-edge-final`` runs it on the RTL and the final
  netlist. It follows one fixed JTAG sequence with one
  ``trst_n`` pulse at its start, does not judge changes while ``trst_n`` is low, and cannot see a reload that keeps the
  value. It watches the instruction and the request only, not the shift registers or ``tdo``, and runs without delays.
  On the netlists it reads ``instruction[0]`` through the inverted net ``_00079_``, so a netlist with other names
  makes the runner stop rather than pass.
- The sign-off bench's MBIST reference sits at the falling TCK edge in Update-DR. The 1.1 RTL passes its ``jtag``
  run too (``interrupt`` falls 11 core edges after the reference, against 5 from 1.2 on, within the window of -2 to
  +20), so only the edge bench tells the two apart.
- The clock gates of release 1.3 change no function, so the sign-off bench cannot see a gate that stays open. A gate
  with its test enable stuck at 1 survives the bench. For an SRAM read gate it changes no output, because the macro's
  read data moves only on an access edge, and a read register that loads in every cycle holds the same word as one
  that loads in the cycle after an access (a copy with all nine SRAM read gates stuck open passes all 12 runs and the
  three fault runs). For the register read gate it changes only the cycle in which a read takes the word of a register
  that changes by itself (``CYCLE_COUNT``, ``STATUS``, ``LOST``, the 1PPS, event and baseline registers): the first
  word of a frame is taken about half an SCK period later, and every later word of a burst about one data word later.
  Peel-TRG interface, SPI does not fix that cycle, and both versions take every word after its address is complete and
  before its first bit, so no check written from the interface tells them apart. The own clock-gate check, ``make
  gate-leak-rtl``, runs the workload with a checker bound into all 66 gates and fails on an edge through a closed gate
  or a gate that never closes. It catches both kinds: its bad case ties the register read gate's test enable high, a
  copy with the SRAM read gates stuck open reported those nine gates as never closed, and with every gate's test
  enable tied high inside the gate cell it reported all 66.
- The over-run counters without their reset change no output either. A count is used only to freeze a sample that
  is over threshold, and samples 0 and 1 of every session have x = 0, which is never over, so they clear every count
  before the first sample that can be. An X start does not show it, since the hold is 0 at sample 0 whatever the
  count. The ``baseline`` run checks the freeze after a reset 60 samples into a pulse, which would catch a count kept
  through the reset if the first samples did not clear it; it passes on this mutant.
- The memory test run twice after one reset (``make mbist-twice-rtl mbist-twice``) fails on a copy with the sequence
  behind the ``mbist_mode`` gate already in its first run, since that engine never starts. A fault that only breaks the
  second run was tried once by hand (``done`` kept high after the request ends) and failed the check, but is not a
  committed case.
- The ``spi_miso`` check (``make spi-miso-rtl spi-miso``) makes the hazard of a prefetched word with bit 31 set and
  checks that it really did. It starts checking four core edges after ``spi_cs_n`` rises, a wait that the interface
  does not give.
- A register on a clock gate that is closed during reset is reset only by the reset's falling edge in a two-state
  simulation. With random start values, a synchronized reset that starts low never falls, and the lost-event count
  then keeps its start value (``LOST`` read 0x13C8 at the end of a workload run on the 1.3 RTL with
  ``+verilator+rand+reset+2``). The cells' asynchronous reset acts on its level, so silicon is not affected, and the
  four-state reset check on the final netlist passes. Sign-off's gate-level runs from three random starts and from all
  ones pass. The power estimate before routing therefore starts its registers at 0, which is every such register's
  reset value.
- At 1024 the long-segment stage reads 16 words and the record of each segment, not all 1,024; only the ``events``
  case compares every word. The depth mutants use four runs, not all of them. The derivative's gate-level runs and
  coverage were run once by sign-off in its first pass, and its own checks of ``make signoff`` were not all run.
- The bridged-bit runs separate ``0x55555555``, ``0x33333333`` and ``0x0F0F0F0F``. Dropping background 0 shows only in
  the ``jtag`` run's cycle bound, and at 512 a wrong ``0x00FF00FF`` or ``0x0000FFFF`` would not be caught. Each SRAM
  takes one fault, and a bridge acts in one direction.
- The 1024 cases hold only the files that differ from the 512 ones, so both depths' cases are made together.
- Some checks of the new runs have never been seen failing, because no bad case reaches them: ``spi_reset``'s guards
  on the placement of each fall (within 0.01 cycles of its plan, at least a fifth of a period from every core edge,
  E0 to E2 found), the guard of the 14-edge helper that fails a status capture within 13 rising TCK edges of its
  Update-DR, and ``mbist_reset``'s check that every poll captures a whole status of the core. The 14th-edge trials of
  ``jtag`` do fail on a slower crossing (Results).
- ``mbist_reset`` allows two outcomes at R3, the status from before the reset (``000000d``) and the request alone in
  reset (``0000001``). Only ``000000d`` was ever observed, at all four positions at both depths, so no run has shown
  a capture of the in-reset status.
- ``spi_reset`` raises ``rst_n`` at one phase, 0.4 of a core cycle after a rising edge, and with one relation between
  ``core_clk`` (8.51 ns) and the SPI master (10 MHz). Other phases and clock relations are not simulated.
- The status crossing holds a word only after two fresh samples agree, so that a word torn by the arrival of
  ``rst_n`` is never offered. A simulation without delays clears every bit of the status in the same step, so no run
  can tear a word. A copy of the RTL without the comparison passes ``jtag+mbist_reset``, ``resets+spi_reset`` and the
  four fault runs at 512, and the guard is not exercised by any run of this bench.
- A Capture-DR of the MBIST register combines the request bit, which is live in the TAP, with a status word that can
  be up to 13 rising TCK edges old (Peel-TRG interface, JTAG). Within 13 edges of an Update-DR a capture can read a
  pair that the core never held, such as the request at 1 with the status from before it, or done and pass with the
  request already at 0. The ``jtag`` run masks busy in its capture just after a request, ``mbist_reset``'s first poll
  accepts the request alone, the polls after ``trst_n`` in ``jtag`` accept any status until busy falls, and every
  check of a changed status waits 14 edges. No run of either bench captures within 13 edges of the Update-DR that
  clears the request, so the pair of done and pass with the request at 0 has never been captured.

Peel-TRG specification
======================

Peel-TRG is the trigger and trace-buffer chip of a surface-detector station. It takes the six 12-bit ADC streams of the
station's three photomultipliers (PMTs) at 40 MSa/s, merges high and low gain, removes the baseline and drives two
trigger pins, one for the threshold and time-over-threshold triggers and one for the shape trigger. The last 512 samples
of every channel stay in SRAM, so that the station controller can read an event over SPI after a trigger. Production
test is built in, with four scan chains, a JTAG TAP with boundary scan and a March C- memory BIST.

We build it as one flat level, ``trg_chip``, in IHP SG13G2 with the kit's I/O pads. It has about 32,000 cells (an
estimate that the lane parameter sets), nine 512 x 32 single-port SRAMs and 72 pads, and the core runs at 117.5 MHz.
At this size a hardened partition would add abstract views, a split IR budget and flat-timing scripts without saving
run time that matters, so there is none.

A derivative, ``trg_chip_1k``, keeps 1,024 samples of every channel in 1024 x 32 SRAMs. It is built from the same
sources with one define, and The 1024-sample derivative, at the end of this document, gives what changes.

What is seen at the pins and in the registers, and the exact arithmetic of every result, is specified in Peel-TRG
interface. This document does not repeat it. It describes how the chip is built and derives its sizes and margins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pad
     - serves
   * - ``core_clk``
     - 8.51 ns (117.5 MHz)
     - north, middle of the side
     - the pipeline, the SRAMs, the trace buffer, the SPI slave (oversampled), the registers and the MBIST
   * - ``adc_clk``
     - 25 ns (40 MHz)
     - west, middle of the side
     - the DDR capture flops and the two holding banks of the crossing
   * - ``tck``
     - 100 ns (10 MHz)
     - east
     - the TAP and the 47 boundary-scan cells round the pad ring

The three clocks are asynchronous to each other. Every signal that crosses between them, and every asynchronous input
(``rst_n``, ``trst_n``, ``pps``, ``spi_*``), goes through a two-flop synchronizer behind the ``trg_sync`` or
``trg_reset_sync`` wrapper. There are three exceptions. The ADC vector crosses through holding banks (see Data flow),
the MBIST status word crosses to ``tck`` as one word under a four-phase handshake (MBIST), and the boundary-scan cells sample
their pins and the core's outputs on ``tck`` in Capture-DR with no synchronizer. A captured value is used half a TCK
period later at the earliest (cell 0 into the ``tdo`` flop), so a capture that goes metastable has 50 ns to resolve.
Sign-off's crossing list names the boundary flops before its reset and synchronizer entries, so that the observe cells
on ``rst_n``, ``pps`` and the SPI pins are not taken for synchronizers. Timing uses 255 ps of setup and 50 ps of hold
uncertainty and a 5% derate on cells and wires, early and late.

The ADC clock enters on the west side but clocks capture flops beside the west, north and south pads. It is built as
one balanced tree from its pad to the three capture strips. The ADC clock pad passes a falling edge about 1.2 ns
later than a rising one at the slow corner (input transition 1 ns), so the falling-edge capture flops of bits 11..6
would trail the rising-edge ones of bits 5..0 by as much, and the capture registers would spread round their mean by
more than the 0.75 ns (3% of the period) that sign-off allows. The rising-edge capture flops therefore get buffers on
their leaf nets until the two groups' mean arrivals lie within 0.5 ns. Their hold from the ADC pins keeps over 1 ns.
The core clock tree puts the SRAM clock pins on an early
branch, about 1 ns ahead of their interface registers at the slow corner, with the slew at those pins bounded (see
Memories).

The ``tck`` tree spans the pad ring, about 8 mm, with the 47 boundary cells and the TAP as its sinks. A tree that long
can put the clock edges of neighbouring cells far apart, so the shift hold from each cell to the next is checked at the
fast corner in every mode (``tck`` is defined in all four). The observe cells of ``core_clk`` and ``adc_clk`` hang
behind their own buffer on the clock pad's net and are no sinks of that clock's tree. The clock stage finds each tree's
root by what it drives (register clock pins), never by its place in a net's pin list, so these observe buffers are never
taken for a register tree's root. The observe cells add one flop input on each PMT pin's pad net, beside the pad, so the
ADC capture window and the setup and hold of the PMT pins are checked again on the layout of release 1.5.

Every core register bank of eight flops or more that has a load enable is clocked through ``trg_clock_gate``
(``sg13g2_slgcp_1``), with that enable as the gate's enable. The test enable of every gate is ``test_mode &
scan_enable``, so all gates are open while the chains shift, and in capture they run from their functional enables.

.. list-table::
   :header-rows: 1

   * - unit
     - gated banks
     - enable
   * - crossing
     - holding banks, S0
     - the bank's turn on an ADC sample, a new vector seen in the core domain
   * - merge (each PMT)
     - S1, S2 and S3 stage registers
     - ``s0_valid``, ``s1_valid``, ``s2_valid``
   * - baselines (each channel)
     - step register, baseline and its lagged copy
     - ``s2_valid``, ``s3_valid``
   * - threshold
     - over-run counters and S4 flags
     - ``s3_valid``
   * - time over threshold
     - histories
     - ``s4_valid``
   * - window
     - 16-sample windows, window and pair registers
     - ``s3_valid``, window and pair loads
   * - DCT
     - lane accumulators, coefficient registers (one gate for each step)
     - lane enable, ``sum_valid`` and the step
   * - shape
     - stage A, bound operands, stage B
     - ``coef_valid``, ``coef_valid`` or busy, busy
   * - trace
     - raw slots, write registers, segment state, event records (one gate for each segment), lost count
     - sample and slot, write, sample or MBIST mode, sample into the segment or MBIST mode, clear or lost event
   * - SRAM wrapper (each macro)
     - read register
     - an access in the cycle before, or ``test_mode``
   * - MBIST
     - march counters, operation and compare registers
     - ``mbist_mode``
   * - MBIST status crossing
     - status samples, held status
     - a freeze request not yet answered, the load of the held status
   * - SPI
     - frame registers
     - chip select low, and the first cycle after it rises
   * - registers
     - configuration, read register
     - configuration write or reset, ``bus_read``
   * - time stamps
     - 1PPS count and last second
     - 1PPS edge

Some registers stay on the free-running clock on purpose:

- The MBIST sequence state, request synchronizer, busy, done and result. The engine leaves idle on an edge at which
  ``mbist_mode`` is still low, so a sequence behind that gate would never start.
- ``spi_miso``. It must be cleared while ``spi_cs_n`` is high, even when the last falling SCK edge of a read loaded
  bit 31 of the prefetched next word.
- The cycle counter, the synchronizers and their edge followers, the pipeline valids and the small control registers.
- The ADC capture flops.

The SRAM read registers' gate is open whenever ``test_mode`` is high, because the macros are never accessed in test
mode and capture must still load the registers from the SRAM inputs.

Resets
------

Both resets are active low and assert asynchronously, so every register with a reset clears at once. Each is released
through a two-flop reset synchronizer of the domain it clears.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - release
     - minimum length
   * - ``rst_n``
     - the core and ADC domains
     - one synchronizer per domain. The core leaves reset on its second ``core_clk`` edge, the ADC domain on its second
       ``adc_clk`` edge, so the core can leave up to two ADC cycles earlier. The core accepts vectors only after it has
       seen the ADC domain's release through a further synchronizer.
     - 100 ns, with ``core_clk`` and ``adc_clk`` running
   * - ``trst_n``
     - the TAP, its MBIST request, the EXTEST select and the ``tdo`` enable
     - synchronizer on ``tck``. The TAP leaves Test-Logic-Reset on the second rising ``tck`` edge.
     - 200 ns, with ``core_clk`` running

The minimum length of each reset is set by the slowest clock that it must clear.

- ``rst_n`` clears the ADC domain, whose clock is the slowest at 25 ns. The capture flops and the holding banks have no
  reset and are cleaned only by ``adc_clk`` edges, and a vector may be in flight across the crossing. 100 ns is four
  ADC cycles and about twelve core cycles, twice the two ADC cycles that a sample takes from the pins into a holding
  bank. When the ADC domain leaves reset its capture flops therefore hold only bits driven during the reset, and the
  core, which was held as long, has dropped the vector in flight. The core loads no bank before it has seen the ADC
  release and a new toggle, so every bank is written again before its first use.
- ``trst_n`` clears the TAP, whose clock has a period of 100 ns. Assertion clears the TAP and the MBIST request at once. Within two
  TCK periods (200 ns, 23 core cycles) the core sees the cleared request through its synchronizer, returns the SRAMs to
  functional mode with the idle cycles around the switch and clears busy and done. The status crossing's core half,
  which has no reset, holds the cleared status, and the TAP loads it with its first handshake after the release.

Each reset acts alone as follows.

- ``rst_n`` alone returns every core and ADC register to its reset value (Peel-TRG interface, Registers). The trace
  buffer is empty, with no segment full and all word counts at 0, so SRAM contents from before the reset are never
  taken for an event. A SPI frame in progress is dropped, and a frame whose ``spi_cs_n`` is already low when the core
  leaves reset is ignored until ``spi_cs_n`` rises. The TAP keeps its state, its instruction, the EXTEST select and the
  MBIST request. A request that is still 1 when the core leaves reset puts the core into MBIST mode again, and a new
  test runs.
- ``trst_n`` alone puts the TAP in Test-Logic-Reset with IDCODE selected, clears the EXTEST select, so that the output
  pins return to the core at once, releases ``tdo`` and clears the MBIST request. A core in MBIST mode leaves it, and
  the trace buffer starts empty. Otherwise the core is not disturbed. The boundary cells have no reset.
- No port accepts a transfer while the logic behind it is in reset. The core takes no vector before it has seen the ADC
  release, the SPI slave takes no frame that began before its release, and the TAP stays in Test-Logic-Reset until its
  synchronizer releases it.

While ``test_mode`` is 1, ``rst_n`` drives every core and ADC reset pin directly and ``trst_n`` every TAP reset pin, so
that scan patterns control the resets from the pins.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_enable``
     - clocks
     - timed paths
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 8.51 ns, ``adc_clk`` 25 ns, ``tck`` 100 ns
     - every functional path, crossings by max delay
   * - ``shift``
     - 1
     - 1
     - ``core_clk`` and ``adc_clk`` at 40 ns from one tester source, in phase, ``tck`` 100 ns
     - shift paths, lockup latches and the ``scan_enable`` tree
   * - ``capture``
     - 1
     - 0
     - as in ``func``
     - capture at speed, with resets taken straight from ``rst_n``
   * - ``mbist``
     - 0
     - 0
     - as in ``func``, with ``sram_bist_en`` held at 1
     - BIST paths into the SRAMs' BIST ports

Data flow
---------

Every ADC cycle brings one vector of six samples. The capture flops sit beside their pads. Bits 11..6 of each sample are
caught on the falling edge of ``adc_clk`` and bits 5..0 on the rising edge, where the 12-bit samples are assembled into
the ADC sample register. From there the vector crosses into the core.

The crossing has two 72-bit holding banks, written on alternate rising edges, and a toggle flop that flips with each
write and names the bank written last. The core synchronizes the toggle with two flops and loads the named bank into
the sample register S0 in the cycle after it sees the toggle change. Vectors reach S0 two or three core cycles apart,
2.94 on average, and nothing downstream of S0 stalls. The gap flag of a sample is set when more than three core cycles
have passed since the previous vector reached S0. It marks the first sample after the ADC clock stopped, and is 0 for
sample 0.

The pipeline advances every cycle and carries a valid bit with each sample. Stage n is the register loaded n core
cycles after S0.

.. list-table::
   :header-rows: 1

   * - stage
     - content
   * - S0
     - raw H and L of the three PMTs, and the gap flag
   * - S1
     - H and L less the integer parts of their own baselines, and saturation of raw H
   * - S2
     - the low-gain product ``dl x GAIN_RATIO`` and the merge select
   * - S3
     - the merged value x (19 bits signed). The baseline update and the over-threshold compare are computed from this
       register, and x enters its PMT's 16-sample window.
   * - S4
     - the over-threshold flags, the time-over-threshold histories and the occupancy compare
   * - S5
     - the threshold and time-over-threshold coincidences and the shape decision for this sample. The event logic acts
       on the sample here.
   * - S6
     - ``trigger_threshold`` and ``trigger_shape``, the event state and the trace word. The SRAM writes the word at
       the next edge.

``trigger_threshold`` changes exactly six core cycles after its sample was loaded into S0, and ``trigger_shape`` in the
same cycle. The raw H and L and the gap flag are delayed to S5 beside the datapath, so that the trace word holds a
sample's raw values with its own flags. The split of work between S1 and S4 belongs to the datapath. The binding figures
are five cycles from S0 to S5 and six to the pins.

Merge and baseline
~~~~~~~~~~~~~~~~~~

Each of the six channels keeps its own baseline, in 12.12 fixed point. The rules are these.

- The baselines are subtracted before the merge. The ratio multiplies the baseline-free low gain, and saturation is
  tested on raw H. One baseline subtracted after the merge would carry the low-gain pedestal multiplied by the ratio
  into every saturated sample.
- A baseline starts from sample 0 and is frozen while its PMT is over threshold, for at most ``FREEZE_LIMIT`` samples
  in a row.
- The baseline subtracted from sample n is the one after the update with sample n - 2. The update with sample n needs
  that sample's over-threshold flag, which is known only in S3, and the next sample can reach S1 two cycles after
  sample n did. Samples 0 and 1 therefore have x = 0.

Threshold and time over threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each PMT is compared with its own threshold in S3, and the 2-of-3 or 3-of-3 coincidence is formed in S5. Each PMT keeps
a 120-sample history of its over-threshold flags and a running count, which adds the new flag and drops the one that
leaves the window. The time-over-threshold trigger shares ``trigger_threshold`` under its own enable.

Shape trigger
~~~~~~~~~~~~~

Each PMT keeps its last 16 merged values in a shift register. After every sample n with ``(n + 1) mod STEP = 0`` the
three windows are copied into the 48 window registers. The next cycle forms the registered pair sums and differences,
and each pair value feeds only the lanes that use it. The MAC lanes then compute ``X(1)`` to ``X(6)`` of the three
PMTs with the 10-bit coefficients. The bounds compare and the coincidence take one cycle, while the products of the
bounds with ``|X(1)|`` are formed in the cycles before it. The accumulate loop is one cycle.

``LANES = G x P``, with G coefficient groups (G divides 6) and P pair groups (P divides 8). One evaluation needs
3 x 6 x 8 = 144 products, so it takes ``144 / LANES`` lane cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - G x P
     - per lane and PMT
     - lane cycles
     - with pre-add
     - STEP
     - fewest cycles in STEP samples
   * - 8
     - 2 x 4
     - 3 coefficients, 2 pairs
     - 18
     - 19
     - 7
     - 20
   * - 12 (planned)
     - 6 x 2
     - 1 coefficient, 4 pairs
     - 12
     - 13
     - 5
     - 14
   * - 16
     - 2 x 8
     - 3 coefficients, 1 pair
     - 9
     - 10
     - 4
     - 11

At 12 lanes each lane accumulates four pairs in four cycles and the two lanes of a coefficient are added, so one PMT
takes 4 cycles and three take 12. At 8 lanes, 1 x 8 would also serve. STEP is the smallest number of samples that
spans the evaluation. A sample lasts 117.5 / 40 = 2.9375 core cycles on average, so

``STEP = ceil((144 / LANES) x 40 / 117.5)``

which gives 5 at 12 lanes (4.09 rounded up), 7 at 8 (6.13) and 4 at 16 (3.06). The window registers must hold until the
lanes have read them, so the check is that STEP samples never take fewer cycles than the pre-add and the lanes. Two
vector loads STEP samples apart are at least ``floor(STEP x 2.9375)`` cycles apart, 14, 20 and 11, against 13, 19 and 10
cycles of evaluation. A late resolution in the toggle synchronizer delays a load by one cycle only when the toggle
changes at a clock edge. The fractional parts (0.69, 0.56 and 0.75) then keep the load STEP samples later away from an
edge, so the bound holds. Each LANES value keeps one cycle in hand. By the same formula the check holds for an ADC clock
below about 45 MHz at 12 lanes, 43 MHz at 8 and 47 MHz at 16. An elaboration check refuses LANES other than 8, 12 and
16 and checks STEP for each.

These rules apply to the decision.

- A PMT passes only if ``|X(1)| > 256 x SHAPE_MIN``. The test is strict, so a flat window, whose coefficients are all
  0, never passes, whatever the bounds.
- The bounds compare the sign-corrected ``X(k)`` with fractions of ``|X(1)|`` (Peel-TRG interface, Processing).
- The decision of the window evaluated after sample n is applied from sample n + 2 STEP on. The sample at which the
  evaluation ends depends on the phase between the clocks. A fixed offset in samples keeps the decision exact per
  sample whatever that phase is, and the datapath must have it ready within that offset.

Events and trace buffer
~~~~~~~~~~~~~~~~~~~~~~~

The trace buffer holds nine SRAM wrappers. SRAM (p, s) holds segment s of PMT p, and the three PMTs always write the
same segment at the same address, once per sample. The write address steps by one per sample, modulo 512, whatever
segment is the write target. The segment control keeps three full flags, the write target, the post-trigger delay, a
word count per segment and the event records. Its rules are in Peel-TRG interface, Trace buffer. Two of them come
from the design review. In ``trg_chip_1k`` a segment holds 1,024 words, and every address and count is one bit wider
(The 1024-sample derivative, Trace buffer widths).

- An event starts only on a rising edge of the combined enabled trigger, with no delay running and fewer than two
  segments full. A trigger that is still high when a delay ends or a segment is released must fall before it can start
  another event. A long time-over-threshold trigger would otherwise start a second event from the same shower.
- The delay counts samples, so it waits while ``adc_clk`` is stopped, and the gap flag marks the first word after the
  stop.

SPI reads only full segments, and the write target is never full. No SRAM is therefore read and written in the same
cycle.

MBIST entry clears the trace state. In the cycle the core sees the request, the full flags, event records, word
counts, running delay and write address are cleared and the write target returns to segment 0. Triggers, trace
writes and SPI reads of the trace window stay blocked until the SRAMs are back in functional mode. MBIST overwrites
every segment, so no old record may point at the patterns it leaves behind.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - modules
     - function
   * - capture
     - ``adc_clk``
     - ``trg_capture`` (x3)
     - DDR capture of 12 pins per PMT, beside the pads
   * - crossing
     - both
     - ``trg_crossing``
     - holding banks, toggle, S0 and the gap flag
   * - datapath
     - ``core_clk``
     - ``trg_datapath``, ``trg_merge``, ``trg_baseline``, ``trg_threshold``, ``trg_tot``
     - S1 to S5
   * - shape
     - ``core_clk``
     - ``trg_window``, ``trg_dct``, ``trg_mac_lane``, ``trg_shape``
     - windows, pre-add, lanes, bounds and coincidence
   * - trace buffer
     - ``core_clk``
     - ``trg_trace``, ``trg_sram`` (x9)
     - segment control, event records, SRAM write and read
   * - time stamps
     - ``core_clk``
     - ``trg_timestamp``
     - 27-bit cycle counter, 1PPS count and the last second's length
   * - SPI and registers
     - ``core_clk``
     - ``trg_spi``, ``trg_regs``
     - mode 0 slave, sampled through synchronizers, and the register map
   * - TAP
     - ``tck``
     - ``trg_tap``
     - IEEE 1149.1 state machine, instruction register, IDCODE, BYPASS and MBIST registers, EXTEST select, boundary
       register control, ``tdo`` enable
   * - boundary register
     - ``tck``
     - ``trg_bsr_input`` (x43), ``trg_bsr_output`` (x4)
     - observe cells beside the input pads and output cells in front of the output pads, in ``trg_chip``
   * - MBIST
     - ``core_clk``
     - ``trg_mbist``
     - March C- on all nine SRAMs through their BIST ports
   * - pads and scan outputs
     - none
     - ``trg_chip``
     - 72 pad instances and the four scan-out muxes

The cycle counter holds 27 bits, up to 134,217,727 cycles or 1.142 s at 117.5 MHz, so a second of 117,500,000 cycles
fits with 14% to spare. The counter stops at its maximum when a 1PPS edge is missing.

Memories
--------

The nine SRAMs are ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x 191.34 um each (79,719.9 um2, 717,479 um2 for all
nine). Every signal pin lies on one long edge, on Metal2. The macro blocks Metal1 to Metal4, so Metal5 can cross it.
Its supplies are Metal4 stripes that start at the pin edge and run across the macro's 191.34 um height. All 36 VSS!
stripes run the full height. Of the 36 VDD!
stripes, 4 run the full height and 32 only the first 38.83 um from the pin edge, and the 32 VDDARRAY! stripes cover the
remaining 145.88 um. ``A_DLY`` is tied to 1 and both bit masks to all ones, as the datasheet advises. ``trg_chip_1k``
uses the 1024-word macro of the same family, whose read is 0.87 ns longer (The 1024-sample derivative).

We read the figures below from the kit's Liberty of this macro, at the slow (1.08 V, 125 C) and fast (1.32 V, -55 C)
corners, over its table of clock and data slews. Clock slews of 0.01, 0.19 and 0.6 ns are given where a figure depends
on them. The BIST port has the same figures. The kit has no SRAM view at -40 C, so the fast corner uses the -55 C view.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - clock to ``A_DOUT`` (datasheet, rise and fall)
     - 6.45 and 6.33 ns
     - 2.36 and 2.33 ns
   * - clock to ``A_DOUT``, whole table
     - 6.27 to 6.69 ns
     - 2.30 to 2.46 ns
   * - setup, ``A_ADDR``
     - negative (-0.07 ns at most)
     - up to 0.12 ns
   * - setup, ``A_DIN``
     - negative (-0.22 ns at most)
     - up to 0.06 ns
   * - setup, ``A_MEN`` and ``A_WEN``
     - up to 0.97 ns
     - up to 0.51 ns
   * - setup, ``A_REN``
     - up to 0.65 ns
     - up to 0.38 ns
   * - hold, ``A_ADDR``, at 0.01, 0.19 and 0.6 ns clock slew
     - 0.85, 1.02 and 1.38 ns
     - 0.34, 0.43 and 0.64 ns
   * - hold, ``A_DIN``, at the same slews
     - 0.91, 0.96 and 1.08 ns
     - 0.36, 0.38 and 0.43 ns
   * - hold, ``A_MEN``, ``A_WEN`` and ``A_REN``
     - up to 0.94 ns
     - up to 0.49 ns
   * - minimum clock pulse width
     - 0.4 ns
     - 0.12 ns

The read is the tightest path of the chip, so ``A_DOUT`` goes straight into a read register in the wrapper, placed at
the pins. The SRAM clock pins lead their interface registers by about 1 ns at the slow corner. The lead adds to the
read budget and covers most of the input hold, which is about 1 ns at the slow corner, and hold cells mend the rest
within their own budget (see Sizes and margins). In ``test_mode`` the read register captures the SRAM input bus
instead of ``A_DOUT``, so that the logic around each macro is observable by scan. The wrapper keeps the datasheet's
rule of one idle cycle, with both enables low, before and after ``A_BIST_EN`` changes.

Pads
----

Every signal has its own pad. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``, except ``tdo``, which
uses the kit's tri-state ``sg13g2_IOPadTriOut30mA`` on the same 80 x 180 um site from release 1.5. The supply pads are
five VDD and five VSS for the core, and four IOVDD and four IOVSS for the pad ring, with at least one of each on every
side. The pinout is kept from the previous station chip, so the board stays unchanged.

.. list-table::
   :header-rows: 1

   * - side
     - signal pads
     - supply pads
     - pads
   * - west
     - ``pmt1_high[5:0]``, ``pmt1_low[5:0]``, ``adc_clk`` (middle)
     - VDD, VSS, IOVDD, IOVSS
     - 17
   * - north
     - ``pmt2_high[5:0]``, ``pmt2_low[5:0]``, ``core_clk`` (middle)
     - VDD, VSS, IOVDD, IOVSS
     - 17
   * - south
     - ``pmt3_high[5:0]``, ``pmt3_low[5:0]``
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 18
   * - east
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
       ``trigger_threshold``, ``trigger_shape``, ``interrupt``, ``pps``, ``rst_n``, ``test_mode``, ``scan_enable``
     - VDD, VSS, IOVDD, IOVSS
     - 20

That makes 54 signal pads and 18 supply pads. Data pads follow the order of the ADC bit lanes along their side. An I/O
filler stands between a supply pad and its neighbour wherever the kit's rules need it.

Test
----

Scan
~~~~

Every flop on ``core_clk`` and ``adc_clk`` becomes a scan flop after the floorplan. The chains are stitched by
placement after a first global placement, four of them, with lengths within 2% of each other.

.. list-table::
   :header-rows: 1

   * - chain
     - scan-in
     - scan-out
   * - 0
     - ``pmt1_high[0]`` (west)
     - ``trigger_threshold``
   * - 1
     - ``pmt2_high[0]`` (north)
     - ``trigger_shape``
   * - 2
     - ``pmt3_high[0]`` (south)
     - ``interrupt``
   * - 3
     - ``pmt1_low[0]`` (west)
     - ``spi_miso``

- A chain starts at its scan-in side with ADC-domain flops, falling-edge ones first. One lockup latch
  (``sg13g2_dllrq_1``, ``RESET_B`` tied high) follows at the change to ``core_clk``, and the core flops come after it
  in place order towards the east.
- No chain ends on the first stage of a synchronizer.
- The memory-test mode flop (``u_core.u_mbist.mbist_mode``) leads the core part of its chain. Its value clears the
  trace registers, so a flop whose scan enable is stuck at 0 still takes known values in the chain test and is seen
  there. Behind such a flop on the same chain it would take the flop's unknown value and keep both unknown.
- The scan-out muxes (``u_scan_mux_0`` to ``_3``, ``sg13g2_mux2_1``) are in the RTL with their scan input on a tie
  cell, and the flow connects the chain ends to them. ``test_mode`` selects the scan output at the pin.
- ``test_mode`` also routes the resets around their synchronizers, lets ``scan_enable`` drive the clock gates' test
  enable, and switches the SRAM read registers to capture the SRAM inputs, with their gate held open.
- In capture the clock gates take their functional enables, so the stuck-at patterns cover the enable logic and the
  gates' enable pins.
- The TAP flops and the boundary cells stay off the chains. ``trst_n`` holds the TAP in Test-Logic-Reset during scan,
  and JTAG patterns test them.

The flow writes the chain map (chain, position, instance, clock and edge) with the placed design.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, IDCODE after reset, BYPASS, SAMPLE/PRELOAD, EXTEST and
a 26-bit MBIST register (27 bits in ``trg_chip_1k``). ``tdo`` and its enable change on the falling edge of ``tck``,
and so do the instruction register (in Update-IR and Test-Logic-Reset), the EXTEST select (in the same states) and the
MBIST request and the boundary update flops (in Update-DR). The codes, the register order and what each instruction
does at the pins are in Peel-TRG interface, JTAG.

Boundary scan
~~~~~~~~~~~~~

Release 1.5 adds a boundary-scan register of 47 cells on every signal pin except the five TAP pins and the two
compliance-enable pins (``test_mode`` and ``scan_enable``, both 0 for IEEE 1149.1 operation).

- An input cell is one flop on the rising ``tck`` edge. It loads the pad's core-side pin in Capture-DR and the cell
  nearer ``tdi`` in Shift-DR, and holds otherwise. It has no update stage, so the input path of the design is
  untouched. The observe cells of ``core_clk`` and ``adc_clk`` sit behind their own buffer (see Clocks).
- An output cell has the same capture and shift flop, which loads the value presented to the pad, an update flop on
  the falling edge in Update-DR, and a multiplexer right before the pad that drives the update flop's value while the
  EXTEST select is 1. The scan-out multiplexers stay in front of it, so the capture sees the scan-out in test mode.
- The order from ``tdi`` to ``tdo`` follows the pad ring: the east pins south of the TAP, then the south, west and
  north sides, and the east pins north of the TAP last. Each shift wire then spans about one pad pitch, except at the
  corners and round the keep-out.

The output multiplexers' select comes from one flop on the falling ``tck`` edge. It takes "the new instruction is
EXTEST" on every falling edge in Update-IR and 0 in Test-Logic-Reset, and ``trst_n`` clears it. It is never decoded
from the instruction bits, so an instruction change cannot glitch a trigger pin. A select that was only set in
Update-IR and cleared in Test-Logic-Reset would stay at 1 after EXTEST when BYPASS, IDCODE or SAMPLE/PRELOAD is
loaded, and the pins would keep the update values, which the standard does not allow under those instructions
(Design review, B3). The select is forced off at the multiplexers while ``test_mode`` is 1, so that the scan-outs
reach their pins in the scan modes even when the TAP is not held in reset.

The boundary flops and the select are in the TAP's domain. They stay off the scan chains, and in the scan modes
``trst_n`` holds the TAP in Test-Logic-Reset, so the boundary cells neither capture nor shift and the select stays 0.
Their faults join the untestable TAP-domain class of the stuck-at and transition reports, and the boundary-scan set
of the test program exercises them (Peel-TRG hand-off notes, Test program). The update flops have no reset, so a board
runs PRELOAD before EXTEST.

The BSDL file of the hand-off is written by a script from the netlist's boundary order and the pin list. A replay
derived from the BSDL alone (codes, IR capture value, IDCODE, register length, each cell's pin and function) runs on
the final netlist, and it must fail on a BSDL with two cells swapped, one cell missing or a wrong code.

MBIST
~~~~~

The controller runs March C- on all nine SRAMs in parallel through their BIST ports at the core clock, with six data
backgrounds. Read data is compared in the cycle after its read register. Each macro has a sticky fail flag, and the
first failing macro and address are kept. The request comes from the TAP through a ``trg_sync`` synchronizer. The status word (busy, done
and the result while done) goes back under a four-phase handshake in ``trg_status_crossing``. The TAP raises a freeze
request, the core stops its held copy of the word and answers, the TAP loads the copy and drops the request, and the
core answers that too. The request and the answer pass ``trg_sync`` synchronizers, so every capture shows one status
that the core held. After each freeze request the core samples the status in consecutive cycles and holds only a word
seen in two fresh samples, because ``rst_n`` clears the status as it asserts and a word torn by its arrival must never
be offered. For the same reason
the core half has no reset: a reset there could change the held word while the TAP loads it. The flop whose output drives
every ``A_BIST_EN`` is ``sram_bist_en`` in ``u_core/u_mbist``, which the ``mbist`` mode holds at 1. The march
counters, the operation registers and the compare pipeline run on a clock gated by ``mbist_mode``, and the sequence
on the free-running clock (see Clocks). A second request after the first has ended runs the test again.
``trg_chip_1k`` runs four backgrounds, so that its 1,024 words stay under 50,000 cycles (The 1024-sample derivative,
Memory test).

Transition test
~~~~~~~~~~~~~~~

The stuck-at patterns capture with one slow pulse, so a delay defect on a core path passes them. From release 1.4 the
production test also holds launch-on-capture (broadside) transition patterns for the ``core_clk`` domain. We aim at
85% transition test coverage of that domain, with the stuck-at test coverage held at 98.00% or more.

The fault model is the gross delay: a slow-to-rise or slow-to-fall fault at a pin holds the pin at its value from
before the launch edge through the capture edge. Both faults sit on every pin of every core-domain cell and flop, the
pins of the stuck-at fault list, with the spare cells a class apart. Faults are collapsed only across a net with one
driver pin and one reader pin and along buffers and inverters. A multi-input cell's input and output faults are never
joined, because on an AND gate whose input A stays at 1 while B rises, the slow-to-rise faults at B and at the output
are detected and the one at A is not.

A pattern runs as follows, in 40 ns tester cycles.

.. list-table::
   :header-rows: 1

   * - step
     - pins
   * - load
     - ``test_mode`` 1, ``scan_enable`` 1, ``rst_n`` 1, ``trst_n`` 0, both clocks pulsing in phase, as for stuck-at
   * - first capture cycle
     - ``scan_enable`` falls and the free inputs take the pattern's values at 0 ns, with the clocks stopped
   * - second capture cycle
     - ``core_clk`` rises at 10 ns, falls at 14.255 ns, rises at 18.51 ns and falls at 22.765 ns, so the launch and
       capture edges are one core period (8.51 ns) apart; ``adc_clk`` and ``tck`` stay at 0
   * - third capture cycle
     - ``scan_enable`` rises and the inputs return to their shift values at 0 ns
   * - unload
     - shifted out while the next load shifts in; no output is strobed in capture

``scan_enable`` is a slow net that is timed only at 40 ns in shift. Its changes therefore stay at the starts of the
first and third capture cycles, so that every pulse comes at least 40 ns after the fall, and launch on shift is not
used. Each pulse is high for half the core period, as capture mode times it, since the clock gates' latches are open
while the clock is low.

In the two pulses:

- The clock gates take their functional enables, since their test enable is ``test_mode & scan_enable``. The enable
  that a gate holds for the capture edge comes from the state after the launch edge, so the generator models each
  gate's latch in both frames.
- The SRAMs are neither read nor written, and their read registers load the SRAM input bus through their open gate.
  That path is timed in capture mode.
- The ADC-domain flops do not launch, because ``adc_clk`` is stopped, and the inputs are held. The crossing has only a
  max-delay bound and no period to run at, so no ``adc_clk`` pair is used.
- The resets stay released.
- Every core path that a pattern can launch and capture is timed in capture mode at 8.51 ns with the slow corner, 5%
  OCV and 255 ps of setup uncertainty. There is no multicycle or false path inside ``core_clk``, so no capture is
  masked. A new exception inside ``core_clk`` would need its captures masked in these patterns.

A slow clock pin is graded as a gross delay too. Slow to rise, the flops below it see neither pulse and keep the loaded
state. Slow to fall, the two pulses merge and the flops keep the launched state. A pattern detects it when one of
those flops captures another value in the good machine.

The generator's report gives each class with its count. Test coverage is detected faults over all faults less the
untestable ones, and fault coverage is detected faults over all faults.

.. list-table::
   :header-rows: 1

   * - class
     - examples
     - test coverage
   * - detected
     - by a launch-on-capture pattern
     - counted as detected
   * - untestable
     - tied by a constant cell, held constant by the test-mode pins (scan enables, test-mode multiplexers), observed
       only through pins that test mode blocks or only at SRAM inputs, the TAP domain, proved redundant in the capture
       frame
     - left out of the denominator
   * - not testable by launch on capture
     - a site that only an ``adc_clk`` flop or an input can change (the holding banks' side of the S0 multiplexer,
       the D pins of the crossing's synchronizers, the ``pps`` and SPI synchronizers), the ``adc_clk`` tree, and faults
       that SAT proves no launch from a loaded state reaches
     - in the denominator, not detected
   * - not detected
     - observed only at an output port, an inverted clock branch, a SAT test aborted, over the limit of faults tried,
       or in need of an unknown value
     - in the denominator, not detected

Don't-care bits are filled so that the switching between the two pulses stays near the workload's. In an average core
cycle of the workload 11.7% of the ``core_clk`` flops change (activity of the sign-off power run of release 1.3).
Random patterns are kept only if at most twice that share changes at their launch edge, and deterministic patterns use
adjacent fill along each chain. The worst patterns' power in the launch-to-capture window, read with extracted
parasitics at the typical corner, must give a static drop within 2% per rail at 1.25 times that power.

Floorplan
---------

.. code-block:: text

                       north pads: pmt2 data, core_clk in the middle
      +-- pad ring -------------------------------------------------------------+
      |  core ring (TopMetal1, TopMetal2)                                       |
      |  +-------------------------------------------------------------------+  |
      |  | PMT2 capture strip                 |     +--+     +--+     +--+    |  |
      |  |                                    | ch  |00|  ch |10|  ch |20| c  |  |
      |  | P   merge, baselines,              |     +--+     +--+     +--+ o  |  |
      |  | M   thresholds, TOT                | ch  |01|  ch |11|  ch |21| n  |  |
  west|  | T                                  |     +--+     +--+     +--+ t  |  | east
  pads|  | 1   windows, pre-add,              | ch  |02|  ch |12|  ch |22| r  |  | pads
      |  |     MAC lanes, shape               |     +--+     +--+     +--+ o  |  |
      |  | capture                            |                            l  |  |
      |  |-------+                            |  SRAM (p, s), pin edge west   |  |
      |  | keep- |  PMT3 capture strip        |  ch: logic channel, >= 60 um  |  |
      |  | out   |                            |                               |  |
      |  +-------------------------------------------------------------------+  |
      +-------------------------------------------------------------------------+
                       south pads: pmt3 data

- The die is square, and the core is square inside the pad ring.
- The keep-out of 300 x 300 um at the core's southwest corner holds the foundry's process monitor, which is added at
  mask assembly. It has placement and routing blockages on every layer, and no power strap or fill. The PMT1 pads sit
  on the west side above it and the PMT3 pads on the south side east of it.
- The placement blockage reaches 2.40 um (five sites) beyond the keep-out's north and east edges, and the rows stop
  there. The monitor's NWell may lie on another net, and the kit's rule NW.b1 asks 1.8 um of PWell between NWell
  regions of different nets. The cells' NWell reaches 0.24 um beyond their outline, so cells must stay 2.04 um away,
  and five sites are the next step on the site grid. On the north side the first row above the halo starts exactly
  2.40 um above the keep-out (80 rows). No drawn layer of the block enters the keep-out, and every NWell stands at
  least 1.8 um from its edge.
- The SRAM farm fills the east part of the core in three columns, one per PMT, each of three macros (segments 0, 1
  and 2). The macros are turned a quarter turn clockwise (R270, DEF orientation E), so that their pin edges face
  west. Each column has a logic channel of at least 60 um on its pin side for the read registers and the
  write and BIST registers. Rows are at least 40 um apart, with soft blockages that keep the gaps for routing.
- A control strip of at least 100 um along the east edge holds the SPI slave, the registers, the TAP, the time stamps
  and the output registers, next to their pads.
- The window registers, pre-adders and lanes form one block in the middle of the free area, with the lanes around the
  window registers, so that the fan-out wires of the 48 window registers stay short. Merge and thresholds sit between
  the capture strips and that block.
- The ADC clock pad is in the middle of the west side and the core clock pad in the middle of the north side.
- The boundary cells sit in the core's edge beside their pads, placed and fixed by query from the pad instances, in
  the strips that already hold the capture flops on the west, north and south sides and along the east edge. A pad in
  front of the keep-out gets its cell at the halo's edge, so the boundary chain runs round the halo, never inside it.

Spare cells for metal-only changes stand in 57 clusters. A square grid of 8 x 8 points, 208.4 um apart, covers the
core. A point in the keep-out or an SRAM halo is moved to the nearest free place, and one that then lies within half
a pitch of another is dropped. The SRAM stack itself holds no grid point and no cluster sits in a pin channel, so
each of the six row gaps between SRAMs gets a cluster in its middle and each of the three pin channels one beyond
either end. Each cluster holds two rows of cells:

- ``sg13g2_inv_2``, ``sg13g2_inv_4``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_and2_2``, ``sg13g2_a21oi_2``,
  ``sg13g2_mux2_2``, ``sg13g2_xor2_1`` and ``sg13g2_buf_4``;
- one ``sg13g2_dfrbp_1`` and one scan flop ``sg13g2_sdfrbp_1``;
- two ``sg13g2_tielo`` and two ``sg13g2_tiehi`` cells, each driving at most eight inputs, the kit's fanout limit.

Every input is tied: flop clocks, data, scan data and scan enable low and resets high, logic inputs low or high.
Outputs stay open. The clusters are named ``spare_cNN_*`` and are placed and fixed in the floorplan, before global
placement. They are kept out of the scan chains. The floorplan places no cluster in the keep-out, an SRAM halo or a
pin channel. With the gates sized for the core clock's usual loads, a cluster is 36.00 x 7.56 um and 15 cells,
so the 57 clusters add 855 cells and 15,099 um2, about 1.8% of the placed cells.

Every cell outside the pin channels has a cluster centre within 150 um. A cell halfway along a pin channel between
two SRAM columns can be up to 270 um from one, since neither the channel nor the SRAMs beside it take a cluster; the
row gaps and channel ends are the nearest places. The floorplan check holds the final layout to both figures.

The power grid has Metal1 rails, sparse Metal5 straps (Metal5 also carries signals), TopMetal1 and TopMetal2 straps and
a core ring on both top metals. Every core VDD and VSS pad joins the ring side of its net by a TopMetal2 strap of its
own, under 30 um wide so that it needs no slits, with a TopMetal1 bridge under the other net's ring side on the north
and south. The turned macros' Metal4 stripes run east-west, so
TopMetal1 straps cross them with via stacks. A macro grid finds each macro's supply pins by query. It puts at least one
VDD strap across the 38.83 um band of short VDD! stripes beside the pin edge, and straps for each net over the array.
TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for more than 50 um (the kit's rule
TM2.bR), in the ring and straps too. Signals are routed on Metal1 to Metal5 only.

Sizes and margins
-----------------

The figures in this section come from the kit's LEF and Liberty and from the targets. None of them comes from a run of
this design. Runs that measure them are recorded in runs/.

Die and core
~~~~~~~~~~~~

The pads are 80 um wide and 180 um deep, the corner cells 180 x 180 um, and we keep 140 um between the pad ring and
the die edge for the bond pads and the seal ring. The east side holds the most pads (20), so the pad-limited side is

``D_pad = 20 x 80 + 2 x 180 + 2 x 140 = 2,240 um``

The bond pads are our own cell, 70 x 77 um of TopMetal2 from 63 to 140 um off the die edge. Their passivation opening
(65.7 um square, 2.15 um inside the metal) fills the outer 70 um, and the inner 7 um of metal is the exit that the
kit's rule Pad.fR asks for. So the opening stands 6 + 9.15 = 15.15 um from the I/O cells' Activ, which begins 6 um
inside them (Pad.d1R recommends 11.2 um), and 63 - 36.4 + 2.15 = 28.75 um from the seal ring, whose inner edge lies
36.4 um from the die edge. The pad has no TopVia2 under its opening (Pad.kR).

The core-limited side follows from the starting utilization of 53%, with the keep-out taken out of the core area.

``C = sqrt((A_cells + A_macros) / 0.53 + 300 x 300)``, with ``A_macros = 717,479 um2``

``D = max(D_pad, C + 2 x (140 + 180 + g))``

Here g is the room between the core edge and the pads that holds the core supply ring, 45 um in the floorplan
script. The core is centred in the die.

``A_cells`` is the standard-cell area of the synthesized netlist with every flop at its scan flop's area, plus the four
lockup latches. Before the first synthesis it was estimated at about 700,000 um2 for about 32,000 cells. The first
full synthesis at 8 lanes (``make floorplan`` on the netlist of commit ``b65eaf5``) gave these figures:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells of the netlist
     - 612,549 um2
   * - scan swap of 6,412 flops
     - 93,072 um2
   * - four lockup latches
     - 116 um2
   * - nine SRAMs
     - 717,479 um2
   * - core side, ``sqrt(1,423,215 / 0.53 + 300 x 300)``
     - 1,665.9 um
   * - core on 441 rows of 3.78 um
     - 1,667.04 x 1,666.98 um, 2,778,922 um2
   * - starting utilization
     - 52.93%
   * - die, ``1,667.04 + 2 x (140 + 180 + 45)`` rounded up
     - 2,398 x 2,398 um, 5,750,404 um2

The die is core-limited, since a 2,240 um die would leave a 1,510 um core. The outline is fixed at these figures from
RTL freeze on: the floorplan script still prints the derivation for the netlist it reads, but keeps the frozen
outline.

The SRAM farm needs 3 x (191.34 + 60) + 100 = 854 um of the core's width, and 3 x 416.64 + 2 x 40 = 1,330 um of its
height.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area of the synthesized netlist with scan flops, plus the macro area, over the core
area less the keep-out. It counts no clock tree, repair, tap or fill cell, no spare cell and no pad. The floorplan
starts at 53%, and ``checks/floorplan_check.py`` holds the placed design to 53% within one point. The spare cells
add about 0.56 points on top.

Budgets
~~~~~~~

T is the core period (8.51 ns), u the setup uncertainty (0.255 ns) and c the clock OCV left after common-path removal
(about 0.1 ns). The scan flop ``sg13g2_sdfrbp_1`` at the slow corner has a setup of 0.2 to 0.35 ns for sharp data
edges at clock slews up to 0.5 ns, and a clock-to-Q of about 0.45 ns at a typical load.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - result
   * - stage budget
     - ``(T - u - c - setup) / 1.05 - clock-to-Q``. With a setup of 0.35 ns this is
       (8.51 - 0.255 - 0.1 - 0.35) / 1.05 - 0.45 = 6.98 ns, and with 0.2 ns it is 7.13 ns.
     - about 7.0 ns of logic and wire in every stage
   * - SRAM read
     - clock to ``A_DOUT`` with the 5% derate is 6.45 x 1.05 = 6.77 ns, and T - u - c - setup is about 7.95 ns
     - about 1.2 ns for the wire to the read register, plus the clock lead of about 1 ns
   * - SRAM write
     - the register clock lags the SRAM clock by the 1 ns lead, and the enables need up to 0.97 ns of setup.
       (8.51 - 1.0 - 0.255 - 0.1 - 0.97) / 1.05 - 0.45
     - 5.4 ns for the write and BIST paths into the SRAM
   * - SRAM hold
     - lead + clock-to-Q + wire against the hold (1.02 ns for the address at 0.19 ns clock slew, slow) and 50 ps
     - 0.2 to 0.3 ns before derates at the slow corner with a 1 ns lead and 0.29 to 0.39 ns of clock-to-Q. Hold
       cells mend what is left.
   * - ADC capture
     - data change 1.5 to 4.5 ns after each edge, and each edge is caught half a period (12.5 ns) later
     - setup room 12.5 - 4.5 = 8 ns. Hold room 1.5 ns less the ADC tree latency, so hold is mended with delay on the
       data side, which the setup room pays for.
   * - crossing
     - a bank holds for two ADC periods (50 ns). S0 loads it 2 to 3 core cycles after the write, or one more when the
       first synchronizer flop resolves late, which is 17.0 to 34.0 ns. The bank-to-S0 paths have 8 ns of max delay.
     - 9 ns between the data's settling and the earliest load, and 16 ns between the latest load and the next write.
       These paths need no hold check.
   * - trigger latency
     - 6 x 8.51 ns from S0 to the output register, and 12 ns from the clock pad to the pin
     - 63.1 ns against 8 cycles (68.1 ns), 5.0 ns to spare
   * - core-clocked outputs
     - 12 ns from the ``core_clk`` pad edge into 10 pF. Against the pin this is an output delay of 8.51 - 12 =
       -3.49 ns. The output pad alone takes 4.1 to 4.2 ns into 10 pF at the slow corner.
     - about 7.8 ns for the clock pad, the tree, the register and the wire to the pad
   * - JTAG
     - 40% of the TCK period on each side. ``tms`` and ``tdi`` change up to 40 ns after TCK rises. ``tdo`` leaves
       on the falling edge (50 ns) and is needed 40 ns before the next rising edge.
     - 60 ns of setup room at the TAP. 10 ns for ``tdo``, of which the output pad takes about 4.5 ns into its
       9.6 pF. The minimum input delay is 0, so hold on ``tms`` and ``tdi`` is mended on the data side.
   * - board loads
     - The output pads' delay tables reach 30 pF, and the core-clocked outputs drive the required 10 pF. The
       tri-state pad's tables end at 10 pF of net capacitance, and the timer adds its own pad pin to the board load:
       0.345 pF at the slow corner, 0.332 pF typical and 0.321 pF fast. Every tri-state and bidirectional pad of the
       kit has tables to 10 pF and a pad pin of 0.17 to 0.37 pF, and IEEE 1149.1 needs a ``tdo`` that can be
       released. The requirements set no load for JTAG I/O, only its timing.
     - ``tdo`` gets 10 - 0.345 = 9.655 pF, rounded down to 9.6 pF, which leaves its net at 9.945 pF or less at
       every corner. The board rule in the integration notes holds the board to it.
   * - boundary pins
     - The same 40% rule: an EXTEST output valid within 40 ns of the falling update edge into 10 pF, and an input
       settled 40 ns after the falling edge before which it is captured, which leaves 10 ns to the capture edge.
       These paths are crossings under the existing 8 ns bounds (below).
     - PMT pin to observe flop 8 - 4.5 = 3.5 ns, other inputs 8 ns, update flop to pin 8 + 3.49 = 11.49 ns plus
       the ``tck`` tree latency, against 10 and 40 ns
   * - shift I/O
     - 40 ns shift period. Scan inputs change 0 to 10 ns after the shift edge, and the first flop of a chain
       catches on the falling edge at 20 ns. Scan outputs must be valid within 12 ns.
     - 10 ns of setup room at the first flop. The outputs get an output delay of 40 - 12 = 28 ns.
   * - throughput
     - 25 / 8.51
     - 2.938 core cycles per vector, at most 2.94 measured by the workload run
   * - MBIST time
     - 6 backgrounds x 10 operations x 512 addresses
     - 30,720 cycles plus a few for switching, under 50,000. It takes 261 us at 117.5 MHz.

No ``tck``-relative delay is set on a functional pin, and no mode is added. EXTEST and SAMPLE/PRELOAD act with
``test_mode`` at 0, so their paths are timed in func and mbist with ``tck`` at 100 ns, and in capture where
``test_mode`` at 1 leaves the update path out. Each boundary path is a crossing that an existing bound covers, and
each bound meets the 40% rule:

- A PMT pin carries its input delays on ``adc_clk``, so the timer sees the path to its observe flop as ``adc_clk`` to
  ``tck``. That crossing gets the 8 ns maximum delay with no hold check, as ``adc_clk`` to ``core_clk``, so the pin
  reaches its observe flop within 8 - 4.5 = 3.5 ns after its ``adc_clk`` window, whatever drives the pin.
- ``rst_n``, ``pps`` and the SPI inputs reach their observe flops within their 8 ns bound as asynchronous inputs. The
  clock pins' observe cells take their clock as data, under the bound of that clock to ``tck``.
- The output capture flops take ``core_clk`` data within the 8 ns ``core_clk`` to ``tck`` bound.
- An update flop reaches its pin within 8 + 3.49 = 11.49 ns of its ``tck`` edge plus the tree latency, since the 8 ns
  ``tck`` to ``core_clk`` bound counts the pin's output delay of -3.49 ns. That is far inside the 40 ns of the rule.

The inputs' 3.5 and 8 ns lie inside the 10 ns that the rule leaves before the capture edge, and the tree latency at
the capture flop only adds to it. A tester changes an input only after a falling edge, half a TCK period after the
capture edge, so these paths need no hold check.

Input and output delays relative to ``tck``, added with ``-add_delay``, would be wrong. The timer would time a PMT pin
launched at the falling TCK edge (50 ns) with 40 ns of input delay against the next ``adc_clk`` edge, at 62.5 ns,
about -27 ns on all 36 pins. The 8 ns bound on ``rst_n``, ``pps`` and the SPI inputs would count the 40 ns (about
-32 ns), and a core output with a ``tck`` output delay under the 8 ns ``core_clk`` to ``tck`` bound would need its
value before its launch edge. A wider bound or a false path on a crossing is not allowed, so the boundary paths stay
under the bounds above (Design review, B1).

Cell Liberty
~~~~~~~~~~~~

The kit and the flow platform carry two revisions of the standard cells' Liberty. The kit's (revision 0.1.4) gives
most input pins a capacitance range, and the timer takes its upper end for late arrivals and its lower end for early
ones. The platform's copy (revision 0.1.3) has ranges on fewer pins, and some of its delay tables differ. Sign-off reads
the platform's copy. Synthesis, the layout flow and our own timed scripts read the kit's.

The layout closes against the kit's Liberty. It is the later characterization of the cells we build with, and its
ranges make late arrivals later and early arrivals earlier, so it is the more pessimistic of the two for setup and for
hold alike. A layout that closes against it also meets sign-off's reading, with the difference as margin (about 0.3 ns
on the worst capture path). ``make liberty-slacks`` times every mode at the slow and fast corners under both on the
final layout, and the release's run record gives the table.

Power and area
~~~~~~~~~~~~~~

- Workload power. Sign-off's power figure is taken in mode func at the typical corner (1.20 V, 25 C), on the final
  netlist with extracted parasitics, over the workload test's stimulus window (``stimulus_start_ns`` to
  ``stimulus_end_ns``, about 100 us with all channels noisy and every lane busy). It must be 39.9 mW or less, 10%
  under release 1.2's 44.30 mW. The register and trace readout after the window, with the ADC clock stopped, is left
  out, since it would more than halve the figure.
- IR drop. The target is 2% per rail at 1.25 times the functional peak. Static drop scales with current, so that is
  2% / 1.25 = 1.6% at the peak itself, which is 19 mV of the 1.2 V supply (17 mV at 1.08 V). We take the workload run
  (all channels noisy, every lane busy, buffers writing) as the peak, and sign-off measures the drop at its power. The
  design is flat, so this level owns the whole budget. The same 1.6% holds at shift power. Sign-off takes the
  workload's activity only, so the shift case needs a power run of its own on the chain shift simulation.
- Hold cells stay under 8% of the standard-cell area, of which up to 2.5% may sit at the SRAM inputs. Each macro has
  88 timed inputs (address, data and three enables on each port, with the bit masks tied off), 792 for all nine. One
  ``sg13g2_dlygate4sd3_1`` (16.33 um2) on each of them would be 12,933 um2, 1.8% of the estimated cell area.
  ``checks/hold_share.py`` measures both shares on the routed design.

Verification
------------

The Python reference model (``model/trg_model.py``) computes every result of Peel-TRG interface per sample and
writes the expected values for the testbench into tests/cases/. The testbench drives only the pins. Its runs are
workload, threshold, tot, shape, events, baseline, gap, spi, pps, jtag, mbist_reset, boundary, resets and spi_reset,
selected with ``+test=NAME``. The workload run prints ``FIGURE cycles_per_vector``, which must not exceed 2.94. The
threshold run checks the six-cycle pin latency, and the jtag run checks that MBIST ends within 50,000 core cycles and
that the status reaches the MBIST register within 13 tck edges. The resets run applies ``rst_n`` for 100 ns and
``trst_n`` for 200 ns, alone and together, in mid-traffic, from a random start and in each phase of a transfer between
the clocks. The spi_reset run sweeps the fall of ``spi_cs_n`` across the core's release from a 150 ns ``rst_n``, and
the mbist_reset run lets ``rst_n`` alone fall around a Capture-DR of the MBIST register after a passing test. The table in Design review names the run that covers each fault found in the plan.

The 1024-sample derivative
--------------------------

``trg_chip_1k`` keeps 1,024 samples of every channel in each segment instead of 512, so a segment spans 25.6 us. It
is the same design with a deeper SRAM. One RTL, one testbench, one set of constraints and one flow serve both builds,
and each build's design file sets the define ``TRACE_WORDS`` (512 or 1024) from which every depth-dependent width is
taken. The top module is ``trg_chip`` in both builds, because the testbench and sign-off's gate-level runs instantiate
it without a parameter override (Design review, D2). The derivative has its own sign-off configuration
(``signoff/trg_chip_1k.toml``) and locked limits, and its hand-off files are named ``trg_chip_1k.*``. ``trg_chip``
stays the product of record. With ``TRACE_WORDS`` at 512 the define gave the netlist of release 1.5.1, which the
equivalence checker proved, before release 1.5.2 changed the RTL of both builds.

The two chips are told apart by ``CHIP_ID`` over SPI and by IDCODE over JTAG. The macro figures below come from the
kit's LEF and Liberty views of the two macros (slow corner 1.08 V, 125 C, fast corner 1.32 V, -55 C).

.. list-table::
   :header-rows: 1

   * - item
     - ``trg_chip``
     - ``trg_chip_1k``
   * - ``TRACE_WORDS``
     - 512
     - 1024
   * - SRAM
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
   * - macro size (LEF)
     - 416.64 x 191.34 um, 79,719.9 um2
     - 416.64 x 336.46 um, 140,182.7 um2
   * - nine macros (LEF)
     - 717,479 um2
     - 1,261,644 um2, 544,165 um2 more
   * - signal pins on the pin edge (LEF)
     - 188
     - 190 (one more address bit on each port)
   * - clock to ``A_DOUT``, slow, at 0.063 ns clock slew and 34 to 64 fF (Liberty)
     - 6.48 to 6.53 ns
     - 7.35 to 7.41 ns
   * - clock to ``A_DOUT``, slow, whole table (Liberty)
     - 6.27 to 6.69 ns
     - 7.14 to 7.55 ns
   * - clock to ``A_DOUT``, fast, whole table (Liberty)
     - 2.30 to 2.46 ns
     - 2.63 to 2.79 ns
   * - setup and hold of the SRAM inputs (Liberty)
     - as in Memories
     - the same within 0.005 ns at both corners
   * - timed SRAM inputs, nine macros
     - 792
     - 810
   * - write address, end address, ``POST_DELAY``
     - 9 bits
     - 10 bits
   * - word count, saturating at ``TRACE_WORDS``
     - 10 bits
     - 11 bits
   * - ``EVENT_INFO_s`` fields, trace window address bits
     - Peel-TRG interface, Registers
     - Peel-TRG interface, Registers
   * - ``CHIP_ID``
     - ``0x54524731``
     - ``0x54524732``
   * - IDCODE
     - ``0x17261001`` (part ``0x7261``, version 1)
     - ``0x17262001`` (part ``0x7262``, version 1)
   * - MBIST register
     - 26 bits, 9-bit failing address
     - 27 bits, 10-bit failing address
   * - March C- backgrounds
     - six, 30,720 cycles
     - four, 40,960 cycles
   * - outline
     - 2,398 um square, frozen
     - from the same formula at the derivative's first synthesis, frozen then

Everything else is the same in both builds: the pinout and pad order, the pad cells, the clocks and their periods, the
four modes, the port budgets, the 47-cell boundary register, the four placement-ordered scan chains with their lockup
latches, the keep-out, the supply pads and the grid, the spare clusters, the production test and the hand-off views.
The 1024-word macro has the supply pins of the 512-word one, stretched (LEF). All 36 VSS! stripes and 4 of the 36
VDD! stripes run its full height, 32 VDD! stripes end 38.83 um from the pin edge, and the 32 VDDARRAY! stripes cover
the remaining 291.00 um. The macro grid therefore finds them by the same query.

One ``sg13g2_dlygate4sd3_1`` (16.33 um2) on each of the 810 timed SRAM inputs would be 13,227 um2, 1.9% of the cell
area estimated below, inside the 2.5% allowed at the SRAM inputs.

Trace buffer widths
~~~~~~~~~~~~~~~~~~~

Every register that holds a word address has log2(``TRACE_WORDS``) bits, and every count that can reach
``TRACE_WORDS`` has one bit more.

- Addresses, 9 bits at 512 and 10 at 1024: the write address, the end address in each record, ``POST_DELAY`` and the
  delay counter, the word bits of an SPI read in the trace window, the BIST address and the first failing address.
- Counts, 10 and 11 bits: each segment's count of words written since it became the write target, and the count in
  its record.

A count must hold ``TRACE_WORDS`` itself, since it saturates there. With the address's width, a count that saturates
at 1024 holds 0 when it gets there. The saturation test ``count == 1024`` is then ``count == 0``, so the count never
leaves 0, every event records 0 words and the readout discards the whole trace (Design review, D1). At 512 the widths
are those of release 1.5.1, so that the 512 build's netlist can be proven equal to the netlist of 1.5.1.

The event rules do not change. Two events can wait for readout, a segment closes ``POST_DELAY`` samples after its
event starts and then holds the last ``TRACE_WORDS`` samples, and the word count saturates at ``TRACE_WORDS``. The SPI
readout of a full event takes twice as long as in ``trg_chip``.

SRAM read path
~~~~~~~~~~~~~~

The 1024-word macro's clock to ``A_DOUT`` is 0.87 ns longer at the slow corner, and the read path loses all of it. We
read it from the macro's Liberty at the largest load that the ``A_DOUT`` pin allows (its ``max_capacitance`` of
0.064 pF, to which sign-off holds the routed ``A_DOUT`` nets) and at 0.063 ns of clock slew, the most measured at the
SRAM clock pins of the 1.5 layout.

The clock lead comes from the clock stage's log of the 1.5 layout (runs/, boundary-scan record). The clock reaches the
SRAM clock pins at 1.172 ns and the read registers at 2.154 ns at the slow corner, a lead of 0.982 ns. For setup the
capture branch is derated early and the launch branch late, and we take no common-path credit, so the lead counts
0.95 x 2.154 - 1.05 x 1.172 = 0.82 ns. The read register (``sg13g2_sdfrbpq_1``) has a setup of up to 0.35 ns for sharp
data at the slow corner, and the test-mode multiplexer in front of it takes 0.23 to 0.24 ns from ``A_DOUT``
(``sg13g2_mux2_1`` from A0, with the 0.18 to 0.23 ns slew that ``A_DOUT`` has at 0.064 pF, into 5 fF, from the cell
Liberty). We allow 0.3 ns for it.

.. list-table::
   :header-rows: 1

   * - item
     - ``trg_chip``
     - ``trg_chip_1k``
   * - clock to ``A_DOUT`` (macro Liberty, slow)
     - 6.53 ns
     - 7.41 ns
   * - the same with the 5% derate
     - 6.86 ns
     - 7.78 ns
   * - test-mode multiplexer, derated
     - 0.32 ns
     - 0.32 ns
   * - read register setup
     - 0.35 ns
     - 0.35 ns
   * - period less uncertainty, 8.51 - 0.255
     - 8.26 ns
     - 8.26 ns
   * - clock lead, derated
     - 0.82 ns
     - 0.82 ns
   * - slack, 8.255 + 0.816 - 1.05 x (clock to ``A_DOUT`` + 0.3) - 0.35
     - +1.54 ns
     - +0.63 ns

The ``A_DOUT`` load is counted in the macro's delay, and the wire's own delay is small with the read register at the
pins. The lead therefore stays at about 1 ns, and the read registers stay at the macros' pin edges. These figures rest
on the clock tree of the 1.5 layout and on cell tables, not on a placed derivative, so they are estimates until its
first placed timing gives them again.

No multicycle path is set on the read. The last March C- element reads on every cycle, so every read register must
capture in the cycle after its read. Hold at the read register is not at risk, since the fast corner's clock to
``A_DOUT`` is at least 2.63 ns against a lead of about 1 ns. The SRAM inputs keep their setup and hold, so the SRAM
write and hold rows of Budgets hold for the derivative as they stand.

Memory test
~~~~~~~~~~~

March C- takes 10 operations per word, one per cycle, on all nine macros in parallel. Six backgrounds at 1,024 words
would take 61,440 cycles, over the 50,000 allowed, so the derivative runs four.

.. list-table::
   :header-rows: 1

   * - build
     - backgrounds
     - cycles, plus a few for switching
     - time at 117.5 MHz
   * - ``trg_chip``
     - ``0x00000000``, ``0x55555555``, ``0x33333333``, ``0x0F0F0F0F``, ``0x00FF00FF``, ``0x0000FFFF``
     - 6 x 10 x 512 = 30,720
     - 261 us
   * - ``trg_chip_1k``
     - ``0x00000000``, ``0x55555555``, ``0x33333333``, ``0x0F0F0F0F``
     - 4 x 10 x 1024 = 40,960
     - 349 us

Bit i of ``0x55555555``, ``0x33333333``, ``0x0F0F0F0F``, ``0x00FF00FF`` and ``0x0000FFFF`` is the complement of bit 0,
1, 2, 3 and 4 of i. Two bits of a word therefore take opposite values in one of these backgrounds exactly when their
indices differ in that background's bit. The four backgrounds of the derivative set every pair whose indices differ
in one of their three low bits to opposite values, which includes every pair up to seven positions apart. The two that
are dropped add only pairs whose indices agree in those three bits, which are 8, 16 or 24 positions apart.

Where those bits lie in the array we take from the kit's CDL netlist of the macro (cdl view). Each data bit has a
group of four bit-line pairs, of which ``A_ADDR[1:0]`` selects one, on 256 word lines. Bits 0 to 15 sit in one
64-column matrix and bits 16 to 31 in the other, in mirrored order, with the row decoder between them. By the
netlist's bit-line indices, two bits of one word that are eight positions apart lie 32 bit-line pairs apart or in
different matrices. A cell's neighbours along its word line hold the same bit of another word of its group or, at a
group's edge, a neighbouring bit of a word with another column address. Both are other addresses, which March
C- covers with any background. The netlist gives the columns by index, and we did not read their order from the GDS.

The kit's datasheet of both macros (doc view) gives "Column Mux : 2" in its header, while its own section on the
physical organisation names two column address bits, ``A_ADDR[1:0]``, and the netlist has four bit-line pairs per
bit. We follow the netlist. With a multiplexing of 2 the pairs that the dropped backgrounds add would still be at least
16 columns apart.

Outline
~~~~~~~

The outline comes from the formula of Die and core with the derivative's macro area:

``C = sqrt((A_cells + 1,261,644) / 0.53 + 300 x 300)``

``D = max(2,240, C + 2 x (140 + 180 + 45))``

The first synthesis of the derivative gave 589,999 um2 of standard cells, and the scan swap and the lockup latches
add 93,551 um2, so ``A_cells`` is 683,550 um2. The estimate before it used the 512 build's first synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
     - frozen
   * - ``A_cells``
     - 705,737 um2, from the 512 build
     - 683,550 um2
   * - nine SRAMs
     - 1,261,644 um2
     - 1,261,644 um2
   * - core side
     - ``sqrt(1,967,381 / 0.53 + 300 x 300)`` = 1,949.9 um, 516 rows of 3.78 um
     - ``sqrt(1,945,194 / 0.53 + 300 x 300)`` = 1,939.1 um, 513 rows, a core of 1,939.20 x 1,939.14 um
   * - die side
     - about 2,681 um
     - 2,670 um (1,939.14 + 730 = 2,669.2, rounded up)

The die stays core-limited. The outline was frozen at the derivative's first synthesis: 513 rows and a die of
2,670 x 2,670 um, which the build gives to the floorplan. The derivative's limits gain the ``die_area_um2`` goal after
its first full pass, as those of ``trg_chip`` did (Design review, D7).

SRAM farm
~~~~~~~~~

The farm stays in the east part of the core, beside the SPI slave and the trace control, in three columns of three
macros, and is laid out again for the larger macros. Each column keeps its logic channel of at least 60 um on the pin
side, the rows stay at least 40 um apart, and the control strip of at least 100 um stays along the east edge.

.. list-table::
   :header-rows: 1

   * - orientation
     - pin edges
     - width, with the control strip
     - height
   * - turned as in ``trg_chip`` (R270)
     - west
     - 3 x (336.46 + 60) + 100 = 1,290 um
     - 3 x 416.64 + 2 x 40 = 1,330 um
   * - not turned
     - north or south
     - 3 x 416.64 + 100 plus the column gaps, 1,350 to 1,430 um
     - 3 x (336.46 + 60) + 2 x 40 = 1,269 um

In a core of about 1,950 um the turned farm leaves about 660 um of width for the capture strips, the datapath and the
lanes, and the farm that is not turned 520 to 600 um, against 813 um in ``trg_chip``. Not turned, the macros' Metal4
stripes run north-south, along the TopMetal1 straps, so the macro grid would need straps laid over the stripes instead
of across them. The orientation is chosen at the first placement, from the pin edges and the west-to-east data flow.
The first placement keeps the farm turned (R270). Its pin edges then face west, towards the logic that feeds and reads
the macros, and the data flow runs west to east from the capture strips through the datapath into the channels, as in
``trg_chip``. The macros' Metal4 stripes cross the TopMetal1 straps, so the macro grid is unchanged. Not turned, every
column's read registers would sit in row gaps north or south of the macros, away from the west. The placement record
of the derivative's first pass shows the picture. The pads keep their sides and their order, and spread along the
longer edges by query.

Peel-TRG interface
==================

Peel-TRG receives the six 12-bit ADC streams of a station's three photomultipliers (PMTs), forms triggers from them and
keeps the last 512 or 1,024 samples of every channel in SRAM, depending on the build, for readout over SPI. This note
gives what is seen at the pins and in the registers, exactly enough to build a testbench from. Sizes and timing budgets
are derived in the specification.

There are two builds of the chip. ``trg_chip`` keeps 512 samples (``TRACE_WORDS`` = 512), and ``trg_chip_1k`` keeps
1,024 (``TRACE_WORDS`` = 1024). Their pins, timing and most registers are the same. Where a field, register or address
differs, it is given below for both builds, in the place where it is specified: ``CHIP_ID``, ``POST_DELAY``,
``EVENT_INFO_s``, the trace window, the MBIST register and its backgrounds, and IDCODE.

Ports
-----

Every signal goes through a pad of the IHP SG13G2 I/O library. Inputs use ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut30mA``, which drives the 10 pF board load within the output budget. ``tdo`` uses the kit's tri-state
``sg13g2_IOPadTriOut30mA`` on the same pad site, so that it can be released, and drives a board load of at most
9.6 pF, since the tri-state pad's tables end at 10 pF with its own pin. There are no bidirectional pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - clock
     - function
   * - ``pmt1_high[5:0]``, ``pmt1_low[5:0]``
     - in
     - west
     - ``adc_clk``, both edges
     - PMT 1 ADC data, high and low gain, double data rate. Scan-in of chain 0 on ``pmt1_high[0]``, chain 3 on ``pmt1_low[0]``.
   * - ``pmt2_high[5:0]``, ``pmt2_low[5:0]``
     - in
     - north
     - ``adc_clk``, both edges
     - PMT 2 ADC data. Scan-in of chain 1 on ``pmt2_high[0]``.
   * - ``pmt3_high[5:0]``, ``pmt3_low[5:0]``
     - in
     - south
     - ``adc_clk``, both edges
     - PMT 3 ADC data. Scan-in of chain 2 on ``pmt3_high[0]``.
   * - ``adc_clk``
     - in
     - west
     - clock
     - 40 MHz ADC clock, asynchronous to ``core_clk``
   * - ``core_clk``
     - in
     - north
     - clock
     - 117.5 MHz core clock
   * - ``rst_n``
     - in
     - east
     - async
     - reset of the core and ADC domains, active low
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - east
     - async
     - SPI slave inputs, sampled with ``core_clk`` through synchronizers
   * - ``spi_miso``
     - out
     - east
     - ``core_clk``
     - SPI data out. Scan-out of chain 3 while ``test_mode`` is 1.
   * - ``trigger_threshold``
     - out
     - east
     - ``core_clk``
     - threshold and time-over-threshold trigger. Scan-out of chain 0 while ``test_mode`` is 1.
   * - ``trigger_shape``
     - out
     - east
     - ``core_clk``
     - shape trigger. Scan-out of chain 1 while ``test_mode`` is 1.
   * - ``interrupt``
     - out
     - east
     - ``core_clk``
     - high while any trace segment is full. Scan-out of chain 2 while ``test_mode`` is 1.
   * - ``pps``
     - in
     - east
     - async
     - 1PPS from the station's GPS receiver, rising edge counts
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - east
     - ``tck``
     - IEEE 1149.1 test access port. ``trst_n`` is asynchronous.
   * - ``tdo``
     - out
     - east
     - ``tck`` falling
     - test data out, high-impedance outside Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - east
     - static
     - 1 selects scan: resets bypass their synchronizers and the scan-outs drive their pins. Compliance-enable pin,
       0 for IEEE 1149.1 operation.
   * - ``scan_enable``
     - in
     - east
     - static in capture
     - 1 shifts the scan chains while ``test_mode`` is 1. Compliance-enable pin, 0 for IEEE 1149.1 operation.

The supply pads are five VDD, five VSS, four IOVDD and four IOVSS, at least one of each per side.

Clocks and resets
-----------------

``core_clk`` clocks all processing, the SRAMs, the SPI slave and the MBIST. ``adc_clk`` clocks only the capture flops and
the holding banks of the crossing. ``tck`` clocks the TAP and the boundary-scan register. The three are asynchronous
to each other.

``rst_n`` resets the core and ADC domains together. It asserts asynchronously and is released through one reset
synchronizer per domain (two flops each), so each domain leaves reset on its second clock edge after ``rst_n`` rises. The
core accepts ADC vectors only after it has seen the ADC domain's release through a further two-flop synchronizer. There
is no reset of one of these domains alone. ``rst_n`` must stay low for at least 100 ns (four ADC cycles, twelve core
cycles) with both clocks running, which clears every synchronizer and lets the vector in flight drain.

The asynchronous inputs (``pps``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi`` and the release of each reset) pass
two-flop synchronizers. Every figure in this document that counts clock edges from a change at such a pin takes the
change at the first edge after it. A change that meets that edge's setup and hold window can be taken one edge later,
and the figure is then one cycle longer.

``trst_n`` resets the TAP alone. It asserts asynchronously and is released through a two-flop synchronizer on ``tck``, so
the TAP stays in Test-Logic-Reset through the second rising ``tck`` edge after ``trst_n`` rises and follows ``tms`` from
the third. Its minimum length is 200 ns
(two TCK periods). A ``trst_n`` pulse clears the MBIST request, so a running or finished MBIST ends as described under
MBIST.

While ``test_mode`` is 1, ``rst_n`` reaches every core and ADC reset pin directly and ``trst_n`` every TAP reset pin.
The SRAMs are then neither read nor written, and their read registers capture the SRAM inputs, so that the chains
observe the logic in front of the macros. A memory test that runs while ``test_mode`` is 1 therefore fails.

A reset in mid-traffic has these effects:

- ``rst_n`` clears every register of the core and ADC domains to its reset value below, discards the vector in flight and
  any SPI frame. A frame whose ``spi_cs_n`` was already low when the core left reset is ignored until ``spi_cs_n`` rises.
- ``trst_n`` clears the TAP, its instruction (IDCODE), the EXTEST select and the MBIST request, and releases ``tdo``.
  The core's function sees ``trst_n`` only through that request.

ADC capture
-----------

Each PMT has twelve data pins. On every ``adc_clk`` cycle each pin carries two bits of one sample: bits 11..6 change
after the rising edge and are caught on the following falling edge, bits 5..0 change after the falling edge and are
caught on the next rising edge. The sample is assembled at that rising edge. Pin ``pmtN_high[i]`` carries bit ``i + 6``
of the high-gain sample H and then bit ``i``, and ``pmtN_low[i]`` the same of the low-gain sample L. Data changes 1.5 to
4.5 ns after each edge at the pins.

A vector holds the six samples of one ADC cycle. It crosses into the core through two holding banks, written on
alternate rising edges, and one toggle flop. The core synchronizes the toggle, loads the bank that it names into the
sample register S0 and counts the vector. The ADC domain leaves reset on the second rising ``adc_clk`` edge after
``rst_n`` rises, and the first vector counted is the one assembled on the next rising edge, from bits driven after
those two edges. Vectors reach S0 two or three core cycles apart (2.94 on
average) and are never dropped while both clocks run.

Processing
----------

The samples of each PMT are numbered n = 0, 1, 2, ... from the first vector after reset. All processing is defined per
sample, and the results below are exact integer arithmetic (``>>`` is an arithmetic shift, rounding towards minus
infinity).

Baseline. Each of the six channels keeps a running baseline ``B`` with 12 integer and 12 fraction bits. Sample 0 sets
``B = raw << 12``. Each later sample updates it to ``B + (((raw << 12) - B) >> k)``, with ``k = min(BASE_SHIFT, 12)``,
unless the PMT's baseline is frozen for that sample. A PMT is frozen for sample n when it is over threshold at sample n
and fewer than ``FREEZE_LIMIT`` of the samples directly before n were over threshold without a break. So a pulse
longer than the limit lets the baseline follow for the rest of the pulse, and a pedestal step larger than the
threshold is taken up after ``FREEZE_LIMIT`` samples. The baseline subtracted from sample n
is the value after the update with sample n - 2 (the pipeline needs that lag). Its integer part ``B >> 12`` is
subtracted.

Merge. For each PMT, ``dh = H - (BH >> 12)`` and ``dl = L - (BL >> 12)``. The PMT is saturated when
``H >= SAT_LEVEL``. The merged value is ``x = dh`` when not saturated, and ``x = (dl * GAIN_RATIO) >> 4`` when saturated,
with ``GAIN_RATIO`` unsigned in units of 1/16. x is 19 bits signed. Samples 0 and 1 of each PMT have x = 0.

Threshold. PMT p is over threshold at sample n when ``x > THRESHOLD_p`` (``THRESHOLD_p`` unsigned, 18 bits). The threshold
coincidence ``thr(n)`` is true when at least two PMTs are over threshold, or all three with ``CONTROL.thr_3of3``.

Time over threshold. ``count_p(n)`` is the number of samples among n - 119 .. n at which PMT p was over threshold (samples
before 0 count as not over). ``tot(n)`` is true when at least ``max(CONTROL.tot_pmts, 1)`` PMTs have
``count_p(n) >= TOT_OCCUPANCY``.

Shape. Each PMT keeps its last 16 merged values ``w(0) .. w(15)``, oldest first (values before sample 0 are 0). After
every sample n with ``(n + 1) mod STEP = 0`` the window is evaluated. With ``s(i) = w(i) + w(15 - i)`` and
``d(i) = w(i) - w(15 - i)`` for i = 0 .. 7, and ``c(k, i) = round(511 cos((2i + 1) k pi / 32))`` (10 bits signed),

``X(k) = sum over i of c(k, i) s(i)`` for k = 2, 4, 6 and ``X(k) = sum over i of c(k, i) d(i)`` for k = 1, 3, 5.

Let ``Y(k) = -X(k)`` when ``X(1) < 0``, else ``X(k)``, and ``M = |X(1)|``. PMT p passes when ``M > 256 * SHAPE_MIN`` and,
for each k = 2 .. 6, ``SHAPE_LOWER_k * M <= 128 * Y(k) <= SHAPE_UPPER_k * M``, the bounds being signed in units of
1/128. The strict first test means that a flat window, whose coefficients are all 0, never passes. The shape
coincidence is true when two PMTs pass, or all three with ``CONTROL.shape_3of3``. The decision of the window evaluated
after sample n is applied from sample n + 2 STEP on, and holds until the next decision is applied. ``shape(n)`` is the
decision applied at sample n, 0 before the first.

``STEP = ceil((144 / LANES) * 40 / 117.5)``, which is 5 at 12 lanes, 7 at 8 and 4 at 16.

A window's decision is formed on a fixed core clock edge after sample n was loaded into S0: the 30th at 8 lanes, the
24th at 12 and the 21st at 16. The bounds, ``SHAPE_MIN`` and ``shape_3of3`` are read up to that edge, in an order that
is free, so a write that acts on that edge or later reaches only the next window. The decision is then kept until it
is applied at n + 2 STEP, even when ``adc_clk`` stops in between.

Trigger pins. With each sample, ``trigger_threshold`` takes ``(thr_en & thr(n)) | (tot_en & tot(n))`` and
``trigger_shape`` takes ``shape_en & shape(n)``, from the ``CONTROL`` enables. Both pins hold their level until the next
sample. ``trigger_threshold`` changes exactly six core cycles after sample n was loaded into S0, and ``trigger_shape``
in the same cycle.

Trace buffer
------------

SRAM (p, s) holds segment s of PMT p. One of the three segments is the write target. Every sample n writes one word to
each of the three SRAMs of the target segment, at the shared write address, which starts at 0 after reset and steps by
one per sample, modulo ``TRACE_WORDS``, whatever segment is the target. The write address and the end address have
9 bits in ``trg_chip`` and 10 in ``trg_chip_1k``.

.. list-table:: Trace word
   :header-rows: 1

   * - bits
     - content
   * - 11:0
     - H
   * - 23:12
     - L
   * - 24
     - this PMT over threshold at n
   * - 25
     - this PMT saturated at n
   * - 26
     - ``thr(n)``
   * - 27
     - ``tot(n)``
   * - 28
     - ``shape(n)``
   * - 29
     - an event started at n
   * - 30
     - first sample after a 1PPS edge
   * - 31
     - gap: more than three core cycles passed since the previous vector reached S0 (0 for sample 0)

Events. Let ``trig(n) = (thr_en & thr(n)) | (tot_en & tot(n)) | (shape_en & shape(n))``, with ``trig(-1) = 0``. The
event logic acts once per sample, in this order:

1. An event starts at sample n when ``trig(n)`` is 1 and ``trig(n - 1)`` is 0, no post-trigger delay is running and
   fewer than two segments are full. The event belongs to the write target. Its record takes the time stamps of that
   cycle and the enabled trigger components that are 1 at n, and a delay of ``POST_DELAY`` samples starts.
2. While the delay of an event that started at n runs, that is at samples n + 1 .. n + ``POST_DELAY``, the enabled trigger
   components that are 1 are ORed into its record, and nothing else starts.
3. A rising ``trig`` that finds no delay running and two segments full starts nothing and adds one to ``LOST``.
4. After sample n + ``POST_DELAY`` is written, the segment becomes full. A running delay keeps the ``POST_DELAY`` value
   that it started with. Its record takes the end address (that sample's
   address) and the word count: the words written to the segment since it became the write target, saturating at
   ``TRACE_WORDS`` (512 or 1024, so the count has 10 or 11 bits). From the next sample on, the write target is the next
   segment in the order 0, 1, 2, 0 that is not full.

With ``POST_DELAY`` = 0 an event starts and closes on the same sample. A trigger that is still high when a delay ends or
a segment is released must fall before it can start another event. The delay counts samples, so it waits while
``adc_clk`` is stopped, and the gap flag marks the first word after the stop.

A segment stays full until a write to ``RELEASE`` frees it, on the edge where the write acts (Registers). Event logic
in the cycle before that edge sees the full flags as they were before the release. A release of a segment that is not
full does nothing. ``interrupt`` is high while any segment is full. It rises seven core cycles after the closing sample
was loaded into S0, one cycle after the trigger pins change for that sample, and falls one cycle after the ``RELEASE``
write acts that frees the last full segment.

SPI reads only full segments, so an SRAM is never read and written in one cycle. A read of a segment that is not full
returns 0.

Time stamps
-----------

``pps`` is synchronized to ``core_clk``. Its rising edge clears the cycle counter (27 bits, counting core cycles,
stopping at its maximum), copies the value that the counter had reached into ``LAST_SECOND`` and adds one to
``PPS_COUNT``. An event's record takes the counter and ``PPS_COUNT`` in the cycle of its start. The word of the first
sample written after the edge carries the 1PPS flag. A ``pps`` edge during ``rst_n`` is not counted, except one that rises
after the last ``core_clk`` edge before ``rst_n`` rises, which is counted once the core leaves reset.

SPI
---

The slave works in mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sck`` and ``spi_miso`` changes after the
falling edge, most significant bit first. ``spi_sck`` runs at 10 MHz at most, with high and low phases of at least
45 ns. ``spi_cs_n`` falls at least 100 ns before the first rising edge, rises at least 100 ns after the last falling
edge, and stays high for at least 20 ns between frames. ``spi_mosi`` must be stable from 8 ns before to 26 ns after
each rising edge of ``spi_sck``, because the three inputs pass two-flop synchronizers on ``core_clk``, ``spi_mosi`` is
taken at the core clock edge that first sees ``spi_sck`` high (up to two core cycles after the edge reaches the pin),
and their wires to the synchronizers may differ by up to 8 ns.

``spi_miso`` changes on the third core clock edge after a falling edge of ``spi_sck`` reaches the pin, or on the fourth
when the synchronizer takes the edge late, so at most 34 ns plus the 12 ns output delay after it. For reads the low
phase of ``spi_sck`` must therefore last at least 46 ns plus the master's setup time and the board's flight time.

A frame starts when ``spi_cs_n`` falls and holds an 8-bit command, a 16-bit word address and then any number of 32-bit
data words. The address increments by one after each data word and wraps from ``0xFFFF`` to ``0x0000``.

.. list-table::
   :header-rows: 1

   * - command
     - action
   * - ``0x02``
     - write: each complete data word is written to the current address. A word cut short by ``spi_cs_n`` is discarded.
   * - ``0x03``
     - read: ``spi_miso`` carries the word at the current address, from the falling edge after the last address bit on.
       A read has no side effect.

Any other command is ignored until ``spi_cs_n`` rises. ``spi_miso`` is 0 outside the data words of a read, and from the
third core clock edge after ``spi_cs_n`` rises. Writes to
read-only registers and to unmapped addresses are ignored, and unmapped addresses read 0.

Registers
---------

All registers are 32 bits wide. Bits not listed read 0. A register write acts on the fourth core clock edge after the
rising ``spi_sck`` edge that ends its data word.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - ``0x0000``
     - ``CHIP_ID``
     - R
     - ``0x54524731`` (``trg_chip``), ``0x54524732`` (``trg_chip_1k``)
     - constant
   * - ``0x0001``
     - ``CONTROL``
     - RW
     - 0
     - [0] thr_en, [1] tot_en, [2] shape_en, [3] thr_3of3, [4] shape_3of3, [6:5] tot_pmts
   * - ``0x0002``
     - ``STATUS``
     - R
     - 0
     - [2:0] full segments, [4:3] write target, [5] delay running, [6] ADC vectors accepted, [7] MBIST mode. Bit 6
       sets two or three core cycles after the rising ``adc_clk`` edge that assembles the first vector counted, the
       third after ``rst_n`` rises, so it stays 0 while ``adc_clk`` is stopped before that edge.
   * - ``0x0003``
     - ``RELEASE``
     - W
     - 
     - [2:0] a 1 releases that segment; reads 0
   * - ``0x0004``
     - ``LOST``
     - RW
     - 0
     - [15:0] lost events, stopping at 65,535. Any write clears it.
   * - ``0x0005``
     - ``POST_DELAY``
     - RW
     - 0
     - samples, [8:0] in ``trg_chip`` (0 to 511), [9:0] in ``trg_chip_1k`` (0 to 1,023)
   * - ``0x0006``
     - ``SAT_LEVEL``
     - RW
     - 4095
     - [11:0] high-gain saturation level
   * - ``0x0007``
     - ``GAIN_RATIO``
     - RW
     - 512
     - [9:0] low-to-high gain ratio in units of 1/16
   * - ``0x0008``
     - ``BASE_SHIFT``
     - RW
     - 6
     - [3:0] baseline time constant k, values over 12 act as 12
   * - ``0x0009``
     - ``FREEZE_LIMIT``
     - RW
     - 256
     - [15:0] longest baseline freeze, in samples
   * - ``0x000A`` .. ``0x000C``
     - ``THRESHOLD_1`` .. ``_3``
     - RW
     - 262,143
     - [17:0] threshold of PMT 1 .. 3
   * - ``0x000D``
     - ``TOT_OCCUPANCY``
     - RW
     - 120
     - [6:0] samples over threshold among the last 120
   * - ``0x000E``
     - ``SHAPE_MIN``
     - RW
     - 0
     - [15:0] least ``|X(1)|``, in units of 256
   * - ``0x0010`` .. ``0x0014``
     - ``SHAPE_LOWER_2`` .. ``_6``
     - RW
     - 0
     - [9:0] lower bound of ``Y(k) / |X(1)|``, signed, units of 1/128
   * - ``0x0018`` .. ``0x001C``
     - ``SHAPE_UPPER_2`` .. ``_6``
     - RW
     - 0
     - [9:0] upper bound, signed, units of 1/128
   * - ``0x0020``
     - ``PPS_COUNT``
     - R
     - 0
     - 1PPS edges seen
   * - ``0x0021``
     - ``LAST_SECOND``
     - R
     - 0
     - [26:0] the cycle counter's value when the last 1PPS edge cleared it, one less than the core cycles between
       the two edges
   * - ``0x0022``
     - ``CYCLE_COUNT``
     - R
     - 0
     - [26:0] core cycles since the last 1PPS edge
   * - ``0x0030 + 4s``
     - ``EVENT_SECONDS_s``
     - R
     - 0
     - ``PPS_COUNT`` at the start of segment s's event
   * - ``0x0031 + 4s``
     - ``EVENT_CYCLES_s``
     - R
     - 0
     - [26:0] cycle counter at the start
   * - ``0x0032 + 4s``
     - ``EVENT_INFO_s``
     - R
     - 0
     - ``trg_chip``: [8:0] end address, [18:9] word count, [19] thr, [20] tot, [21] shape.
       ``trg_chip_1k``: [9:0] end address, [20:10] word count, [21] thr, [22] tot, [23] shape.
   * - ``0x0040 + 2p + g``
     - ``BASELINE_p_g``
     - R
     - 0
     - [23:0] baseline of PMT p (0 .. 2), gain g (0 high, 1 low), 12.12 fixed point
   * - ``0x8000`` ..
     - trace window
     - R
     - 
     - ``trg_chip``: ``0x8000`` .. ``0x9FFF``, address bits [12:11] PMT p (0 .. 2), [10:9] segment s (0 .. 2), [8:0]
       SRAM address. ``trg_chip_1k``: ``0x8000`` .. ``0xBFFF``, address bits [13:12] PMT p, [11:10] segment s, [9:0]
       SRAM address.

Within the trace window, a PMT or segment number of 3 reads 0. Because the window and ``EVENT_INFO_s`` differ between
the builds, station software must read ``CHIP_ID`` first and choose the register map from it. Read with the
``trg_chip`` map, ``0x9200 + w`` is PMT 2, segment 1, word w, while on ``trg_chip_1k`` the same address is PMT 1,
segment 0, word 512 + w.

The ``EVENT_*`` registers of a segment hold the record of the last event that filled it and are meaningful while it is
full. A register write and an event in the same cycle are both carried out. A write to a processing register
(``CONTROL``, ``SAT_LEVEL``, ``GAIN_RATIO``, ``BASE_SHIFT``, ``FREEZE_LIMIT``, the thresholds, ``TOT_OCCUPANCY``,
``SHAPE_MIN`` and the bounds) takes effect for the samples that reach the stage using it after the write. Each field is read at one
stage and switches from the old to the new value at one sample, so a sample in flight may be evaluated with either
value. Fields of one register that are read at different stages, such as ``CONTROL``'s ``thr_3of3`` and ``thr_en``, may
switch at different samples, and a window in flight may see any mix of old and new values (Processing, Shape).

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register, the boundary-scan register and the standard's mandatory
instructions. Capture-IR loads ``0001``, and the instruction register shifts least significant bit first from ``tdi``.
Capture and shift act on the rising ``tck`` edge. The instruction register takes its new value on the falling ``tck``
edge in Update-IR and returns to IDCODE on the falling edge in Test-Logic-Reset. The boundary register's update stage
and the MBIST request load on the falling edge in Update-DR.

``tdo`` data and enable change on the falling ``tck`` edge. The pad drives from the falling edge in Shift-IR or
Shift-DR to the falling edge in the state that follows, and is high-impedance at every other time. The pad has no pull
resistor, and the board holds ``tdo`` at 1 with a pull-up while it is released. ``test_mode`` and ``scan_enable`` are
the compliance-enable pins: both must be 0 for IEEE 1149.1 operation.

Up to release 1.1 the instruction and the request were updated on the rising edge that leaves those states, half a
cycle late. The instruction is only used from the next Capture, so no sequence can tell the two apart. The request
reaches the core half a TCK period earlier than in 1.1 (50 ns at 10 MHz), so the memory test starts and ends that much
sooner. Up to release 1.4 there was no boundary register, and the codes ``0000`` and ``0010`` selected BYPASS.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - output pins
   * - EXTEST
     - ``0000``
     - boundary register, 47 bits
     - driven by the update stage
   * - IDCODE (after reset)
     - ``0001``
     - 32 bits, ``0x17261001`` in ``trg_chip`` (version 1, part ``0x7261``, manufacturer field 0), ``0x17262001`` in
       ``trg_chip_1k`` (version 1, part ``0x7262``, manufacturer field 0)
     - follow the core
   * - SAMPLE/PRELOAD
     - ``0010``
     - boundary register, 47 bits
     - follow the core
   * - MBIST
     - ``1000``
     - 26 bits in ``trg_chip``, 27 in ``trg_chip_1k``, below
     - follow the core
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit, captures 0
     - follow the core

Boundary register. Every signal pin has a cell except the five TAP pins and the two compliance-enable pins. Cell 0 is
next to ``tdo``. Shift-DR moves each cell's value into the cell below it, ``tdi`` feeds cell 46 and cell 0 feeds
``tdo``, so cell 0 is the first bit out after Capture-DR. The cells capture, shift and update only while EXTEST or
SAMPLE/PRELOAD is the current instruction, and hold otherwise. The order follows the pad ring.

.. list-table::
   :header-rows: 1

   * - cell
     - pin
     - function (BSDL)
     - Capture-DR loads
     - update stage drives
   * - 0
     - ``spi_sck``
     - observe-only input (BC_4, input)
     - the pin, as the core sees it
     - none
   * - 1
     - ``spi_cs_n``
     - observe-only input (BC_4, input)
     - the pin
     - none
   * - 2
     - ``spi_mosi``
     - observe-only input (BC_4, input)
     - the pin
     - none
   * - 3
     - ``spi_miso``
     - output (BC_1, output2)
     - the value presented to the pin (the core's output while ``test_mode`` is 0)
     - the pin under EXTEST
   * - 4 .. 9
     - ``pmt2_low[5]`` .. ``pmt2_low[0]``
     - observe-only input (BC_4, input)
     - the pin
     - none
   * - 10
     - ``core_clk``
     - clock observe (BC_4, clock)
     - the clock pin's level
     - none
   * - 11 .. 16
     - ``pmt2_high[5]`` .. ``pmt2_high[0]``
     - observe-only input (BC_4, input)
     - the pin
     - none
   * - 17 .. 22
     - ``pmt1_low[5]`` .. ``pmt1_low[0]``
     - observe-only input (BC_4, input)
     - the pin
     - none
   * - 23
     - ``adc_clk``
     - clock observe (BC_4, clock)
     - the clock pin's level
     - none
   * - 24 .. 29
     - ``pmt1_high[5]`` .. ``pmt1_high[0]``
     - observe-only input (BC_4, input)
     - the pin
     - none
   * - 30 .. 35
     - ``pmt3_high[0]`` .. ``pmt3_high[5]``
     - observe-only input (BC_4, input)
     - the pin
     - none
   * - 36 .. 41
     - ``pmt3_low[0]`` .. ``pmt3_low[5]``
     - observe-only input (BC_4, input)
     - the pin
     - none
   * - 42
     - ``rst_n``
     - observe-only input (BC_4, input)
     - the pin
     - none
   * - 43
     - ``pps``
     - observe-only input (BC_4, input)
     - the pin
     - none
   * - 44
     - ``trigger_threshold``
     - output (BC_1, output2)
     - the value presented to the pin
     - the pin under EXTEST
   * - 45
     - ``trigger_shape``
     - output (BC_1, output2)
     - the value presented to the pin
     - the pin under EXTEST
   * - 46
     - ``interrupt``
     - output (BC_1, output2)
     - the value presented to the pin
     - the pin under EXTEST

A range such as 4 .. 9 lists its pins in cell order, so cell 4 is ``pmt2_low[5]`` and cell 9 ``pmt2_low[0]``. The input
cells have one flop and no update stage, and the core always sees the input pads directly. An output cell has a
capture and shift flop, an update flop that loads it on the falling edge in Update-DR, and a multiplexer in front of
the pad that drives the update flop's value while the EXTEST select (below) is 1. None of the boundary flops has a
reset.

The instructions act on the pins and the core as follows.

- EXTEST. The four output pins take their update flops' values from the falling edge in Update-IR that loads EXTEST,
  and change at each falling edge in Update-DR. The core keeps running and sees its input pads as always. Its output
  values are what the output cells capture, but they do not reach the pins.
- SAMPLE/PRELOAD. The pins follow the core. Capture-DR samples every pin, and Update-DR loads the update flops
  without driving the pins.
- IDCODE, BYPASS and MBIST. The pins follow the core, and the boundary register holds.

The output multiplexers take their select from one flop, the EXTEST select. On every falling ``tck`` edge in Update-IR
it loads whether the new instruction is EXTEST, and on the falling edge in Test-Logic-Reset it loads 0. Loading any
other instruction after EXTEST therefore hands the pins back to the core at the falling edge of that Update-IR, and an
instruction that is still shifting never reaches the pins. The select is forced off while ``test_mode`` is 1, so that
the scan-outs always reach their pins in the scan modes.

The update flops power up at random, so a board test first loads the wanted pin values with SAMPLE/PRELOAD (Shift-DR,
then Update-DR) and only then loads EXTEST. Leaving EXTEST in mid-test acts as follows.

- ``trst_n`` low clears the select at once, so the pins return to the core as soon as ``trst_n`` falls. The TAP goes to
  Test-Logic-Reset with IDCODE, the MBIST request is cleared and ``tdo`` is released.
- Test-Logic-Reset reached through ``tms`` clears the select on the falling edge in that state, and the pins return to
  the core at that edge.
- ``rst_n`` does not touch the TAP or the select. Under EXTEST it is a boundary input like any other, and it resets the
  core as usual.

MBIST data register. Update-DR takes bit 0 as the MBIST request. Capture-DR loads the status:

.. list-table::
   :header-rows: 1

   * - bits, ``trg_chip``
     - bits, ``trg_chip_1k``
     - content
   * - 0
     - 0
     - request, as last updated
   * - 1
     - 1
     - busy
   * - 2
     - 2
     - done
   * - 3
     - 3
     - pass: done and no fail flag
   * - 12:4
     - 12:4
     - fail flag of SRAM (p, s), bit 4 + 3p + s, sticky
   * - 16:13
     - 16:13
     - first failing SRAM, 3p + s
   * - 25:17
     - 26:17
     - first failing address

Bits 25:3 (26:3 in ``trg_chip_1k``) are valid while done is 1, and read 0 before. The first failing SRAM and address are
those of the first read that fails. Where several SRAMs fail in that read, the SRAM with the lowest number 3p + s is
recorded, and every failing SRAM sets its flag.

Bits 25:1 (26:1) cross from ``core_clk`` to ``tck`` as one word, under a handshake that runs while ``tck`` runs. Every
Capture-DR shows a status that the core held at one moment, and a change of the status reaches the register within
13 rising ``tck`` edges, with ``tck`` at 10 MHz or less. ``rst_n`` alone clears the core's status, so a Capture-DR after
it shows either the status from before the reset or the request alone, and with the request still 1 the test runs
again once the core leaves reset.

MBIST
-----

A request of 1 puts the core in MBIST mode. In the cycle the request is seen, the trace buffer forgets everything: full
flags, event records, word counts, the running delay and the write address are cleared, and the write target returns to
segment 0. Triggers, trace writes and SPI reads of the trace window are blocked from then until the SRAMs are back in
functional mode. The controller leaves one idle cycle with both enables low before and after switching the SRAMs to
their BIST ports, then runs March C- on all nine SRAMs in parallel:
``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)``, once for each data background (1 stands for
the background and 0 for its complement). Each operation takes one cycle.

.. list-table::
   :header-rows: 1

   * - build
     - backgrounds, in order
     - cycles, plus a few for switching
   * - ``trg_chip``
     - ``0x00000000``, ``0x55555555``, ``0x33333333``, ``0x0F0F0F0F``, ``0x00FF00FF``, ``0x0000FFFF``
     - 30,720
   * - ``trg_chip_1k``
     - ``0x00000000``, ``0x55555555``, ``0x33333333``, ``0x0F0F0F0F``
     - 40,960

Both stay under 50,000 cycles. Read data is compared in the cycle after its read register. Done stays set, and the core
stays in MBIST mode, until the request returns to 0, by an Update-DR or by ``trst_n``. The controller then returns the
SRAMs to functional mode, and the trace buffer starts empty.

MBIST mode ends on the fifth or sixth ``core_clk`` edge after the request falls. The write address stays 0 through the
test, and the first sample after it is written at address 0. For that sample ``trig(n - 1)`` counts as 0, so a trigger
that is high then starts an event. A request that ``trst_n`` clears less than two core cycles after its
Update-DR may be missed, and the trace buffer is then kept.

Peel-TRG integration notes
==========================

Peel-TRG sits on the station board between the ADCs of the three photomultipliers (PMTs) and the station controller.
It takes six ADC channels at 40 MSa/s on its west, north and south sides, and gives the controller two trigger pins, an
interrupt and an SPI slave on its east side, next to the JTAG port and the 1PPS input. The pinout is the previous
station chip's, so the board layout stays as it is. These notes are for the teams that put the chip on the board and
in the package. Pin functions and registers are specified in Peel-TRG interface, and sizes and budgets are derived in
Peel-TRG specification.

Pinout
------

.. list-table::
   :header-rows: 1

   * - side
     - signals
     - supplies
     - pads
   * - west
     - ``pmt1_high[5:0]``, ``pmt1_low[5:0]``, ``adc_clk`` in the middle
     - VDD, VSS, IOVDD, IOVSS
     - 17
   * - north
     - ``pmt2_high[5:0]``, ``pmt2_low[5:0]``, ``core_clk`` in the middle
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

The exact order and the coordinates of every pad are in the pin list of the hand-off. The pads are 80 um wide, with
I/O fillers where the kit's rules need them.

Inputs use ``sg13g2_IOPadIn``, which has no pull resistor, so every input must be driven or tied on the board. Outputs
use ``sg13g2_IOPadOut30mA``. There are no bidirectional pins.

Power
-----

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - nominal
     - timed range
   * - VDD, VSS (core)
     - 5 and 5
     - 1.2 V
     - 1.08 to 1.32 V
   * - IOVDD, IOVSS (pad ring)
     - 4 and 4
     - 3.3 V
     - 3.0 to 3.6 V

Every supply pad must be bonded. The core's IR-drop budget (1.6% at the workload's power) assumes that all ten core
supply pads feed the grid, at least one of each on every side.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source on the board
     - what the chip needs
   * - ``adc_clk``
     - 40 MHz
     - the ADCs' own sample clock
     - ADC data changes 1.5 to 4.5 ns after each edge, both edges, measured at the chip's pins. The clock may stop, and
       the chip marks the first sample after the stop with the gap flag.
   * - ``core_clk``
     - 117.5 MHz
     - an oscillator, asynchronous to the ADC clock
     - must run whenever the chip is in use and during ``rst_n``
   * - ``tck``
     - 10 MHz at most
     - the JTAG connector
     - ``tms`` and ``tdi`` may change up to 40 ns after TCK rises. ``tdo`` is valid 40 ns before the next rising
       edge.

The board routing must keep the ADC data inside that window at the chip, since the capture flops see each data bit for
half an ADC period. Bits 11..6 of a sample are driven after the rising edge and bits 5..0 after the falling edge
(Peel-TRG interface, ADC capture).

For production test the tester drives ``core_clk`` and ``adc_clk`` from one source at 25 MHz, in phase, during shift.

Reset sequencing
----------------

- At power-up, hold ``rst_n`` low until both supplies are stable, then keep it low for at least 100 ns with
  ``core_clk`` and ``adc_clk`` running.
- Hold ``trst_n`` low for at least 200 ns with ``core_clk`` running. Where the board does not use JTAG, tie ``trst_n``
  low, so that the TAP stays in Test-Logic-Reset. MBIST is then not available.
- The two resets are independent and may come in either order.
- Tie ``test_mode`` and ``scan_enable`` low. Only the tester drives them high.
- After ``rst_n`` rises, the core accepts ADC vectors within a few ADC cycles, and ``STATUS`` bit 6 shows it. A SPI
  frame may start in the first cycle after the reset ends. A frame whose ``spi_cs_n`` was already low then is ignored
  until ``spi_cs_n`` rises.
- ``rst_n`` does not reset the TAP. If the MBIST request is still set when ``rst_n`` ends, a new MBIST run starts.

Triggers, interrupt and 1PPS
----------------------------

``trigger_threshold`` and ``trigger_shape`` are levels that change once per sample, six core cycles after the sample
entered the core, and are valid within 12 ns of a ``core_clk`` edge at its pad. A trigger that lasts one sample is high
for two or three core cycles, so the controller must catch a pulse of 17 ns. The pads drive 10 pF, with edges of about
2.5 ns at the slow corner. The kit's Liberty limits the output pads to 2.6 pF, below the board load, but its delay
tables reach 30 pF, and timing uses them at 10 pF.

``interrupt`` is high while any trace segment is full. ``pps`` is synchronized to ``core_clk``, so each level of the
1PPS pulse must last at least two core cycles (17 ns).

SPI
---

The slave works in mode 0 with SCK up to 10 MHz (Peel-TRG interface, SPI). It oversamples its inputs with
``core_clk``, so ``spi_miso`` takes its next bit up to four core cycles (34 ns) after a falling edge of SCK reaches the
pin, one of them for a late resolution in the synchronizer. The output path to the pin adds up to 12 ns. The master
samples ``spi_miso`` on the next rising edge, so for reads the low phase of SCK must last at least 46 ns plus the
master's setup time and the board's flight time. That is longer than the 45 ns minimum phase that Peel-TRG interface
allows. At 10 MHz with a 50% duty cycle about 4 ns is left for setup and flight, and a slower SCK for reads gains the
rest.

An event is read as follows.

1. Wait for ``interrupt`` and read ``STATUS`` for the full segments.
2. For each full segment s, read ``EVENT_SECONDS_s``, ``EVENT_CYCLES_s`` and ``EVENT_INFO_s``, which gives the end
   address E and the word count W.
3. For each PMT p (0 to 2) read W words of the trace window at ``0x8000 + 2048 p + 512 s + a``, for a from E - W + 1
   to E modulo 512, oldest first. A run that wraps past address 511 takes a second frame, since the frame's address
   would step into the next segment.
4. Write ``RELEASE`` with bit s set.

A full event of 3 x 512 words takes 49,152 data bits, about 4.9 ms at 10 MHz. Two events can wait while one is read.

JTAG
----

The TAP has a 4-bit instruction register, IDCODE ``0x17261001`` after reset, BYPASS and an MBIST register
(Peel-TRG interface, JTAG). An MBIST run goes as follows.

1. Load the instruction ``1000``.
2. Shift the 26-bit register with bit 0 set, and Update-DR.
3. Repeat Capture-DR and shift until done (bit 2) is 1. The test takes about 30,720 core cycles, 261 us at 117.5 MHz.
4. Read pass (bit 3), the fail flags of the nine SRAMs and the first failing SRAM and address.
5. Shift bit 0 clear and Update-DR, or pulse ``trst_n``, to end MBIST.

During MBIST both trigger pins are 0, and the trace contents are lost. The trace buffer starts empty afterwards.

The TAP is not fully compliant with IEEE 1149.1 because the chip has no boundary-scan register. EXTEST and
SAMPLE/PRELOAD are not implemented, and their codes select BYPASS. Board test must not run them through this chip, and
board-level interconnect test cannot reach its pins. The hand-off holds no BSDL file. Tools that place the chip in a
board chain need its instruction length (4), its IDCODE and the fact that only IDCODE, BYPASS and MBIST exist.

Process monitor keep-out
------------------------

A 300 x 300 um area at the southwest corner of the core is kept free for the foundry's process monitor, which is added
at mask assembly. The delivered GDS has no cell, no signal or power routing and no fill in it, on any layer from Metal1
to TopMetal2. Its lower-left corner is the core's. The core is centred in the die, 365 um inside each edge when the
die is core-limited (Peel-TRG specification, Die and core). The PMT1 pads sit on the west side above it and the PMT3 pads on the
south side east of it.

Hand-off
--------

The Makefile builds the hand-off views from the final routed database.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the chip with pads, seal ring and fill, the keep-out left empty
   * - netlist
     - Verilog of the final netlist, with the scan chains stitched and the pads instantiated
   * - pin list
     - every pad with its side, position, coordinates, signal, direction and supply
   * - chain map
     - for each of the four chains its scan-in and scan-out pins and, in shift order, every flop and lockup latch
       with its clock and edge
   * - SDC
     - constraints for each mode, ``func``, ``shift``, ``capture`` and ``mbist``
   * - LEF
     - the chip's outline and pad pins
   * - Liberty
     - a timing model of the chip
   * - SPEF
     - parasitics extracted from the final layout, at each corner
   * - test runs
     - the scan shift simulation through every chain and the MBIST simulation, both on the final netlist

For production test the chains shift at 25 MHz with ``test_mode`` and ``scan_enable`` high and ``trst_n`` low, and
capture at speed with ``scan_enable`` low. MBIST runs through the TAP in functional mode.

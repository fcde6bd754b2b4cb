Peel-TRG hand-off notes
=======================

Peel-TRG is one flat level, ``trg_chip``, in IHP SG13G2 on a square die of 2,398 um with 72 pads, nine 512 x 32 SRAMs
and a 117.5 MHz core clock. It sits on the station board between the ADCs of the three photomultipliers (PMTs) and the
station controller. It takes six ADC channels at 40 MSa/s on its west, north and south sides, and gives the controller
two trigger pins, an interrupt and an SPI slave on its east side, next to the JTAG port and the 1PPS input. The
pinout is the previous station chip's, so the board layout stays as it is.

These notes are for the teams that put the chip on the board and in the package and for test engineering. Pin
functions and registers are specified in Peel-TRG interface, and sizes and budgets are derived in Peel-TRG
specification. The measured figures below come from ``make views`` on the final layout of commit ``156041b`` unless
another run is named.

Pads
----

Every signal has its own pad. Inputs use ``sg13g2_IOPadIn``, which has no pull resistor, so every input must be
driven or tied on the board. Outputs use ``sg13g2_IOPadOut30mA``, except ``tdo``, which uses the kit's tri-state
``sg13g2_IOPadTriOut30mA`` on the same site from release 1.5. It has no pull resistor either. There are no
bidirectional pins.

.. list-table::
   :header-rows: 1

   * - side
     - signals
     - boundary cells
     - supplies
     - pads
   * - west
     - ``pmt1_high[5:0]``, ``pmt1_low[5:0]``, ``adc_clk`` in the middle
     - ``pmt1_high[5:0]`` 24 to 29, ``adc_clk`` 23, ``pmt1_low[5:0]`` 17 to 22, bit 5 on the lowest number
     - VDD, VSS, IOVDD, IOVSS
     - 17
   * - north
     - ``pmt2_high[5:0]``, ``pmt2_low[5:0]``, ``core_clk`` in the middle
     - ``pmt2_high[5:0]`` 11 to 16, ``core_clk`` 10, ``pmt2_low[5:0]`` 4 to 9, bit 5 on the lowest number
     - VDD, VSS, IOVDD, IOVSS
     - 17
   * - east
     - ``rst_n``, ``test_mode``, ``scan_enable``, ``pps``, ``trigger_threshold``, ``trigger_shape``, ``interrupt``,
       ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - ``rst_n`` 42, ``pps`` 43, ``trigger_threshold`` 44, ``trigger_shape`` 45, ``interrupt`` 46, ``spi_sck`` 0,
       ``spi_cs_n`` 1, ``spi_mosi`` 2, ``spi_miso`` 3. None on ``test_mode``, ``scan_enable``, ``tck``, ``tms``,
       ``tdi``, ``tdo`` and ``trst_n``.
     - VDD, VSS, IOVDD, IOVSS
     - 20
   * - south
     - ``pmt3_high[5:0]``, ``pmt3_low[5:0]``
     - ``pmt3_high[5:0]`` 30 to 35, ``pmt3_low[5:0]`` 36 to 41, bit 0 on the lowest number
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 18

The boundary cells are numbered from ``tdo`` (cell 0) as in the BSDL, and Peel-TRG interface, JTAG, gives each cell's
function. Supply pads have no cell.

The pin list of the hand-off gives each pad's side, its order along the side, the pad instance and cell, the port or
supply net and the centre of its bond pad. Coordinates are in um from the die's lower-left corner. The order counts
from the lower-left end of each side, upwards on the west and east and eastwards on the north and south.

The bond pads are our own cell (``trg_bondpad``, drawn by ``flow/bondpad.py`` from the kit's pad rules): 70 x 80 um
of TopMetal2 with no metal or via below it, and a passivation opening of 65.7 x 65.7 um in its outer 70 x 70 um.
Its inner 3 um lie on the pad cell's pad pin, and the 7 um between that and the opening's area are the metal exit
that the kit's rule Pad.fR asks for. The pin list gives the centre of each opening, 98 um from the die edge. Openings are 88 to 103 um apart along a side,
15.15 um from the Activ of the I/O cells (11.2 um recommended, Pad.d1R) and 28.75 um from the seal ring.

Supplies and ring
-----------------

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

.. list-table:: Supply pads by their order along the side
   :header-rows: 1

   * - side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - west
     - 1
     - 17
     - 8
     - 10
   * - north
     - 1
     - 17
     - 8
     - 10
   * - east
     - 1
     - 10
     - 16
     - 6
   * - south
     - 1, 14
     - 6, 18
     - 10
     - 2

All four supplies run around the pad ring inside the I/O cells, whose supply pins join by abutment, and I/O fillers
close every gap between pads. The core ring has two rings of 10 um on TopMetal1 (east and west sides) and TopMetal2
(north and south sides), VDD inside and VSS outside, 6 um off the core and 6 um apart.

Every core VDD and VSS pad has a TopMetal2 strap of its own, up to 25 um wide, from its TopMetal1 rail to the ring
side of its net. On the north and south the VDD straps stop 6 um short of the VSS ring and continue on a TopMetal1
bridge under it. The ring builder adds its own pairs of narrower straps over the other I/O cells of the west and east
sides. The floorplan check traces each of the ten pads to its ring (``make floorplan-check``).

Every supply pad must be bonded. The core's IR-drop budget (1.6% at the workload's power) assumes that all ten core
supply pads feed the grid. The release run of 1.5.2 (``6d02c16``) measured 0.245% (2.94 mV) on VDD and 0.202% on
VSS at the workload's power. Each pad's current from that run's drop files (``make pad-currents``) is below. The
cells draw 28.081 mA. The VSS pads carry exactly that, and the VDD figures sum to 28.308 mA, since current that passes
from one VDD pad's cell into another's through the pad ring is counted at both, so each VDD figure is an upper bound.

.. list-table::
   :header-rows: 1

   * - pad
     - VDD (mA)
     - pad
     - VSS (mA)
   * - ``u_pad_e_vdd_0``
     - 7.49
     - ``u_pad_e_vss_0``
     - 5.91
   * - ``u_pad_n_vdd_0``
     - 11.15
     - ``u_pad_n_vss_0``
     - 5.03
   * - ``u_pad_s_vdd_0``
     - 1.18
     - ``u_pad_s_vss_0``
     - 6.12
   * - ``u_pad_s_vdd_1``
     - 2.79
     - ``u_pad_s_vss_1``
     - 3.44
   * - ``u_pad_w_vdd_0``
     - 5.70
     - ``u_pad_w_vss_0``
     - 7.58

Process monitor keep-out
------------------------

A 300 x 300 um area at the south-west corner of the core is kept free for the foundry's process monitor, which is
added at mask assembly. Its lower-left corner is the core's.

.. list-table::
   :header-rows: 1

   * - corner
     - x (um)
     - y (um)
   * - lower left
     - 365.28
     - 366.66
   * - upper right
     - 665.28
     - 666.66

The final DEF holds it as routing blockages on Metal1 to TopMetal2, and as a hard placement blockage that reaches
2.40 um further north and east, so that the monitor's NWell, which may be on another net, keeps the kit's 1.8 um
(NW.b1) from every NWell of the block. No drawn layer of the block enters the keep-out, NWell and implants included,
and no NWell comes nearer than 1.8 um to its edge. The view check searches the hand-off GDS on every layer, with
text, pin and marker purposes that make no mask exempt and listed, and fails on either. The nearest NWell stands
2.16 um east of it. The PMT1 pads sit on the west side above it and the PMT3 pads on the south side east of it.

Spare cells
-----------

The core holds 57 clusters of spare cells for metal-only changes, 855 cells in all. ``trg_chip_spares.tsv`` lists
each cell with its place, orientation, cluster, the tie net on each input pin and, for a spare that a change has put
to use, the nets on its pins. Its header gives the count of free spares. Every cluster has the same cells:
``sg13g2_inv_2``, ``sg13g2_inv_4``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_and2_2``, ``sg13g2_a21oi_2``,
``sg13g2_mux2_2``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``, ``sg13g2_dfrbp_1`` and the scan flop ``sg13g2_sdfrbp_1``, and
two ``sg13g2_tielo`` and two ``sg13g2_tiehi`` cells that drive the inputs (nets ``spare_cNN_lo_0``, ``lo_1``,
``hi_0``, ``hi_1``). Flop clocks, data, scan data and scan enable are tied low and resets high. Outputs are open.

Every cell outside the SRAM pin channels has a cluster centre within 150 um, and every cell in a channel one within
270 um (floorplan check on the final DEF: 147.0 and 257.8 um). No cluster stands in a channel, an SRAM halo or the
keep-out, and for the farthest cell in a channel the nearest place clear of them lies 210.6 um away, so no placement
brings the channels within 150 um. The spare cells are fixed and marked do-not-touch from the floorplan on, so
repair, the clock trees, routing, the ECO round and fill leave them where they are. They are on no scan chain, and
the stuck-at report counts their faults as a class of its own, outside both coverage figures.

A metal-only change uses them as follows.

- Pick cells of the nearest cluster from the map. Its flops have reset pins, and a change that needs a flop
  without reset leaves ``RESET_B`` on its tie-high net.
- Cut each used input from its tie net and wire it to the new signal. Metal1 to Metal5 and their vias may change;
  Activ, GatPoly, Cont and the implants may not. Unused inputs stay tied.
- A spare flop's clock comes from the nearest leaf of the core clock tree. Its clock pin is tied low, so it loads no
  tree today; a new load on a leaf moves that leaf's arrival, so the change must be timed with the new parasitics at
  both corners and in every mode.
- A spare scan flop joins no chain, and its ``SCE`` and ``SCD`` stay tied low unless the change also rewires a chain,
  in which case the chain map and patterns must be made again.
- The changed layout is checked as a new release: the whole sign-off, the views and the own scripts.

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
     - ``tms`` and ``tdi`` may change up to 40 ns after TCK rises. ``tdo`` changes on the falling edge and is valid
       40 ns before the next rising edge. It is high-impedance outside Shift-IR and Shift-DR.

The board routing must keep the ADC data inside that window at the chip, since the capture flops see each data bit for
half an ADC period. Bits 11..6 of a sample are driven after the rising edge and bits 5..0 after the falling edge
(Peel-TRG interface, ADC capture).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
     - release
   * - ``rst_n``
     - the core and ADC domains
     - 100 ns, with ``core_clk`` and ``adc_clk`` running
     - two-flop synchronizer in each domain
   * - ``trst_n``
     - the TAP, the EXTEST select and the MBIST request
     - 200 ns, with ``core_clk`` running
     - two-flop synchronizer on ``tck``, so the TAP follows ``tms`` from the third rising edge

- At power-up, hold ``rst_n`` low until both supplies are stable, then keep it low for its minimum length.
- The two resets are independent and may come in either order.
- Pull ``trst_n`` low on the board, and let only a JTAG probe drive it high (see JTAG). Without a probe the TAP stays in
  Test-Logic-Reset, and MBIST is not available.
- Tie ``test_mode`` and ``scan_enable`` low. Only the tester drives them high. They are the compliance-enable pins,
  0 for IEEE 1149.1 operation.
- After ``rst_n`` rises, the core accepts ADC vectors within a few ADC cycles, and ``STATUS`` bit 6 shows it. A SPI
  frame whose ``spi_cs_n`` was already low when the reset ended is ignored until ``spi_cs_n`` rises.
- ``rst_n`` does not reset the TAP. If the MBIST request is still set when ``rst_n`` ends, a new MBIST run starts.

Outputs, SPI and 1PPS
---------------------

``trigger_threshold`` and ``trigger_shape`` are levels that change once per sample, six core cycles after the sample
entered the core, and are valid within 12 ns of a ``core_clk`` edge at its pad. A trigger that lasts one sample is high
for two or three core cycles, so the controller must catch a pulse of 17 ns. The pads drive 10 pF. The kit's Liberty
limits the output pads to 2.6 pF, below the board load, but its delay tables reach 30 pF, and timing uses them at
10 pF. ``interrupt`` is high while any trace segment is full. ``pps`` is synchronized to ``core_clk``, so each level of
the 1PPS pulse must last at least two core cycles (17 ns).

The SPI slave works in mode 0 with SCK up to 10 MHz. It oversamples its inputs with ``core_clk``, so a read needs a
longer low phase of SCK than the 45 ns that a write needs, and a 10 MHz SCK with a 50% duty cycle leaves little for
the master's setup and the board's flight time. Peel-TRG interface, SPI, gives the read timing and the input timing,
and its Registers section the register map and the readout of an event.

Release 1.3 change
------------------

Release 1.3 is built from its own RTL, with the function of release 1.2 (the TAP updating on the falling TCK edge)
and the floorplan, pads, keep-out halo, spare clusters and bond pads of release 1.1. Its register banks that load
under an enable are clocked through clock gates, 66 of them (20 in 1.2), which Peel-TRG specification, Clocks, lists
with their enables. The pins, registers and timing at the pins are unchanged.

- Workload power, as sign-off measures it: 34.10 mW (1.2: 44.30 mW) in the functional mode at the typical corner
  (1.20 V, 25 C), on the final netlist with extracted parasitics, over the workload test's stimulus window of
  99,975 ns with all six ADC channels noisy, every lane busy, the trace buffer writing and 12 SPI reads. The register
  and trace readout after the window is left out. Glitch power is left out, since the activity comes from a run
  without cell delays. A chip with quiet ADC inputs, or with the SPI bus idle, draws less.
- The gates' test enable is ``test_mode & scan_enable``. All gates are open while the chains shift, and in capture
  they follow their functional enables, which the stuck-at patterns cover.
- The SRAM read registers' gate is open whenever ``test_mode`` is high, so capture still loads them from the SRAM
  inputs. In functional and MBIST mode it opens in the cycle after an access of its macro, so a read register keeps
  the last word read until the next access.
- The MBIST sequence, busy, done and result stay on the free-running clock. A second request after the first has
  ended runs the test again.
- ``spi_miso`` stays on the free-running clock and is 0 while ``spi_cs_n`` is high. The SPI frame registers load only
  on SCK edges and at the start and end of a frame.

JTAG
----

The TAP has a 4-bit instruction register that captures ``0001``, the 47-cell boundary-scan register and these
instructions (Peel-TRG interface, JTAG):

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - EXTEST
     - ``0000``
     - boundary register, 47 bits
   * - IDCODE (after reset)
     - ``0001``
     - 32 bits, ``0x17261001``
   * - SAMPLE/PRELOAD
     - ``0010``
     - boundary register, 47 bits
   * - MBIST
     - ``1000``
     - 26 bits
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit

Up to release 1.4 the codes ``0000`` and ``0010`` selected BYPASS, and there was no boundary register. From release
1.5 the hand-off holds a BSDL file, written from the final netlist's boundary order and the pin list, which board
tools take for the instruction length, codes, IDCODE and register.

A board interconnect test loads the wanted output values with SAMPLE/PRELOAD first, because the update flops have no
reset, and then loads EXTEST. Under EXTEST the four output pins (``trigger_threshold``, ``trigger_shape``,
``interrupt``, ``spi_miso``) take the boundary register's values, and the core keeps running on its input pads. Any
other instruction, Test-Logic-Reset or ``trst_n`` low hands the pins back to the core. ``rst_n`` does not, since it is
a boundary input like the others.

The board follows these rules:

- ``trst_n`` is pulled low and driven high only by a JTAG probe. It is the TAP's only power-up reset. With ``trst_n``
  pulled high and ``tck`` tied, the EXTEST select, the instruction and the MBIST request would power up at random and
  could hold the trigger pins or start a memory test until the next power cycle.
- ``tms``, ``tdi`` and ``tdo`` have pull-ups. The pads have no pull resistors, and ``tdo`` is high-impedance outside
  Shift-IR and Shift-DR, so its pull-up holds it at 1 there.
- The ``tdo`` net stays at or below 9.6 pF, with the probe, its cable and the connector included. The tri-state pad's
  delay tables end at 10 pF with the pad's own pin, where the other outputs' reach 30 pF. An existing board must be
  checked against this before the chip goes on it.
- ``test_mode`` and ``scan_enable`` are tied low, as IEEE 1149.1 operation needs.

Scan test
---------

Four chains are stitched by placement. Each starts at its scan-in pad with the ADC-domain flops, falling-edge ones
first, passes one lockup latch (``sg13g2_dllrq_1``) at the change to ``core_clk`` and ends at a multiplexer in front of
its scan-out pad. ``test_mode`` selects the chain at the pin. The chain ends below are traced in the final netlist,
and neither end of a chain inverts.

.. list-table::
   :header-rows: 1

   * - chain
     - scan-in
     - scan-out
     - flops (``adc_clk`` and ``core_clk``)
     - lockup latches
   * - 0
     - ``pmt1_high[0]``
     - ``trigger_threshold``
     - 1,603 (64 and 1,539)
     - 1
   * - 1
     - ``pmt2_high[0]``
     - ``trigger_shape``
     - 1,603 (64 and 1,539)
     - 1
   * - 2
     - ``pmt3_high[0]``
     - ``interrupt``
     - 1,603 (64 and 1,539)
     - 1
   * - 3
     - ``pmt1_low[0]``
     - ``spi_miso``
     - 1,603 (64 and 1,539)
     - 1

.. list-table:: Pins in the two phases of a pattern
   :header-rows: 1

   * - phase
     - ``test_mode``
     - ``scan_enable``
     - ``rst_n``
     - ``trst_n``
     - clocks
   * - shift
     - 1
     - 1
     - 1
     - 0
     - ``core_clk`` and ``adc_clk`` from one tester source in phase, 40 ns (25 MHz)
   * - capture
     - 1
     - 0
     - from the pattern
     - 0
     - ``core_clk`` 8.51 ns and ``adc_clk`` 25 ns, as in functional mode

While ``test_mode`` is 1, ``rst_n`` reaches every core and ADC reset pin directly, so it must stay high during shift,
and a pattern may use it in capture. ``trst_n`` stays low, which holds the TAP in Test-Logic-Reset, so the boundary
cells neither capture nor shift. The TAP and the boundary cells are on no chain, and ``test_mode`` forces the EXTEST
select off, so the scan-outs reach their pins. The scan inputs may change 0 to 10 ns after the rising shift edge, since
the first flop of each chain catches on the falling edge at 20 ns, and the scan outputs are valid within 12 ns of the
rising edge. The scan shift script counts a latency of 1,603 shift cycles from scan-in to scan-out in every chain (its
run on the final netlist of ``156041b``). The SRAMs are neither read nor written while ``test_mode`` is 1, and their
read registers capture the SRAM inputs, so that the chains observe the logic in front of the macros.

Scan patterns
-------------

The stuck-at patterns of the final netlist are ``build/views/trg_chip_scan_patterns.txt``, with the generator's
report of fault classes and coverage in ``trg_chip_scan_report.txt``. The launch-on-capture transition patterns of
``core_clk`` are ``trg_chip_transition_patterns.txt`` beside them, with ``trg_chip_transition_report.txt`` and the
faults by unit in ``trg_chip_transition_units.tsv``. ``make views`` writes them with the project's own generators
(``checks/atpg/generate.py`` and ``checks/atpg/transition.py``), and ``make signoff`` replays every pattern of both
files in the simulator on the final netlist through all four chains, with no mismatch allowed. The coverage and
pattern counts of the release are in the README.

The spare cells are a fault class of their own in the report, outside both coverage figures, since their inputs are
tied and their outputs open: 3,078 collapsed faults (3,306 in all) on 855 instances in release 1.1. The generator
finds them by name (``spare_cNN_*``) and stops if one is not a cell of the spare clusters or lies on a chain. A spare
cell that a metal change has wired into the logic drives a net outside the spare cells; the report lists it as in
use and counts its faults with the logic.

The pattern file is plain text from which a tester program can be generated. It holds the scan protocol once and then
every pattern with the bits to shift in and the bits to expect at the scan-outs. Lines that start with ``#`` are comments, and the file ends
with the line ``finish``.

Protocol
~~~~~~~~

The first lines each hold a key and its values.

.. list-table::
   :header-rows: 1

   * - key
     - values
   * - ``design``
     - the top module
   * - ``fault_model``
     - ``stuck_at``, or ``transition launch_on_capture``
   * - ``shift_period_ns``
     - length of every tester cycle, shift and capture alike (40, which is 25 MHz)
   * - ``shift_cycles``
     - shift cycles per load and unload, the same for every chain
   * - ``capture_cycles``
     - tester cycles between the last shift cycle of a load and the first of the next unload (3)
   * - ``chain``
     - chain number, scan-in port, scan-out port and number of flops, one line per chain
   * - ``pins_shift``
     - ``port=value`` for every input during shift: ``0`` or ``1``, ``C`` for a clock that pulses in every cycle and
       ``S`` for a scan-in
   * - ``pins_capture``
     - ``port=value`` for every input during capture: ``0``, ``1``, or ``P`` for a value that each pattern gives
   * - ``capture_inputs``
     - the ports marked ``P``, in the order of the pattern's ``inputs`` bits
   * - ``outputs``
     - ``port=S`` for a scan-out, ``port=X`` for an output that is never strobed
   * - ``waveform_shift``
     - times in ns within a shift cycle: inputs change, scan-outs are strobed, the clocks rise and fall
   * - ``waveform_capture``
     - times in ns from the start of the second capture cycle at which the inputs take the pattern's values,
       ``scan_enable`` falls and ``scan_enable`` rises (``inputs -40 scan_enable_fall -40 scan_enable_rise 40``)
   * - ``launch_capture_ns``
     - transition file only: the time from the launch edge to the capture edge (8.51, the core clock period)
   * - ``procedure``
     - one line per capture procedure: its name, then the pin and the time of each edge that it gives in the second
       capture cycle, as ``PIN rise T fall T ...``, for one pulse or several

Both clocks pulse in every shift cycle, from one tester source and in phase. During shift ``test_mode`` is 1,
``scan_enable`` is 1, ``rst_n`` is 1 and ``trst_n`` is 0, so the TAP stays in reset with ``tck`` at 0.

Capture takes three tester cycles, none of which strobes an output:

1. ``scan_enable`` falls and the inputs marked ``P`` take the pattern's values at 0 ns.
2. The procedure's pin pulses: ``core`` pulses ``core_clk`` (rise at 10 ns, fall at 30 ns), ``adc`` pulses ``adc_clk``
   the same way, so its rising-edge flops capture before its falling-edge flops, and ``reset`` pulses ``rst_n`` low
   from 10 ns to 30 ns with both clocks stopped. The transition file's ``loc`` pulses ``core_clk`` twice (rise at 10,
   fall at 14.255, rise at 18.51, fall at 22.765 ns): the first pulse launches and the second captures.
3. ``scan_enable`` rises and the inputs return to their shift values at 0 ns.

The procedure ``none`` has no capture cycles, and the unload follows the load directly.

Patterns
~~~~~~~~

Each pattern starts with ``pattern N PROCEDURE`` and ends with ``end``.

.. list-table::
   :header-rows: 1

   * - line
     - content
   * - ``inputs BITS``
     - values of the ``capture_inputs`` during capture, first bit for the first port
   * - ``load CHAIN BITS``
     - the bit applied to the chain's scan-in in each shift cycle, first bit in the first cycle
   * - ``unload CHAIN BITS``
     - the bit expected at the chain's scan-out in each shift cycle of the unload, ``X`` where it is not compared

The unload of a pattern is shifted out while the next pattern is shifted in, so shift cycle c of pattern N+1 applies
bit c of the next load and strobes bit c of pattern N's unload. After the last pattern one more shift of
``shift_cycles`` cycles unloads it, with every scan-in at 0. Pattern 0 is the chain test with the procedure ``none``:
its load is ``0011`` repeated, and its unload is the same bits in unload order.

An expected bit is ``X`` where the flop captures an unknown value, for example from an SRAM output, which is a black
box in the generator.

Test program
------------

A production test runs the sets below in this order, at 25 MHz for every scan set.

The boundary-scan set comes first, so that an open bond or a faulty TAP is found before the chains are loaded. The
figures come from the hand-off views of the release 1.5 final netlist (``make views``), where the BSDL replay ran
the boundary-scan set with no mismatch.

.. list-table::
   :header-rows: 1

   * - order
     - set
     - file
     - tester cycles
     - time
   * - 1
     - boundary scan: TAP reset by ``trst_n`` and by ``tms``, IR capture, IDCODE, BYPASS, a 0 and 1 flush of the
       boundary register, EXTEST with every input driven and every output strobed
     - ``trg_chip_boundary_patterns.txt``
     - 1,683 TCK at 100 ns
     - 0.17 ms
   * - 2
     - chain test, pattern 0 of the stuck-at file
     - ``trg_chip_scan_patterns.txt``
     - 
     - 
   * - 3
     - stuck-at, 633 patterns with one capture pulse, in the same load as the chain test
     - ``trg_chip_scan_patterns.txt``
     - 1,021,709 with the chain test
     - 40.87 ms
   * - 4
     - transition, 1,397 launch-on-capture patterns of ``core_clk`` after their own chain test
     - ``trg_chip_transition_patterns.txt``
     - 2,250,985
     - 90.04 ms
   * - 5
     - memory test through the TAP
     - ``trg_chip_mbist_vectors.tsv``
     - 4,362 TCK at 100 ns
     - 0.44 ms
   * - 6
     - IDCODE after a TAP reset, expecting ``0x17261001``
     - 
     - about 45 TCK
     - under 0.01 ms

A scan set of N capture patterns with C shift cycles takes N (C + 3) + 2 C tester cycles, since each unload overlaps
the next load and the chain test has no capture. Both files have C = 1,606. The transition file begins with its own
chain test, which the tester may skip once the first set has passed.

The scan sets use two timing sets. Shift is a 40 ns cycle with the scan inputs applied at 0 ns, the scan-outs strobed
at 5 ns and both clocks rising at 10 ns and falling at 30 ns. Capture is three 40 ns cycles with ``scan_enable``
changing only at the starts of the first and third. The stuck-at procedures pulse once at 10 and 30 ns of the second
cycle. The transition procedure ``loc`` gives ``core_clk`` two pulses in that same cycle, rising at 10 and 18.51 ns and
falling at 14.255 and 22.765 ns, so its edges need a tester that places edges to 1 ps within one cycle. Both pulses
must come from one clean source, since the 8.51 ns between their rising edges is the at-speed interval.

The boundary-scan set has one timing set of 100 ns (TCK at 10 MHz). TCK falls at 0 ns and rises at 50 ns, ``tms``,
``tdi``, ``trst_n`` and the signal inputs change at 10 ns, and ``tdo`` and the four outputs are strobed at 45 ns.
``test_mode`` and ``scan_enable`` stay at 0. Each cycle line of the file gives ``tms``, ``tdi``, ``trst_n``, the
expected ``tdo``, the value of every driven input and the expected value of every output, with ``X`` where nothing is
compared. A ``tdo`` of ``Z`` must read as released, which the tester sees as 1 through a pull-up. Where the core's
outputs are expected, the file holds ``rst_n`` at 0 and ``spi_cs_n`` at 1, so that every output of the core is 0. The
file was generated from the BSDL alone, and the replay found every strobe as expected on the netlist.

The transition set is applied at 1.08 V, the supply of the slow corner, and hot where the tester allows. The
defect size that it screens is the slack of the capture mode's ``core_clk`` paths at the test's conditions. The
figures come from the final layout of release 1.5 with the kit's cell Liberty, which the layout flow and the timed
replay read (``checks/atpg_timed/sdf.tcl``, and the same query at each corner):

.. list-table::
   :header-rows: 1

   * - corner
     - capture-mode setup slack at 8.51 ns
     - worst capture path, about
   * - slow, 1.08 V, 125 C
     - +0.353 ns (sign-off +0.682 ns)
     - 7.9 ns
   * - typical, 1.20 V, 25 C
     - +3.345 ns
     - 4.9 ns
   * - fast, 1.32 V, -40 C
     - +5.050 ns
     - 3.2 ns

The path figures are the period less the slack and the 255 ps of setup uncertainty. Sign-off reads the flow
platform's copy of the cell Liberty, whose input pins have no capacitance range, and gives the same slow path about
0.3 ns more (``runs/bscan15.rst``), so the figures above are the cautious ones. A tester adds little jitter, so on
the worst path the set fails a delay defect over about the slack plus the uncertainty: 3.6 ns at 1.20 V and 25 C,
but 0.6 ns at 1.08 V and 125 C. In the field at the slow corner a defect over about 0.35 ns breaks that path, which
is why the conditions matter.

Memory test
-----------

MBIST runs March C- on all nine SRAMs through the TAP in functional mode, with ``test_mode`` and ``scan_enable`` low.
The hand-off gives the tester's sequence as operations and as one line of pin values per TCK. Both come from a replay
of the sequence on the final netlist, in which the netlist produced the TDO values that the files expect, at
``core_clk`` 8.51 ns, ``adc_clk`` 25 ns and TCK 100 ns.

.. list-table:: Sequence, TDI and TDO hexadecimal with bit 0 shifted first
   :header-rows: 1

   * - step
     - TCK
     - TDI
     - TDO expected
   * - ``rst_n`` and ``trst_n`` low, TMS high
     - 3
     - 
     - 
   * - resets high, TMS high five times, then low to Run-Test/Idle
     - 6
     - 
     - 
   * - IR scan
     - 10
     - ``0x8`` (MBIST)
     - ``0x1``
   * - DR scan of 26 bits, Update-DR sets the request
     - 31
     - ``0x0000001``
     - 
   * - wait in Run-Test/Idle
     - 4,250
     - 
     - 
   * - DR scan of 26 bits, read-back
     - 31
     - ``0x0000001``
     - ``0x000000D``
   * - DR scan of 26 bits, Update-DR clears the request and ends MBIST
     - 31
     - ``0x0000000``
     - 

The sequence takes 4,362 TCK. In the vector file TMS, TDI and the resets change 10 ns after a rising TCK edge, and TDO
is compared at the next rising edge where a value is given. The read-back ``0x000000D`` is request 1, busy 0, done 1
and pass 1, with no fail flag. A failing SRAM clears pass and sets its fail flag, the first failing SRAM and the first
failing address (Peel-TRG interface, JTAG). With a stuck bit in SRAM 5 at address 291, for example, the status read
``0x246A205`` (memory-test script with that fault on the final netlist).

The wait counts core cycles. The replay captured the read-back 49,989 core cycles after the request's Update-DR,
within the 50,000 of the specification. In the memory-test script, which polls the status, the last poll that saw
busy came 30,646 core cycles after the request, and the first that saw done came 31,010 (release run of 1.5.2). With
other clock frequencies the number of TCK in Run-Test/Idle must put the read-back after the first poll that saw done
and within 50,000 core cycles of the request. During the test both trigger pins are 0 and the trace contents are lost, and the trace buffer
starts empty afterwards.

Hand-off views
--------------

``make views`` builds every view into ``build/views`` from the final DEF, netlist and GDS, and checks them
(``check.txt`` and ``keepout.txt`` there). ``make views-check-bad`` shows that the checks fail on faulty copies.
In the commands, ``$(PNR_RUN)`` is the router and ``$(STA_RUN)`` OpenROAD, as
``tools/tools.mk`` defines them.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - built by
   * - ``trg_chip.gds``
     - the chip with pads, seal ring and fill
     - ``make gds``, copied
   * - ``trg_chip.v``
     - final netlist with the scan chains stitched and the pads instantiated
     - ``make final``, copied
   * - ``trg_chip.lef``
     - outline, pins, every used layer blocked over the die
     - ``$(PNR_RUN) flow/abstract.tcl``
   * - ``trg_chip_pins.tsv``
     - every pad with side, order, pad instance and cell, port or supply net, direction, bond-pad centre and
       boundary cell (``none`` for a pad without one)
     - ``$(PNR_RUN) flow/abstract.tcl``, by query of the final DEF
   * - ``chains.tsv``
     - every chain element in shift order with its clock and edge
     - the scan stitch of ``make place``, copied
   * - ``trg_chip_chain_ends.tsv``
     - scan-in and scan-out port and pad, scan-out multiplexer, inversions, flops by clock, lockup latches, enable and
       test-mode ports of each chain
     - ``python3 flow/chain_ends.py``, from the chain map and the netlist
   * - ``trg_chip_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_mbist.sdc``
     - constraints of each mode, with the common file inlined
     - ``sed`` on ``constraints/MODE.sdc``
   * - ``trg_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the final layout, capacitance scaled by 1.12, 1 and 0.88
     - ``$(STA_RUN) flow/views_extract.tcl`` once, then ``$(PNR_RUN) flow/views.tcl`` for each corner
   * - ``trg_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the functional mode at each corner
     - ``CORNER=... $(PNR_RUN) flow/views.tcl``, one session a corner
   * - ``trg_chip_spares.tsv``
     - every spare cell with cell, lower-left corner, orientation, cluster, tie nets and use, and the free count
     - ``python3 flow/spare_map.py``, from the final DEF
   * - ``trg_chip_mbist_operations.tsv``, ``trg_chip_mbist_vectors.tsv``
     - the memory-test sequence by operation and by TCK
     - ``python3 checks/mbist_sim/run.py NETLIST --wait 50000 --sequence PREFIX``
   * - ``trg_chip.bsd``
     - BSDL of IEEE 1149.1-2001: ports, pin map, TAP, instructions, IDCODE, MBIST register and the 47 boundary cells
     - ``make bsdl``, by ``checks/bsdl/write_bsdl.py`` from the boundary register traced in the netlist and the pad
       order
   * - ``trg_chip_boundary_patterns.txt``
     - the boundary-scan set of the test program, one line a TCK
     - ``make bsdl-replay``, by ``checks/bsdl/replay.py`` from the BSDL alone, replayed on the netlist

The SPEFs are extracted as sign-off extracts, by OpenROAD from the final DEF read with the kit's LEFs and with the
kit's rules, and they scale only the capacitance unit, by 1.12 at the slow corner for maximum RC and by 0.88 at the
fast one for minimum RC. Compared line by line with the corner SPEFs of the last whole sign-off run on the same
layout, the three hand-off SPEFs differed only in their date. The router's own extraction of the same DEF and rules
gave 12% more capacitance in all, so it is not used.

Each timing model is written in a session with only its corner's Liberty loaded, because with several corners loaded
the fast model takes the slow corner's clock-to-output, which hides hold misses at the board or package level. The
check holds the fast model's clock-to-output below the slow one's on every output: ``trigger_threshold`` runs 2.267 to
4.072 ns at fast against 6.050 to 9.375 ns at slow. The functional SDC is read without its ``set_driving_cell`` lines,
which would be counted into every arc.

The BSDL names each pin by the first letter of its side and its order in the pin list (``W2`` is ``pmt1_high[0]``),
and lists each supply as a linkage port with all its pads. Its boundary register is traced in the netlist from the
``tdi`` pad through each cell's capture flop to the TAP, and each cell's function follows from what its flop captures.
``make bsdl-replay`` reads the file with the ``bsdl-parser`` package under the standard's grammar, compares what it
reads with what the replay reads, and then replays the file on the netlist. ``make bsdl-replay-bad`` shows that the
replay fails on copies with two cells swapped, one cell missing, and EXTEST and SAMPLE/PRELOAD codes exchanged, and
that the parser rejects a copy with a missing semicolon.

Known limitations
-----------------

- The boundary register's input cells are observe-only, so there is no INTEST, and the core keeps running on its input
  pads during EXTEST.
- One mutant of the memory test survives the bench (Verification, Known weaknesses): the SRAM wrappers' idle flag in
  the two cycles in which the test hands the SRAMs back, which no pin shows. The two that survived in the failing-SRAM
  priority are caught by the fault bench since ``50b042d``. The final-netlist memory test runs with a stuck bit in
  SRAMs 0, 4, 5, 6 and 7 in turn (``make mbist-sim``), and each reports its SRAM and address.
- The timing models cover the functional mode only. The shift, capture and mbist modes have SDC but no Liberty.
- The timing models leave out ``-through`` and ``-to`` exceptions. The crossing bounds between clocks stay inside the
  model, and the asynchronous inputs (``rst_n``, ``trst_n``, ``pps``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``) appear as
  plain setup arcs to the clock of their synchronizer, which a top level must not time as synchronous paths.
  ``test_mode`` and ``scan_enable`` have no arc, since the functional mode holds them at 0.
- The 54 port nets join each pad cell to its bond pad by overlap and have no wire, so the SPEFs carry no parasitics
  for them, as in sign-off's. Resistance is the same at every corner.
- The LEF gives each signal pin on Metal5 over its pad cell's pad pin, the layer that the router's port pins use,
  while the bond pad itself is on TopMetal2. Supply pins are the bond pads on TopMetal2.
- The stuck-at patterns of release 1.5 leave 3,291 collapsed faults that act only during shift and 323 whose test
  would need an SRAM output's value undetected. Most of the first are scan enables stuck at 0 on flops whose
  functional input reads flops behind them on their own chain, so that in the chain test's three-valued simulation
  the faulty flop's unknown value comes back to it and never clears. 12,914 detected faults are counted from the
  chain test's structure and were checked by a sample of injected faults, not one by one. Stuck-at capture is one slow pulse per pattern, and outputs are not strobed in
  capture.
- The transition patterns cover ``core_clk`` only, launch on capture. In release 1.5, 2,559 collapsed faults need an
  ``adc_clk`` launch or an input change between the pulses, 626 slow clock pins have no pattern in which a flop below
  them captures a new value (most of them behind a clock gate that is closed at the launch edge), and 13,463 were
  not tried by SAT within its limit of 3,000 faults (``runs/transition14.rst``, ``runs/bscan15.rst``). They screen gross delays. The timed replay's sample holds one path-delay pattern, for
  the worst capture path that can be sensitized (the four worse ones are false in capture mode), and no path-delay
  set is given for the tester.
- The kit's extra DRC deck, which the release leaves out above 10,000 cells, is not part of ``make signoff``. It was
  run by hand on the final GDS of release 1.3 (``runs/drc_extra.rst``); release 1.0 had 744 markers of the
  recommended pad rules Pad.kR and Pad.d1R, from the flow platform's bond pad, which 1.1 replaces with its own.
- In functional and MBIST mode an SRAM read register keeps the last word read until the next access of its macro,
  where 1.2 loaded the macro's output in every cycle. Nothing reads it between accesses.
- The MBIST status reaches the data register within 13 rising TCK edges (Peel-TRG interface, JTAG), and the request
  bit is always the one last updated. A capture soon after an Update-DR therefore shows the new request beside the
  old status, and a test program must wait 14 TCK cycles in Run-Test/Idle before a capture that must see a change.
- Under the kit's cell Liberty, which the layout closes against, hold at the fast corner of release 1.5.2 is
  +0.089 ns, below the +0.10 ns that sign-off's Liberty meets with +0.114 ns (``make liberty-slacks``).
- Checks not run: a comparison of the timing models with flat timing of the netlist and SPEF, any check of the
  LEF beyond its presence, and a check of the pad order against Peel-TRG specification, Pads (the pin list check takes
  the pad count, each port once and every supply on every side). The memory-test replay runs the cells without
  delays and at one phase between TCK and ``core_clk``.

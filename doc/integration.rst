Integration notes
=================

humahuaca sits on the sensor board between the 77 GHz transceiver and the
host. It takes the transceiver's samples on a 16-bit DDR port, is set up
over SPI, sends the displacement packets to the host on an 8-bit port with
a forwarded clock, and is tested through JTAG and full scan. These notes
give what the board and the chip's integration need. The specification
defines the behavior, the interface notes give the timing at each pin, and
the budget notes derive the margins quoted here.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - pads
     - serves
   * - VDD, VSS
     - 1.2 V
     - five of each (north 2, east 2, south 1)
     - core, SRAMs, process monitor, the pads' core side
   * - IOVDD, IOVSS
     - 3.3 V
     - one of each on every edge
     - pad drivers and receivers

The pads are characterized with IOVDD from 3.0 V to 3.6 V and VDD from
1.08 V to 1.32 V, so inputs and outputs are 3.3 V CMOS levels. The
estimated core power in the busiest part of a frame is about 80 mW at the
typical corner (67 mA), 13 mA for each VDD pad. The kit's pad files state
no supply sequence. We hold ``rst_n`` and ``trst_n`` low until both
supplies are in range.

Pads
----

59 pads: 20 on the west, 16 on the east, 17 on the north and 6 on the
south. West and east are listed from south to north, north and south from
west to east, as the layout places them.

.. list-table::
   :header-rows: 1

   * - side
     - pads in order
   * - west
     - IOVSS, IOVDD, ``rx_data[0]`` to ``rx_data[7]``, ``rx_clk``,
       ``rx_valid``, ``rx_data[8]`` to ``rx_data[15]``
   * - east
     - ``tx_clk``, ``tx_valid``, ``tx_data[0]`` to ``tx_data[3]``, VDD, VSS,
       ``tx_data[4]`` to ``tx_data[7]``, IOVDD, IOVSS, VDD, VSS
   * - north
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, IOVDD, VDD, VSS,
       ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD, VSS,
       IOVSS, ``scan_en``, ``test_mode``
   * - south
     - IOVDD, ``rst_n``, VDD, ``clk``, VSS, IOVSS

Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and
``tdo`` ``sg13g2_IOPadTriOut16mA``. Every output is timed into 10 pF.
At that load the pads' edges are 3.75 ns at the slow corner, so the board
should keep each output's load at or below 10 pF.

Power-up and reset
------------------

* Hold ``trst_n`` low at power-up. ``rst_n`` does not reset the TAP, so
  without ``trst_n`` the TAP starts in an unknown state.
* Hold ``rst_n`` low until ``clk`` runs, and then for at least 100 ns.
  ``rst_n`` asserts at once in every domain and is released through a
  synchronizer in each, so ``rx_clk`` may start later. The receive side
  opens a few ``rx_clk`` cycles after the release. Words that arrive
  before that are dropped and counted in ``RX_DROPS``, and
  ``STATUS.rx_ready`` reads 0 until then.
* Keep ``test_mode`` and ``scan_en`` low in normal use.
* ``tx_clk`` starts once ``rst_n`` is released. ``tx_valid`` and
  ``tx_data`` stay 0 until the first packet.

Configuration over SPI
----------------------

SPI is mode 0 (``spi_sclk`` idles low, the chip samples ``spi_mosi`` at the
rising edge and changes ``spi_miso`` after the falling edge). The pins are
sampled by the core clock, so ``spi_sclk`` must stay high and low for at
least 4 ``clk`` cycles each. We rate the port at 10 MHz: ``spi_miso``
changes up to 4 ``clk`` cycles (35 ns) after the falling edge, plus about
4.5 ns of pad delay into 10 pF, which leaves the host about 10 ns of setup
at 10 MHz and none at 14 MHz. We also keep ``spi_cs_n`` high for at least
4 ``clk`` cycles between transactions.

A transaction is 24 bits, MSB first, while ``spi_cs_n`` is low:

.. list-table::
   :header-rows: 1

   * - bits
     - write
     - read
   * - 23
     - 1
     - 0
   * - 22 to 16
     - address
     - address
   * - 15 to 0
     - data on ``spi_mosi``
     - data on ``spi_miso``

The data-path settings are shadowed and take effect together at the next
accepted frame. The start-up sequence is:

#. Read ``ID`` (0x00), which returns 16'h4855.
#. Write ``CAL0`` to ``CAL11`` (0x10 to 0x1B) with the calibration phases.
#. Write ``SEL0`` to ``SEL31`` (0x20 to 0x3F) with the cells to report;
   bit 15 enables an entry.
#. Write ``REF0`` to ``REF3`` (0x40 to 0x43) with the reference cells.
#. Write ``AMP_THRESHOLD`` (0x08).
#. Write 16'h0003 to ``CONTROL`` (0x01): commit and enable in one write.

The first frame accepted after the commit uses the new settings and
restarts the cell history, and ``STATUS.commit_pending`` (0x02, bit 1)
reads 1 until then. To change settings later, write the shadow registers
and then 16'h0003 again. Every write to ``CONTROL`` also writes the enable
bit, so it must carry bit 0 set while the data path should run.
``CONTROL.rx_reset`` (bit 2) and ``CONTROL.dp_reset`` (bit 3) reset the
receive port or the data path alone and keep the configuration.

Transceiver port
----------------

The transceiver forwards ``rx_clk`` at 38.4 MHz and drives ``rx_data`` and
``rx_valid`` at both of its edges. A word takes one ``rx_clk`` cycle: bits
[31:16] (I) around the rising edge and bits [15:0] (Q) around the falling
edge, with ``rx_valid`` high at both. A frame is three slots, one a
transmitter, each a header word and 512 sample words:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - header
     - [31:16] 16'hFA57, [15:8] frame number (the transceiver's frame
       period count, modulo 256), [7:2] zero, [1:0] slot 0, 1 or 2
   * - sample n (0 to 511)
     - receiver n div 128, range bin n mod 128, {I, Q} in two's
       complement

Slots 0, 1 and 2 of one frame must carry the same frame number and follow
each other without other words between them. Gaps between words are
allowed. At the port rate a frame takes 40.1 us. A slot-0 header that comes
at least 3,641 ``rx_clk`` cycles (94.8 us) after the last accepted one is
always accepted. Frames sent closer are refused whole and counted in
``OVERRUNS``.

The data must change between 1.0 ns and 5.5 ns after each ``rx_clk`` edge at
the chip's pins, board skew included. The falling-edge capture has 0.35 ns
of hold margin at the slow corner with the fast edges that the constraints
assume, and loses it with a slow clock edge, so ``rx_clk`` and the data
must have edges of 0.5 ns or faster (20 to 80%) at the pins. Route
``rx_clk`` and the data lines as one matched group.

Host port
---------

``tx_clk`` runs at 28.8 MHz (``clk`` divided by 4, 50% duty). ``tx_data``
and ``tx_valid`` change only at falling edges of ``tx_clk``, and the host
samples them at the rising edge. At the chip's pins they are stable from
at least 14 ns before each rising edge until the next falling edge, half a
period (17.4 ns) after it, less the small difference between the clock's
and the data's pad delays. The board's skew between ``tx_clk`` and the
data comes out of these windows.

A packet is 4 + 4N bytes for N enabled ``SEL`` entries, one byte each
``tx_clk`` period with ``tx_valid`` high: 8'hA5, the frame number, the
restart flag and gap, N, then each entry's 32-bit word, MSB first (the
specification's Packet and output port section). Between packets
``tx_valid`` and ``tx_data`` are 0. The first byte leaves at most 6,304
``clk`` cycles (54.7 us) after the frame's last sample, and a full packet
of 32 entries takes 132 ``tx_clk`` periods (4.6 us). A packet whose restart
bit is set starts the cell history again, so the host should not join its
displacements to the previous ones.

JTAG
----

The TAP follows IEEE 1149.1 on ``tck`` (20 MHz at most), ``tms``, ``tdi``,
``tdo`` and ``trst_n``, with a 4-bit instruction register. The chip has no
boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not provided.
``tdo`` changes at the falling edge of ``tck`` and is driven only in
Shift-IR and Shift-DR, so the chip can share a scan path with other
devices. ``tms`` and ``tdi`` are sampled 20 ns after the rising edge at the
latest, and ``tdo`` is valid 25 ns after the falling edge.

.. list-table::
   :header-rows: 1

   * - use
     - sequence
   * - identify
     - after Test-Logic-Reset the instruction is ``IDCODE``; shift 32 bits
       of DR and expect 32'h14855001
   * - memory BIST
     - load ``BIST_CTRL`` (4'b0100) and shift 2'b01 into DR; load
       ``BIST_STATUS`` (4'b0101) and shift 12 bits until bit 0 (done) is
       1; bits [11:2] are the fail bits of cube banks 0 to 5 and state
       banks 0 to 3
   * - process monitor
     - load ``MON_CTRL`` (4'b0110) and shift the window W (16 bits, W x 256
       ``clk`` cycles); load ``MON_COUNT`` (4'b0111) and shift 17 bits
       until bit 16 (valid) is 1; bits [15:0] count the monitor's output
       edges over the window

The BIST runs March C- on all ten banks at once, ten operations a word, so
it takes at least 5,120 ``clk`` cycles (about 45 us) for the 512-word
banks. It overwrites both memories. Leaving it resets the data path, and
the next packet carries the restart flag. ``BIST_CTRL`` with bit 1 set, or
``trst_n``, aborts it.

The monitor frequency is the count divided by the window time. At wafer
sort, W = 1000 gives a window of 256,000 cycles (2.22 ms) and keeps a
10 MHz output below the counter's saturation at 65,535. Shifting 0 into
``MON_CTRL`` stops the monitor.

Scan test
---------

Full scan has eight chains of equal length (within one flop), on the data
pads:

.. list-table::
   :header-rows: 1

   * - pin
     - scan test use
   * - ``test_mode``
     - 1 for the whole test
   * - ``scan_en``
     - 1 to shift, 0 to capture
   * - ``clk``
     - test clock, 20 MHz (50 ns) in shift
   * - ``rx_data[7:0]``
     - scan inputs of chains 0 to 7
   * - ``tx_data[7:0]``
     - scan outputs of chains 0 to 7
   * - ``rst_n``
     - held high during shift

In test mode the receive domain runs on ``clk`` through the test clock mux,
so every scanned flop shifts on one clock. Each reset is taken straight from
the ``rst_n`` pad, and the SPI-issued resets are off, so no flop can clear
another during shift. The TAP is not scanned and keeps ``tck``. Inputs are
timed with a 20 ns input delay and outputs with 25 ns, as for JTAG. With
about 6,400 flops a chain holds about 800, so one load takes about 40 us.

Process monitor corner
----------------------

The ring-oscillator process monitor occupies the core's southwest corner,
249.60 um by 249.48 um, beside the south end of the west pad row. Its view
blocks Metal1 to Metal5 and their vias over the whole area, and a further
10 um margin keeps cells away. Only the core grid's TopMetal1 and
TopMetal2 cross it. The monitor is read only through ``MON_CTRL`` and
``MON_COUNT``, and nothing outside the chip connects to it.

Hand-off views
--------------

``make views`` writes the views for chip integration into ``build/views/``.
Every view but the GDS is written by the router from the database of the
routed layout after the ECO round, the same layout that the GDS is streamed
from, so a new layout rebuilds them all. The chip is the cell
``humahuaca`` in each view.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner or mode
     - made by
   * - ``humahuaca.gds``
     - the chip with seal ring, pad ring, bond pads and fill
     - none
     - a copy of the merged and filled GDS
   * - ``humahuaca.lef``
     - one macro the size of the die, with a pin on each bond pad (a supply
       pin has a port on each of its pads) and an obstruction over each
       metal layer in use
     - none
     - the router's abstract writer, with occupied layers blocked whole
   * - ``humahuaca.v``
     - the netlist without supply connections and without the cells that
       have no logic (bond pads, corners, pad fillers, fill and antenna
       diodes), as the routed netlist
     - none
     - ``write_verilog -remove_cells``
   * - ``humahuaca_pg.v``
     - the netlist with every cell and its supply connections, for LVS
     - none
     - ``write_verilog -include_pwr_gnd``
   * - ``humahuaca_func.sdc``, ``humahuaca_shift.sdc``,
       ``humahuaca_mbist.sdc``
     - the constraints of one mode, flat and with propagated clocks
     - ``func``, ``shift``, ``mbist``
     - the timer reads the mode's constraints with the clock tree built
       and writes them back (``write_sdc``)
   * - ``humahuaca.spef``
     - parasitics of every signal net
     - nominal
     - extraction with the flow's rules
   * - ``humahuaca_slow_1p08V_125C.lib``,
       ``humahuaca_typ_1p20V_25C.lib``,
       ``humahuaca_fast_1p32V_m40C.lib``
     - a timing model of the chip at its pins: clock tree delays, setup
       and hold checks of the inputs, clock-to-output arcs, pin
       capacitance and the pads' limits
     - ``func``, one file a corner
     - ``write_timing_model``, in a session of the corner's own

The constraints are written by the timer rather than copied. Each mode's
file is then self-contained, with every name resolved for the flat
netlist, and needs neither the shared constraint file nor the Tcl
variable that selects the mode. The reason for each exception is given in
the project's constraints, which stay the source.

Each timing view is written in a session that has loaded only the libraries
of its own corner (cells, pads, SRAMs and monitor). With several corners
loaded, the fast view would take the slow corner's delays and hide hold
faults at the board. The views model the functional mode, and their arcs
start at the pad with no driver, since the driving cell of the constraints
stands for the board.

The setup, hold and pulse width checks and the minimum periods include the
constraints' 5% derates, and the minimum periods the setup uncertainty too.
The clock tree and clock-to-output delays are not derated. The timer leaves
out exceptions that end at a pin, so the multicycle paths to ``tx_data``
and ``tx_valid`` are not in the views. Their clock-to-output arcs give the
delay from the ``clk`` edge at which ``tx_clk`` falls, the only edge at
which those outputs change.

The flow's extraction rules hold one nominal model, so one SPEF is handed
over and every timing view is computed with it. The sign-off extracts its
own parasitics for each corner.

In the LEF, the obstruction on TopMetal2 covers the whole pad ring, bond
pads included, and the pins lie on top of it. A package or placement tool
takes the pins as the bond openings. The supply pins are written with
direction INPUT and ``tdo`` with OUTPUT, although its pad can be
tristated.

Integration notes
=================

humahuaca sits on the sensor board between the 77 GHz transceiver and the
host. It takes the transceiver's samples on a 16-bit DDR port, is set up
over SPI, and sends the displacement packets to the host on an 8-bit port
with a forwarded clock. It is tested through full scan and a JTAG TAP,
which also starts the memory BIST and reads the process monitor at wafer
sort. These notes give chip integration and the package, board and test
teams what they need for releases 1.2 to 1.7. The specification defines the
behavior, the interface notes give the timing at each pin, and the budget
notes derive the margins that these notes rely on.

Release 1.2 is revision 2 of the chip (section Revision 2). From release
1.7 every level, revision 2 included, is laid out from its own sources on
its own base layers; the pins, pads, die and timing at the pins of release
1.1's die are unchanged. Release 1.1 is commit 80c85ad and release 1.0
commit 1c9d729. None of them is signed
off: each sign-off ends SIGNOFF OPEN on the same two rows, which are listed
with the known weaknesses at the end of these notes.

Revision 2
----------

Revision 2 changes the function in three places (specification, section
Revision 1, lists where revision 1 differs):

* The tracker no longer takes a reference cell that slipped in the frame.
  A wrong slip call on a reference turned every channel of the next frame
  by a whole turn scaled by R[g].
* Packet byte 2 carries n in bits 6 to 4, the number of reference results
  that formed the motion term from this frame (0 to 4). Revision 1 sends 0
  there.
* ``IDCODE`` reads 32'h24855001 (version 2), and the new read-only SPI
  register ``REVISION`` at 0x0A reads 16'h0002. Revision 1 reads 0 at 0x0A,
  as at every unused address.

Host software reads ``REVISION`` once after power-up, before it trusts bits
6 to 4 of byte 2. A test program reads the version field of ``IDCODE``.
Pins, pads, timing at the pins, power and the board requirements are those
of release 1.1.

Revision 2 is a full layout of its own on release 1.1's die, with the same
pads in the same places. Releases 1.2 to 1.6 built it as a metal-only
change of release 1.1 through the spare cells; release 1.7 changes the
base layers of every level, so that route is no longer taken.

Speed grade 134.4 MHz
---------------------

Release 1.3 is revision 2 at 134.4 MHz, seven times the transceiver's
19.2 MHz sample rate, in the same package as releases 1.1 and 1.2: the
same die, pads, pin order and bond pads, so a board and its package take
either grade. It is a new layout, not a mask change of release 1.2. The
specification's section Speed grade 134.4 MHz gives its figures; for the
board and the host it changes these:

* Clock source. ``clk`` is 134.4 MHz (7.4405 ns), 3.5 times ``rx_clk``,
  with the same input pad, levels and duty cycle as at 115.2 MHz. A board
  that derives it from the transceiver's 19.2 MHz reference multiplies by
  seven; any source within the period serves, since ``clk`` and
  ``rx_clk`` are asynchronous inside the chip.
* ``tx_clk`` runs at 33.6 MHz (``clk`` / 4). ``tx_data`` and ``tx_valid``
  still hold 14 ns of setup to the rising edge at the host into 10 pF;
  hold against the rising edge is about 14 ns as before. Inside the
  chip ``tx_clk`` passes one delay cell after its divider, so its edges
  come about 0.6 ns (slow) to 0.3 ns (fast) later than at release 1.2
  relative to the data.
* SPI. ``spi_sclk`` high and low for at least 5 ``clk`` cycles (37.2 ns,
  at most 13.4 MHz). The rated 10 MHz and the host software of release
  1.2 need no change.
* Process monitor. A ``MON_CTRL`` window of W counts over W x 256 x
  7.4405 ns; the test program converts ``MON_COUNT`` to a frequency with
  the grade's period.
* Frames. The transceiver may send slot-0 headers down to 3,641
  ``rx_clk`` cycles apart, as at 115.2 MHz, and the grade accepts them
  down to 3,341, which the testbench's ``gap`` run sends.
* Resets. ``CONTROL.rx_reset`` and ``CONTROL.dp_reset`` last 119 ns.

Telling the grades apart. The grade has revision 2's registers, so
``IDCODE`` reads 32'h24855001 and ``REVISION`` 16'h0002 at either grade,
and nothing that the host or the TAP can read tells them apart. The grade
is marked on the package and has its own test program, which runs the
core at 134.4 MHz at sort and final test. A board built for 134.4 MHz must
take parts of the 134.4 MHz marking; a 115.2 MHz part is only specified at
115.2 MHz.

Power. The virus power and static drop of the grade are in the release
record of release 1.3 and the power grid document (Decoupling at 134.4
MHz); the supplies and their pads are those of release 1.1.

Derivative with 256 range bins
------------------------------

Release 1.4 adds the derivative ``humahuaca_256``, revision 2's function
over a range window of 256 bins, for long spans (specification, section
Derivative with 256 range bins). It is a new layout on a larger die with
the same 59 pads in the same order, so it needs a package and a board
footprint of its own, while the board's signals, supplies and loads are
those of release 1.2.

.. list-table:: Derivative against release 1.2
   :header-rows: 1

   * - item
     - release 1.2
     - derivative
   * - die
     - 2,324.70 um square
     - 2,521.26 um square (6,356,752 um2)
   * - core
     - 1,610.40 x 1,614.06 um at (353.28, 355.32)
     - 1,809.60 x 1,810.62 um at (353.28, 355.32)
   * - bond pads
     - table ``doc/pinout.rst``
     - same order, on the larger ring: ``doc/pinout_d256.rst`` (``make
       pinout-d256``)
   * - cube banks
     - six ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - six ``RM_IHPSG13_1P_512x32_c2_bm_bist``, one west column of R0/MX
       pairs at x 432.96 to 849.60 um, y 691.74 to 2,100.24 um
   * - state banks
     - four ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - four ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, one column flush with
       the east and north core edges at x 1,378.08 to 2,162.56 um, y
       642.60 to 2,162.20 um
   * - process monitor
     - southwest core corner
     - the same corner, (353.28, 355.32) to (602.88, 604.80)
   * - ``IDCODE``, ``REVISION``, ``ID``
     - 32'h24855001, 16'h0002, 16'h4855
     - 32'h14856001, 16'h0100, 16'h4856
   * - ``SEL`` and ``REF`` fields
     - [15] enable, [10:7] angle, [6:0] bin
     - [15] enable, [11:8] angle, [7:0] bin
   * - frame from the transceiver
     - 3 x 513 words, slot-0 headers at least 3,641 ``rx_clk`` cycles
       apart
     - 3 x 1,025 words, at least 7,225 ``rx_clk`` cycles apart (188.2 us)
   * - ``spi_sclk``
     - high and low for at least 4 ``clk`` cycles (at most 14.4 MHz)
     - at least 5 ``clk`` cycles (43.4 ns, at most 11.5 MHz; 10 MHz rated)
   * - virus power, static drop
     - 45.35 mW; 0.29% and 0.33%
     - 46.55 mW; 0.30% (VDD) and 0.36% (VSS) against 1.6%
   * - memory BIST
     - 5,128 ``clk`` cycles from begin to the data-path reset
     - 10,248 cycles, the state banks' 1,024 words; the cube banks
       take part below address 512
   * - scan
     - eight chains of 806 and 807 flops
     - eight chains of 820 and 821 flops (6,564 scan flops)

The clocks and their pads are release 1.2's (``clk`` 115.2 MHz, ``rx_clk``
38.4 MHz, ``tck`` up to 20 MHz, ``tx_clk`` at ``clk`` / 4), and so are the
port budgets at the pins (section Board loads and port budgets). Inside
the chip the state banks' clock pins take an earlier branch of the tree,
0.72 to 0.78 ns before their read flops at slow, which the host never
sees. Host software reads ``ID`` or ``REVISION`` to tell the derivative
from release 1.2, and a test program the version and part fields of
``IDCODE``. A frame takes 80.08 us at the port rate, and the host receives
a packet about every 188 us at the shortest spacing, against 95 us. The
test program's BIST time doubles, and a scan pattern takes 821 shift
cycles.

Low-power version
-----------------

Release 1.5 adds the low-power version ``humahuaca_lp``, revision 2's
function with clock gates on the data registers (specification, section
Low-power version). It is a new layout of every layer on release 1.1's die
with the same 59 pads in the same order, so a board and its package take
it in place of revision 2. Pins, timing at the pins, board loads, supplies
and the host's software are revision 2's.

.. list-table:: Low-power version against release 1.2
   :header-rows: 1

   * - item
     - release 1.2
     - low-power version
   * - virus power (sign-off, typical corner)
     - 45.35 mW
     - 36.36 mW
   * - idle power (configured, no frames, ``tck`` stopped; the
       project's own power run)
     - 24.70 mW
     - 11.31 mW
   * - static drop at the virus power
     - 0.29% and 0.33%
     - 0.26% (VDD) and 0.28% (VSS) against 1.6%
   * - decap on the die
     - 1,025 pF
     - 415 pF
   * - clock gates
     - 79
     - 123
   * - scan
     - eight chains of 806 and 807 flops
     - eight chains of 809 and 810 flops (6,473 scan flops)
   * - ``IDCODE``, ``REVISION``, ``ID``
     - 32'h24855001, 16'h0002, 16'h4855
     - the same

The registers read as revision 2's, so host software cannot tell the two
apart and needs no change. The package marking and the test program tell
them apart; a test program sees the longer scan chains at once, and its
scan patterns are the level's own. The supply can be sized for the lower
virus power, and the board's decoupling is unchanged, since the die's own
decap is derived for the lower charge at each clock edge (power grid
notes, Low-power version).

Pads
----

The chip has 59 pads: 20 on the west side (receive port), 17 on the north
(SPI, JTAG and test), 16 on the east (output port) and 6 on the south
(clock and reset). Each pad cell has a 70 um bond pad on its outer side,
and an ``sg13g2_Corner`` cell without a bond pad fills each corner of the
ring. Coordinates are in um from the lower left corner of the die, whose
size is given in the specification's Floorplan section. Pads are numbered
clockwise from the south end of the west side.

The tables below are generated from the final DEF by
``scripts/pinout.py`` (``make pinout``). The script fails unless every bond
pad sits on its pad cell's side, its centre matches a port of its net in
the DEF, each side holds the pads of the layout settings in their order,
and the four corner cells are in place.

.. include:: pinout.rst

Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and ``tdo``
``sg13g2_IOPadTriOut16mA``. The kit's netlist of the input pad holds only
its protection diodes and level shifter, so no input has a pull resistor
and an open input floats. The board must therefore drive or pull every
input. In particular:

* ``test_mode`` and ``scan_en`` are pulled low, which is normal operation.
* ``trst_n`` is pulled low, and the JTAG probe drives it high while it
  uses the TAP.
* ``tms`` and ``tdi`` are pulled high, as IEEE 1149.1 expects of an idle
  scan path.
* ``tdo`` is high impedance outside Shift-IR and Shift-DR, so the scan
  path needs the usual pull-up at the probe.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - serves
   * - VDD, VSS
     - 1.2 V
     - core, SRAMs, process monitor and the pads' core side
   * - IOVDD, IOVSS
     - 3.3 V
     - pad drivers and receivers

The supply pad table above gives the pads of each supply. Each core
supply pad feeds the core ring through a stub of its own (power grid
notes, section Pad feeds). The IOVDD and IOVSS pads, one of each on every
side, feed the pad ring's own supply, which runs through the corner and
filler cells. The pads are timed with IOVDD at 3.0 V at the slow corner
and 3.6 V at the fast one (budget notes, corner table), so the inputs and
outputs are 3.3 V CMOS levels. The kit's pad files state no supply
sequence. We hold ``rst_n`` and ``trst_n`` low until both supplies are in
range. The board must hold VDD at 1.2 V at the pins. The die's decap
keeps the first droop after a ``clk`` edge, static drop included, within
10% of VDD, so the cells never see less than the slow corner's 1.08 V
(power grid notes, section Decoupling).

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The sign-off takes power at the typical corner over the pass window of the
power-virus workload, the busiest part of a frame, and the static drop
with the five feed points of each core rail. The figures are kept in this
one table:

.. list-table:: Core power and static drop, typical corner
   :header-rows: 1

   * - figure
     - value
     - run
   * - core power over the pass window
     - 45.34 mW (37.8 mA at 1.2 V)
     - release 1.1
   * - worst static drop on VDD
     - 3.49 mV (0.29%)
     - release 1.1
   * - worst static drop on VSS
     - 3.94 mV (0.33%)
     - release 1.1

The limit is the specification's (section Power grid). The figures leave
out glitch power, since the activity comes from a simulation without cell
delays, and the process monitor's power is only what its Liberty view
states. The pads' own current is not included, and IOVDD and IOVSS were
not analysed. No dynamic drop, peak current or current density was
simulated. From release 1.1 the core holds 1,025 pF of decap cells in the
base layers, derived from the figures above (power grid notes, section
Decoupling), in addition to about 490 pF that the logic cells and wires
give at rest.

Spare cells
~~~~~~~~~~~

The base layers of every level hold groups of spare cells for metal
fixes, so that a logic fix after tapeout needs new metal and via masks
only (36 groups of 18 cells in release 1.1's function, the grade and the
low-power version, 46 in revision 2 and 41 in the derivative, in release
1.7). The mix and reach are derived in the budget notes (section Spare
cells). Every unused spare input is tied low by a tie cell of its group,
outputs are open, and the spare flop is held in reset. A fix takes the
nearest group's cells, moves their inputs off the tie nets and routes them
on Metal2 to Metal5. The spares are in no scan chain, so a spare flop used
in a fix is not scanned. No level of release 1.7 uses a spare, and every
named cell lies within 200 um of a group.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - source
     - clocks
   * - ``clk``
     - south
     - board oscillator
     - the core, the SPI sampling, the output port, the BIST and the
       monitor count; scan shift and capture in test mode
   * - ``rx_clk``
     - west
     - the transceiver, forwarded with ``rx_data`` and ``rx_valid``
     - the receive capture at both edges and the FIFO's write side;
       replaced by ``clk`` in test mode
   * - ``tck``
     - north
     - JTAG probe or tester
     - the TAP alone
   * - ``tx_clk``
     - east, output
     - divided from ``clk`` in the output port
     - nothing inside; forwarded to the host with ``tx_data`` and
       ``tx_valid``

The periods are given in the specification's section Clocks, resets and
modes. The three input clocks are mutually asynchronous, so the board needs
no phase relation between them. ``tx_clk`` runs whenever ``clk`` runs and
``rst_n`` is high.

Power-up and reset
------------------

The minimum length of each reset is given in the reset table of the
specification's section Clocks, resets and modes.

* ``trst_n`` must be low at power-up. ``rst_n`` does not reset the TAP, so
  without ``trst_n`` the TAP starts in an unknown state and may drive
  ``tdo``.
* ``rst_n`` is held low until ``clk`` runs and then for at least its
  minimum length. It asserts at once in every domain and is released
  through a synchronizer in each, so ``rx_clk`` may start later.
* Counting rising ``rx_clk`` edges from the rise of ``rst_n``, a word
  whose rising-edge half comes at the first two is lost and not counted,
  one at the third is dropped and counted in ``RX_DROPS``, and words from
  the fourth on enter the FIFO. ``STATUS.rx_ready`` reads 0 until the
  FIFO's write side has opened.
* ``tx_clk`` starts once ``rst_n`` is released. ``tx_valid`` and
  ``tx_data`` stay 0 until the first packet.
* ``CONTROL.rx_reset`` and ``CONTROL.dp_reset`` are issued by the chip
  with their own length and need nothing from the board.

Board loads and port budgets
----------------------------

Every budget is given at the chip's pins, board skew included.

.. list-table::
   :header-rows: 1

   * - ports
     - timed against
     - budget at the pins
     - board load
   * - ``rx_data[15:0]``, ``rx_valid``
     - both edges of ``rx_clk``
     - input delay 5.5 ns max and 1.0 ns min after each edge
     - edges of 0.5 ns or faster (20 to 80%), clock included
   * - ``tx_data[7:0]``, ``tx_valid``
     - rising edge of ``tx_clk``
     - output delay 14 ns
     - 10 pF, ``tx_clk`` too
   * - ``tms``, ``tdi``
     - rising edge of ``tck``
     - input delay 20 ns
     - none
   * - ``tdo``
     - falling edge of ``tck``
     - output delay 25 ns
     - 10 pF, the specification's (section Board loads)
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - sampled by ``clk``
     - high and low times of the specification's SPI section
     - none
   * - ``spi_miso``
     - falling edge of ``spi_sclk``
     - see below
     - 10 pF, the specification's (section Board loads)
   * - ``rst_n``, ``trst_n``, ``test_mode``, ``scan_en``
     - none
     - static or asynchronous
     - none

*Receive port.* The data window holds at both edges of ``rx_clk``. The
falling-edge capture keeps its hold margin at the slow corner only with
fast edges, because a slower ``rx_clk`` edge delays its clock through the
input pad (budget notes, section Receive port). We route ``rx_clk`` and
the data lines as one matched group.

*Output port.* ``tx_data`` and ``tx_valid`` change only at falling edges
of ``tx_clk``, and the host samples them at the rising edge. At the pins
they are stable from the output delay before each rising edge until the
next falling edge, less the small difference between the clock's and the
data's pad delays. The board's skew between ``tx_clk`` and the data comes
out of these windows, so the board keeps the clock and data traces matched
in length and load. The pads' edges at the board load are given in the
budget notes (section Output port), and the sign-off does not judge the
output slew there.

*SPI.* ``spi_miso`` changes up to 4 ``clk`` cycles (34.7 ns) after the
falling edge of ``spi_sclk``, and its pad adds about 4.5 ns into 10 pF at
the slow corner. At the specification's rated rate this leaves the host
about 10 ns of setup before the next rising edge, and at the highest rate
that the sampling allows it leaves none, so the board must keep to the
rated rate. ``spi_cs_n`` stays high for at least 4 ``clk`` cycles between
transactions.

*JTAG.* ``tms`` and ``tdi`` are captured at the rising edge of ``tck``
that follows their input delay. ``tdo`` changes at the falling edge, and
its budget ends at the probe's next rising edge.

Configuration over SPI
----------------------

The SPI transaction and the register map are defined in the
specification's sections SPI and Register map. The data-path settings are
shadowed and take effect together at the next accepted frame. The start-up
sequence is:

#. Read ``ID`` and compare it with the value of the register map.
#. Write ``CAL0`` to ``CAL11`` with the calibration phases.
#. Write ``SEL0`` to ``SEL31`` with the cells to report, setting the enable
   bit of each entry in use.
#. Write ``REF0`` to ``REF3`` with the reference cells.
#. Write ``AMP_THRESHOLD``.
#. Write ``CONTROL`` with commit and enable set, in one write.

``STATUS.commit_pending`` reads 1 until the first accepted frame takes the
new settings, and that frame restarts the cell history. To change settings
later, the host writes the shadow registers and commits again. Every write
to ``CONTROL`` also writes the enable bit, so it must carry enable set
while the data path should run.

The transceiver's frames and the packets to the host are defined in the
specification's sections Receive port, Header word and Packet and output
port. A frame that comes closer to the last accepted one than the
spacing in the section Throughput may be refused whole and counted in
``OVERRUNS``, so the transceiver's frame period must respect that spacing.
A packet whose restart bit is set starts the cell history again, and the
host must not join its displacements to the earlier ones. A packet cut
short by ``CONTROL.dp_reset`` is shorter than its byte 3 announces, and
the host discards it.

Scan test
---------

Full scan has eight chains. Each starts at the core side of an
``rx_data`` pad and ends at the scan-out multiplexer in front of the
``tx_data`` pad of the same bit. In test mode the receive domain runs on
``clk`` through the test clock mux, so every scanned flop shifts on one
clock. Each reset is taken straight from the ``rst_n`` pad and the
SPI-issued resets are off, so no flop can clear another during shift. The
TAP is not scanned and keeps ``tck``, and the SRAMs and the process
monitor are not on the chains.

.. list-table:: Scan pins
   :header-rows: 1

   * - pin
     - scan test
   * - ``test_mode``
     - 1 for the whole test
   * - ``scan_en``
     - 1 to shift, 0 to capture
   * - ``clk``
     - shift and capture clock, at the shift period of the specification's
       clock table
   * - ``rx_data[7:0]``
     - scan inputs of chains 0 to 7
   * - ``tx_data[7:0]``
     - scan outputs of chains 0 to 7
   * - ``rst_n``
     - high during shift
   * - ``trst_n``
     - low, which holds the TAP in reset

.. list-table:: Scan chains (scan stitch and netlist shift simulation of the eighth whole sign-off)
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - flops
     - falling-edge flops at the head
     - shift delay (cycles)
   * - 0
     - ``rx_data[0]``
     - ``tx_data[0]``
     - 807
     - 3
     - 806
   * - 1
     - ``rx_data[1]``
     - ``tx_data[1]``
     - 807
     - 2
     - 806
   * - 2
     - ``rx_data[2]``
     - ``tx_data[2]``
     - 807
     - 2
     - 806
   * - 3
     - ``rx_data[3]``
     - ``tx_data[3]``
     - 807
     - 2
     - 806
   * - 4
     - ``rx_data[4]``
     - ``tx_data[4]``
     - 807
     - 2
     - 806
   * - 5
     - ``rx_data[5]``
     - ``tx_data[5]``
     - 807
     - 2
     - 806
   * - 6
     - ``rx_data[6]``
     - ``tx_data[6]``
     - 807
     - 2
     - 806
   * - 7
     - ``rx_data[7]``
     - ``tx_data[7]``
     - 806
     - 2
     - 805

Each chain begins with the receive port's falling-edge capture flops,
which take the scan input at the falling edge of ``clk``. The tester
applies each scan input bit at most 20 ns after the rising edge of
``clk`` and holds it until the next rising edge. The scan outputs are valid
25 ns after the rising edge and hold until the next one, so they are
strobed in the second half of the period. A bit applied in one cycle
appears at the scan output after the shift delay of its chain, one cycle
less than its length because the head flops take it half a cycle early.

Capture takes three vectors, so that ``scan_en`` changes only while
``clk`` is low and inside the 20 ns after the rising edge that the shift
constraints check (specification, section Test). In the first vector
``scan_en`` falls and the pattern's free inputs are applied, and the outputs
are strobed. The second pulses ``clk`` once, or pulses ``rst_n`` low with
``clk`` held low in a reset pattern. In the third ``scan_en`` rises and the
last flop of each chain is strobed on ``tx_data``, and the unload of the
remaining positions overlaps the next pattern's load. The falling-edge
flops at the chain heads take the second vector's receive inputs at its
falling edge, after the rising-edge flops have captured. The shift mode of
the constraints times capture at the shift period, so no at-speed capture
is timed, and transition faults are not targeted.

The SRAMs are not bypassed in test mode. The flops at their outputs
capture read data that the patterns cannot know, so every expected bit
that depends on it, and any other unknown, is an X (masked) in the pattern
files, never a guess.

Test patterns
~~~~~~~~~~~~~

``make patterns`` writes each level's stuck-at program in STIL (IEEE 1450)
into the ``patterns`` folder of the level's build folder
(``build/patterns/humahuaca.stil``, ``build/rev2/patterns/humahuaca_rev2.stil``,
``build/g134/patterns/humahuaca_134.stil``,
``build/d256/patterns/humahuaca_256.stil``,
``build/lp/patterns/humahuaca_lp.stil``), from the netlist of the level's
signed-off DEF and its own chains. ``make views`` and the levels' view targets build them too.
The files are generated, not kept in the repository.

.. list-table:: STIL timing (waveform table ``scan``)
   :header-rows: 1

   * - signal
     - waveform
   * - period
     - 50 ns (20 MHz)
   * - ``clk``
     - ``P``: rises at 0 ns, falls at 25 ns; ``0``: low
   * - other inputs
     - applied at 10 ns
   * - outputs
     - strobed at 40 ns (``L``, ``H``), ``X`` not compared

The program begins with a setup vector (``test_mode`` 1, ``trst_n`` 0,
``scan_en`` 1), one vector with ``rst_n`` low and one with it high again,
then the chain test, which shifts 0011... through all eight chains three
chain lengths long and compares the last two. Each scan pattern is a
``load_unload`` call followed by ``capture`` or ``reset_capture``, and a
final ``load_unload`` unloads the last pattern. The figures of every level
(faults by class, coverage, patterns, the sort program's time and the
units of lowest coverage) are in ``doc/test_patterns.rst``, which the
release run generates.

Wafer sort program
~~~~~~~~~~~~~~~~~~

#. Continuity and parametric tests of every pad, in the tester's own time.
   The pad drivers are outside the stuck-at fault list.
#. Chain test, with ``test_mode`` 1 and ``trst_n`` 0.
#. Scan patterns.
#. ``rst_n`` pulse with ``test_mode`` 0, then March C- from the TAP
   (section Memory BIST) with ``clk`` at the level's frequency.
#. ``IDCODE`` from Test-Logic-Reset, compared with the level's value.
#. Process monitor count with W = 1000 (section Process monitor count).

.. list-table:: Sort program time by level (release 1.6 run, make patterns at commit 4485444; TAP at 10 MHz, BIST and monitor on ``clk``)
   :header-rows: 1

   * - level
     - chain test
     - scan patterns
     - March C- from the TAP
     - ``IDCODE``
     - monitor count
     - total
   * - ``humahuaca``
     - 121.2 us
     - 25.434 ms
     - 56.4 us
     - 4.5 us
     - 2.246 ms
     - 27.862 ms
   * - ``humahuaca_rev2``
     - 121.2 us
     - 25.798 ms
     - 56.4 us
     - 4.5 us
     - 2.246 ms
     - 28.227 ms
   * - ``humahuaca_134``
     - 121.2 us
     - 26.487 ms
     - 50.1 us
     - 4.5 us
     - 1.929 ms
     - 28.591 ms
   * - ``humahuaca_256``
     - 123.3 us
     - 26.368 ms
     - 100.9 us
     - 4.5 us
     - 2.246 ms
     - 28.843 ms
   * - ``humahuaca_lp``
     - 121.7 us
     - 29.796 ms
     - 56.4 us
     - 4.5 us
     - 2.246 ms
     - 32.225 ms

The chain test is three chain lengths and three setup vectors at 50 ns. A
scan pattern takes its load (the longest chain) and three capture vectors,
and the last pattern's unload is one more load. March C- is ten operations
on each word of the deepest bank (512 words, 1,024 in the derivative) with
120 ``tck`` cycles of TAP access, ``IDCODE`` 45 ``tck`` cycles, and the
monitor count a window of 256,000 ``clk`` cycles with two TAP accesses.
The continuity and parametric tests are not counted.

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instruction codes and data registers are defined in the specification's
section TAP. The chip has no boundary-scan register, so EXTEST and
SAMPLE/PRELOAD are not provided. In a board's scan path the chip offers
``IDCODE`` and ``BYPASS`` only.

.. list-table::
   :header-rows: 1

   * - instruction
     - use
   * - ``IDCODE``
     - selected after Test-Logic-Reset; identifies the chip at wafer sort
       and on the board
   * - ``BIST_CTRL``
     - starts or aborts the memory BIST
   * - ``BIST_STATUS``
     - reads the BIST result word
   * - ``MON_CTRL``
     - sets the monitor's count window and starts a count
   * - ``MON_COUNT``
     - reads the monitor count and its valid bit
   * - ``BYPASS``
     - every other code

The BIST and the monitor count both run on ``clk`` in functional mode, so
both procedures below need ``test_mode`` and ``scan_en`` low, ``rst_n``
high and ``clk`` running. Data registers shift least significant bit
first.

Memory BIST
~~~~~~~~~~~

#. Reset the TAP with ``trst_n`` (or five ``tck`` cycles with ``tms``
   high), shift the ``IDCODE`` register and compare it with the
   specification's value.
#. Load ``BIST_CTRL`` and shift a word with the start bit set and the
   abort bit clear. Update-DR starts March C- on all ten banks.
#. Wait at least 5,120 ``clk`` cycles, the 512 words of the deepest bank
   times the ten operations of March C- on each word.
#. Load ``BIST_STATUS`` and shift its 12 bits until done or aborted reads
   1, then compare the word with the table below.

``trst_n``, Test-Logic-Reset and the abort bit abort the run, and ``rst_n``
stops it and clears its status, so none of them may occur while it runs.
The BIST overwrites both memories and leaves the data path reset, so the
next packet after it carries the restart flag. In the netlist simulation
of the eighth whole sign-off the result read done 5,293 ``clk`` cycles
after the start, with the polling through the TAP included.

.. list-table:: ``BIST_STATUS`` results
   :header-rows: 1

   * - word
     - meaning
   * - 12'h001
     - done, every bank passed; the wafer sort pass value
   * - done with any fail bit set
     - done, and each set fail bit names a failing bank (bit fields in the
       specification's section TAP)
   * - 12'h002, or aborted with fail bits
     - aborted; the fail bits hold what the run had found, and the run does
       not count as a pass
   * - 12'h000
     - running, not started since ``rst_n``, or captured before the result
       of the last start is held (read again)

Process monitor count
~~~~~~~~~~~~~~~~~~~~~

The monitor's output is counted over a window of W x 256 ``clk`` cycles,
where W is the value shifted into ``MON_CTRL``. At wafer sort we use
W = 1000, a window of 256,000 cycles (2.22 ms at the functional clock), in
which an output at the 10 MHz limit gives 22,222 edges, well below the
saturation of the 16-bit count.

#. Load ``MON_CTRL`` and shift W. Update-DR enables the monitor and starts
   the count.
#. Wait at least W x 256 ``clk`` cycles.
#. Load ``MON_COUNT`` and shift its 17 bits until the valid bit reads 1.
#. Load ``MON_CTRL`` and shift 0, which stops the monitor.

The monitor frequency is the count times the ``clk`` frequency divided by
256 W, so the tester must know its ``clk`` frequency. We run ``clk`` at
its functional frequency, at which each high and low level of the monitor
output lasts several ``clk`` cycles, as the synchronizer needs. A count of
16'hFFFF is saturated and asks for a shorter window. The monitor is a
black box in this release, and no expected count or limit is given.

Process monitor corner
----------------------

The ring-oscillator process monitor occupies the core's southwest corner,
249.60 um by 249.48 um, beside the south end of the west pad row. Its view
blocks Metal1 to Metal5 and their vias over the whole area, and a further
10 um margin keeps cells away. Only the core grid's TopMetal1 and
TopMetal2 cross it. The GDS holds only the monitor's abstract (pins and
blockages), so its layout must be placed into the cell ``process_monitor``
at chip integration. The DRC and LVS of release 1.0 have not seen it.

Open items and known weaknesses
-------------------------------

The two open rows of the sign-off:

* ``tdo``'s tristate pad sees 10.25 pF, the specification's board load and
  the pad pin's own 0.25 pF. Every tristate pad of the kit has 0.17 to
  0.34 pF of its own and tables that end at 10 pF. A ``tdo`` load of
  9.75 pF or less on the board keeps the pad inside its tables.
* The routing layer check reports the 41 signal ports above Metal5. They
  are the kit's bond pads on TopMetal2, and the project's own target check
  finds no signal or clock wire above Metal5. The row is listed as a fault
  of the check.

Known weaknesses of the verification and of what the sign-off covers:

* One control mutant survives in the unwrapper, bank 3's write select
  stuck at 1. Each extra write lands on a word between its last read and
  its genuine write-back, and no input was found that shows it at the
  ports (run record Mutant 107 in the state banks' write enable).
* The equivalence checks compare with ``scan_en`` and ``test_mode`` at 0.
  305 of the 21,654 compare points of the RTL check rest on 20,000 random
  cycles rather than a proof.
* The crossings of ``rst_n`` and ``trst_n`` are listed with a reason and
  not verified by the crossing check.
* The DRC does not count 733 markers inside the kit's pad cells where a
  bond pad meets its I/O cell (rules ``Pad.fR_*``). It runs the kit's
  extra rules since release 1.7.2, and takes the kit's cells as black
  boxes; the project's own check (``make drc-kit``) runs every table of
  the kit's main deck on the GDS with the kit's cell layouts in it,
  except the off-grid rules, which the kit's SRAM pin shapes break. The
  antenna check has no gate area for the inputs of the bond pads and the
  output pads.
* The kit's SRAM layouts contain a few empty cells at the edges of their
  bit-cell arrays (``RM_IHPSG13_1P_BITKIT_16x2_*``), which the GDS merge
  accepts as the kit delivers them.
* The scan patterns target stuck-at faults only, and the SRAM-bound
  logic limits their coverage (section Scan test). The process monitor
  has no layout (section Process monitor corner).
* The views check of release 1.1 failed its worst port hold step at
  ``tdi`` (0.1556 against 0.1644 ns at the fast corner). The cause was the
  check's reference and not the view: the sign-off's path table keeps the
  worst path to each endpoint, and the worst hold through ``tdi`` (0.1554
  ns, to ``dr_shift[31]``) is not in it. The check now compares with flat
  timing of the same views (section Hand-off views). At the slow corner
  the view read the hold of the ``rx_data`` inputs 8.1 to 8.4 ps below
  flat timing. The cause was the views' slew thresholds, and the views
  are now written with the pads' (section Hand-off views).
* The decap is sized by a charge model (power grid notes, section
  Decoupling). No droop was simulated, and no spare was used in a trial
  metal fix.

For the 134.4 MHz grade (release 1.3), besides the two rows above:

* Coverage of the grade's RTL is 99.7% of lines and 99.8% of branches:
  an abort that reaches BIST in its 4 waiting cycles is not taken at this
  clock by any run.

For the derivative (release 1.4), besides the two rows above, which hold
for its pads and loads unchanged:

* The scan capture run on its final netlist holds 47% of the flops behind
  closed clock gates, which it checks only for keeping their bit.
* Its decap was derived from the first routed layout's figures (1,168 pF);
  the final layout's give 1,216 pF, 4.1% more.
* Its bench takes 51 to 59 s in the sign-off, over the 40 s that the sign-off
  advises for gate simulation and mutants; no run timed out.
* Its package and bond pad table are its own (``doc/pinout_d256.rst``);
  no package drawing is part of these notes.

For the test patterns (release 1.6), at every level:

* Transition (delay) faults are not targeted. Capture runs at the shift
  period, and the specification has no at-speed capture mode.
* The SRAMs are not bypassed in test mode, so the logic in front of them
  (addresses, write data, enables) is seen only at their inputs and the
  read registers' cones only through their unknown outputs. These two
  causes are the largest share of the faults that the patterns miss
  (``doc/test_patterns.rst``). A bypass of each macro in test mode, or an
  observe flop on its inputs, would recover most of them in a later
  revision; no such change is made here.
* A shift fault whose simulated unload differs from the good one only in
  unknown bits, in the chain test, in the first 16 scan patterns' slices
  and in the program run from its start through those patterns, is
  possibly detected and counted as not detected (cause unknown unload).
  The faulty flop then holds its power-up value or takes SRAM read data in
  shift, which a part on the tester unloads as real bits. A few such
  faults show a known wrong bit only in the program run from its start,
  where each load begins from the last pattern's values; they count as
  detected by that pattern (marked ``program`` in the fault list), and a
  tester that runs patterns apart from the program's order may miss them.
* The process monitor is a black box and the SRAM arrays are tested by
  March C- alone, so neither has stuck-at faults in the list; nor do the
  pad drivers, which the continuity and parametric tests cover.

Hand-off views
--------------

``make views`` writes the views for chip integration into ``build/views/``,
all from the routed layout after the ECO round, the layout that the GDS is
streamed from, so a new layout rebuilds them all. The chip is the cell
``humahuaca`` in each view. ``make views-check`` reads every view back as
a consumer would (run record: Read-back of the hand-off views).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner or mode
     - made by
   * - ``humahuaca.gds``
     - the chip with seal ring, pad ring, bond pads and fill, as judged by
       the sign-off
     - none
     - a copy of the merged, sealed and filled GDS
   * - ``humahuaca.lef``
     - one macro the size of the die, with a pin on each bond pad, named as
       its port (a supply pin has a port on each of its pads), and an
       obstruction over each metal layer in use
     - none
     - the router's abstract writer, with occupied layers blocked whole
   * - ``humahuaca.v``
     - the netlist for simulation and timing, without supply connections
       and without the cells that have no logic (bond pads, corners, pad
       fillers and fill); the antenna diodes stay, since they load their
       nets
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
   * - ``humahuaca_slow_1p08V_125C.spef``,
       ``humahuaca_typ_1p20V_25C.spef``,
       ``humahuaca_fast_1p32V_m40C.spef``
     - parasitics of every signal net but the ports' own nets, with
       capacitance scaled by 1.12 (slow), 1.0 (typical) and 0.88 (fast)
     - one file an RC corner
     - OpenROAD's extraction of the layout's DEF with the kit's rules, as
       in the sign-off (the back end's ``eco_*.spef``)
   * - ``humahuaca_slow_1p08V_125C.lib``,
       ``humahuaca_typ_1p20V_25C.lib``,
       ``humahuaca_fast_1p32V_m40C.lib``
     - a timing model of the chip at its pins: clock tree delays, setup
       and hold checks of the inputs, clock-to-output arcs, pin
       capacitance and the pads' limits
     - ``func``, one file a corner
     - ``write_timing_model``, in a session of the corner's own, with the
       corner's SPEF
   * - ``humahuaca_ir_drop_vdd_first_grid.png``,
       ``humahuaca_ir_drop_vss_first_grid.png``
     - static drop of the virus power on the first grid
     - none
     - the sign-off's maps of the first grid's run
   * - ``humahuaca_ir_drop_vdd_final_grid.png``,
       ``humahuaca_ir_drop_vss_final_grid.png``
     - static drop of the virus power on the grid with the edge straps
     - none
     - the sign-off's maps of the release run

The constraints are written by the timer rather than copied. Each mode's
file is then self-contained, with every name resolved for the flat
netlist, and needs neither the shared constraint file nor the Tcl
variable that selects the mode. The reason for each exception is given in
the project's constraints, which stay the source.

The extraction rules hold one model, so the slow and fast corners scale its
capacitance through the SPEF's capacitance unit, as the sign-off does, and
the resistance stays nominal. The ports' own nets, between pad cell and
bond pad, have no parasitics, as in the sign-off, since the board load at
each port stands for them.

Each timing view is written in a session that has loaded only the libraries
of its own corner (cells, pads, SRAMs and monitor) and that corner's SPEF.
With several corners loaded, the fast view would take the slow corner's
delays and hide hold faults at the board. The views model the functional
mode, and their arcs start at the pad with no driver, since the driving
cell of the constraints stands for the board. The setup, hold and pulse
width checks and the minimum periods include the constraints' 5% derates,
and the minimum periods the setup uncertainty too. The clock tree and
clock-to-output delays are not derated. The views, the flow and the
sign-off all time the standard cells with the kit's own Liberty.

The pad library is read first in each timing session, so that a view
takes the pads' slew thresholds (10 to 90%) at its pins, which are all pad
pins. With the standard cells' thresholds (20 to 80%) read first, the
model writer put the pads' slew points on its axis without converting
them, and between those points the input checks of the slow view read up
to 9 ps pessimistic (7.1 ps at ``rx_data[10]`` in release 1.3).

Some relations of the constraints can't be held by a timing model at the
pins. Integration must add them around the chip's cell:

.. list-table::
   :header-rows: 1

   * - pins
     - relation in the constraints
     - in the timing views
     - to add at integration
   * - ``tx_clk``
     - generated clock, ``clk`` divided by 4
     - a clock-to-output arc from ``clk`` only
     - a clock at the ``tx_clk`` pin, ``clk`` divided by 4, with the arc's
       delay as its latency
   * - ``tx_data[7:0]``, ``tx_valid``
     - output delay against ``tx_clk`` of 14.0 ns (max) and 0.0 ns (min);
       multicycle from the output registers, setup 2 and hold 3 at the start
     - clock-to-output arcs from the ``clk`` edge at which ``tx_clk``
       falls, the only edge at which these outputs change; no multicycle
     - the output delays against ``tx_clk`` and the same multicycle pair
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - asynchronous, each into a two-flop synchronizer in ``clk``; 8.68 ns
       bound on the wire to the first stage, hold not checked
     - setup checks against ``clk``, as if synchronous
     - asynchronous inputs, with no setup or hold against any board clock
   * - ``rst_n``, ``trst_n``
     - asynchronous assertion, release through a synchronizer in each
       domain; 8.68 ns bound, hold not checked
     - setup checks against ``clk`` and ``rx_clk`` (``rst_n``) and against
       both edges of ``tck`` (``trst_n``)
     - asynchronous inputs, with no setup or hold against any board clock
   * - ``test_mode``, ``scan_en``
     - held at 0 by case analysis in func
     - no arcs
     - tied low in functional use; scan and BIST timing from
       ``humahuaca_shift.sdc`` and ``humahuaca_mbist.sdc`` with the
       netlist and SPEF

In the LEF, the obstruction on TopMetal2 covers the whole pad ring, bond
pads included, and the pins lie on top of it, each exactly on its bond
pad. A package or placement tool takes the pins as the bond openings. The
supply pins are written with direction INPUT and ``tdo`` with OUTPUT,
although its pad can be tristated.

``make views-check`` reads the LEF with the kit's LEFs against the layout
and both netlists in the router (``read_verilog``, ``link_design``). Every
cell of ``humahuaca.v`` that has logic must also appear in the layout's own
netlist with the same master and connections. At each corner the check
times func in the timer from ``humahuaca.v``, the corner's SPEF and
``humahuaca_func.sdc`` against the sign-off's worst setup and hold slack,
within 5 ps. In the same session, every row of the sign-off's path table
that starts or ends at a port must equal the worst path between the row's
two ends, within 5 ps.

The check then times the corner's timing view alone, as the one cell of a
board top with the constraints at its pins, against the worst path through
each port in that flat session. The worst port agrees within 5 ps and every
port within 10 ps, except the ports of the relations in the table above,
which the view does not hold. The reference is the flat session and not
the sign-off's table, because the table holds only the worst path to each
endpoint in each path group. A port's path to a register that a worse path
from another register also reaches is missing from it. In the views check
of release 1.1's layout at the fast corner, the worst hold through ``tdi``
runs to ``u_core.u_tap.dr_shift[31]`` at 0.1554 ns, and the view reads
0.1556 ns. The table's row for that register starts at its own output
(0.1442 ns), so its worst row from ``tdi`` reads 0.1644 ns, at
``ir_shift[3]``.

Views of another layout
~~~~~~~~~~~~~~~~~~~~~~~

The views rules take their layout from make variables, whose defaults are
release 1.1's layout after the ECO round. Revision 2, or any other layout
of the chip, is built by naming its files on make's command line, with an
output folder of its own, for example
``make views views-check VIEWS_DIR=build/rev2/views VIEWS_LAYOUT_ODB=...``.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``VIEWS_DIR``
     - ``build/views``
     - output folder of the views and of the check
   * - ``VIEWS_LAYOUT_ODB``
     - ``build/backend/eco.odb``
     - database from which the abstract, the netlists, the constraints and
       the timing views are written
   * - ``VIEWS_LAYOUT_DEF``
     - ``build/backend/eco.def``
     - DEF read back against the abstract and compared with the sign-off's
       copy
   * - ``VIEWS_LAYOUT_NETLIST``
     - ``build/backend/eco.v``
     - the layout's netlist, against which ``humahuaca.v`` is compared
   * - ``VIEWS_LAYOUT_SPEF``
     - ``build/backend/eco_%.spef``
     - one SPEF per corner, where ``%`` stands for the corner name
   * - ``VIEWS_LAYOUT_GDS``
     - ``build/backend/final.gds``
     - GDS copied as ``humahuaca.gds``
   * - ``SIGNOFF_DIR``
     - ``build/signoff/humahuaca``
     - the sign-off run of the same DEF, which the check compares against

The drop maps are copied from the documents' figures whatever the layout.
``make views-check-case`` keeps its bad inputs on release 1.1's back end,
among them the netlist of the layout before the ECO round.

``make views-d256`` builds the derivative's views in ``build/d256/views``
from its layout after the ECO round, with its constraints, its sign-off
run (``build/signoff/humahuaca_256``) and its drop maps. The read-back
compares the DEF with the sign-off's copy with the members of each
placement group taken as a set, since the sign-off's export writes the
derivative's 224 read-register groups in another order.

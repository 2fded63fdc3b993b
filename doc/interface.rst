humahuaca interface
===================

This is what the host, the transceiver and a tester see at the pins of
humahuaca. The arithmetic behind the packet contents, the register fields
and the TAP's data registers are defined in the specification, sections
Data path, Register map and TAP. Where two requests can meet on one
register or resource, the outcome is given below. Everything here is
revision 2 (release 1.2), and the specification's section Revision 1 lists
what release 1.1 shows instead. The 134.4 MHz grade (release 1.3) has the
same pins and protocols; its clock periods, the minimum ``spi_sclk`` high
and low time of 5 ``clk`` cycles, the reset lengths in time and the output
port's forwarded clock are given in the specification's section Speed
grade 134.4 MHz, and every time below that is given in ``clk`` cycles
scales with the grade's 7.4405 ns. The derivative with 256 range bins
(release 1.4) has the same pins, and its section at the end lists the
outcomes in which it differs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - pad cell
     - clock
     - timing at the pin
   * - ``clk``
     - in
     - south
     - IOPadIn
     - (clock)
     - 115.2 MHz, 50 ns in scan shift
   * - ``rst_n``
     - in
     - south
     - IOPadIn
     - asynchronous
     - low for at least 100 ns
   * - ``rx_clk``
     - in
     - west
     - IOPadIn
     - (clock)
     - 38.4 MHz, forwarded by the transceiver; edges of 0.5 ns or faster
   * - ``rx_valid``
     - in
     - west
     - IOPadIn
     - ``rx_clk``, both edges
     - changes between 1.0 ns and 5.5 ns after each edge; edges of 0.5 ns
       or faster
   * - ``rx_data[15:0]``
     - in
     - west
     - IOPadIn
     - ``rx_clk``, both edges
     - as ``rx_valid``; bits [7:0] are scan inputs in test mode
   * - ``tx_clk``
     - out
     - east
     - IOPadOut16mA
     - ``clk`` / 4
     - 28.8 MHz, 50% duty
   * - ``tx_valid``
     - out
     - east
     - IOPadOut16mA
     - ``tx_clk``
     - changes at the falling edge; 14 ns output delay, 10 pF
   * - ``tx_data[7:0]``
     - out
     - east
     - IOPadOut16mA
     - ``tx_clk``
     - as ``tx_valid``; scan outputs in test mode
   * - ``spi_sclk``
     - in
     - north
     - IOPadIn
     - sampled by ``clk``
     - high and low at least 4 ``clk`` cycles each
   * - ``spi_cs_n``
     - in
     - north
     - IOPadIn
     - sampled by ``clk``
     - low for one transaction, falling at least 4 ``clk`` cycles before
       the first rising edge of ``spi_sclk``; high for at least 4 ``clk``
       cycles between transactions
   * - ``spi_mosi``
     - in
     - north
     - IOPadIn
     - sampled by ``clk``
     - stable around the rising edge of ``spi_sclk``
   * - ``spi_miso``
     - out
     - north
     - IOPadOut16mA
     - ``clk``
     - changes within 4 ``clk`` cycles after the falling edge of
       ``spi_sclk``; 0 within 4 ``clk`` cycles after ``spi_cs_n`` rises
   * - ``tck``
     - in
     - north
     - IOPadIn
     - (clock)
     - 20 MHz at most
   * - ``tms``, ``tdi``
     - in
     - north
     - IOPadIn
     - ``tck`` rising
     - 20 ns input delay
   * - ``tdo``
     - out
     - north
     - IOPadTriOut16mA
     - ``tck`` falling
     - 25 ns output delay; high impedance outside Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - north
     - IOPadIn
     - asynchronous
     - low for at least 50 ns; asserted at power up
   * - ``scan_en``
     - in
     - north
     - IOPadIn
     - ``clk``
     - 1 shifts the chains; 0 in functional use
   * - ``test_mode``
     - in
     - north
     - IOPadIn
     - static
     - 1 selects scan test; 0 in functional use

Supply pads: five VDD and five VSS for the core (two each on the north
and east edges, one each on the south), and one IOVDD and one IOVSS on
each edge.

Receive interface
-----------------

A word is sent in one ``rx_clk`` cycle: bits [31:16] with the rising edge,
bits [15:0] with the falling edge, and ``rx_valid`` high at both. A frame
is three slots, each a header word and 512 sample words, slot 0 first.
Words may be sent back to back, and gaps of any length may stand between
words. The transceiver numbers its frame periods in the header, and frames
that it skips or that humahuaca refuses are seen as a gap in those numbers.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - slot-0 header while the data path is busy
     - the whole frame is refused and counted in ``OVERRUNS``; words up to
       the next slot-0 header are discarded
   * - slot-0 header while ``CONTROL.enable`` is 0 or BIST runs
     - the frame is refused and not counted
   * - a word where a header of the next slot is due that is not one
     - ``HEADER_ERRORS`` counts one, the frame is abandoned with no packet
   * - a header whose frame number differs from slot 0's
     - as above
   * - ``rx_valid`` high at one edge of a word only
     - the word is discarded and counted in ``RX_ERRORS``; inside an
       accepted frame it is a header error at once, so ``HEADER_ERRORS``
       counts one and the frame is abandoned with no packet, and the next
       word is tested in SEARCH
   * - a word while the FIFO is full or its write side is closed
     - dropped and counted in ``RX_DROPS``
   * - a slot-0 header at least 3,641 ``rx_clk`` cycles after the last
       accepted one
     - always accepted (enable set, no BIST)

Output interface
----------------

``tx_clk`` runs from the release of ``rst_n``. Each packet is sent as
consecutive bytes, one per ``tx_clk`` period, with ``tx_valid`` high. The
first byte leaves at most 6,304 ``clk`` cycles after the ``rx_clk`` edge
that delivered the frame's last sample. A packet is sent for every
accepted frame that completes its passes. Frames abandoned by a header
error, by BIST or by a reset send none.

Bits [6:4] of byte 2 carry n, the number of reference results that formed
the motion term from this frame. n is 0 in a restart frame and in a frame
whose reference cells all slipped, were weak or are disabled. Release 1.1
sends 0 there, so the host reads ``REVISION`` (16'h0002) before it uses
these bits.

SPI transactions
----------------

.. list-table::
   :header-rows: 1

   * - bits (first to last)
     - MOSI
     - MISO
   * - 23
     - 1 write, 0 read
     - 0
   * - 22 to 16
     - address
     - 0
   * - 15 to 0
     - write data, or don't care for a read
     - read data, or 0 for a write

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a write to a shadow register during a frame
     - only the shadow changes; the frame uses the active values
   * - a write to a shadow register in the cycle in which a commit copies
     - the copy takes the value from before the write; the write is
       applied at the next commit
   * - ``CONTROL.commit`` written while a commit is pending
     - one copy at the next accepted slot-0 header
   * - ``CONTROL.commit`` written in the cycle of a slot-0 acceptance
     - a commit pending before that cycle copies at this header; the new
       request stays pending and copies at the following accepted slot-0
       header
   * - a read of a counter in the cycle in which it counts
     - the value from before the count
   * - ``rx_reset`` and ``dp_reset`` in one write
     - both resets, each as the specification's reset table says
   * - a write to a read-only register or an unused address
     - ignored
   * - two ``SEL`` entries naming one cell
     - the cell is sent twice
   * - two ``REF`` entries naming one cell
     - the cell counts twice in the motion term and in n of packet byte 2,
       or not at all when it slipped, is weak or restarts

Two cells of one pass never share a state bank (consecutive angles fall in
different banks at three and four lanes), so the state banks see no
conflict. The receive side writes the cube only while ingest fills a frame
and the sequencer reads it only during the passes, which never overlap.

TAP
---

The TAP follows IEEE 1149.1 with the instructions and data registers of
the specification's TAP section. Its requests to the core cross to
``clk``:

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - ``BIST_CTRL`` start while BIST runs
     - ignored
   * - start and abort in one Update-DR
     - abort
   * - abort while BIST is idle
     - ignored
   * - abort while a BIST start waits for a frame's passes
     - the start is cancelled, ``BIST_STATUS`` reads 12'h002, and the
       frame's packet is sent
   * - BIST start while a frame is in its passes
     - BIST waits until the passes, the state pipeline and the select
       buffer have finished, then runs; the frame's packet is sent
   * - BIST start while a frame is filling the cube
     - the frame is abandoned and BIST starts
   * - BIST start in the ``clk`` cycle in which the frame's last sample is
       written to the cube
     - the frame is complete, so BIST waits for its passes and packet as
       above; a last sample one cycle later is refused and the frame is
       abandoned
   * - a word at the receive port in the 16-cycle data-path reset on
       leaving BIST, done or aborted
     - lost and not counted; ``RX_DROPS`` and ``RX_ERRORS`` clear with the
       reset
   * - a word whose rising-edge half comes at the third rising ``rx_clk``
       edge after that reset
     - dropped and counted in ``RX_DROPS``, since the FIFO's write side
       opens one edge later
   * - a word from the fourth rising edge after that reset on
     - enters the FIFO; ingest is in SEARCH, so a slot-0 header opens a
       frame, which is a restart frame
   * - the words of a frame refused while BIST runs that arrive after that
       reset
     - discarded by ingest up to the next slot-0 header, and not counted
   * - ``MON_CTRL`` written while a window runs
     - the window restarts with the new length; ``MON_COUNT.valid`` falls
       at the restart and rises at the end of the new window
   * - ``BIST_STATUS`` or ``MON_COUNT`` captured before the result of the
       last start or window update is held
     - 0 (read again); the result is captured from the first Capture-DR
       after it is held, whether or not ``tck`` ran meanwhile
   * - ``trst_n`` or Test-Logic-Reset with BIST finished, a window counting
       or a count held
     - the BIST result, the window and ``MON_COUNT`` stay as they are
   * - ``rst_n`` in any TAP state
     - the TAP's state and instruction stay; the BIST and monitor requests
       and the window word clear (``MON_CTRL`` captures 0); a running BIST
       stops and its status clears

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what the pins show during and after it
   * - ``rst_n``
     - ``tx_clk``, ``tx_valid``, ``tx_data`` and ``spi_miso`` are 0;
       registers return to their reset values; the next packet follows the
       next complete frame, which is a restart frame
   * - ``trst_n``
     - ``tdo`` high impedance; instruction ``IDCODE``; a running BIST
       aborts; a finished BIST result, a counting window and ``MON_COUNT``
       stay
   * - ``CONTROL.rx_reset``
     - words in flight are lost; ``STATUS.rx_ready`` is 0 until the FIFO
       reopens; the next packet follows the next complete frame
   * - ``CONTROL.dp_reset``
     - a frame in progress is abandoned with no packet; a packet being
       sent ends at the next falling edge of ``tx_clk``, shorter than its
       byte 3 announces, and the host discards it; counters clear; the
       configuration is kept; every accepted frame is a restart frame
       until one completes its fill
   * - leaving BIST, done or aborted
     - as ``CONTROL.dp_reset``, with the words at the receive port as in
       the TAP section's table

An SPI transaction and a TAP access may begin in the first cycle after any
reset ends. The receive port takes a frame's first word from the fourth
rising ``rx_clk`` edge after ``rst_n`` rises or after the hold of an issued
reset or of the reset on leaving BIST.

Derivative with 256 range bins
------------------------------

The derivative (release 1.4) has revision 2's pins, pads and protocols,
and every outcome above holds for it with the figures of the
specification's section Derivative with 256 range bins. These figures at
the pins differ:

.. list-table::
   :header-rows: 1

   * - item
     - revision 2
     - derivative
   * - ``spi_sclk``
     - high and low at least 4 ``clk`` cycles each
     - high and low at least 5 ``clk`` cycles each (43.4 ns)
   * - ``spi_miso``
     - changes within 4 ``clk`` cycles after the falling edge of
       ``spi_sclk``; 0 within 4 ``clk`` cycles after ``spi_cs_n`` rises
     - changes within 5 ``clk`` cycles after the falling edge of
       ``spi_sclk``; 0 within 5 ``clk`` cycles after ``spi_cs_n`` rises
   * - frame at the receive port
     - three slots of a header and 512 sample words
     - three slots of a header and 1,024 sample words
   * - first byte of the packet
     - at most 6,304 ``clk`` cycles after the ``rx_clk`` edge of the last
       sample
     - at most 12,448 ``clk`` cycles after it
   * - ``ID``, ``REVISION``, ``IDCODE``
     - 16'h4855, 16'h0002, 32'h24855001
     - 16'h4856, 16'h0100, 32'h14856001

Where requests meet, the derivative's outcomes differ from revision 2's
in these cases:

.. list-table::
   :header-rows: 1

   * - requests that meet
     - derivative
     - revision 2
   * - a ``SEL`` or ``REF`` write with any of bits [14:12] set
     - bits [14:12] are not stored and read 0; the entry takes angle
       [11:8] and bin [7:0]
     - bits [14:11] are not stored and read 0; the entry takes angle
       [10:7] and bin [6:0]
   * - a ``SEL`` or ``REF`` word in the derivative's layout (angle a in
       [11:8], bin r in [7:0]), a bin of 128 to 255 included
     - names angle a, bin r
     - bit 7 is the low bit of the angle and bit 11 is dropped, so the word
       names angle 2 x (a mod 8) + r div 128, bin r mod 128
   * - a ``SEL`` or ``REF`` word in revision 2's layout (angle a in
       [10:7], bin r in [6:0])
     - names angle a div 2, bin 128 x (a mod 2) + r
     - names angle a, bin r
   * - a ``SEL`` or ``REF`` entry that names a cell at bin 127
     - the cell's upper estimate comes from the stored word of bin 128
     - the cell has no upper estimate
   * - a slot-0 header at least 7,225 ``rx_clk`` cycles after the last
       accepted one
     - always accepted (enable set, no BIST)
     - always accepted from 3,641 cycles on
   * - slot-0 headers every 3,641 ``rx_clk`` cycles
     - every second frame finds the passes running and counts in
       ``OVERRUNS``; the accepted frames have a gap of 2
     - every frame is accepted
   * - back-to-back frames at the port rate (slot-0 headers every 3,075
       ``rx_clk`` cycles)
     - one frame in three is accepted, with a gap of 3
     - the same, with headers every 1,539 cycles
   * - BIST start while a frame is in its passes
     - BIST begins once the passes, the state pipeline and the select
       buffer have finished, within 12,448 ``clk`` cycles of the frame's
       last sample, and the packet is sent
     - the same, within 6,304 cycles
   * - BIST start while a frame is filling the cube (9,225 ``clk`` cycles
       at the port rate)
     - the frame is abandoned and BIST starts
     - the same, over 4,617 cycles
   * - a word at the receive port after a finished BIST run
     - the 16-cycle hold begins 10,248 ``clk`` cycles after BIST began;
       the words in it and at the edges after it are treated as in the
       TAP section's table
     - the same, 5,128 cycles after BIST began
   * - an abort (abort bit, ``trst_n`` or Test-Logic-Reset) where the
       target address is 512 to 1,023
     - the state banks finish their operation, the cube banks' enables are
       already low, all ten enables are low in the cycle before and after
       ``A_BIST_EN`` falls, and the reset starts 5 ``clk`` cycles after the
       first flop samples the abort toggle
     - the same for target addresses 256 to 511
   * - ``CONTROL.dp_reset`` or ``rst_n`` during the passes (12,288 ``clk``
       cycles at four lanes)
     - the frame is abandoned with no packet
     - the same, over 6,144 cycles
   * - ``CONTROL.rx_reset`` during the passes
     - the passes and the packet go on; only the receive port and the
       FIFO are held
     - the same

Host software reads ``ID`` before it writes a ``SEL`` or ``REF`` word,
since a word in the other part's layout names a valid cell and nothing at
the pins flags it.

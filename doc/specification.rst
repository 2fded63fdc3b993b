humahuaca specification
=======================

humahuaca is a bridge-deflection radar tracker. It sits beside a 77 GHz
transceiver with three transmitters and four receivers, takes the
transceiver's range-transformed chirps, forms 16 beams from 12 virtual
channels over 128 range bins, tracks the phase of each of the 2,048
range-angle cells from frame to frame, and sends the displacement of up to
32 selected cells to the host. It is one flat chip in IHP SG13G2 with its
pad ring, ten SRAM macros and a black-box process monitor. The core clock
``clk`` runs at 115.2 MHz.

This specification describes revision 2 (release 1.2), which changes the
function of release 1.1 in three places through its metal layers alone.
The section Revision 1 lists where release 1.1 behaves otherwise, and the
section Speed grade 134.4 MHz gives the clocks, timing and limits of
release 1.3, revision 2 at 134.4 MHz. The section Derivative with 256
range bins lists every difference of release 1.4, revision 2's function
over a range window of 256 bins.

Every arithmetic rule below is bit exact. The reference model and the RTL
implement the same integer operations, and the testbench compares every
output byte. ``>>>`` is an arithmetic shift right (floor division by a
power of two). ``wrapN(x)`` keeps the low N bits of x as a two's complement
number. ``satN(x)`` clamps x to the range of an N-bit signed number.
Phases are in units of 2^-16 turn.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 4
     - angle lanes; 3 is the only other legal value
   * - ``PASSES``
     - ceil(16 / LANES) = 4
     - passes per frame (6 at three lanes)
   * - channels
     - 12
     - virtual channel c = 4 x slot + receiver
   * - range bins
     - 128
     - bin r = 0 to 127
   * - angles
     - 16
     - angle a = 0 to 15

Data path
---------

Normal operation
~~~~~~~~~~~~~~~~

The transceiver sends one frame as three slots, one for each transmitter.
Each slot is a header word followed by 512 sample words. Ingest writes the
samples into the range cube. Once the last sample of slot 2 is written, the
sequencer reads the cube ``PASSES`` times. Each pass reads bin by bin, and
within a bin channel 0 to 11, one sample a cycle, so a pass takes 1,536
cycles. The corrector rotates each sample by its channel's correction and
broadcasts it to the lanes. Lane k in pass p forms angle a = LANES x p + k
by multiply-accumulating the 12 channels of a bin against the steering
phasors. Each beam goes through the CORDIC to the unwrapper, which updates
the cell's state word. After the last pass, the tracker derives the motion
term for the next frame and the output port sends the frame's packet.

Receive port
~~~~~~~~~~~~

``rx_data[15:0]`` and ``rx_valid`` are sampled on both edges of ``rx_clk``.
A word is the pair of a rising-edge sample followed by the next
falling-edge sample:

* rising edge: ``rx_data`` is word bits [31:16], the in-phase part I
* falling edge: ``rx_data`` is word bits [15:0], the quadrature part Q

A word is valid when ``rx_valid`` is high at both of its edges. A word with
``rx_valid`` high at only one edge is discarded and counted in
``RX_ERRORS``, and a marker of the lost word takes its place in the FIFO.
Valid words and markers enter an 8-entry asynchronous FIFO toward
``clk``. When the FIFO is full, or its write side is still closed after a
reset, a word is dropped and counted in ``RX_DROPS``, and a marker is
dropped and not counted. The port rate is
one word per ``rx_clk`` cycle (38.4 MHz), which is one word per 3 ``clk``
cycles, so the FIFO never fills in normal operation.

Header word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - rule
   * - [31:16]
     - sync
     - 16'hFA57
   * - [15:8]
     - frame
     - the transceiver's frame number, counting frame periods modulo 256
   * - [7:2]
     - reserved
     - zero
   * - [1:0]
     - slot
     - 0, 1 or 2

A word is a header if sync matches, the reserved bits are zero and slot is
not 3. Sample words are ``{I[15:0], Q[15:0]}``, two's complement. Within a
slot, sample n (0 to 511) is receiver n div 128, bin n mod 128.

Ingest, acceptance and overrun
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ingest is a state machine in ``clk``:

* SEARCH: every word is tested as a header. A slot-0 header leads to the
  acceptance decision below. Any other word is discarded.
* The acceptance decision is taken once per frame, at its slot-0 header.
  The frame is accepted when the data path is enabled (``CONTROL.enable``),
  BIST is not running and the data path is idle (the passes, the state
  pipeline and the select buffer have finished). An accepted frame goes to
  FILL. A refused frame counts one ``OVERRUNS`` when the data path was
  busy (not when the path is disabled or BIST runs) and returns to SEARCH,
  so all of its words up to the next slot-0 header are discarded.
* FILL: 512 samples are written, then the next word must be a header of
  the next slot (1, then 2) with the same frame number. Any other word
  there is a header error: ``HEADER_ERRORS`` counts one, the partly
  written frame is abandoned (no passes, no packet) and ingest returns to
  SEARCH. That word is not tested again as a header, so a slot-0 header
  there opens no frame. A marker of a word lost at the port, anywhere in
  FILL or where a header is due, is a header error in the same way. In
  SEARCH a marker is discarded.
* After the 512th sample of slot 2 the frame is complete and the passes
  start.

Ingest returns to SEARCH after every reset that touches it, after an
overrun and after a header error, so a frame is never mixed from two
transceiver frames.

Frame gap
~~~~~~~~~

For each accepted frame ingest computes the gap g = (frame - last) mod 256,
where last is the frame number of the last frame that completed its fill.
A frame abandoned after its acceptance leaves last as it was. The frame
restarts the cell history (restart frame) when any of these holds:

* it is accepted after a reset of the data path (``rst_n``,
  ``CONTROL.dp_reset``) or after BIST, until one frame has completed its
  fill,
* a commit took effect at its slot-0 header, or at the slot-0 header of
  an abandoned frame since the last completed one,
* g is 0 or greater than 4.

Cube
~~~~

Six ``RM_IHPSG13_1P_256x32_c2_bm_bist`` banks. Channel c, bin r is bank
c div 2, address 128 x (c mod 2) + r. A frame is written only in FILL and
read only in passes, and these never overlap, so the single port sees one
access a cycle at most.

Corrector
~~~~~~~~~

For frame f the corrector rotates channel c = 4s + rx by

``theta[c] = wrap16(CAL[c] + s * M)``

where ``CAL[c]`` is the active calibration phase and ``M`` is the motion
term that the tracker produced from the previous accepted frame (0 after a
restart of the tracker, see Tracker). The twelve rotations are turned into
phasors once per frame, after the slot-0 header is accepted and the
tracker has finished the previous frame, by this CORDIC:

* Quadrant: if ``theta[15:14]`` is 01 or 10, let t = wrap16(theta - 32768)
  and negate the result at the end; otherwise t = theta. t is then a
  signed 16-bit number in [-16384, 16383].
* x = 19898, y = 0, z = t (18-bit signed x and y, 17-bit signed z).
* For i = 0 to 13: if z >= 0 then x, y, z = x - (y >>> i), y + (x >>> i),
  z - ATAN[i], else x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i].
  All three updates use the values from before the step.
* cos = sat16(x), sin = sat16(y), each negated (then sat16 again) when the
  quadrant step negated.

ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0
(index 0 to 15; the corrector uses 0 to 13).

Each sample x = I + jQ becomes

* ``re = sat16((I * cos + Q * sin) >>> 15)``
* ``im = sat16((Q * cos - I * sin) >>> 15)``

Angle lanes
~~~~~~~~~~~

The steering index of channel c for angle a is
k = wrap4(c x (a - 8)), an unsigned 4-bit number, and the steering phasor
is C[k] - jS[k] with

C = 16384, 15137, 11585, 6270, 0, -6270, -11585, -15137, -16384, -15137,
-11585, -6270, 0, 6270, 11585, 15137

S = 0, 6270, 11585, 15137, 16384, 15137, 11585, 6270, 0, -6270, -11585,
-15137, -16384, -15137, -11585, -6270

Over the 12 channels of bin r the lane accumulates exactly (no rounding)

* ``acc_re = sum(re * C[k] + im * S[k])``
* ``acc_im = sum(im * C[k] - re * S[k])``

and the beam is ``B_re = acc_re >>> 14``, ``B_im = acc_im >>> 14``, each a
21-bit signed number. At three lanes, a lane whose angle would be 16 or
more is masked: it sends no beam.

CORDIC
~~~~~~

Each beam gives a phase and an amplitude:

* If B_re < 0: x = -B_re, y = -B_im, z = 32768; else x = B_re, y = B_im,
  z = 0. x and y are 23-bit signed, z is 16 bits and wraps.
* For i = 0 to 15: if y >= 0 then x, y, z = x + (y >>> i), y - (x >>> i),
  z + ATAN[i], else x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i].
* phase = z (16 bits), amp = min(x >>> 5, 65535) (x is never negative
  here).

Cell state
~~~~~~~~~~

Four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks. Cell (a, r) is bank a mod 4,
address 128 x (a div 4) + r. The 64-bit state word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [63:36]
     - ``unwrapped``
     - 28-bit signed unwrapped phase, 2^-16 turn
   * - [35:20]
     - ``velocity``
     - 16-bit signed phase step per frame period
   * - [19:4]
     - ``amplitude``
     - 16-bit amplitude from the CORDIC
   * - [3]
     - ``weak``
     - amplitude below ``AMP_THRESHOLD``
   * - [2]
     - ``restart``
     - the history restarted in this frame
   * - [1]
     - ``slip``
     - a whole turn was corrected in this frame
   * - [0]
     - ``valid``
     - the word holds a tracked cell

Unwrapping and the neighbor rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells are processed in pass order: for each bin r = 0 to 127 the angles of
the pass. For cell (a, r) with phase ph and amplitude am from the CORDIC,
old state (U, V, flags) and the frame's gap g:

In a restart frame, or when the old word is not valid:

* U' = sign extension of ph to 28 bits, V' = 0, slip = 0, restart = 1.

Otherwise:

* pred = wrap28(U + V x g)
* d = wrap16(ph - pred[15:0]), signed
* step = V x g + d (20-bit signed)
* Neighbor estimates, each in units of a phase step:

  * lower: available when r > 0 and cell (a, r-1) of this frame is valid,
    not weak and not a restart. Its value is that cell's final step.
  * upper: available when r < 127 and the stored word of (a, r+1), read
    before (a, r+1) is processed in this frame, is valid and not weak. Its
    value is that word's velocity x g. This stands in for the step of bin
    r+1, which is not known yet.

* n = (lower + upper) >>> 1 with both, the one available with one, and no
  correction with neither.
* e = step - n. If e > 32767: step = step - 65536, slip = 1. If
  e < -32768: step = step + 65536, slip = 1. Otherwise slip = 0.
* U' = wrap28(U + step)
* u = sat16((step x R[g]) >>> 14) with R = 16384, 8192, 5461, 4096 for
  g = 1, 2, 3, 4
* V' = sat16(V + ((u - V) >>> 2))
* restart = 0

In both cases amplitude = am, weak = (am < ``AMP_THRESHOLD``), valid = 1.
The state read, unwrap and write-back of a cell take at most 6 cycles.

Tracker
~~~~~~~

Up to four reference cells are configured (``REF0`` to ``REF3``). For each
enabled entry the tracker takes the u of the named cell from this frame
as a reference result, if the cell is not a restart, not weak and did not
slip in this frame (slip = 0 in its new state word). A slip means that the
neighbor rule overruled the cell's own step by a whole turn. When that
call is wrong, the cell's u is off by a whole turn scaled by R[g] and
saturates, and M would turn every channel of the next frame by it. The
neighbor rule itself is unchanged, so a slipped cell still gives its final
step as the lower estimate of the next bin.

An entry that names the same cell as another entry gives a result of its
own, so that cell counts once for every entry that names it. With n
results and their sum Su (18-bit signed):

``M = n == 0 ? 0 : (Su x K[n]) >>> 16`` with K = 21845, 10923, 7282, 5461
for n = 1 to 4, M as a 16-bit signed number.

M is the phase advance per slot (a frame period holds three slots), and
the corrector uses it from the first sample of the next accepted frame. A
restart frame gives M as above from its own cells, which are all
restarts, so M is 0 after it. Reset of the data path sets M to 0.

n (0 to 4) is also sent in the packet. It starts from the frame's first
cell result, whether that result is used or not, and adds the results of
the frame's later cells. A frame with no reference result therefore gives
n = 0, as does a restart frame, whose cells are all restarts. n holds from
the frame's last cell until the next frame's first cell result, which
comes after the packet has left, because the next slot-0 header is
accepted only once the passes, the state pipeline and the select buffer
have finished. A reset of the data path sets n to 0.

Packet and output port
~~~~~~~~~~~~~~~~~~~~~~

After the last cell of the last pass is written, the selected-cell buffer
reads the state words of the enabled ``SEL`` entries from the state banks,
in entry order, and the output port sends one packet:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - 8'hA5
   * - 1
     - frame number from the slot-0 header
   * - 2
     - {1'b0, n[2:0], restart, g[2:0]}: n reference results in M (see
       Tracker), g is 0 in a restart frame
   * - 3
     - N, the number of enabled ``SEL`` entries (0 to 32)
   * - 4 + 4i to 7 + 4i
     - entry i: {weak, restart, slip, valid, unwrapped[27:0]}, MSB first

``tx_clk`` is ``clk`` divided by 4: high for two ``clk`` cycles, low for
two. The output registers load in the ``clk`` cycle in which ``tx_clk``
falls, so ``tx_data`` and ``tx_valid`` change only at falling edges of
``tx_clk`` and the host samples them at its rising edge. One byte is sent
each ``tx_clk`` period with ``tx_valid`` high. Between packets
``tx_valid`` and ``tx_data`` are 0. ``tx_clk`` runs whenever ``clk`` runs
and ``rst_n`` is high.

Frame timing
~~~~~~~~~~~~

frame_cycles is counted in ``clk`` cycles from the ``rx_clk`` edge that
delivers the last sample of slot 2 to the first byte of the packet
(``tx_valid`` rising at the port). It is PASSES x 1,536 plus the fill, and
the fill is at most 160 cycles. At four lanes frame_cycles is at most
6,304.

Throughput
~~~~~~~~~~

A frame is 3 x 513 = 1,539 words. At one word per ``rx_clk`` cycle it
arrives in 1,539 x 26.0417 ns = 40.08 us, which is 4,617 ``clk`` cycles
because ``clk`` runs at exactly three times the word rate. The passes take
PASSES x 1,536 = 6,144 cycles at four lanes, and the fill after the last
sample is at most 160 cycles. The data path is idle again, and the next
slot-0 header is accepted, when the passes, the state pipeline and the
select buffer have finished, which is within the fill.

* Sustained frame period: 4,617 + 6,144 + 160 = 10,921 ``clk`` cycles
  (94.8 us, 10.5 kHz) at most.
* Shortest spacing that is always accepted: a slot-0 header that comes
  3,641 ``rx_clk`` cycles (10,923 ``clk`` cycles) or more after the
  previous accepted slot-0 header.
* Back-to-back input at the port rate has slot-0 headers every 4,617
  cycles, so the next two frames find the data path busy and count as
  overruns, and one frame in three is accepted with a gap of 3.
* At the shortest spacing the passes take 6,144 of every 10,921 cycles
  (56%). The power virus runs at that spacing and marks its pass window.

At three lanes the passes take 9,216 cycles, the sustained period is
13,993 cycles and the shortest accepted spacing 4,665 ``rx_clk`` cycles.

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

SPI writes go to shadow registers. ``CONTROL.commit`` requests that the
shadow data-path settings (``CAL``, ``SEL``, ``REF``, ``AMP_THRESHOLD``)
become active together. The copy takes place at the next slot-0 header
that is accepted, so the frame that this header starts is the first that
uses them, and it is a restart frame. Until then the request is pending
(``STATUS.commit_pending``). No setting changes during a frame.

SPI
---

Mode 0: ``spi_sclk`` idles low, MOSI is sampled at the rising edge and
MISO changes after the falling edge. ``spi_sclk``, ``spi_cs_n`` and
``spi_mosi`` are synchronized into ``clk`` by two flops and their edges
are detected there, so ``spi_sclk`` must stay high and low for at least 4
``clk`` cycles each (at most 14.4 MHz; 10 MHz is the rated rate).
``spi_cs_n`` must fall at least 4 ``clk`` cycles before the first rising
edge of ``spi_sclk``, because an edge counts only once ``spi_cs_n`` is seen
low. A transaction is 24 bits while ``spi_cs_n`` is low: bit 23 is 1 for a
write, bits [22:16] the address, bits [15:0] the data, MSB first. A read
shifts out the register's value during bits [15:0]; the value is taken
when bit 16 is sampled. A write takes effect when bit 0 is sampled. A
transaction cut short by ``spi_cs_n`` rising does nothing. A transaction
whose ``spi_cs_n`` fell while ``rst_n`` was low is carried out whole or not
at all, and never changes another register. ``spi_miso`` is 0 outside a
read's data bits.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - ``ID``
     - RO
     - 16'h4855
   * - 0x01
     - ``CONTROL``
     - RW
     - [0] enable, [1] commit (write 1 to request; reads 0), [2] rx_reset
       (write 1: pulse), [3] dp_reset (write 1: pulse); [15:1] read 0
   * - 0x02
     - ``STATUS``
     - RO
     - [0] frame in progress (FILL, passes, state pipeline or select
       buffer; it falls before the packet's first byte leaves),
       [1] commit_pending, [2] bist_running, [3] rx_ready (FIFO write side
       open)
   * - 0x03
     - ``FRAMES``
     - RO
     - accepted frames, 16-bit, wraps
   * - 0x04
     - ``OVERRUNS``
     - RO
     - saturating at 16'hFFFF
   * - 0x05
     - ``HEADER_ERRORS``
     - RO
     - saturating
   * - 0x06
     - ``RX_DROPS``
     - RO
     - words dropped at the FIFO, saturating
   * - 0x07
     - ``RX_ERRORS``
     - RO
     - words with rx_valid at one edge only, saturating
   * - 0x08
     - ``AMP_THRESHOLD``
     - RW, shadow
     - 16-bit
   * - 0x09
     - ``MOTION``
     - RO
     - the active motion term M, which takes each frame's new M after the
       frame's passes and before its packet's first byte
   * - 0x0A
     - ``REVISION``
     - RO
     - 16'h0002
   * - 0x10 to 0x1B
     - ``CAL0`` to ``CAL11``
     - RW, shadow
     - calibration phase of channel c
   * - 0x20 to 0x3F
     - ``SEL0`` to ``SEL31``
     - RW, shadow
     - [15] enable, [10:7] angle, [6:0] bin; [14:11] read 0
   * - 0x40 to 0x43
     - ``REF0`` to ``REF3``
     - RW, shadow
     - as ``SEL``

Other addresses read 0 and ignore writes. ``REVISION`` is a constant, so
it reads 16'h0002 from the first cycle after any reset, and a write to it
is ignored. ``FRAMES``, ``OVERRUNS`` and ``HEADER_ERRORS`` are cleared by
``rst_n``, by ``dp_reset`` and when BIST ends, since each of these resets
the data path. ``RX_DROPS`` and ``RX_ERRORS`` are cleared by ``rst_n``,
``dp_reset``, ``rx_reset`` and when BIST ends, since each of these resets
the receive port. A pending commit stays pending through
``dp_reset``. Reset values of RW registers are 0.

TAP
---

IEEE 1149.1 controller on ``tck``, ``tms``, ``tdi``, ``tdo`` and
``trst_n``, with a 4-bit instruction register (capture value 4'b0001).
The TAP is reset only by ``trst_n`` and by TMS (five TCK cycles with TMS
high). ``rst_n`` leaves the TAP's state and instruction alone and clears
only its BIST and monitor requests and the window word, together with the
``clk`` side that takes them. A TAP reset leaves those, so it aborts a
running BIST but keeps a finished BIST result, a counting monitor window and
``MON_COUNT`` as they are. ``trst_n`` must be asserted at power up. ``tdo`` changes on the falling edge of ``tck`` and is driven only in
Shift-IR and Shift-DR; its pad is a tristate output.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 4'b0001
     - ``IDCODE`` (after reset)
     - 32 bits, 32'h24855001 (version 2, part 16'h4855, manufacturer code
       0, bit 0 = 1)
   * - 4'b0100
     - ``BIST_CTRL``
     - 2 bits: Update-DR with [0] = 1 starts BIST, with [1] = 1 aborts it;
       Capture-DR loads 0
   * - 4'b0101
     - ``BIST_STATUS``
     - 12 bits: [0] done, [1] aborted, [11:2] fail of banks 0 to 9 (cube
       0 to 5, state 0 to 3)
   * - 4'b0110
     - ``MON_CTRL``
     - 16 bits: Update-DR sets the window to the value x 256 ``clk``
       cycles and starts a count (0 stops). The window is counted once per
       Update-DR, not repeated, and its count holds until the next
       Update-DR. Capture-DR loads the window word that the TAP holds, that
       of the last Update-DR (0 after ``rst_n``)
   * - 4'b0111
     - ``MON_COUNT``
     - 17 bits: [16] valid, [15:0] rising edges of the monitor output in
       the last window, saturating; 17'h00000 after a ``MON_CTRL`` update
       with 0
   * - 4'b1111 and all others
     - ``BYPASS``
     - 1 bit, captures 0

``BIST_STATUS`` and ``MON_COUNT`` capture a result once it answers the
last request: the ``clk`` side returns the level of the request's toggle
synchronizer when it holds that request's result, and Capture-DR loads the
word while the two levels agree, else 0. No ``tck`` edge is needed while
BIST runs or a window counts, so ``tck`` may be stopped then.

An Update-DR of ``BIST_CTRL`` or ``MON_CTRL`` acts at the rising edge of
``tck`` that leaves Update-DR, half a ``tck`` period after the falling edge
at which IEEE 1149.1 updates a parallel output. Only the time at which the
request reaches ``clk`` depends on that edge.

The device has no boundary-scan register. EXTEST and SAMPLE/PRELOAD are
not provided because no board test mode is required.

Memory BIST
-----------

``BIST_CTRL`` start is passed to ``clk`` by a toggle synchronizer. BIST
begins once the data path is idle (the passes, the state pipeline and the
select buffer have finished). A frame in its passes therefore completes
and sends its packet, a frame in FILL is abandoned with no packet, and
frames are refused while BIST runs. March C- runs on all ten banks at once through their BIST
ports, each over its own depth:

up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

with all-zero and all-one words and every bit-mask bit high. A read that
differs sets the bank's fail bit. At the end ``done`` is set. Leaving BIST,
done or aborted, resets the data path (cell history, tracker, ingest),
keeps the configuration, and makes the next accepted frame a restart
frame. An abort (``BIST_CTRL`` [1], ``trst_n`` or Test-Logic-Reset) reaches
``clk`` through a synchronizer, finishes the current operation, holds the
memory enables low for one cycle, drops ``A_BIST_EN`` and holds the
enables low for one more cycle. Every change of ``A_BIST_EN`` has the
enables low in the cycle before and after it. ``rst_n`` stops BIST at once
and clears its status.

The run is counted in ``clk`` cycles. The start is taken three cycles after
the synchronizer's first flop samples the toggle, and BIST begins in the
next cycle in which the data path is idle. It then waits 4 cycles with
frames refused, performs the 5,120 operations of the March elements (512
addresses, ten operations each) one a cycle, and holds the enables low for
3 cycles, so the data-path reset on leaving starts 5,128 cycles after BIST
began. An abort during the March elements starts that reset 5 cycles after
the synchronizer's first flop samples the abort toggle. The reset is the
16-cycle data-path reset of ``dp_reset``, and the receive port sees it as
the section Clocks, resets and modes describes.

Process monitor
---------------

The ring-oscillator monitor is a black box in the core's southwest corner
with an enable input and a divided output below 10 MHz. The output is
synchronized into ``clk`` by two flops and its rising edges are counted
over the window that ``MON_CTRL`` sets. The monitor is enabled while a
window is set.

Revision 1
----------

Release 1.1 has the same pins and timing as revision 2. Its function
differs only in these points:

* The tracker takes the u of every reference cell that is not a restart
  and not weak, whether or not it slipped in this frame.
* Packet byte 2 is {4'b0, restart, g[2:0]}.
* There is no ``REVISION`` register, so address 0x0A reads 0 like every
  other unused address.
* ``IDCODE`` is 32'h14855001 (version 1).

Host software reads ``REVISION`` (or ``IDCODE``) to tell the two apart
before it uses bits [6:4] of byte 2.

Speed grade 134.4 MHz
---------------------

Release 1.3 is a second grade of revision 2 for boards that clock the core
at seven times the transceiver's 19.2 MHz sample rate. Its function is
revision 2's, bit for bit and cycle for cycle, and its die, pads, pin
order and bond pads are release 1.1's, so a board and its package take
either grade. Where this section gives no figure, the rest of this
specification holds for the grade as written.

.. list-table::
   :header-rows: 1

   * - clock
     - 115.2 MHz (releases 1.1, 1.2)
     - 134.4 MHz (release 1.3)
   * - ``clk``
     - 8.6806 ns
     - 7.4405 ns; 50 ns in scan shift
   * - ``rx_clk``
     - 26.0417 ns, 3 ``clk`` cycles
     - 26.0417 ns, 3.5 ``clk`` cycles
   * - ``tck``
     - 50 ns
     - 50 ns
   * - ``tx_clk``
     - ``clk`` / 4, 34.7222 ns (28.8 MHz)
     - ``clk`` / 4, 29.7619 ns (33.6 MHz)

Frame timing. frame_cycles, PASSES and the fill are counted in ``clk``
cycles and are unchanged (at most 6,304 at four lanes); the sample path
keeps its 5 cycles and the state path its 6. A frame still arrives in
40.08 us, which is now 1,539 x 3.5 = 5,387 ``clk`` cycles, so:

* Sustained frame period: 5,387 + 6,144 + 160 = 11,691 ``clk`` cycles
  (87.0 us, 11.5 kHz) at most.
* Shortest spacing that is always accepted at this grade: 3,341
  ``rx_clk`` cycles (87.0 us). The testbench's ``gap`` run sends four frames
  in a row at it.
* The spacing of 3,641 ``rx_clk`` cycles (94.8 us) given under Throughput
  is always accepted at both grades, and it is the one that the workload
  run sends and that the power virus runs at (the passes then take 6,144 of
  every 12,744 ``clk`` cycles, 48%).
* Back-to-back input at the port rate has slot-0 headers every 5,387
  cycles; one frame in three is accepted, as at 115.2 MHz.

Resets. ``CONTROL.rx_reset`` and ``CONTROL.dp_reset`` last 16 ``clk``
cycles, 119.0 ns at this grade (138.9 ns at 115.2 MHz), which is 4.6
``rx_clk`` cycles: each reaches the ``rx_clk`` side asynchronously and is
released there through that domain's two-flop synchronizer, after which
the FIFO's write side opens once the read side's ready flag has crossed.
The minimum ``rst_n`` and ``trst_n`` lengths are in ns and do not change.

SPI. ``spi_sclk`` must stay high and low for at least 5 ``clk`` cycles
each, 37.2 ns (at most 13.4 MHz; 10 MHz remains the rated rate). MISO
loads at most three ``clk`` edges after ``spi_sclk`` falls, and its pad
path into 10 pF takes more than one 7.44 ns period, so the grade gives it
two: the host's next rising edge comes no sooner than two periods after
the MISO register loads.

Process monitor. ``MON_CTRL`` counts its window in units of 256 ``clk``
cycles, 1.905 us at this grade (2.222 us at 115.2 MHz). The monitor's
frequency is ``MON_COUNT`` / (window x 256 x 7.4405 ns).

Output port. ``tx_clk`` runs at 33.6 MHz. ``tx_data`` and ``tx_valid``
still change in the ``clk`` cycle in which ``tx_clk`` falls, half a
``tx_clk`` period (14.88 ns) before the rising edge at which the host
samples them; the grade passes ``tx_clk`` through one delay cell between
its divider and its pad, so that its edges at the pin trail those of the
data by the cell's delay and the host's 14 ns output delay holds at 10 pF.

Marks. ``IDCODE`` stays 32'h24855001 and ``REVISION`` 16'h0002, since the
registers behave as revision 2's. The grade is told apart by its package
marking and its test program (the integration notes, Speed grade).

Power. The virus power of the grade, its static drop and its decap are in
the power grid document (Decoupling at 134.4 MHz) and in the release
record of release 1.3.

Derivative with 256 range bins
------------------------------

The derivative, ``humahuaca_256`` (release 1.4), is a second product for
long spans. It sits on the same sensor board beside the same transceiver,
which is set up for a range window of 256 bins at the same bin size, and
forms the same 16 beams from 12 virtual channels over those 256 bins, so
it tracks 4,096 range-angle cells. Its function is revision 2's apart from
the range window and what follows from it. Clocks, modes, ports, pads and
pad order, port budgets, the packet and every register not listed below
are as revision 2. It has its own memories and a larger die. Where this
section gives no figure, the rest of this specification holds for the
derivative as written.

.. list-table:: Data path
   :header-rows: 1

   * - item
     - revision 2
     - derivative
   * - range bins
     - r = 0 to 127
     - r = 0 to 255
   * - slot
     - header and 512 samples; sample n is receiver n div 128, bin n mod 128
     - header and 1,024 samples; sample n is receiver n div 256, bin n
       mod 256
   * - frame
     - 3 x 513 = 1,539 words, 40.08 us at the port rate
     - 3 x 1,025 = 3,075 words, 80.08 us at the port rate
   * - cube banks
     - six ``RM_IHPSG13_1P_256x32_c2_bm_bist``; channel c, bin r at bank
       c div 2, address 128 x (c mod 2) + r (8 bits)
     - six ``RM_IHPSG13_1P_512x32_c2_bm_bist``; bank c div 2, address
       256 x (c mod 2) + r (9 bits)
   * - state banks
     - four ``RM_IHPSG13_1P_512x64_c2_bm_bist``; cell (a, r) at bank a mod
       4, address 128 x (a div 4) + r (9 bits)
     - four ``RM_IHPSG13_1P_1024x64_c2_bm_bist``; bank a mod 4, address
       256 x (a div 4) + r (10 bits)
   * - upper neighbor estimate
     - r < 127
     - r < 255
   * - pass
     - 12 x 128 = 1,536 cycles
     - 12 x 256 = 3,072 cycles
   * - frame_cycles, four lanes
     - 4 x 1,536 + 160, at most 6,304
     - 4 x 3,072 + 160, at most 12,448
   * - frame_cycles, three lanes
     - 6 x 1,536 + 160, at most 9,376
     - 6 x 3,072 + 160, at most 18,592

Cells are unwrapped in pass order over bins 0 to 255. Bin 127 is an inner
bin here, so its upper estimate comes from the stored word of bin 128, and
bin 255 has none. The state word, the arithmetic and the cycle counts of
the sample path (5 cycles) and the state path (6 cycles) are revision 2's.

Frame timing and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of the section Throughput apply with the derivative's frame and
pass, and ``clk`` still runs at exactly three times the word rate.

.. list-table:: Throughput at four lanes
   :header-rows: 1

   * - figure
     - revision 2
     - derivative
   * - frame arrives
     - 1,539 ``rx_clk`` cycles, 4,617 ``clk`` cycles
     - 3,075 ``rx_clk`` cycles, 9,225 ``clk`` cycles
   * - passes
     - 4 x 1,536 = 6,144
     - 4 x 3,072 = 12,288
   * - sustained frame period
     - 10,921 ``clk`` cycles (94.8 us)
     - 9,225 + 12,288 + 160 = 21,673 ``clk`` cycles (188.1 us, 5.3 kHz)
   * - shortest spacing that is always accepted
     - 3,641 ``rx_clk`` cycles (10,923 ``clk`` cycles)
     - 7,225 ``rx_clk`` cycles (21,675 ``clk`` cycles, 188.2 us)
   * - passes in the power virus
     - 56%
     - 12,288 of every 21,675 cycles, 57%
   * - back-to-back input
     - one frame in three, gap 3
     - one frame in three, gap 3

The shortest spacing that is always accepted is the frame's words in
``rx_clk`` cycles plus the bound on frame_cycles rounded up to whole
``rx_clk`` cycles, which for revision 2 is 1,539 + ceil(6,304 / 3) = 3,641.
For the derivative:

* the frame's words: 3,075 ``rx_clk`` cycles (9,225 ``clk`` cycles)
* the passes and the fill: 12,448 ``clk`` cycles, 4,149.3 ``rx_clk``
  cycles, rounded up to 4,150
* the spacing: 3,075 + 4,150 = 7,225 ``rx_clk`` cycles, the same as the
  sustained period of 21,673 ``clk`` cycles rounded up to whole ``rx_clk``
  cycles (21,675 ``clk`` cycles)

A slot-0 header that comes 7,225 ``rx_clk`` cycles or more after the
previous accepted slot-0 header is accepted, given the enable and no BIST.
The testbench's workload and ``gap`` runs compute their spacing by the
same rule. At the shortest spacing the passes take 12,288 of every 21,675
cycles (57%; 56.7% of the sustained period as well). The power virus runs
at that spacing and marks its pass window.

Back-to-back input at the port rate has slot-0 headers every 9,225
``clk`` cycles. The last sample of an accepted frame comes 9,222 cycles
after its header and the passes take 12,288 more, so they end no sooner
than 21,510 cycles after it. The next two headers, at 9,225 and 18,450
cycles, find the data path busy and count as overruns. The third, at
27,675 cycles, comes after the 21,673 within which the data path is idle
again and is accepted. One frame in three is accepted, with a gap of 3.

At three lanes the passes take 6 x 3,072 = 18,432 cycles, the sustained
period is 9,225 + 18,432 + 160 = 27,817 cycles (241.5 us) and the
shortest accepted spacing is 3,075 + ceil(18,592 / 3) = 3,075 + 6,198 =
9,273 ``rx_clk`` cycles.

Registers and marks
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - revision 2
     - derivative
   * - 0x00 ``ID``
     - 16'h4855
     - 16'h4856
   * - 0x0A ``REVISION``
     - 16'h0002
     - 16'h0100
   * - 0x20 to 0x3F ``SEL0`` to ``SEL31``
     - [15] enable, [10:7] angle, [6:0] bin; [14:11] read 0
     - [15] enable, [11:8] angle, [7:0] bin; [14:12] read 0
   * - 0x40 to 0x43 ``REF0`` to ``REF3``
     - as ``SEL``
     - as ``SEL``
   * - TAP ``IDCODE``
     - 32'h24855001 (version 2, part 16'h4855)
     - 32'h14856001 (version 1, part 16'h4856, manufacturer code 0,
       bit 0 = 1)

``REVISION`` is a constant, so it reads 16'h0100 from the first cycle
after any reset, and a write to it is ignored. Packet byte 2 carries n as
in revision 2.

A ``SEL`` or ``REF`` word laid out for one part names another valid cell
on the other, and nothing at the pins shows it (interface notes, section
Derivative with 256 range bins). Host software therefore reads ``ID``
before it writes any ``SEL`` or ``REF`` word and uses the layout above
only when ``ID`` reads 16'h4856. Every release of humahuaca, the 134.4 MHz
grade included, reads 16'h4855 there. A host that takes ``REVISION`` as
16'h0002 before it uses bits [6:4] of byte 2 must accept 16'h0100 as
well. The test program shifts ``IDCODE`` after ``trst_n``, before any SPI
access or BIST, and runs the derivative's program when the part number
(bits [27:12]) reads 16'h4856.

Memory BIST at 256 bins
~~~~~~~~~~~~~~~~~~~~~~~

March C- runs as the section Memory BIST gives it, on all ten banks at
once and on each over its own depth. The address sweep covers the 1,024
words of the state banks. The cube banks take part where the target
address is below 512 and hold their memory enables low for the rest of
each element, as the cube banks of revision 2 take part below 256 of 512.
A run performs 10 x 1,024 = 10,240 operations on each state bank and
5,120 on each cube bank.

.. list-table:: BIST run in ``clk`` cycles
   :header-rows: 1

   * - step
     - revision 2
     - derivative
   * - start taken after the synchronizer's first flop samples the toggle
     - 3
     - 3
   * - wait with frames refused, after BIST begins
     - 4
     - 4
   * - March operations, one a cycle
     - 10 x 512 = 5,120
     - 10 x 1,024 = 10,240
   * - enables low after the last operation
     - 3
     - 3
   * - from the beginning of BIST to the data-path reset
     - 5,128
     - 10,248
   * - from the first flop's sample of an abort toggle to the reset
     - 5
     - 5

The abort path does not depend on the depth, so an abort at any of the
10,240 operations starts the reset 5 cycles after the synchronizer's first
flop samples the toggle, with the enables low in the cycle before and
after ``A_BIST_EN`` falls. As in revision 2, a run (10,248 cycles) outlasts
a frame at the port rate (9,225 cycles), and the receive port sees the
reset as the section Clocks, resets and modes describes.

SPI at 256 bins
~~~~~~~~~~~~~~~

``spi_sclk`` must stay high and low for at least 5 ``clk`` cycles each,
43.4 ns (at most 11.5 MHz). The rated 10 MHz, a 50 ns half period, meets
it. MISO loads at most three ``clk`` edges after ``spi_sclk`` falls, and
its pad path is given two ``clk`` periods, so the host's next rising edge
comes no sooner than two periods after the MISO register loads. The
larger die lengthens the clock tree, and that path kept only 0.12 ns of
one period on the 2,324.70 um die of release 1.0.

Timing that does not change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No other figure depends on the frame or bank length. The clocks, the reset
table (``rst_n`` 100 ns, ``trst_n`` 50 ns, the issued resets 16 ``clk``
cycles or 138.9 ns), the receive port's timing after an issued reset and
after BIST, the 8-word FIFO at one word every 3 ``clk`` cycles, the
``MON_CTRL`` window of W x 256 ``clk`` cycles (2.222 us a unit), ``tx_clk``
at 28.8 MHz and the packet of at most 132 bytes are as revision 2.

Floorplan at 256 bins
~~~~~~~~~~~~~~~~~~~~~

The die is square and its core is sized by the rule of the section
Floorplan: the routed standard cells take 53% of the area left free by
the macros, their halos and the monitor corner, counted from the
netlist's cell area with the growth of the scan flops and then 12.4%, so
the placed design sits at about 50.5%. The larger macros add 636,768 um2
and their halos about 29,000 um2 to the fixed area of release 1.1. With
release 1.1's cell area this gives an estimated core of about 1,807 um
and a die of about 2,521 um. The outline is derived from the derivative's
own netlist and frozen at its RTL freeze.

* The six cube banks (416.64 by 191.34 um) stand in one column near the
  west edge, above the monitor corner, in R0 and MX pairs that face a
  60 um channel: 3 x (2 x 191.34 + 60) + 2 x 20 = 1,368 um, about
  1,670 um with the corner and its halo.
* The four state banks (784.48 by 336.46 um) stand in one column flush
  with the east edge, in R0 and MX pairs: 2 x (2 x 336.46 + 60) + 20 =
  1,486 um, which leaves about 300 um south of the column.
* One middle strip, about 480 um wide and the core's full height, lies
  between the columns. The corrector and the lanes take its west side,
  and the CORDIC and the unwrapper its east side at the mouths of the
  state channels. The tracker, select buffer and output port take the
  block south of the state column, with the output port in the southeast
  corner, and the TAP, SPI and BIST controller the north end of the strip.
* The 59 pads keep their sides and order, spread over the longer edges
  with fillers.

The layout of release 1.4 widens each pin channel to 72 um, since the
read registers held beside the banks' pins fill two rows of it, and its
frozen core is 1,809.60 by 1,810.62 um in a 2,521.26 um die (budget
notes, Derivative with 256 range bins).

The power grid has revision 2's structure, with its pitches derived again
for the larger core and this level's virus power. The static drop limit
is 1.6% at the virus power, as in the section Power grid.

Low-power version
-----------------

The low-power version, ``humahuaca_lp`` (release 1.5), is revision 2 with
clock gates on the data registers that load every cycle but change in few.
Its function is revision 2's bit for bit and cycle for cycle at 115.2 MHz,
and it sits on release 1.1's die with the same 59 pads in the same order,
so a board and its package take it in place of revision 2. Clocks, modes,
ports, budgets, registers and the packet are revision 2's. The sample path
(5 cycles), the state path (6 cycles), the frame (6,216 cycles at four
lanes, fill 72) and the BIST cycle counts are unchanged.

Clock gates
~~~~~~~~~~~

Every gate is the ``clock_gate`` cell with ``scan_en`` on its test enable,
so every flop stays in the eight scan chains and shifts. In capture the
functional enable decides. Each enable is the OR of every synchronous
write of the registers behind the gate, taken from the RTL, and comes
from a flop or one level of logic. No asynchronous reset enters an
enable. The resets named below reach the gated registers asynchronously,
as in revision 2.

.. list-table:: Clock gates of the low-power version
   :header-rows: 1

   * - gate
     - registers
     - flops
     - enable
     - asynchronous reset
   * - ``u_cordic.u_hold_gate``
     - lane hold data (x, y, half-plane bit, angle, bin)
     - 224
     - a capture, or a beam waiting above lane 0
     - none
   * - ``u_cordic.g_stage[s].u_stage_gate`` (7)
     - stage s+1 vector and position
     - 73 each
     - stage s valid
     - none
   * - ``u_cordic.u_cell_gate``
     - phase, amplitude, angle, bin
     - 43
     - last stage valid
     - none
   * - ``u_unwrap.g_stage[i].u_stage_gate`` (6)
     - cell stage i; stage 3 also the prediction, stage 4 the decision,
       stage 5 the write data and the result
     - 45 to 118
     - the valid cell entering stage i
     - none
   * - ``u_unwrap.g_bank[b].u_address_gate`` (4)
     - bank b address
     - 9 each
     - the cell's own read, the upper neighbor's read, the write-back, a
       select buffer read (the bank's memory enable terms)
     - none
   * - ``u_unwrap.g_lower[b].u_lower_gate`` (4)
     - bank b lower neighbor step
     - 20 each
     - the write-back of a cell to bank b
     - none
   * - ``u_dout_gate`` in each SRAM wrapper (10)
     - read register at the macro pins
     - 32 (cube), 64 (state)
     - a read on the functional or BIST port in the cycle before
     - none
   * - ``u_fifo.g_entry_gate[i].u_entry_gate`` (8)
     - receive FIFO entry i
     - 32 each
     - one-hot write select bit i, a register that equals the decode of
       the write pointer (``rx_clk``)
     - none
   * - ``u_ingest.u_word_gate``
     - slot, sample, frame number, gap and restart, write request, frame
       information, frame, overrun and header error counts
     - 134
     - a word from the FIFO (``word_valid``); the return to SEARCH on
       ``bist_busy`` or a receive reset writes only the state register,
       which stays on the free clock
     - data-path reset
   * - ``u_tracker.u_result_gate``
     - product, motion
     - 50
     - frame done, scaling or scaled
     - data-path reset (motion)
   * - ``u_mbist.u_march_gate``
     - march element, address and phase, request address and data, check
       and mismatch pipes
     - 39
     - ``bist_busy``
     - system reset

The data-path reset is the ``rst_n`` pad, the ``CONTROL`` data-path reset
and the BIST exit, through the data-path reset synchronizer. Valid and
last bits, request enables, busy and done flags, counters that step every
cycle, per-cell accumulators, every synchronizer and every register that
feeds one stay on the free clock. The lanes, the corrector, the select
buffer and the register file keep revision 2's gates.

A gated register holds its value where revision 2 loads one that nobody
reads, for example a CORDIC stage in a cycle without a beam. Every
register holds revision 2's value in every cycle in which it is read.

Marks and idle power
~~~~~~~~~~~~~~~~~~~~

The registers behave as revision 2's, so ``IDCODE`` (32'h24855001),
``ID`` (16'h4855) and ``REVISION`` (16'h0002) keep revision 2's values.
The part is told apart by its package marking and by the test program:
its eight scan chains hold 809 or 810 flops against revision 2's 806 or
807, since the SRAM wrappers' read flags and the receive FIFO's write
select add 18 flops.

The idle power is the power with the chip configured (the workload's
configuration written and committed), ``clk`` at 115.2 MHz and ``rx_clk``
at 38.4 MHz running, no frame on the receive port and ``tck`` stopped, at
the typical corner. It is a figure of this specification, measured by the
project's own power run, not a sign-off limit. The power table gives it
with the virus power for revision 2 and this version.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``clk``
     - pad, south
     - 8.6806 ns (115.2 MHz); 50 ns in scan shift
   * - ``rx_clk``
     - pad, west
     - 26.0417 ns (38.4 MHz)
   * - ``tck``
     - pad, north
     - 50 ns (20 MHz)
   * - ``tx_clk``
     - port, generated
     - ``clk`` / 4, 34.7222 ns

The three input clocks are mutually asynchronous.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 100 ns
     - asserts asynchronously in ``clk``, ``rx_clk`` and ``tck``, released
       through a two-flop synchronizer per domain; clears everything except
       the TAP's state, instruction and shift register. Registers return
       to their reset values.
   * - ``trst_n``
     - 50 ns
     - resets the TAP's state, instruction and shift register; aborts a
       running BIST and keeps the BIST and monitor requests, results and
       window
   * - ``CONTROL.rx_reset``
     - 16 ``clk`` cycles (issued)
     - resets the receive port and the FIFO in both domains; the data path
       discards words until a slot-0 header
   * - ``CONTROL.dp_reset``
     - 16 ``clk`` cycles (issued)
     - resets ingest, the cube control, passes, cell history, tracker,
       select buffer and counters, and the FIFO in both domains; the
       configuration is kept. The output port keeps ``tx_clk`` running and
       ends a packet in progress at the next falling edge of ``tx_clk``

The FIFO is reset as one unit by any reset that touches either of its
sides. The write side opens only when a synchronized flag shows that the
read side is out of reset; until then words are dropped and counted. No
port accepts a transfer while the logic behind it is in reset.

An issued reset, and the data-path reset on leaving BIST, hold the receive
port and both sides of the FIFO for 16 ``clk`` cycles and clear
``RX_DROPS`` and ``RX_ERRORS``. A word whose samples or FIFO write fall in
the hold is lost and not counted. The port's two-flop synchronizer releases
it at the second rising ``rx_clk`` edge after the hold, and the port
samples again from the third. The read side's ready flag is set three
``clk`` cycles after the hold, ahead of that release at either grade, and
its two-flop synchronizer opens the write side at the fourth edge. The word
whose rising-edge half is taken at the third edge is therefore dropped and
counted, and words from the fourth edge on enter the FIFO.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - clk 8.6806, rx_clk, tck, tx_clk
     - test_mode 0
   * - ``shift``
     - clk 50, tck
     - test_mode 1 (scan_en free, so capture is timed too)
   * - ``mbist``
     - as func
     - test_mode 0, BIST enables 1

Test
----

Full scan, eight chains within one flop of each other. Scan-in is taken on
the core side of ``rx_data[7:0]``, scan-out is muxed onto ``tx_data[7:0]``
when ``test_mode`` is 1. In test mode the ``rx_clk`` domain runs from
``clk`` through a clock mux, every reset wrapper takes its reset straight
from the ``rst_n`` pad, and SPI-issued resets are gated off. The TAP is not
scanned.

The manufacturing test applies single stuck-at scan patterns with the
protocol below. Transition (delay) faults are not targeted, because capture
is timed at the shift period and no at-speed capture mode exists.

.. list-table:: Scan test protocol
   :header-rows: 1

   * - item
     - setting
   * - ``test_mode``
     - 1 for the whole test
   * - ``trst_n``
     - 0, which holds the TAP in reset
   * - ``rst_n``
     - 1, except in a reset pulse of its own vector
   * - ``scan_en``
     - 1 to shift, 0 in the capture vector
   * - shift
     - 20 MHz (50 ns), load and unload of the next pattern overlapped
   * - inputs
     - applied 10 ns after the rising edge of ``clk``, held to the next
       rising edge
   * - outputs
     - strobed 40 ns after the rising edge
   * - other data inputs
     - any value in a pattern, 0 during shift

Capture takes three vectors, so that ``scan_en`` always changes while
``clk`` is low and within the 20 ns that the shift constraints check. In
the first, ``clk`` stays low while ``scan_en`` falls and the pattern's
free inputs are applied, and the outputs are strobed. In the second,
``clk`` pulses once, or ``rst_n`` goes low in a reset pattern. In the
third, ``clk`` stays low while ``scan_en`` rises, and the last flop of each
chain is strobed. The rising-edge flops capture at the rising edge of the
second vector from the loaded state. The falling-edge flops at the chain
heads capture at its falling edge, from that vector's receive inputs. The
expected responses mask every bit that depends on SRAM read data or on any
other unknown value, because the macros are not bypassed in test mode.

Each program starts with a reset pulse and a chain test, which shifts
0011... through every chain three chain lengths long and compares the
last two lengths, and finds a broken chain before the first scan pattern.

Board loads
-----------

Every output drives one receiver on the sensor board. The output port's
load is the requirements' figure. ``spi_miso`` and ``tdo`` reach the SPI
host and the JTAG header over at most 5 cm of 50-ohm trace, which carries
about 1.2 pF/cm (6 pF), and end at one CMOS input of up to 4 pF, so we take
10 pF for each.

.. list-table::
   :header-rows: 1

   * - port
     - load
     - drives
   * - ``tx_clk``, ``tx_valid``, ``tx_data[7:0]``
     - 10 pF
     - the host's receivers
   * - ``spi_miso``
     - 10 pF
     - the SPI host's MISO input
   * - ``tdo``
     - 10 pF
     - the JTAG header and the debug adapter's input

At wafer sort the same pads drive the probe card's needles and the
tester's channels, which load them more than the board does. The sort
program runs ``tck`` and ``spi_sclk`` slowly enough to strobe each output
after its pad has settled at that load, so the board's figures are the ones
that the constraints give and the sign-off judges.

Floorplan
---------

The die is square and follows the core. The floorplan stage sizes the
core from the synthesized netlist so that the routed standard cells take
53% of the area left free by the ten macros, their 20 um halos and the
250 um monitor corner. The routed area is the netlist's cell area with the
growth of the scan flops, and 12.4% more for the clock trees, repair and
hold buffers, as measured in the fourth whole sign-off run. The halos count
as they stand in the core, where stacked banks share them and the state
column's outer halos fall outside. The core holds whole sites across and
whole rows up and is square to within one row. The frozen netlist of
31,445 standard cells gives a core of 1,610.40 by 1,614.06 um and a die of
2,324.70 um, against the 2,255 um of die that the pads alone need. The
budgets document derives the first estimate of these sizes.

* The six cube banks stand in a column near the west edge, in R0 and MX
  pairs whose pin edges face a 60 um channel, 80 um in from the core edge
  so that the receive port's capture flops sit in the strip beside their
  pads.
* The four state banks stand in a column at the east edge, flush with the
  north and east core edges, in R0 and MX pairs.
* The corrector and the lanes take the strip between the columns, and the
  CORDIC, unwrapper, tracker, select buffer and output port the block south
  of the state column. SPI, TAP and BIST sit along the north edge.
* The process monitor fills the southwest corner of the core. Its LEF
  blocks Metal1 to Metal5, a placement blockage keeps cells out of it, and
  no grid strap below TopMetal1 enters it.

Pins follow the pad table of the interface document: receive port west,
output port east, SPI, JTAG and test north, clock and reset south, with the
core supply pads spread over the north, south and east edges.

Clocking
--------

``clk`` enters at the south pad and drives one tree to every flop, clock
gate and SRAM of the core. ``rx_clk`` enters at the west pad and passes the
test clock mux (``clk`` in test mode) and, for the falling-edge captures,
an inverter. Its tree stays in the receive strip beside the west pads, so
the capture flops see a short, predictable insertion delay. ``tck`` enters
at the north pad and clocks the TAP alone, which also has an inverted
branch for ``tdo``. ``tx_clk`` is a register output of ``tx_port`` that
drives the east pad directly, and the timer sees it as a clock generated
on the ``tx_clk`` port.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 is fed by the five VDD and five VSS
pads. TopMetal2 straps run horizontally and TopMetal1 straps vertically
over the whole core, the monitor corner included. Metal5 straps cross the
SRAMs' Metal4 supply pins in a macro grid, and Metal1 rails follow the
rows. The static drop at the virus power must stay within 1.6% of the
supply on each rail, which is 2% at 1.25 times that power. The pitches,
the maps and their runs are in the power grid document.

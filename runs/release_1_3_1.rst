Release 1.3.1: the grade's verification
=======================================

Release 1.3 met 134.4 MHz on its layout, but one testbench run failed at
the grade's clock, and with it the grade's gate simulation, coverage and
mutant checks could not run. Release 1.3.1 changes the testbench, the
specification's text and the way the timing views are written. The RTL,
the constraints and the three layouts are unchanged: the final DEFs keep
their digests (below).

Release 1.3.1 is commit 54cf5d0.

The testbench fault
-------------------

The ``bist`` run queues frame 72 during a BIST run and expected
``RX_DROPS`` at 0 afterwards. That held while BIST (5,128 ``clk`` cycles
from its begin to the data-path reset) outlasted the frame's 40.08 us,
which is true at 8.6806 ns (44.5 us) and not at 7.4405 ns (38.2 us). At the
grade the reset on leaving BIST met the frame, and the first word that the
receive port took after the reset was dropped and counted, as the design
does at either clock.

Reading the design against the specification on the way showed two
faults of the specification's text (design review G2):

- Section Receive port said that a word is dropped and counted while the
  FIFO's read side is in reset. Both sides are held together by every
  reset, and the receive port's capture flops and its counters are held
  with them, so a word in the hold is lost and not counted. Words are
  counted only between the port's release and the opening of the write
  side.
- Section Registers did not clear ``RX_DROPS`` and ``RX_ERRORS`` when BIST
  ends. The data-path reset on leaving BIST is the 16-cycle reset of
  ``dp_reset`` (section Memory BIST), and ``dp_reset`` clears both.

The specification now gives the receive port's timing after an issued
reset and after BIST (section Clocks, resets and modes), the BIST run's
cycle counts (section Memory BIST), and the clearing of both counters; the
interface notes list each outcome among the requests that meet. No
expectation was changed to match the design without that text.

What changed in the testbench
-----------------------------

.. list-table::
   :header-rows: 1

   * - change
     - why
     - specification
   * - The model resets as ``dp_reset`` does when BIST ends, which clears
       ``RX_DROPS`` and ``RX_ERRORS`` besides the counters it cleared
       before.
     - leaving BIST issues the data-path reset
     - Memory BIST; Registers
   * - A run that knows the clk edge at which a data-path reset starts
       names it; the driver then loses the words that meet the 16-cycle
       hold (not counted), drops and counts the word whose rising-edge
       half is taken at the third rising ``rx_clk`` edge after the hold,
       and passes the rest to the model's ingest. A word that reaches the
       FIFO within 8 cycles ahead of the reset, or a one-edge word at the
       reset, fails the run, since neither is planned.
     - the receive port's timing after a reset
     - Clocks, resets and modes
   * - Frame 72 starts at the latest cycle in which BIST can begin after
       frame 71 (PASSES x 1,536 + 160 cycles after its last sample, plus
       one), and its words' rising edges are logged. After the run, the
       expected count is taken for every clk edge at which the reset can
       start (5,128 cycles after each possible begin) and must be the
       same for all, else the run fails as having lost its purpose.
     - the count is then decided at every clock without knowing the exact
       cycle in which the data path falls idle
     - Throughput; Memory BIST
   * - A directed case after a finished and after an aborted run, each
       started with the data path idle from a ``BIST_CTRL`` scan placed so
       that its toggle and the end of the hold are 1 ns or more from any
       edge: a slot-0 header in the hold (lost), one at the counted edge
       (dropped and counted), and one at the next edge, which opens a
       frame that must be accepted as a restart frame with its packet.
     - the outcome of each window position, at every level's clock
     - Memory BIST; Clocks, resets and modes
   * - The ``gap`` run sends four frames at the shortest spacing that is
       always accepted at its clock, from the frame's 1,539 words and
       PASSES x 1,536 + 160 cycles rounded up to whole ``rx_clk`` cycles.
     - design review F5
     - Speed grade 134.4 MHz; Throughput


The new rule was read off the RTL and timed with a probe in a build folder
(not committed) that printed the BIST state, the FIFO hold flag, both
sides' resets, the write side's open flag and each drop in the ``bist``
run at 7.4405 ns (the simulator runs ``clk`` at 7.440 ns):

.. list-table::
   :header-rows: 1

   * - event
     - time (ns)
     - against the specification's counts
   * - BIST begins (first full run)
     - 2,801.16
     -
   * - data-path reset starts
     - 40,953.48
     - 5,128 cycles later
   * - hold ends; read side released; write side released
     - 41,072.52; 41,087.40; 41,107.30
     - 16 cycles; 2 cycles; second rising ``rx_clk`` edge
   * - write side opens (no word there in this run)
     - 41,159.38
     - two ``rx_clk`` cycles after its release
   * - directed case, start toggle; reset starts
     - 2,061,125.00; 2,099,303.88
     - 5,131 cycles after the first edge that sampled the toggle
   * - directed case, word dropped and counted; write side opens
     - 2,099,525.85
     - the word taken at the third edge after the hold
   * - directed abort, abort toggle; reset starts
     - 2,212,825.00; 2,212,868.04
     - 5 cycles after the first edge that sampled the toggle

Drop counts of the ``bist`` run
-------------------------------

Frame 72 starts at the latest cycle in which BIST can begin. At 8.6806 ns
BIST outlasts the frame by more than its uncertainty, and at 7.4405 ns the
frame spans every cycle in which the reset can start, so the count is
decided at both:

.. list-table::
   :header-rows: 1

   * - level, clock
     - frame 72's words after the reset's earliest start
     - ``RX_DROPS`` after BIST, model and chip
     - directed case: ``RX_DROPS`` after the finished run, after the abort
   * - ``humahuaca``, 8.6806 ns
     - 0 of 1,539
     - 0
     - 1, 1
   * - ``humahuaca_rev2``, 8.6806 ns
     - 0 of 1,539
     - 0
     - 1, 1
   * - ``humahuaca_134``, 7.4405 ns
     - 121 of 1,539
     - 1
     - 1, 1

Release 1.3's run read 1 at 7.4405 ns, where the testbench expected 0; the
model now gives 1. In the directed case the header in the hold is lost,
the header at the counted edge is dropped, and the header at the next edge
opens frame 97 (after the finished run) or 107 (after the abort), which is
accepted as a restart frame and whose packet is checked; the abort's 1
shows that the counters cleared at the second reset, since it would read 2
otherwise.

Checks seen failing
-------------------

- ``make fifo-mutants``: a FIFO whose write side ignores the ready flag
  and one that counts no drop, each run in both simulators at 8.6806 and
  7.4405 ns; 4 of 4 runs caught for each. The first fails on frame 97's
  packet at 8.6806 ns and on ``RX_DROPS`` at 7.4405 ns, the second on
  ``RX_DROPS`` at both. ``make fifo-mutants-bad`` runs the unchanged FIFO,
  passes all four runs, and the check fails as it must.
- The decided-count guard of frame 72: in a scratch copy of the testbench
  (not committed), frame 72 was moved to start 60 cycles after the
  reset's earliest start at 7.4405 ns, and the run failed with "run lost
  its purpose: frame 72 meets the data-path reset on leaving BIST the same
  way wherever it starts".
- The ``bist`` run with random seeds 2 to 7 (``+verilator+seed``,
  ``+verilator+rand+reset+2``, ``+seed``) at both clocks passed, with the
  same counts.

Spacing runs
------------

The ``gap`` run now ends with four frames at the shortest spacing that is
always accepted at its clock (design review F5):

::

    humahuaca_134:  shortest spacing at clk 7.4405 ns: 3341 rx_clk cycles, 4 frames accepted, 4 packets checked
    humahuaca:      shortest spacing at clk 8.6806 ns: 3641 rx_clk cycles, 4 frames accepted, 4 packets checked

Each slot-0 header arrives after the model's latest free time of the cube,
so a refusal or an overrun fails the run; ``OVERRUNS`` reads 0 after them.
The specification's 3,341 therefore stands, and the grade's section and
the integration notes now name the run.

The grade's views
-----------------

``make views-g134`` failed one read-back step in release 1.3: at the slow
corner the view read the worst setup over the ports 7.1 ps below flat
timing at ``rx_data[10]``, against the step's 5 ps. The cause was in how
the view was written. Each timing view was written with the standard-cell
library read first, so it took that library's slew thresholds (20 to 80%),
while the pad library measures from 10 to 90%, and every pin of the chip
is a pad pin. Flat timing converts the board's slew at the pad (0.16494 ns
from ``sg13g2_buf_8`` becomes 0.21993 ns at ``IOPadIn/pad``). The model
writer put the pad table's own slew points on the view's 20 to 80% axis
without converting them, so the view's points 0.12 and 0.24 stood for pad
slews of 0.16 and 0.32 ns, on both sides of the pad table's corner at
0.24 ns, where ``IOPadIn``'s fall delay changes slope from 0.226 to 0.432
ns/ns. Linear interpolation across that corner read the check of
``rx_data[10]`` at 3.63482 ns against flat timing's 3.62772 ns. A sweep
of the input slew with ideal drivers agreed within 0.06 ps at the index
points and was off by up to 9.3 ps between them. No option of the model
writer changes its points, and an input transition in the constraints
changes nothing. With the pad library read first, the view takes the pads'
thresholds and their own slew points, and the read-back passes:

.. list-table::
   :header-rows: 1

   * - slow corner
     - ``setup_ports``, view / flat (ns)
     - largest port difference
   * - grade, release 1.3
     - 3.5642 / 3.5713 (FAIL)
     - 8.1 ps, ``rx_data[11]`` setup
   * - grade, release 1.3.1
     - 3.5712 / 3.5713
     - 3.7 ps, ``tdo`` setup
   * - release 1.1, before
     - 0.5092 / 0.5092
     - 8.4 ps, ``rx_data[1]`` hold
   * - release 1.1, after
     - 0.5088 / 0.5092
     - 5.0 ps, ``spi_miso`` hold

The left-over differences are at output arcs, whose slew axis the model
writer reduces to 0, 2.4 and 3.5 ns. The per-port step stays at 10 ps and
the worst-port steps at 5 ps. Release 1.1's row is from the views of its
layout in a build folder after the change (``make views views-check``
into its own folder), not from a release run.

Release run
-----------

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - result
     - time
   * - ``make signoff SIGNOFF_FLAGS=--record``, clean clone, empty build
       folder
     - 54cf5d0
     - ``humahuaca``: SIGNOFF OPEN, 26 passed, open routing and
       electrical; ``humahuaca_rev2``: SIGNOFF OPEN, 27 passed, the same
       two, release 1.1's digest matched; ``humahuaca_134``: SIGNOFF OPEN,
       26 passed, the same two; every own check passed and every bad case
       failed
     - 4,012 s for all three levels, layouts included
   * - ``make views-g134`` in that clone
     - 54cf5d0
     - 44 read-back steps pass, 0 fail, 6 skipped as listed for the
       release
     - 99 s
   * - ``.ci/run``, clean clone, empty HOME
     - db18ca5
     - passed: benches of all three levels with the changed testbench,
       coverage and mutants of ``humahuaca``
     - 401 s

From the release run's log:

::

    PASS  bench        17 of 17 items passed, 64 s          (humahuaca_134)
    PASS  coverage     5 of 5 items passed, 177 s
    PASS  gatesim      24 of 24 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 400 s
    PASS  lvs          26 of 26 items passed, 784 s
    PASS  drc          3 of 3 items passed, 819 s
    fifo mutant open: 4 of 4 runs caught
    fifo mutant count: 4 of 4 runs caught
    fifo-mutants-bad: failed as it must
    SIGNOFF OPEN humahuaca (not signed off): 26 passed; open: routing, electrical
    SIGNOFF OPEN humahuaca_rev2 (not signed off): 27 passed; open: routing, electrical
    SIGNOFF OPEN humahuaca_134 (not signed off): 26 passed; open: routing, electrical

The grade's sign-off against release 1.3's:

.. list-table::
   :header-rows: 1

   * - check of ``humahuaca_134``
     - release 1.3
     - release 1.3.1
   * - bench
     - 11 of 12 runs pass (``bist`` fails)
     - 12 of 12 pass
   * - gatesim
     - ``bist`` fails on both netlists
     - 24 of 24 pass
   * - coverage
     - not run
     - 99.7% of lines, 99.8% of branches
   * - mutants
     - not run
     - 30 of 30, and 19 of 20 in control logic
   * - setup, hold (slow, fast)
     - +0.137, +0.074 ns
     - +0.137, +0.074 ns
   * - static drop, virus power
     - 0.361% at 53.05 mW
     - 0.361% at 53.05 mW
   * - verdict
     - OPEN, 22 passed
     - OPEN, 26 passed, on release 1.1's two rows

The final DEFs of the release run have the same sha256 as release 1.3's,
so the layouts did not change:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF sha256
   * - ``humahuaca``
     - 67b48671e7c5...
   * - ``humahuaca_rev2``
     - 0519acb8768a...
   * - ``humahuaca_134``
     - 413bfc5701f1...

``humahuaca`` and ``humahuaca_rev2`` keep release 1.2's verdicts with the
changed testbench: every bench run passes, coverage is 100% of lines and
branches, and 30 of 30 and 19 of 20 mutants are caught at both. The
``routing:top_layer`` row was run again with this sign-off command
(version 1.6d), and it still judges the 41 bond pads on TopMetal2 as
signal wires, so the ``tool:`` row stays.

What failed or went unchecked
-----------------------------

- Coverage of the grade misses one branch and three lines: an abort that
  reaches BIST in its 4 waiting cycles (``rtl/mbist.sv``, state WAIT) is
  not taken by any run at 7.4405 ns, where the abort trials fall into
  other cycles. The bar is met; the branch is covered at 8.6806 ns.
- The timing of an abort in the waiting cycles (4 cycles to the reset,
  not 5) is not in the specification and not tested.
- The counted word was only checked with a valid word at the third edge.
  A one-edge word there is not planned by any run and fails the run if it
  occurs.
- The bank skew, utilization, ``tdo`` load, mutant 107, equivalence and
  decap weaknesses of releases 1.2 and 1.3 stand unchanged.

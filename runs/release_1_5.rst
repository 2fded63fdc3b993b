Release 1.5: the low-power version
==================================

Release 1.5 adds level ``humahuaca_lp``, revision 2's function with clock
gates on the data registers, laid out again on release 1.1's die with the
same pads. Its RTL is revision 2's patched copy with ``lp/rtl.patch``. The
four released levels keep their sources and layouts. This record covers
where the power went, the gates, the layout runs and their closure, the
checks on the final netlist and the release run from a clean clone.

Where the power goes
--------------------

The project's power report (``make power-report-rev2``) on revision 2's
released layout, with the sign-off's activity, corner and extraction of the
release 1.4 run, gives 45.352 mW, the sign-off's figure to the microwatt.
By class: flops' clock pins 14.64 mW, tree buffers 8.47 mW, logic 9.75 mW,
flops' data 5.25 mW, pads 3.58 mW, SRAMs 3.51 mW, clock gates 0.17 mW.
Together with the share of cycles in which each register group changes in
the virus window (``make power-changes-rev2``), the table ranked the
plan's candidates by their estimated saving (``doc/power_table.rst``):

.. list-table:: Candidates from the step-1 table (revision 2, estimate)
   :header-rows: 1

   * - candidate
     - flops
     - change share
     - estimated saving (mW)
   * - SRAM read registers
     - 448
     - 0.120
     - 2.03
   * - CORDIC stage data
     - 511
     - 0.417
     - 1.72
   * - unwrapper stage data
     - 463
     - 0.380
     - 1.56
   * - CORDIC lane hold data
     - 224
     - 0.415
     - 0.77
   * - receive FIFO storage
     - 256
     - 0.000
     - 0.56
   * - tracker results
     - 54
     - 0.000
     - 0.34
   * - BIST march, request and compare
     - 52
     - 0.000
     - 0.33
   * - unwrapper bank requests
     - 100
     - 0.576
     - 0.25
   * - ingest slot and header
     - 33
     - 0.000
     - 0.21

The saving is the clock-pin power of the group's flops with their leaf
buffers' share, times the share of cycles without a change, so it is an
upper estimate. Every candidate was kept. Two of the plan's items were
dropped on the table's figures: the SRAM wrappers already raise their
enables only on an access, and the sequencer's counters step every pass
cycle. The receive side does not change at all in the virus window (the
next frame's words arrive after it), so its gate saves only its clock
power there. Operand isolation was not tried, since the logic's 9.75 mW is
spread over the data path with no block whose inputs toggle unused.

Gates
-----

The level adds 44 clock gates to revision 2's 79, on 5,661 flops in all
with revision 2's gated ones (specification, section Low-power version,
lists each gate with its enable terms and resets). Each enable is the OR
of the writes of its registers, from a flop or one level of logic.
Control state, synchronizers and their sources stay on the free clock.
The locked bench passes every run on the level's RTL (``make bench-lp``,
17 of 17 items), coverage stays at 100% of lines and branches, and each
new gate's enable stuck at 0 is caught in both simulators (``make
lp-mutants``, 12 of 12, every run of each mutant failing; ``make
lp-mutants-bad`` fails on the unchanged files). An enable stuck at 1
changes no function, so the bench cannot see it; the power table shows
it: with all 44 new gates held open the level draws 48.58 mW at the virus
against revision 2's 45.35 mW, since its tree is larger.

One fault was found by that open-gate run: the unwrapper's lower
neighbor step had lost its write condition behind its gate, so with the
gate held open it loaded a step every cycle and the workload failed. The
condition was put back (commit c5c5dba) before the final layout.

Layout runs
-----------

Every run went from synthesis through placement, clock trees, routing,
finish, the ECO round, extraction, timing at three corners and the GDS
with seal ring and fill (``make lp-backend``), in about six minutes. The
figures are the flow's own timing after the ECO round.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - before the ECO round / after (slow setup); fast hold
     - result
   * - 1
     - the gates of the CORDIC, SRAM read registers and unwrapper
     - +0.283 ns; +0.071 ns
     - a state bank's write data at 1.03 ns of slew, a system reset leaf
       at 322 fF
   * - 2
     - all 44 gates; scan enable and reset trees rebuilt after placement
       with an 800 um span (as on the derivative)
     - -1.294 / -1.326 ns; +0.078 ns
     - the BIST compare of the state banks fails setup, a read register
       at 339 fF of load, utilization 54.5%
   * - 3a, 3b
     - setup margins of 0.3 ns at the clock and routing stages, 20% load
       margin in the clock stage's design repair; 3b also tried power
       recovery in the ECO round
     - -1.613 / -0.033 ns (3a), -1.613 / +0.187 ns (3b)
     - the margins did not reach the extracted wires; 3b's recovery
       changed nothing while setup failed
   * - 4
     - a setup repair to 0.35 ns on the extracted parasitics ahead of the
       ECO round's own
     - -1.613 / -0.088 ns
     - 1,858 nets touched and the compare still short: dropped
   * - 5
     - the four mismatch registers clocked behind two read-skew buffers;
       decap 415 pF for the level's power
     - -2.604 / +0.193 ns; +0.076 ns
     - sign-off: release 1.1's two rows and the record entry only
       (36.20 mW)
   * - 6
     - the lower step's write condition restored in the RTL; eight
       threads as the release builds
     - -0.056 / +0.433 ns; +0.071 ns
     - a receive flop 200.6 um from the nearest spare group
   * - 7
     - spare groups placed for a 195 um reach
     - -0.008 / +0.180 ns; +0.075 ns
     - the released layout: spares, the other own checks and the sign-off
       as below

Run 5's -2.6 ns before the ECO round lay on the same compare, whose cells
still straddled a bank; from run 6 on the compare met timing before the
round. Power recovery by downsizing was tried on run 3b's finished layout
with the router's recovery: with no margin it sized 556 cells down, took
1,900 um2 (0.1 point of utilization) and left the worst path at 0.00 ns,
and with a margin of 0.3 ns above the worst path's +0.19 ns it sized
none. Neither was kept, since it would spend the 0.1 ns that sign-off
keeps for a gain the table does not show.

Sign-off in the working build
-----------------------------

.. list-table:: Sign-off runs of the level (working build)
   :header-rows: 1

   * - class
     - layout run 5
     - layout run 7
   * - setup, func and mbist / shift, slow
     - +0.194 / +0.666 ns
     - +0.184 / +0.562 ns
   * - hold, worst corner (fast)
     - +0.076 ns
     - +0.075 ns
   * - power (goal at most 40.8 mW)
     - 36.20 mW
     - 36.36 mW
   * - static drop, worst rail
     - 0.28%
     - 0.28% (VSS; VDD 0.26%)
   * - electrical
     - tdo 10.25 pF
     - tdo 10.25 pF
   * - routing
     - top_layer (bond pads on TopMetal2)
     - top_layer
   * - DRC with fill, LVS, antenna, gatesim 24 of 24, equiv, rtl, coverage,
       mutants (30 of 30, 19 of 20), crossings, clocks, goals
     - pass
     - pass
   * - record
     - no row yet
     - no row yet
   * - verdict
     - FAIL on the record entry besides the two pending rows
     - the same

The two open rows hold for this level as for release 1.1 (the same
tristate pad and board load on ``tdo``, the same bond pads on TopMetal2)
and were tried again with sign-off 1.6d: the top layer row still fails on
the 41 bond pads and stays a ``tool:`` row. The surviving control mutant
(108, a bank-select term in the unwrapper stuck at 1) is release 1.1's
mutant 107 in the level's numbering. The own target check on the final
DEF passes every item but utilization (54.3%, a listed miss, ``make
check-targets-lp-listed``, whose case fails on a second failing item).
The stricter antenna deck finds no marker in run 7's GDS (``make
antenna-strict ANTENNA_GDS=build/lp/backend/final.gds``). The hand-off
views of run 7 read back in 44 steps with none failing
(``make views-lp``); one dead cell left by the router's repair
(``remap8253``, a ``sg13g2_nand2_1`` with no load) is named by the
read-back's parasitics step.

Power
-----

.. list-table:: Power of the final layout at the typical corner (``doc/power_table.rst``, working build's run 7 layout, which the release run rebuilds bit for bit)
   :header-rows: 1

   * - figure
     - revision 2
     - low-power version
   * - virus, sign-off activity
     - 45.35 mW
     - 36.36 mW (-19.8%)
   * - virus, our netlist run
     - 45.42 mW
     - 36.42 mW
   * - idle, our netlist run
     - 24.70 mW
     - 11.31 mW (46%)
   * - trial: the clock stage's layout with placement parasitics
     -
     - 34.50 mW
   * - virus, all 44 new gates held open
     -
     - 48.58 mW

The gated flops' clock pins and their leaf buffers save 9.06 mW against
the step-1 estimate of 7.76 mW; the CORDIC's stage data, the SRAM read
registers and the unwrapper's stages give most of it. The tree has 1,548
buffers over 16 levels against revision 2's 1,265 over 14, 1,279 of them
behind a gate, and draws 6.67 mW against 8.26 mW. The goal of 40.8 mW is
met by 4.4 mW, so no power attempt beyond the gates was needed; the
downsizing tried in run 3b is recorded above.

Checks on the final netlist
---------------------------

- Scan shift of all eight chains (809 and 810 flops, longest minus
  shortest 1), March C- from the TAP, four-state with ``IDCODE`` 24855001
  and ``REVISION`` 2, and the release's capture run (``make netsim-lp``);
  each bad case fails (``make netsim-lp-bad``: a skipped flop, a stuck
  SRAM bit, no reset, an unknown output, release 1.1's marks).
- The open-gate capture: every clock gate opened by the scan load of the
  flops in its enable's cone, 123 gates in 49 groups, and every flop
  behind an opened gate must take its D (``make netsim-lp-open``); the
  bad case, the CORDIC hold gate's enable tied low, fails on that gate's
  224 flops alone (``netsim-lp-open-bad``).
- No synchronizer flop and no source of a synchronizer's first stage is
  clocked through a gate: 228 synchronizer flops, 56 first stages and 53
  sources traced to their clock ports (``make sync-gates-lp``); both bad
  copies, a BIST synchronizer and ``dp_flag`` moved behind a gate, fail on
  their own flop (``sync-gates-lp-bad``).
- The comparison of revision 2's RTL with the level's RTL, gates as
  enables, unit by unit with outputs equal wherever they are read: proved
  by k-induction for the CORDIC, both SRAM wrappers, the cube, the
  unwrapper, ingest, the tracker, the BIST controller and the receive
  FIFO (``make lp-equiv``). It assumes BIST runs on a drained pipeline
  (unwrapper, cube) and the FIFO's storage powers up alike in both copies.
  Units without a gate are not compared. The equivalence tool gave no
  answer on the CORDIC within 600 s and a false difference on an SRAM
  wrapper with the macro as a box (``make lp-equiv-eqcheck``, a listed
  miss). Both bad cases fail (``make lp-equiv-case``: the CORDIC's cell
  gate closed, and ingest's state register behind the word gate, which is
  review row L3's fault).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit f2255f7
(the layout's last input), with the sign-off 1.6d, built every level from
its sources, two layouts at a time, and ran each level's own checks with
their bad cases, all passing, in 51 minutes. Its sign-off phase, two runs
at a time with the level last, was stopped 1.5 minutes in and run again in
the same clone as ``make -k -j3 signoff-run-lp signoff-run-d256
signoff-run-release signoff-run-rev2 signoff-run-g134
SIGNOFF_FLAGS=--record``, the same five runs three at a time with the
level first, which took 47 minutes. The five final DEF digests were read on the
clone before the sign-off runs.

.. list-table:: Release run, one clean clone
   :header-rows: 1

   * - level
     - final DEF sha256
     - verdict
     - setup (slow) / hold (fast)
   * - ``humahuaca`` (release 1.1)
     - 67b48671e7c5... (unchanged)
     - SIGNOFF OPEN
     - +0.307 (func, mbist), +1.274 (shift) / +0.071 ns; 45.34 mW
   * - ``humahuaca_rev2`` (release 1.2)
     - 0519acb8768a... (unchanged)
     - SIGNOFF OPEN
     - +0.307 (func, mbist), +1.274 (shift) / +0.069 ns; 45.35 mW
   * - ``humahuaca_134`` (release 1.3)
     - 413bfc5701f1... (unchanged)
     - SIGNOFF OPEN
     - +0.137 (func, mbist), +0.689 (shift) / +0.074 ns; 53.05 mW
   * - ``humahuaca_256`` (release 1.4)
     - d6abc53b7a67... (unchanged)
     - SIGNOFF OPEN
     - +0.723 (func, mbist), +1.178 (shift) / +0.078 ns; 46.55 mW
   * - ``humahuaca_lp`` (release 1.5)
     - f3361e37f963..., the working build's run 7
     - SIGNOFF OPEN
     - +0.184 (func, mbist), +0.562 (shift) / +0.075 ns; 36.36 mW

Every level ends SIGNOFF OPEN on release 1.1's two rows alone
(``tdo`` at 10.25 pF and the bond pads on TopMetal2), and each writes its
row of ``runs/signoff.csv``. The released levels' figures equal release
1.4's, and the level's equal those of the working build's run 7. Its
bench took 228 s in the sign-off, with three runs at once.

Not done or open
----------------

- Release 1.1's two rows stay open on every level: ``tdo`` at 10.25 pF,
  and the ``tool:`` row on the bond pads' TopMetal2 pins.
- Utilization of the level is 54.3%, 0.3 points past the band of 53%
  within one point, on the fixed die; it is listed, not fixed.
- The equivalence tool could not prove the gated units; the project's
  per-unit proofs stand in, with their assumptions (a drained pipeline in
  BIST, alike FIFO storage at power-up), and the units without a gate are
  not compared.
- One dead ``sg13g2_nand2_1`` left by the router's repair stays in the
  layout.
- The BIST compare's placement across a bank was not fixed at its cause
  (the cells' split between two pin channels); its clock lead covers it.
- The power table's idle and open-gate figures are our own netlist runs,
  not the sign-off's; the open-gate copy was run on the workload only.

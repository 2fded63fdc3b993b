Derivative trial
================

The derivative with 256 range bins (level ``humahuaca_256``) was taken
through synthesis, floorplan, placement and the clock stage's global route
on commits 0fff5b9 to c69e04b, 2026-12-24, 4 threads a run
(``make d256-synth d256-units d256-place d256-check-targets d256-groute
d256-pictures d256-ir``). The figures below are from the build of
e55aee4's settings. No detailed route, extraction or sign-off beyond the
bench was run.

Cells and area
--------------

Synthesis gives 31,747 cells, 6,636 of them registers, and 570,531 um2 of
standard cells (release 1.1: 564,872 um2, +1.0%), under the ceiling of
64,000 and close to the plan's 32,000, so LANES stays 4. The area by unit
is in the budget notes (Derivative with 256 range bins, Cells and area by
unit). The register file grows most (+3,843 um2), from the wider ``SEL``
and ``REF`` bin fields.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - netlist standard cells
     - 570,531 um2
   * - scan-flop growth
     - 95,278 um2
   * - routed cells (12.4% over the scan netlist)
     - 748,369 um2
   * - free area at 53%
     - 1,412,017 um2
   * - macros, halos, monitor corner
     - 1,534,104, 260,704 and 67,361 um2
   * - core
     - 1,809.60 x 1,810.62 um at (353.28, 355.32)
   * - die (square)
     - 2,521.26 um, 6,356,752 um2
   * - placed utilization (target check)
     - 50.4% of 1,408,415 um2 free (target 50.5%)

RTL freeze: the derivative's RTL is frozen at d256/rtl.patch of commit
0fff5b9, with this outline. The core is fixed in the derivative's settings
(``fixed_core``), and the die area of 6,356,752 um2 goes into the
derivative's limits as its ``die_area_um2`` goal before the full pass.

Macros and strips
-----------------

Cube banks in one west column of R0/MX pairs above the monitor corner
(x 432.96 to 849.60 um), state banks in one column flush with the east
and north edges (x 1,378.08 to 2,162.56 um), both with 72 um pin channels.
The middle strip between the columns is 528.48 um wide (488.48 um of rows
between the halos), the block south of the state column 317.52 um high.
Positions are in ``build/d256/layout/macros.rpt`` and the budget notes.

.. figure:: ../doc/figures/layout_d256_place.png

   Placed layout (``make d256-pictures``).

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - cause
     - change
     - result
   * - 1, 60 um channels
     - first placement
     - none
     - clk +0.142 ns at placement; read registers 78 to 456 um from
       their pins on average, up to 931 um (cube bank 5), with up to
       0.64 ns of repair buffers on the A_DOUT nets; state channels 86.1%
   * - 2, 72 um channels
     - read registers far from the pins, since the placer sees the same
       wire length anywhere between pin and loads
     - each bank's read registers held in a region of the two rows beside
       its pins (setting ``read_register_rows``, off for the released
       levels); channels widened from 60 to 72 um, because the registers
       filled the four rows of a 60 um state channel
     - read registers 52 to 70 um from their pins, no buffers on A_DOUT;
       clk +0.366 ns; state channels 72.8%

Placed timing
-------------

Slow corner, ideal clocks, placement parasitics, scan flops, clock gates,
5% OCV and 0.3 ns uncertainty (``scripts/d256_trial_timing.tcl``, run 2).
The bound is -0.434 ns (5% of the period). func and mbist read the same.

.. list-table::
   :header-rows: 1

   * - group
     - worst setup (ns)
     - endpoint
   * - clk
     - +0.366
     - state bank 2 read register ``dout[33]``
   * - rx_clk
     - +5.420
     - ``u_rx_port.rise_data[1]``
   * - tck
     - +19.558
     - ``tdo``
   * - asynchronous
     - +2.287
     - ``u_tx_port.tx_data_q[0]`` reset
   * - tx_clk
     - -2.168 (ideal forwarded clock; +0.366 with the placement stage's
       forwarded-clock latency estimate of 7.39 ns)
     - ``tx_data[5]``

Worst by unit: unwrap +0.366 (state read), corrector +0.487, lanes
+0.677, cordic +0.850, tracker +0.861, regs/spi +1.136, select +1.280,
cube +1.301, ingest +1.580, mbist +1.815. No path in ``clk`` is below
zero, so no RTL change was made.

State bank reads (1024x64): 7.67 ns from clock to ``A_DOUT`` with the
derate, slack +0.366 to +0.368 ns with ideal clocks, so no skew is needed
at placement. The clock stage gives the banks' clock pins the planned
earlier branch (0.6 to 0.8 ns setting), which leaves room for the routed
wire and derate; the bank inputs take it (worst input slack +3.99 ns at
``A_BIST_DIN``). Cube reads (512x32): 6.74 ns, +1.30 ns.

Wire share of the stages that leave the banks (net delay over stage
delay, then with repair buffers): cube read 0.0%, bank multiplexer 3.3%
and 21.1%, prediction 2.2% and 20.3%, state address 7.4% and 80.6%
(slack +6.35 ns), cube address 6.1% and 41.1% (+5.38 ns).

Global route and congestion
---------------------------

The clock stage's global route with every track counted: no overflow
(0 edges, 0 macro pin edges); 606 of 31,696 gcells at capacity and none
over, gathered at the west mouth of the lower state channel.

.. figure:: ../doc/figures/congestion_d256.png

   Fullest layer of each gcell after the clock stage's global route.

IR estimate
-----------

Virus power estimate 47.1 mW (power grid notes). Static drop on the
placed layout of run 2, first grid: VDD 4.54 mV (0.38%), VSS 5.92 mV
(0.49%), against 19.2 mV (1.6%). Maps: ``doc/figures/
power_grid_d256_first_*.png`` (run 1) and ``power_grid_d256_frozen_*.png``
(run 2).

Verification
------------

- Bench at 256 bins: all 12 runs pass (``make bench-d256``), FIGURE
  frame_cycles 12,361 (limit 12,448); the gap run sends four frames at
  7,225 ``rx_clk`` cycles. BIST measured 10,248 cycles from begin to the
  data-path reset and 5 from an abort's first synchronizer flop.
- Coverage 100% of lines and branches; mutants 30/30 and 19/20. The
  survivor (bank 3's write stuck at 1 in ``unwrap``) is the released
  levels' mutant 107 (run record Mutant 107): the stray write is always
  overwritten by the cell's own write before any read.
- The five named mutants are caught in both simulators
  (``make d256-mutants``); the unchanged files fail the check
  (``make d256-mutants-bad``).
- The same bench files at 128 bins with revision 2's RTL give revision
  2's results.
- The released levels' floorplan to placement stages, rebuilt with the
  changed scripts in a scratch folder, give files with the same sha256 as
  their builds; the released synthesis netlists are unchanged.

Not run or open
---------------

- No detailed route, extraction, propagated-clock timing at fast, hold,
  sign-off, gatesim or equivalence on the derivative; the full pass
  follows.
- The released levels' digest steps and sign-offs were not rerun in this
  trial; their sources did not change.
- The derivative's bench runs take 42 to 55 s together, over the 40 s the
  sign-off advises for gate simulation and mutants.
- Decap: 1,099 pF derived for the derivative's virus estimate (power grid
  notes), set but not yet placed, since the routing stage was not run.
- The die area goal is not yet in the derivative's limits.

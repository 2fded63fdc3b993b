Trial of revision 2 at 134.4 MHz
================================

Before the grade's first layout, revision 2's RTL, without the grade's own
patch, was synthesized at 7.4405 ns and laid out on release 1.1's
floorplan through the clock tree: ``make g134-trial``, which builds
``build/g134/trial`` with the grade's constraints (``constraints/g134``)
and settings (``flow/grade_134.tcl``): release 1.1's core and die, scan
flops and chains, the instantiated clock gates, the 5% derates on cells
and nets, 0.3 ns of setup uncertainty, and the clock stage's earlier
branch for the state banks' clock pins. The trial has no delay cell on
``tx_clk``, since that is the grade's patch. The tables below were read
with ``scripts/path_groups.tcl`` on the trial's placed database (ideal
clocks) and on the database after the tree (propagated clocks), in func
and mbist at the slow corner with placement parasitics; mbist lists the
same groups with the same slacks.

Run on the working tree of commit 1e3140e, 2026-12-24, 8 threads.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 2 at 115.2 MHz (release 1.2)
     - revision 2 at 134.4 MHz (trial)
   * - cells (synthesis report)
     - 31,515, 6,527 registers
     - 32,420, 6,527 registers
   * - standard cells in the netlist (floorplan report)
     - 31,445, 564,872 um2
     - 32,350, 572,962 um2 (+1.4%)
   * - growth of the scan flops
     - 93,696 um2
     - 93,696 um2
   * - routed area the floorplan expects (12.4% for trees and repairs)
     - 740,230 um2
     - 749,323 um2

Synthesis works at an estimate of the layout without the clock tree, and
its slacks were no guide: release 1.1's netlist read -1.72 ns at its worst
register at 8.68 ns and closed at +0.3 ns after the tree, and the trial's
reads -1.64 ns (a CORDIC stage) at 7.44 ns.

Placement
---------

Utilization of the free area: 53.2% (release 1.1's placement 53.1%),
against the bound of 53% within one point. Groups below +0.3 ns after
placement and its repair, ideal clocks:

.. list-table::
   :header-rows: 1

   * - unit
     - stage
     - ends
     - slack
     - depth
   * - (top)
     - ``tx_data[*]``
     - 8
     - -4.839 ns
     - 6
   * - (top)
     - ``tx_valid``
     - 1
     - -4.386 ns
     - 4
   * - ``u_unwrap``
     - state bank read flops ``g_bank[*].u_bank.dout[*]``
     - 256
     - -0.118 ns
     - 3
   * - ``u_corrector``
     - ``product_k1[*]`` (complex multiply, stage 1)
     - 12
     - -0.060 ns
     - 34
   * - ``u_corrector``
     - ``product_k2[*]``
     - 13
     - -0.022 ns
     - 30
   * - ``g_lane[*]``
     - ``product_a[*]`` (beam multiply)
     - 13
     - +0.031 ns
     - 31
   * - ``u_corrector``
     - ``product_k3[*]``
     - 14
     - +0.057 ns
     - 37
   * - ``g_lane[*]``
     - ``product_b[*]``
     - 10
     - +0.077 ns
     - 31
   * - ``u_corrector``
     - ``carry_im``
     - 1
     - +0.087 ns
     - 29
   * - ``u_tracker``
     - ``sum[*]``
     - 2
     - +0.115 ns
     - 31
   * - ``u_unwrap``
     - ``decide_slip_up``, ``decide_slip_down``
     - 2
     - +0.200 ns
     - 35 to 36
   * - ``u_corrector``
     - ``carry_re``
     - 1
     - +0.264 ns
     - 36
   * - ``u_cordic``
     - ``stage_vector[*][*]``
     - 1
     - +0.280 ns
     - 30
   * - ``u_regs``
     - ``reg_rdata[*]``
     - 1
     - +0.287 ns
     - 19

The output port's figures are those of ideal clocks: its budget counts
from the tree's arrival, which exists only after the clock stage (release
1.1 read -2.15 ns there). The state bank reads miss by 0.12 ns with the
bank and its flops on one clock, as the budget notes foresee. The
corrector's multiplies are the only logic below zero, by at most 0.06 ns.

After the clock tree
--------------------

The clock stage fed the four state banks from earlier branches: 0.771 ns
(two banks on one leaf), 0.769 ns (one trim buffer) and 0.755 ns before
their leaves at slow, measured with the banks' buffers in place. After the
tree, the setup repair and the hold repair:

.. list-table::
   :header-rows: 1

   * - scene
     - setup
     - hold
   * - func, slow
     - +0.300 ns
     - +0.233 ns
   * - func, fast
     - +0.629 ns
     - +0.098 ns
   * - shift, slow
     - +0.696 ns
     - +0.233 ns
   * - shift, fast
     - +3.096 ns
     - +0.098 ns

No path group lies below zero in func or mbist at slow. The one group
below +0.3 ns is the corrector's ``product_k3[*]`` (1 end, +0.300 ns,
depth 38). The trial's global route at full capacity had no overflow.

What the trial left for the layout
----------------------------------

* No RTL change is called for: no path group misses after the tree, so
  the grade's patch carries only the ``tx_clk`` delay cell and the MISO
  assertion, and every fixed latency stays.
* The output port and ``spi_miso`` are settled by the constraints and the
  delay cell (budget notes, Speed grade 134.4 MHz), not by placement.
* Setup is about 0.6 ns worse on global routes than after the tree, so
  the margin of +0.3 ns at placement is what the routed layout has to
  live on; the grade's repairs carry a setup margin of 0.05 ns (release
  1.3 record, attempts).
* The area budget to 54% is about 9,800 um2 on the floorplan's estimate;
  the trial's placement takes 53.2%.

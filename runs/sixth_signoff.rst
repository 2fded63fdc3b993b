Sixth whole sign-off: the core sized for the routed area
========================================================

The floorplan of the earlier runs sized the core for the scan netlist's
cell area at 53% and counted every halo in full. The routed layout then
held 12.4% more cell area (clock trees, repair and hold buffers), and the
target check measured the free area from the halos as they stand, where
stacked banks share them and the state column's outer halos lie outside
the core. Commit d86dec1 sizes the core for the routed area and the union
of the halo boxes, and lets the core's sides step by a site across and a
row up. The core went from 1,602.72 um square to 1,610.40 by 1,614.06 um,
the die from 2,313.36 to 2,324.70 um, and the sign-off's power sources
moved with the supply pads' feed points.

The layout was built by ``make place`` and ``make backend`` in the working
checkout (7 minutes 51 seconds for the back end on eight threads) and the
whole sign-off ran on a copy of it (``signoff_full6``).

.. code-block:: text

   25 passed; failed: gatesim, record; open: routing, drc, electrical
   FAIL  gatesim   12 of 24 items passed
         final/test=workload: fails from seed2: BENCH ERROR at 282.100 ns:
         packet with no frame behind it: d5   (every run of the final netlist)
   FAIL  record    excepted_endpoints: 1198, recorded as 1282 (within 0.02)
   figures: setup_slack_ns=0.121 hold_slack_ns=0.053 power_mw=44.77
            ir_drop_pct=0.3215 cell_area_um2=744,465 utilisation (own) 53.2%

The gate simulation of the routed netlist failed at its second random start
state only, with a one-byte packet at the first ``tx_clk`` edge after the
power-up reset. The byte was taken at time 0, from the random state of the
flops before ``rst_n`` was first asserted, so the output monitor of the
testbench now drops what it sees until the power-up reset has begun
(commit 06bb370). The gate simulation alone then passed 24 of 24 on the
same netlist (``so_gatesim6``). The record check fails because the excepted
endpoints moved with the new netlist; the figures are recorded again on the
final layout.

The run also showed that the grid stage took a VSS strap over the state
column's halo, 4.6 um beyond the rows' end, as serving that end (see the
sign-off drop of the first grid). Commit a97ba39 counts only straps inward
of an end, and the grid now has four edge straps (VSS at x = 883.28 and
1153.28 um, VDD at 898.28 and 1138.28 um). The layout was rebuilt from the
grid stage, and ``signoff run --only slack,clocks,electrical`` on it
(``so_slack7``) passed slack and clocks.

.. list-table::
   :header-rows: 1

   * - item
     - fifth run (core 1,602.72 um)
     - sixth run (core 1,610.40 x 1,614.06 um)
     - rebuilt grid (``so_slack7``)
   * - utilization of the routed layout (target check)
     - 54.4%
     - 53.2%
     - 53.2%
   * - setup slack, slow, func / shift
     - +0.385 / +0.255
     - +0.447 / +0.121
     - +0.239 / +0.395
   * - hold slack, fast
     - +0.062
     - +0.053
     - +0.090
   * - worst output setup (``spi_miso``, func, slow)
     - not recorded
     - +0.772
     - +0.240
   * - static drop VDD / VSS
     - 0.22% / 0.31%
     - 0.23% / 0.32%
     - not run
   * - power over the pass window
     - 44.38 mW
     - 44.77 mW
     - not run

The flow's own report reads -0.854 ns at ``spi_miso`` after the ECO round
of the rebuilt grid, where the sign-off reads +0.240 ns with the same
output delay (0 ns against ``clk``, as its written constraints show). A
path report from the flow's own extraction (``eco.spef``) shows the cause.
The flow's extraction puts 1.62 pF on every pad net, 0.58 pF at the pad
cell's pin and 0.88 pF on the short wire to the bond pad, so the output
pad drives 11.62 pF and takes 4.81 ns, and the ``clk`` input port carries
1.86 pF and reaches its pad with a 1.46 ns slew. The clock then arrives at
the register at 3.88 ns, against a mean of 2.48 ns at sign-off. Both use
the same extraction rules, but the sign-off's parasitics have no entry for
the port nets (``tdo`` sees its 10 pF board load and the pad pin's
0.25 pF). The flow is therefore
pessimistic at the pads, and its repair spends buffers on a path that the
sign-off passes. Mending the flow's view of the pad nets is left open. Not run on the sixth layout:
nothing was left out. Not run on the rebuilt grid: every check but slack,
clocks and electrical, until its GDS is made.

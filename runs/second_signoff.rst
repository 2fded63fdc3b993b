Second whole sign-off
=====================

The layout was made again from the current RTL (the ingest changes of
commit 2650640) by the same stages, and the whole sign-off ran on it
with the crossing entries of the first run's findings. 20 checks pass:
lock, design, size, structure, placement, antenna, grid, bench, equiv,
parasitics, corners, slack, macros, coverage, exceptions, constrained,
clocks, sdc, gatesim, power, ir, lvs and goals among them.

.. code-block:: text

   figures: setup_slack_ns=0.007247 hold_slack_ns=0.079146 power_mw=44.942
            ir_drop_pct=0.3185 ir_drop_mv=3.822 clock_skew_ns=0.641
            port_skew_ns=0.480 clock_slew_ps=124.1 drc_violations=2240
            synth_cells=31708 bench_frame_cycles=6216 frame_fill_cycles=72

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
   * - gatesim
     - headers, ddr, resets fail (older netlist)
     - pass
   * - equiv
     - 13 registers differ (older netlist)
     - pass
   * - ir
     - feed points on no wire
     - 0.23% VDD, 0.32% VSS
   * - crossings
     - status words and hold request unlisted
     - one reset trace open
   * - setup slack
     - +0.042
     - +0.007

The static drop at the workload's pass window is a fifth of the limit,
because the virus draws 44.9 mW against the 150 mW for which the grid was
sized. This run's sign-off maps were the first ``signoff_ir_vdd.png`` and
``signoff_ir_vss.png``; those files now hold the maps of the seventh run.

Still open after this run:

* drc: the tiled fill leaves Metal2 to Metal5 coverage short in 12 windows
  of 800 um, one global GatPoly density marker, 47 TopMetal1 fill spacing
  markers and 2,180 GatPoly fill shapes off the 5 nm grid.
* crossings: the data-path reset reaches the lane accumulators through an
  o21ai that synthesis made of the reset wrapper's test multiplexer, and
  the trace follows its rst_n arm although test_mode is held at 0. The
  first run, on another synthesis of the same wrapper, passed in func.
  Making the multiplexer a kit cell behind the wrapper is the next fix.
* electrical: tdo's tristate pad at 10.25 pF, beyond the kit's largest
  tristate table of 10 pF, and one repair buffer at 308.8 fF.
* rtl: synthesis moves the CORDIC's valid and last flags one stage; they
  are now listed as retimed, and the equivalence proof covers them.
* routing top_layer: the chip's ports are bond pads on TopMetal2.

The project's own netlist checks ran on the routed netlist of this layout
(``make netsim NETSIM_DEF=<its DEF>``): all eight chains shift a flush
pattern (806 and 807 flops), March C- from the TAP passes on all ten banks
in 5,293 clk cycles, and no control output is unknown for 28.5 us after
the minimum resets.

The placed cell area grew from 708,070 um2 at placement to 744,456 um2
after the clock trees and repair, so the routed utilization is 57.1% of
the 1,303,377 um2 left free by the macros, halos and monitor corner. A
core sized for 53% of the routed area is 1,634 um (about 2,345 um of die);
the floorplan stage sizes from the netlist before the tree, which is the
next change before the freeze.

A third whole run of the same layout, with the CORDIC flags listed as
retimed, passed rtl (245 of 21,654 compare points rest on 20,000 random
cycles, the lanes' constant products among them) and wrote the figures of
``runs/signoff.csv`` with ``--record``: 24 checks pass, and crossings,
routing, drc and electrical stay open as above.

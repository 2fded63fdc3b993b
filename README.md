# humahuaca

humahuaca is a bridge-deflection radar tracker chip in IHP SG13G2. It sits
beside a 77 GHz transceiver with three transmitters and four receivers, takes
its range-transformed chirps over a 16-bit double-data-rate port, forms 16
beams from 12 virtual channels over 128 range bins with four angle lanes,
tracks the phase of each of the 2,048 range-angle cells from frame to frame,
and sends the displacement of up to 32 selected cells to the host over an
8-bit port with a forwarded clock. The core runs at 115.2 MHz. The chip is
one flat level with 59 pads, ten SRAM macros and a black-box process monitor
in the southwest corner, configured over SPI and tested through eight scan
chains and a JTAG TAP that starts a March C- memory BIST.

<img src="doc/figures/layout.png" width="400" alt="routed layout">

The design is **not signed off**. `make signoff` on a clean clone, with
the layout of the RTL freeze, ends in SIGNOFF OPEN: 27 checks pass and two
items stay open in `signoff/pending` (below). Where a figure below is the sign-off's, it is
from that run (`runs/seventh_signoff.rst`).

## Targets and results

The layout was built by `make` from commit a97ba39 with the fill of commit
9f62c6b, and the sign-off ran every mode at the slow, typical and fast
corners.

| target | specification | measured | status |
|---|---|---|---|
| core clock, all modes | 8.6806 ns at 1.08 V, 125 C, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.239 ns in func and mbist, +0.395 ns in shift, recovery +0.037 ns in shift (slow) | met |
| hold | at the fast and the slow corner, 50 ps uncertainty | +0.090 ns worst (fast) | met |
| receive port | 5.5 ns max, 1.0 ns min per edge against rx_clk | met in every mode and corner | met |
| output port | 14 ns against the forwarded tx_clk, 10 pF | met; tdo's tristate pad sees 10.25 pF, beyond its 10 pF table | open |
| JTAG | inputs 20 ns, TDO 25 ns | met | met |
| throughput | frame fill at most 160 cycles, 3 to 5 lanes | 4 lanes, frame 6,216 cycles, fill 72 | met |
| cells | about 32,000 planned, 64,000 ceiling | 31,486 synthesized | met |
| utilization | 53% of the core left free by macros, halos and monitor corner | 53.0% routed (`make check-targets` on the final DEF) | met |
| die and core | square die | 2,324.70 um die, 1,610.40 x 1,614.06 um core | met |
| pads | 59, by side | 59 on their sides | met |
| scan | eight chains within one flop | 8 chains of 806 and 807 flops, flushed on the final netlist | met |
| static IR drop | 1.6% per rail at the virus power (2% at 1.25 times) | 0.22% VDD, 0.30% VSS at 44.75 mW over the pass window | met |
| layers | signals on Metal1 to Metal5 | every routed wire on Metal2 to Metal5; the ports are bond pads on TopMetal2 | open (tool) |
| DRC | the kit's deck with fill, no waiver | no marker | met |
| LVS | clean | clean | met |
| bench, coverage, mutants | all runs pass; 90% lines and branches | 12 runs pass; 100% lines and branches; 30/30 and 19/20 mutants | met |
| equivalence, gate simulation | netlists equal to the RTL | equiv, rtl and gatesim pass | met |
| BIST and scan on the netlist | pass in simulation | pass on the final netlist (`make signoff`) | met |

Open items:

- Electrical: tdo's tristate pad sees 10.25 pF, the specification's 10 pF
  board load and the pad pin's own 0.25 pF. Every tristate pad of the kit
  has 0.17 to 0.34 pF of its own and tables that end at 10 pF.
- Routing layers (a fault of the command, listed with `tool:`): the
  command judges the top layer on the chip's ports, which are the kit's
  bond pads on TopMetal2. The own target check (`signal_layers` in
  `make check-targets`) stands in and finds no signal or clock wire above
  Metal5.

Known weaknesses of the verification:

- One control mutant survives (19 of 20 killed): bank 3's write enable in
  the unwrapper stuck at 1 (`rtl/unwrap.sv`, the `write` term of
  `g_bank[3]`). Cells are processed bin by bin, and the four angles of a
  pass share one state address in the four banks and follow each other a
  cycle apart. Each extra write to bank 3 therefore lands on the address
  of the pass's last angle, after that angle has read its word, and is
  overwritten by that angle's own write one to three cycles later, with no
  read of the word between the two. We found no input that shows it at the
  ports, and the testbench has no check for it.
- With the simulator's random start values (`+verilator+rand+reset+2`,
  which the sign-off does not use) the cube's `write_read_exclusive`
  assertion fired at 4 ns, at the first `clk` edge. The testbench drives
  `rst_n` low from time 0, and a flop in the RTL resets on an edge of its
  reset, so with random start values the data path's reset can read high
  until that first clock edge. We have not confirmed this by a run. The
  kit's cell models, which the gate simulations use, reset on the level.

The sign-off maps of the static drop before and after the grid fixes are
in `doc/power_grid.rst` (section Sign-off drop).

## RTL freeze

The RTL is frozen at commit 4f1ec4d, the last change to `rtl/`. A later
change to the RTL is an ECO, made as a patch that make applies to a copy,
with its own sign-off configuration. The areas of the frozen design, from
the seventh whole sign-off and the target check on its final DEF:

| item | area (um2) |
|---|---|
| placed standard cells after the clock trees and repair (filler excluded) | 742,565 |
| ten SRAM macros | 897,341 |
| their 20 um halos inside the core | 234,382 |
| process monitor corner with its 10 um margin | 67,361 |
| area left free | 1,400,198 |
| core, 1,610.40 x 1,614.06 um | 2,599,282 |
| die, 2,324.70 um square | 5,404,230 |

The floorplan sizes the core so that the routed cells take 53% of the free
area. The routed layout reaches 53.0%.

The specification, interface, design review, budgets, power grid and
integration notes are in `doc/`.

## Building and testing

The test command is `.ci/run`, which calls `make ci`: the testbench with
coverage and mutants through the sign-off command, synthesis, the layout
through global placement, the equivalence proof of the placed netlist
against the RTL, the early sign-off of the placed design and the floorplan
and scan target check (with its bad-input case).

| command | does |
|---|---|
| `make synth` | synthesis to `build/synth/humahuaca.v` |
| `make place` | layout through global placement, in `build/layout` |
| `make backend` | clock trees, routing, filler, the ECO stage, GDS, seal ring and fill, in `build/backend` |
| `make views` | the hand-off views (GDS, LEF, Liberty for three corners, netlists, SPEF, SDC by mode) in `build/views` |
| `make netsim` | scan shift, netlist BIST and four-state checks (`make netsim-bad` shows each failing on a bad input) |
| `make equivalence` | the placed netlist against the RTL |
| `make check-targets` | floorplan and scan targets of the placed design |
| `make ci` | the whole CI sequence |
| `make signoff` | the netlist checks and the target check on the final layout, then the full sign-off |

A stage is redone when the content of its inputs changes. The project needs
the installed sign-off command `signoff` (only its SIGNOFF PASS is a
sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and steps.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench and the reference model |
| `tests/` | the netlist checks (scan, BIST, four-state) and bad inputs for the own checks |
| `constraints/` | the SDC of the modes func, shift and mbist |
| `flow/` | the layout stages and settings |
| `views/` | the process monitor's LEF and Liberty |
| `signoff/` | the sign-off configuration, its locked limits and the open items |
| `scripts/` | the project's own checks, the GDS steps and the budget scripts |
| `tools/` | tool-specific make includes, the synthesis script and the equivalence job |
| `doc/` | specification, interface, design review, budgets, power grid, integration |
| `runs/` | the table of runs and a record of each run that decided something |

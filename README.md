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

This is **release 1.2**, revision 2 of the chip (commit e507d2b). It
changes the function of release 1.1 in three places through the metal and
via masks alone, built as an ECO on release 1.1's routed layout through
its spare cells. It is **not signed off**: `make signoff` on a clean clone
of the release commit signs off both levels, `humahuaca` (release 1.1,
whose RTL, testbench and scripts are unchanged) and `humahuaca_rev2`
(revision 2), and each ends in SIGNOFF OPEN on the same two rows of
`signoff/pending`, one of them a fault of the sign-off command (listed with
`tool:`). The run is recorded in `runs/release_1_2.rst`, and every figure
below is from it unless the table says otherwise. The hand-off views are
built by `make views-rev2`, and chip integration, package, board and test
teams start from `doc/integration.rst`.

Changed from release 1.1 (commit 80c85ad), in the function:

- The tracker takes no reference result from a cell that slipped in the
  frame; the term is taken from the unwrapper's cycle-4 slip registers.
- Packet byte 2 carries n, the number of reference results in the motion
  term, in bits 6 to 4 (0 to 4, counted from the frame's first result).
- `IDCODE` reads 32'h24855001 (version 2), and the read-only SPI register
  `REVISION` at 0x0A reads 16'h0002.

And in the layout and the flow:

- The RTL, model and testbench changes are patches in `eco/rev2/`, applied
  by make to a copy under `build/rev2/src` and synthesized there by the
  unchanged script; make checks the netlist's source stamp.
- Before the change, make checks the rebuilt release 1.1 against recorded
  digests (107,162 instances with master, place and orientation, and the
  GDS layer by layer).
- The cones of the changed registers (`res_usable`, `tx_data_q[6:4]`,
  `reg_rdata[1]`, `dr_shift[29:28]`) are compared between the two
  netlists and mapped onto 13 spares in six groups, with no spare flop.
  Only the 51 nets whose pins changed are routed again, with every other
  wire held. No cell was added, removed, moved or resized.
- Masks that change: Metal1 to Metal5 with their fill, and Via1 to Via4.
  Every front-end layer and TopVia1, TopMetal1, TopVia2 and TopMetal2 are
  those of release 1.1, by the per-layer comparison (`make rev2-masks`).
- The views check compares the timing view with flat timing of the views,
  which traced release 1.1's `tdi` miss to the check's reference.

Release 1.1 stays commit 80c85ad (`runs/release_1_1.rst`) and release 1.0
commit 1c9d729 (`runs/release_1_0.rst`).

## Targets and results

All figures are revision 2's from the release run: the layouts that `make`
built from commit e507d2b in an empty build folder, and `make signoff` on
them, which ran the own checks and then the sign-off of both levels at the
slow, typical and fast corners in the modes func, shift and mbist. Where
revision 2 differs from release 1.1 the table says so.

| target | specification | measured | source | status |
|---|---|---|---|---|
| core clock, all modes | 8.6806 ns at 1.08 V, 125 C, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.307 ns in func and mbist (state bank read register), +1.274 ns in shift (recovery of `fall_valid`), slow corner | sign-off slack | met |
| hold | every corner, 50 ps uncertainty | +0.069 ns worst (fast, shift; +0.071 ns in release 1.1) | sign-off slack | met |
| receive port | 5.5 ns max, 1.0 ns min per edge against rx_clk | met in every mode and corner | sign-off slack | met |
| output port | 14 ns against the forwarded tx_clk, 10 pF | met in every mode and corner | sign-off slack, electrical | met |
| board loads of `spi_miso` and `tdo` | 10 pF each (specification, Board loads) | `spi_miso` met; `tdo`'s tristate pad sees 10.25 pF, beyond its 10 pF table | sign-off electrical | open |
| JTAG | inputs 20 ns, TDO 25 ns | met | sign-off slack | met |
| throughput | frame fill at most 160 cycles, 3 to 5 lanes | 4 lanes, frame 6,216 cycles, fill 72 | sign-off goals | met |
| cells | about 32,000 planned, 64,000 ceiling | 31,486 synthesized | sign-off size | met |
| utilization | 53% of the free core area within one point routed, 50.5% placed; spares count as cells, decap as fill | 53.3% routed (745,773 um2), 50.5% placed | own target check (`make signoff`, `make ci`) | met |
| spare cells | 1 to 2% of the cells, every unit near a group | 612 cells in 34 groups (1.5% of 40,637 placed cells); revision 2 uses 13 in six groups, no flop; every named cell within 198 um of a group with gates left, but a mux2 (357 um), a nor2 and an o21ai (281 um) | own spare check (`make spares-rev2`) | met |
| decap | 1,025 pF derived (power grid notes, Decoupling) | 1,025.05 pF in 31,803 cells, 372,037 um2, 59% of the free area, most in the south between the banks | own decap check (`make decap`) | met |
| die | 5.35 to 5.46 mm2, square within 0.01 um | 2,324.70 um square, 5,404,230 um2 | sign-off goals | met |
| pads | 59, by side | 59 on their sides | own target check | met |
| scan | eight chains within one flop | 8 chains of 806 and 807 flops, flushed on the final netlist; the 34 spare flops are outside the chains on tied clocks | own target check, netlist shift | met |
| static IR drop | 1.6% per rail at the virus power (2% at 1.25 times) | 0.33% on the worst rail at 45.35 mW over the pass window | sign-off ir, power | met |
| layers | signals on Metal1 to Metal5 | every routed wire on Metal2 to Metal5; the ports are bond pads on TopMetal2 | sign-off routing; own `signal_layers` | open (tool) |
| DRC | the kit's deck with fill, no waiver | no marker, decap included (M1.b clean) | sign-off drc | met |
| antenna | the kit's rules, fixed without cells in the change | no violation, no diode; the stricter deck finds no marker on revision 2's GDS | sign-off antenna, `make antenna-strict` | met |
| LVS | clean | clean | sign-off lvs | met |
| bench, coverage, mutants | all runs pass; 90% lines and branches | 12 runs pass, the two reset runs from random start values; 100% lines and branches; 30 of 30 and 19 of 20 mutants caught | sign-off bench, coverage, mutants | met |
| equivalence, gate simulation | netlists equal to the RTL | equiv, rtl and gatesim pass with the spares in | sign-off | met |
| BIST and scan on the netlist | pass in simulation | pass on the final netlist, each check failing on its bad input | own netlist checks (`make signoff`) | met |
| flow against sign-off | within 50 ps | every mode and corner within 4 ps | `runs/release_1_2.rst` | met |
| metal-only change | no cell added, removed, moved or resized; top layers held; nets rerouted as planned | 0, 0, 0, 0; TopVia1 to TopMetal2 unchanged; 51 nets, as planned; masks Metal1 to Metal5 and Via1 to Via4 | sign-off frozen, goals; `make rev2-masks` | met |
| digests of release 1.1 | the rebuild equals the layout sent to masks | 107,162 instances and 57 GDS layers as recorded; one cell one site over fails | `make rev2-digest`, `rev2-digest-case` | met |
| hand-off views | read back by a consumer's tool | revision 2's views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode) pass all 44 read-back steps against its own sign-off; at the fast corner the view reads the worst port hold 0.1556 ns at `tdi`, flat timing 0.1555 ns | `make views-rev2` (`runs/release_1_2.rst`) | met |

Release 1.0 stays commit 1c9d729 (`runs/release_1_0.rst`).

Closed in release 1.2: revision 2 as a metal-only change (design review
rows E1 to E5). Closed in release 1.1: spare cells and decap cells in the
base layers (rows C8 and C9).

Open rows of the sign-off (`signoff/pending`):

- Electrical: `tdo`'s tristate pad sees 10.25 pF, the specification's
  10 pF board load and the pad pin's own 0.25 pF. Every tristate pad of the
  kit has 0.17 to 0.34 pF of its own and tables that end at 10 pF.
- Routing layers (a fault of the command, listed with `tool:`): the
  command judges the top layer on the chip's ports, which are the kit's
  bond pads on TopMetal2. The own target check (`signal_layers` in
  `make check-targets`) stands in and finds no signal or clock wire above
  Metal5.

Known weaknesses of the verification:

- The views check of release 1.1 failed at `tdi` because the sign-off's
  table lacks the worst hold path through that port; the check now takes
  flat timing of the views as its reference. At the slow corner the view
  reads the `rx_data` holds 8.1 to 8.4 ps under flat timing, within the
  10 ps per-port step; not traced.
- The decap is sized by a charge model (power grid notes), not by a
  simulated droop.
- After revision 2 a mux2, a nor2 and an o21ai are no longer within 200 um
  of every cell. The cone comparison of the change rests on simulation for
  cones of more than 24 sources; the sign-off's equiv and rtl are the
  proofs. `REVISION` is not read in the cycle after the BIST's data-path
  reset.

- One control mutant survives (19 of 20 caught): bank 3's write select in
  the unwrapper stuck at 1 (`rtl/unwrap.sv`, the `write` term of
  `g_bank[3]`). With four lanes the four cells of a bin reach the banks on
  consecutive cycles, so each extra write lands between the last read and
  the genuine write-back of the same word, and the words read were
  identical in every frame run. The assertion `write_back_of_own_read`
  stops it with assertions on, which the mutants check does not use
  (`runs/mutant_107.rst`).
- The equivalence of the RTL compares with `scan_en` and `test_mode` at 0,
  and 305 of 21,654 compare points rest on 20,000 random cycles.

The sign-off maps of the static drop before and after the grid fixes are
in `doc/power_grid.rst` (section Sign-off drop).

## RTL freeze

The RTL is frozen at commit 4f1ec4d. Since then one assertion was added to
`rtl/unwrap.sv` (commit 40684cb), which synthesis does not read, and the
netlist is unchanged. A later change to the RTL's logic is an ECO, made as a
patch that make applies to a copy, with its own sign-off configuration. The
areas of release 1.1, from the release run and the target check on its
final DEF:

| item | area (um2) |
|---|---|
| standard cells after the clock trees, repair and the ECO round, spares included (fill and decap excluded) | 745,773 |
| ten SRAM macros | 897,341 |
| their 20 um halos inside the core | 234,382 |
| process monitor corner with its 10 um margin | 67,361 |
| area left free | 1,400,198 |
| core, 1,610.40 x 1,614.06 um | 2,599,282 |
| die, 2,324.70 um square | 5,404,230 |

The floorplan sizes the core so that the routed cells take 53% of the free
area. The routed layout reaches 53.3% with the spares.

The specification, interface, design review, budgets, power grid and
integration notes are in `doc/`.

## Building and testing

The test command is `.ci/run`, which calls `make ci`: the testbench with
coverage and mutants through the sign-off command, synthesis, the layout
through global placement, the equivalence proof of the placed netlist
against the RTL, the early sign-off of the placed design, the floorplan
and scan target check (with its bad-input case), and the lock, design and
bench checks of revision 2 on its patched copy.

| command | does |
|---|---|
| `make synth` | synthesis to `build/synth/humahuaca.v` |
| `make place` | layout through global placement, in `build/layout` |
| `make backend` | clock trees, routing, filler, the ECO stage, GDS, seal ring and fill, in `build/backend` |
| `make views` | the hand-off views (GDS, LEF, Liberty for three corners, netlists, SPEF, SDC by mode) in `build/views` |
| `make views-check` | reads every view back against the layout and the sign-off's slack (`make views-check-case` shows it failing) |
| `make pinout` | the bond pad table of the integration notes from the final DEF |
| `make spares` | the spare checks on release 1.1's final DEF (`make spares-case` shows them failing) |
| `make decap` | the decap of the final DEF against its target, by region, with its map (`make decap-case` shows it failing) |
| `make bench-random` | the reset runs over eight seeds from random start values in both simulators (`make bench-random-bad` shows them failing) |
| `make netsim` | scan shift, netlist BIST and four-state checks (`make netsim-bad` shows each failing on a bad input) |
| `make equivalence` | the placed netlist against the RTL |
| `make check-targets` | floorplan and scan targets of the placed design |
| `make rev2-sources` | revision 2's patched copy of the RTL, model and testbench in `build/rev2/src` |
| `make rev2-synth` | synthesis of the copy, with the source stamp check (`make rev2-stamp-case` shows it failing) |
| `make rev2-digest` | the rebuilt release 1.1 against its recorded digests (`make rev2-digest-case` shows it failing on one cell moved by one site) |
| `make rev2-eco` | cone comparison, patch on the spares, route of the changed nets and checks, in `build/rev2` |
| `make rev2-masks` | the per-layer comparison of the two final GDS, the revision's mask list (`make rev2-masks-case`) |
| `make spares-rev2` | the table `doc/spares.rst` of spares used and left, from revision 2's DEF (`make spares-rev2-case`) |
| `make netsim-rev2` | the netlist checks on revision 2's layout (`make netsim-rev2-bad`), and `make bench-random-rev2` the reset runs from random starts on the copy |
| `make views-rev2` | revision 2's hand-off views and their read-back |
| `make antenna-strict` | the kit's antenna deck without credit for a diode that only a higher metal joins (`ANTENNA_GDS=...`) |
| `make ci` | the whole CI sequence, with the bench of revision 2 |
| `make signoff` | the layouts where they are missing or out of date, the own checks, then the full sign-off of release 1.1 and of revision 2 (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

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
| `signoff/` | the sign-off configurations of both levels, the locked limits and the open items |
| `eco/rev2/` | revision 2: its RTL and testbench patches, the patch on the spares, the ECO scripts and release 1.1's digests |
| `scripts/` | the project's own checks, the GDS steps and the budget scripts |
| `tools/` | tool-specific make includes, the synthesis script and the equivalence job |
| `doc/` | specification, interface, design review, budgets, power grid, integration |
| `runs/` | the table of runs and a record of each run that decided something |

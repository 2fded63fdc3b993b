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

This is **release 1.6**: **manufacturing test patterns** for all five
levels. For each level's signed-off netlist, `make patterns` writes a
single stuck-at scan program in STIL (a chain test, then the scan patterns)
with its fault and test coverage by class, cause and unit, and the sort
program's time; `make patterns-replay-all` replays every pattern of every
level from the STIL file itself on the final netlist through the pads, and
`make patterns-crosscheck-all` checks the generator's classes on samples
with one pin tied per fault and the SRAMs' read data unknown. No RTL, layout, constraint or sign-off input
changes, and the five final DEF digests are as released. `make signoff` on
a clean clone runs the sign-off of all five levels: `humahuaca` (release
1.1), `humahuaca_rev2` (release 1.2), `humahuaca_134` (release 1.3),
`humahuaca_256` (release 1.4) and `humahuaca_lp` (release 1.5) each end in
SIGNOFF OPEN on release 1.1's two rows alone (below), so none is signed
off while those rows stand. The work and the release run are recorded in
`runs/release_1_6.rst`; the figures of every level are in
`doc/test_patterns.rst` (generated), the test protocol in the
specification's section Test, and the sort program in the integration
notes (section Scan test).

<img src="doc/figures/layout_lp.png" width="400" alt="routed layout of the low-power version">

## Manufacturing test: targets and results

Single stuck-at faults on every pin of every standard cell and on the
pads' core-side pins, counted uncollapsed; the SRAM arrays (March C-), the
process monitor (black box) and the pad drivers (continuity and
parametric tests) are outside the list. Fault coverage is detected over
all faults, test coverage detected over all faults less those proven
untestable. The figures are from the release 1.6 run on a clean clone
(`make patterns` at commit 4485444, `runs/release_1_6.rst`); every level's
program passed its replay, and the cross-check of its classes is in the
record. The scan patterns' column counts 5 to 8 faults a level that only
the program run from its start shows (marked `program` in the fault
list). The aim is a test coverage of at least 95% at every level.

| level | faults | scan patterns | chain test | tied | unused | redundant | not detected | fault coverage | test coverage | patterns | scan program at 20 MHz | sort program |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| `humahuaca` | 286,176 | 197,737 | 65,075 | 7,708 | 2,550 | 2,525 | 10,581 | 91.84% | 96.13% | 627 | 25.56 ms | 27.86 ms |
| `humahuaca_rev2` | 286,176 | 197,859 | 65,075 | 7,666 | 2,518 | 2,530 | 10,528 | 91.88% | 96.15% | 636 | 25.92 ms | 28.23 ms |
| `humahuaca_134` | 289,424 | 204,159 | 63,640 | 7,654 | 2,584 | 2,610 | 8,777 | 92.53% | 96.83% | 653 | 26.61 ms | 28.59 ms |
| `humahuaca_256` | 286,828 | 200,566 | 64,258 | 7,614 | 2,386 | 2,764 | 9,240 | 92.33% | 96.63% | 639 | 26.49 ms | 28.84 ms |
| `humahuaca_lp` | 293,304 | 203,875 | 65,823 | 7,502 | 2,580 | 3,051 | 10,473 | 91.95% | 96.26% | 732 | 29.92 ms | 32.23 ms |

The aim is met at every level. The faults not detected are mostly the
logic seen only at the SRAMs' inputs (1.5 to 1.9% of all faults) and fed
only by their outputs (0.5 to 0.7%), because the macros are not bypassed
in test mode; the TAP, held in reset, aborted searches and possibly
detected shift faults (0.2 to 0.3%) make up most of the rest
(`doc/test_patterns.rst` has every cause and the units of lowest
coverage). Transition faults are not targeted: capture runs at the shift
period.

What stays open for test:

- The cross-check agrees at every level in the final pass (200 scan, 50
  chain-test and 50 other faults a level, and the 5 to 8 faults detected
  from the program's start). Its two earlier passes disagreed on five
  faults and could not run one, each from a fault of the generator or of
  the cross-check that is now corrected (`runs/release_1_6.rst`, sections Release run, Second
  pass and Final pass). The rest of the fault list rests on the
  generator's simulation; the replay covers every strobe of every program.
- The faults detected from the program's start need the patterns in the
  program's order after its chain test; a tester that reorders or splits
  the program may miss them (at most 8 faults a level).
- No SRAM bypass or observe point in test mode; a later revision could
  recover most of the SRAM-bound faults with one.
- A shift fault whose simulated unload differs from the good one only in
  unknown bits (a flop without reset that holds its power-up value, or
  SRAM read data taken in shift) is possibly detected, and counted as not
  detected (cause unknown unload).
- The sort program's continuity and parametric steps, and the TAP rate of
  10 MHz, are the tester's; their time is not counted.

Releases: 1.5 is commit 04b4133 (`runs/release_1_5.rst`), 1.4 commit
b0c88d7 (`runs/release_1_4.rst`), 1.3.1 commit 54cf5d0
(`runs/release_1_3_1.rst`), 1.3 commit 9fdc859 (`runs/release_1_3.rst`),
1.2 commit e507d2b (`runs/release_1_2.rst`), 1.1 commit 80c85ad
(`runs/release_1_1.rst`), 1.0 commit 1c9d729 (`runs/release_1_0.rst`).

## Low-power version: targets and results

Release 1.5 added the low-power version `humahuaca_lp`, revision 2's
function bit for bit and cycle for cycle at 115.2 MHz with 44 clock gates
on the data registers, on release 1.1's die with the same pads, so a board
and its package take it in place of revision 2. It reads revision 2's
`IDCODE` 32'h24855001, `ID` 16'h4855 and `REVISION` 16'h0002, and is told
apart by its package marking and test program. The sign-off's virus power
falls from 45.35 mW to 36.36 mW and the idle power from 24.70 to 11.31 mW.
The specification's section Low-power version lists every gate, and the
power table `doc/power_table.rst` gives the power by unit and class.

The figures are from the `humahuaca_lp` sign-off of the release 1.5 run on
a clean clone at commit f2255f7 (the layout's last input; later commits
change documents, the views read-back and the power table), whose final
DEF (sha256 f3361e37...) is the working build's layout run 7, at the slow,
typical and fast corners in func, shift and mbist, and from the own
checks of the same run; the idle figure and the views are of the working
build's run 7.

| target | specification | low-power version | source | status |
|---|---|---|---|---|
| function | revision 2's, bit for bit and cycle for cycle | the locked bench passes every run on the RTL and in gate simulation; outputs proved equal where read, unit by unit, for every gated unit | sign-off bench, gatesim; `make lp-equiv` | met |
| virus power | at most 40.8 mW | 36.36 mW (revision 2: 45.35 mW) | sign-off power | met |
| idle power | half of revision 2's or less (the specification's aim) | 11.31 mW against 24.70 mW (46%) | `make power-table` | met |
| core clock, all modes | 8.6806 ns, at least +0.1 ns at slow | +0.184 ns (func, mbist), +0.562 ns (shift) | sign-off slack | met |
| hold | at least +0.05 ns at every corner | +0.075 ns (fast) | sign-off slack | met |
| board load of `tdo` | 10 pF | 10.25 pF seen | sign-off electrical | open (as release 1.1) |
| throughput | fill at most 160 cycles, 3 to 5 lanes | 4 lanes, 6,216 cycles, fill 72 | sign-off goals | met |
| die | release 1.1's, 2,324.70 um square | 5,404,230 um2, the same pads | sign-off goals; `make lp-outline` | met |
| utilization | 53% of the free area within one point | 54.3% (760,693 um2, spares as cells, decap as fill) | own target check | missed, listed (the die is fixed) |
| spares | as release 1.1 | 648 cells in 36 groups (1.5%), every named cell within 191.3 um | `make spares-lp` | met |
| decap | derived for the virus power | 415.0 pF placed, 432 pF from the final figures (-3.9%) | `make decap-lp` | met |
| static IR drop | 1.6% per rail at the virus power | 0.26% (VDD), 0.28% (VSS) | sign-off ir | met |
| layers | signals on Metal1 to Metal5 | ports are bond pads on TopMetal2 | sign-off routing; own `signal_layers` | open (tool) |
| DRC, LVS, antenna | clean, with fill | clean | sign-off | met |
| coverage, mutants | 90% lines and branches; mutants caught | 100%; 30 of 30 and 19 of 20; the 12 gate mutants caught in both simulators | sign-off; `make lp-mutants` | met |
| gate simulation, equivalence | netlists equal the RTL | 24 of 24; equiv and rtl pass | sign-off | met |
| scan, capture, BIST, four-state on the netlist | pass, each failing on a bad input | eight chains of 809 and 810 flops; capture with closed and with opened gates; March C- from the TAP | `make netsim-lp`, `netsim-lp-open` and their bad cases | met |
| no gated synchronizer | structural check on the final netlist | 228 synchronizer flops and 53 sources, none behind a gate | `make sync-gates-lp` (fails on a gated copy) | met |
| hand-off views | read back by a consumer's tool | 44 read-back steps pass | `make views-lp` | met |

Known weaknesses of the low-power version: utilization is 1.3 points
above 53% on the fixed die (the gates' subtrees and enables); the
equivalence tool could not prove the gated units, so the comparison of
the RTL rests on the project's own per-unit proofs, which assume a
drained pipeline in BIST and alike FIFO storage at power-up and leave the
ungated units out; the BIST compare path crossed a bank in the first
layouts and depends on its clock lead; the open rows, the surviving
control mutant and the equivalence at `scan_en` and `test_mode` 0 are
release 1.1's.

## Derivative: targets and results

Release 1.4 is the **derivative `humahuaca_256`** (commit b0c88d7), revision 2's
function over a range window of 256 range bins for long spans, laid out,
closed and signed off beside the three released levels. It has six 512x32
cube banks and four 1024x64 state banks on a 2,521.26 um die with the same
59 pads in the same order, and it reads `IDCODE` 32'h14856001, `ID`
16'h4856 and `REVISION` 16'h0100. Its RTL is revision 2's patched copy
with `d256/rtl.patch` and `d256/bench.patch`, frozen in its trial (commit
0fff5b9) and unchanged since. The full pass and the release run are recorded in
`runs/release_1_4.rst`, the trial in `runs/d256_trial.rst`; the
specification's section Derivative with 256 range bins gives its function
and figures, and the integration notes what differs for the board, the
package and the test program.

<img src="doc/figures/layout_d256.png" width="400" alt="routed layout of the derivative with 256 range bins">

What the derivative changes against revision 2:

- Slots of 1,024 samples and frames of 3 x 1,025 words, 4,096 range-angle
  cells, passes of 3,072 cycles, slot-0 headers at least 7,225 `rx_clk`
  cycles apart (188.2 us).
- `SEL` and `REF` take an 8-bit bin ([11:8] angle, [7:0] bin); BIST sweeps
  the state banks' 1,024 words (10,248 cycles); `spi_sclk` high and low
  for at least 5 `clk` cycles, which gives `spi_miso` two periods.
- The state banks' clock pins take an earlier branch of the tree, 0.72 to
  0.78 ns before their read flops at slow after routing, within the aim of
  0.6 to 0.8 ns. The lead is now measured again once every bank's branch
  is tapped, which closes the 0.15 ns that release 1.3 landed past its aim
  (its cause is in the release 1.4 record).
- The scan enable and reset trees are built again from the placed sinks,
  decap of 1,168 pF is derived from its own 46.50 mW, and a scan capture
  run joins the netlist checks.

The figures are from the `humahuaca_256` sign-off of the release 1.4 run
on a clean clone at commit c381460 (the layout's last input; later commits
change documents, the views read-back and the bond pad table), at the
slow, typical and fast corners in func, shift and mbist, and from the own
checks of the same run.

| target | specification | derivative | source | status |
|---|---|---|---|---|
| core clock, all modes | 8.6806 ns, 1.08 V, 125 C, 5% OCV, 0.3 ns setup uncertainty | +0.723 ns (func, mbist; an unwrapper prediction step), +1.178 ns (shift) | sign-off slack | met |
| hold | every corner, at least +0.05 ns | +0.078 ns (fast) | sign-off slack | met |
| state and cube reads | within the cycle | +0.939 ns (state bank 2), +1.148 ns (cube); bank inputs +2.818 ns | sign-off slack | met |
| state banks' lead | 0.6 to 0.8 ns at slow, aimed before the pass | 0.719 to 0.778 ns (fast 0.280 to 0.315 ns) | `make d256-clocks` | met |
| output port | 14 ns against tx_clk, 10 pF, propagated forwarded clock | +3.503 ns (slow), +3.078 ns (fast) | sign-off slack | met |
| `spi_miso` | two periods with 5-cycle SCLK, 10 pF | met; `miso_two_periods` fires at 4.2 cycles | sign-off slack; `make d256-miso-case` | met |
| board load of `tdo` | 10 pF | 10.25 pF seen | sign-off electrical | open (as release 1.1) |
| throughput | fill at most 160 cycles, 3 to 5 lanes | 4 lanes, 12,361 cycles, fill 73 | sign-off goals | met |
| die | 2,521.26 um square, 6,290,000 to 6,420,000 um2 | 6,356,752 um2 | sign-off goals | met |
| utilization | 53% of the free area within one point | 53.3% (750,986 um2, spares as cells, decap as fill) | own target check | met |
| spares | 1 to 2% near every unit | 720 cells in 40 groups (1.8%), every named cell within 193.9 um | `make spares-d256` | met |
| decap | derived for the virus power | 1,168.09 pF for 46.50 mW | `make decap-d256` | met |
| static IR drop | 1.6% per rail at the virus power | 0.30% (VDD), 0.36% (VSS) at 46.55 mW | sign-off ir, power | met |
| layers | signals on Metal1 to Metal5 | ports are bond pads on TopMetal2 | sign-off routing; own `signal_layers` | open (tool) |
| DRC, LVS, antenna | clean, with fill | clean; stricter antenna deck 0 markers | sign-off, `make antenna-strict` | met |
| bench | every run passes | 12 of 12 at 256 bins (51 s in all in the release run) | sign-off bench | met |
| coverage, mutants | 90% lines and branches; mutants caught | 100%; 30 of 30 and 19 of 20; five named mutants caught in both simulators | sign-off; `make d256-mutants` | met |
| gate simulation, equivalence | netlists equal the RTL | 24 of 24; equiv and rtl pass | sign-off | met |
| scan, capture, BIST, four-state on the netlist | pass, each failing on a bad input | eight chains of 820 and 821 flops; capture 6,564 flops; March C- over 1,024 words in 10,426 cycles | `make netsim-d256`, `netsim-d256-bad` | met |
| hand-off views | read back by a consumer's tool | 44 steps pass | `make views-d256` | met |

Known weaknesses of the derivative: the capture run holds 47% of the flops
behind closed clock gates and checks them only for keeping their bit; the
final layout's figures would ask for 1,216 pF of decap, 4.1% above what
is placed (inside the 5% of the decap check); the bench takes 51 s in the
sign-off, over its 40 s advice; the routing stage's reduced-capacity
global route still shows 167 edges over in the lower state channel, which
detailed routing routes clean. The open rows, the surviving control
mutant and the equivalence at `scan_en` and `test_mode` 0 are release
1.1's, below.

## Released levels: targets and results

Release 1.3.1 is the 134.4 MHz speed grade of revision 2 (level
`humahuaca_134`, `g134/rtl.patch`, settings `flow/grade_134.tcl`) on
release 1.1's die and pads, release 1.2 is revision 2 as a metal-only
change of release 1.1, and release 1.1 the base layers. These are release
1.3.1's figures, which the release 1.4 run gives again.
The grade's figures are from the `humahuaca_134` sign-off of the release
1.3.1 run at the slow, typical and fast corners in func, shift and mbist;
revision 2's from the `humahuaca_rev2` sign-off of the same run, on
release 1.2's layout.

| target | specification | revision 2 (115.2 MHz) | grade (134.4 MHz) | source | status of the grade |
|---|---|---|---|---|---|
| core clock, all modes | 8.6806 ns (revision 2), 7.4405 ns (grade), 1.08 V, 125 C, 5% OCV, 0.3 ns setup uncertainty | +0.307 ns (func, mbist), +1.274 ns (shift) | +0.137 ns (func, mbist; a lane multiply), +0.689 ns (shift) | sign-off slack | met |
| hold | every corner, 50 ps uncertainty, at least +0.05 ns | +0.069 ns | +0.074 ns (fast) | sign-off slack | met |
| flow against sign-off | within 50 ps | within 4 ps | within 11 ps (release 1.3) | `runs/release_1_3.rst` | met |
| receive port | 5.5 / 1.0 ns per edge against rx_clk | met | met | sign-off slack | met |
| output port | 14 ns against tx_clk, 10 pF | met | met, +0.353 ns at fast with the delay cell | sign-off slack | met |
| `spi_miso` | 10 pF; one period (revision 2), two periods with 5-cycle SCLK (grade) | met | met | sign-off slack | met |
| board load of `tdo` | 10 pF | 10.25 pF seen | 10.25 pF seen | sign-off electrical | open (as release 1.1) |
| throughput | fill at most 160 cycles, 3 to 5 lanes | 4 lanes, 6,216 cycles, fill 72 | the same, cycle for cycle | sign-off goals | met |
| utilization | 53% of the free area within one point | 53.3% | 53.6% (750,519 um2) | own target check | met |
| decap | derived for the virus power | 1,025 pF | 994 pF | own decap check | met |
| static IR drop | 1.6% per rail at the virus power | 0.33% at 45.35 mW | 0.36% at 53.05 mW | sign-off ir, power | met |
| die | release 1.1's, 2,324.70 um square | the same | the same | sign-off goals | met |
| layers | signals on Metal1 to Metal5 | ports are bond pads on TopMetal2 | the same | sign-off routing; own `signal_layers` | open (tool) |
| DRC, LVS, antenna | clean, with fill | clean | clean; stricter antenna deck 0 markers | sign-off, `make antenna-strict` | met |
| bench | every run passes | 12 runs pass | 12 of 12 pass at 7.4405 ns; `bist` reads `RX_DROPS` 1 as the model gives; `gap` sends four frames at 3,341 `rx_clk` cycles | sign-off bench | met |
| coverage, mutants | 90% lines and branches; mutants caught | 100%; 30 of 30 and 19 of 20 | 99.7% lines, 99.8% branches; 30 of 30 and 19 of 20; the two receive FIFO mutants caught at both clocks | sign-off; `make fifo-mutants` | met |
| gate simulation | netlists equal the RTL in simulation | pass | pass, 24 of 24 | sign-off gatesim | met |
| equivalence | netlists equal to the RTL | pass | pass | sign-off equiv, rtl | met |
| scan, BIST, four-state on the netlist | pass, each failing on a bad input | pass | pass at 7.4405 ns | own netlist checks | met |
| hand-off views | read back by a consumer's tool | 44 steps pass (release 1.2) | 44 pass; slow setup over the ports 0.1 ps from flat | `make views-g134` | met |
| digests of release 1.1 | the rebuild equals the layout sent to masks | pass | pass with the grade's script changes | `make rev2-digest` | met |

Open rows of each level's sign-off (`signoff/pending`), release 1.1's two:

- `electrical`: `tdo`'s tristate pad sees 10.25 pF, the specification's
  10 pF board load and the pad pin's own 0.25 pF.
- `routing:top_layer`, a fault of the command listed with `tool:`: it
  judges the top layer on the chip's ports, which are the kit's bond pads
  on TopMetal2. It was run again with version 1.6d in the release 1.3.1
  and 1.4 runs, for all four levels, and is unchanged. The own target
  check (`signal_layers` in `make check-targets-g134` and
  `check-targets-d256`) stands in and finds no signal or clock wire above
  Metal5.

Release 1.3.1 closed the grade's other open items (`runs/release_1_3_1.rst`):

- The `bist` run of release 1.3 expected `RX_DROPS` at 0 after a BIST run
  behind a frame, which held only while BIST outlasted the frame. The
  model now takes the data-path reset on leaving BIST, frame 72 is placed
  so that the count is decided at every clock (1 at 7.4405 ns, 0 at
  8.6806 ns), and a directed case puts words in the reset of a finished
  and of an aborted run (design review G1).
- The specification's text on words at a reset was wrong in two places,
  now corrected: a word in the 16-cycle hold is lost and not counted, and
  `RX_DROPS` and `RX_ERRORS` clear when BIST ends (G2).
- The timing views are written with the pads' slew thresholds, which
  removed the 7.1 ps read-back miss (G3); the shortest spacing of 3,341
  `rx_clk` cycles is tested (F5).

Known weaknesses of the grade: the banks' skew is aimed on placement
parasitics and lands 0.15 ns past the aim after routing (0.91 to 0.96 ns),
by the measuring order that the release 1.4 record finds and closes for
the derivative, while the grade's layout stays as released;
the grade's coverage misses an abort in BIST's 4 waiting cycles, which no
run takes at 7.4405 ns; utilization is 53.6%, 5,600 um2 short of the
bound's edge.

Release 1.2's known weaknesses:

- The views check of release 1.1 failed at `tdi` because the sign-off's
  table lacks the worst hold path through that port; the check now takes
  flat timing of the views as its reference. The `rx_data` holds that the
  slow views read 8.1 to 8.4 ps under flat timing came from the views'
  slew thresholds, corrected in release 1.3.1.
- The decap is sized by a charge model (power grid notes), not by a
  simulated droop.
- After revision 2 a mux2, a nor2 and an o21ai are no longer within 200 um
  of every cell. The cone comparison of the change rests on simulation for
  cones of more than 24 sources; the sign-off's equiv and rtl are the
  proofs. `REVISION` is not read in the cycle after the BIST's data-path
  reset.
- One control mutant survives (19 of 20 caught): bank 3's write select in
  the unwrapper stuck at 1 (`rtl/unwrap.sv`, the `write` term of
  `g_bank[3]`); the assertion `write_back_of_own_read` stops it with
  assertions on (`runs/mutant_107.rst`).
- The equivalence of the RTL compares with `scan_en` and `test_mode` at 0,
  and a few hundred compare points rest on 20,000 random cycles.

The sign-off maps of the static drop are in `doc/power_grid.rst` (release
1.1's, section Sign-off drop) and `doc/figures/signoff_ir_g134_vdd.png`,
`signoff_ir_g134_vss.png` (the grade's).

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
bench checks of revision 2, of the 134.4 MHz grade, of the derivative and
of the low-power version on their patched copies.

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
| `make g134-backend` | the 134.4 MHz grade from its patched copy to GDS in `build/g134` (`make g134-trial` runs revision 2's RTL through the clock tree) |
| `make signoff-g134` | the grade's own checks with their bad cases (netlist checks at 7.4405 ns, targets, spares, decap, the MISO assertion, the receive FIFO mutants), then its sign-off |
| `make bench-random-g134` | the reset runs from random starts at 7.4405 ns (`make bench-random-g134-bad`) |
| `make views-g134` | the grade's hand-off views and their read-back |
| `make fifo-mutants` | the `bist` run on two receive FIFO mutants in both simulators at both clocks (`make fifo-mutants-bad` shows the check failing on the unchanged FIFO) |
| `make d256-backend` | the derivative from its patched copy to GDS in `build/d256` (`make d256-place`, `d256-groute`, `d256-route` stop earlier) |
| `make signoff-d256` | the derivative's own checks with their bad cases (netlist checks with scan capture, targets, spares, decap, the MISO assertion, its five named mutants, clock and bank skew reports), then its sign-off |
| `make views-d256` | the derivative's hand-off views and their read-back |
| `make pinout-d256` | the derivative's bond pad table `doc/pinout_d256.rst` from its final DEF |
| `make antenna-strict` | the kit's antenna deck without credit for a diode that only a higher metal joins (`ANTENNA_GDS=...`) |
| `make lp-backend` | the low-power version from its patched copy to GDS in `build/lp` (`make lp-place`, `lp-groute` stop earlier) |
| `make signoff-lp` | the low-power version's own checks with their bad cases (outline, targets with utilization as a listed miss, spares, decap, clock trees by level, netlist checks with the open-gate capture, the synchronizer check, its twelve gate mutants, the comparison with revision 2's RTL), then its sign-off |
| `make power-table` | the power by unit and class of revision 2 and the low-power version at the virus and at idle, `doc/power_table.rst` (`make power-report-case` shows the report failing) |
| `make views-lp` | the low-power version's hand-off views and their read-back |
| `make patterns` | the stuck-at pattern program of every level in STIL, with its fault classes and coverage by unit, in `build/<level>/patterns` (`patterns-release`, `-rev2`, `-g134`, `-d256`, `-lp` one level; `make patterns-model-case` shows the model refusing a latch) |
| `make patterns-replay-all` | every pattern of every level replayed from its STIL file on the final netlist (`patterns-replay-LEVEL` one level) |
| `make patterns-bad-all` | the replay failing on a flipped expected bit and on a broken chain, a pin fault passing where its net's fault fails, and the cross-check refusing a possibly detected fault listed as detected from the program's start (`patterns-bad-LEVEL`) |
| `make patterns-crosscheck-all` | the generator's classes checked on fixed-seed samples, one pin tied per fault (`patterns-crosscheck-LEVEL`) |
| `make test-table` | the five levels' pattern figures, `doc/test_patterns.rst` |
| `make ci` | the whole CI sequence, with the benches of revision 2, the grade, the derivative and the low-power version |
| `make signoff` | the layouts where they are missing or out of date, the own checks, then the full sign-off of release 1.1, revision 2, the grade, the derivative and the low-power version, two runs at a time (`SIGNOFF_JOBS`; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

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
| `tests/` | the netlist checks (scan shift and capture, BIST, four-state), the power stimulus and bad inputs for the own checks |
| `constraints/` | the SDC of the modes func, shift and mbist; `constraints/g134/` those of the 134.4 MHz grade, `constraints/d256/` those of the derivative |
| `flow/` | the layout stages and settings |
| `views/` | the process monitor's LEF and Liberty |
| `signoff/` | the sign-off configurations of the five levels, the locked limits and the open items |
| `g134/` | the 134.4 MHz grade: its RTL and bench patch and its ECO edits (its settings are `flow/grade_134.tcl`) |
| `d256/` | the derivative with 256 range bins: its RTL and bench patches (its settings are `flow/derivative_256.tcl`) |
| `lp/` | the low-power version: its RTL patch and the comparison with revision 2's RTL (`lp/equiv/`; its settings are `flow/lowpower.tcl`) |
| `eco/rev2/` | revision 2: its RTL and testbench patches, the patch on the spares, the ECO scripts and release 1.1's digests |
| `scripts/` | the project's own checks, the GDS steps and the budget scripts |
| `tools/` | tool-specific make includes, the synthesis script and the equivalence job |
| `doc/` | specification, interface, design review, budgets, power grid, integration |
| `runs/` | the table of runs and a record of each run that decided something |

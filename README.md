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

This is **release 1.7.2**: release 1.7's RTL at every level, laid out
again with the pad feed stubs drawn as strips of at most 28 um, no TopVia2
array over the supply pads' bond pads, and fill that keeps its spacing
across its tiles. Release 1.7.1's GDS broke the kit's rules on TopMetal
wider than 30 um without slits (Slt.c), on TopVia2 arrays out of step
(TV2.a, TV2.b) and on the space between fill shapes (MFil.b), which the
sign-off did not show: it ran without the kit's extra rules and takes the
kit's cells as black boxes. The sign-off now runs the extra rules at every
level, `make drc-kit` runs the kit's main deck on each final GDS with the
kit's cell layouts in it, and the bench checks `spi_miso` after a read cut
short. `make signoff` builds and signs off all five levels: `humahuaca`
(release 1.1's function), `humahuaca_rev2` (revision 2), `humahuaca_134`
(the 134.4 MHz grade), `humahuaca_256` (the derivative) and `humahuaca_lp`
(the low-power version). In the release run, `make signoff` on a clean
clone of commit 1dac21c, every level's sign-off ended in SIGNOFF OPEN on
release 1.1's two rows alone (below), with the kit's extra rules in its
DRC, so none is signed off while those rows stand. That run's own checks
finished at four levels and at the grade but for its
`drc-kit`, during which the make was stopped, so `make signoff` has not
yet finished as a whole on release 1.7.2 (status below). Release 1.7's faults, tests and layout round are
recorded in `runs/release_1_7.rst`, the utilization round in
`runs/release_1_7_1.rst`, and the rule faults, their mends and the release
1.7.2 runs in `runs/release_1_7_2.rst`.

<img src="doc/figures/layout.png" width="400" alt="routed layout of humahuaca, release 1.7.2">

## Release 1.7.2: targets and results of the five levels

The layouts of all five levels are new in release 1.7.2 (the grid stage
and the fill changed). The figures are from the release run: `make
signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 1dac21c with
an empty build folder. Its first step built the five layouts (the same
DEFs, digest for digest, as the first release 1.7.2 run's); then the
sign-off runs, two at a time, and the own checks, one level after
another, ran side by side. All five sign-off runs finished. The
lane of own checks finished the derivative, revision 2, the low-power
level and release 1.1's function (`drc-kit` clean at each) and the
grade's other own checks; the make was stopped 5 h 36 min after its
start, as the grade's `drc-kit` began. That `drc-kit` ran once outside
`make` on the release run's GDS.
A cell marked "not run" was not measured in that run. Setup
is at the slow corner; hold is the worst over the three corners.

| target | specification | `humahuaca` | `humahuaca_rev2` | `humahuaca_134` | `humahuaca_256` | `humahuaca_lp` | source |
|---|---|---|---|---|---|---|---|
| core clock, all modes | 8.6806 ns (grade 7.4405 ns), 1.08 V, 125 C, 5% OCV, 0.3 ns setup uncertainty; the project's aim +0.1 ns | +0.382 ns (func, mbist), +0.852 ns (shift) | +0.406 ns (func, mbist), +0.836 ns (shift) | +0.276 ns (func, mbist), +2.569 ns (shift) | +0.366 ns (func, mbist), +1.915 ns (shift) | +0.666 ns (func, mbist), +1.903 ns (shift) | sign-off slack (63 of 63 items at every level) |
| hold | every corner, 50 ps uncertainty, at least +0.05 ns | +0.082 ns | +0.068 ns | +0.071 ns | +0.072 ns | +0.079 ns | sign-off slack |
| virus power | the low-power level at most 40.8 mW | 45.64 mW | 45.53 mW | 53.86 mW | 46.11 mW | 35.50 mW | sign-off power |
| static IR drop | 1.6% per rail at the virus power | 0.27% (VDD), 0.33% (VSS) | 0.29% (VDD), 0.34% (VSS) | 0.33% (VDD), 0.39% (VSS) | 0.32% (VDD), 0.37% (VSS) | 0.25% (VDD), 0.29% (VSS) | sign-off ir |
| die | release 1.1's 2,324.70 um square; the derivative 2,521.26 um | 5,404,230 um2 | 5,404,230 um2 | 5,404,230 um2 | 6,356,752 um2 | 5,404,230 um2 | sign-off size |
| throughput | fill at most 160 cycles, 3 to 5 lanes | 4 lanes, 6,216 cycles, fill 72 | 4 lanes, 6,216 cycles, fill 72 | 4 lanes, 6,218 cycles, fill 74 | 4 lanes, 12,361 cycles, fill 73 | 4 lanes, 6,216 cycles, fill 72 | sign-off bench and goals |
| utilization | 53% of the free area within one point, spares as cells, decap as fill | 53.7% (751,229 um2) | 53.5% (749,004 um2) | 53.7% (751,515 um2) | 53.4% (751,733 um2) | 53.7% (752,094 um2) | own target check |
| spares | 1 to 2% of the cells, every named cell within 200 um | 648 cells in 36 groups, within 193.4 um | 828 cells in 46 groups, within 191.7 um | 648 cells in 36 groups, within 198.9 um | 738 cells in 41 groups, within 194.4 um | 648 cells in 36 groups, within 196.2 um | own spare check |
| decap | derived for the virus power | 1,025.1 pF (target 1025 pF) | 1,025.1 pF (target 1025 pF) | 994.1 pF (target 994 pF) | 1,168.1 pF (target 1168 pF) | 415.0 pF (target 415 pF) | own decap check |
| scan chains | eight, balanced within one flop | 8 of 807 to 808; shift passes | 8 of 807 to 808; shift passes | 8 of 807 to 808; shift passes | 8 of 821 to 822; shift passes | 8 of 810 to 811; shift passes | own target check, own netlist checks |
| DRC | clean, with fill, the kit's extra rules included | clean (863 rules, density) | clean (863 rules, density) | clean (863 rules, density) | clean (863 rules, density) | clean (863 rules, density) | sign-off drc |
| DRC with the kit's cells | no marker of the kit's main deck outside the kit's own cells | clean: 36 tables, 733 Pad.fR markers at the bond pads noted | clean: 36 tables, 733 Pad.fR markers at the bond pads noted | stopped in `make signoff`; run once outside it on the release run's GDS: clean, 733 Pad.fR markers noted | clean: 36 tables, 733 Pad.fR markers noted | clean: 36 tables, 733 Pad.fR markers noted | own `drc-kit` |
| LVS, antenna | clean | clean | clean | clean | clean | clean | sign-off lvs, antenna |
| bench | every run passes | 12 runs pass | 12 runs pass | 12 runs pass | 12 runs pass | 12 runs pass | sign-off bench |
| coverage, mutants | 90% lines and branches; mutants caught | 100.0% / 100.0%; 30 of 30, 18 of 20 | 100.0% / 100.0%; 30 of 30, 18 of 20 | 100.0% / 100.0%; 30 of 30, 18 of 20 | 100.0% / 100.0%; 30 of 30, 18 of 20 | 100.0% / 99.8%; 30 of 30, 18 of 20 | sign-off coverage, mutants |
| gate simulation, equivalence | netlists equal the RTL | 24 of 24; equiv and rtl pass | 24 of 24; equiv and rtl pass | 24 of 24; equiv and rtl pass | 24 of 24; equiv and rtl pass | 24 of 24; equiv and rtl pass | sign-off gatesim, equiv, rtl |
| board load of `tdo` | 10 pF | 10.25 pF seen, open | 10.25 pF seen, open | 10.25 pF seen, open | 10.25 pF seen, open | 10.25 pF seen, open | sign-off electrical |
| layers | signals on Metal1 to Metal5 | ports are bond pads on TopMetal2, open (tool) | ports are bond pads on TopMetal2, open (tool) | ports are bond pads on TopMetal2, open (tool) | ports are bond pads on TopMetal2, open (tool) | ports are bond pads on TopMetal2, open (tool) | sign-off routing; own `signal_layers` |

Status: in the release run every level's sign-off ends SIGNOFF OPEN on
the two rows below alone, with the kit's extra rules in its DRC, and DRC
and LVS are clean at all five. `make signoff` has not
finished as a whole in one run on release 1.7.2: the grade's `drc-kit`
did not run inside it (it ran once outside `make` on the release run's
GDS and found no marker). Since commit dd69a4f `drc-kit` runs in a lane of
its own beside the other own checks and the sign-off runs, estimated from
the release run's times at about five hours for the whole command; that
schedule has not yet run as a whole. The hand-off views, the idle
power of the low-power level and the state banks' lead of the derivative
and the grade were not measured again in releases 1.7 to 1.7.2; the
figures of releases 1.3.1 to 1.5 in the records stand for layouts that no
longer exist.

Open rows of each level's sign-off (`signoff/pending`), release 1.1's two:

- `electrical`: `tdo`'s tristate pad sees 10.25 pF, the specification's
  10 pF board load and the pad pin's own 0.25 pF. The row covers the whole
  electrical check, so each level's electrical items were read one by one
  in the release run: every failing item is `tdo`'s pad.
- `routing:top_layer`, a fault of the command listed with `tool:`: it
  judges the top layer on the chip's ports, which are the kit's bond pads
  on TopMetal2. It was run again with version 1.6d in the release 1.7.2 run
  at all five levels, and is unchanged. The own target check
  (`signal_layers` in each level's target check) stands in and finds no
  signal or clock wire above Metal5.

## Manufacturing test: targets and results

Single stuck-at faults on every pin of every standard cell and on the
pads' core-side pins, counted uncollapsed; the SRAM arrays (March C-), the
process monitor (black box) and the pad drivers (continuity and
parametric tests) are outside the list. Fault coverage is detected over
all faults, test coverage detected over all faults less those proven
untestable. The figures are from `make patterns` on release 1.7.1's final
netlists (the layouts of commit ac30749, 8 threads, seed 1; the grade's and
the low-power level's programs were generated again in release 1.7.1,
`runs/release_1_7_1.rst`, the others are release 1.7's). Release 1.7.2's
layouts are new at every level (the grid stage changed, and the routed
netlists with it), and the programs were not generated again for them,
so these figures describe release 1.7.1's netlists; every level's
program passed its replay from the STIL file, and the four bad cases of
each level failed as they must. The scan patterns' column counts 6 to 20
faults a level that only the program run from its start shows (marked `program` in the fault list). The aim is
a test coverage of at least 95% at every level.

| level | faults | scan patterns | chain test | tied | unused | redundant | not detected | fault coverage | test coverage | patterns | scan program at 20 MHz | sort program |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| `humahuaca` | 289,362 | 201,130 | 65,108 | 7,734 | 2,506 | 2,489 | 10,395 | 92.01% | 96.24% | 654 | 26.560 ms | 28.989 ms |
| `humahuaca_rev2` | 288,020 | 200,296 | 64,122 | 7,974 | 3,056 | 2,513 | 10,059 | 91.81% | 96.34% | 644 | 26.155 ms | 28.583 ms |
| `humahuaca_134` | 289,328 | 205,465 | 62,467 | 7,620 | 2,800 | 2,455 | 8,521 | 92.60% | 96.92% | 674 | 27.371 ms | 29.476 ms |
| `humahuaca_256` | 289,102 | 203,305 | 63,731 | 7,601 | 2,471 | 2,796 | 9,198 | 92.37% | 96.67% | 596 | 24.626 ms | 27.101 ms |
| `humahuaca_lp` | 286,880 | 198,560 | 65,480 | 7,630 | 2,494 | 2,994 | 9,722 | 92.04% | 96.45% | 702 | 28.612 ms | 31.041 ms |

The aim is met at every level. The faults not detected are mostly the
logic seen only at the SRAMs' inputs (1.5 to 2.0% of all faults) and fed
only by their outputs (0.5 to 0.7%), because the macros are not bypassed
in test mode; the TAP, held in reset, aborted searches and possibly
detected shift faults (0.2 to 0.3%) make up most of the rest
(`doc/test_patterns.rst` has every cause and the units of lowest
coverage). Transition faults are not targeted: capture runs at the shift
period.

What stays open for test:

- The cross-check of the generator's classes (one pin tied per sampled
  fault) agreed at every level on release 1.6's netlists
  (`runs/release_1_6.rst`) and was not run again on release 1.7's; the
  fault lists rest on the generator's simulation, and the replay covers
  every strobe of every program.
- 30 to 36 faults a level now end as not detected with cause `other`
  (none in release 1.6); they were not traced.
- The faults detected from the program's start need the patterns in the
  program's order after its chain test; a tester that reorders or splits
  the program may miss them (at most 20 faults a level).
- No SRAM bypass or observe point in test mode; a later revision could
  recover most of the SRAM-bound faults with one.
- A shift fault whose simulated unload differs from the good one only in
  unknown bits (a flop without reset that holds its power-up value, or
  SRAM read data taken in shift) is possibly detected, and counted as not
  detected (cause unknown unload).
- The sort program's continuity and parametric steps, and the TAP rate of
  10 MHz, are the tester's; their time is not counted.

Releases: 1.7.2 is commit c7e3789 (the layouts' last input is abab5c3, `runs/release_1_7_2.rst`), 1.7.1 commit ac30749 (the layouts' last input, `runs/release_1_7_1.rst`), 1.7
commit d201433 (`runs/release_1_7.rst`), 1.6 commit
aa91745 (`runs/release_1_6.rst`), 1.5 commit 04b4133 (`runs/release_1_5.rst`), 1.4 commit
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
apart by its package marking and test program. In release 1.7.2's run its
sign-off power check gave 35.50 mW against revision 2's 45.53 mW. The
idle power, 11.31 mW against 24.70 mW in release 1.5, and the power table
`doc/power_table.rst` by unit and class are of release 1.5's layouts and
were not measured again. The specification's section Low-power version
lists every gate.

Known weaknesses of the low-power version: the
equivalence tool could not prove the gated units, so the comparison of
the RTL rests on the project's own per-unit proofs, which assume a
drained pipeline in BIST and alike FIFO storage at power-up and leave the
ungated units out; the BIST compare path crossed a bank in the first
layouts and depends on its clock lead; the open rows, the surviving
control mutants and the equivalence at `scan_en` and `test_mode` 0 are
release 1.1's.

## Derivative: targets and results

Release 1.4 is the **derivative `humahuaca_256`** (commit b0c88d7), revision 2's
function over a range window of 256 range bins for long spans, laid out,
closed and signed off beside the three released levels. It has six 512x32
cube banks and four 1024x64 state banks on a 2,521.26 um die with the same
59 pads in the same order, and it reads `IDCODE` 32'h14856001, `ID`
16'h4856 and `REVISION` 16'h0100. Its RTL is revision 2's patched copy
with `d256/rtl.patch`, changed last in release 1.7; its testbench is
revision 2's with `d256/bench.patch`. The full pass and the release run are recorded in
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
- The state banks' clock pins take an earlier branch of the tree, aimed
  at 0.6 to 0.8 ns before their read flops at slow (0.72 to 0.78 ns after
  routing in release 1.4; not measured again in release 1.7).
- The scan enable and reset trees are built again from the placed sinks,
  decap of 1,168 pF is derived from its own 46.50 mW, and a scan capture
  run joins the netlist checks.

Known weaknesses of the derivative: the capture run holds about half of
the flops behind closed clock gates and checks them only for keeping their
bit; the bench takes 44 s in the sign-off, over its 40 s advice. The
open rows, the surviving control mutants and the equivalence at `scan_en`
and `test_mode` 0 are release 1.1's, above.

## Revision 2 and the grade

Release 1.3.1 is the 134.4 MHz speed grade of revision 2 (level
`humahuaca_134`, `g134/rtl.patch`, settings `flow/grade_134.tcl`) on
release 1.1's die and pads. Revision 2 (release 1.2) was a metal-only
change of release 1.1 through its spare cells until release 1.6; since
release 1.7 it is a full layout of its patched copy (`eco/rev2/rtl.patch`,
settings `flow/revision_2.tcl`) on the same die and pads, since the mend
changes release 1.1's base layers too. The metal-only ECO of releases 1.2
to 1.6 (`eco/rev2/`: the patch on the spares, the ECO and splice scripts,
release 1.1's digest record, the refill and the mask list) stays in the
tree outside the build and CI, and runs at commit aa91745 (release 1.6);
`doc/spares.rst`, the table of the spares that it used, is of that layout.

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

Known weaknesses of the grade: its ECO edits delay the clock of the
unwrapper's two slip decision flops, which take the state banks' read
data, by a delay cell where those ends are short; the banks' skew is aimed
on placement parasitics (0.91 to 0.96 ns after routing in release 1.3.1;
not measured again); the grade's coverage misses an abort in BIST's 4
waiting cycles, which no run takes at 7.4405 ns.

Known weaknesses of every level:

- Two control mutants survive (18 of 20 caught). Bank 3's write select in
  the unwrapper stuck at 1 (`rtl/unwrap.sv`, the `write` term of
  `g_bank[3]`) is stopped by the assertion `write_back_of_own_read` with
  assertions on (`runs/mutant_107.rst`). The inverted condition under
  which the monitor counter returns its toggle (`rtl/mon_count.sv`)
  cannot be seen at the pins, since the TAP captures the count only with
  `valid`, which is 0 whenever the two conditions differ
  (`runs/release_1_7.rst`).
- The decap is sized by a charge model (power grid notes), not by a
  simulated droop.
- The equivalence of the RTL compares with `scan_en` and `test_mode` at 0,
  and a few hundred compare points rest on 20,000 random cycles.
- The hand-off views, the power table and the bond pad tables were not
  built again for the layouts of releases 1.7 to 1.7.2, nor the test
  programs for release 1.7.2's.
- The own check with the kit's main deck (`make drc-kit`) leaves out the
  kit's off-grid rules, since the kit's SRAM layouts hold Metal1 pin
  shapes off the 5 nm grid; the sign-off holds the design's own shapes to
  the grid but not the kit's cells, which it takes as black boxes. The
  kit's maximal deck runs only in the sign-off (flat, in six parts); in
  the kit's own deep mode it took 27 minutes on a 700 um square cut, and
  was not made an own check.
- Revision 2's spares take 828 cells in 46 groups, 2.0% of its cells, at
  the top of the 1 to 2% range, since its groups are placed for 190 um;
  the grade's farthest named cell stands 198.9 um from a group, against
  the spare check's 200 um.

The sign-off maps of the static drop of release 1.7.2 are
`doc/figures/signoff_ir_vdd.png` and `signoff_ir_vss.png` (release 1.1's
function), `signoff_ir_g134_*.png`, `signoff_ir_d256_*.png` and
`signoff_ir_lp_*.png`, all drawn by `scripts/ir_map.py` from the release
run's voltage files; the power grid notes keep the maps of the grid's
design.

## RTL freeze

The RTL was frozen at commit 4f1ec4d, and releases 1.2 to 1.6 changed it
only through patches that make applies to copies. Release 1.7 changes
`rtl/` itself (commit 836514d) to mend five faults that every level
shares, and lays every level out again from it, so releases 1.1 to 1.6 are
rebuilt only at their own commits. The areas of `humahuaca`, from the
release 1.7.2 run and the target check on its final DEF:

| item | area (um2) |
|---|---|
| standard cells after the clock trees, repair and the ECO round, spares included (fill and decap excluded) | 751,229 |
| ten SRAM macros | 897,341 |
| their 20 um halos inside the core | 234,382 |
| process monitor corner with its 10 um margin | 67,361 |
| area left free | 1,400,198 |
| core, 1,610.40 x 1,614.06 um | 2,599,282 |
| die, 2,324.70 um square | 5,404,230 |

The floorplan sizes the core so that the routed cells take 53% of the free
area. The routed layout reaches 53.7% with the spares.

The specification, interface, design review, budgets, power grid and
integration notes are in `doc/`.

## Building and testing

The test command is `.ci/run`, which calls `make ci`: the testbench with
coverage and mutants through the sign-off command, synthesis, the layout
through global placement, the equivalence proof of the placed netlist
against the RTL, the early sign-off of the placed design, the floorplan
and scan target check (with its bad-input case), the lock, design and
bench checks of revision 2, of the 134.4 MHz grade, of the derivative and
of the low-power version on their patched copies, the SPI MISO mutant with
its bad case, and the bad case of the own check with the kit's main DRC
deck.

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
| `make rev2-backend` | revision 2 from its patched copy to GDS on release 1.1's die in `build/rev2` (`make rev2-place`, `rev2-route` stop earlier) |
| `make signoff-rev2` | revision 2's own checks with their bad cases (source stamp, outline, targets, spares, decap, netlist checks), then its sign-off |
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
| `make drc-kit` | every table of the kit's main DRC deck on release 1.1's final GDS with the kit's cell layouts in it, markers within the kit's cells and at the bond pads' exits noted (`drc-kit-rev2`, `-g134`, `-d256`, `-lp` the other levels; `make drc-kit-bad` shows it failing on a TopVia2 array over the kit's bond pad) |
| `make spi-mutant` | the `spi` run in both simulators on a copy of the SPI slave whose transmit window opens one bit early, caught on `spi_miso` at bit 16 (`make spi-mutant-bad` shows the check failing on the unchanged copy) |
| `make lp-backend` | the low-power version from its patched copy to GDS in `build/lp` (`make lp-place`, `lp-groute` stop earlier) |
| `make signoff-lp` | the low-power version's own checks with their bad cases (outline, targets, spares, decap, clock trees by level, netlist checks with the open-gate capture, the synchronizer check, its twelve gate mutants, the comparison with revision 2's RTL), then its sign-off |
| `make power-table` | the power by unit and class of revision 2 and the low-power version at the virus and at idle, `doc/power_table.rst` (`make power-report-case` shows the report failing) |
| `make views-lp` | the low-power version's hand-off views and their read-back |
| `make patterns` | the stuck-at pattern program of every level in STIL, with its fault classes and coverage by unit, in `build/<level>/patterns` (`patterns-release`, `-rev2`, `-g134`, `-d256`, `-lp` one level; `make patterns-model-case` shows the model refusing a latch) |
| `make patterns-replay-all` | every pattern of every level replayed from its STIL file on the final netlist (`patterns-replay-LEVEL` one level) |
| `make patterns-bad-all` | the replay failing on a flipped expected bit and on a broken chain, a pin fault passing where its net's fault fails, and the cross-check refusing a possibly detected fault listed as detected from the program's start (`patterns-bad-LEVEL`) |
| `make patterns-crosscheck-all` | the generator's classes checked on fixed-seed samples, one pin tied per fault (`patterns-crosscheck-LEVEL`) |
| `make test-table` | the five levels' pattern figures, `doc/test_patterns.rst` |
| `make ci` | the whole CI sequence, with the benches of revision 2, the grade, the derivative and the low-power version |
| `make signoff` | the layouts where they are missing or out of date (three at a time, `SIGNOFF_LAYOUT_JOBS`), then three lanes side by side: every level's own checks but `drc-kit`, one level after another; `drc-kit` of every level, one after another at six tables at a time (`SIGNOFF_DRC_KIT_JOBS`); and the full sign-off of release 1.1, revision 2, the grade, the derivative and the low-power version, two runs at a time (`SIGNOFF_JOBS`). The defaults are set by the machine's memory (the Makefile has the figures); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |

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
| `eco/rev2/` | revision 2: its RTL and testbench patches and the copy and stamp scripts that every level uses; the metal-only ECO of releases 1.2 to 1.6 (patch on the spares, ECO scripts, release 1.1's digests, mask list), outside the build |
| `scripts/` | the project's own checks, the GDS steps and the budget scripts |
| `tools/` | tool-specific make includes, the synthesis script and the equivalence job |
| `doc/` | specification, interface, design review, budgets, power grid, integration |
| `runs/` | the table of runs and a record of each run that decided something |

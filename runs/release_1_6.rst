Release 1.6: manufacturing test patterns
========================================

Release 1.6 adds a stuck-at scan pattern program in STIL for each of the
five levels, its fault and test coverage by class, cause and unit, its
test time in the wafer sort program, and a replay of every pattern on the
level's final netlist that is independent of the generator. No RTL,
layout, constraint or sign-off input changes. This record covers the
generator, the replay and cross-check, the figures of each level and the
release run from a clean clone.

Generator
---------

None of the project's synthesis, layout, simulation and equivalence tools
generates patterns (their help was read), so the generator is the
project's own (``scripts/atpg/``, ``make patterns``).

* The capture model (``scripts/atpg/model.py``) reads the level's final
  netlist, the kit's Liberty as installed (functions, flip-flop and
  clock-gate groups, three-state pads) and the scan stitch's chains. It
  fails on any cell it cannot model (``make patterns-model-case`` feeds it
  a netlist copy with one buffer turned into a latch). Each flop's clock is
  traced under the test constants to ``clk`` through buffers, the test
  clock mux and clock gates, which gives its edge and the gates that
  enable it. The SRAM and monitor outputs are unknown, their inputs
  observation points for the proofs only.
* Faults are single stuck-at 0 and 1 on every pin of every standard cell
  and on the pads' core-side pins, collapsed by equivalence (a pin value
  that fixes the cell's output, a net with one load). Faults on the clock
  paths are classed by the trace: a pin on the selected path of a scanned
  flop stops its shift and is detected by the chain test; the unselected
  input and the select stuck at its test value are the test mux's
  functional branch; the TAP's clock path is held in reset.
* The chain test (a reset pulse, then three chain lengths of 0011...)
  credits a fault on one flop's inputs or its scan data path when the
  flop's next value under the fault, from the good machine's inputs,
  differs from the good one in the compared span: were every compared
  strobe to match, the faulty machine would equal the good one there, so
  the difference proves a mismatch. Where the flop has no reset and the
  fault keeps it from loading, the proof is repeated with its power-up
  value 0 and 1, and both must fail. Faults on shared shift controls (scan
  enable and reset trees, test mode, the clock gates' test inputs and,
  since commit bfe02d3, their latches) are simulated as 64 machines side
  by side through the whole chain test.
* Random patterns with fault dropping (64 at a time in a three-valued
  capture frame) come first, then a search per fault (PODEM with exact
  three-valued cell functions, at most 1,000 backtracks) in 64 fixed lanes,
  each extending its pattern's cube with further faults of its own share
  (dynamic compaction), each new pattern simulated against every fault
  left. Reverse-order fault simulation drops every pattern that detects
  nothing new, and a last forward simulation names each fault's first
  detecting pattern.
* Shift faults that the chain test leaves (a flop whose functional input
  carries the same 0011 phase as its scan input, 216 positions apart in
  one case, or takes SRAM read data in shift) are simulated over the
  slices of the first 16 scan patterns (the first two before commit
  bfe02d3), as the replay runs them, and credited to the pattern whose
  slice fails.
* Those that the slices still see in unknown bits alone run once more
  over the program from its start, as the tester runs it: the setup, the
  chain test, then the first 16 patterns in order, each unload overlapped
  with the next load (since commit f2ce9f0). A flop that takes its
  functional input in shift then starts each load from the last pattern's
  values instead of unknown ones. A fault with a known wrong bit there is
  credited to that pattern, class scan, marked ``program`` in the fault
  list; only strobes that the pattern's own slice knows count. The rest
  are possibly detected (cause unknown unload), whatever the capture
  search found for them, since their unload differs from the good one.
* Tied (constant through the tie cells alone), unused (no path to a scanned
  flop, an output or a macro input) and redundant faults are proven with
  ``test_mode``, ``trst_n``, ``scan_en`` and ``rst_n`` free, the macros'
  and other flops' outputs set at will and every macro input observed.
  Every other fault without a test stays in the denominator, classed by
  the first single relaxation of the test setup that gives it a test:
  ``trst_n`` free (TAP held in reset), ``test_mode`` free (test
  multiplexers' functional branches), macro inputs observed (seen only at
  SRAM inputs), macro outputs set (fed only by SRAM outputs); a search
  that hit its limit is aborted.
* The seed (1), the thread count (8) and the backtrack limit are pinned.
  Work is split in fixed lanes and fault order, not by thread, and two runs
  of the low-power level gave identical pattern and fault files.

Replay and cross-check
----------------------

The replay (``scripts/stil_vectors.py``, ``tests/patterns/stil_replay_tb.sv``,
``make patterns-replay-LEVEL``) reads the STIL file itself, expands its
procedures and shift loops into vectors, and drives the level's final
netlist through the pads in the simulator, with the kit's cell, pad and
SRAM models and the monitor model, at the file's own timing (inputs at 10
ns, ``clk`` 0 to 25 ns, strobes at 40 ns of each 50 ns vector). Every
unmasked strobe must match, and an unknown or high-impedance pin where L or
H is expected is a mismatch. The program runs in slices of 50 patterns,
each from its own setup and load, eight at a time; the slices must compare
every strobe of the program exactly once.

We measured the rate on the released capture bench first (T5): 6.07 s
wall, 0.57 s of it compilation, for 169.4 us of simulated time (1,620 scan
cycles and about 10,200 ``clk`` cycles of memory initialization), about
2,150 cycles per second. The replay bench runs about 9,500 vectors per
second on one thread alone and 7,100 to 7,600 with eight runs side by
side, and a netlist copy compiles in 0.32 s, so the sample sizes below fit
the 30 minutes with room.

The cross-check (``scripts/pattern_crosscheck.py``, ``make
patterns-crosscheck-LEVEL``) draws with a fixed seed (16) 200 faults that
the generator credits to a scan pattern, 50 credited to the chain test and
50 from the not detected, redundant, unused and tied faults together. Each
fault is injected in a copy of the netlist with that one pin tied (an input
connected to the constant, an output left open with its net tied), never by
forcing a net. A scan fault must fail a strobe in the slice of its
detecting pattern alone, a chain-test fault the chain test, and every
other fault must pass every slice of the program, except a possibly
detected one (cause unknown unload), whose every mismatch must be an
unknown value and which must show at least one. A fault marked
``program`` replays the program from its start through its pattern's
unload and must show a known wrong bit there; ten of them are drawn apart
at each level (all there are where fewer). The faulty copies run
with the SRAMs' read data unknown (a build copy of the kit's behavioral
core with its read port at X), which is what the generator assumes and the
program masks; the replay of the programs themselves keeps the kit's
model.

Bad cases, each seen to fail (``make patterns-bad-LEVEL``): the STIL file
with one expected bit of the middle pattern's unload flipped fails that
slice on that strobe alone; a netlist copy with chain 3's flop 400 bypassed
fails the chain test on that chain's output alone; and a pin fault that the
list calls not detected, on a net of several loads whose driver's fault of
the same value is detected, passes the whole program with the pin tied,
while the copy with the net tied fails the driver fault's pattern (T4).
Since commit 4485444 a fourth: the first possibly detected fault of the
list, listed as detected by pattern 0 from the program's start, must be
refused (unknown bits only).

The development runs on the low-power level found two faults that the
generator called not detected and the replay failed on every slice: the
scan enable pin of ``u_unwrap.g_stage[2].data[31]`` stuck at 0, and the
input of ``scan_en_rise_tree_0_118`` stuck at 0. The flop's functional
input comes from a flop 216 positions from its scan input, so with 0011...
both carry the same bit in every chain-test vector, and only the random
loads of the scan patterns show the fault. The generator now simulates the
shift faults left by the chain test over the first two patterns' slices and
credits them to the pattern whose slice fails (809 faults at the
low-power level, collapsed); the cross-check on the corrected program
agreed on all 300 faults.

The first pattern pass of the release run then found one more at release
1.1, ``scan_en_rise_tree_0_524`` input stuck at 0, which leaves the flops
behind it holding their power-up values in shift, so the generator's
unload was unknown where the replay (from unknown flops too) counted every
unknown strobe as a mismatch. The generator now proves such faults over
both held values of the flop nearest the output, and names the rest
possibly detected (cause unknown unload), which the cross-check takes as
agreeing only if the replay's mismatches are all unknown. The next pass
found ``scan_en_rise_tree_0_648`` at revision 2, possibly detected, with
25 known wrong bits a slice among about 40,700 unknown ones: the flops
behind it take SRAM read data in shift, which the kit's model knew. The
cross-check's copies now run with the read data unknown.

Figures
-------

``doc/test_patterns.rst`` (generated from the release run's files) gives
every level's faults by class and cause, its coverage, the sort program's
time and the five units of lowest coverage; the README has the summary.
Test coverage is 96.1 to 96.8% at every level (the aim is 95%), fault
coverage 91.8 to 92.5%, with 627 to 732 patterns. Outside the fault list
are 2,508 SRAM pins (2,528 in the derivative), the monitor's 2 and the
pads' 41 pad-side pins.

.. list-table:: Release run, final pass (``make patterns``, replay, bad cases and cross-check at 4485444; eight jobs)
   :header-rows: 1

   * - level
     - test coverage
     - patterns
     - vectors
     - generation
     - replay
     - cross-check (agree of sampled)
   * - ``humahuaca``
     - 96.13%
     - 627
     - 511,101
     - 795 s
     - PASS, 3,786,009 strobes, 26 s
     - PASS, 300 of 300 and 7 of 7 from the start, 822 s
   * - ``humahuaca_rev2``
     - 96.15%
     - 636
     - 518,391
     - 780 s
     - PASS, 3,840,162 strobes, 26 s
     - PASS, 300 of 300 and 7 of 7 from the start, 789 s
   * - ``humahuaca_134``
     - 96.83%
     - 653
     - 532,161
     - 782 s
     - PASS, 3,942,451 strobes, 32 s
     - PASS, 300 of 300 and 8 of 8 from the start, 756 s
   * - ``humahuaca_256``
     - 96.63%
     - 639
     - 529,823
     - 817 s
     - PASS, 3,928,088 strobes, 27 s
     - PASS, 300 of 300 and 5 of 5 from the start, 728 s
   * - ``humahuaca_lp``
     - 96.26%
     - 732
     - 598,359
     - 893 s
     - PASS, 4,592,746 strobes, 36 s
     - PASS, 300 of 300 and 6 of 6 from the start, 992 s

The units of lowest test coverage are the same five at every level
(``coverage.rpt`` of each level lists their undetected faults by cause and
the most frequent pins, and ``doc/test_patterns.rst`` the lines):

* ``u_core.u_tap`` (3 to 5%). Its flops are clocked by ``tck``, held low,
  and held in reset by ``trst_n``; their clock, reset and output pins and
  the logic between them are TAP held in reset, a few dozen searches
  aborted. The sort program tests the TAP through ``IDCODE``, the BIST
  access and the monitor count.
* ``u_core.u_cube`` (59 to 65%). The cube's SRAM wrappers: the tie cells
  on the macros' constant inputs (their stuck-at 1 is tied, their stuck-at
  0 seen only at an SRAM input), the address, data and enable logic in
  front of the banks (seen only at SRAM inputs), and the read registers'
  data pins and their cones (fed only by SRAM outputs).
* ``u_core.u_unwrap`` (82 to 88%). The same at the state banks, and the
  searches aborted at 1,000 backtracks on the lower steps' clock gates
  always open (``GATE`` or ``SCE`` stuck at 1), whose flops' data comes
  from the bank reads.
* The scan enable tree (91.7 to 94.4%). Its stuck-at 1 faults are found by the
  scan patterns and most stuck-at 0 faults by the chain test; the rest
  leave the flops that they reach taking SRAM read data or holding their
  power-up value in shift (fed only by SRAM outputs, unknown unload).
* ``u_core.u_resets`` (92%). The functional branches of the reset bypass
  multiplexers, which ``test_mode`` blocks.


Release run
-----------

The sign-off ran on a clean clone of commit 04b4133 (release 1.5's last
commit, whose layout and sign-off inputs are this release's) in
``/var/cache/humahuaca/rel16``, with an empty ``HOME``: ``make signoff
SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` built the five levels' layouts and
ran every own check (all passed, ``own checks exit 0``), then the five
sign-offs three at a time, 133.8 minutes in all. The machine ran out of
memory while the project's pattern runs shared it, and the kernel ended
revision 2's sign-off (``signoff-run-rev2 Killed``, the only failure of the
run); ``make signoff-run-rev2 SIGNOFF_FLAGS=--record`` ran it again alone
on the same clone (23.4 minutes).

.. list-table:: Release run, sign-off
   :header-rows: 1

   * - level
     - final DEF sha256 (read on the clone)
     - verdict
   * - ``humahuaca``
     - 67b48671e7c5... (unchanged)
     - SIGNOFF OPEN, 26 passed, open routing and electrical
   * - ``humahuaca_rev2``
     - 0519acb8768a... (unchanged)
     - SIGNOFF OPEN, 27 passed, open routing and electrical (second run)
   * - ``humahuaca_134``
     - 413bfc5701f1... (unchanged)
     - SIGNOFF OPEN, 26 passed, open routing and electrical
   * - ``humahuaca_256``
     - d6abc53b7a67... (unchanged)
     - SIGNOFF OPEN, 26 passed, open routing and electrical
   * - ``humahuaca_lp``
     - f3361e37f963... (unchanged)
     - SIGNOFF OPEN, 26 passed, open routing and electrical

The two open rows are release 1.1's (``tdo`` at 10.25 pF against 10 pF,
and the bond pads on TopMetal2, a ``tool:`` row tried again with the
sign-off command 1.6d). The ``record`` rows of ``runs/signoff.csv`` came
out equal to the committed ones.

The same clone was then fast-forwarded, which changes no layout or
sign-off input (``git diff 04b4133..aad26fb`` touches the pattern scripts,
their make rules, the replay, the cross-check, the Makefile's include line
and documents), and no layout stage ran again. A first pattern run at
commit ec09739 was superseded: its cross-check of release 1.1 disagreed on
one fault (below). ``make patterns`` at commit 5bb382b generated the five
programs one after the other; a first attempt at their checks in two
streams side by side failed at once, because two make runs on one build
folder raced on the layout stages' content stamps (no stamp or DEF
changed), so at commit aad26fb, whose only change reads the new cause in
the cross-check, the checks ran one level after another at eight jobs:
release 1.1's replay, bad cases and cross-check, revision 2's, and the
grade's replay. That pass was stopped
when revision 2's cross-check disagreed (below), and at commit 8eedf63,
which runs the cross-check's faulty copies with the SRAM read data
unknown, the remaining replays and bad cases and all five cross-checks ran
again, one after another, then ``make patterns-model-case``. Two more
passes followed on the same clone (sections Second pass and Final pass
below); the figures above are the final pass's.

.. list-table:: First pass, cross-check by class at 8eedf63 (agree of sampled)
   :header-rows: 1

   * - level
     - scan
     - chain test
     - tied, unused, redundant
     - not detected
   * - ``humahuaca``
     - 200 of 200
     - 50 of 50
     - 31 of 31
     - 19 of 19
   * - ``humahuaca_rev2``
     - 200 of 200
     - 50 of 50
     - 30 of 30
     - 19 of 20
   * - ``humahuaca_134``
     - 200 of 200
     - 50 of 50
     - 29 of 29
     - 20 of 21
   * - ``humahuaca_256``
     - 200 of 200
     - 50 of 50
     - 27 of 27
     - 22 of 23
   * - ``humahuaca_lp``
     - 200 of 200
     - 50 of 50
     - 31 of 31
     - 19 of 19

In that pass every replay passed: each level's slices compared every
strobe of its program once, with no mismatch. Each level's three bad cases failed as
they must (the flipped bit of the middle pattern's unload alone, chain 3
alone, and the pin-tied copy passing where the net-tied copy fails its
pattern). ``make patterns-model-case`` refused the latch (``latches are
not modelled``). Generation, replay and cross-check each stayed within
their 30 minutes at eight jobs.

The cross-check did not agree at every level:

* ``humahuaca_134`` and ``humahuaca_256``: the test input (``SCE``) of a
  clock gate stuck at 0 (``u_regs.g_sel[23].u_gate``, and
  ``g_lane[0].u_lane.u_product_gate``), class not detected, cause other.
  The replay fails the chain test (807 and 1,699 mismatches) and every
  slice: with the test input stuck, the gate closes in shift whenever its
  functional enable is low, and the flops behind it hold.
* ``humahuaca_rev2``: the input of ``scan_en_rise_tree_0_648`` stuck at 0,
  class not detected, cause unknown unload. The generator's chain test and
  first two slices unload unknown bits only; the replay's slices of 50
  patterns show 15 to 19 known wrong bits each among about 40,700 unknown
  ones, from later patterns' shifts.

Both are faults that the generator counted as not detected and the
replay showed detected, so that pass's figures were lower bounds. The
clock gates' test inputs stuck at 0 were the whole cause other (79 faults
a level, 123 in the low-power version). The site of such a fault is the
gate's latch, which the cone of the shift controls missed, so the chain
test never simulated it; and a possibly detected fault needed the shift
of more patterns than the first two.

Second pass
~~~~~~~~~~~

Commit bfe02d3 marks the clock gates' latches as shift controls, so their
pins' faults run in the chain test's simulation, and simulates the shift
faults left by the chain test over the first 16 patterns' slices instead
of two (a slice now evaluates its strobe only where one is compared,
which keeps the 16 slices at 257 to 292 s). In a scratch run at seven
threads on revision 2 and the grade, cause other fell from 79 to 0 and
``scan_en_rise_tree_0_648`` stuck at 0 was credited to pattern 4. The
pattern sets change with it (627, 636, 653, 639 and 732 patterns), since
the faults that the chain test now credits leave the searches' lists.
``make -j2 patterns`` at bfe02d3 generated the five programs two at a
time, then the replays, bad cases and cross-checks ran one level after
another. Every replay and bad case passed; the cross-checks of the grade,
the derivative and the low-power version passed (300 of 300 each), and
those of release 1.1 and revision 2 found three more faults, of the
generator and of the cross-check:

* ``humahuaca``: the output of ``scan_en_rise_tree_0_543`` stuck at 0,
  possibly detected. The replay's first slice of 50 patterns shows 748
  known wrong bits among 35,158 unknown ones, the first in pattern 5's
  unload, inside the 16 simulated slices. The generator's slice of a
  single pattern starts its load from unknown values, and the flops
  behind the buffer take their functional input in every shift cycle;
  in the program, and in the replay's slice, each load starts from the
  last pattern's values, which are known.
* ``humahuaca_rev2``: the input of ``scan_en_rise_tree_0_795`` stuck at 0,
  cause fed only by SRAM outputs, which the cross-check expects to pass.
  The replay fails the chain test and every slice on unknown bits alone
  (1,614 and 61,274): the shift fault's unload differs from the good one
  in unknown bits, which is possibly detected, but the capture search's
  cause came first.
* ``humahuaca_rev2``: the faulty copy for ``spare_06_tiehi_0`` output
  stuck at 0 did not compile. The spare tie cell has no connection, and
  the copy wrote its open output as ``(, .L_HI())``. The fault was counted
  as not run, not as agreeing.

Final pass
~~~~~~~~~~

Commit f2ce9f0 runs the possibly detected faults that the slices leave
over the program from its start through the first 16 patterns and credits
a known wrong bit there to its pattern (class scan, marked ``program``);
classes every shift fault whose unload differs in unknown bits as
possibly detected, whatever the capture search found (also where that
search proved it redundant); and writes an unconnected cell's open output
alone. The cross-check replays a marked fault over the program from its
start through its pattern's unload and needs a known wrong bit there, and
draws ten marked faults apart at each level (all there are, 5 to 8). A
scratch cross-check of release 1.1 on the bfe02d3 program with the new
classes agreed on all 7 marked faults (``scan_en_rise_tree_0_543`` stuck
at 0 credited to pattern 4) and refused a possibly detected fault listed
as marked; commit 4485444 makes that refusal the fourth bad case
(``patterns-bad-program``).

``make -j2 patterns`` at 4485444 generated the five programs again; the
pattern files are those of bfe02d3 (the changes act after compaction),
and 4 to 5 faults a level (collapsed) are credited from the program's
start. The possibly detected count rises by 65 to 100 a level
(uncollapsed), nearly all from the cause fed only by SRAM outputs (68 to
104 fewer), and 2 redundant faults move to possibly detected at three
levels. Then every replay, bad case and cross-check ran at 4485444 one
level after another at eight jobs, then
``make patterns-model-case``. ``doc/test_patterns.rst`` was written by
``scripts/atpg/test_table.py`` with the arguments of ``make test-table``
from that run's files.

.. list-table:: Final pass, cross-check by class at 4485444 (agree of sampled)
   :header-rows: 1

   * - level
     - scan
     - scan, from the program's start
     - chain test
     - tied, unused, redundant
     - not detected
     - verdict, wall time
   * - ``humahuaca``
     - 200 of 200
     - 7 of 7
     - 50 of 50
     - 30 of 30
     - 20 of 20
     - PASS, 822 s
   * - ``humahuaca_rev2``
     - 200 of 200
     - 7 of 7
     - 50 of 50
     - 30 of 30
     - 20 of 20
     - PASS, 789 s
   * - ``humahuaca_134``
     - 200 of 200
     - 8 of 8
     - 50 of 50
     - 29 of 29
     - 21 of 21
     - PASS, 756 s
   * - ``humahuaca_256``
     - 200 of 200
     - 5 of 5
     - 50 of 50
     - 28 of 28
     - 22 of 22
     - PASS, 728 s
   * - ``humahuaca_lp``
     - 200 of 200
     - 6 of 6
     - 50 of 50
     - 30 of 30
     - 20 of 20
     - PASS, 992 s

Every replay passed, each level's slices comparing every strobe of its
program once. Each level's four bad cases failed as they must (the
flipped bit alone, chain 3 alone, the pin-tied copy passing where the
net-tied copy fails its pattern, and the possibly detected fault listed as
detected from the program's start refused on unknown bits), and ``make
patterns-model-case`` refused the latch. Every cross-check agreed on
every sampled fault, with no run left out. Generation took 780 to 893 s
with two levels side by side at eight threads each, the replays 29 to
39 s and the cross-checks 12.2 to 16.6 minutes (make's own times), each
within its 30 minutes.

``make power-table`` on the same clone wrote ``doc/power_table.rst`` again
with every input named relative to the clone (``build/rev2/backend/eco.def``,
``build/signoff/humahuaca_rev2/...``, ``build/lp/...``) instead of release
1.5's absolute paths of the working build and its ``rel14_build`` folder.
Every figure is unchanged (45.352 and 36.364 mW at the virus with the
sign-off's activity, 45.419 and 36.415 mW with the netlist runs, 24.703
and 11.313 mW at idle, 34.503 mW for the trial and 48.583 and 27.421 mW
with the gates open); only the layouts' labels and dates and the input
paths changed.

Open and not done
-----------------

* Release 1.1's two sign-off rows stay open at every level (``tdo`` load,
  and the bond pads on TopMetal2 as a ``tool:`` row).
* Transition faults are not targeted, and no pattern tests the
  process monitor, the SRAM arrays (March C- does) or the pad drivers
  (continuity and parametric tests do).
* The patterns miss the logic seen only at the SRAM inputs and fed only by
  their outputs; an SRAM bypass or an observe flop on the macro inputs in
  test mode would recover most of it in a later revision. None is made
  here.
* Possibly detected shift faults (unknown unload) and aborted searches
  stay in the denominator as not detected. The generator simulates the
  shift faults over the first 16 patterns only; one that shows a known
  wrong bit only in a later pattern stays possibly detected.
* The faults detected from the program's start (5 to 8 a level) need the
  program's order after its chain test; a tester that reorders or splits
  the program may miss them.
* The cross-check samples 300 faults per level; the rest of the fault
  list rests on the generator's simulation. The replay covers every
  strobe of every program.
* The sort program's time counts neither the continuity and parametric
  tests nor tester overhead, and takes the TAP at 10 MHz.

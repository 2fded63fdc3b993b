Release 1.7.2: the kit's full rules on the final GDS, and a SPI test
=====================================================================

The final GDS of every level broke three groups of the kit's rules that
the sign-off did not show, and one change of the SPI slave's RTL passed
every test in CI. This record covers the causes, the mends, the checks
that now show each fault, and the two release 1.7.2 runs. The RTL is
release 1.7's, unchanged.

Faults in the GDS
-----------------

They were found by cutting areas out of each level's ``final.gds`` and
running the kit's main deck (``ihp-sg13g2.drc``) and its maximal deck
(``sg13g2_maximal.drc``, the kit's extra rules) on them. The places below
are release 1.1's function; the grade, revision 2 and the derivative
showed the same groups at their own places, and the low-power level is
built by the same grid and fill scripts.

.. list-table:: Faults of release 1.7.1's GDS and their causes
   :header-rows: 1

   * - rules
     - places (um)
     - cause
     - why the sign-off passed it
   * - TV2.a, TV2.b (TopVia2 width, space)
     - (936.620, 2189.620), (1526.465, 97.075), (2195.230, 1832.923)
     - The grid stage's second pdngen pass, which adds the pad stubs'
       vias, found each supply pad's bond pad on the net with TopMetal1
       and TopMetal2 plates of 70 um and put a 35 by 35 TopVia2 array
       over it. The kit's bond pad has TopVia2 cuts of its own; the two
       arrays are out of step by 0.17 um.
     - The sign-off takes the kit's cells as black boxes ("black boxes,
       not checked inside: ... bondpad_70x70 ..."), so only the design's
       array was in its GDS.
   * - Slt.c.TM1, Slt.c.TM2 (TopMetal wider than 30 um without slits)
     - (1078.280, 1998.690), (1549.890, 2015.440) and the other stubs
     - The pad feed stubs took the width of their pad's bus pin, up to
       65 um, as one plate.
     - The rule is in the maximal deck only; the sign-off ran without
       the kit's extra rules (``extra_rules = false``).
   * - M1Fil.b to M5Fil.b (space between metal fill shapes)
     - (50.150, 944.975), (633.263, 504.899), (944.975, 2001.500) and more
     - The fill cuts the region into tiles with 5 nm cuts. A tile that
       took no fill in one pass came back whole for the next pass, and a
       square there could end 0.05 um from a square of the tile beside
       it.
     - As above: maximal deck only.

The RTL change: ``rtl/spi_slave.sv`` with ``data_phase`` from bit count 7
instead of 8 drives ``shift_out[15]`` onto ``spi_miso`` after the falling
edge that follows the seventh bit, during the last address bit. After a
completed read the transmit register is all zeros, so no run saw a 1 there;
only a read cut short in its data bits leaves bits in it. The bench's only
cut-short transaction was a write.

Mends
-----

* ``flow/pdn.tcl`` (commit 105ce64): a stub wider than 28 um is drawn as
  the fewest strips that keep each at most 28 um wide, 5 um apart (TM2.bR
  for TopMetal2 lines over 5 um wide with runs over 50 um), with its patch
  on the pin cut the same way. The VDD pads and the bond pads of all ten
  supply pads leave their nets during the via pass. The feed report adds
  the strip count, the feed point is the middle strip's, and the five
  sign-off configurations take the new points.
* ``scripts/sealring_fill.py`` (commit 7aa8d00): each pass's leftover
  region loses the fill margin around the shapes of the pass just placed.
  Fill density moved by at most 0.1 point on each metal.
* ``tb/humahuaca_tb.sv`` (commit 2d3ff51): the ``spi`` run reads
  ``CAL11`` (0xFFFF) and cuts the read after four data bits, then reads it
  whole. The cut-short task checks ``spi_miso`` at every bit (0 in the
  command bits and in writes, the register's bit in a read's data bits)
  and after ``spi_cs_n`` rises.

New checks
----------

* The sign-off runs the kit's extra rules at all five levels
  (``extra_rules = true``, commit abab5c3). In a trial on revision 2's new
  layout its DRC passed with them in 2,855 s, beside other runs.
* ``make drc-kit`` (and ``-rev2``, ``-g134``, ``-d256``, ``-lp``,
  ``scripts/drc_kit.py``) runs every table of the kit's main deck on a
  level's final GDS with the kit's own cell layouts in it, and fails on any
  marker in the top cell or in the design's via cells. Markers inside the
  kit's cells, and the Pad.fR markers between a bond pad and its I/O cell,
  are noted with their count; density, the extra rules and the off-grid
  rules are the sign-off's (the kit's SRAMs hold Metal1 pin shapes off the
  5 nm grid, 7,168 markers on release 1.1's function). ``make
  drc-kit-bad`` builds the kit's bond pad under the old 35 by 35 array and
  must fail on TV2.a and TV2.b; it runs in CI.
* ``make spi-mutant`` runs the ``spi`` test on a copy of the SPI slave
  with the change above: both simulators fail at ``spi_miso 1 at bit 16
  of a read``. ``make spi-mutant-bad`` runs the same check on an
  unchanged copy, which passes the test in both, so the check fails as it
  must. Both run in CI.

The maximal deck was tried as an own check too and left to the sign-off:
in the kit's own deep mode it took 27 minutes on a 700 um square cut of
the core, almost all of it on one core (latch-up and fill rules), and a
whole-die run had not finished after 50 minutes when it was stopped. The
sign-off runs the same rules flat in six parts.

Checks before the release run
-----------------------------

On the working build's new layouts (the same grid and fill scripts):

* 100 um windows around every place of the table above, maximal deck:
  no Slt.c or MFil.b marker (GFil.b markers at the windows' cut edges
  only); 120 um windows around the three TV2 places, main deck tables
  ``topvia2``, ``topmetal1``, ``topmetal2`` and ``pad``: TV2 markers only
  on I/O cells cut by the window's edge.
* The whole of revision 2's GDS, main deck table ``topvia2``: no marker.
* Release 1.1's function, ``scripts/drc_kit.py`` with the off-grid tables
  still in: 7,168 off-grid markers on the SRAMs' pin shapes and 733 Pad.fR
  markers, all between bond pads and their I/O cells; no other marker.

First release run
-----------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3`` on a clean clone of
commit abab5c3 with an empty build folder built the five layouts (its
first step). The final DEFs equal the working build's, digest for digest:
``humahuaca`` 0b8c8a72..., ``humahuaca_rev2`` 7ebf7d16...,
``humahuaca_134`` 5b21f8ed..., ``humahuaca_256`` c2c900ca...,
``humahuaca_lp`` 9b543ee8... (all new against release 1.7.1). The clone
was then pulled to c7e3789, which changes only the own DRC check's script,
and its own checks and sign-off runs were started by hand, side by side
(``make -k -j1 signoff-release ... SIGNOFF_RUN=`` and ``make -k -j3
signoff-runs SIGNOFF_FLAGS=--record``); a first start of the same two was
ended by a restart of the session's shell after 80 minutes and left no
result. On the second start:

* The machine (15 cores, 47 GB) ran out of memory with the kit's extra
  rules running in several sign-offs at once. The kernel killed the
  derivative's run; the low-power level's run was stopped during its
  extra rules and revision 2's during its DRC, to let two runs finish.
  The own checks were stopped after release 1.1's function's.
* ``humahuaca`` and ``humahuaca_134``: SIGNOFF OPEN, 26 checks passed,
  open only on release 1.1's two rows (``routing:top_layer``, a ``tool:``
  row, and ``electrical``, whose 9 failing items of 28 are each
  ``tdo``'s pad at 10.25 pF). DRC passed with the kit's extra rules (863
  rules with density; 7,352 s and 7,254 s beside the other runs), LVS
  26 of 26 items. Figures below; both wrote their rows of
  ``runs/signoff.csv``, the other three rows are release 1.7.1's.
* Revision 2, the derivative and the low-power level: every check that
  finished passed (or was open on ``tdo`` alone): design, size,
  structure, placement, antenna, equivalence, crossings, bench, grid,
  parasitics, slack (63 of 63 items), corners, coverage and exceptions at
  all three; power, clocks, gate simulation and rtl also at revision 2,
  and macros, constrained, clocks, sdc and power at the low-power level.
  Not finished: DRC, LVS, routing and mutants at all three, the drop at
  the derivative, and the VSS drop at revision 2 and the low-power level
  (VDD 0.29% and 0.25%). Their slack and hold below are read from the
  sign-off's timing tables of these runs, the same tables whose worst
  values the two finished runs report.
* Own checks of ``humahuaca``: netlist checks with their bad cases,
  target check, spares, decap and ``make drc-kit`` (36 tables of the main
  deck, 0 markers, 733 Pad.fR markers at the bond pads noted, one hour
  beside the sign-offs) passed. At the other four levels the target,
  spare and decap checks ran by hand on the clone and passed; their
  netlist checks and ``drc-kit`` did not run. The kit's ``topvia2`` table
  alone ran on their final GDS files with the kit's cells and found no
  marker.
* CI (``.ci/run`` on a clean clone of c7e3789 with an empty ``HOME``)
  passed in 26 min 56 s, beside the runs above (load average near 60).
  On a clean clone of d556c96 (documents changed since), with the machine
  otherwise idle, it passed in 16 min 43 s.

.. list-table:: Release 1.7.2 run
   :header-rows: 1

   * - level
     - setup (slow), hold
     - virus power, static drop
     - utilization, spares, decap
   * - ``humahuaca``
     - +0.382 ns (func, mbist), +0.852 ns (shift); hold +0.082 ns
     - 45.64 mW; 0.27% (VDD), 0.33% (VSS)
     - 53.7% (751,229 um2); 648 cells in 36 groups, within 193.4 um; 1,025.1 pF
   * - ``humahuaca_rev2``
     - +0.406 ns (func, mbist), +0.836 ns (shift); hold +0.068 ns
     - 45.53 mW; 0.29% (VDD), VSS not finished
     - 53.5% (749,004 um2); 828 cells in 46 groups, within 191.7 um; 1,025.1 pF
   * - ``humahuaca_134``
     - +0.276 ns (func, mbist), +2.569 ns (shift); hold +0.071 ns
     - 53.86 mW; 0.33% (VDD), 0.39% (VSS)
     - 53.7% (751,515 um2); 648 cells in 36 groups, within 198.9 um; 994.1 pF
   * - ``humahuaca_256``
     - +0.366 ns (func, mbist), +1.915 ns (shift); hold +0.072 ns
     - not finished
     - 53.4% (751,733 um2); 738 cells in 41 groups, within 194.4 um; 1,168.1 pF
   * - ``humahuaca_lp``
     - +0.666 ns (func, mbist), +1.903 ns (shift); hold +0.079 ns
     - 35.50 mW; 0.25% (VDD), VSS not finished
     - 53.7% (752,094 um2); 648 cells in 36 groups, within 196.2 um; 415.0 pF

Against release 1.7.1's run (all layouts are new): func and mbist setup
is better at release 1.1's function (+0.382 against +0.234 ns) and the
low-power level (+0.666 against +0.648), and worse within the aim at
revision 2 (+0.406 against +0.519), the grade (+0.276 against +0.277) and
the derivative (+0.366 against +0.371); shift setup is worse at release
1.1's function (+0.852 against +1.455), the derivative and the low-power
level, better at revision 2 and the grade. Hold is +0.082, +0.068, +0.071,
+0.072 and +0.079 ns against +0.080, +0.071, +0.069, +0.067 and +0.079
(at least +0.05). The static drop rose at the two levels measured in full
(0.27%/0.33% against 0.26%/0.32%, and 0.33%/0.39% against 0.29%/0.37%;
limit 1.6%); the feed point is now one strip of each stub. Utilization
moved to 53.7% at release 1.1's function and the low-power level and to
53.5% at revision 2 (limit 53% within one point); the spares' reach is
release 1.7.1's at every level. None of these was mended.

The layout pictures of four levels, the decap maps of four levels and
the drop maps of ``humahuaca`` and ``humahuaca_134`` were drawn again
from these layouts; the derivative's and the low-power level's drop maps
are release 1.7.1's.

Second release run
------------------

The first run's own checks and sign-off runs were started by hand after
its layouts, and three sign-offs never finished. ``make signoff`` itself
then ran the own checks of all five levels before any sign-off run, and
the runs two at a time: about nine hours by the first run's times.
Commit 1dac21c made it two lanes side by side after the layouts: every
level's own checks, one level after another (``drc-kit`` at six tables
at a time), and the five sign-off runs, two at a time.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 1dac21c with
an empty build folder, started at 03:17 (UTC) on an otherwise idle
machine (15 cores, 47 GB), memory sampled every 30 s:

* Layouts: 03:17 to 03:43, all five, three at a time. The final DEFs
  equal the first run's digest for digest (``humahuaca`` 0b8c8a72...,
  ``humahuaca_rev2`` 7ebf7d16..., ``humahuaca_134`` 5b21f8ed...,
  ``humahuaca_256`` c2c900ca..., ``humahuaca_lp`` 9b543ee8...); the GDS
  files' digests differ, as each holds the date it was written.
* Sign-off runs, two at a time: the derivative 03:43 to 05:07, revision 2
  03:43 to 05:04, the low-power level 05:04 to 06:33, ``humahuaca`` 05:07
  to 06:31, the grade 06:31 to 07:41. Each run took 80 to 89 minutes, about
  an hour of it in the DRC's first extra part, which runs on one core.
  Every level: SIGNOFF OPEN, 26 checks passed, open only on release 1.1's
  two rows (``routing:top_layer``, a ``tool:`` row, and ``electrical``,
  whose 9 failing items of 28 are each ``tdo``'s pad at 10.25 pF). DRC
  passed with the kit's extra rules (863 rules with density; 733 Pad.fR
  markers inside the bond pads' black boxes noted, as the sign-off does),
  LVS 26 of 26 items, antenna, mutants (30 of 30, control 18 of 20) and
  gate simulation (24 of 24) passed at every level. Each run wrote its
  rows of ``runs/signoff.csv``.
* Own checks, one level after another: the derivative 03:43 to 05:11
  (``drc-kit`` 58 minutes of it), revision 2 05:11 to 06:18 (``drc-kit``
  61 minutes), the low-power level from 06:18 to 07:53 (``drc-kit`` 07:08 to 07:53). Every check that
  ran passed, and every bad case failed as it must: the netlist checks
  (scan shift through all eight chains, BIST, X check, the derivative's
  and the low-power level's capture runs), the target, spare and decap
  checks, the derivative's MISO case, mutants and clock reports, the
  low-power level's outline, tree levels, open-gate capture, synchronizer
  gates, gate mutants and RTL comparison, and ``drc-kit`` (36 tables of
  the main deck, no marker, 733 Pad.fR markers at the bond pads noted).
  Release 1.1's function followed from 07:53 (netlist, target, spare and
  decap checks by 07:55, ``drc-kit`` 07:55 to 08:41), then
  the bad case of ``drc-kit``, and the grade's own checks from 08:42
  (netlist checks, target, spare and decap checks, MISO case and receive
  FIFO mutants, all passed, by 08:52). The make was stopped at 08:53,
  5 h 36 min after its start, as the grade's ``drc-kit`` began, to close
  this record; it did not finish as a whole.
* Memory: at most 39.9 GB of 47 in use (04:26), with both first runs in
  their DRC and the derivative's ``drc-kit`` running; 8.4 GB stayed
  available.
* Outside ``make``, so that the grade's GDS is checked once in this
  release: ``scripts/drc_kit.py`` on the grade's final GDS of this run,
  four tables at a time, 06:51 to 07:47: 36 tables, no marker, 733
  Pad.fR markers at the bond pads noted. A second such run, on release
  1.1's function's GDS, was started at 07:48 and stopped at 07:57, when
  the lane had reached that level's own ``drc-kit``.

.. list-table:: Release 1.7.2, second run (commit 1dac21c)
   :header-rows: 1

   * - level
     - setup (slow), hold
     - virus power, static drop
     - utilization, spares, decap (own checks)
   * - ``humahuaca``
     - +0.382 ns (func, mbist), +0.852 ns (shift); hold +0.082 ns
     - 45.64 mW; 0.27% (VDD), 0.33% (VSS)
     - 53.7% (751,229 um2); 648 cells in 36 groups, within 193.4 um; 1,025.1 pF
   * - ``humahuaca_rev2``
     - +0.406 ns (func, mbist), +0.836 ns (shift); hold +0.068 ns
     - 45.53 mW; 0.29% (VDD), 0.34% (VSS)
     - 53.5% (749,004 um2); 828 cells in 46 groups, within 191.7 um; 1,025.1 pF
   * - ``humahuaca_134``
     - +0.276 ns (func, mbist), +2.569 ns (shift); hold +0.071 ns
     - 53.86 mW; 0.33% (VDD), 0.39% (VSS)
     - 53.7% (751,515 um2); 648 cells in 36 groups, within 198.9 um; 994.1 pF
   * - ``humahuaca_256``
     - +0.366 ns (func, mbist), +1.915 ns (shift); hold +0.072 ns
     - 46.11 mW; 0.32% (VDD), 0.37% (VSS)
     - 53.4% (751,733 um2); 738 cells in 41 groups, within 194.4 um; 1,168.1 pF
   * - ``humahuaca_lp``
     - +0.666 ns (func, mbist), +1.903 ns (shift); hold +0.079 ns
     - 35.50 mW; 0.25% (VDD), 0.29% (VSS)
     - 53.7% (752,094 um2); 648 cells in 36 groups, within 196.2 um; 415.0 pF

Against the first run on the same layouts: every slack, hold and power
figure of ``humahuaca`` and of the three levels whose runs did not finish
there is the same; the derivative's virus power (46.11 mW) and every VSS
drop are new. Against release 1.7.1 the static drop rose by 0.01 to 0.04
points at every level and rail (the power grid notes have the table);
not mended.

The second run's lane of own checks took 58 to 61 minutes a level in
``drc-kit`` alone, so the lane would end about three hours after the
sign-off runs. Commit dd69a4f puts ``drc-kit`` in a lane of its own and
writes each content stamp through a file of its own shell, so that the
lanes' makes can check the same stamps side by side; it has not yet run
as a whole.

Not run
-------

Not run in release 1.7.2: the test programs (``make patterns``) on the new
netlists, so the manufacturing test figures of the README are release
1.7.1's; the hand-off views and their read-back; the power table and the
low-power level's idle power; the bond pad tables (the pads did not move);
the stricter antenna deck; the pattern cross-check. The kit's maximal deck
as an own check, for the time it takes (above). ``make signoff`` as a
whole has not finished in one run: the grade's ``drc-kit`` did not run
inside it (it ran once outside ``make``, above), and the three-lane
schedule of dd69a4f has not run as a whole.

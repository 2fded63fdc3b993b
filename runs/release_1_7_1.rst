Release 1.7.1: utilization of the grade and the low-power level
================================================================

Release 1.7's layout round left the 134.4 MHz grade at 54.2% of the free
area (758,323 um2 of cells) and the low-power level at 55.0% (770,639
um2), on release 1.1's fixed die with 1,400,198 um2 free; the target check
holds every level to 53% within one point. Release 1.7 then ran the
grade's target check with utilization as a listed miss. This record covers
the cause of the growth, the mend, the trials behind it and the release
1.7.1 run, in which both levels meet the plain target check again. The RTL
is release 1.7's; release 1.1's function, revision 2 and the derivative
are laid out as in release 1.7.

Where the area came from
------------------------

Release 1.6's layouts of both levels were built again from a clean checkout
of its last commit (aa91745) in a build folder of their own; they gave
release 1.6's figures to the square micrometre (750,519 and 760,693 um2).
The cells of each stage database were counted by the name that the flow
gives them (synthesis cells, tree buffers, repair buffers, hold buffers,
spares, macro diodes) against release 1.7's release run (a small
counting script outside the repository, run on the stage databases).

.. list-table:: Routed cell area, release 1.6 against release 1.7 (um2, fill and decap excluded)
   :header-rows: 1

   * - group
     - grade 1.6
     - grade 1.7
     - low-power 1.6
     - low-power 1.7
   * - synthesized cells after sizing
     - 673,364
     - 678,422
     - 676,000
     - 682,837
   * - hold buffers
     - 11,565
     - 13,610
     - 15,288
     - 17,382
   * - other repair buffers
     - 33,190
     - 32,591
     - 30,799
     - 31,912
   * - clock tree buffers
     - 22,273
     - 22,787
     - 28,311
     - 28,389
   * - spare cells
     - 7,526
     - 7,969
     - 7,969
     - 7,969
   * - macro diodes
     - 2,602
     - 2,945
     - 2,324
     - 2,150
   * - all
     - 750,519
     - 758,323
     - 760,693
     - 770,639

* Low-power level, synthesis: its netlist's cells grew by 6,959 um2 from
  release 1.6 to 1.7 (2,378,835 to 2,385,795 um2 with macros and pads).
  Synthesis builds at two efforts and keeps the build that its estimate
  rates best; in release 1.6 the build of effort 3 stood, in release 1.7
  that of effort 2, with effort 3 rated 0.7% worse. The growth lies in
  units that the mend did not touch, in the draw of the cells, not in the
  mend's own logic.
* Both levels, hold buffers (+2,045 and +2,094 um2): the growth sits in
  the register map, at the data and scan inputs of the active copy and of
  the shadow registers around it (grade: data +2,103, scan +2,089 um2;
  low-power level: +759 and +1,925 um2). Since release 1.7 the active
  copy's clock gate takes the commit decision from a register in ingest,
  and the tree builder tapped the gate about 0.05 ns later at the fast
  corner; the shadow-to-active copy has no logic between the flops, so
  each lag of the active clock is paid in padding to the hold repairs'
  0.1 ns margin.
* Grade, sizing and spares: its synthesis grew by only 1,587 um2, the
  repairs after the tree sized its cells up by about 3,500 um2 more than in
  release 1.6, and the 195 um spare reach gave two more groups (443 um2).

The hold buffers padded more than the extracted layout needs. On release
1.7's extracted grade layout, 671 of its 1,178 hold buffers could be taken
out one after another with every path through them keeping 0.1 ns of hold
slack without the buffer's own delay, in both modes at both corners
(7,332 um2); on the low-power level 671 of 1,504 (6,285 um2). The repairs
after the tree and on global routes pad to 0.1 ns on estimated wires,
against clock arrivals that routing and extraction still move.

Trials
------

Each trial was run on release 1.7's inputs in a folder of its own.

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - taken
   * - low-power synthesis: default (effort high), effort max, four tries,
       goal area
     - 2,385,795; 2,385,795; 2,377,874; 2,375,890 um2 with macros and pads
     - goal area
   * - grade synthesis: default, four tries, goal area
     - 2,382,172; 2,382,043; 2,383,257 um2
     - default
   * - low-power clock stage with delay cells only for hold repair
     - hold cells 16,943 um2 against 14,123 with the kit's buffers as well
     - no
   * - hold buffer recovery on release 1.7's extracted layouts, keeping
       0.1 ns
     - grade 671 of 1,178 buffers (7,332 um2), 751,018 um2 in all; low-power
       level 671 of 1,504 (6,285 um2), 764,343 um2 (54.6%)
     - yes
   * - grade's first ECO repair at 0.25 ns with the recovery
     - worst setup end 0.252 ns on the extracted layout, against 0.254 ns
       without the recovery
     - aim 0.27 ns: 0.276 ns
   * - low-power level synthesized by area, laid out from its netlist with
       the recovery
     - 758,653 um2 before the ECO round, 971 of 2,146 hold buffers taken
       out, 750,129 um2 (53.6%); setup +0.645 ns, hold +0.079 ns in the
       flow's timing
     - yes, with the change below

The first release run of this round (a clean clone of commit b5684d1)
passed every own check, with the grade at 53.6% (751,055 um2) and the
low-power level at 53.6% (750,129 um2), but the low-power level's
electrical check then failed two items besides ``tdo``: the data pins
``A_DIN[28]`` of state banks 0 and 1 read 0.690 ns of slew at the slow
corner against their 0.595 ns limit. The recovery had taken out a hold
buffer that also repeated the wire from an ``sg13g2_inv_4`` 450 um away to
both banks, and the ECO round's design repair, on estimated wires for the
joined net, did not see the slew. On that clone's layouts 64 of the
low-power level's 971 removals and 24 of the grade's 671 joined nets of more
than 200 um in width plus height. The recovery now keeps every hold buffer
that drives a macro pin, or whose removal would join a net of more than
200 um (``hold_recovery_span_um``); on the same final layouts it then
takes 868 of 2,146 buffers at the low-power level (273 kept) and 639 of
1,178 at the grade (80 kept), and no pin off the pads breaks a slew,
capacitance or fanout limit at the slow corner in the flow's timing.

The mend
--------

* The low-power level synthesizes with the goal area (its make include;
  synthesis notes in ``tools/README.rst``). The grade keeps the default.
* The ECO round of the grade and the low-power level takes out the hold
  buffers that the extracted layout does not need
  (``hold_recovery_keep_ns`` 0.1 ns and ``hold_recovery_span_um`` 200 um
  in their settings, the section HOLD BUFFER RECOVERY of
  ``flow/eco.tcl``). The other three levels keep their layouts.
* The grade's first ECO repair aims 0.27 ns.
* Both levels' sign-off rules run the plain target check again; the
  listed-miss rules are removed.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3`` on a clean clone of
commit ac30749 with an empty build folder built the five levels from their
sources, ran each level's own checks with their bad cases, all passing,
and the five sign-off runs three at a time, in 117 minutes (beside the
test program runs below). Every level ends SIGNOFF OPEN on release 1.1's
two pending rows. Each level's electrical items were read one by one: at
every level 9 of 28 fail, each on ``tdo``'s pad alone. The final DEFs of
release 1.1's function, revision 2 and the derivative are release 1.7's,
digest for digest; those of the grade and the low-power level are the
working build's.

.. list-table:: Release run, one clean clone of commit ac30749
   :header-rows: 1

   * - level
     - final DEF sha256
     - setup (slow), hold
     - virus power, static drop
     - utilization, spares, decap
   * - ``humahuaca``
     - 29a5ed94...
     - +0.234 ns (func, mbist), +1.455 ns (shift); hold +0.080 ns
     - 45.61 mW; 0.26% (VDD), 0.32% (VSS)
     - 53.6% (750,245 um2); 648 cells in 36 groups, within 193.4 um; 1,025.1 pF
   * - ``humahuaca_rev2``
     - aaa34e94...
     - +0.519 ns (func, mbist), +0.827 ns (shift); hold +0.071 ns
     - 45.81 mW; 0.28% (VDD), 0.33% (VSS)
     - 53.7% (751,579 um2); 828 cells in 46 groups, within 191.7 um; 1,025.1 pF
   * - ``humahuaca_134``
     - fecd9762...
     - +0.277 ns (func, mbist), +2.454 ns (shift); hold +0.069 ns
     - 53.94 mW; 0.29% (VDD), 0.37% (VSS)
     - 53.7% (751,356 um2); 648 cells in 36 groups, within 198.9 um; 994.1 pF
   * - ``humahuaca_256``
     - 91e5836d...
     - +0.371 ns (func, mbist), +1.921 ns (shift); hold +0.067 ns
     - 46.12 mW; 0.31% (VDD), 0.36% (VSS)
     - 53.4% (751,866 um2); 738 cells in 41 groups, within 194.4 um; 1,168.1 pF
   * - ``humahuaca_lp``
     - ce991cd8...
     - +0.648 ns (func, mbist), +1.931 ns (shift); hold +0.079 ns
     - 35.52 mW; 0.24% (VDD), 0.28% (VSS)
     - 53.6% (751,087 um2); 648 cells in 36 groups, within 196.2 um; 415.0 pF

Against release 1.7's run, the grade's figures are as good or better
everywhere: setup +0.277 against +0.253 ns (shift +2.454 against +1.243),
hold +0.069 against +0.064 ns, virus power 53.94 against 53.95 mW, the
static drop and the spares' reach unchanged. The low-power level is a new
layout of a new netlist: setup +0.648 against +0.187 ns, hold +0.079
against +0.077 ns and virus power 35.52 against 36.22 mW are better, but
three figures moved the other way within their limits: shift-mode setup
+1.931 against +1.939 ns, the static drop 0.24% and 0.28% against 0.23%
and 0.26% (limit 1.6%), and its farthest named cell, a receive FIFO flop,
196.2 um from a spare group against 193.3 um (limit 200 um). These were
not mended.

The grade's and the low-power level's test programs were generated again
on the final netlists in the working build, whose DEFs equal the clone's
(``make patterns-g134 patterns-lp``, ``patterns-replay-g134``,
``patterns-replay-lp``, ``patterns-bad-g134``, ``patterns-bad-lp``, then
``make test-table``): test coverage 96.92% (674 patterns) and 96.45% (702
patterns) against 96.91% and 96.43%; both replays pass and the four bad
cases of each level fail as they must. The other three levels' programs
were generated again by ``make test-table`` on their unchanged netlists
and gave release 1.7's figures. The cross-check of the classes was not
run.

The layout pictures of the grade and the low-power level, the low-power
level's placement and congestion pictures, its decap map and both levels'
sign-off drop maps were drawn again from these layouts.

Not run in release 1.7.1: the hand-off views and their read-back, the
power table and the low-power level's idle power, the bond pad tables, the
stricter antenna deck and the pattern cross-check. The other three levels
keep their hold padding; the recovery was not tried on them.

CI (``.ci/run`` on a clean clone of commit ebb00de with an empty ``HOME``)
passed in 9 min 11 s.

Runs
====

One row a run that decided something. Slacks are at the slow corner for
setup and the worst of both corners for hold, in ns. Area is the placed
standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis
     - 69123e8
     - synthesis
     - met (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 565,832
     - trial_synthesis
   * - trial placement
     - 948cdde
     - placement
     - +1.04 (clk), -2.11 (tx ports, ideal clock)
     - -18.5
     - not timed
     - not routed
     - n/a
     - 708,070
     - trial_placement
   * - first grid and its fixes
     - 0e8873d
     - placement
     - as above
     - as above
     - not timed
     - none
     - n/a
     - as above
     - power_grid_first
   * - first whole sign-off
     - c82b255
     - GDS, sealed and filled
     - +0.042
     - 0
     - +0.052
     - none
     - 2,152 (fill)
     - 744,857
     - first_signoff
   * - second whole sign-off
     - 2650640 RTL, c82b255 layout
     - GDS, sealed and filled
     - +0.007
     - 0
     - +0.079
     - none
     - 2,240 (fill)
     - 744,456
     - second_signoff
   * - fourth whole sign-off (clean checkout)
     - d15f6a9
     - GDS, sealed and filled
     - +0.255
     - 0
     - +0.062
     - none
     - 63 (fill)
     - 740,056
     - fourth_signoff
   * - sixth whole sign-off (core for the routed area)
     - d86dec1
     - GDS, sealed and filled
     - +0.121
     - 0
     - +0.053
     - none
     - 62 (fill)
     - 744,465
     - sixth_signoff
   * - first grid, power and ir only
     - d86dec1 with PDN_EDGE_STRAPS=0
     - routed, no GDS
     - not run
     - not run
     - not run
     - none
     - not run
     - not run
     - first_grid_signoff
   * - four edge straps, slack only
     - a97ba39
     - routed, no GDS
     - +0.239
     - 0
     - +0.090
     - none
     - not run
     - not run
     - sixth_signoff
   * - seventh whole sign-off (RTL freeze)
     - a97ba39 layout, 9f62c6b fill
     - GDS, sealed and filled
     - +0.037
     - 0
     - +0.090
     - none
     - 0
     - 742,565
     - seventh_signoff
   * - port nets left out of the flow's SPEF (trial)
     - 19e267d with a local change
     - routed, no GDS
     - +0.042
     - 0
     - +0.090
     - none
     - not run
     - not run
     - seventh_signoff
   * - eighth whole sign-off (scan enable and reset trees)
     - c6cdaa7 layout, 40684cb checks
     - GDS, sealed and filled
     - +0.120
     - 0
     - +0.084
     - none
     - 0
     - 735,384
     - eighth_signoff, enable_reset_trees, eco_correlation
   * - mutant 107, bank 3's write select
     - 40684cb with the random-start bench
     - testbench and mutants
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - n/a
     - mutant_107
   * - resets from a random start
     - 4fa71a9, d9bb44f
     - testbench, 40 seeds and ``make bench-random``
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - n/a
     - random_start
   * - read-back of the hand-off views
     - c6cdaa7 layout, 82c134d check
     - views of the eighth layout
     - +0.1203 (read back)
     - n/a
     - +0.0843 (read back)
     - n/a
     - n/a
     - n/a
     - views_readback
   * - board load of ``tdo``, pad candidates from the kit's Liberty
     - 672eaaa
     - analysis, no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tdo_load
   * - release 1.0 (clean clone)
     - 1c9d729
     - GDS, sealed and filled; views
     - +0.120
     - 0
     - +0.084
     - none
     - 0
     - 735,384
     - release_1_0
   * - first layout with spares and decap (clean clone)
     - db934ae
     - GDS, sealed and filled; sign-off FAIL on clock slew
     - +0.302
     - 0
     - +0.075
     - none
     - 0
     - 745,100
     - release_1_1
   * - release 1.1 (clean clone)
     - 212d94d, 80c85ad
     - GDS, sealed and filled; views
     - +0.307
     - 0
     - +0.071
     - none
     - 0
     - 745,773
     - release_1_1
   * - release 1.2, level humahuaca (release 1.1 rebuilt, clean clone)
     - e507d2b
     - GDS, sealed and filled; digests equal release 1.1's
     - +0.307
     - 0
     - +0.071
     - none
     - 0
     - 745,773
     - release_1_2
   * - release 1.2, level humahuaca_rev2 (metal-only change, clean clone)
     - e507d2b
     - ECO on 13 spares, 51 nets rerouted, refilled GDS; views
     - +0.307
     - 0
     - +0.069
     - none
     - 0
     - 745,773
     - release_1_2
   * - 134.4 MHz trial, revision 2's RTL (``make g134-trial``)
     - 1e3140e
     - clock tree; no group below zero after the tree
     - +0.300 (after the tree), -0.118 (placement, ideal clocks)
     - 0
     - +0.098
     - none at full capacity
     - n/a
     - 709,481
     - g134_trial
   * - 134.4 MHz grade, first layout (working build)
     - before 1e3140e
     - ECO round; the tx_clk delay cell removed by a repair
     - -0.118 (tx_data[5], flow)
     - n/a
     - +0.091
     - none
     - 0 (router)
     - n/a
     - release_1_3
   * - 134.4 MHz grade, sign-off run 2 (working build)
     - before 1e3140e
     - GDS; sign-off without record
     - +0.036
     - 0
     - +0.064
     - none
     - 0
     - 753,542
     - release_1_3
   * - 134.4 MHz grade, sign-off run 3 (working build)
     - 1e3140e
     - GDS; views
     - +0.137
     - 0
     - +0.074
     - none
     - 0
     - 750,519
     - release_1_3
   * - release 1.3.1, clean clone, three levels
     - 54cf5d0
     - GDS of each level (unchanged DEF digests); sign-off with record
     - +0.137 (grade), +0.307 (release 1.1 and revision 2)
     - 0
     - +0.074 (grade), +0.071 (release 1.1), +0.069 (revision 2)
     - none
     - 0
     - 750,519 (grade)
     - release_1_3_1
   * - derivative, layout run 1, sign-off run 1 (working build)
     - cd1bd74
     - GDS; sign-off without record
     - +0.480
     - 0
     - +0.076
     - none
     - 0
     - 754,921
     - release_1_4
   * - derivative, layout run 2, tree span bound alone (scratch build)
     - before 1200a82
     - GDS; flow timing only
     - +0.303 (flow)
     - 0
     - +0.075 (flow)
     - none
     - 0 (router)
     - not measured
     - release_1_4
   * - derivative, layout run 3, sign-off run 2 (working build)
     - 1200a82
     - GDS; sign-off without record; views
     - +0.723
     - 0
     - +0.078
     - none
     - 0
     - 750,986
     - release_1_4
   * - release 1.4, clean clone, four levels
     - c381460
     - GDS of each level (released DEF digests unchanged); sign-off with record
     - +0.723 (derivative), +0.137 (grade), +0.307 (release 1.1 and revision 2)
     - 0
     - +0.078 (derivative), +0.074 (grade), +0.071 (release 1.1), +0.069 (revision 2)
     - none
     - 0
     - 750,986 (derivative)
     - release_1_4
   * - low-power level, layout run 2 (all 44 gates)
     - dd97bb9
     - GDS (working build)
     - -1.326 (flow, BIST compare)
     - -2.74
     - +0.078
     - 0
     - not run
     - 762,424
     - release_1_5
   * - low-power level, layout run 5 (compare clock lead)
     - 6ce9317
     - GDS, sign-off
     - +0.194
     - 0
     - +0.076
     - 0
     - clean
     - 762,647
     - release_1_5
   * - low-power level, layout run 7 (final)
     - f2255f7
     - GDS, sign-off, views
     - +0.184
     - 0
     - +0.075
     - 0
     - clean
     - 760,693
     - release_1_5
   * - release 1.5, clean clone, five levels
     - f2255f7
     - GDS of each level (released DEF digests unchanged); sign-off with record
     - +0.307 (humahuaca), +0.307 (humahuaca_rev2), +0.137 (humahuaca_134), +0.723 (humahuaca_256), +0.184 (humahuaca_lp)
     - 0
     - +0.071 (humahuaca), +0.069 (humahuaca_rev2), +0.074 (humahuaca_134), +0.078 (humahuaca_256), +0.075 (humahuaca_lp)
     - none
     - 0
     - 760,693 (low-power level)
     - release_1_5
   * - release 1.6, clean clone, five levels
     - 04b4133 (sign-off), 5bb382b, bfe02d3 and 4485444 (pattern passes; the figures are 4485444's)
     - GDS of each level (released DEF digests unchanged); sign-off with record; patterns, replay and cross-check of every level
     - +0.307 (humahuaca), +0.307 (humahuaca_rev2), +0.137 (humahuaca_134), +0.723 (humahuaca_256), +0.184 (humahuaca_lp)
     - 0
     - +0.071 (humahuaca), +0.069 (humahuaca_rev2), +0.074 (humahuaca_134), +0.078 (humahuaca_256), +0.075 (humahuaca_lp)
     - none
     - 0
     - 760,693 (low-power level)
     - release_1_6
   * - release 1.7, clean clone, five levels
     - d201433
     - GDS of each level, every level laid out again; sign-off with record; patterns and replay of every level
     - +0.234 (humahuaca), +0.519 (humahuaca_rev2), +0.253 (humahuaca_134), +0.371 (humahuaca_256), +0.187 (humahuaca_lp)
     - 0
     - +0.080 (humahuaca), +0.071 (humahuaca_rev2), +0.064 (humahuaca_134), +0.067 (humahuaca_256), +0.077 (humahuaca_lp)
     - none
     - 0
     - 770,639 (low-power level)
     - release_1_7
   * - release 1.7.1, clean clone of b5684d1, five levels
     - b5684d1
     - own checks of every level passing; sign-off with record; the low-power level's electrical check failed two SRAM data pins on slew besides tdo
     - +0.234 (humahuaca), +0.519 (humahuaca_rev2), +0.276 (humahuaca_134), +0.371 (humahuaca_256), +0.646 (humahuaca_lp)
     - 0
     - +0.080 (humahuaca), +0.071 (humahuaca_rev2), +0.069 (humahuaca_134), +0.067 (humahuaca_256), +0.079 (humahuaca_lp)
     - none
     - 0
     - 751,866 (derivative)
     - release_1_7_1
   * - release 1.7.1, clean clone, five levels
     - ac30749
     - GDS of each level, the grade and the low-power level laid out again; sign-off with record; patterns and replay of the two
     - +0.234 (humahuaca), +0.519 (humahuaca_rev2), +0.277 (humahuaca_134), +0.371 (humahuaca_256), +0.648 (humahuaca_lp)
     - 0
     - +0.080 (humahuaca), +0.071 (humahuaca_rev2), +0.069 (humahuaca_134), +0.067 (humahuaca_256), +0.079 (humahuaca_lp)
     - none
     - 0
     - 751,866 (derivative)
     - release_1_7_1
   * - release 1.7.2, clean clone, five layouts; two sign-offs finished
     - abab5c3 (layouts), c7e3789 (checks)
     - GDS of each level with strips and refill; sign-off with the kit's extra rules of humahuaca and humahuaca_134 (OPEN on the two rows); the other three runs stopped or killed for memory
     - +0.382 (humahuaca), +0.406 (humahuaca_rev2), +0.276 (humahuaca_134), +0.366 (humahuaca_256), +0.666 (humahuaca_lp)
     - 0
     - +0.082 (humahuaca), +0.068 (humahuaca_rev2), +0.071 (humahuaca_134), +0.072 (humahuaca_256), +0.079 (humahuaca_lp)
     - none
     - 0 (humahuaca, humahuaca_134, extra rules included)
     - 752,094 (low-power level)
     - release_1_7_2
   * - release 1.7.2, second run, make signoff on a clean clone
     - 1dac21c
     - the same five layouts; all five sign-offs with the kit's extra rules (OPEN on the two rows); own checks of all five but the grade's drc-kit (drc-kit clean at four; the grade's clean once outside make); make stopped after 5 h 36 min
     - +0.382 (humahuaca), +0.406 (humahuaca_rev2), +0.276 (humahuaca_134), +0.366 (humahuaca_256), +0.666 (humahuaca_lp)
     - 0
     - +0.082 (humahuaca), +0.068 (humahuaca_rev2), +0.071 (humahuaca_134), +0.072 (humahuaca_256), +0.079 (humahuaca_lp)
     - none
     - 0 at all five, extra rules included
     - 752,094 (low-power level)
     - release_1_7_2

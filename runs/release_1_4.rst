Release 1.4: the derivative with 256 range bins
===============================================

Release 1.4 adds level ``humahuaca_256``, revision 2's function over a
range window of 256 bins, with six 512x32 cube banks and four 1024x64
state banks on a 2,521.26 um die. Its RTL is the one frozen in the trial
(``d256/rtl.patch`` at 0fff5b9, trial record Derivative trial) and did not
change in the full pass. The three released levels keep their sources and
their layouts. This record covers the layout runs of the full pass, the
closure to the two open rows of release 1.1, the checks on the final
netlist and the release run from a clean clone.

Layout runs
-----------

Every run went from the frozen placement settings through clock trees,
routing, finish, the ECO round, extraction, timing at three corners and the
GDS with seal ring and fill (``make d256-backend``), in about five minutes
on eight threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - slow setup / fast hold (flow)
     - result
   * - 1 (commit cd1bd74)
     - none: the trial's placement and clock stage, the routing stage's
       1,099 pF of decap from the 47.1 mW estimate
     - +0.480 / +0.078 ns
     - router and antenna clean; sign-off run 1 failed on two leaf
       buffers of the system reset at 337.4 and 336.8 fF against the
       300 fF limit of ``sg13g2_buf_1``, besides release 1.1's two rows
   * - 2 (scratch folder, not kept)
     - a group span bound of 800 um in the scan enable and reset trees
     - +0.303 / +0.075 ns
     - the same two leaves at 350 and 320 fF: their groups were made
       before placement moved their sinks, so the bound did not see them
   * - 3 (commit 1200a82)
     - the trees built again from the placed sinks, the span bound kept,
       the state banks' leads measured again with every branch tapped,
       decap 1,168 pF from run 1's virus power
     - +0.721 / +0.077 ns
     - sign-off run 2: only release 1.1's two rows and the record entry
       fail; this is the released layout

Run 1's two leaves each drove four or five block flops at the die's
centre and three or four of the transmit port's output flops, which
placement had pulled 950 um east to their pads after the trees were built.
Their wire came to about 0.18 fF per um of span. Building the trees again
after global placement groups the output flops with each other, and the
span bound splits any group that still reaches across the die
(``flow/trees.tcl``, settings ``tree_rebuild`` and ``tree_span_um`` in the
derivative's settings). The rebuilt trees have 976 scan enable buffers
and 250 system reset buffers (949 and 235 before).

Between runs 1 and 3 the core clock tree came out 0.47 ns shorter at slow
(mean arrival 2.49 to 2.02 ns, sign-off figure) with 1,223 buffers instead
of 1,345 at the same depth of 17 levels. The placement that the rebuilt
trees give is the only input of the tree builder that differs; its choice
was not traced further. The shorter tree gives run 3 its 0.24 ns of extra
setup slack.

State bank clocks
-----------------

The aim, set before the full pass in the derivative's settings, is a lead
of 0.6 to 0.8 ns of each state bank's clock pin before the mean of its
read flops at the slow corner (``bank_clock_early_ns``,
``bank_clock_late_ns``). Release 1.3 landed 0.15 ns past its own aim after
routing, and the derivative's run 1 did the same for bank 0 (0.94 ns
extracted). The cause lies in the clock stage itself. The stage measures
each bank's lead once, when it taps that bank's branch, and a later bank's
tap loads the branch that clocks the earlier bank's read flops. The tap
of bank 1 on ``clknet_8_4_0`` made bank 0's read flops 0.21 ns later, so
bank 0 stood 0.91 ns ahead on the stage's own placement estimate against
the 0.71 ns that the stage reported. Routing and extraction then add no
more than 0.03 ns. The stage now measures every lead again once all banks
are tapped and adds trim buffers where a lead lies above the aim
(``bank_clock_second_measure``, set only for the derivative). Bank 0 took
two more trim buffers.

.. list-table:: State banks' clock pins before their read flops' mean (``make d256-clocks``, extracted, run 3)
   :header-rows: 1

   * - bank
     - slow (ns)
     - fast (ns)
   * - 0
     - 0.733
     - 0.280
   * - 1
     - 0.778
     - 0.315
   * - 2
     - 0.720
     - 0.307
   * - 3
     - 0.719
     - 0.307

All four lie within the aim. The cube banks stay within -0.05 to +0.02 ns
of their read flops. At sign-off the worst state read keeps +0.939 ns at
slow (bank 2, ``dout[63]``), the worst cube read +1.148 ns, and the state
banks' inputs +2.818 ns (``A_BIST_DIN``). The grade's layout is released
and was not changed, and the cause was not measured on it.

Forwarded clock
---------------

The trial's -2.17 ns at ``tx_data`` came from an ideal forwarded clock.
With the propagated tree, as the sign-off times it one corner at a time,
``tx_data[5]`` keeps +3.503 ns at slow and ``tx_data[2]`` +3.078 ns at
fast. No delay cell was needed.

Corrector paths at the clock stage
----------------------------------

The trial's clock stage ended at +0.367 ns on the path from the cube's
sample registers to the corrector's products (``smp_tag[1]`` to
``product_k3[12]``). The trial's commit 90db0d9 was run again in a
scratch copy, once as it stands and once without the read-register
setting, each through the clock stage:

.. list-table:: Worst corrector path at the clock stage (slow, placement estimate)
   :header-rows: 1

   * - layout
     - launch clock (ns)
     - data (ns)
     - capture clock (ns)
     - slack (ns)
   * - trial without read registers held
     - 3.544
     - 7.410
     - 3.137
     - +0.448
   * - trial (90db0d9)
     - 2.940
     - 7.600
     - 2.631
     - +0.367
   * - release 1.4 (run 3)
     - 2.447
     - 7.068
     - 2.059
     - +0.863

Holding the 448 read flops in the two rows beside their banks' pins took
those rows from the logic around them, and the placer set the corrector's
product registers about 60 um further south, away from the cube's output
registers (401 against 356 um from ``smp_tag[1]`` to ``product_k3[12]``).
The data path grew 0.19 ns, and the capture clock took back 0.10 ns of it.
The +0.50 ns before the change that the trial record gave was not seen
again: without the read registers held the same outline gives +0.448 ns.
In run 3 the corrector paths keep +0.863 ns at the clock stage and are no
longer the worst.

Lower state channel
-------------------

The routing stage's global route at its reduced capacities (Metal2 0.65,
Metal3 0.5, Metal4 and Metal5 0.15) leaves 167 overflowing edges in run 3
(291 in run 1, 263 in the trial). 178 of the 180 congestion reports lie in
the lower state channel between banks 2 and 3 and at its west mouth (x
1,300 to 1,600 um, y 900 to 1,060 um), on the banks' read data and the
unwrapper's request nets. Detailed routing left no violation in any run,
so the channel was not changed. The congestion map of the clock stage's
global route with every track counted shows 621 gcells at capacity and
none over.

.. figure:: ../doc/figures/congestion_d256.png

   Fullest layer of each gcell after the clock stage's global route (run
   3, ``make doc/figures/congestion_d256.png``).

Spares and decap
----------------

40 groups of 18 spare cells (720 cells, 1.8% of the 40,347 placed cells)
stand as in release 1.1, every named cell within 193.9 um of a group
(``make spares-d256``, all five checks pass; ``spares-d256-case`` fails on
a group in a bank's halo and a tie net on the monitor's enable).

The decap target was derived again from sign-off run 1's virus power
(power grid notes, Derivative with 256 range bins, section Decoupling) and
placed in the base layers by the routing stage: 36,168 cells, 1,168.09 pF
(``make decap-d256``, target 1,168 pF within 5%), 66.8% of the rows left
free. ``decap-d256-case`` fails on the placed layout, which has none.

Power integrity
---------------

The sign-off's virus run (test ``workload``, back-to-back frames of random
samples at the shortest spacing with every lane and bank active) gives
46.50 mW on run 1 and 46.55 mW on run 3, against the estimate of 47.1 mW
before the first layout. The static drop at that power is under a quarter
of the limit on both rails, so the first grid needed no fix and the final
grid is the first one. The maps of both runs show it with spares and
decap in.

.. list-table:: Static drop at the virus power (sign-off ir)
   :header-rows: 1

   * - run
     - VDD
     - VSS
   * - 1 (46.50 mW)
     - 4.39 mV (0.37%) at (1017, 563)
     - 4.28 mV (0.36%) at (625, 530)
   * - 3 (46.55 mW)
     - 3.58 mV (0.30%) at (1061, 600)
     - 4.33 mV (0.36%) at (625, 515)

The limit is 1.6% at the virus power, the specification's 2% at 1.25 times
it. At 1.25 times run 3's power the drop would read 4.48 and 5.41 mV
(0.37% and 0.45%). The worst VSS point lies just east of the monitor
corner, which has no Metal5 strap, and the worst VDD point in the south
block below the middle strip.

.. figure:: ../doc/figures/signoff_ir_d256_vss.png

   VSS drop of the final layout (sign-off run 2, run 3's layout, ``make
   ir-maps-d256``).

.. figure:: ../doc/figures/signoff_ir_d256_vdd.png

   VDD drop of the final layout (same run).

The first routed layout's maps (``doc/figures/signoff_ir_d256_first_*.png``)
were drawn by ``scripts/ir_map.py`` from sign-off run 1's voltage files,
which are not rebuilt by make.

Closure
-------

.. list-table:: Sign-off runs of the derivative (working build)
   :header-rows: 1

   * - class
     - run 1 (layout run 1)
     - run 2 (layout run 3)
   * - setup, func and mbist / shift, slow
     - +0.480 / +1.058 ns (flow)
     - +0.723 / +1.178 ns
   * - hold, worst corner (fast)
     - +0.076 ns
     - +0.078 ns
   * - port budgets, constrained, clocks, sdc, exceptions
     - pass
     - pass
   * - electrical
     - tdo 10.25 pF, two reset leaves over 300 fF
     - tdo 10.25 pF
   * - DRC with fill, LVS, antenna
     - clean
     - clean
   * - density, goals (die area 6,356,752 um2)
     - pass
     - pass
   * - equivalence (equiv, rtl), gatesim 24 of 24
     - pass
     - pass
   * - routing
     - top_layer (bond pads on TopMetal2)
     - top_layer
   * - record
     - no row yet
     - no row yet
   * - verdict
     - FAIL
     - FAIL, on the record entry besides the two pending rows

The stricter antenna deck (``make antenna-strict
ANTENNA_GDS=build/d256/backend/final.gds``, working build) finds no
marker in the final GDS.

The ECO round of run 3 found 4 hold endpoints (+0.056 ns before) and no
setup endpoint, touched 7 nets and left the router and antenna checks
clean. The two open rows hold for this level exactly as for release 1.1:
``tdo`` has the same tristate pad and the same 10 pF board load, and the
41 nets above Metal5 are the same bond pads on TopMetal2. The own target
check on the final DEF passes every item: utilization 53.3% of the free
area (spares as cells, decap as fill), signals on Metal2 to Metal5, eight
chains of 820 and 821 flops, ten feed points.

Verification on the final netlist
---------------------------------

``make netsim-d256`` and ``netsim-d256-bad`` on run 3's DEF:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bad input
   * - scan shift, every chain
     - pass, eight chains of 820 and 821 flops
     - one flop bypassed in chain 3: fails
   * - scan capture
     - pass, 6,564 flops, 3,454 captured, 3,110 held by closed clock gates
     - scan enable of one flop tied high: fails on that flop
   * - March C- from the TAP
     - ``BIST_STATUS`` 001 after 10,426 clk cycles, at least 10,240 needed
       for 1,024 words
     - stuck read bit: 0fd; release 1.1's 512-word netlist against the
       1,024-word count: fails
   * - four-state reset
     - pass, ``IDCODE`` 14856001, ``REVISION`` 16'h0100
     - no reset, an unknown output, revision 2's marks: each fails

The sign-off's gatesim passes all 24 runs on the final netlist, equiv and
rtl prove it against the RTL (with ``scan_en`` and ``test_mode`` at 0; 265
of 22,001 compare points rest on 20,000 random cycles), coverage is 100%
of lines and branches, mutants 30 of 30 and 19 of 20 (survivor 109, the
released levels' mutant 107). The five named mutants are caught in both
simulators (``make d256-mutants``), and the unchanged files fail the
check. ``make d256-miso-case`` fires ``miso_two_periods`` at a 4.2-cycle
SCLK low time.

The bench runs took 51 s together in the release run's sign-off (59 s in
the working build), over the 40 s that it advises, and no gate or mutant run timed out, so no
run was shortened.

Hand-off views
--------------

``make views-d256`` writes the GDS, LEF, Liberty at three corners (each
in a session of its own), both netlists, SPEF and the SDC of each mode,
and reads them back: all 44 steps pass against sign-off run 2. The
read-back's layout match first failed on the same layout, because the
sign-off's export writes the members of the 224 read-register groups in
another order. It now compares each group's members as a set, and still
fails against run 1's sign-off, a different layout. Slow setup over the
ports reads 3.8876 ns in the view and 3.8875 ns flat, hold at ``tdi``
0.4821 and 0.4820 ns.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` ran on a clean clone of
commit c381460, the last commit that changes an input of a layout, in 105
minutes. Every level was built from committed files. Later commits change
documents, the views read-back (which ``make signoff`` does not run) and
the bond pad table. The four sign-offs end as follows:

::

    SIGNOFF OPEN humahuaca (not signed off): 26 passed; open: routing, electrical
    SIGNOFF OPEN humahuaca_rev2 (not signed off): 27 passed; open: routing, electrical
    SIGNOFF OPEN humahuaca_134 (not signed off): 26 passed; open: routing, electrical
    SIGNOFF OPEN humahuaca_256 (not signed off): 26 passed; open: routing, electrical

The derivative's run, excerpt:

::

    PASS  bench        17 of 17 items passed, 70 s
    OPEN  electrical   19 of 28 items passed, 86 s
    PASS  slack        63 of 63 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  gatesim      24 of 24 items passed, 394 s
    PASS  power        5 of 5 items passed, 566 s
    OPEN  routing      5 of 6 items passed, 593 s
    PASS  ir           2 of 2 items passed, 681 s
    PASS  rtl          7 of 7 items passed, 857 s
    PASS  lvs          26 of 26 items passed, 1123 s
    PASS  drc          3 of 3 items passed, 1276 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: synth_cells=31718 die_area_um2=6.3568e+06 cell_area_um2=7.5099e+05
      power_mw=46.547 setup_slack_ns=0.72312 hold_slack_ns=0.077554
      bench_frame_cycles=12361 frame_fill_cycles=73

The run wrote the derivative's 20 figures to ``runs/signoff.csv``, which
is committed with this record. Its final DEF has the working build's
sha256 (d6abc53b7a67...), and its figures, the own checks and the bank
skew report equal the working build's sign-off run 2 and layout run 3,
apart from the bench's run time (51 s against 59 s).

.. list-table:: Released levels in the release run
   :header-rows: 1

   * - level
     - final DEF sha256
     - setup / hold (ns)
     - power
   * - ``humahuaca`` (release 1.1)
     - 67b48671e7c5...
     - +0.307 / +0.071
     - 45.344 mW
   * - ``humahuaca_rev2`` (release 1.2)
     - 0519acb8768a...
     - +0.307 / +0.069
     - 45.352 mW
   * - ``humahuaca_134`` (release 1.3)
     - 413bfc5701f1...
     - +0.137 / +0.074
     - 53.047 mW

Each equals its release's digest and figures. The released levels' own
checks (netlist checks, digests and mask list of revision 2, targets,
spares, decap, MISO assertion and receive FIFO mutants of the grade) pass
with their bad cases failing, as before. ``.ci/run`` passed on a clean
clone with an empty HOME in 7 min 44 s.

What failed, what is open, what was not checked
-----------------------------------------------

* ``tdo`` sees 10.25 pF, and the top_layer row is a fault of the command
  (``tool:``); both as in release 1.1.
* The decap target rests on run 1's figures. With sign-off's own mean
  clock arrival at typical (1.579 ns) in place of the 1.549 ns that the
  clock report gave, the derivation gives 1,161 pF, and with run 3's
  figures (arrival 1.285 ns, shorter tree) 1,216 pF, 4.1% above the
  placed 1,168 pF and within the report's 5%.
* The capture run holds 47% of the flops behind closed clock gates, which
  it checks only for keeping their bit.
* The bench takes 51 s in the release run's sign-off (59 s in the working
  build), over its 40 s advice.
* The reduced-capacity global route still shows 167 edges over in the
  lower state channel; detailed routing is clean.
* The grade's bank skew cause was not measured on the grade.
* Equivalence holds scan at 0, as for every level.

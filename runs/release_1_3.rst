Release 1.3: the 134.4 MHz grade of revision 2
==============================================

Release 1.3 is revision 2's function at 134.4 MHz (7.4405 ns), seven
times the transceiver's 19.2 MHz sample rate, on release 1.1's die, pad
ring and pin order, so that a board and its package take either grade
(specification, section Speed grade 134.4 MHz). It is a new layout, level
``humahuaca_134``, built in ``build/g134`` from revision 2's patched copy
and the grade's own patch ``g134/rtl.patch`` by the release's stage
scripts with the grade's settings (``flow/grade_134.tcl``) and constraints
(``constraints/g134``). Releases 1.1 and 1.2 are unchanged: ``make
signoff`` signs off all three levels, and release 1.1 rebuilt by the
changed scripts still matches its recorded digest.

Release 1.3 is commit 9fdc859. The trial that came before the first
layout is in ``runs/g134_trial.rst``.

Steps
-----

The release run was ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of 9fdc859 with an empty build folder: it built the three layouts
from the committed files and ran each level's own checks before its
sign-off. The grade's final DEF in that run has the sha256 413bfc57...,
the same as the working build's, so the runs on the working build below
are of the same layout.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - result
     - time
   * - ``.ci/run``, clean clone, empty HOME
     - 9fdc859, e6c1869
     - passed, with the lock, design and bench of ``humahuaca_134`` (bench
       OPEN on the listed miss)
     - 337 s, 362 s
   * - ``make signoff SIGNOFF_FLAGS=--record``, clean clone, levels
       ``humahuaca``, ``humahuaca_rev2``, ``humahuaca_134``
     - 9fdc859
     - ``humahuaca``: SIGNOFF OPEN, 26 passed, open routing and electrical
       (as release 1.2); ``humahuaca_rev2``: SIGNOFF OPEN, 27 passed, the
       same two open (as release 1.2), release 1.1's digest matched;
       ``humahuaca_134``: SIGNOFF OPEN, 22 passed, open bench, coverage,
       mutants, gatesim (the locked testbench's ``bist`` run), routing and
       electrical (release 1.1's rows); every own check passed and every
       bad case failed
     - 3,606 s for all three levels, layouts included
   * - ``make views-g134`` (views and read-back), in the clean clone
       after the release run, and in the working build
     - 9fdc859
     - views built; 43 read-back steps pass, 1 fails (below), 6 skipped
       as listed for the release
     - about 8 min
   * - ``make antenna-strict ANTENNA_GDS=build/g134/backend/final.gds``,
       clean clone and working build
     - 9fdc859
     - 0 markers
     - about 20 min
   * - ``make bench-random-g134``, ``bench-random-g134-bad``, clean clone
       and working build
     - 9fdc859
     - 0 of 32 runs failed at 7.4405 ns; 32 of 32 bad runs failed on the
       kept register
     - about 15 min
   * - ``make g134-trial``, working build
     - 1e3140e
     - ``runs/g134_trial.rst``
     - 3 min

Closing the grade
-----------------

The grade closed at 134.4 MHz. Each change below was made at its cause,
judged on the layout's timing and area, and kept for the next run; every
run went from synthesis to the extracted timing of the ECO round in about
5 minutes on 8 threads (``make g134-backend``), and the last four were
signed off.

.. list-table::
   :header-rows: 1

   * - run
     - cause read in the paths
     - change
     - result (slow setup, fast hold, flow's timing after the ECO round)
   * - 1
     - first layout with the grade's settings: ``tx_data[5]`` -0.118 ns;
       the placement's setup repair had removed the ``tx_clk`` delay cell
       as a buffer
     - the grade's settings keep ``u_core.u_tx_clk_delay.u_cell``
       (``keep_cells``, set dont_touch at the floorplan)
     - -0.118 ns at ``tx_data[5]``; state bank reads -0.06 ns
   * - 2
     - the banks' branch was chosen by an estimate of the new buffer's
       delay and one pair came only 0.467 ns early; its read missed
     - the branch is measured with the buffer in place and taken one level
       up until the skew holds
     - +0.101 ns, hold +0.081 ns; one pair 1.000 ns early
   * - 3, 4
     - 1.000 ns is past the aim of 0.7 to 0.8 ns; a weaker buffer gave back
       only 20 ps
     - small buffers ahead of the banks' buffer trim the skew to 0.75 to
       0.85 ns (0.785 and 0.792 ns on placement)
     - -0.140 ns at the BIST compare of state bank 0: a ``nand4_1`` at
       1.89 ns into a 250 um wire, which the ECO round's sizing alone left
   * - 5
     - on the routed layout the ECO repair only sized cells and stopped
       0.14 ns short on the BIST compare and the corrector
     - the grade's ECO edits add a first setup round that may also buffer,
       unbuffer, swap pins and rebuild cones
     - +0.057 ns; 2,422 nets touched
   * - 6 (sign-off run 2)
     - a reset tree leaf (dont_touch) 16% over its capacitance limit, and
       after the round two bank data pins 1% over their slew limit and a
       read flop 6% over its capacitance limit
     - the ECO edits size tree buffers over their limit up one step and
       repair design rules with 10% margin
     - sign-off setup +0.036 ns, hold +0.064 ns; electrical as release 1.1
   * - 7 (sign-off run 3)
     - setup on global routes about 0.6 ns worse than after the tree, and
       the layout lived on +0.04 ns
     - setup repair with 0.05 ns of margin after the tree and on global
       routes; decap target 994 pF from run 2's power. With 0.15 ns at
       both the cells took 54.3% of the free area, and with 0.1 ns after
       the tree alone 54.7%, both over the 54% bound
     - sign-off setup +0.137 ns, hold +0.074 ns, 53.6%

Revision 2 against the grade
----------------------------

Revision 2 is the ``humahuaca_rev2`` sign-off of release 1.2's layout;
the grade is the ``humahuaca_134`` sign-off. Slacks in ns, at the slow,
typical and fast corners.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 2 at 115.2 MHz
     - grade at 134.4 MHz
   * - setup, func and mbist (slow / typ / fast)
     - +0.307 / +2.680 / +2.764
     - +0.137 / +0.314 / +0.353
   * - setup, shift (slow / typ / fast)
     - +1.274 / +2.600 / +3.283
     - +0.689 / +2.285 / +3.114
   * - hold, func and mbist (slow / typ / fast)
     - +0.259 / +0.144 / +0.078
     - +0.288 / +0.161 / +0.074
   * - hold, shift (slow / typ / fast)
     - +0.259 / +0.144 / +0.069
     - +0.288 / +0.161 / +0.074
   * - worst setup end at slow
     - state bank read flop
     - ``g_lane[3].u_lane.product_b[28]``
   * - flow's timing against sign-off
     - within 4 ps
     - within 11 ps (typical setup); 0 to 2 ps elsewhere
   * - virus power
     - 45.35 mW
     - 53.05 mW (1.17 times; 7/6 is 1.167)
   * - static drop, worst rail
     - 0.328% (3.94 mV)
     - 0.361% (4.34 mV), limit 1.6%
   * - decap
     - 1,025 pF
     - 994 pF (``make decap-g134``: 994.05 pF)
   * - standard cell area, spares included
     - 745,773 um2
     - 750,519 um2
   * - utilization of the free area (own check)
     - 53.3%
     - 53.6% (bound 54%)
   * - placed cells
     - 40,637
     - 41,033
   * - cells named by the hold repair (``scripts/hold_cells.py``)
     - 1,381
     - 982
   * - of them ahead of state bank address and data / enables
     - 102 / 12
     - 12 / 0
   * - of them ahead of cube bank address and data / enables
     - 56 / 2
     - 43 / 2
   * - state banks' clock pins before their read flops' mean
       (``scripts/bank_skew.tcl``, extracted, slow / fast)
     - +0.09 to +0.13 / +0.01 to +0.06 (release 1.1's layout, whose read
       flops stand behind buffers; revision 2 changes no clock)
     - +0.91 to +0.96 / +0.40 to +0.42
   * - cube banks, the same
     - -0.01 to +0.06 / 0.00 to +0.03
     - -0.02 to +0.04 / 0.00 to +0.02
   * - clock latency and skew (sign-off, clk)
     - 2.31 ns, 0.61 ns
     - 2.42 ns, 0.63 ns
   * - DRC with fill, LVS, antenna
     - clean
     - clean; 0 markers with the stricter deck

The banks' skew was aimed at 0.75 to 0.85 ns on placement parasitics
(0.784 and 0.807 ns there) and came to 0.91 to 0.96 ns on the extracted
layout. The 0.15 ns more gives the read that much and takes it from the
banks' inputs, which keep over 5 ns of setup; the aim is set on
placement estimates, listed below.

The ports: ``tx_data*`` and ``tx_valid`` keep +0.353 ns at fast and more
at slow (the delay cell), ``spi_miso`` meets its two periods, and every
receive and JTAG port is met in every mode and corner.

What failed, what is open, what was not checked
------------------------------------------------

* The locked testbench's ``bist`` run fails at 7.4405 ns: after a BIST
  run behind a frame it expects ``RX_DROPS`` at 0, but the run (5,275
  ``clk`` cycles, 39.2 us) now ends while that frame still arrives, and
  the word that reaches the FIFO during the 16-cycle data-path reset on
  leaving BIST is dropped and counted, as the specification says (Receive
  port, and the reset table). At 8.68 ns the run outlasts the frame and
  the check holds; it fails from 8.5 ns down. The design is revision 2's,
  cycle for cycle, so this is a fault of the testbench's scenario at the
  grade's clock, and the testbench is locked: the run is listed in
  ``signoff/pending`` (``humahuaca_134:bench``), and with it the same run
  in gate simulation (``humahuaca_134:gatesim``) and the coverage and
  mutant checks, which cannot run while a bench run fails
  (``humahuaca_134:coverage``, ``humahuaca_134:mutants``). The grade's RTL
  differs from revision 2's only by one delay cell instance and the
  assertion ``miso_two_periods``; revision 2's coverage and mutants pass
  on the rest. The assertion's own bad case (``make g134-miso-case``)
  fires at a 12 ns clock.
* The two rows of release 1.1 stand for the grade too: ``electrical``
  (``tdo``'s tristate pad at 10.25 pF) and ``routing:top_layer``
  (``tool:``, the bond pads on TopMetal2; retried with the sign-off
  command 1.6d, unchanged).
* ``make views-g134``: the read-back fails one step, ``setup_ports`` at
  the slow corner, where the timing view reads the worst setup over the
  port paths 3.5642 ns at ``rx_data[10]`` and flat timing 3.5713 ns, 7.1 ps
  apart against the step's 5 ps. The view is the pessimistic side, and
  every port's figure is within the 10 ps of ``port_slacks``; not traced.
* The banks' skew is aimed on placement parasitics and ends 0.15 ns past
  the aim after routing (above).
* The grade's shortest always-accepted spacing, 3,341 ``rx_clk`` cycles,
  is derived and untested; the testbench sends at 3,641 (design review
  F5).
* Utilization stands at 53.6%, 0.4 point from the bound, with about
  5,600 um2 left.
* The earlier weaknesses of releases 1.1 and 1.2 stand for the grade
  where they concern the same RTL (mutant 107, equivalence at
  ``scan_en`` and ``test_mode`` at 0, decap by a charge model).

.. figure:: ../doc/figures/layout_g134.png

   The grade's layout after the ECO round (sign-off run 3 of the working
   build, the same DEF as the release run).

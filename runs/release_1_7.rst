Release 1.7: five faults at the pins mended in every level
==========================================================

Release 1.7 mends five faults that the pins of revision 2 and of the
derivative showed, each in RTL that every level shares, and lays every
level out again. The RTL changes are in ``rtl/`` (commit 836514d), and the
levels' patches carry them onto their copies. No feature is added. This
record covers each fault with its test, the layout round of each level and
the release run.

The faults
----------

Each fault has a case in the project's testbench that fails on the RTL of
release 1.6 (commit aa91745) and passes after the mend. The cases were run
on release 1.6's RTL with the new testbench, and again on the mended RTL
with one fault put back at a time, so that each case is seen to catch its
own fault.

.. list-table::
   :header-rows: 1
   :widths: 18 34 26 22

   * - fault
     - cause and mend
     - case (run)
     - before the mend
   * - ``BIST_STATUS`` and ``MON_COUNT`` never show a result reached with
       ``tck`` stopped
     - The TAP marked a result stale at a start or a window update and
       cleared the mark only when ``tck`` sampled the synchronized flag
       low. The BIST controller and the monitor counter now return the
       level of the request toggle once they hold that request's result
       (``status_tgl``, ``count_tgl``), and the TAP captures the word while
       the levels agree.
     - ``tck`` held low through a BIST run and through two windows, then
       ten reads each (``bist``, ``monitor``)
     - ``BIST_STATUS after a run with TCK stopped: 0, expected 1`` (all ten
       reads); ``MON_COUNT not valid after a window with TCK stopped``
   * - a one-edge word in slot 2 sends a frame with a header as a sample
       and loses the next frame
     - The port dropped the word and ingest counted samples, so slot 2
       completed with the next slot-0 header. The port now writes a marker
       of the lost word into the FIFO (33 bits wide; only a dropped word
       counts in ``RX_DROPS``), and ingest takes a marker inside an
       accepted frame as a header error at once.
     - sample 200 of slot 2 with ``rx_valid`` at its rising edge only, then
       a whole frame (``headers``)
     - ``packet of frame 33 differs``: the packet of the broken frame came
       in its place
   * - ``CONTROL.commit`` written in the cycle of a slot-0 acceptance
       applies the new settings without a restart and clears the request
     - Ingest decided the restart in the acceptance cycle, the register
       file copied one cycle later with ``commit_pending`` as it stood
       then. Ingest now passes its decision (``frame_commit``), the copy
       follows it, and a commit written in the acceptance cycle stays
       pending.
     - the write's last SCLK edge swept over nine ``clk`` cycles around the
       acceptance of a frame that is then abandoned; the next frame must
       restart with the new calibration (``headers``)
     - ``packet of frame 49 differs``: the sweep step at the acceptance
       cycle
   * - a gap restart carried past an abandoned frame
     - ``restart_owed`` took every restart reason, the gap terms included;
       it now carries only a commit. The low-power patch's own copy of the
       line is mended too.
     - a frame with gap 0 abandoned at its slot-1 header, then a frame with
       gap 1 (``headers``)
     - ``packet of frame 34 differs``: the frame restarted
   * - ``trst_n`` over two synchronizers
     - ``trst_n`` cleared the request toggles while it set the TAP reset,
       and the two reach ``clk`` through separate synchronizers. The
       toggles and the window word are now reset by ``rst_n`` through a
       reset synchronizer in ``tck``, with the ``clk`` side that takes them,
       and never by a TAP reset.
     - a window set after a TAP reset and ``trst_n`` during it
       (``monitor``); a finished result read after ``trst_n`` (``bist``)
     - ``MON_COUNT not valid after trst_n during a window``. The BIST read
       passes on both RTLs: the race needs the two synchronizers to resolve
       a cycle apart, which a zero-delay simulation does not do.

With one fault put back at a time on the mended RTL, the first failure of
each run was the fault's own case: the one-edge word at frame 33, the
commit at frame 49 (no other trial of the sweep failed), the gap restart
at frame 34 and the TAP reset at ``MON_COUNT`` after ``trst_n`` during a
window. The TAP reset variant also failed ``MON_COUNT 10016 after rst_n
with no new window``, since with the toggles kept through ``rst_n`` and the
settle counters gone the first level after ``rst_n`` is taken as a
request; that is the reason the mend resets both sides together.

Two earlier cases kept a one-edge word inside a frame that they needed in
fill (``ddr`` and the test-mode reset sweep of ``resets``); the word now
comes just before the frame's slot-0 header. The ``ddr`` run's word lost in
slot 1 now ends the frame at once, with the same counts as before.

The sign-off's mutant run on the mended RTL caught 18 of the 20 control
mutants it drew. Besides the known survivor in the unwrapper's bank 3
write (release 1.2's mutant 107, now numbered 105), mutant 90 inverts the
condition under which the monitor counter returns its toggle
(``!counting && !window_event``). It cannot be caught at the pins: the
inverted condition returns the toggle while a window counts, but the TAP
captures the count only with ``valid``, which is 0 for the whole window, so
every capture reads the same as before.

Documents
---------

The specification, the interface and integration notes and the design
review (rows P1 to P5) state the mended behaviour. The fifteen gaps and
false statements of the documents that a reading against the pins found
are corrected in the same release (commit 22d6f78); the design already did
what the new words say.

Layout round
------------

Every level is laid out again from its sources; none of the changes could
be carried by an ECO on a routed database, since they add flops to the TAP,
the receive FIFO, ingest and the register file.

Revision 2 was a metal-only change of release 1.1 through its spare cells.
Release 1.1's base layers change with the mend, and the patch on the spares
names nets of release 1.1's old netlist, so revision 2 is now a full run of
its patched copy on release 1.1's die with the same pads, as the low-power
level is (``tools/rev2.mk``, ``flow/revision_2.tcl``). The revision's ECO
scripts, its spare patch, release 1.1's digest record and the mask list
stay in ``eco/rev2/`` outside the build; they run at commit aa91745.

Changes to the flow and the constraints, in order:

* In scan shift the TAP's request flops now take ``rst_n`` from the pad
  through their reset synchronizer's test-mode bypass. The first layout of
  release 1.1 timed that path against ``tck`` with the crossings' 8.68 ns
  bound and a 20 ns input delay (-13.5 ns). A false path was refused by the
  sign-off's constrained check, so the path is bounded by the shift period
  (50 ns), with the reason in the constraints.
* The ECO round leaves decap cells free in its legalization: on the
  derivative's dense rows a hold buffer found no gap between locked cells.
* The grade's routed layout ended 0.07 ns short at the unwrapper's two slip
  decision flops, whose data come from the state banks' read flops, late by
  the banks' lead. The grade's ECO edits now put a delay cell on the
  decision flops' clock where those ends are short; the paths that leave
  them kept 1.27 ns. The grade's first ECO repair aims 0.25 ns past zero,
  since the wires that the round lays anew cost up to 0.10 ns once routed
  (+0.12 ns estimated, +0.017 ns after its route at the step prediction).
* Release 1.1's layout of this round had a system reset leaf at 360 fF
  against 300 fF and a nor4 driving 240 um of wire at 2.74 ns against
  2.51 ns. The sign-off reported both under the pending ``tdo`` row, which
  covers the whole electrical check, so each level's electrical items are
  read one by one below. The release's settings now rebuild the scan
  enable and reset trees after global placement and place spares within
  195 um, as revision 2 and the low-power level did, and the ECO round of
  every level sizes up an overloaded tree buffer and repairs slew and
  capacitance with 10% margins.
* Revision 2's core tree copied the receive root buffer eight times, and
  the receive clock mux drove nine loads against the kit's fanout limit
  of 8. The clock stage now splits the mux's loads by place behind buffers
  of their own where they pass 8.
* The spare check failed on revision 2's first layout of this round, one
  receive FIFO flop 200.3 um from the nearest group against 200 um. Finer
  sampling of the row points for every level added three to twelve groups
  a level and moved release 1.1's placement so that 68 of its state and
  cube banks' read flops stood more than 150 um from their pins, one of
  them 0.19 ns short; pulling those back made the BIST compare paths 3 ns
  short. Both were taken back, and revision 2 alone places its groups for
  190 um.
* The grade's routed cells and spares take 54.2% of the free area on
  release 1.1's fixed die (53.6% in release 1.3.1): its synthesis at
  7.44 ns came out larger and two more spare groups were placed. Its
  target check now runs with utilization as its one listed miss, as the
  low-power level's does (55.0%, 54.3% in release 1.5). The synthesis of
  the low-power level came out 7,000 um2 larger than release 1.5's from
  nearly the same RTL; by unit the two differ in the CORDIC and the
  corrector, where the mend changed nothing.
* The derivative's capture bad case tied the scan enable of chain 3's flop
  400, which in this layout took the same bit from its D and its scan
  input; the level now picks the flop as the low-power level does.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3`` on a clean clone of
commit d201433 with an empty build folder and an empty ``HOME`` built the
five levels from their sources, ran each level's own checks with their bad
cases, all passing, and the five sign-off runs three at a time, in 91
minutes. Every level ends SIGNOFF OPEN on release 1.1's two pending rows,
and every failing electrical item is ``tdo``'s pad. The final DEFs of the
clone are those of the working build, digest for digest; the first clean
clone (commit 6537f70) gave the same DEFs for release 1.1's function, the
grade, the derivative and the low-power level, and its own checks stopped
on the three faults above that commits f586597, 5273e01 and d201433 mend.

.. list-table:: Release run, one clean clone of commit d201433
   :header-rows: 1

   * - level
     - final DEF sha256
     - verdict
     - setup (slow), hold
     - virus power, static drop
     - utilization, spares, decap
   * - ``humahuaca``
     - 29a5ed94...
     - SIGNOFF OPEN (26 passed; routing, electrical)
     - +0.234 ns (func, mbist), +1.455 ns (shift); hold +0.080 ns
     - 45.61 mW; 0.26% (VDD), 0.32% (VSS)
     - 53.6% (750,245 um2); 648 cells in 36 groups, within 193.4 um; 1,025.1 pF (target 1025 pF)
   * - ``humahuaca_rev2``
     - aaa34e94...
     - SIGNOFF OPEN (26 passed; routing, electrical)
     - +0.519 ns (func, mbist), +0.827 ns (shift); hold +0.071 ns
     - 45.81 mW; 0.28% (VDD), 0.33% (VSS)
     - 53.7% (751,579 um2); 828 cells in 46 groups, within 191.7 um; 1,025.1 pF (target 1025 pF)
   * - ``humahuaca_134``
     - 875eb61f...
     - SIGNOFF OPEN (26 passed; routing, electrical)
     - +0.253 ns (func, mbist), +1.243 ns (shift); hold +0.064 ns
     - 53.95 mW; 0.29% (VDD), 0.37% (VSS)
     - 54.2% (758,323 um2), listed miss; 648 cells in 36 groups, within 198.9 um; 994.1 pF (target 994 pF)
   * - ``humahuaca_256``
     - 91e5836d...
     - SIGNOFF OPEN (26 passed; routing, electrical)
     - +0.371 ns (func, mbist), +1.921 ns (shift); hold +0.067 ns
     - 46.12 mW; 0.31% (VDD), 0.36% (VSS)
     - 53.4% (751,866 um2); 738 cells in 41 groups, within 194.4 um; 1,168.1 pF (target 1168 pF)
   * - ``humahuaca_lp``
     - 4c6a4977...
     - SIGNOFF OPEN (26 passed; routing, electrical)
     - +0.187 ns (func, mbist), +1.939 ns (shift); hold +0.077 ns
     - 36.22 mW; 0.23% (VDD), 0.26% (VSS)
     - 55.0% (770,639 um2), listed miss; 648 cells in 36 groups, within 193.3 um; 415.0 pF (target 415 pF)

The layouts' setup at slow is +0.187 to +0.519 ns in func and mbist at
every level, above the aim of +0.1 ns; hold is +0.064 to +0.080 ns.
Every bench run passes at every level, on the RTL and in gate simulation
on the synthesized and final netlists, with coverage of 99.8 to 100% and
30 of 30 and 18 of 20 mutants caught (the two survivors above). The
low-power level's unit comparison with revision 2's RTL proved all nine
units, and its two bad cases failed.

The test programs were generated again on the final netlists (``make
patterns``, 83 minutes one level at a time beside the clean clone) and
replayed from their STIL files (``make patterns-replay-all``,
``patterns-bad-all`` and ``patterns-model-case``, 4.8 minutes): test
coverage 96.24 to 96.91%, 596 to 750 patterns, every replay passing and
every bad case failing as it must. The cross-check of the classes was not
run again.

Not run in release 1.7: the hand-off views and their read-back, the power
table and the low-power level's idle power, the bond pad tables, the
stricter antenna deck, the random-start reset runs outside the sign-off,
and the derivative's clock and bank skew reports beyond its own checks.

CI (``.ci/run`` on a clean clone of commit 98d2c7a with an empty ``HOME``)
passed in 7 min 37 s.

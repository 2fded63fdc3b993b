Release 1.2: revision 2, a metal-only change through the spares
===============================================================

Revision 2 changes the function of release 1.1 in three places (the
specification's section Revision 1 lists them) and is built as an ECO on
release 1.1's routed layout through its spare cells, so that only metal
and via masks change. Release 1.1's RTL, testbench and scripts are
unchanged, and ``make signoff`` signs off both levels: ``humahuaca``
(release 1.1) and ``humahuaca_rev2`` (revision 2).

Release 1.2 is commit e507d2b. A clean clone of it, with its build
folder empty, ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt
release 1.1 from the committed files and signed it off, then made the
patched copy, synthesized it, checked the rebuild against release 1.1's
digests, mapped the patch onto the spares, routed the changed nets, made
the GDS and signed off revision 2, with the own checks and their bad cases
before each sign-off. ``make views-rev2`` then built and read back the
revision's views. ``.ci/run`` passed on a clean clone with an empty HOME.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - result
     - time
   * - ``.ci/run``, clean clone, empty HOME
     - e507d2b
     - passed, with revision 2's lock, design and bench (17 of 17)
     - 640 s, beside the sign-off run
   * - ``make signoff SIGNOFF_FLAGS=--record``, clean clone, level
       ``humahuaca``
     - e507d2b
     - SIGNOFF OPEN, 26 passed, open: routing, electrical (as release 1.1)
     - both levels 6,283 s, layouts included
   * - the same run, level ``humahuaca_rev2``
     - e507d2b
     - SIGNOFF OPEN, 27 passed, open: routing, electrical; frozen, goals,
       equiv and rtl pass
     -
   * - ``make views-rev2`` (views and read-back)
     - e507d2b
     - views built; the read-back passes all 44 steps (6 skipped as
       listed: ports held by exceptions that name the chip's inside), 0 fail
     - about 8 min
   * - ``make antenna-strict`` on revision 2's final GDS
     - working build of e507d2b's layout (same DEF sha256, 0519acb8...)
     - 0 markers
     - about 20 min
   * - ``make bench-random-rev2``, ``bench-random-rev2-bad``
     - working build, sources of e507d2b
     - 0 of 32 runs failed; 32 of 32 bad runs failed on the kept register
     - about 25 min

.. code-block:: text

   SIGNOFF OPEN humahuaca_rev2 (not signed off): 27 passed; open: routing, electrical;
     not applicable: lock, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed (base_layers, pins, outline, TopVia1,
                      TopMetal1, TopVia2, TopMetal2: 0 changes)
   PASS  goals        11 of 11 items passed (cells added, removed, moved, resized 0;
                      nets_rerouted 51, at most 51)
   PASS  equiv        6 of 6 (6,527 registers, 2,061 macro inputs)
   PASS  rtl          7 of 7
   PASS  drc          3 of 3 items passed, 1716 s
   PASS  lvs          26 of 26 items passed, 1430 s

``lock`` is not applicable in a clone outside the project's own folder,
where the locked files cannot be reached; it passed in the working tree.
``record`` wrote both levels' figures to ``runs/signoff.csv``. The own
checks of ``make signoff`` on revision 2 all passed, and each bad case
failed as it must: scan flush, netlist BIST and four-state check on the
revision's netlist (IDCODE 24855001, ``REVISION`` 2), with the bad chain,
the stuck SRAM bit, the missing reset, the X output and the other
release's IDCODE and ``REVISION``; the spare table with the used spares,
and a map that names an unused spare.

Digests matched
---------------

The rebuilt release 1.1 of the clean clone equals the recorded layout
(``eco/rev2/release_1_1.digest``, made from the build of release 1.1 whose
ECO DEF has sha256 67b48671e7c5...): 107,162 instances with master, place
and orientation, and 57 GDS layers. ``make rev2-digest-case`` failed as it
must on a DEF with ``u_core.u_unwrap.res_usable$_DFF_PN0_`` one site (0.48
um) over, naming that cell, and on a GDS with one TopMetal1 shape added.
The source stamp check passed on the copy and failed on release 1.1's own
synthesis inputs (``make rev2-stamp-case``).

Cones and spares
----------------

The cone comparison (``eco/rev2/cones.py``, every combination of the
sources where a point has at most 24, 5,120 random words beyond) found the
same seven registers changed between release 1.1's and the patched RTL's
netlists, and between release 1.1's final netlist and the patched one:
``res_usable``, ``tx_data_q[4]`` to ``[6]``, ``reg_rdata[1]``,
``dr_shift[28]`` and ``dr_shift[29]``. The merged-register search over
100 registers on those cones found none merged. Four pairs share a next
state (``u_select.header_gap[2:0]`` and ``header_restart`` with
``u_ingest.frame_info[3:0]``), and each has its own register in both
netlists. The patched netlist equals the new one at all 6,776 compare
points, before the layout and again on the routed netlist.

.. list-table::
   :header-rows: 1

   * - change
     - spares (group)
     - logic
   * - tracker reference
     - NOR2, MUX2 (15)
     - ``res_usable`` D = slip-free ? old D : 0
   * - packet byte 2
     - NOR2, MUX2 (11), MUX2 (17), MUX2 (23)
     - at byte 2 of a loaded byte, ``tx_data_q[6:4]`` take ``count``
   * - ``REVISION``
     - NAND2, 2 NOR2, INV (20)
     - a read at 0x0A sets ``reg_rdata[1]``
   * - ``IDCODE``
     - 2 NOR2, O21AI (31)
     - Capture-DR of IDCODE: bit 28 takes 0, bit 29 takes 1

13 spares were used, no flop. Two cells of release 1.1 lost their loads
(the inverter and the O21AI that drove ``dr_shift[29]`` and ``[28]``);
their output nets were removed and the cells stay. After the change the
spares left hold every cell kind within 200 um of every named cell but the
multiplexer (357 um at the farthest), the NOR2 and the O21AI (281 um).

Nets rerouted
-------------

The edit list plans 51 nets: 13 new outputs, 36 nets that gained or lost a
pin (16 of them tie nets of the six groups) and the 2 nets removed. A first
route moved 19 other nets to make way, so the route session holds every
other net as a special net and the splice gives those nets release 1.1's
wires. The DEF comparison then finds exactly the 51 planned nets changed,
and ``frozen`` counts 51 nets rerouted, 0 cells added, removed, moved or
resized. The router found 0 rule markers and 0 antenna violations on the
spliced layout, with no diode, and 0 opens.

Mask list
---------

The per-layer comparison of the two final GDS (``make rev2-masks``, shape
counts of release 1.1 and revision 2):

.. code-block:: text

   layer                    gds          before      after
   Metal1.drawing           8/0         5393670    5393681
   Metal1.filler            8/22         111056     111057
   Metal2.drawing           10/0        2619306    2619411
   Metal2.filler            10/22        188098     188080
   Via1.drawing             19/0        2192470    2192481
   Via2.drawing             29/0        1426325    1426373
   Metal3.drawing           30/0        1091810    1092013
   Metal3.filler            30/22        151061     150939
   Via3.drawing             49/0         864518     864577
   Metal4.drawing           50/0         141676     141846
   Metal4.filler            50/22        165069     165295
   Via4.drawing             66/0         586943     586985
   Metal5.drawing           67/0          38283      38362
   Metal5.filler            67/22        240199     240414
   14 of 57 layers differ, 43 are the same
   result PASS only allowed layers differ

The masks of revision 2 are therefore Metal1 to Metal5 and Via1 to Via4;
Metal1 changes by the spares' pin access. Every front-end layer, TopVia1,
TopMetal1, TopVia2, TopMetal2 and the seal ring are those of release
1.1. The case with one TopMetal1 shape added fails (``make
rev2-masks-case``).

Release 1.1 against revision 2
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (level humahuaca)
     - revision 2
   * - setup slack, slow corner, func and mbist
     - +0.307 ns
     - +0.307 ns
   * - setup and recovery slack, slow corner, shift
     - +1.274 ns
     - +1.274 ns
   * - hold slack, worst corner
     - +0.071 ns (fast, shift)
     - +0.069 ns (fast, shift)
   * - power over the pass window
     - 45.34 mW
     - 45.35 mW
   * - static drop, worst rail
     - 0.33%
     - 0.33%
   * - cell area (sign-off, without fill and decap)
     - 745,773 um2
     - 745,773 um2
   * - signal wire
     - 2,437 mm
     - 2,443 mm
   * - cells placed
     - 40,637
     - 40,637
   * - synthesized cells
     - 31,486
     - 31,649 (patched RTL)
   * - DRC markers with fill, LVS
     - 0, clean
     - 0, clean
   * - stricter antenna deck
     - not run on 1.1
     - 0 markers

The hold end that moved by 2 ps (a receive error counter's synchronizer,
``u_rx_port.u_errors.g_sync[9].u_sync.stage1``) lies on no changed net;
the cause was not traced. The flow's own timing stage on revision 2 reads
+0.069 ns there, within 1 ps of the sign-off, and every other mode and
corner within 3 ps.

Slack of the changed registers, func at the slow corner (setup) and the
fast corner (hold), sign-off:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup 1.1
     - setup rev. 2
     - hold 1.1
     - hold rev. 2
   * - ``res_usable``
     - 6.714
     - 6.373
     - 0.334
     - 0.391
   * - ``tx_data_q[4]``
     - 3.568
     - 2.050
     - 0.573
     - 0.568
   * - ``tx_data_q[5]``
     - 3.782
     - 2.002
     - 0.505
     - 0.513
   * - ``tx_data_q[6]``
     - 3.875
     - 2.044
     - 0.483
     - 0.484
   * - ``reg_rdata[1]``
     - 2.117
     - 1.232
     - 0.270
     - 0.294
   * - ``dr_shift[28]`` (tck)
     - 46.919
     - 46.555
     - 0.132
     - 0.224
   * - ``dr_shift[29]`` (tck)
     - 47.033
     - 46.539
     - 0.119
     - 0.233

mbist gives the same figures. ``res_usable`` keeps 6.4 ns of setup after
the NOR2 and the multiplexer, so the state pipeline keeps its length. The
byte-2 paths lost 1.5 to 1.9 ns to the count wires from the tracker (up to
1,056 um) and keep over 2 ns.

What failed on the way
----------------------

*Neighbours moved by the router.* The first route of the changed nets
moved the wires of 19 other nets, among them a state bank's read data, and
splicing release 1.1's wires back in gave 19 shorts and spacing markers.
Marking the other nets dont_touch changed nothing. Holding them as special
nets with their wires as special shapes for the route session, then
splicing, gave the planned 51 nets and a clean layout.

*Views check of release 1.1.* The ``hold_ports`` miss at ``tdi`` was
traced to the check's reference: the sign-off's table holds the worst path
to each endpoint, and the worst hold through ``tdi`` (0.1554 ns, to
``dr_shift[31]``) is not in it; the view reads 0.1556 ns. The check now
compares with flat timing of the views within the same 5 ps.

Not run or not checked
-----------------------

* The kit's extra DRC rules (as for release 1.1).
* No window-by-window DRC of the refill outside the sign-off's full DRC,
  which passed with the fill.
* ``bench-random-rev2`` and the stricter antenna deck ran in the working
  build on the same sources and the same layout, not in the clean clone.
* The cone comparison is a simulation for points with more than 24
  sources; the proofs are the sign-off's equiv and rtl.
* ``REVISION`` is not read in the cycle after the BIST's data-path reset.
* The mutant in the unwrapper (run record Mutant 107) survives again.

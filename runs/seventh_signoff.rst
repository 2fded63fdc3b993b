Seventh whole sign-off: the frozen RTL on the resized core
==========================================================

This is the layout of the RTL freeze. ``make place`` and ``make eco`` built
it from commit a97ba39 (the core for the routed area and the grid with four
edge straps), and ``make gds`` merged, sealed and filled it with the fill
script of commit 9f62c6b. The netlist checks and the target check ran on
the final DEF, and the whole sign-off ran in place with ``--record``, which
wrote ``runs/signoff.csv``.

.. code-block:: text

   26 passed; failed: drc; open: routing, electrical
   FAIL  drc          pending/*: nothing fails under the pending row humahuaca:drc
   OPEN  electrical   u_pad_north_tdo.u_cell/pad 1.025e+04 fF (at most 1e+04)
   OPEN  routing      top_layer: 41 nets above Metal5 (the bond pads on TopMetal2)
   figures: setup_slack_ns=0.037 hold_slack_ns=0.090 power_mw=44.75
            ir_drop_pct=0.298 cell_area_um2=742,565 wire_length_um=2,368,012

The deck found no marker: the fill of commit 9f62c6b removed the 62 fill
markers of the sixth run, and lvs passed on the same GDS. The only failure
is the pending row for drc, which no longer covers anything and has been
removed. With it gone the verdict of this layout is SIGNOFF OPEN on the two
rows that remain (``signoff/pending``).

The worst setup slack of the run is a recovery check in the shift mode,
+0.037 ns from ``rst_n`` to the receive port's ``fall_valid`` flop, where
every reset wrapper takes the pad's reset directly. The data paths keep
+0.239 ns in func and mbist (an SRAM read in the unwrapper) and +0.395 ns
in shift (``scan_en``).

.. list-table::
   :header-rows: 1

   * - item
     - sixth run
     - seventh run
   * - edge straps
     - VSS 883.28, VDD 1153.28 um
     - VSS 883.28 and 1153.28, VDD 898.28 and 1138.28 um
   * - setup slack, slow, func / shift (data) / shift (recovery)
     - +0.447 / +0.121 / not listed
     - +0.239 / +0.395 / +0.037
   * - hold slack, fast
     - +0.053
     - +0.090
   * - DRC markers
     - 62 (fill)
     - 0
   * - static drop VDD / VSS
     - 0.23% / 0.32%
     - 0.22% / 0.30%
   * - power over the pass window
     - 44.77 mW
     - 44.75 mW
   * - routed cell area, utilization (target check)
     - 744,465 um2, 53.2%
     - 742,565 um2, 53.0%

Own checks on the final DEF (``make signoff`` runs them ahead of the
command):

.. code-block:: text

   chain 0: 807 flops, 3 on the falling edge, delay 806 cycles: PASS   (and chains 1 to 7)
   SCAN PASS      BIST PASS      XCHECK PASS
   each of the three failed as it must on its bad input
   PASS utilization   53.0% of 1400198 um2 free (target 53%, within 5 points)
   PASS power_sources 10 feed points, 10 sources in the sign-off configuration

The own clock report (``scripts/clock_report.tcl`` on the ECO database,
slow corner, extracted wires) reads:

.. code-block:: text

   clock clk      registers  6080  insertion mean 1.951  min 1.808  max 2.130  skew 0.322  port bound 0.300
   clock rx_clk   registers   375  insertion mean 1.201  min 1.116  max 1.700  skew 0.584  port bound 0.521
   clock tck      registers    72  insertion mean 0.943  min 0.915  max 1.422  skew 0.507  port bound 1.000
   sram clock pins: offsets from the clk mean -0.080 (state banks 2, 3) to +0.170 ns (cube banks 0, 1)
   port register faults 0

A clean clone of commit 49e9469 then ran ``.ci/run`` with an empty HOME
(4 minutes), ``make backend`` (5 minutes), ``make views`` and
``make signoff`` (12 minutes). Its ECO DEF and netlist were identical to
the ones above, and its sign-off read:

.. code-block:: text

   SIGNOFF OPEN humahuaca (not signed off): 27 passed; open: routing, electrical
   figures: setup_slack_ns=0.037303 hold_slack_ns=0.090036 power_mw=44.751
   (record passed against runs/signoff.csv; SCAN, BIST and XCHECK passed,
   and each failed on its bad input)

A trial then read the flow's SPEF back without the port nets, as the
sign-off's parasitics have them, in the route, finish and ECO stages (own
build, not committed). The flow's func slack after the ECO round went from
-0.854 ns (at ``spi_miso``) to +0.122 ns and the round touched 13 nets
instead of 349. The sign-off's slack check on that layout read +0.239 ns
in func as before, but the shift mode's ``scan_en`` paths to the receive
port's falling-edge flops fell from +0.395 to +0.109 ns, and the flow still
read -0.21 ns there. In both layouts ``scan_en`` reaches those flops
through about 40 repair buffers in series, which the clock tree stage's
repair strung on it. The trial was not adopted, and the layout above stays
the hand-off.

The kit's antenna deck in a stricter form, with no credit for a diode
that only a higher metal joins (as the sign-off's closing notes give it),
ran on the final GDS in KLayout in 9 minutes and found no marker. It is a
single run for information and not part of ``make signoff``.

Not run on this layout: the kit's extra DRC rules (``decks.extra_rules`` is
false, as the configuration explains).

Release 1.1: spare cells and decap in the base layers
=====================================================

Release 1.1 adds 34 groups of spare cells and 1,025 pF of decap cells to
the layout of release 1.0. The RTL and the synthesized netlist are those
of release 1.0 (31,486 cells, the same content stamp), and the logic of the
final netlist is unchanged: the equivalence of the placed and of the final
netlist passes with the spares in.

Release 1.1 is commit 80c85ad. A clean clone of it, with its build folder
empty, ran ``make signoff SIGNOFF_FLAGS=--record``, which built synthesis,
placement, the back end and the GDS from the committed files and ran the
own netlist checks, the target check, the spare and decap checks with
their bad cases and then the whole sign-off, and then ``make views``,
``make views-check`` and ``make views-check-case``. ``.ci/run`` passed on
clean clones with an empty HOME.

The layout of commit 80c85ad is that of 212d94d (the ECO DEF of both
clones and of the working build has the same sha256, 67b48671e7c5...), and
both clean-clone sign-offs gave the same verdict and figures. The figures
below are those of the run of 80c85ad, whose ``runs/signoff.csv`` is
committed.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - result
     - time
   * - ``.ci/run``, clean clone, empty HOME
     - 212d94d
     - passed
     - 517 s
   * - ``make signoff SIGNOFF_FLAGS=--record``, clean clone
     - 212d94d
     - SIGNOFF OPEN, 26 passed, open: routing, electrical
     - 2,063 s, the layout included
   * - ``make views``, ``views-check``
     - 212d94d
     - views built; the check failed on the parasitics count (fixed in
       80c85ad) and on ``hold_ports`` at the fast corner
     - 85 s
   * - ``make signoff SIGNOFF_FLAGS=--record``, clean clone
     - 80c85ad
     - SIGNOFF OPEN, 26 passed, open: routing, electrical; the same
       figures and ECO DEF as 212d94d
     - 1,971 s, the layout included
   * - ``make views``, ``views-check``, ``views-check-case``
     - 80c85ad
     - views built; the check passes every step but ``hold_ports`` at the
       fast corner; the case fails as it must
     - 2 min
   * - ``.ci/run``, clean clone, empty HOME
     - 429baa1 (80c85ad and the tools notes)
     - passed
     - 398 s

.. code-block:: text

   SIGNOFF OPEN humahuaca (not signed off): 26 passed; open: routing, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   OPEN  electrical   worst u_pad_north_tdo.u_cell/pad 1.025e+04 fF (at most 1e+04)
   OPEN  routing      fail top_layer: 41 nets above Metal5 [open: tool: the chip's
                      41 signal ports are the kit's bond pads ...]
   PASS  drc          3 of 3 items passed, 1408 s
   PASS  lvs          26 of 26 items passed, 1179 s
   PASS  clocks       30 of 30 items passed

The two open rows are those of release 1.0. ``record`` wrote the run's
figures to ``runs/signoff.csv`` and compared nothing.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (1c9d729)
     - release 1.1 (80c85ad)
   * - setup slack, slow corner, func and mbist
     - +0.120 ns
     - +0.307 ns
   * - setup and recovery slack, slow corner, shift
     - +1.330 ns
     - +1.274 ns
   * - hold slack, worst corner
     - +0.084 ns (fast)
     - +0.071 ns (fast, shift)
   * - power over the pass window
     - 45.37 mW
     - 45.34 mW
   * - static drop VDD, VSS
     - 0.22%, 0.31%
     - 0.29%, 0.33%
   * - cell area (sign-off, without fill and decap)
     - 735,384 um2
     - 745,773 um2
   * - utilization of the free area, final (own check)
     - 52.5%
     - 53.3%
   * - utilization, placed (own check)
     - 50.0%
     - 50.5%
   * - spare cells
     - none
     - 34 groups, 612 cells
   * - decap
     - none
     - 31,803 cells, 372,037 um2, 1,025.05 pF
   * - signal wire
     - 2,413 mm
     - 2,437 mm
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The worst setup end moved from the ``spi_miso`` output of release 1.0
to a state bank's read register in the unwrapper. The change of the
``spi_miso`` path was not traced. The static drop rose
by 0.07 and 0.02 points. The worst points moved to cells of the lanes'
area south of the middle strip, and stay far under the 1.6% limit.

Flow against sign-off
---------------------

The ECO round's timing stage (kit's extraction per RC corner) on the same
layout, against the sign-off:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flow setup
     - sign-off setup
     - flow hold
     - sign-off hold
   * - func, slow
     - 0.308
     - 0.307
     - 0.254
     - 0.253
   * - func, typical
     - 2.682
     - 2.680
     - 0.141
     - 0.141
   * - func, fast
     - 2.767
     - 2.765
     - 0.078
     - 0.078
   * - shift, slow
     - 1.278
     - 1.274
     - 0.254
     - 0.253
   * - shift, fast
     - 3.284
     - 3.283
     - 0.071
     - 0.071

Every figure agrees within 4 ps (the requirement is 50 ps).

What failed on the way
----------------------

*Decap weighted by drop.* The router's own decap insertion, guided by
the drop of a virus-like load with the pads' feed points, filled the rows
from the south edge upwards whatever the sources. The same result came
with the sources on the straps. The routing stage now fills every gap with
decap and removes it from the 40 um bins of least virus power until the
target is left (power grid notes, Decoupling).

*Clock slew on the first candidate (db934ae).* A quick sign-off of the
clocks on the first layout with spares and decap failed slew at the
typical corner: 362.6 ps (limit 150) at
``u_core.u_unwrap.g_bank[2].u_bank.dout[38]$_DFF_P_/CLK`` and 19 more
pins, 600 ps at the slow corner. One clock leaf had taken that register
240 um away, across a state bank, together with eight registers near
``(1,620, 1,025)`` um, and the state-read skew buffer (``sg13g2_buf_2``)
drove both. The clock tree stage now splits each leaf's read registers
into groups within 100 um of the group's first register, each behind its
own buffer (commit 212d94d). The clocks check then passed 30 of 30. The
clean-clone run of db934ae confirmed the failure and passed every other
check, DRC and LVS with the decap included.

*Views check.* The SPEF view has no parasitics for the 510 spare outputs
that are on no net, and the parasitics step of ``make views-check``
counted them as faults. Commit 80c85ad accepts outputs on no net and still
lists any other driver. The ``hold_ports`` step at the fast corner fails:
the chip's Liberty view reads the worst port hold 0.1556 ns at ``tdi``,
the sign-off 0.1644 ns there, 8.8 ps apart against the step's 5 ps. The
per-port comparison (10 ps) passes, and the view errs on the pessimistic
side. The cause was not found, and the step stays failing.

Not run
-------

* The stricter antenna deck was not run on this layout. The sign-off's
  antenna check passed.
* No dynamic drop or droop was simulated. The decap is sized by the
  charge model of the power grid notes.
* The spare cells were not used in a trial metal fix.
* ``make bench-random`` was not run again, since the RTL and testbench are
  unchanged since release 1.0.

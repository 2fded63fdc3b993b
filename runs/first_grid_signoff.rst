Sign-off drop of the first grid
===============================

The maps of the first grid in the power grid notes came from the own
estimate on a placed layout. To compare the grids with the sign-off's own
analysis, the first grid (``PDN_EDGE_STRAPS=0``, no edge straps between
the cube and state columns) was built into a layout of its own, routed,
and given the sign-off's power and ir checks.

The layout stages of commit d86dec1 (core 1,610.40 x 1,614.06 um, die
2,324.70 um) ran on four threads from the synthesis netlist of the fourth
and fifth whole runs, which has the same content hash, through placement,
the clock trees, routing, finish and the ECO round. The grid stage added
no edge strap. The sign-off ran on a copy of the configuration whose
``[files]`` name this build's netlist and ``eco.def``. Its ten power
sources were compared with the feed report of this layout
(``pdn_feeds.rpt``) and are equal, so they were not changed. The GDS was
not made, because the power and ir checks read only the DEF and the
netlists. The run folder is ``first_grid/so_ir``.

.. code-block:: text

   PDN_EDGE_STRAPS=0 make BUILD=<build> LAYOUT_THREADS=4 BACKEND_THREADS=4 place
   PDN_EDGE_STRAPS=0 make BUILD=<build> LAYOUT_THREADS=4 BACKEND_THREADS=4 eco
   signoff run <copy of the configuration> --only power,ir --out <build>/so_ir

   grid: edge straps
   PASS  power   44.25 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir      drop/VDD 0.23933 % (at most 1.6), 2.87 mV at clkbuf_leaf_6__00462_ (1047.34, 593.951)
                 drop/VSS 0.33033 % (at most 1.6), 3.96 mV at _37281_ (897.01, 423.607)

Placement took 22 s, the back end to the ECO round 160 s and the two
checks 210 s. The "after" column is the seventh whole run, on the same
floorplan with the grid's four edge straps (VSS at x = 883.28 and
1153.28 um, VDD at 898.28 and 1138.28 um). The two layouts have their own
placement and clock trees, so the table compares the grids only roughly.

.. list-table:: Worst static drop, sign-off ir check, workload pass window, typical corner
   :header-rows: 1

   * - grid
     - run
     - power (mW)
     - VDD (mV)
     - VDD (%)
     - VSS (mV)
     - VSS (%)
   * - first grid, core 1,610.40 x 1,614.06 um
     - ``first_grid/so_ir``
     - 44.25
     - 2.87
     - 0.24
     - 3.96
     - 0.33
   * - with edge straps, same core
     - seventh whole run
     - 44.75
     - 2.59
     - 0.22
     - 3.58
     - 0.30

Without the edge straps, the worst points lie in the south of the middle
strip. The VSS point is 68 um above the core's south edge, just east of
the monitor corner, and the VDD point is a clock leaf buffer 240 um above
that edge. In the seventh run both lie east of the process monitor, at
(786, 548) um on VDD and (658, 446) um on VSS.

Neither run has its worst point at the rows' ends beside the state
column, where the estimate put the first grid's VSS peak (23.4 mV at
150 mW). Between x = 1138.72 um and those ends (1158.72 um), the sign-off
finds at most 2.93 mV on VSS and 2.12 mV on VDD for the first grid. In the
rows at y = 1250 to 1300 um the VSS drop rises only from 2.55 to 2.64 mV
between the last VSS strap (x = 1048.28 um) and the rows' end. By the
sign-off's power per instance, the last 40 um of those rows draw 0.83 mW,
1.5 times the core's mean power per area, while the middle strip below
y = 827 um draws 6.75 mW at 2.8 times that mean. The estimate's hot spot
rested on its assumed activity and does not show at sign-off. Static drop
is linear in current. At the 150 mW that the grid is sized for, the first
grid's worst would be 9.7 mV on VDD and 13.4 mV on VSS with this current
pattern, under the limit of 19.2 mV.

This run also showed a fault of the grid stage on the new floorplan. The
rows between the columns end at x = 1158.72 um, and the regular VSS strap
at 1168.28 um runs over the state column's halo, 4.6 um beyond the rows'
end, so it crosses no rail of those rows. The stage counted any strap
within 15 um of an end as serving it and added no VSS edge strap there, so
those VSS rails were fed from x = 1048.28 um, 110 um away. Commit a97ba39
counts only straps inward of an end.

.. figure:: ../doc/figures/signoff_ir_first_vdd.png

   VDD drop of the first grid, sign-off run ``first_grid/so_ir``.

.. figure:: ../doc/figures/signoff_ir_first_vss.png

   VSS drop of the first grid, same run.

The maps were drawn as the sign-off maps of the whole runs are, from
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the run, with
``python3 scripts/ir_map.py VOLTAGES PNG --net NET --source 1.2`` (0 for
VSS) ``--limit-mv 19.2`` and the pins' extent as the area, so they
compare with ``signoff_ir_vdd.png`` and ``signoff_ir_vss.png``.

Not checked on this layout: every sign-off check other than power and ir,
the GDS and current density. The flow's own timing of this layout reads
-0.647 ns of setup slack at the slow corner after the ECO round, at the
``spi_miso`` output. This layout serves only the drop comparison and is
not handed off.

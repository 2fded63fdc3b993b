Power grid
==========

The core grid of humahuaca is a mesh of TopMetal1 straps (vertical) and
TopMetal2 straps (horizontal) inside a two-wire ring on the same layers.
Each of the five VDD and five VSS pads feeds the ring through a stub of
its own, drawn from the pad's core-side bus pin. Metal1 rails follow the
rows and reach TopMetal1 through narrow via stacks where a TopMetal1 strap
of their net crosses them. Horizontal Metal5 straps run over the logic and
over the SRAMs, where they cross the banks' Metal4 supply pins. The grid
stage is ``flow/pdn.tcl``, which runs after the scan swap and before global
placement, and all its sizes are found from the floorplan by query.

Structure
---------

.. list-table:: Grid layers (core 1,610.40 by 1,614.06 um at (353.28, 355.32))
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - joins
   * - TopMetal2 ring
     - horizontal sides
     - 10
     - VSS inside, VDD outside, 5 apart, 4 from the core
     - TopMetal1 ring, pad stubs
   * - TopMetal1 ring
     - vertical sides
     - 10
     - as above
     - TopMetal2 ring, rail ends, pad stubs
   * - TopMetal2
     - horizontal
     - 10
     - 120 (VSS centre at 30, VDD at 90)
     - TopMetal1
   * - TopMetal1
     - vertical
     - 10
     - 120 (VDD centre at 35, VSS at 95), and three edge straps
     - TopMetal2, Metal5, Metal1
   * - Metal5 over logic
     - horizontal
     - 2.2
     - 52.92 (14 rows), each strap mid-row
     - TopMetal1
   * - Metal5 over SRAMs
     - horizontal
     - 2.2
     - 20
     - Metal4 pins, TopMetal1
   * - Metal1 rails
     - horizontal
     - 0.44
     - 7.56 (the rows)
     - TopMetal1, four cuts wide

Offsets count from the core's lower left corner to a strap's centre.

Pitches and widths
------------------

*TopMetal1.* The process monitor sits at the core's origin and brings its
supply up as four TopMetal1 bars across the whole macro, 10 um wide, VDD
at x 30 to 40 and 150 to 160 um and VSS at 90 to 100 and 210 to 220 um of
the macro. The core straps take the bars' width, period and centres, so
every TopMetal1 strap lines up with a monitor pin of its own net and no
strap of the other net can fall on a pin. pdngen stops the straps 20 um
above the monitor, and the monitor's pins join the mesh through the
TopMetal2 straps that cross them (two per net).

*TopMetal2.* The top mesh gets half of the 19.2 mV budget. As in the
budget's model, a square sheet fed at its edges drops 0.0737 I Rs at its
centre under uniform load, and five feed pads add I Rs ln(side / 2 pad) /
(pi n) of spreading, a shape factor of 0.220. At the 150 mW that the grid
is sized for (125 mA), the mesh may have at most 0.348 ohm/sq. The
TopMetal1 straps give 0.021 x 120 / 10 = 0.252 ohm/sq in their direction,
so TopMetal2 could be 10 um straps up to 332 um apart. We keep TopMetal2
at the TopMetal1 pitch, 120 um, because most of the virus current is
drawn mid-core, which the uniform model leaves out. The mesh sheet is
then 0.209 ohm/sq. The top metals carry no signals, so their width costs
no routing, and 17% cover per layer stays under the density limit of 70%.

*Metal5.* A 2.2 um strap blocks its width, the wide-metal spacing of
0.24 um on each side and one track's wire, 7 tracks of the 0.42 um grid,
so a pair blocks 14. A pair every 14 rows (52.92 um) takes 14 of 126
tracks, 11%. The plan allows a quarter; we keep to an eighth because the
lanes and the unwrapper route their fixed-latency paths over this logic.
Each strap lies in the middle of a row, between a VDD and a VSS rail, so
it never covers a rail's via stack. In a trial where the straps lay on
rails of their own net, pdngen left those rails without a stack and then
stopped with PDN-0179, the error that had kept Metal5 off the logic
before. The straps join TopMetal1 only. They tie the TopMetal1 straps
together on a lower layer, but the drop does not need them: without them
the estimate below reads 13.03 mV on VDD and 15.30 mV on VSS at 150 mW,
against 13.02 and 15.21 mV with them.

*Rails.* A rail takes the width of the cells' supply pins (0.44 um). Its
stack to TopMetal1 is held to four cuts a level (1.5 um wide, about 21 ohm
from Metal1 to TopMetal1 at the technology LEF's 20 ohm a cut). A stack as
wide as the 10 um strap would close the vertical Metal2 and Metal4 tracks
under every strap, 17% of them; the narrow stacks close about 3%.

*Ring.* The ring's 10 um wires, 5 um apart and 4 um from the core, fill
the 33 um between the core and the pads that the floorplan leaves.

Pad feeds
---------

A supply pad carries the core's vdd and vss buses along its core side.
Counted from the core, vss comes first on Metal4 to TopMetal1 and vdd lies
behind it, while on TopMetal2 only the VDD pad has a bus, and it is vdd.
So a VDD pad is fed on TopMetal2 and a VSS pad on TopMetal1, and the ring
keeps VDD outside:

* VDD, north and south: a TopMetal2 stub, as wide as the bus pin (65 um)
  where nothing is in the way, runs from the pin into the outer ring wire,
  on the same layer.
* VSS, north and south: a TopMetal1 stub crosses the outer wire and meets
  the inner one through a TopVia2 array.
* VDD, east: a TopMetal2 stub crosses the vss bus and meets the outer
  TopMetal1 wire through a TopVia2 array.
* VSS, east: the pin's layer is the ring's there, and the inner wire is
  VSS, so the stub moves to TopMetal2 and lands on the pin through a
  TopVia2 array over a TopMetal1 patch.

A stub keeps 5 um clear of the other net's shapes on its layer and of the
ends of its own net's straps, whose vias onto the ring would overlap its
own, so some stubs are narrower than their pin. The kit allows no metal
wider than 30 um without slits (Slt.c), so a stub is drawn as the fewest
strips that keep each at most 28 um wide, 5 um apart (the TopMetal2 space
for wide lines over 50 um of run, TM2.bR), and its patch on the pin is cut
the same way: a 65 um stub becomes three strips of 18.33 um, a 40 um stub
two of 17.5 um. The strips meet again in the ring wire and on the pad's
bus. pdngen adds the stubs' vias in a second pass over the wires as they
stand. For that pass the VDD pads and the bond pads of all ten supply pads
leave their nets: the pass would otherwise put TopVia2 cuts on a VDD pad's
own TopMetal1 bus under the stub, and a 35 by 35 TopVia2 array over each
bond pad, whose TopMetal1 and TopMetal2 plates both carry the net. The
kit's bond pad has cuts of its own, and two arrays out of step break TV2.a
and TV2.b; the sign-off takes the bond pad as a black box and did not see
it (release 1.7.2, ``runs/release_1_7_2.rst``). pdngen's
``-connect_to_pads`` reached the pads only through the I/O fillers beside
them and is not used.

The feed points are written to ``pdn_feeds.rpt`` in the layout folder.
They are the sign-off's ``power.sources`` for this floorplan:

.. list-table:: Feed points (middle of the middle strip, or of the first of the two middle ones, on its pad's bus pin; width is the strips' sum)
   :header-rows: 1

   * - net
     - pad
     - layer
     - x (um)
     - y (um)
     - stub width (um)
     - strips
   * - VDD
     - ``u_pad_east_vdd_0``
     - TopMetal2
     - 2035.00
     - 1001.00
     - 55.00
     - 3
   * - VDD
     - ``u_pad_east_vdd_1``
     - TopMetal2
     - 2035.00
     - 1824.99
     - 55.00
     - 3
   * - VSS
     - ``u_pad_east_vss_0``
     - TopMetal1
     - 2015.00
     - 1070.58
     - 26.32
     - 2
   * - VSS
     - ``u_pad_east_vss_1``
     - TopMetal1
     - 2015.00
     - 1904.07
     - 35.00
     - 2
   * - VDD
     - ``u_pad_north_vdd_0``
     - TopMetal2
     - 943.45
     - 2035.00
     - 39.78
     - 2
   * - VDD
     - ``u_pad_north_vdd_1``
     - TopMetal2
     - 1534.44
     - 2035.00
     - 51.78
     - 2
   * - VSS
     - ``u_pad_north_vss_0``
     - TopMetal1
     - 1067.03
     - 2015.00
     - 35.00
     - 2
   * - VSS
     - ``u_pad_north_vss_1``
     - TopMetal1
     - 1665.46
     - 2015.00
     - 28.72
     - 2
   * - VDD
     - ``u_pad_south_vdd_0``
     - TopMetal2
     - 1035.99
     - 289.00
     - 55.00
     - 3
   * - VSS
     - ``u_pad_south_vss_0``
     - TopMetal1
     - 1547.03
     - 309.00
     - 35.00
     - 2

The points move with the floorplan and must be taken again from the report
when the core or the pads move.

SRAMs and the monitor
---------------------

Each bank gets a macro grid of 2.2 um Metal5 straps every 20 um, joined to
the banks' upright Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and to
the TopMetal1 straps above. The macro grid's halo is half the placement
halo, so the first rail beside a bank keeps its stacks. No Metal5 strap
enters the monitor corner: the core straps start at the first TopMetal1
strap east of the corner's keep-out, and the monitor's grid only joins its
TopMetal1 pins to the TopMetal2 straps.

Edge straps
-----------

Between the cube and state columns the rows end at both columns' halos and
reach no ring. A rail there is fed only where a TopMetal1 strap of its net
crosses it, and the registers that take the banks' outputs sit at exactly
those ends. In the first grid the VSS rails at the state column's halo
(x = 1151 um on the first core of 1,602.72 um) were 98 um from their
nearest VSS strap, and the worst VSS drop of the estimate, 23.4 mV at
150 mW, lay there. The grid stage now adds, at each end of those rows, a
strap of each net whose regular strap lies more than 15 um off, in the
first free place inward. On the present core these are VSS at
x = 883.28 um and VDD at 1153.28 um (the grid stage's log lists them).
``PDN_EDGE_STRAPS=0`` builds the first grid for comparison.

Drop estimate
-------------

``scripts/ir_estimate.tcl`` runs ``analyze_power_grid`` on the placed
layout in the router's shell, at the typical corner, with one source at each
feed point above. The current pattern is that of the virus:

* Registers and wrapped cells keep their unit's name after synthesis. A
  logic cell is given the unit of the nearest named cell that it drives.
* The data path (lanes, corrector, CORDIC, unwrapper, select, tracker,
  sequencer, cube, ingest, receive and output ports) toggles at 0.5 a
  cycle, since it runs on random samples, and the rest at 0.02. The banks'
  enables are active one cycle in six, as in a pass.
* Before the clock tree a gated clock hangs unbuffered on its gate, so the
  switching power of any net with more than 32 loads is moved from its
  driver to its loads, where the tree's buffers will draw it.
* Pads draw nothing. Every instance's power is then scaled to the chosen
  virus power; static drop is linear in current.

The pattern gives 94.7 mW before scaling. The budget's virus estimate is
80 mW (Power and the first grid, in the budgets document), and the grid is
sized for 150 mW, so both are reported.

.. list-table:: Worst static drop (estimate on the placed layout, typical corner)
   :header-rows: 1

   * - grid
     - power (mW)
     - VDD (mV)
     - VDD (%)
     - VSS (mV)
     - VSS (%)
   * - first grid
     - 80
     - 6.97
     - 0.58
     - 12.47
     - 1.04
   * - with edge straps
     - 80
     - 6.94
     - 0.58
     - 8.11
     - 0.68
   * - first grid
     - 150
     - 13.07
     - 1.09
     - 23.38
     - 1.95
   * - with edge straps
     - 150
     - 13.02
     - 1.09
     - 15.21
     - 1.27

The limit is 1.6% (19.2 mV) at the virus power. With the edge straps the
worst VDD drop lies at the state banks' output registers near (1531,
1736) um, the farthest corner of the state column from the east VDD pads,
and the worst VSS drop in the receive strip near (404, 908) um, whose rails
are fed from the west ring side alone, the side with no core supply pad.
The mean drop is 6.3 mV on VDD and 6.6 mV on VSS at 150 mW.

.. figure:: figures/power_grid_first_vss.png

   VSS drop of the first grid, 150 mW (``PDN_EDGE_STRAPS=0``, place stage,
   ``scripts/ir_estimate.tcl`` and ``scripts/ir_map.py``). Worst 23.4 mV
   at the state column's halo.

.. figure:: figures/power_grid_fixed_vss.png

   VSS drop with the edge straps, 150 mW (same run otherwise). Worst
   15.2 mV in the receive strip.

.. figure:: figures/power_grid_first_vdd.png

   VDD drop of the first grid, 150 mW (``PDN_EDGE_STRAPS=0``).

.. figure:: figures/power_grid_fixed_vdd.png

   VDD drop with the edge straps, 150 mW.

The colour scale ends at the limit, 19.2 mV; a bin above it is magenta.
Each map bins the instance pins by 10 um and shows the worst pin of each
bin. ``scripts/ir_map.py`` draws the same map from the sign-off's
``ir/NET.voltage.csv``.

The select unit's clock gate
----------------------------

An earlier estimate put a 4.3% peak on one rail segment beside the select
unit's clock gate. The gate (``u_select.u_buffer_gate``, an
``sg13g2_slgcp_1``) drives the clocks of 1,024 registers, and before the
clock tree the whole net's switching power is booked on that one small
cell, so its current enters a single rail at one point. With the load
spreading switched off (``IR_LEAF_LOADS=100000``) the estimate finds the
worst pins of both nets on that gate again, 17.7 mV on VDD and 17.2 mV on
VSS at 150 mW; spread over the registers, the spot is gone. It is an
artefact of a placement without a clock tree, not a fault of the grid. The
clock tree must still keep the gate's fanout within the kit's limit of
eight, so this net will be buffered in any case.

Running the estimate
--------------------

The grid stage and the estimate read the layout environment of
``tools/layout.mk`` (``LAYOUT_DIR`` and the others). After ``make place``
into a layout folder, the estimate runs in the router's shell as a flow
stage does, on ``place.odb`` of that folder, and writes ``ir/`` there:

* ``IR_DESIGN``: the layout (default ``place.odb``; a DEF is read with the
  LEF files),
* ``IR_DIR``: the output folder, with ``ir_estimate.rpt`` (power by unit,
  worst and mean drop, worst pin), ``VDD.voltage.csv`` and
  ``VSS.voltage.csv``,
* ``IR_POWER_MW``: the virus power (default the 150 mW of the flow's
  settings),
* ``IR_LEAF_LOADS``: the fanout above which a net's power is spread (32).

The maps come from ``python3 scripts/ir_map.py VOLTAGES PNG --net VSS
--source 0 --limit-mv 19.2 --area 353.28 355.32 1956 1958.04 --title
TEXT``. The figures above were made so from the flow at this grid, run
from the scan swap's database through placement once with
``PDN_EDGE_STRAPS=0`` and once without.

Routing room
------------

Global routing of the placed layout on Metal2 to Metal5, with
``global_route -allow_congestion``, gave within 0.3% of the same wire
length on each layer as the previous grid (no Metal5 over logic, full-width
stacks, 150 um pitch), and neither run reported congestion. Metal5 carries
19% of the wire in both. This is a check of global routing only; the
fixed-latency paths have not been routed in detail against the grid.

Sign-off's own ``grid`` and ``macros`` checks passed on the placed layout
with these feed points (11 and 15 items, ``signoff run --only grid`` and
``--only macros`` on a copy of the configuration that points its DEF at
``place.def``).

Sign-off drop
-------------

The sign-off's ``ir`` check runs on the routed layout with the power of
each instance over the workload's pass window, at the typical corner, fed
at the ten points above. The first grid was routed as a layout of its own
(``PDN_EDGE_STRAPS=0``) and given the power and ir checks on the same
floorplan as the handed-off layout:

.. list-table:: Worst static drop at sign-off (limit 1.6%, 19.2 mV)
   :header-rows: 1

   * - grid
     - run
     - power
     - VDD
     - VSS
   * - first grid
     - sign-off drop of the first grid
     - 44.25 mW
     - 2.87 mV (0.24%)
     - 3.96 mV (0.33%)
   * - with the edge straps
     - seventh whole sign-off
     - 44.75 mW
     - 2.59 mV (0.22%)
     - 3.58 mV (0.30%)

Both grids' worst points lie in the south of the middle strip, east of the
monitor corner, where the lanes draw 2.8 times the core's mean power per
area. The rows' ends beside the state column, where the estimate put the
first grid's peak, read at most 2.93 mV on VSS at sign-off, so that peak
came from the estimate's assumed activity. Static drop is linear in
current, and at the 150 mW that the grid is sized for the first grid would
reach 13.4 mV on VSS, under the limit.

.. figure:: figures/signoff_ir_first_vss.png

   VSS drop of the first grid at sign-off (sign-off drop of the first grid).

.. figure:: figures/signoff_ir_vss.png

   VSS drop at sign-off of release 1.7.2's layout (``humahuaca``, second
   release 1.7.2 run, commit 1dac21c); the map of the seventh whole
   sign-off, whose figures the table gives, was drawn over in later
   releases.

.. figure:: figures/signoff_ir_first_vdd.png

   VDD drop of the first grid at sign-off.

.. figure:: figures/signoff_ir_vdd.png

   VDD drop at sign-off of release 1.7.2's layout (same run).

Decoupling
----------

The grid above is sized for static drop. Each rising edge of ``clk`` also
starts the clock trees, the registers and the SRAMs at once, and that
charge is drawn faster than the bond wires can deliver it, so it comes from
the capacitance between VDD and VSS on the die. Release 1.0 had no decap
cells. We size the kit's decap cells from the release 1.0 sign-off figures
(test ``workload``, pass window, typical corner).

.. list-table:: Decap derivation
   :header-rows: 1

   * - quantity
     - value
     - from
   * - virus power
     - 45.37 mW
     - sign-off power
   * - switched capacitance per cycle
     - 273.5 pF
     - P / (V\ :sup:`2` f) at 1.2 V and 115.2 MHz
   * - charge per cycle
     - 328.2 pC
     - P / (V f)
   * - charge at each edge
     - 232.8 pC
     - the clock (8.79 mW), register (19.88 mW) and SRAM (3.51 mW) shares
   * - charge that the supply delivers meanwhile
     - 60.3 pC
     - the core's mean current, 34.83 mA (41.79 mW without the pads'
       own), over the mean clock arrival of 1.73 ns
   * - charge from the die
     - 172.4 pC
     - the difference
   * - allowed droop
     - 113.6 mV
     - 10% of VDD less the static drop of both rails (6.4 mV)
   * - capacitance needed
     - 1,518 pF
     - charge over droop
   * - logic cells at rest
     - 406.0 pF
     - each master's supply capacitance in the kit's models, inputs low,
       times its count
   * - signal wires
     - 360.6 pF
     - sign-off extraction at the typical corner
   * - less the switched capacitance
     - -273.5 pF
     - it is the load, not the reservoir
   * - decap to add
     - 1,025 pF
     - 1,518 - 493.1

We hold the first droop after an edge, static drop included, to 10% of
VDD. The cells are timed at the slow corner's 1.08 V, 10% below nominal, so
a supply that the board holds at 1.2 V at the pins (Supplies in the
integration notes) never drops below the voltage that timing was signed off
at. The combinational share of the power (9.61 mW) is drawn over the rest
of the cycle and is left to the supply path. The grid's own capacitance,
the wells' junctions and the SRAMs' internal capacitance are left out,
which makes the figure conservative. The capacitances come from an AC
analysis at 1 MHz of each cell's subcircuit with the kit's typical models:
35.46 fF for ``sg13g2_decap_8`` (12.70 um2) and 17.92 fF for
``sg13g2_decap_4`` (7.26 um2), 2.79 and 2.47 fF/um2. The 1,025 pF take
367,000 um2 as ``sg13g2_decap_8``, 57% of the 644,431 um2 of fill in
release 1.0.

The routing stage places them before detailed routing, so the router keeps
its Metal1 clear of them (placed at the fill stage after routing, they
broke rule M1.b). Every gap first takes decap cells. The virus power of
each 40 um bin is then computed with the virus activity (data path
registers 0.5, configuration, test and monitor registers 0.02), and decap
cells are removed from the bins of least power until 1,025 pF are left. The
decap therefore stays where the lanes, the corrector and the CORDIC draw,
in the south of the core between the cube and the state banks. Plain fill
takes the gaps that are left. ``make decap`` reports the decap of the final
DEF by region and draws the map below (``scripts/decap_report.py``).

.. list-table:: Decap placed in the release 1.1 layout
   :header-rows: 1

   * - cell
     - count
     - area (um2)
     - capacitance (pF)
   * - sg13g2_decap_8
     - 25,945
     - 329,522
     - 920.10
   * - sg13g2_decap_4
     - 5,858
     - 42,515
     - 104.95
   * - total
     - 31,803
     - 372,037
     - 1,025.05 (derived 1,025)

.. list-table:: Decap by region of the core (free area is fill and decap)
   :header-rows: 1

   * - region
     - decap (pF)
     - share of the free area
   * - south of state (lanes, corrector, CORDIC, select)
     - 516.9
     - 71%
   * - middle strip
     - 301.0
     - 51%
   * - monitor corner
     - 133.7
     - 67%
   * - receive strip
     - 39.4
     - 39%
   * - north of cubes
     - 35.9
     - 27%
   * - cube and state columns (channels)
     - 11.0
     - 60%
   * - core
     - 1,025.1
     - 59%

.. figure:: figures/decap_map.png

   Decap capacitance per 40 um bin of row area (``make decap``), drawn on
   release 1.7.2's layout; the grey boxes are the SRAMs and the monitor.

The kit's DRC deck found no marker on this layout in the release 1.1
sign-off, rule M1.b included, and LVS was clean. The logic cells at rest
read 411.0 pF and the signal wires 367.5 pF on the release 1.1 layout,
close to the 406.0 and 360.6 pF of release 1.0 that the derivation used.

Decoupling at 134.4 MHz
-----------------------

The 134.4 MHz grade (release 1.3) has release 1.1's grid, pads and feed
points, and its decap is derived again for its virus power by the method
above. Before its first layout the figures of release 1.1 were scaled to
the grade's clock: 52.9 mW (7/6 of 45.4 mW), the same charge at each edge,
7/6 of the mean current over the same arrival, and a drop of 0.39% a
rail, which gave 976 pF. The grade's first complete sign-off (run 2 of
the release 1.3 record) then gave its own figures, and the layout carries
what they give:

.. list-table:: Decap derivation at 134.4 MHz
   :header-rows: 1

   * - quantity
     - value
     - from
   * - virus power
     - 53.25 mW
     - the grade's sign-off power (test ``workload`` at 7.4405 ns)
   * - charge at each edge
     - 230.2 pC
     - the clock (9.90 mW), register (23.15 mW) and SRAM (4.08 mW) shares
       over V f at 1.2 V and 134.4 MHz
   * - charge that the supply delivers meanwhile
     - 63.4 pC
     - the core's mean current, 40.90 mA (49.08 mW without the pads'
       own), over the mean clock arrival at typical, 1.55 ns
   * - charge from the die
     - 166.8 pC
     - the difference
   * - allowed droop
     - 111.2 mV
     - 10% of VDD less the static drop of both rails (2 x 4.39 mV)
   * - capacitance needed
     - 1,500 pF
     - charge over droop
   * - logic cells at rest
     - 412.7 pF
     - release 1.1's 406.0 pF scaled by the placed cells (41,307 against
       40,637)
   * - signal wires
     - 368.9 pF
     - release 1.1's 360.6 pF scaled by the wire length (2.493 m against
       2.437 m)
   * - less the switched capacitance
     - -275.1 pF
     - P / (V\ :sup:`2` f) at 1.2 V and 134.4 MHz
   * - decap to add
     - 994 pF
     - 1,500 - 506.5

The charge at each edge is about release 1.1's, since the same cells
switch in each cycle; the supply delivers more of it in the same time,
and the larger static drop leaves less droop. The target is 3% under
release 1.1's 1,025 pF. The routing stage places it with the same
weighting by virus power (``grade_decap_target_pf`` in the grade's
settings), and ``make decap-g134`` reports it on the grade's final DEF.

Derivative with 256 range bins
------------------------------

The derivative (``humahuaca_256``) keeps the release's grid structure, and
the grid stage sizes it on the derivative's core of 1,809.60 by
1,810.62 um at (353.28, 355.32), which is now frozen. Only the power that
the pitches are derived from is the derivative's own (``core_power_w`` in
``flow/derivative_256.tcl``).

Virus power estimate
~~~~~~~~~~~~~~~~~~~~

No workload has run on the derivative's netlist yet, so its virus power is
release 1.1's sign-off figure scaled. The logic, register and clock share
follows the standard-cell area of the netlist, and the SRAM share follows
the access energy of the deeper banks in a pass (one cube read a cycle,
and a read and a write of each state bank every 12 cycles, from the
kit's typical Liberty):

.. list-table:: Virus power of the derivative (estimate)
   :header-rows: 1

   * - part
     - release 1.1
     - derivative
     - scaled by
   * - cells, registers and clock tree
     - 41.83 mW
     - 42.25 mW
     - 570,531 / 564,872 um2 of netlist cells (1.010)
   * - SRAMs
     - 3.51 mW
     - 4.81 mW
     - 103.6 / 75.6 pJ a cycle (36.0 + 4 x 202.7 / 12 against
       26.0 + 4 x 148.9 / 12)
   * - total
     - 45.34 mW
     - 47.1 mW
     -

The SRAM share is release 1.0's sign-off figure, on the same netlist and
banks as release 1.1. Scaling the whole of 45.34 mW by the cell growth
alone would give 45.8 mW.

Pitches
~~~~~~~

.. list-table:: Grid of the derivative (grid stage log, ``build/d256/layout/pdn.log``)
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - derived from
   * - TopMetal1, vertical
     - 10
     - 120, and edge straps (VSS at x 883.28 and 1,333.28, VDD at 898.28)
     - the monitor's TopMetal1 pins
   * - TopMetal2, horizontal
     - 10
     - 120
     - 39.3 mA at 47.1 mW allow a mesh sheet of 1.072 ohm/sq, so up to
       3,146 um; capped at the TopMetal1 pitch
   * - Metal5 over logic
     - 2.2
     - 52.92 (14 rows, 14 of 126 tracks)
     - an eighth of the tracks
   * - Metal5 over SRAMs
     - 2.2
     - 20
     - the banks' Metal4 pins
   * - Metal1 rails
     - 0.44
     - 7.56 (the rows)
     - the cells' supply pins

The shape factor of the mesh is 0.228 on this core (0.0737 and
ln(1,809.6 / 160) / (5 pi)). At the derivative's power the pitches are
set by the monitor's pins and the Metal5 track share, not by the drop
budget, so they are the release's. The edge straps stand at the row ends
beside the cube column (VSS and VDD) and beside the state column (VSS,
where a regular VDD strap already lies within 15 um). No Metal5 strap
enters the monitor corner: the target check finds no supply wire below
TopMetal1 over the monitor.

Feed points
~~~~~~~~~~~

The larger die moves every feed point. They are the sign-off's
``power.sources`` for the derivative's floorplan:

.. list-table:: Feed points of the derivative (``build/d256/layout/pdn_feeds.rpt``)
   :header-rows: 1

   * - net
     - pad
     - layer
     - x (um)
     - y (um)
     - stub width (um)
     - strips
   * - VDD
     - ``u_pad_east_vdd_0``
     - TopMetal2
     - 2232.00
     - 1086.40
     - 52.18
     - 3
   * - VDD
     - ``u_pad_east_vdd_1``
     - TopMetal2
     - 2232.00
     - 1983.91
     - 22.82
     - 1
   * - VSS
     - ``u_pad_east_vss_0``
     - TopMetal1
     - 2212.00
     - 1184.07
     - 35.00
     - 2
   * - VSS
     - ``u_pad_east_vss_1``
     - TopMetal1
     - 2212.00
     - 2087.58
     - 30.32
     - 2
   * - VDD
     - ``u_pad_north_vdd_0``
     - TopMetal2
     - 1035.99
     - 2232.00
     - 55.00
     - 3
   * - VDD
     - ``u_pad_north_vdd_1``
     - TopMetal2
     - 1661.94
     - 2232.00
     - 41.78
     - 2
   * - VSS
     - ``u_pad_north_vss_0``
     - TopMetal1
     - 1127.03
     - 2212.00
     - 35.00
     - 2
   * - VSS
     - ``u_pad_north_vss_1``
     - TopMetal1
     - 1787.03
     - 2212.00
     - 35.00
     - 2
   * - VDD
     - ``u_pad_south_vdd_0``
     - TopMetal2
     - 1125.59
     - 289.00
     - 29.22
     - 2
   * - VSS
     - ``u_pad_south_vss_0``
     - TopMetal1
     - 1667.03
     - 309.00
     - 35.00
     - 2

The stubs of ``u_pad_east_vdd_1`` and ``u_pad_south_vdd_0`` are narrower
than their pins because a strap end or the other net's shapes lie in the
way, as on the release's north pads.

The 72 um pin channels of the frozen arrangement (budget notes, Derivative
with 256 range bins, section Pin channels) move banks only within their
columns. The grid stage gives the same pitches and edge straps, and every
feed point stays where it was. Only the banks' Metal5 grids and the rows'
Metal1 rails in the channels follow the banks.

First static drop
~~~~~~~~~~~~~~~~~

``scripts/ir_estimate.tcl`` ran on the placed trial layout of the first
macro arrangement, with 60 um pin channels and the read registers left
free (``make d256-ir`` at that arrangement), with the release's virus
pattern (data path 0.5, the
rest 0.02, banks enabled one cycle in six, the load of nets with more than
32 loads spread over them), scaled to 47.1 mW. The pattern gave 103.9 mW
before scaling (the release's 94.7 mW).

.. list-table:: Worst static drop of the derivative's first grid (estimate, placed, typical corner)
   :header-rows: 1

   * - place
     - VDD (mV)
     - VSS (mV)
   * - whole core
     - 4.63 (0.39%) at (1767, 1795)
     - 5.15 (0.43%) at (411, 1066)
   * - middle strip
     - 3.56
     - 3.79
   * - state channels
     - 4.63
     - 4.62
   * - cube channels
     - 4.37
     - 5.07
   * - receive strip
     - 3.53
     - 5.15
   * - mean over the pins
     - 2.10
     - 2.33

The limit is 19.2 mV (1.6%) at the virus power. The worst points lie where
they lay in release 1.1: VDD at the read registers in the upper state
channel, farthest from the east VDD pads along the column, and VSS in the
receive strip, which only the west side of the ring feeds. The middle
strip, which is cut off from the ring on Metal1 to Metal4 by the taller
columns, reads lower than both, because its rows reach TopMetal1 at every
strap. Static drop is linear in current: at 150 mW, the power that
release 1.1's estimate used, this grid would read about 14.7 and 16.4 mV,
against 13.02 and 15.21 mV for the release's grid.

.. figure:: figures/power_grid_d256_first_vss.png

   VSS drop of the derivative's first grid at 47.1 mW (placed trial
   layout of the first arrangement, ``make d256-ir`` at that arrangement:
   ``scripts/ir_estimate.tcl`` and ``scripts/ir_map.py``). Worst 5.2 mV in
   the receive strip.

.. figure:: figures/power_grid_d256_first_vdd.png

   VDD drop of the derivative's first grid at 47.1 mW (same run). Worst
   4.6 mV in the upper state channel.

Static drop on the frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same estimate on the placed layout of the frozen arrangement
(``make d256-ir``) gave 102.7 mW before scaling:

.. list-table:: Worst static drop of the first grid, first arrangement and
   frozen outline (estimate, placed, typical corner, 47.1 mW)
   :header-rows: 1

   * - place
     - VDD, first (mV)
     - VDD, frozen (mV)
     - VSS, first (mV)
     - VSS, frozen (mV)
   * - whole core
     - 4.63
     - 4.54 (0.38%) at (1643, 1781)
     - 5.15
     - 5.92 (0.49%) at (629, 1399)
   * - middle strip
     - 3.56
     - 3.63
     - 3.79
     - 3.83
   * - state channels
     - 4.63
     - 4.54
     - 4.62
     - 4.23
   * - cube channels
     - 4.37
     - 4.54
     - 5.07
     - 5.92
   * - receive strip
     - 3.53
     - 3.45
     - 5.15
     - 4.60
   * - mean over the pins
     - 2.10
     - 2.12
     - 2.33
     - 2.34

The worst VSS point has moved into the cube channel between banks 2 and 3,
which now holds the read registers of both banks and is fed only through
the banks' Metal5 grids and the column's edge straps. VDD is still worst
in the upper state channel. Both are under a third of the 19.2 mV limit.

.. figure:: figures/power_grid_d256_frozen_vss.png

   VSS drop of the first grid on the frozen outline at 47.1 mW (placed
   trial layout, 72 um pin channels, read registers held, ``make
   d256-ir``). Worst 5.9 mV in the cube channel between banks 2 and 3.

.. figure:: figures/power_grid_d256_frozen_vdd.png

   VDD drop of the first grid on the frozen outline at 47.1 mW (same run).
   Worst 4.5 mV in the upper state channel.

These figures rest on an activity estimate before the clock tree. The
virus run on the derivative's netlist and the sign-off drop replace them.

Sign-off drop
~~~~~~~~~~~~~

The first routed layout (release 1.4 record, layout run 1) and the final
one (run 3) were both signed off on this grid. The virus run on the routed
netlist gave 46.50 and 46.55 mW, 1% under the estimate, and the drop stayed
under a quarter of the limit, so the grid was not changed:

.. list-table:: Static drop of the derivative at its virus power (sign-off ir)
   :header-rows: 1

   * - layout
     - VDD (mV)
     - VSS (mV)
   * - first routed layout, 46.50 mW, decap 1,099 pF
     - 4.39 (0.37%) at (1017, 563)
     - 4.28 (0.36%) at (625, 530)
   * - final layout, 46.55 mW, decap 1,168 pF
     - 3.58 (0.30%) at (1061, 600)
     - 4.33 (0.36%) at (625, 515)

The limit is 19.2 mV (1.6%). The worst VSS point lies just east of the
monitor corner, where no Metal5 strap runs, and the worst VDD point in the
south block under the middle strip. The placed estimate had put them in
the cube channel and the upper state channel, and it read 27 to 37% high.

.. figure:: figures/signoff_ir_d256_first_vss.png

   VSS drop of the first routed layout at 46.50 mW (sign-off run 1 of the
   release 1.4 record, drawn by ``scripts/ir_map.py`` from that run's
   voltage file, not rebuilt by make).

.. figure:: figures/signoff_ir_d256_first_vdd.png

   VDD drop of the first routed layout (same run).

.. figure:: figures/signoff_ir_d256_vss.png

   VSS drop of release 1.7.2's final layout at 46.11 mW with spares and
   decap (``make ir-maps-d256`` on the second release 1.7.2 run, commit
   1dac21c; the release 1.4 record's run read 46.55 mW).

.. figure:: figures/signoff_ir_d256_vdd.png

   VDD drop of the final layout (same run).

Decoupling
~~~~~~~~~~

The derivative's decap is derived by the method of the release
(Decoupling), as for the 134.4 MHz grade. Before the first layout its
virus power estimate gave 1,099 pF. The first routed layout's sign-off
then gave the figures below, and the final layout carries what they give:

.. list-table:: Decap derivation of the derivative
   :header-rows: 1

   * - quantity
     - value
     - from
   * - virus power
     - 46.50 mW
     - the first routed layout's sign-off power (test ``workload``)
   * - charge at each edge
     - 241.0 pC
     - the clock tree (8.56 mW), the flops, latches and clock gates
       (20.38 mW) and the SRAMs (4.38 mW) from the sign-off's power of
       each instance, over V f at 1.2 V and 115.2 MHz
   * - charge that the supply delivers meanwhile
     - 55.4 pC
     - the core's mean current, 35.77 mA (42.93 mW without the pads' own
       3.57 mW), over a mean clock arrival at typical of 1.549 ns: release
       1.0's 1.73 ns scaled by the clock report's typical means of the
       derivative and of release 1.1 (0.943 and 1.053 ns)
   * - charge from the die
     - 185.6 pC
     - the difference
   * - allowed droop
     - 111.3 mV
     - 10% of VDD less the static drop of both rails (4.39 and 4.28 mV)
   * - capacitance needed
     - 1,667 pF
     - charge over droop
   * - logic cells at rest
     - 405.4 pF
     - release 1.1's 406.0 pF scaled by the placed cells (40,579 against
       40,637)
   * - signal wires
     - 374.0 pF
     - release 1.1's 360.6 pF scaled by the wire length (2.528 m against
       2.437 m)
   * - less the switched capacitance
     - -280.3 pF
     - P / (V\ :sup:`2` f) at 1.2 V and 115.2 MHz
   * - decap to add
     - 1,168 pF
     - 1,667 - 499.1

The routing stage places it with the release's weighting by virus power
(``grade_decap_target_pf`` in the derivative's settings), and ``make
decap-d256`` reports 1,168.09 pF on the final DEF, 66.8% of the rows that
the routed cells leave free. The final DEF itself reads 415.2 pF of cells
at rest and 375.8 pF of wire, close to the scaled figures.

Two figures were taken otherwise than the grade took them. The sign-off's
own mean arrival at typical on that layout is 1.579 ns, which gives
1,161 pF. The final layout's clock tree is 0.3 ns shorter at typical
(1.285 ns), and with its figures the derivation gives 1,216 pF, 4.1% above
what is placed and inside the decap report's 5%. The target was not moved
again, since a new target moves the layout.

Low-power version
-----------------

The low-power version (release 1.5) has release 1.1's die, pads, grid and
feed points, built by the same grid script. At its own virus power the
grid script keeps the TopMetal2 pitch at the TopMetal1 pitch of 120 um, as
in release 1.1, so the grid is the release's in every strap.

Static drop
~~~~~~~~~~~

The placed estimate at the level's power estimate of 36.3 mW reads 3.13 mV
on VDD and 4.28 mV on VSS (0.26% and 0.36%, ``make lp-ir``,
``power_grid_lp_placed_*.png``). The sign-off of the final layout at its
36.36 mW reads 3.10 mV on VDD and 3.36 mV on VSS (0.26% and 0.28%) against
1.6%. The first grid is the final grid, and nothing had to be changed.
The maps ``signoff_ir_lp_*.png`` (``make ir-maps-lp``) are of release
1.7.2's layout in the second release 1.7.2 run (commit 1dac21c): 35.50 mW,
3.00 mV on VDD and 3.43 mV on VSS (0.25% and 0.29%).

Decoupling
~~~~~~~~~~

The decap is derived by the method of the release (Decoupling). The
routing stage places 415 pF, derived from an earlier routed layout's
sign-off power (36.33 mW, with the release's wire capacitance scaled). The
final layout's sign-off gives the figures below.

.. list-table:: Decap derivation of the low-power version
   :header-rows: 1

   * - quantity
     - value
     - from
   * - virus power
     - 36.36 mW
     - the final layout's sign-off power (test ``workload``)
   * - charge at each edge
     - 167.5 pC
     - the clock tree (6.99 mW), the flops, latches and clock gates
       (12.81 mW) and the SRAMs (3.36 mW) over V f at 1.2 V and 115.2 MHz
   * - charge that the supply delivers meanwhile
     - 52.2 pC
     - the core's mean current, 27.33 mA (32.79 mW without the pads' own
       3.57 mW), over a mean clock arrival at typical of 1.909 ns: release
       1.0's 1.73 ns scaled by the clock report's typical means of the
       level and of release 1.1 (1.162 and 1.053 ns)
   * - charge from the die
     - 115.4 pC
     - the difference
   * - allowed droop
     - 113.5 mV
     - 10% of VDD less the static drop of both rails (3.10 and 3.36 mV)
   * - capacitance needed
     - 1,016 pF
     - charge over droop
   * - logic cells at rest
     - 418.1 pF
     - release 1.1's 406.0 pF scaled by the placed cells (41,848 against
       40,637)
   * - signal wires
     - 385.0 pF
     - the sign-off's extraction at the typical corner
   * - less the switched capacitance
     - -219.2 pF
     - P / (V\ :sup:`2` f) at 1.2 V and 115.2 MHz
   * - decap to add
     - 432 pF
     - 1,016 - 583.9

The layout carries 415.0 pF (``make decap-lp``), 3.9% below what the final
figures ask, inside the 5% of the decap check. The clock gates cut the
charge at each edge by 28% against release 1.0's, and the die holds less
than half of release 1.1's 1,025 pF.

Pad feed strips (release 1.7.2)
-------------------------------

Release 1.7.2 draws each stub wider than 28 um as strips (section Pad
feeds) and feeds the drop analysis at the middle strip's end on the pin
instead of the stub's middle. The other strips reach the current only
through the pad's bus and the ring. The sign-off's drop in the second
release 1.7.2 run (``make signoff`` on a clean clone of commit 1dac21c),
against release 1.7.1's run on the layouts that had one plate for each
stub:

.. list-table:: Worst static drop at sign-off, release 1.7.2 against 1.7.1 (limit 1.6%)
   :header-rows: 1

   * - level
     - VDD 1.7.2
     - VSS 1.7.2
     - VDD 1.7.1
     - VSS 1.7.1
   * - ``humahuaca``
     - 3.22 mV (0.27%)
     - 3.96 mV (0.33%)
     - 0.26%
     - 0.32%
   * - ``humahuaca_rev2``
     - 3.45 mV (0.29%)
     - 4.12 mV (0.34%)
     - 0.28%
     - 0.33%
   * - ``humahuaca_134``
     - 4.00 mV (0.33%)
     - 4.66 mV (0.39%)
     - 0.29%
     - 0.37%
   * - ``humahuaca_256``
     - 3.82 mV (0.32%)
     - 4.50 mV (0.37%)
     - 0.31%
     - 0.36%
   * - ``humahuaca_lp``
     - 3.00 mV (0.25%)
     - 3.43 mV (0.29%)
     - 0.24%
     - 0.28%

The layouts are new as a whole (placement and routing moved with the
grid), so the change is not the strips' alone. The drop rose by 0.01 to
0.04 points at every level and rail, far inside the limit; it was not
mended.

Not yet covered
---------------

* The estimate runs in the router's shell. In OpenROAD 26Q2, reading the
  DEF, ``analyze_power_grid`` returns no finite voltage once every
  instance's power is set with ``set_pdnsim_inst_power`` (with the computed
  powers it solves), for reasons not yet found, so that path is not
  usable. OpenROAD also gives tie cells endless power, which the script
  takes as none.
* The TopMetal1 straps stop 20 um short of the monitor's pins, so the
  corner has TopMetal1 only on the pins themselves.
* The sign-off's DRC, with the kit's extra rules since release 1.7.2,
  passes on the final GDS, grid and stubs included; it takes the kit's
  pad cells and bond pads as black boxes, and the own check with the
  kit's main deck (``make drc-kit``) reads them with their layouts.
* Current density is not judged.
* The derivative's decap is sized by the same charge model as the
  release's, from its first routed layout's figures, not by a simulated
  droop.
* The low-power version's decap is sized by the same charge model, and its
  mean clock arrival is scaled from release 1.0's, not measured on the die.

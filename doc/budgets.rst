Budgets
=======

humahuaca runs its core at 115.2 MHz (8.6806 ns) in IHP SG13G2. Its
timing is signed off at the slow corner (1.08 V, 125 C) for setup and at
the slow and fast corners for hold, with 0.3 ns of setup uncertainty,
50 ps of hold uncertainty and 5% derates on cells and nets, early and
late. These notes derive the sizes and margins that the floorplan, the
constraints and the power grid are built on, from the kit's Liberty and
LEF views, and list the places where a budget does not close without
repair.

Most timing figures come from the timer run on a small netlist that holds
one path of each kind with the kit's own cells, pads and SRAMs, under the
chip's clock and port constraints:

* ``scripts/budgets_timing.tcl``, run as
  ``BUDGETS_CORNER=slow sta -no_init -exit scripts/budgets_timing.tcl`` and
  again with ``fast``. It writes the path reports and a summary to
  ``build/docs``.
* ``scripts/budgets_power.tcl`` (power and grid, typical corner) and
  ``scripts/budgets_floorplan.tcl`` (die and core, ``tclsh``), run the same
  way.

The netlist has no placement, so each net carries the wire of the length
that the floorplan gives it (0.173 fF/um, the flow platform's signal
estimate) and the clock trees are short stand-ins (a root and a leaf buffer
on the receive clock, one buffer on ``clk`` and ``tck``). Every figure here
is therefore an estimate until the routed design's sign-off replaces it.
The corners take these libraries:

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - pads (core, IO supply)
     - SRAMs
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_3p0V_125C``
     - ``slow_1p08V_125C``
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_3p6V_m40C``
     - ``fast_1p32V_m55C``
   * - typical (power)
     - ``typ_1p20V_25C``
     - ``typ_1p2V_3p3V_25C``
     - ``typ_1p20V_25C``

The kit has no SRAM view at -40 C, so the fast corner times the SRAMs at
-55 C against cells at -40 C. The SRAM hold section below says why that
is acceptable.

SRAM read paths
---------------

Every SRAM output is registered by a flop at the pin with no logic between
(the specification's Data path section and the SRAM wrappers of the RTL
structure notes). The flop sits in
the pin channel, so the read data net is about 30 um long. After the scan
swap the flop is ``sg13g2_sdfrbpq_1``, whose setup is longer than that of
``sg13g2_dfrbpq_1``. The macro and its flop share one clock leaf here, so
skew between them is left to the uncertainty.

.. list-table:: Read path at the slow corner (``sg13g2_sram``, ``sg13g2_stdcell``, slow_1p08V_125C)
   :header-rows: 1

   * - item
     - 256x32 (cube)
     - 512x64 (state)
   * - clock to ``A_DOUT`` from the Liberty, at 72 ps clock slew and 7 fF
     - 5.17 ns
     - 6.46 ns
   * - the same with the 5% late derate
     - 5.43 ns
     - 6.78 ns
   * - setup of ``dfrbpq_1`` / ``sdfrbpq_1`` at the pin
     - 0.20 / 0.33 ns
     - 0.20 / 0.33 ns
   * - setup uncertainty
     - 0.30 ns
     - 0.30 ns
   * - margin with ``dfrbpq_1``
     - 2.75 ns
     - 1.40 ns
   * - margin with ``sdfrbpq_1``
     - 2.62 ns
     - 1.27 ns

The state banks leave 1.27 ns once the flop is a scan flop. That margin
belongs to clock skew between a bank and its flop and to the wire, so the
flop must stay at the pin and on the macro's clock leaf. A flop moved 200 um
away would cost about 0.2 ns of wire and buffering. At the fast corner the
read takes 1.89 ns (256x32) and 2.37 ns (512x64) and neither bank binds.

Hold on the read data is not a concern. The shortest clock to ``A_DOUT`` is
4.8 ns (slow) and 1.8 ns (fast), which leaves 4.8 ns and 1.7 ns of hold
slack at the cube's flop.

SRAM inputs
~~~~~~~~~~~

Setup into the macros is easy: a flop that drives an address or data pin
directly has 8.4 ns of slack at either corner. Hold is the problem. The
macros ask for long hold times, longest at the slow corner, and a flop's
clock to Q is short. With the flop on the macro's clock leaf:

.. list-table:: Hold at the macro pins, flop driving the pin directly
   :header-rows: 1

   * - pin
     - hold required, slow
     - slack, slow
     - slack, fast
   * - ``A_ADDR`` (both macros)
     - 0.79 ns
     - -0.55 ns
     - -0.25 ns
   * - ``A_DIN`` (256x32)
     - 0.84 ns
     - -0.60 ns
     - -0.26 ns
   * - ``A_DIN`` (512x64)
     - 0.98 ns
     - -0.74 ns
     - -0.31 ns
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - 0.35 ns
     - -0.12 ns
     - -0.09 ns

Every input pin of every macro therefore needs 0.15 to 0.8 ns of added
delay at the slow corner and up to 0.31 ns at the fast one. The kit's
``sg13g2_dlygate4sd3_1`` gives 0.60 to 0.69 ns at slow and 0.26 to
0.28 ns at fast, about the same ratio as the two deficits, so a repair
sized for one corner leaves the other near zero and the flow's hold margin
must apply at both. The bill is about 43 pins a cube bank and 76 a
state bank (address, data and three enables, with the bit masks tied),
about 560 pins, plus the BIST port's pins, which are timed against the
same clock. We budget 600 delay cells (about 10,000 um2, 2% of the cell
count) and a hold margin in the flow's repair. The cells sit between the
address registers and the pins, where the setup slack is large, so the
fixed-latency paths of the specification lose nothing.

The SRAM's fast view is at -55 C while the cells' is at -40 C. The macro's
hold requirement shrinks as it gets faster, so the -55 C view slightly
understates the hold needed at -40 C. We expect the gap to be a few
percent of a 0.35 ns requirement, and we keep a hold margin of 0.1 ns in
the flow's repair at both corners to cover it. For the read data the
colder view gives the shorter clock to ``A_DOUT``, which is the
pessimistic side for hold.

Receive port
------------

``rx_data`` and ``rx_valid`` are valid from 5.5 ns after each edge of
``rx_clk`` at the pins until 1.0 ns after the next edge. Rising-edge flops
capture on ``rx_clk``. The kit has no falling-edge flop, so the falling
edge is captured by rising-edge flops on an inverted clock. The clock path
is the ``IOPadIn`` pad, the test clock mux (``sg13g2_mux2_2``), the
inverter (``sg13g2_inv_2``) for the falling-edge branch, then a root and a
leaf buffer. Each data input passes one ``sg13g2_dlygate4sd3_1`` beside its
pad. The ports are driven by ``sg13g2_buf_8`` as in the constraints.

.. list-table:: Cell delays on the receive paths (``sg13g2_io`` and ``sg13g2_stdcell``, slow and fast)
   :header-rows: 1

   * - cell
     - slow, rising
     - slow, falling
     - fast, rising
     - fast, falling
   * - ``IOPadIn``, pad to core
     - 0.11 ns
     - 0.67 to 0.69 ns
     - 0.045 ns
     - 0.27 to 0.28 ns
   * - ``mux2_2`` (test clock mux)
     - 0.20 ns
     - 0.28 ns
     - 0.085 ns
     - 0.12 ns
   * - ``inv_2`` (falling-edge branch)
     - 0.06 ns
     - 0.06 ns
     - 0.025 ns
     - 0.025 ns
   * - ``buf_8`` root and ``buf_4`` leaf
     - 0.30 ns
     - 0.28 ns
     - 0.12 ns
     - 0.12 ns
   * - ``dlygate4sd3_1``
     - 0.60 ns
     - 0.69 ns
     - 0.26 ns
     - 0.28 ns

The pad is slow on a falling input, and the falling-edge flops take their
clock through that falling arc. Their hold check pairs a rising data edge
(fast through the pad) with a falling clock edge (slow through it). The
design review's finding R5 put this as

    1.0 + 0.95 x 0.156 - 1.05 x 0.721 - 0.05 = 0.34 ns

for the mux, the inverter, the tree and the flop's hold. The timer
reproduces it: at the pad loads of this netlist (7 to 17 fF, a little below
the table's first load of 24 fF) the pad gives 0.107 ns rising and
0.674 ns falling, and the port drivers add 0.112 ns (data, early) and
0.134 ns (clock, late), which leaves 0.32 ns. The clock branch then takes
0.66 ns late (mux 0.30, inverter 0.07, root 0.13, leaf 0.16) and the flop's
hold is -0.12 ns, so hold fails by 0.22 ns without a delay cell. One
``dlygate4sd3_1`` (0.57 ns, early) brings it to +0.35 ns.

.. list-table:: Receive port slack (``scripts/budgets_timing.tcl``)
   :header-rows: 1

   * - check
     - slow
     - fast
   * - setup, rising-edge flops (data from the falling edge)
     - 6.15 ns
     - 6.79 ns
   * - setup, falling-edge flops (data from the rising edge)
     - 6.78 ns
     - 7.05 ns
   * - hold, rising-edge flops, with the delay cell
     - 1.06 ns
     - 1.00 ns
   * - hold, falling-edge flops, with the delay cell
     - 0.35 ns
     - 0.71 ns
   * - hold, rising-edge flops, no delay cell
     - 0.48 ns
     - 0.76 ns
   * - hold, falling-edge flops, no delay cell
     - -0.22 ns
     - 0.47 ns

Setup has over 6 ns to spare at every edge, so a second delay cell costs
nothing there. The hold margin of 0.35 ns is what the real tree may spend.
The stand-in has two buffers after the mux. Each further level costs about
0.15 ns at slow, so the capture flops must stay on a branch of their own,
two buffers deep, beside the pads.

The budget also depends on the transceiver's edge. The pad's falling delay
grows with the edge at its pin (from 0.68 ns at a 0.12 ns edge to 1.18 ns
at 1.2 ns in the Liberty's table), which delays the falling-edge capture
clock. With weaker drivers standing in for slower board edges:

.. list-table:: Falling-edge hold against the edge at the pins (slow corner)
   :header-rows: 1

   * - driver in the constraints
     - falling edge at the pin (20 to 80%)
     - hold slack
   * - ``sg13g2_buf_8`` (the constraints' own)
     - 0.14 to 0.16 ns
     - 0.35 ns
   * - ``sg13g2_buf_2``
     - 0.50 to 0.59 ns
     - 0.05 ns
   * - ``sg13g2_buf_1``
     - 0.99 to 1.17 ns
     - -0.42 ns

The board must therefore give ``rx_clk`` edges of 0.5 ns or faster at the
pins, or each receive input takes a second delay cell, which setup can
afford. The integration notes carry the first requirement.

Output port
-----------

``tx_clk`` is ``clk`` divided by 4, forwarded through an
``IOPadOut16mA``. The output registers load in the ``clk`` cycle in which
``tx_clk`` falls, so ``tx_data`` and ``tx_valid`` change half a ``tx_clk``
period (17.36 ns) before the rising edge at which the host samples them.
The host's budget is a 14 ns output delay against that rising edge, into
10 pF.

The pads drive 10 pF, above the Liberty's ``max_capacitance`` of 2.10 pF
(slow) and 6.50 pF (fast) but within the delay table, whose loads reach
15 pF. The timer interpolates, and sign-off holds the pads' outside pins to
the tables' range as listed macro pins.

.. list-table:: ``IOPadOut16mA`` into 10 pF (``sg13g2_io``)
   :header-rows: 1

   * - corner
     - rising
     - falling
     - edge at the pin
   * - slow_1p08V_3p0V_125C
     - 4.42 to 4.50 ns
     - 4.06 to 4.08 ns
     - 3.75 ns
   * - fast_1p32V_3p6V_m40C
     - 1.88 to 1.91 ns
     - 1.51 ns
     - 1.73 ns

Clock and data go through the same pad type into the same load, so the pad
delay cancels except for the derates (5% of 4.4 ns on each side).

.. list-table:: Output port slack (``scripts/budgets_timing.tcl``)
   :header-rows: 1

   * - check
     - slow
     - fast
   * - setup, without the multicycle pair
     - -6.34 ns
     - -5.92 ns
   * - setup, with the pair
     - 2.34 ns
     - 2.76 ns
   * - hold, with the pair
     - 16.55 ns
     - 16.78 ns

Without the pair the timer launches at the last ``clk`` edge before the
capturing ``tx_clk`` edge (26.04 ns for a capture at 34.72 ns), since it
does not see the load enable. The design review's finding R4 put this at
about -5.6 ns from the ideal edges alone (34.72 - 14 - 0.3 - 26.04). With
the flop's clock to Q, the scan-out mux and the pad's derates it is
-6.34 ns. The setup multicycle of 2 (start) moves the launch back to
17.36 ns, the ``clk`` edge at which ``tx_clk`` falls, which leaves
17.36 - 14 - 0.3 = 3.06 ns less the derates: 2.34 ns. The hold multicycle
of 3 (start) checks the next launch, at the following fall of ``tx_clk``,
against the same rising edge, which is the half period of hold. Both
figures match the constraints' pair for the tx ports.

JTAG
----

``tms`` and ``tdi`` are valid 20 ns after the rising edge of ``tck`` (20
MHz, 50 ns) and are captured at the next rising edge. ``tdo`` is launched
at the falling edge and is due 25 ns before the falling edge that follows,
which is the host's next rising edge.

.. list-table:: JTAG slack (``scripts/budgets_timing.tcl``)
   :header-rows: 1

   * - check
     - slow
     - fast
   * - ``tms`` setup
     - 29.0 ns
     - 29.4 ns
   * - ``tms`` hold (0 ns minimum input delay)
     - -0.17 ns
     - -0.10 ns
   * - ``tdo`` setup into 10 pF (``IOPadTriOut16mA``, 4.3 to 4.5 ns at slow)
     - 18.4 ns
     - 22.0 ns
   * - ``tdo`` hold
     - 3.24 ns
     - 1.26 ns

The inputs fail hold by the latency of the ``tck`` tree, because the board
may change ``tms`` and ``tdi`` right at the rising edge and the data pad's
rising arc is as fast as the clock pad's. The real TAP tree is deeper than
the stand-in's single buffer, so ``tms`` and ``tdi`` need 0.2 to 0.5 ns of
hold repair, by the flow or by a delay cell beside each pad as on the
receive port. Setup leaves room for either.

Frames and passes
-----------------

The specification's Throughput section gives the frame figures, and these
notes use them unchanged: 4,617 ``clk`` cycles for a frame to arrive,
6,144 for the passes at four lanes, at most 160 of fill, a sustained frame
period of 10,921 cycles and a shortest always-accepted spacing of 3,641
``rx_clk`` cycles (10,923 ``clk`` cycles). The passes take 6,144 of every
10,921 cycles, 56% of the power-virus run. The packet (at most 132 bytes,
528 ``clk`` cycles) is sent while the next frame arrives, because the
select buffer releases the data path once it has copied its 32 words.

Die and core
------------

The west edge holds the most pads: 16 ``rx_data``, ``rx_valid``,
``rx_clk``, IOVDD and IOVSS. Each is 80 um wide (``sg13g2_io.lef``), and
each supply pad gets a 5 um filler on either side, because the kit's
supply pads break its rules where they touch another pad.

.. list-table:: Die set by the pads (``scripts/budgets_floorplan.tcl``)
   :header-rows: 1

   * - item
     - um
   * - 20 pads of 80 um and three 5 um fillers
     - 1,615
   * - two corners (``sg13g2_Corner``, 180 um)
     - 360
   * - bond pad (70 um) and seal ring offset (70 um), on both sides
     - 280
   * - die
     - 2,255
   * - pad cells (180 um deep) and the core ring (33 um), on both sides
     - 426
   * - largest core the pads allow for
     - 1,549

The core is sized so that the cells take 53% of the area left free by the
macros, their halos and the monitor corner. The cell area is an estimate
until synthesis: 32,000 cells, of which 6,400 are flops (20%). A flop is
49.0 um2 (``sg13g2_dfrbpq_1``) and grows by 14.5 um2 when it is swapped for
its scan twin after the floorplan, which the floorplan must count before
the swap. The other cells average 9.8 um2, the mean of the kit's eight most
common small logic cells. That gives 656,000 um2, or 20.5 um2 a cell.

.. list-table:: Core area (``scripts/budgets_floorplan.tcl``)
   :header-rows: 1

   * - item
     - um2
   * - six ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 x 118.78 um
     - 296,931
   * - four ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um
     - 600,410
   * - 20 um halos around all ten
     - 300,632
   * - monitor corner, 249.60 x 249.48 um and a 10 um margin
     - 67,361
   * - cells at 53% (656,000 / 0.53)
     - 1,238,000
   * - core
     - 2,503,000

The square core is then 1,582 um, which steps up to 1,602.72 um because a
side must hold whole sites (0.48 um) and whole rows (3.78 um), a multiple
of 30.24 um. With the 353 um margin on each side the die is 2,309 um,
54 um more than the pads need. At this estimate the core area sets the die,
not the west edge. The pad ring sets it only if the cell area comes out
below about 0.87 times the estimate:

.. list-table:: Die against the cell area
   :header-rows: 1

   * - cell area
     - core
     - die
   * - 0.9 x estimate
     - 1,572 um
     - 2,278 um
   * - estimate
     - 1,603 um
     - 2,309 um
   * - 1.1 x estimate
     - 1,633 um
     - 2,339 um
   * - 1.2 x estimate
     - 1,663 um
     - 2,369 um

The halo area counts a full 20 um ring around every bank, although the
state column stands flush with the core's east and north edges, so the
estimate is slightly large. The floorplan script repeats this computation
on the synthesized netlist, and its figures replace these.

Utilization counts the routed cells. The scan netlist's 658,567 um2 grew by
12.4% to 740,056 um2 of routed cells in the fourth whole sign-off run, so
the floorplan sizes the core for 740,230 um2 at 53% of the free area, which
gives the frozen 1,610.40 x 1,614.06 um core and the 2,324.70 um die.
Placement's own repairs and the scan enable and reset trees take the first
part of that growth. The clock trees, hold buffers, repair behind the trees
and the ECO round add the rest, which was 5.3% of the placed cell area in
the seventh whole sign-off run (705,076 to 742,565 um2) and 5.0% in the
eighth (700,230 to 735,384 um2). We take 5%, so the placed design must fill
53% / 1.05 = 50.5% of the free area. The target check holds the placed
design to 50.5% and the final layout to 53%, each within one point.

Power and the first grid
------------------------

The static IR limit is 2% per rail at 1.25 times the power-virus power,
which is 1.6% of 1.2 V, 19.2 mV, at the virus power. The virus power is
taken over the pass window, in which every lane and the state banks are
busy. The estimate below uses the typical corner, where sign-off takes
power.

The energy of a flop, a clock leaf and an average logic cell come from the
timer's power engine on a sample netlist at 115.2 MHz, with 0.25
transitions a cycle on logic nets and flop inputs, and 25 um of wire and two
input pins on each output (``scripts/budgets_power.tcl``,
``sg13g2_stdcell`` typ_1p20V_25C). SRAM access energies are the clock
pin's ``internal_power`` for each access state in the SRAM Liberty
(typ_1p20V_25C). During a pass the cube reads one sample a cycle from one
bank, and each state bank reads and writes one cell word every 12 cycles.
No clock gating is assumed.

.. list-table:: Core power in the pass window (estimate, typical corner)
   :header-rows: 1

   * - part
     - basis
     - mW
   * - flops
     - 6,400 x 7.9 uW (mostly clock pin)
     - 50.4
   * - clock tree
     - 1.41 uW a flop at the leaves, one seventh more above
     - 10.3
   * - logic
     - 25,600 x 0.42 uW
     - 10.7
   * - cube reads
     - 26.0 pJ x 115.2 MHz
     - 3.0
   * - state banks
     - 4 x (68.9 + 80.0) pJ / 12 x 115.2 MHz
     - 5.7
   * - total
     -
     - 80

If every bank were written in every cycle instead, the SRAMs alone would
take 60 mW, so the access pattern matters more than the access energy.
Over a whole virus run (56% passes) the average is about 62 mW. The grid
script sizes for 150 mW, about twice this estimate.

At 80 mW the core draws 67 mA, 13.4 mA for each of the five VDD pads, and
16.7 mA at 1.25 times. The kit's pad files give no current rating, so the
pad's share is judged by the sign-off's drop alone.

.. list-table:: Sheet resistance (``sg13g2_tech.lef``, ``RESISTANCE RPERSQ``)
   :header-rows: 1

   * - layer
     - ohm/sq
   * - Metal1
     - 0.135
   * - Metal2 to Metal5
     - 0.103
   * - TopMetal1
     - 0.021
   * - TopMetal2
     - 0.0145

Sign-off takes these values. The flow platform's extraction rules give
Metal5 about a third more resistance a micron at minimum width, which
concerns signal delay, not the grid.

We model the top mesh as a sheet fed from the core ring. A square sheet
held at its edges under uniform load drops 0.0737 I Rs at its center.
Five pads feed the ring at points, which adds I Rs ln(side / 2 pad) /
(pi n) of spreading, 0.146 for n = 5 and a 1,603 um side, so the shape
factor is 0.220. Half the drop budget goes to the mesh, which then needs a
sheet of at most 0.65 ohm/sq. A mesh of straps of width w at pitch p on
both layers has sqrt(0.021 x 0.0145) p / w = 0.0175 p / w, which allows
10 um straps up to 374 um apart.

We take 10 um straps at 150 um on TopMetal1 (vertical) and TopMetal2
(horizontal), a VDD and a VSS strap in each pitch. That is the grid
script's cap, and it gives a sheet of 0.262 ohm/sq:

.. list-table:: Static drop at 80 mW (estimate, ``scripts/budgets_power.tcl``)
   :header-rows: 1

   * - part
     - mV
   * - top mesh, 10 um at 150 um
     - 3.9
   * - half the current drawn in the middle 400 um
     - 1.9
   * - Metal1 rail (0.44 um) between TopMetal1 straps
     - 0.09
   * - sum, of a 19.2 mV budget
     - 5.9 (0.49%)
   * - sum at 1.25 times
     - 0.61%

Metal5 straps over logic are not needed for drop at this power, but the
plan wants them for lateral conductance between the TopMetal1 straps. They
may take at most a quarter of the Metal5 tracks (0.42 um pitch): a VDD
and VSS pair every 20 um at 2.29 um each, or every 40 um at 4.79 um, and
such straps carry their share over 150 um with under 0.1 mV of drop. Over
the SRAMs 2.2 um Metal5 straps every 20 um cross the macros' upright
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). The grid as built
differs from this first sizing (120 um pitch, Metal5 mid-row over logic),
for the reasons that the power grid document gives.

The estimate leaves out:

* Where the pads actually are. None of the core's supply pads is on the
  west edge, the monitor corner takes grid beside the southwest pads, and
  the ring has its own resistance between the pads.
* The via stacks from Metal1 to TopMetal1. The technology LEF rates a cut
  at 20 ohm (Via1 to Via4), 4 ohm (TopVia1) and 2.2 ohm (TopVia2). A stack
  under a 10 um strap holds about 20 cuts a level and carries 15 uA, so it
  adds under 0.1 mV.
* The real distribution of the current, which the virus run's power map
  gives, and the glitch power that the run does not count.
* Current density, dynamic drop and decoupling.

The margin between 0.5% estimated and 1.6% allowed is what those items may
take. The virus IR map from sign-off replaces this estimate.

Spare cells
-----------

Metal fixes after tapeout need gates that are already in the base layers.
A typical fix inverts or gates a signal, selects between two, adds a term to
a sum of products, adds a parity bit, buffers a long net or holds a value
for one cycle. Each spare group therefore holds the cells below, 18 cells
and 221 um2.

.. list-table:: One spare group
   :header-rows: 1

   * - cell
     - count
     - use
   * - sg13g2_inv_2
     - 2
     - inversion, polarity fixes
   * - sg13g2_nand2_2, sg13g2_nor2_2
     - 2 each
     - gating, qualifying an enable
   * - sg13g2_nand3_1
     - 1
     - three-input gating
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - a term added to or taken from a sum of products
   * - sg13g2_mux2_1
     - 1
     - selecting between two sources
   * - sg13g2_xor2_1
     - 1
     - parity and sign fixes
   * - sg13g2_buf_4
     - 1
     - a long or heavily loaded net
   * - sg13g2_dfrbp_1
     - 1
     - one resettable register bit, or a pipeline stage
   * - sg13g2_tielo
     - 4
     - ties the group's 28 inputs, seven each, under the kit's fanout
       limit of 8
   * - sg13g2_tiehi
     - 1
     - a constant 1 for a fix

Every input of a spare gate or flop is tied low. The flop has its clock,
data and reset low, so it is held in reset with Q at 0, which is known in
the four-state check and from any random start. Outputs stay open. A fix
takes a load off a tie cell where it needs a constant.

A spare must not add a long wire to the path that it mends. We place the
groups so that every point of the standard-cell rows lies within 200 um of
a group, which is at most about 280 um of Manhattan wire. At the mean
0.15 fF/um of the routed release 1.0 layout (360.6 pF over 2,413 mm of
signal wire at the typical corner) that wire adds about 42 fF, and a
sg13g2_nand2_2 drives 47 fF in 0.17 ns at the slow corner with a 0.1 ns
input slew. A fix on a path with that much slack can use any group.

The groups are found by query on the placed rows. Points every 20 um along
every fifth row are the candidates, and rows stop at the macro halos and
the monitor corner, so no group can stand in a keep-out. A grid of 280 um
is laid over the core, each node moves to the nearest row point within
140 um, and the row point farthest from every group then gets a group of
its own until all points lie within 200 um. On the release 1.1 netlist this
gives 34 groups, 612 cells. That is 1.5% of the 39,500 placed logic cells
of release 1.0 and 1.9% of the 31,486 synthesized cells, within the usual 1
to 2%.

The groups are inserted after timing-driven global placement, so after the
scan stitch, and before placement's repairs. The cells and their tie nets
are dont_touch, so that no repair resizes, buffers or removes them. The
tree builder stops on a dont_touch register, so the spare flops are free
while the clock trees are built and marked again afterwards. They hang on
no clock and join neither a chain nor a tree. The target check counts spare
cells as standard cells in the utilization, and takes a spare flop out of
the scan coverage only when its clock pin is on a tie cell. The table of
spares by cell, region and unit is generated from the final DEF (Spare cell
table in the integration notes).

Speed grade 134.4 MHz
---------------------

Release 1.3 runs revision 2 at 134.4 MHz (7.4405 ns) on release 1.1's
die. Every path loses 1.24 ns against 115.2 MHz. These budgets were
derived from the kit's Liberty before the grade's first layout, with
``scripts/budgets_grade.tcl``, run as
``BUDGETS_CORNER=slow sta -no_init -exit scripts/budgets_grade.tcl`` and
again with ``fast``. Its netlist holds a state bank with the flops that
drive its inputs and take its read, the forwarded clock with and without a
delay cell after its divider, and ``spi_miso``, each into its pad at
10 pF, under the grade's clocks, uncertainty and 5% derates. Its clock is
ideal: the tree's insertion (2.8 ns at slow, 1.15 ns at fast) stands as a
latency on each register's clock pin, and the banks' clock pins are set
earlier by the skew under study. The derate on the tree itself is left
out there and added by hand below.

State bank reads
~~~~~~~~~~~~~~~~

Clock to ``A_DOUT`` of the 512x64 bank is 6.35 to 6.46 ns at slow into
the read flop alone, and up to 6.73 ns at the loads of the layout (7.06 ns
with the 5% late derate); with the scan flop's setup of 0.33 ns and the
0.3 ns uncertainty the read needs up to 7.69 ns of the 7.44 ns period.
Release 1.1 delays the read flops' clocks behind buffers, which takes the
time from the paths that leave those flops; at 134.4 MHz they have none
to give. The grade takes it from the banks' inputs instead: the clock
stage moves the banks' clock pins to an earlier branch of the tree.

.. list-table:: State bank at slow, banks' clock pins earlier than the flops by the skew
   :header-rows: 1

   * - check
     - skew 0
     - 0.4 ns
     - 0.75 ns
   * - read into the scan flop, setup
     - +0.07 ns
     - +0.47 ns
     - +0.82 ns
   * - ``A_ADDR`` setup
     - +7.41 ns
     - +7.01 ns
     - +6.66 ns
   * - ``A_MEN`` / ``A_WEN`` setup
     - +6.33 ns
     - +5.93 ns
     - +5.58 ns
   * - ``A_DIN`` setup
     - +7.67 ns
     - +7.27 ns
     - +6.92 ns
   * - ``A_ADDR`` hold, flop at the pin
     - -0.58 ns
     - -0.18 ns
     - +0.17 ns
   * - ``A_MEN`` / ``A_WEN`` hold
     - -0.10 ns
     - +0.30 ns
     - +0.65 ns
   * - ``A_DIN`` hold
     - -0.82 ns
     - -0.42 ns
     - -0.07 ns

The stand-in's read is better than the layout's by the load on
``A_DOUT`` (up to 0.3 ns with the derate) and by the derate on the tree:
the bank's branch and the flops' branch part above the split, and 5% late
on one and early on the other of 1.2 to 1.6 ns of unshared buffers takes
about 0.14 ns. A skew of 0.4 ns would leave the read at about zero. The
grade therefore aims the skew at 0.75 to 0.85 ns at slow, measured with
the banks' buffer in place, and splits the branch as close to the leaves
as that allows (``bank_clock_early_ns`` and ``bank_clock_late_ns`` in
the grade's settings); that leaves the read about +0.35 ns.

The skew is buffer delay, so it shrinks with the cells at the fast corner,
to about 0.32 ns:

.. list-table:: State bank at fast, banks 0.32 ns early
   :header-rows: 1

   * - check
     - skew 0
     - 0.32 ns
   * - ``A_ADDR`` hold
     - -0.26 ns
     - +0.06 ns
   * - ``A_MEN`` / ``A_WEN`` hold
     - -0.08 ns
     - +0.24 ns
   * - ``A_DIN`` hold
     - -0.34 ns
     - -0.02 ns
   * - read, setup
     - +4.54 ns
     - +4.86 ns

Setup into the banks keeps over 5.5 ns at either corner. Hold gains on
every pin, but ``A_DIN`` still misses at both corners and ``A_ADDR`` keeps
only 0.06 ns at fast, under the flow's hold margin of 0.1 ns, so the
address and data pins keep their delay cells and only the enables come
free. The hold repair at the macro inputs stays in the area budget. The
cube banks keep release 1.1's clocking: their read takes 5.13 to 5.44 ns
and leaves over 1.3 ns. ``A_BM`` is tied high in both wrappers and has no
timing. In mbist mode the BIST drives the same bank pins from the same
clock net, so the same skew holds there.

Output port at 134.4 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

The outputs change at the ``clk`` edge at which ``tx_clk`` falls, and the
host samples at the next rising edge of ``tx_clk``, half a period later:
14.88 ns, less the host's 14 ns, leaves 0.88 ns. The 0.3 ns uncertainty
and the 5% derates come off it, late on the data pad and early on the
clock pad (about 0.22 ns each at 4.4 to 4.5 ns into 10 pF); the pads are
the same type into the same load, but matching cannot cancel the derates.

.. list-table:: Output port (``scripts/budgets_grade.tcl``)
   :header-rows: 1

   * - check
     - slow
     - fast
   * - setup, divider straight to its pad
     - -0.06 ns
     - +0.31 ns
   * - setup, one ``sg13g2_dlygate4sd3_1`` after the divider
     - +0.49 ns
     - +0.55 ns
   * - hold, with the delay cell
     - +13.63 ns
     - +14.09 ns

Scaled from release 1.1's +2.34 ns at a 17.36 ns half period, the bare
port reads about -0.14 ns; the stand-in gives -0.06 ns before the tree's
derate. The launch cannot move, since the outputs must change in the cycle
in which ``tx_clk`` falls. One delay cell between the divider flop and the
``tx_clk`` pad (0.74 ns at slow, 0.70 ns after the early derate) moves the
forwarded clock's edges later by that much, for +0.49 ns of setup at
slow, while hold against the previous rising edge keeps over 13.6 ns. The
cell is an instance of its own in the grade's RTL (``u_tx_clk_delay``) and
is kept from the repairs by the grade's settings.

spi_miso at 134.4 MHz
~~~~~~~~~~~~~~~~~~~~~

MISO loads at most three ``clk`` edges after ``spi_sclk`` falls (two
synchronizer flops and the edge detector). With the 4-cycle minimum of
release 1.1 its pad path has one ``clk`` period, and into 10 pF it takes
the tree's insertion, the flop and the pad (about 4.5 ns): -0.73 ns at
slow with one period. No RTL change shortens it. The grade's
specification raises the minimum ``spi_sclk`` high and low time to 5
``clk`` cycles (37.2 ns), which gives the path two periods: +6.72 ns at
slow. The SPI inputs' own pad and wire delay to the first synchronizer
stage (bounded at 7.44 ns by the constraints, under 1 ns in the layout)
comes off the host's side of those two periods, and the slack covers it.
The constraint carries the multicycle with that reason, and the assertion
``miso_two_periods`` in the SPI slave checks in every testbench run that
no rising ``spi_sclk`` comes within two ``clk`` cycles of a change of
MISO.

Derivative with 256 range bins
------------------------------

The derivative (level ``humahuaca_256``) holds revision 2's function with
a range window of 256 bins. Its cube banks are six
``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.64 x 191.34 um) and its state
banks four ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (784.48 x 336.46 um).
It keeps the pad list, the monitor corner, the halos and the channels of
release 1.1 and gets a square die of its own. The layout stages are the
release's, with the derivative's settings (``flow/derivative_256.tcl``)
read last, and ``make d256-place`` builds them in ``build/d256/layout``.

Outline
~~~~~~~

The core is sized by release 1.1's rule. The routed cells, not the placed
ones, take 53% of the free area, because the trees, the hold buffers and
the ECO round add about 5% of cell area after placement. The floorplan
stage counts the netlist's standard cells, adds the growth of the plain
flops into their scan twins and then the 12.4% that release 1.1 grew from
the scan netlist to its routed cells:

.. list-table:: Outline of the derivative (floorplan stage, trial netlist)
   :header-rows: 1

   * - item
     - value
   * - standard cells of the netlist
     - 31,677 cells, 570,531 um2 (release 1.1: 31,445, 564,872 um2)
   * - growth of the scan flops
     - 95,278 um2
   * - routed cells, 12.4% over the scan netlist
     - 748,369 um2
   * - free area for them at 53%
     - 1,412,017 um2
   * - six 512x32 cube banks
     - 478,319 um2
   * - four 1024x64 state banks
     - 1,055,784 um2
   * - halos, the union of each column's halo boxes within the core
     - 260,704 um2
   * - monitor corner, 249.60 x 249.48 um and a 10 um margin
     - 67,361 um2
   * - core needed
     - 3,274,186 um2
   * - core, whole sites across and whole rows up
     - 1,809.60 x 1,810.62 um at (353.28, 355.32)
   * - die, square, with the release's margins
     - 2,521.26 um (the pads need 2,255 um)

Against release 1.1 the macros add 636,763 um2 and the halos 29,024 um2,
while the standard cells grow by 1.0%. The pads need less than the core
on every side, so the pad cells are spread over the edges with fillers.

The target check measures the placed design on the built layout, where
the free area is the core less the union of the halo boxes and the
monitor corner (1,408,415 um2). The placed cells, the scan enable and
reset trees, the 40 spare groups and placement's repairs included, take
709,949 um2 there, 50.4% against the 50.5% that leaves room for the
growth after placement. The floorplan's routed estimate comes to 53.1%
of the same area (748,369 um2).

The outline is frozen at this core. The derivative's settings give it as
a fixed core, so a later netlist changes the utilization but not the die.
The wider pin channels (Pin channels below) move banks within their
columns and leave the union of the halo boxes, and so the free area, as
it was. The frozen figures are:

.. list-table:: Frozen outline of the derivative
   :header-rows: 1

   * - item
     - value
   * - core
     - 1,809.60 x 1,810.62 um at (353.28, 355.32)
   * - die
     - 2,521.26 x 2,521.26 um, 6,356,752 um2 (the goal on ``die_area_um2``)
   * - free area
     - 1,408,415 um2
   * - placed cells (trial netlist)
     - 709,949 um2, 50.4%
   * - routed cells, estimate
     - 748,369 um2, 53.1%

Cells and area by unit
~~~~~~~~~~~~~~~~~~~~~~

The area by unit comes from the synthesis build that keeps the hierarchy
(``make d256-units``), which holds about 1.4% more cells than the flat
netlist. The banks and the monitor are taken out of their units.

.. list-table:: Standard cells by unit (synthesis with hierarchy kept)
   :header-rows: 1

   * - unit
     - derivative cells
     - derivative um2
     - release 1.1 cells
     - release 1.1 um2
   * - ``u_cordic``
     - 6,993
     - 101,511
     - 7,031
     - 101,336
   * - ``u_corrector``
     - 6,075
     - 81,842
     - 6,065
     - 81,618
   * - ``u_regs``
     - 2,398
     - 77,963
     - 2,301
     - 74,120
   * - ``u_unwrap`` (less its banks)
     - 3,659
     - 68,391
     - 3,590
     - 67,272
   * - ``u_select``
     - 1,971
     - 62,604
     - 1,961
     - 62,423
   * - ``g_lane[0]`` to ``g_lane[3]``
     - 2,978
     - 51,126
     - 2,959
     - 50,950
   * - ``u_rx_port``
     - 1,783
     - 37,371
     - 1,777
     - 37,202
   * - ``u_cube`` (less its banks)
     - 732
     - 17,678
     - 728
     - 17,432
   * - ``u_ingest``
     - 582
     - 11,156
     - 578
     - 11,003
   * - ``u_mbist``
     - 792
     - 10,668
     - 778
     - 10,427
   * - ``u_tracker``
     - 701
     - 9,926
     - 686
     - 9,759
   * - ``u_mon_count``, ``u_tap``, ``u_spi_slave``, ``u_tx_port``,
       ``u_sequencer``, ``u_resets``
     - 1,240
     - 22,068
     - 1,218
     - 21,949
   * - core glue (less the monitor)
     - 2,713
     - 26,634
     - 2,744
     - 26,807
   * - total
     - 32,617
     - 578,938
     - 32,416
     - 572,298

The flat netlist has 31,747 cells, 6,636 of them registers. Revision 2's
changes and the wider bin fields and addresses add a little in most units,
and the register file grows most, by 3,843 um2.

Macros and strips
~~~~~~~~~~~~~~~~~

The macro stage places the banks by query, as for the release. The cube
banks stand in one column of R0/MX pairs 80 um from the core's west edge,
centred in the height above the monitor corner. Each pair faces a shared
pin channel of 72 um (60 um in the release, see Pin channels below),
which the row grid widens to 73.26 um. The state banks stand in one
column flush with the core's east and north edges, in the same pairs
stacked downward, with channels of 75.56 um.

.. list-table:: Macro positions (``build/d256/layout/macros.rpt``, um)
   :header-rows: 1

   * - instance
     - x1
     - y1
     - x2
     - y2
     - orientation
   * - ``u_process_monitor``
     - 353.28
     - 355.32
     - 602.88
     - 604.80
     - R0
   * - ``u_cube.g_bank[0]``
     - 432.96
     - 691.74
     - 849.60
     - 883.08
     - MX
   * - ``u_cube.g_bank[1]``
     - 432.96
     - 956.34
     - 849.60
     - 1,147.68
     - R0
   * - ``u_cube.g_bank[2]``
     - 432.96
     - 1,168.02
     - 849.60
     - 1,359.36
     - MX
   * - ``u_cube.g_bank[3]``
     - 432.96
     - 1,432.62
     - 849.60
     - 1,623.96
     - R0
   * - ``u_cube.g_bank[4]``
     - 432.96
     - 1,644.30
     - 849.60
     - 1,835.64
     - MX
   * - ``u_cube.g_bank[5]``
     - 432.96
     - 1,908.90
     - 849.60
     - 2,100.24
     - R0
   * - ``u_unwrap.g_bank[0]``
     - 1,378.08
     - 1,825.74
     - 2,162.56
     - 2,162.20
     - R0
   * - ``u_unwrap.g_bank[1]``
     - 1,378.08
     - 1,413.72
     - 2,162.56
     - 1,750.18
     - MX
   * - ``u_unwrap.g_bank[2]``
     - 1,378.08
     - 1,054.62
     - 2,162.56
     - 1,391.08
     - R0
   * - ``u_unwrap.g_bank[3]``
     - 1,378.08
     - 642.60
     - 2,162.56
     - 979.06
     - MX

The cube column is 1,408.50 um tall and the state column 1,519.60 um.
That leaves these strips for the logic:

* The receive strip, 79.68 um between the core's west edge and the cube
  banks, 59.68 um of it rows.
* The middle strip between the columns, 528.48 um wide, of which
  488.48 um are rows between the two columns' halos, over the core's full
  height east of the monitor corner.
* The block south of the state column, 287.28 um high (267.28 um of rows),
  from the middle strip to the east edge.

The units need no regions. The lanes and the corrector settle in the
middle strip, the CORDIC and the unwrapper's shared stages on its east
side at the mouths of the state channels. The select buffer fills the
block south of the state column. The TAP, the SPI slave, the register file
and the BIST controller sit at the north end of the core, below their
pads. The output pads are spread along the east edge, so the registers of
``tx_data[3]`` to ``tx_data[7]`` stand at the east ends of the state
channels, as they did in release 1.1. Only the banks' read registers are
held in place, as described next.

Read registers
~~~~~~~~~~~~~~

Every SRAM output is registered by a flop at its pin, with no logic
between. The state bank read needs up to 8.41 ns of the 8.68 ns cycle at
the slow corner, which leaves no room for a buffer on the read. Left to
itself, the placer put the 448 read flops 78 to 456 um from their pins on
average, up to 931 um, because a flop anywhere between its pin and the
loads of its Q gives the same wire length. Placement's repair then
buffered up to 44 read nets of a bank.

The global placement stage therefore holds them. Where a level's settings
give ``read_register_rows`` and ``read_register_bits``, the flop on each
``A_DOUT`` pin, found through the pin's net, joins a group whose region
covers the rows of the pin channel nearest to the bank's pins and the
width of that many adjacent pins, split halfway between pins. The
derivative takes two rows and two pins (a box of 22.48 by 7.56 um for two
flops of 16.8 um), so the ten banks get 224 regions. A box per bank
still left flops up to 405 um along the bank and 12 read nets buffered,
and boxes of eight and four pins allowed 113 and 77 um. The release and
the grade set neither value and get the same databases and DEFs as
before. The regions stay with the database, and the clock stage holds
every load of a macro output in place.

.. list-table:: Read flops against their pins after placement (mean and
   largest distance from the pin to the flop's centre, um, and read nets
   with a buffer)
   :header-rows: 1

   * - bank
     - 60 um channels, no regions
     - buffered
     - regions of two pins
     - buffered
   * - cube 0
     - 78, 140
     - 0
     - 30, 58
     - 0
   * - cube 1
     - 86, 144
     - 0
     - 32, 45
     - 0
   * - cube 2
     - 151, 334
     - 8
     - 29, 47
     - 0
   * - cube 3
     - 106, 186
     - 0
     - 32, 60
     - 0
   * - cube 4
     - 236, 565
     - 14
     - 29, 58
     - 0
   * - cube 5
     - 456, 931
     - 19
     - 33, 57
     - 0
   * - state 0
     - 241, 519
     - 44
     - 33, 63
     - 0
   * - state 1
     - 245, 472
     - 39
     - 33, 60
     - 0
   * - state 2
     - 114, 304
     - 15
     - 32, 64
     - 0
   * - state 3
     - 195, 497
     - 34
     - 32, 60
     - 0

About 22 to 30 um of each distance is the halo and the rows across it;
along the bank a flop now stands at most 36 um from its pin. The placed
read slack (slow corner, ideal clocks, ``scripts/d256_trial_timing.tcl``)
gains the wire and the buffers, the same in the functional and the BIST
mode:

.. list-table:: Worst read slack after placement (ns)
   :header-rows: 1

   * - banks
     - 60 um channels, no regions
     - regions of two pins
   * - cube 0 to 5
     - 1.257, 1.255, 0.877, 1.237, 0.729, 0.496
     - 1.309, 1.309, 1.308, 1.301, 1.302, 1.303
   * - state 0 to 3
     - 0.149, 0.142, 0.143, 0.152
     - 0.367, 0.368, 0.366, 0.368

The read nets now have 1 ps of wire and no buffer. The worst placed slack
of ``clk`` rises from 0.142 to 0.366 ns and is still a state bank read,
which the early branch of the banks' clock pins serves after the clock
stage.

Pin channels
~~~~~~~~~~~~

With the read flops at their pins, a 60 um state channel has four rows
(11,862 um2), and the 128 read flops of its two banks take 8,128 um2 of
them. Each state bank also has 129 tie cells on its constant pins
(``A_BM``, ``A_BIST_BM`` and ``A_DLY``), which stood along the pins until
then. They found no room, and 386 of the 516 moved west of the column, so
their wires ran up to 780 um along the channels to the pins. The clock
stage's global route then overflowed at the channels' west mouths, and
the stage stopped. The cause is room in the channels, so the channels are
widened, by the derivative's ``macro_channel``:

.. list-table:: Pin channel width, with the read registers held (trial
   netlist; overflow of the clock stage's global route with every track,
   and the same route at the routing stage's reduced capacities)
   :header-rows: 1

   * - channel (um)
     - state channel rows
     - state channel density
     - tie cells west of the column
     - overflow, full capacity
     - overflow edges, reduced capacity
   * - 60
     - 4
     - 71.0%
     - 386
     - 7 edges, stage stops
     - not run
   * - 64
     - 5
     - 75.9%
     - 296
     - 1 edge, stage stops
     - not run
   * - 68
     - 6
     - 78.8%
     - 79
     - 0
     - 1,955
   * - 72
     - 8
     - 72.8%
     - 0
     - 0
     - 264
   * - 76
     - 9
     - 68.7%
     - 0
     - 0
     - 268

At 72 um each state channel has eight rows: two for each bank's read
flops and four for the tie cells, the output registers at the east ends
and the scan enable tree. The state channels then hold 72.8%, as in
release 1.1 (72.8%), and every tie cell stands in the column. The cube
channels, which share the setting, get eight rows too. Wider channels
gained no more at the reduced capacities. The columns grow by 34 um
(cube) and 30 um (state), the block south of the state column loses
30 um, and the free area does not change.

.. list-table:: Density by region after placement (``place_density.rpt``)
   :header-rows: 1

   * - region
     - 60 um channels, no regions
     - cells (um2)
     - rows (um2)
     - density
   * - middle strip
     - 51.5%
     - 464,726
     - 899,494
     - 51.7%
   * - south of the state column
     - 51.3%
     - 103,441
     - 207,658
     - 49.8%
   * - around the monitor corner
     - 49.8%
     - 41,221
     - 83,647
     - 49.3%
   * - receive strip
     - 44.7%
     - 34,196
     - 90,488
     - 37.8%
   * - cube channels
     - 70.2%
     - 25,536
     - 37,798
     - 67.6%
   * - state channels
     - 86.1%
     - 34,552
     - 47,465
     - 72.8%
   * - north of the cubes
     - 28.9%
     - 6,499
     - 23,724
     - 27.4%

.. figure:: figures/layout_d256_place.png

   The derivative's placed layout (``make d256-pictures``, trial netlist,
   72 um pin channels, read registers held).

Routability
~~~~~~~~~~~

The clock stage's global route with every track counted (Metal2 to
Metal5) has no overflow, and no edge without capacity at a bank's pin.
606 gcells reach full use of a layer without going over (499 with the
60 um channels), single gcells spread over the middle strip and the lower
state channel. The hot spot of the first arrangement at the west mouth
of the lower state channel, between banks 2 and 3, where a layer was in
full use over a stretch of gcells, is gone.

The same route at the routing stage's reduced capacities (Metal2 0.65,
Metal3 0.5, Metal4 and Metal5 0.15) leaves 264 overflowing edges, against
428 with the 60 um channels, 324 for release 1.1 and 779 for the grade,
both of which routed clean. 246 of them lie in the western 210 um of the
lower state channel and 17 at its mouth, about as many as there before
(264). The 103 in the upper state channel and the 61 elsewhere are gone.

.. figure:: figures/congestion_d256.png

   Global route after the clock stage, the fullest layer of each 7.2 um
   gcell, usage over capacity, from 0 (blue) to 1 (red); gcells that touch
   a macro are grey (``scripts/congestion_map.tcl`` and
   ``scripts/picture.py``, ``make d256-pictures``, trial netlist, 72 um
   pin channels).

Routed layout
~~~~~~~~~~~~~

The full pass (release 1.4 record) kept the frozen outline and the macro
arrangement, and its final layout gives these figures:

.. list-table:: The derivative's routed layout (sign-off run 2 and the own checks, release 1.4 record)
   :header-rows: 1

   * - figure
     - trial (placed)
     - routed
   * - standard cells, spares included
     - 709,949 um2 (748,369 um2 routed estimate)
     - 40,347 cells, 750,986 um2
   * - utilization of the free area (1,408,415 um2)
     - 50.4%
     - 53.3% (spares as cells, decap as fill)
   * - worst setup, slow, func and mbist
     - +0.366 ns (ideal clocks)
     - +0.723 ns (a prediction step of the unwrapper)
   * - worst hold, fast
     - not timed
     - +0.078 ns
   * - state read, cube read, state bank inputs (slow)
     - +0.366, +1.30, +3.99 ns
     - +0.939, +1.148, +2.818 ns
   * - state banks' lead over their read flops (slow, extracted)
     - 0.6 to 0.8 ns aimed
     - 0.719 to 0.778 ns
   * - core clock latency and skew (sign-off, slow)
     - none
     - 2.02 ns, 0.57 ns
   * - wire length
     - 2.18 m (half perimeter)
     - 2.53 m routed

The routing stage's reduced-capacity global route still shows its
overflow in the lower state channel (167 edges), and detailed routing
leaves no violation there, so the 72 um channels stand. The cells grew
5.8% from the trial's placement to the routed layout and came within
0.4% of the floorplan's routed estimate, so the utilization is 53.3%.

Low-power version
-----------------

The low-power version (release 1.5) keeps release 1.1's die, core, macro
positions and pad ring, so its budgets at the pins are the release's. Its
area and its closure differ.

Area
~~~~

The die is fixed by the package. The level's clock gates each root a
subtree of their own, and the tree builder balances the gated subtrees
against the free ones, so its clock tree is larger than the release's.
Against that, the level synthesizes by area (synthesis notes in
``tools/README.rst``), and its ECO round takes out the hold buffers that
its extracted layout no longer needs (``hold_recovery_keep_ns`` in
``flow/lowpower.tcl``; 868 of 2,146 buffers in the release 1.7.1 run). Its
routed cells take 53.6% of the free area, as the release's do (final target
checks of the release 1.7.1 run, ``make check-targets-lp`` and ``make
check-targets``).

Closure
~~~~~~~

The BIST compare of each state bank runs from the bank's read registers,
clocked one buffer late for the bank's read, through 64 compares to the
mismatch register. In the first layouts its cells stood in the pin
channels on both sides of a bank, with ``sg13g2_o21ai_1`` driving about
240 um of wire round the macro, and the path read -0.2 ns at the clock
stage's global route but -1.3 to -2.6 ns once extracted. The ECO round
repaired it to -0.09 to +0.19 ns, which was not enough in every run. The
four mismatch registers are now clocked behind two buffers of the read
registers' kind (``compare_skew_registers`` in the level's settings), and
the final layout needed no repair on that path. Hold keeps +0.079 ns at
the fast corner (release 1.7.1 run).

Open items
----------

* Every SRAM input needs hold repair at the slow corner, about 600 delay
  cells in all, and the flow must carry a hold margin for them.
* ``tms`` and ``tdi`` need 0.2 to 0.5 ns of hold repair.
* The receive port's hold holds only with board edges of 0.5 ns or faster
  at the pins, or with a second delay cell on each input.
* At the cell estimate the core area, not the west edge, sets the die.

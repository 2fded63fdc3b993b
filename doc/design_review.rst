Design review
=============

The plan was reviewed against the requirements before design work began,
and again after it by a second reading. Each row is a case that fails in
the plan as first written, the fix that the specification carries, and the
test or run that covers it. Test names are the bench runs (``+test=NAME``)
and the flow's stages.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 1,560 um core leaves about 220 um between the SRAM columns, which
       would need the data path at 120 to 140% density.
     - high
     - The data path takes an L: corrector and lanes in the middle strip,
       CORDIC, unwrapper and tracker south of the state column. Regions are
       sized from the first synthesis by module.
     - placement run of the trial netlist, density map and area by region
       (``runs/``)
   * - R2
     - In shift, the reset synchronizer flops and the SPI-issued reset bits
       are chain links, so a shifted 0 clears every chain.
     - high
     - In test mode every reset wrapper takes ``rst_n`` from its pad and
       SPI- and BIST-issued resets are gated off.
     - scan shift simulation of a flush pattern through all eight chains
   * - R3
     - The receive FIFO is split across two resets, so a reset of one side
       alone makes the other see 11 words in an 8-word FIFO, or delivers
       words accepted during reset.
     - high
     - The FIFO is reset as one unit in both domains, the write side opens
       only after a synchronized ready flag, and ingest waits for a slot-0
       header after any reset.
     - ``resets``, ``reset_min``
   * - R4
     - The output registers load with an enable, so the timer launches at
       the wrong ``clk`` edge and shows -5.6 ns on the tx ports. The output
       pads' Liberty limits lie below the 10 pF board load.
     - medium
     - A setup and hold multicycle pair from the output registers to the
       tx ports, backed by an assertion in ``tx_port`` that the outputs
       change only in the cycle in which ``tx_clk`` falls. The pads' outside
       pins are listed as macro pins.
     - assertion in every bench run, ``ddr``, sign-off slack on the tx ports
   * - R5
     - The receive pads are slow on a falling input, leaving about 0.34 ns
       of the 1.0 ns hold budget for the clock mux, the inverter and the
       tree. The budget netlist gives 0.32 ns, and -0.22 ns of hold at the
       falling-edge capture at the slow corner without a delay cell.
     - medium
     - A delay cell on each receive input beside its pad, which gives
       +0.35 ns at the slow corner and +0.71 ns at the fast one.
     - sign-off hold slack on ``rx_data`` and ``rx_valid``, both edges,
       both corners
   * - R6
     - The power virus idles the middle of the core for 43% of its run, so
       its average power understates the mid-core current.
     - medium
     - The specification states the sustained frame period, and the IR
       power is taken over the pass window that the workload marks with
       FIGURE lines.
     - ``workload``, sign-off power and IR with that window
   * - R7
     - At five lanes angles 16 to 19 wrap the state address onto live cells,
       and the fifth lane shortens no frame.
     - medium
     - ``LANES`` is 4, or 3 with the lanes beyond angle 15 masked. Five is
       not allowed.
     - an elaboration assertion on ``LANES``; ``workload`` compares every
       packet with the model
   * - R8
     - BIST leaves every state word at 0, so the next frame unwraps from
       phase 0 without a flag. A ``trst_n`` during a March element can drop
       ``A_BIST_EN`` in a cycle with a live write.
     - medium
     - BIST starts only with the data path idle, leaving it resets the
       data path and makes the next frame a restart frame, and an abort
       holds the memory enables low around the change of ``A_BIST_EN``.
     - ``bist``, the SRAM wrappers' assertion
   * - R9
     - ``IOPadOut16mA`` cannot release ``tdo``, so it would fight another
       device on the board's scan path.
     - low
     - ``tdo`` uses ``sg13g2_IOPadTriOut16mA``, enabled only in Shift-IR
       and Shift-DR.
     - ``tap`` checks the pad's enable in all 16 states
   * - S1
     - After an overrun, a frame's slot-1 header can arrive once the cube
       is free and be accepted, so slots of two transceiver frames are
       processed as one.
     - high
     - Acceptance is decided once per frame at its slot-0 header. After an
       overrun or a header error, ingest discards every word up to the
       next slot-0 header.
     - ``headers``
   * - S2
     - No mode timed the scan capture cycle, in which ``rx_clk`` flops run
       from ``clk``, so a skew between the two trees could fail good chips
       at scan test.
     - medium
     - The shift mode holds only ``test_mode`` at 1 and leaves ``scan_en``
       free, so capture and shift are both timed on the 50 ns ``clk``.
     - sign-off slack in mode ``shift``
   * - S3
     - Configuration written during a frame applied to some angles and
       not others, and the first frame after a change was undefined.
     - medium
     - Data-path settings are shadowed and become active together at the
       next accepted slot-0 header after a commit. That frame restarts the
       cell history.
     - ``spi``
   * - S4
     - A dropped frame doubled the measured phase step, so the tracker
       doubled the motion term and the stored velocity.
     - medium
     - Ingest derives the gap from the transceiver's frame numbers. The
       prediction uses velocity x gap and the measured velocity is the step
       scaled by 1/gap. A gap of 0 or over 4 restarts the history.
     - ``gap``
   * - S5
     - ``rst_n`` reset the TAP, which IEEE 1149.1 forbids, and broke a
       board's JTAG chain in mid-shift.
     - medium
     - The TAP is reset only by ``trst_n`` and by TMS. ``rst_n`` resets
       only the ``clk`` side of BIST and the monitor counter. ``trst_n``
       must be asserted at power up.
     - ``tap`` pulses ``rst_n`` in Shift-DR
   * - B1
     - Hold into every SRAM input fails at both corners by up to 0.74 ns,
       because the macros' hold times exceed a flop's clock-to-output. The
       SRAM fast view is at -55 C against -40 C for the cells.
     - medium
     - Hold repair in the flow with a margin of 0.1 ns into the macros, at
       both corners. About 600 delay cells are budgeted.
     - sign-off hold slack at the fast and slow corners
   * - B2
     - ``tms`` and ``tdi`` fail hold by up to 0.17 ns against the ``tck``
       tree latency with a 0 ns minimum input delay.
     - low
     - Hold repair on the two inputs in the flow.
     - sign-off hold slack on ``tms`` and ``tdi``
   * - B3
     - Receive hold depends on the board's edges: +0.05 ns with 0.5 ns
       edges and -0.42 ns with 1 ns edges.
     - medium
     - The interface requires edges of 0.5 ns or faster on ``rx_clk``,
       ``rx_data`` and ``rx_valid``, and the capture flops stay on a short
       branch beside the pads.
     - sign-off hold slack on the receive port with the SDC's driver
   * - B4
     - The plan expected the west pad edge to set the die, but the core at
       53% utilization needs 1,602.72 um, which gives a 2,313.36 um die
       against the 2,255 um that the pads need.
     - low
     - The die follows the core, sized by the floorplan script from the
       netlist's cell area with the growth that the clock trees and repair
       add. The frozen netlist gives a 1,610.40 by 1,614.06 um core and a
       2,324.70 um die.
     - the floorplan stage's report, checked by the target check in CI
       (53.0% on the routed layout of the seventh whole sign-off run)
   * - C1
     - The requirements' 10 pF board load was applied to every output, so
       ``spi_miso`` and ``tdo`` were held to a load that no one had stated
       for them.
     - low
     - The specification states 10 pF for each (Board loads), with its
       reason, and the constraints set it per port. ``tdo`` needs a
       tristate pad, whose own capacitance takes it to 10.25 pF, beyond
       the kit's tables, and that row stays open.
     - the sign-off's sdc and electrical checks (eighth whole sign-off)
   * - C2
     - ``scan_en`` reached the receive port's falling-edge flops through
       about 40 repair buffers in series, with 0.395 ns of setup left in
       shift, and its arrival spread over 7.2 ns at the slow corner.
     - medium
     - The placement stage builds two buffer trees on the pad's net, one
       for the falling-edge flops and one for the rest, found by query and
       kept from repair. Hold delay goes ahead of the rising tree's root
       only.
     - arrival spread in the ECO stage's timing report; sign-off shift
       slack (``runs/enable_reset_trees.rst``)
   * - C3
     - The flow's extraction put each bond pad's 1.6 pF on its port net, so
       the ECO round read -0.854 ns at ``spi_miso`` and repaired 349 nets
       for a miss that the sign-off did not see. The sign-off's platform
       Liberty read 0.18 ns better than the kit's.
     - medium
     - The ECO round repairs and reports on SPEFs extracted with the
       kit's rules at each RC corner, equal to the sign-off's. The
       sign-off names the kit's standard-cell Liberty.
     - flow against sign-off table, every mode and corner within 7 ps
       (``runs/eco_correlation.rst``)
   * - C4
     - The ``rst_n`` recovery into the receive port's ``fall_valid`` flop
       kept 0.037 ns in shift (-0.002 ns with the kit's Liberty), since
       hold cells on the pad net and repair chains behind the reset
       wrappers sat in a half-cycle path.
     - medium
     - Each of the four core reset wrappers drives a buffer tree built in
       placement and kept from repair.
     - sign-off shift recovery +1.330 ns (eighth whole sign-off)
   * - C5
     - The target check accepted 53% utilization within five points.
     - low
     - The final DEF is held to 53% and the placed design to 50.5% (the
       budgets' growth of 5%), each within one point, and the bad case
       must fail on utilization.
     - ``make check-targets`` and its case in CI
   * - C6
     - Mutant 107 (bank 3's write select stuck at 1) survived the bench.
     - low
     - The unwrapper asserts that every state-bank write is the
       write-back of that bank's read five cycles before. The mutants
       check strips assertions, and with four lanes the extra writes never
       change a word that is read, so the mutant stays listed.
     - ``write_back_of_own_read`` stops the mutant in the workload run
       with assertions on (``runs/mutant_107.rst``)
   * - C7
     - From random start values the reset runs failed at the first
       ``clk`` edge in 5 of 40 seeds, since ``rst_n`` fell at time 0 and a
       reset net that starts low has no falling edge.
     - medium
     - The testbench powers up with ``test_mode`` high, so every reset
       net follows ``rst_n``, and drops the resets after the simulator has
       settled. The bench's two reset runs start from random values.
     - ``resets`` and ``reset_min`` with random starts; ``make
       bench-random`` and its bad case (``runs/random_start.rst``)
   * - C8
     - Release 1.0 had no spare cells, so any logic fix after tapeout
       would need every mask again.
     - medium
     - 34 groups of 18 spare cells (NAND, NOR, inverters, AND-OR and
       OR-AND gates, a mux, an XOR, a buffer, a resettable flop and tie
       cells) are inserted after global placement, tied, dont_touch and
       outside the chains and trees, with every row point within 200 um of
       a group (budget notes, Spare cells).
     - ``make spares`` and ``spares-case`` on the final DEF; release 1.1
       sign-off (``runs/release_1_1.rst``)
   * - C9
     - Release 1.0 had no decap cells, so each ``clk`` edge of the virus
       drew its charge from the grid and the pads alone.
     - medium
     - 1,025 pF of the kit's decap cells, derived for a first droop of 10%
       of VDD, placed before detailed routing and weighted by the virus
       power per 40 um bin (power grid notes, Decoupling).
     - ``make decap`` and ``decap-case`` on the final DEF; DRC and LVS of
       the release 1.1 sign-off (``runs/release_1_1.rst``)
   * - E1
     - The metal-only change edits a rebuilt release 1.1 database. A tool
       or kit update, or another thread count, that moves one cell by one
       site still gives cells_moved = 0 against that rebuild, and the
       metal masks would be cut for a placement that is not on the wafers.
     - high
     - The digests of release 1.1's final layout (every instance with
       master, location and orientation, and the GDS layer by layer) are
       recorded with the change, and make stops before the change when the
       rebuild differs. A per-layer comparison of the two GDS lists the
       masks that change.
     - ``make rev2-digest`` and ``rev2-digest-case`` (one cell moved by one
       site) in ``make signoff``; ``make rev2-masks`` in the release 1.2
       record (``runs/release_1_2.rst``)
   * - E2
     - The slip term could lengthen the fixed six-cycle state pipeline if
       it came from the neighbor compare of cycle 3.
     - low
     - The term is taken from the cycle-4 registers ``decide_slip_down``
       and ``decide_slip_up`` (a NOR and a multiplexer on spares of group
       15), so the pipeline keeps its length.
     - sign-off setup slack at ``res_usable`` in func and mbist at the slow
       corner, before and after the change (``runs/release_1_2.rst``)
   * - E3
     - n could carry the previous frame's count into a frame with no
       usable reference.
     - medium
     - n is defined from the frame's first cell result, usable or not
       (specification, Tracker), as the tracker's count register does.
     - ``references`` run: four used, then all slipped, all weak and a
       restart frame, byte 2 of each packet against the model of both
       revisions
   * - E4
     - Rerouting whole nets and the router's own antenna repair break a
       closed, metal-only layout: neighbours are moved, and diodes are
       cells.
     - medium
     - Only the 51 nets whose pins change lose their wires. The router
       holds every other net as a special net and may cure antennas only
       by layer changes and bridges; the held nets take release 1.1's
       wires again, and a comparison of the two DEFs lists the nets that
       differ.
     - [frozen] goals of ``humahuaca_rev2`` (cells added, removed, moved
       and resized 0, nets rerouted at most 51); ``route_diff.py``; sign-off
       antenna and slack of revision 2
   * - E5
     - Equivalence against the resynthesized netlist alone would carry a
       synthesis fault, or a synthesis of the release 1.1 sources, into
       both sides.
     - medium
     - The revision's sign-off runs equiv against the resynthesized
       netlist and rtl against the patched RTL, make checks the netlist's
       source stamp against the patched copy, and the cone comparison
       searches release 1.1 for merged registers before mapping.
     - sign-off equiv and rtl of ``humahuaca_rev2``; ``make
       rev2-stamp-case``; the merged-register search in the map report
   * - F1
     - ``spi_miso`` has one 7.44 ns period for a pad path of about 8.3 ns
       (tree insertion, flop, pad into 10 pF) at 134.4 MHz.
     - high
     - The grade's specification raises the minimum ``spi_sclk`` high and
       low time to 5 ``clk`` cycles (37.2 ns, at most 13.4 MHz; 10 MHz
       rated), which gives MISO two periods; the grade's constraints carry
       the multicycle with that reason and the assertion
       ``miso_two_periods`` checks it in every bench run.
     - sign-off slack of ``humahuaca_134`` on ``spi_miso`` (func, mbist,
       slow); the ``spi,revision`` run at 7.4405 ns; budget notes,
       spi_miso at 134.4 MHz
   * - F2
     - The output port misses by about 0.14 ns at 134.4 MHz with release
       1.1's budget: half of a 29.76 ns period less 14 ns, the uncertainty
       and the pads' derates.
     - high
     - One ``sg13g2_dlygate4sd3_1`` between the ``tx_clk`` divider and its
       pad in the grade's RTL, kept from the repairs by the grade's
       settings; derived in the budget notes before the first layout.
     - sign-off slack of ``humahuaca_134`` on ``tx_data*`` and
       ``tx_valid`` at every corner; budget notes, Output port at 134.4
       MHz
   * - F3
     - A utilization bound of 56% would relax the requirements' 53% on a
       die that cannot grow.
     - medium
     - The grade keeps 53% within one point on the own check; an excess
       would be a listed miss.
     - ``make check-targets-g134`` on the grade's final DEF (release 1.3
       record)
   * - F4
     - The planned bank skew keeps the macro hold cells, and at 0.4 ns
       leaves the state bank read at about zero after the derate on the
       unshared branches.
     - low
     - The clock stage aims the banks' skew at 0.75 to 0.85 ns at slow,
       measured with their buffer in place, from the deepest net of the
       branch that gives it, and keeps the hold repair at the macro
       inputs.
     - sign-off setup at the state bank read flops (slow, func and mbist)
       and hold at the bank inputs (fast); hold cells and skew in the
       release 1.3 record
   * - F5
     - The testbench of release 1.3 sends no frames at the grade's shortest
       frame spacing (3,341 ``rx_clk`` cycles).
     - low
     - The ``gap`` run sends four frames in a row at the shortest spacing
       that is always accepted at the run's clock, from the frame's words,
       the passes and the fill (3,341 cycles at 7.4405 ns, 3,641 at 8.6806
       ns); each must be accepted with no overrun and its packet checked.
     - the ``gap`` run of ``humahuaca_134`` (release 1.3.1 record)
   * - G1
     - The ``bist`` run of release 1.3 fails at 7.4405 ns: ``RX_DROPS``
       reads 1 after a BIST run behind frame 72 where the testbench expects
       0, because at this clock BIST ends while the frame still arrives.
       The expectation held for one clock ratio only.
     - high
     - The reference model takes the rule of the data-path reset on
       leaving BIST, and the run places frame 72 from the latest cycle in
       which BIST can begin, so that the count is the same for every cycle
       in which the reset can start (1 at 7.4405 ns, 0 at 8.6806 ns). A
       directed case puts slot-0 headers in the hold, at the counted edge
       and at the first open edge, after a finished and an aborted run.
     - the ``bist`` run of all three levels; ``make fifo-mutants`` at both
       clocks (release 1.3.1 record)
   * - G2
     - The specification said that words are dropped and counted while the
       FIFO's read side is in reset, and did not clear ``RX_DROPS`` and
       ``RX_ERRORS`` when BIST ends. Both sides are held together, and the
       data-path reset on leaving BIST is ``dp_reset``'s, which clears
       them, so a word in the hold is lost and not counted.
     - medium
     - The specification gives the receive port's timing after an issued
       reset and after BIST (section Clocks, resets and modes), the BIST
       run's cycle counts (section Memory BIST), and the clearing of both
       counters when BIST ends (section Registers); the interface notes
       list each outcome.
     - the directed case of the ``bist`` run
   * - G3
     - The timing views of release 1.3 read the input checks up to 9 ps
       pessimistic at the slow corner (7.1 ps at ``rx_data[10]``, past the
       read-back's 5 ps step).
     - low
     - The pads' library is read first when a view is written, so that the
       view takes the pads' slew thresholds at its pins.
     - ``make views-g134`` (release 1.3.1 record)
   * - D1
     - The derivative's core was sized so that the first synthesis's placed
       cells take 53% of the free area. Release 1.1's cells grew 5.3% from
       placement to routing (705,076 to 742,565 um2), so with the
       derivative's fixed area of about 1,864,900 um2 a core of 1,787.5 um
       (1,330,332 um2 free) leaves the routed cells at about 55.8%, outside
       53% within one point on a die that its limits then lock.
     - high
     - The outline follows release 1.1's rule (specification, Floorplan):
       the routed cells take 53% of the free area, counted from the
       netlist's area with the scan-flop growth and then 12.4%, and the
       placed design sits at about 50.5%. With release 1.1's areas that is
       about 1,400,200 um2 free, a core of about 1,807 um and a die of
       about 2,521 um.
     - the outline derivation in the run record Derivative trial (placed
       50.4%), then the release 1.4 record: the ``die_area_um2`` goal
       passes in the derivative's sign-off, and the own utilization check
       on its final layout reads 53.3% (``make check-targets-d256``)
   * - D2
     - Two columns of three cube banks leave no middle strip: the 80 um
       receive strip, two 416.64 um cube columns, 60 um of halos and the
       784.48 um state column take 1,758 um of a 1,807 um core, which
       leaves about 50 um for the corrector, lanes, CORDIC and unwrapper,
       about 60% of the cells. The single-column heights of the plan were
       those of banks with a channel each, not of the R0/MX pairs that the
       floorplan script builds.
     - low
     - The two-column fallback is dropped. The cube banks stand in one
       column of R0/MX pairs, 3 x (2 x 191.34 + 60) + 2 x 20 = 1,368 um
       (about 1,670 um with the monitor corner), and the state column of
       R0/MX pairs is 2 x (2 x 336.46 + 60) + 20 = 1,486 um, both within
       the core, with one middle strip of about 480 um between them.
     - the derivative's placed trial (run record Derivative trial, middle
       strip 528.48 um), then the release 1.4 record: the routed layout
       with the same macro positions, signed off on every check but
       release 1.1's two rows
   * - L1
     - Gates that open only on the entering valid bit or on a bank's turn
       leave flags set and lose writes: the lane hold's valid bits, the
       unwrapper's ``busy`` and ``frame_done``, a state bank's address,
       which also takes the select buffer's reads, and the tracker's
       per-cell ``sum`` and ``count``.
     - medium
     - Only data registers are gated. Valid and last bits, request
       enables, ``busy``, done flags and per-cell accumulators stay on the
       free clock, and each gate's terms are taken from its registers'
       writes and listed in the specification (section Low-power version).
       A bank's address gate opens on every term of the bank's memory
       enable.
     - the locked bench on the level's RTL (every run) and in gate
       simulation; the twelve named mutants that close each new gate,
       each caught in both simulators (``make lp-mutants``); the
       unwrapper's bank-access assertions
   * - L2
     - Gating the BIST controller would freeze its synchronizers, so the
       BIST instruction would do nothing.
     - medium
     - No synchronizer and no register that feeds one sits behind a gate.
       The BIST controller's synchronizers, ``start_last``,
       ``abort_last`` and ``status_tgl`` stay on the free clock, and only
       its march, request and compare registers are gated by
       ``bist_busy``.
     - the locked bench's ``bist`` and TAP runs; the March C- run from the
       TAP on the level's final netlist (``make netsim-lp``); the
       structural check that no synchronizer or synchronizer source is
       clocked through a gate, which fails on a netlist with one gated
       (``make sync-gates-lp sync-gates-lp-bad``)
   * - L3
     - The plan named asynchronous resets as gate terms and missed the
       synchronous clears, such as ingest's return to SEARCH on
       ``bist_busy`` or a receive reset.
     - medium
     - No asynchronous reset enters an enable. Each enable is the OR of
       its registers' synchronous writes. Ingest's state register, which
       the clear writes, stays on the free clock, and every register
       behind its gate is written only with a word from the FIFO.
     - the locked bench's reset runs (receive reset in a fill, data-path
       reset, BIST exit) on the level's RTL and netlist; the project's
       comparison of revision 2's RTL with the level's RTL (``make
       lp-equiv``)
   * - L4
     - Some power candidates rested on premises that are false in the
       sign-off's window: the receive side is idle there, the SRAM
       wrappers already raise their enables only on an access, the
       sequencer's counters step every pass cycle, and the breakdown was
       release 1.0's.
     - low
     - The candidates are ranked from the level's own power table on
       revision 2's layout with the sign-off's activity. The SRAM read
       registers and the receive FIFO's storage are gated, the SRAM
       enables and the sequencer are left as they are.
     - the power table by unit and class (``doc/power_table.rst``, ``make
       power-table``) and its before and after figures in the release 1.5
       record
   * - T1
     - With ``scan_en`` timed at 20 ns after the rising edge, the 17
       falling-edge chain heads already see it low in the vector before
       the capture edge and take ``rx_data`` at that vector's falling edge,
       while the FIFO and ``pair_error`` take pad values at the capture
       edge. After it ``scan_en`` is high again, so what the heads took is
       never unloaded and every pattern miscompares.
     - high
     - Capture is three vectors: ``clk`` low while ``scan_en`` falls, one
       ``clk`` pulse with ``scan_en`` low, ``clk`` low while ``scan_en``
       rises. The heads take the capture vector's receive inputs at its
       falling edge in the model and in the replay, and the two extra
       vectors count in the test time.
     - the replay of every pattern of each level on its final netlist with
       the STIL file's own timing (``make patterns-replay-LEVEL``)
   * - T2
     - The faults that only shifting detects (scan flops' clock, scan
       data and scan enable pins, the tree, the gates' clock pins, the test
       clock mux, the scan enable trees, the scan-out multiplexers) look
       unused or blocked to the capture model and would be called
       redundant, about a fifth of all faults.
     - high
     - A class of its own, detected by the chain test, credited by fault
       simulation of the chain test through shift: every machine's shift
       from the reset pulse, or for a fault on one flop's inputs the proof
       that a matching unload would leave the faulty machine equal to the
       good one. The clock gates' latches count among the shared shift
       controls, so a gate's test input stuck at 0 is simulated there too.
       A shift fault that the chain test cannot see, because the flop's
       functional input carries the same 0011 phase as its scan input or
       takes unknown SRAM read data, is simulated over the first 16 scan
       patterns' slices and counts as detected by the scan patterns. One
       that they still see in unknown bits alone runs over the program
       from its start (setup, chain test, the patterns in order); a known
       wrong bit there counts as detected by that pattern, marked
       ``program`` in the fault list, and the cross-check replays that
       prefix for it.
     - the generator's chain-test simulation in each level's run and the
       cross-check's chain-test sample (``make patterns-crosscheck-LEVEL``)
   * - T3
     - A search under the test constraints proves blocked faults redundant
       (the TAP's flops held in reset, the test multiplexers' functional
       branches, the read registers' data pins), and an unused rule that
       stops at macro pins drops the logic in front of the SRAMs, 2 to 3%
       of all faults, the whole margin around the 95% aim.
     - high
     - Tied, unused and redundant are proven with ``test_mode``,
       ``trst_n``, ``scan_en`` and ``rst_n`` free, the macros', monitor's
       and other flops' outputs set at will and every macro input
       observed. Every other blocked fault stays in the denominator as not
       detected, classed by the first relaxation of the test setup that
       gives it a test.
     - the class table by cause of each level (``coverage.rpt``, README)
       and the cross-check's sample of undetected and untestable faults
   * - T4
     - Forcing one input of a cell in the simulator sticks the whole net,
       so a wrong claim on one pin can pass the cross-check on the easier
       net fault.
     - medium
     - Each sampled fault is injected in a netlist copy with that one pin
       tied. A pin fault called undetected on a net whose stem fault is
       detected must pass the program, and the copy with the net tied must
       fail.
     - the cross-check samples and its bad case (``make patterns-bad-LEVEL``)
   * - T5
     - An undetected fault passes only after every strobe of the program,
       and 50 whole replays of about 1,000 patterns of about 810 vectors
       did not fit 30 minutes at any rate measured before.
     - medium
     - The rate is measured on the released capture bench first. A
       detected sample replays only its pattern's slice, the undetected
       sample replays in slices that each start with their own load, and
       both runs are timed against 30 minutes each.
     - the run times in the release 1.6 record
   * - P1
     - With ``tck`` held low while BIST runs or a monitor window counts,
       ``BIST_STATUS`` and ``MON_COUNT`` read 0 for ever, because the TAP
       cleared its stale mark only when ``tck`` sampled the result flag low.
     - high
     - The BIST controller and the monitor counter return the level of the
       request toggle once they hold that request's result, and the TAP
       captures the word while the levels agree. No ``tck`` edge is needed
       during the run or the window.
     - the ``bist`` and ``monitor`` runs, which hold ``tck`` low through a
       BIST run and through two windows
   * - P2
     - A word of slot 2 with ``rx_valid`` at one edge is dropped, slot 2
       completes with the next frame's slot-0 header as its last sample,
       that packet leaves as good and the next frame is lost uncounted.
     - high
     - The port writes a marker of the lost word into the FIFO, and ingest
       takes a marker inside an accepted frame as a header error at once.
     - the ``headers`` run (sample 200 of slot 2) and the ``ddr`` run
       (a word lost in slot 1)
   * - P3
     - ``CONTROL.commit`` written in the cycle of a slot-0 acceptance is
       copied into that frame, which is not a restart frame, and is
       cleared.
     - high
     - Ingest passes its copy decision with the acceptance, the copy
       follows it, and a commit written in the acceptance cycle stays
       pending.
     - the ``headers`` run, which sweeps the commit's last SCLK edge over
       nine ``clk`` cycles around an acceptance
   * - P4
     - A restart that a frame's gap causes is carried past that frame when
       it is abandoned, so the next frame restarts every cell.
     - medium
     - Only a commit is carried to the next accepted frame.
     - the ``headers`` run (a frame with gap 0 abandoned, then gap 1)
   * - P5
     - ``trst_n`` clears the request toggles as it sets the TAP reset, and
       the two cross into ``clk`` through separate synchronizers, so a
       finished result can read 12'h002 and a counting window stops or not
       by the number of earlier updates.
     - medium
     - The requests and the window word are reset by ``rst_n`` through a
       synchronizer in ``tck``, with the ``clk`` side that takes them, and
       never by a TAP reset.
     - the ``monitor`` run (``trst_n`` during a window after one update)
       and the ``bist`` run (a result read after ``trst_n``); the race of
       the two synchronizers itself is not reproduced by a zero-delay
       simulation

RTL structure
=============

The chip ``humahuaca`` holds the pads and one instance of ``core``. Every
unit is a module of its own file under ``rtl/``. Shared types and
parameters are in ``humahuaca_pkg``. All units run on ``clk`` unless
noted. Resets are active low, asserted asynchronously and released
synchronously by the reset wrappers. Streams are valid-qualified and carry
no back pressure, except the packet byte stream. A unit that gates its
clock has an input ``scan_en``, which drives the gate's test enable.

Timing of the data path
-----------------------

Cycle 0 is the cycle in which the sequencer's registered read request
(``rd_en``, bank, address) is presented to the cube. The bank reads at the
edge that ends cycle 0 (the bank read), the data is captured at the pin at
the next edge, and the bank multiplexer is registered at the one after:
``smp_valid`` is high in cycle 3. The corrector's output register holds the
sample in cycle 5, and the lanes capture it at the end of cycle 5, which is
5 cycles after the bank read. The state pipeline reads a cell's word, unwraps
and writes it back in at most 6 cycles.

Units and interfaces
--------------------

.. list-table::
   :header-rows: 1

   * - module
     - ports (direction, width)
   * - ``rx_port``
     - in: ``rx_clk_p`` (rising capture clock), ``rx_clk_n`` (inverted,
       falling capture), ``rx_data[15:0]``, ``rx_valid``, ``wr_rst_n``
       (rx_clk domain), ``clk``, ``rd_rst_n``. out (clk): ``word_valid``,
       ``word[31:0]``, ``rx_ready``, ``rx_drops[15:0]``,
       ``rx_errors[15:0]``. Event counters run in Gray code in rx_clk and
       cross like the FIFO pointers.
   * - ``ingest``
     - in: ``word_valid``, ``word``, ``enable``, ``bist_busy``,
       ``dp_idle``, ``commit_pending``. out: ``wr_en``, ``wr_bank[2:0]``,
       ``wr_addr[7:0]``, ``wr_data[31:0]``, ``frame_accept`` (pulse at the
       accepted slot-0 header), ``frame_complete`` (pulse),
       ``frame_info`` (``frame_info_t``, stable from frame_complete until
       the next frame_complete), ``filling``, ``frames[15:0]``,
       ``overruns[15:0]``, ``header_errors[15:0]``
   * - ``cube``
     - six ``sram_256x32``. in: write port as above, ``rd_en``,
       ``rd_bank[2:0]``, ``rd_addr[7:0]``, ``rd_tag`` (``smp_tag_t``),
       ``bist`` (``bist_req_t``, shared), out: ``smp_valid``,
       ``smp_data[31:0]``, ``smp_tag``, ``bist_dout[6][31:0]``
   * - ``sequencer``
     - in: ``frame_complete``, ``bist_busy``, ``table_busy`` (the first
       read of a frame waits for the corrector's table). out: ``rd_en``,
       ``rd_bank``, ``rd_addr``, ``rd_tag``, ``passes_busy``
   * - ``corrector``
     - in: ``smp_valid``, ``smp_data``, ``smp_tag``, ``cal[12][15:0]``,
       ``motion[15:0]``, ``motion_ready``, ``frame_accept``. It latches a
       table request at ``frame_accept`` and computes the twelve phasors
       once ``motion_ready`` is high, starting at least one cycle after the
       pulse so that a commit's new ``cal`` is used. out: ``x_valid``,
       ``x_re[15:0]``, ``x_im[15:0]``, ``x_tag``, ``table_busy``
   * - ``lane #(INDEX)``
     - in: ``x_valid``, ``x_re``, ``x_im``, ``x_tag``. out:
       ``beam_valid``, ``beam_re[20:0]``, ``beam_im[20:0]``,
       ``beam_angle[3:0]``, ``beam_bin[6:0]``, ``beam_last`` (last bin of
       the last pass)
   * - ``cordic``
     - in: the lanes' beams (arrays of LANES). out: ``cell_valid``,
       ``cell_phase[15:0]``, ``cell_amp[15:0]``, ``cell_angle[3:0]``,
       ``cell_bin[6:0]``, ``cell_last``
   * - ``unwrap``
     - four ``sram_512x64``. in: cell stream, ``frame_info``,
       ``amp_threshold[15:0]``, ``sel_rd_en``, ``sel_rd_angle[3:0]``,
       ``sel_rd_bin[6:0]``, ``bist`` (shared). out: ``res_valid``,
       ``res_angle``, ``res_bin``, ``res_u[15:0]``, ``res_usable``,
       ``frame_done`` (pulse after the last write-back), ``sel_rd_valid``,
       ``sel_rd_word[63:0]``, ``state_idle``, ``bist_dout[4][63:0]``
   * - ``tracker``
     - in: result stream, ``refs[4]`` (``cell_sel_t``), ``frame_done``.
       out: ``motion[15:0]``, ``motion_ready`` (level: M of the last
       finished frame is final)
   * - ``select``
     - in: ``frame_done``, ``frame_info``, ``sels[32]`` (``cell_sel_t``),
       state read port. out: ``pkt_valid``, ``pkt_byte[7:0]``,
       ``pkt_ready`` (in), ``select_busy``
   * - ``tx_port``
     - in: packet byte stream. out: ``tx_clk_q``, ``tx_valid_q``,
       ``tx_data_q[7:0]`` (registers that drive the pads)
   * - ``spi_slave``
     - in: ``spi_sclk``, ``spi_cs_n``, ``spi_mosi`` (raw). out:
       ``spi_miso``, ``reg_wr``, ``reg_rd``, ``reg_addr[6:0]``,
       ``reg_wdata[15:0]``; in: ``reg_rdata[15:0]``
   * - ``regs``
     - the register map, shadow and active copies, ``commit_pending``,
       the reset requests ``rx_reset_req`` and ``dp_reset_req`` (one-cycle
       pulses), ``active`` (``config_t``)
   * - ``tap``
     - tck domain. ``tck``, ``tms``, ``tdi``, ``trst_n``, out ``tdo``,
       ``tdo_en``; toward clk: ``bist_start_tgl``, ``bist_abort_tgl``,
       ``tap_reset`` (level), ``mon_window[15:0]``, ``mon_window_tgl``;
       from clk: ``bist_status[11:0]``, ``bist_status_tgl``,
       ``mon_count[15:0]``, ``mon_valid``, ``mon_count_tgl``
   * - ``mbist``
     - in: the TAP's toggles and ``tap_reset``, ``dp_idle``; out:
       ``bist_busy``, ``bist_exit`` (pulse), ``cube_bist``,
       ``state_bist`` (``bist_req_t``), ``status[11:0]``; in: each
       bank's ``bist_dout``
   * - ``mon_count``
     - in: ``mon_out`` (asynchronous), ``mon_window``, its toggle; out:
       ``mon_enable``, ``count[15:0]``, ``valid``
   * - ``resets``
     - in: ``rst_n`` (pad), ``test_mode``, ``rx_reset_req``,
       ``dp_reset_req``, ``bist_exit``, ``clk``, ``rx_clk_p``; out:
       ``sys_rst_n``, ``dp_rst_n``, ``fifo_rd_rst_n`` (clk),
       ``fifo_wr_rst_n`` (rx_clk)

``dp_idle`` is high when the sequencer, the state pipeline and the select
buffer have finished the last frame (``!passes_busy && state_idle &&
!select_busy``). The cube is free, for ingest's acceptance, when
``dp_idle`` is high.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - holds
   * - ``sram_256x32``, ``sram_512x64``
     - the macro, ``A_DLY`` and bit masks tied high, the ``A_DOUT`` flop at
       the pin, the BIST port, an assertion on the ``A_BIST_EN`` rule
   * - ``clock_gate``
     - ``sg13g2_slgcp_1`` (test enable opens it in shift)
   * - ``clock_mux``, ``clock_inverter``
     - ``sg13g2_mux2_2`` and ``sg13g2_inv_2`` on clock nets
   * - ``sync_2ff``
     - two flops, the first stage of a crossing
   * - ``reset_sync``
     - asynchronous assert, two-flop release, test-mode bypass
   * - ``hold_delay``
     - ``sg13g2_dlygate4sd3_1`` on a receive input
   * - ``pad_input``, ``pad_output``, ``pad_tristate``
     - ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA``,
       ``sg13g2_IOPadTriOut16mA``
   * - ``scan_out_mux``
     - ``sg13g2_mux2_1`` that puts a scan chain's tail on ``tx_data``
       when ``test_mode`` is 1; its scan input is tied low in RTL and
       wired to the chain by the scan stitch

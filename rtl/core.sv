// Core of the tracker: data path, control, test units and the process monitor.
module core
  import humahuaca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        rx_clk,
  input  logic        rx_valid,
  input  logic [15:0] rx_data,
  output logic        tx_clk,
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  output logic        tdo_en
);

  // CLOCKS AND RESETS
  logic rx_clk_p;
  logic rx_clk_n;
  logic sys_rst_n;
  logic dp_rst_n;
  logic fifo_rd_rst_n;
  logic fifo_wr_rst_n;

  // RECEIVE AND INGEST
  logic        word_valid;
  logic        word_lost;
  logic [31:0] word;
  logic        rx_ready;
  logic [15:0] rx_drops;
  logic [15:0] rx_errors;
  logic        wr_en;
  logic [2:0]  wr_bank;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic        frame_accept;
  logic        frame_commit;
  logic        frame_complete;
  frame_info_t frame_info;
  logic        filling;
  logic [15:0] frames;
  logic [15:0] overruns;
  logic [15:0] header_errors;

  // PASSES
  logic        rd_en;
  logic [2:0]  rd_bank;
  logic [7:0]  rd_addr;
  smp_tag_t    rd_tag;
  logic        passes_busy;
  logic        smp_valid;
  logic [31:0] smp_data;
  smp_tag_t    smp_tag;
  logic        x_valid;
  logic [15:0] x_re;
  logic [15:0] x_im;
  smp_tag_t    x_tag;
  logic        table_busy;

  logic [LANES-1:0]       beam_valid;
  logic [LANES-1:0][20:0] beam_re;
  logic [LANES-1:0][20:0] beam_im;
  logic [LANES-1:0][3:0]  beam_angle;
  logic [LANES-1:0][6:0]  beam_bin;
  logic [LANES-1:0]       beam_last;

  logic        cell_valid;
  logic [15:0] cell_phase;
  logic [15:0] cell_amp;
  logic [3:0]  cell_angle;
  logic [6:0]  cell_bin;
  logic        cell_last;

  // CELL STATE, TRACKER AND PACKET
  logic        res_valid;
  logic [3:0]  res_angle;
  logic [6:0]  res_bin;
  logic [15:0] res_u;
  logic        res_usable;
  logic        frame_done;
  logic        state_idle;
  logic [15:0] motion;
  logic        motion_ready;
  logic        sel_rd_en;
  logic [3:0]  sel_rd_angle;
  logic [6:0]  sel_rd_bin;
  logic        sel_rd_valid;
  logic [63:0] sel_rd_word;
  logic        pkt_valid;
  logic [7:0]  pkt_byte;
  logic        pkt_ready;
  logic        select_busy;
  logic        dp_idle;

  // CONFIGURATION
  logic        reg_wr;
  logic        reg_rd;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        enable;
  logic        commit_pending;
  logic        rx_reset_req;
  logic        dp_reset_req;
  config_t     active;

  // TEST
  logic        bist_start_tgl;
  logic        bist_abort_tgl;
  logic        tap_reset;
  logic [15:0] mon_window;
  logic        mon_window_tgl;
  logic        bist_busy;
  logic        bist_exit;
  bist_req_t   cube_bist;
  bist_req_t   state_bist;
  logic [11:0] bist_status;
  logic        bist_status_tgl;
  logic [CUBE_BANKS-1:0][31:0]  cube_dout;
  logic [STATE_BANKS-1:0][63:0] state_dout;
  logic        mon_enable;
  logic        mon_out;
  logic [15:0] mon_count_value;
  logic        mon_valid;
  logic        mon_count_tgl;

  // RECEIVE CLOCK
  // In test mode the receive domain shifts on clk with the rest of the core.
  clock_mux u_rx_clock_mux (
    .clk_func  (rx_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk_p)
  );

  clock_inverter u_rx_clock_inverter (
    .clk   (rx_clk_p),
    .clk_n (rx_clk_n)
  );

  // RESETS
  resets u_resets (
    .clk           (clk),
    .rx_clk_p      (rx_clk_p),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rx_reset_req  (rx_reset_req),
    .dp_reset_req  (dp_reset_req),
    .bist_exit     (bist_exit),
    .sys_rst_n     (sys_rst_n),
    .dp_rst_n      (dp_rst_n),
    .fifo_rd_rst_n (fifo_rd_rst_n),
    .fifo_wr_rst_n (fifo_wr_rst_n)
  );

  // RECEIVE PORT
  rx_port u_rx_port (
    .rx_clk_p   (rx_clk_p),
    .rx_clk_n   (rx_clk_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .wr_rst_n   (fifo_wr_rst_n),
    .clk        (clk),
    .rd_rst_n   (fifo_rd_rst_n),
    .word_valid (word_valid),
    .word_lost  (word_lost),
    .word       (word),
    .rx_ready   (rx_ready),
    .rx_drops   (rx_drops),
    .rx_errors  (rx_errors)
  );

  // INGEST
  ingest u_ingest (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .word_valid     (word_valid),
    .word_lost      (word_lost),
    .word           (word),
    .enable         (enable),
    .bist_busy      (bist_busy),
    .dp_idle        (dp_idle),
    .commit_pending (commit_pending),
    .rx_flush       (!fifo_rd_rst_n),
    .wr_en          (wr_en),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .frame_accept   (frame_accept),
    .frame_commit   (frame_commit),
    .frame_complete (frame_complete),
    .frame_info     (frame_info),
    .filling        (filling),
    .frames         (frames),
    .overruns       (overruns),
    .header_errors  (header_errors)
  );

  // RANGE CUBE
  cube u_cube (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .wr_en     (wr_en),
    .wr_bank   (wr_bank),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_bank   (rd_bank),
    .rd_addr   (rd_addr),
    .rd_tag    (rd_tag),
    .bist      (cube_bist),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .smp_tag   (smp_tag),
    .bist_dout (cube_dout)
  );

  // SEQUENCER
  sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .frame_complete (frame_complete),
    .bist_busy      (bist_busy),
    .table_busy     (table_busy),
    .rd_en          (rd_en),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_tag         (rd_tag),
    .passes_busy    (passes_busy)
  );

  // CORRECTOR
  corrector u_corrector (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_tag      (smp_tag),
    .cal          (active.cal),
    .motion       (motion),
    .motion_ready (motion_ready),
    .frame_accept (frame_accept),
    .x_valid      (x_valid),
    .x_re         (x_re),
    .x_im         (x_im),
    .x_tag        (x_tag),
    .table_busy   (table_busy)
  );

  // ANGLE LANES
  for (genvar index = 0; index < LANES; index++) begin : g_lane
    lane #(
      .INDEX (index)
    ) u_lane (
      .clk        (clk),
      .rst_n      (dp_rst_n),
      .scan_en    (scan_en),
      .x_valid    (x_valid),
      .x_re       (x_re),
      .x_im       (x_im),
      .x_tag      (x_tag),
      .beam_valid (beam_valid[index]),
      .beam_re    (beam_re[index]),
      .beam_im    (beam_im[index]),
      .beam_angle (beam_angle[index]),
      .beam_bin   (beam_bin[index]),
      .beam_last  (beam_last[index])
    );
  end

  // CORDIC
  cordic u_cordic (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .beam_valid (beam_valid),
    .beam_re    (beam_re),
    .beam_im    (beam_im),
    .beam_angle (beam_angle),
    .beam_bin   (beam_bin),
    .beam_last  (beam_last),
    .cell_valid (cell_valid),
    .cell_phase (cell_phase),
    .cell_amp   (cell_amp),
    .cell_angle (cell_angle),
    .cell_bin   (cell_bin),
    .cell_last  (cell_last)
  );

  // UNWRAPPER
  unwrap u_unwrap (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .cell_valid    (cell_valid),
    .cell_phase    (cell_phase),
    .cell_amp      (cell_amp),
    .cell_angle    (cell_angle),
    .cell_bin      (cell_bin),
    .cell_last     (cell_last),
    .frame_info    (frame_info),
    .amp_threshold (active.amp_threshold),
    .sel_rd_en     (sel_rd_en),
    .sel_rd_angle  (sel_rd_angle),
    .sel_rd_bin    (sel_rd_bin),
    .bist          (state_bist),
    .res_valid     (res_valid),
    .res_angle     (res_angle),
    .res_bin       (res_bin),
    .res_u         (res_u),
    .res_usable    (res_usable),
    .frame_done    (frame_done),
    .sel_rd_valid  (sel_rd_valid),
    .sel_rd_word   (sel_rd_word),
    .state_idle    (state_idle),
    .bist_dout     (state_dout)
  );

  // TRACKER
  tracker u_tracker (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .res_valid    (res_valid),
    .res_angle    (res_angle),
    .res_bin      (res_bin),
    .res_u        (res_u),
    .res_usable   (res_usable),
    .refs         (active.refs),
    .frame_done   (frame_done),
    .motion       (motion),
    .motion_ready (motion_ready)
  );

  // SELECTED CELLS
  select u_select (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .frame_done   (frame_done),
    .frame_info   (frame_info),
    .sels         (active.sels),
    .sel_rd_en    (sel_rd_en),
    .sel_rd_angle (sel_rd_angle),
    .sel_rd_bin   (sel_rd_bin),
    .sel_rd_valid (sel_rd_valid),
    .sel_rd_word  (sel_rd_word),
    .pkt_valid    (pkt_valid),
    .pkt_byte     (pkt_byte),
    .pkt_ready    (pkt_ready),
    .select_busy  (select_busy)
  );

  assign dp_idle = !passes_busy && state_idle && !select_busy;

  // OUTPUT PORT
  // The port runs on the system reset, so tx_clk keeps running through a
  // data-path reset. The select buffer is reset then and sends no bytes.
  tx_port u_tx_port (
    .clk        (clk),
    .rst_n      (sys_rst_n),
    .pkt_valid  (pkt_valid),
    .pkt_byte   (pkt_byte),
    .pkt_ready  (pkt_ready),
    .tx_clk_q   (tx_clk),
    .tx_valid_q (tx_valid),
    .tx_data_q  (tx_data)
  );

  // SPI AND REGISTERS
  spi_slave u_spi_slave (
    .clk       (clk),
    .rst_n     (sys_rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .reg_wr    (reg_wr),
    .reg_rd    (reg_rd),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  regs u_regs (
    .clk            (clk),
    .rst_n          (sys_rst_n),
    .scan_en        (scan_en),
    .reg_wr         (reg_wr),
    .reg_rd         (reg_rd),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .frame_commit   (frame_commit),
    .frame_busy     (filling || !dp_idle),
    .bist_busy      (bist_busy),
    .rx_ready       (rx_ready),
    .frames         (frames),
    .overruns       (overruns),
    .header_errors  (header_errors),
    .rx_drops       (rx_drops),
    .rx_errors      (rx_errors),
    .motion         (motion),
    .enable         (enable),
    .commit_pending (commit_pending),
    .rx_reset_req   (rx_reset_req),
    .dp_reset_req   (dp_reset_req),
    .active         (active)
  );

  // TEST ACCESS PORT
  tap u_tap (
    .tck              (tck),
    .tms              (tms),
    .tdi              (tdi),
    .trst_n           (trst_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .tdo              (tdo),
    .tdo_en           (tdo_en),
    .bist_start_tgl   (bist_start_tgl),
    .bist_abort_tgl   (bist_abort_tgl),
    .tap_reset        (tap_reset),
    .mon_window       (mon_window),
    .mon_window_tgl   (mon_window_tgl),
    .bist_status      (bist_status),
    .bist_status_tgl  (bist_status_tgl),
    .mon_count        (mon_count_value),
    .mon_valid        (mon_valid),
    .mon_count_tgl    (mon_count_tgl)
  );

  // MEMORY BIST
  mbist u_mbist (
    .clk            (clk),
    .rst_n          (sys_rst_n),
    .bist_start_tgl (bist_start_tgl),
    .bist_abort_tgl (bist_abort_tgl),
    .tap_reset      (tap_reset),
    .dp_idle        (dp_idle),
    .bist_busy      (bist_busy),
    .bist_exit      (bist_exit),
    .cube_bist      (cube_bist),
    .state_bist     (state_bist),
    .cube_dout      (cube_dout),
    .state_dout     (state_dout),
    .status         (bist_status),
    .status_tgl     (bist_status_tgl)
  );

  // PROCESS MONITOR
  process_monitor u_process_monitor (
    .enable  (mon_enable),
    .clk_out (mon_out)
  );

  mon_count u_mon_count (
    .clk            (clk),
    .rst_n          (sys_rst_n),
    .mon_out        (mon_out),
    .mon_window     (mon_window),
    .mon_window_tgl (mon_window_tgl),
    .mon_enable     (mon_enable),
    .count          (mon_count_value),
    .valid          (mon_valid),
    .count_tgl      (mon_count_tgl)
  );

endmodule

// Idle stimulus for the power report, with the chip configured as for the workload and no frames.
`timescale 1ns/1ps

module power_idle_tb;
  import humahuaca_model::*;

  // CLOCKS
  // clk and rx_clk run as in the testbench, and tck stays low.
  real clk_period = 8.6806;
  real rx_period = 26.0417;
  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(rx_period / 2.0);
      rx_clk = 1'b1;
      #(rx_period / 2.0);
      rx_clk = 1'b0;
    end
  end

  // PINS
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        rx_valid = 1'b0;
  logic [15:0] rx_data = 16'h0000;
  wire         tx_clk;
  wire         tx_valid;
  wire  [7:0]  tx_data;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b1;

  humahuaca dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_clk    (rx_clk),
    .rx_valid  (rx_valid),
    .rx_data   (rx_data),
    .tx_clk    (tx_clk),
    .tx_valid  (tx_valid),
    .tx_data   (tx_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  `include "bench_tasks.svh"

  // WORKLOAD CONFIGURATION
  // The workload run's writes in its order, so that the same seed gives the
  // same calibration and threshold.
  function automatic logic [15:0] workload_selection(input int i);
    if (i < 8) return cell_select(1, (3 * i) % 16, 0);
    if (i < 16) return cell_select(1, (3 * i + 1) % 16, 127);
    if (i < 20) return cell_select(1, (5 * i) % 16, 126);
    if (i < 24) return cell_select(1, (5 * i + 2) % 16, 1);
    return default_selection(i);
  endfunction

  task automatic configure_workload();
    frame_t first;
    humahuaca_ref plan;
    for (int c = 0; c < CHANNELS; c++) begin
      spi_write(REG_CAL0 + 7'(c), 16'($urandom));
    end
    for (int i = 0; i < SELECTED; i++) begin
      spi_write(REG_SEL0 + 7'(i), workload_selection(i));
    end
    for (int i = 0; i < REFERENCES; i++) begin
      spi_write(REG_REF0 + 7'(i), cell_select(1, 4 * i + 1, 20 + 30 * i));
    end
    scene_random(first);
    plan = new();
    plan.shadow_cal = model.shadow_cal;
    plan.reg_write(REG_CONTROL, CTRL_ENABLE | CTRL_COMMIT);
    plan.run_frame(first, 8'd100);
    spi_write(REG_AMP_THRESHOLD, plan.cell_amp[0][0]);
    spi_write(REG_CONTROL, CTRL_ENABLE | CTRL_COMMIT);
  endtask

  // WINDOW MONITORS
  bit in_window = 1'b0;
  int clk_rises = 0;
  int rx_clk_rises = 0;
  int rx_valid_rises = 0;
  int rx_data_changes = 0;
  int tck_edges = 0;
  int spi_changes = 0;
  int tx_valid_rises = 0;

  always @(posedge clk) if (in_window) clk_rises++;
  always @(posedge rx_clk) if (in_window) rx_clk_rises++;
  always @(posedge rx_valid) if (in_window) rx_valid_rises++;
  always @(rx_data) if (in_window) rx_data_changes++;
  always @(tck) if (in_window) tck_edges++;
  always @(spi_sclk or spi_cs_n or spi_mosi) if (in_window) spi_changes++;
  always @(posedge tx_valid) if (in_window) tx_valid_rises++;

  // RUN
  // The window opens once the commit has settled and closes after
  // window_ns. The FRAMES register, read on both sides of it, must not
  // move. +inject=frame sends a frame inside the window, which the check
  // must refuse.
  initial begin
    int seed;
    real settle_ns;
    real window_ns;
    string vcd_file;
    string inject;
    bit dumping;
    realtime start;
    realtime stop;
    logic [15:0] frames_before;
    logic [15:0] frames_after;
    frame_t samples;
    seed = 1;
    settle_ns = 5000.0;
    window_ns = 20000.0;
    inject = "";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    void'($value$plusargs("inject=%s", inject));
    dumping = $value$plusargs("power_vcd=%s", vcd_file);
    void'($urandom(seed));

    power_up();
    configure_workload();
    spi_read(REG_FRAMES, frames_before);
    #(settle_ns);

    start = $realtime;
    if (dumping) begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
    end
    in_window = 1'b1;
    if (rx_valid !== 1'b0 || tck !== 1'b0 || spi_cs_n !== 1'b1) begin
      fail($sformatf("pins at the window's start: rx_valid %b tck %b spi_cs_n %b", rx_valid, tck, spi_cs_n));
    end
    if (inject == "frame") begin
      #(1000.0);
      scene_random(samples);
      queue_frame(samples, 8'd100, 1);
      #(window_ns - 1000.0);
    end else begin
      #(window_ns);
    end
    in_window = 1'b0;
    stop = $realtime;
    if (dumping) begin
      $dumpflush;
      $dumpoff;
    end

    spi_read(REG_FRAMES, frames_after);
    $display("FIGURE idle_start_ns %0.3f", start);
    $display("FIGURE idle_end_ns %0.3f", stop);
    $display("window: %0d clk and %0d rx_clk rising edges, %0d tck edges, %0d rx_valid rises, %0d rx_data changes,",
             clk_rises, rx_clk_rises, tck_edges, rx_valid_rises, rx_data_changes);
    $display("  %0d SPI pin changes, %0d tx_valid rises, FRAMES %0d before and %0d after",
             spi_changes, tx_valid_rises, frames_before, frames_after);
    if (clk_rises < int'(window_ns / clk_period) - 1 || rx_clk_rises < int'(window_ns / rx_period) - 1) begin
      fail("clk or rx_clk stopped in the window");
    end
    if (rx_valid_rises != 0 || rx_data_changes != 0) begin
      fail("rx_valid or rx_data moved in the window");
    end
    if (tck_edges != 0) begin
      fail("tck moved in the window");
    end
    if (spi_changes != 0 || tx_valid_rises != 0) begin
      fail("the SPI pins or tx_valid moved in the window");
    end
    if (frames_after !== frames_before) begin
      fail($sformatf("FRAMES went from %0d to %0d, so a frame was accepted in the window", frames_before,
                     frames_after));
    end
    if (errors == 0) begin
      $display("IDLE PASS");
    end else begin
      $display("IDLE FAIL");
      $error("idle window with %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2.0e6);
    $display("BENCH ERROR: watchdog expired");
    $display("IDLE FAIL");
    $error("watchdog");
    $finish;
  end

endmodule

// March C- memory BIST of the stitched netlist, started and read through the TAP pins.
`timescale 1ns/1ps

module bist_netlist_tb;

  // The core clock of release 1.1 and revision 2; a speed grade gives its
  // own as +period_ns.
  function automatic real clk_period_arg();
    real period = 8.6806;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction
  real CLK_PERIOD = clk_period_arg();
  localparam real RX_PERIOD = 26.0417;
  localparam real TCK_PERIOD = 50.0;
  localparam int RELEASE_DEEPEST_BANK = 512;  // release 1.1 and revision 2
  localparam int MARCH_OPS_PER_WORD = 10;
  localparam realtime BIST_LIMIT_NS = 400_000.0;

  // CLOCKS
  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tck = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // PINS
  logic        rst_n = 1'b0;
  logic        trst_n = 1'b0;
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
  logic        test_mode = 1'b0;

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

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
  endfunction

  `include "jtag_tasks.svh"

  // A level with deeper banks gives its own depth as +deepest_bank.
  function automatic int deepest_bank_arg();
    int depth = RELEASE_DEEPEST_BANK;
    void'($value$plusargs("deepest_bank=%d", depth));
    return depth;
  endfunction
  int DEEPEST_BANK = deepest_bank_arg();

  // RUN
  initial begin
    logic [31:0] idcode;
    logic [31:0] expected_idcode;
    logic [11:0] status;
    realtime started;
    int polls;
    int run_cycles;

    expected_idcode = 32'h14855001;
    void'($value$plusargs("idcode=%h", expected_idcode));

    // RESETS
    #200;
    rst_n = 1'b1;
    jtag_trst(100.0);
    repeat (20) @(posedge clk);

    jtag_read_idcode(idcode);
    if (idcode !== expected_idcode) begin
      fail($sformatf("IDCODE %h, expected %h", idcode, expected_idcode));
    end

    bist_status(status);
    if (status !== 12'h000) begin
      fail($sformatf("BIST_STATUS %h before the start, expected 000", status));
    end

    // MARCH C- FROM THE TAP
    bist_start();
    started = jtag_update_time;
    polls = 0;
    status = '0;
    while (status[1:0] == 2'b00 && $realtime - started < BIST_LIMIT_NS) begin
      bist_status(status);
      polls++;
      if ($isunknown(status)) begin
        fail($sformatf("BIST_STATUS %b has unknown bits", status));
        break;
      end
    end
    run_cycles = int'(($realtime - started) / CLK_PERIOD);
    $display("BIST_STATUS %h after %0d reads, %0d clk cycles after the start", status, polls, run_cycles);
    if ($test$plusargs("deepest_bank=")) begin
      $display("March C- on a deepest bank of %0d words: at least %0d clk cycles", DEEPEST_BANK,
               DEEPEST_BANK * MARCH_OPS_PER_WORD);
    end

    if (status[1:0] == 2'b00) begin
      fail($sformatf("BIST neither done nor aborted after %0.1f us", BIST_LIMIT_NS / 1000.0));
    end
    if (polls < 2) begin
      fail("BIST done at the first read after its start, so the march did not run");
    end
    if (run_cycles < DEEPEST_BANK * MARCH_OPS_PER_WORD) begin
      fail($sformatf("BIST done within %0d clk cycles, fewer than the %0d operations of March C-", run_cycles,
                     DEEPEST_BANK * MARCH_OPS_PER_WORD));
    end
    if (status !== 12'h001) begin
      fail($sformatf("BIST_STATUS %h: done %b aborted %b fail %b, expected done alone", status, status[0],
                     status[1], status[11:2]));
    end

    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

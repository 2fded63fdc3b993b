// Four-state check that no output of the stitched netlist is unknown after the shortest resets.
`timescale 1ns/1ps

module xcheck_tb;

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
  localparam realtime RST_LENGTH = 100.0;
  localparam realtime TRST_LENGTH = 50.0;
  localparam realtime SETTLE = 2.0;          // cell models have no delay, so this only covers the bench
  localparam int CHECK_CYCLES = 3000;
  localparam real SPI_HALF_PERIOD = 50.0;    // 10 MHz
  localparam logic [6:0] REVISION_ADDRESS = 7'h0A;

  // CLOCKS
  // They start unrelated, as after power-up, with every flop unknown.
  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #3.1;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #7.7;
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  initial begin
    #11.3;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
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
  int reported = 0;

  function automatic void fail(input string message);
    errors++;
    if (reported < 20) begin
      reported++;
      $error("%s", message);
    end
  endfunction

  `include "jtag_tasks.svh"

  // OUTPUT CHECKS
  // tdo must float outside Shift-IR and Shift-DR, since no board pull is
  // modelled here. jtag_state is the state entered at the last rising tck
  // edge, and tdo follows it only from the falling edge on, so tdo is
  // checked while tck is low.
  bit checking = 1'b0;
  realtime check_start;

  function automatic void check_outputs(input string when);
    if ($isunknown({tx_clk, tx_valid, tx_data, spi_miso})) begin
      fail($sformatf("%s: tx_clk %b tx_valid %b tx_data %b spi_miso %b", when, tx_clk, tx_valid, tx_data,
                     spi_miso));
    end
    if (tck === 1'b0 && (tap_drives_tdo(jtag_state) ? $isunknown(tdo) : tdo !== 1'bz)) begin
      fail($sformatf("%s: tdo %b in TAP state %s", when, tdo, jtag_state.name()));
    end
  endfunction

  always @(posedge clk or negedge clk) begin
    if (checking) begin
      #(SETTLE);
      check_outputs("clk edge");
    end
  end

  always @(negedge tck) begin
    if (checking) begin
      #(SETTLE);
      check_outputs("tck fall");
    end
  end

  always @(tx_clk or tx_valid or tx_data or spi_miso) begin
    if (checking && $isunknown({tx_clk, tx_valid, tx_data, spi_miso})) begin
      fail($sformatf("output change: tx_clk %b tx_valid %b tx_data %b spi_miso %b", tx_clk, tx_valid, tx_data,
                     spi_miso));
    end
  end

  // SPI READ, mode 0
  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    logic [23:0] command;
    command = {1'b0, address, 16'h0000};
    value = 'x;
    spi_cs_n = 1'b0;
    #(SPI_HALF_PERIOD);
    for (int i = 23; i >= 0; i--) begin
      spi_mosi = command[i];
      #(SPI_HALF_PERIOD);
      spi_sclk = 1'b1;
      if (i < 16) begin
        value[i] = spi_miso;
      end
      #(SPI_HALF_PERIOD);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_PERIOD);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // RUN
  initial begin
    string inject;
    logic [31:0] idcode;
    logic [31:0] expected_idcode;
    logic [15:0] revision;
    int expected_revision;
    bit read_revision;
    realtime reset_time;
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    expected_idcode = JTAG_IDCODE_VALUE;
    void'($value$plusargs("idcode=%h", expected_idcode));
    read_revision = $value$plusargs("revision=%d", expected_revision);
    tdo_pull = 1'bz;

    // Unknown start with both resets high and the clocks running
    #300;
    if (!$isunknown({tx_clk, tx_valid, tx_data})) begin
      $display("note: outputs known before any reset: tx_clk %b tx_valid %b tx_data %b", tx_clk, tx_valid,
               tx_data);
    end

    // SHORTEST RESETS
    // Both assert together. trst_n keeps tms high, so the TAP stays in
    // Test-Logic-Reset after its release.
    if (inject != "no_reset") begin
      rst_n = 1'b0;
      trst_n = 1'b0;
      reset_time = $realtime;
      fork
        begin
          wait (!$isunknown({tx_clk, tx_valid, tx_data, spi_miso}) && tdo === 1'bz);
          $display("outputs known and tdo released %0.3f ns after both resets asserted", $realtime - reset_time);
        end
      join_none
      #(TRST_LENGTH);
      trst_n = 1'b1;
      #(RST_LENGTH - TRST_LENGTH);
      rst_n = 1'b1;
    end else begin
      #(RST_LENGTH);
    end
    jtag_state = TAP_RESET;
    checking = 1'b1;
    check_start = $realtime;
    check_outputs("reset release");

    // QUIET CHIP, TAP IN TEST-LOGIC-RESET
    repeat (CHECK_CYCLES / 2) @(posedge clk);

    // IDCODE READ, so that tdo is driven in Shift-DR and released after it
    jtag_read_idcode(idcode);
    if (idcode !== expected_idcode) begin
      fail($sformatf("IDCODE %h, expected %h", idcode, expected_idcode));
    end
    jtag_goto_idle();

    // REVISION REGISTER
    // Only runs that name a revision read it, so that release 1.1's run
    // keeps its traffic. Release 1.1 reads 0 there like any unused address.
    if (read_revision) begin
      spi_read(REVISION_ADDRESS, revision);
      $display("IDCODE %h, REVISION %0d", idcode, revision);
      if (revision !== 16'(expected_revision)) begin
        fail($sformatf("REVISION reads %0d, expected %0d", revision, expected_revision));
      end
    end

    if (inject == "x_tx_valid") begin
      @(posedge clk);
      force tx_valid = 1'bx;
      @(posedge clk);
      release tx_valid;
    end
    repeat (CHECK_CYCLES / 2) @(posedge clk);
    checking = 1'b0;

    $display("outputs checked for %0.1f us (%0d clk cycles) after reset, inject '%s'",
             ($realtime - check_start) / 1000.0, int'(($realtime - check_start) / CLK_PERIOD), inject);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

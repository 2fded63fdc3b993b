// Scan load, one capture edge and unload of every chain of the stitched netlist.
`timescale 1ns/1ps

module scan_capture_tb;

  `include "chains.svh"
  `include "capture_flops.svh"
`ifdef OPEN_GATES
  `include "open_gates.svh"

  int held_open = 0;                        // flops held behind an opened gate
  int unopened = 0;                         // gates with a flop that did not capture

  // A run can take one group alone with +open_group=N.
  function automatic int only_group_arg();
    int group = -1;
    void'($value$plusargs("open_group=%d", group));
    return group;
  endfunction
  int only_group = only_group_arg();
`endif

  localparam real PERIOD = 50.0;
  localparam real CLK_PERIOD = 8.6806;
  localparam real RX_PERIOD = 26.0417;
  localparam real TCK_PERIOD = 50.0;
  localparam realtime BIST_LIMIT_NS = 400_000.0;

  // A run can take another pattern with +pattern_seed=HEX.
  function automatic int pattern_seed_arg();
    int seed = 32'h4856_0001;
    void'($value$plusargs("pattern_seed=%h", seed));
    return seed;
  endfunction
  int SEED = pattern_seed_arg();

  function automatic int max_delay();
    int result = 0;
    foreach (CHAIN_DELAY[chain]) begin
      if (CHAIN_DELAY[chain] > result) begin
        result = CHAIN_DELAY[chain];
      end
    end
    return result;
  endfunction

  localparam int LOAD = max_delay() + 1;          // cycles that fill every chain
  localparam int CAPTURE = LOAD;                  // the cycle with scan_en low
  localparam int CYCLES = CAPTURE + FLOP_LONGEST;     // the capture cycle reads the last flop

  // PINS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rx_clk = 1'b0;
  logic        rx_valid = 1'b0;
  logic [15:0] rx_data = 16'h0000;
  wire         tx_clk;
  wire         tx_valid;
  wire  [7:0]  tx_data;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        trst_n = 1'b0;
  logic        scan_en = 1'b1;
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

  // PATTERN
  // One xorshift stream a chain, and one more for the functional receive
  // inputs (rx_data[15:8], rx_valid), which the capture flops of the receive
  // port take at the capture edge.
  logic [31:0] stream [CHAIN_COUNT + 1];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic applied [CHAIN_COUNT][CYCLES];
  logic observed [CHAIN_COUNT][CYCLES];

  // PIN SAMPLES
  logic [FLOP_LONGEST-1:0] loaded [CHAIN_COUNT];       // Q at the end of the load
  logic [FLOP_LONGEST-1:0] d_rise [CHAIN_COUNT];       // D just before the rising edge
  logic [FLOP_LONGEST-1:0] d_fall [CHAIN_COUNT];       // D just before the falling edge
  logic [FLOP_LONGEST-1:0] scan_rise [CHAIN_COUNT];    // SCD with d_rise
  logic [FLOP_LONGEST-1:0] scan_fall [CHAIN_COUNT];    // SCD with d_fall
  logic [FLOP_LONGEST-1:0] clk_before_rise [CHAIN_COUNT];
  logic [FLOP_LONGEST-1:0] clk_after_rise [CHAIN_COUNT];
  logic [FLOP_LONGEST-1:0] clk_before_fall [CHAIN_COUNT];
  logic [FLOP_LONGEST-1:0] clk_after_fall [CHAIN_COUNT];
  logic [FLOP_LONGEST-1:0] captured [CHAIN_COUNT];     // Q after the capture cycle

  // The value applied in the cycle whose bit position holds at the end of
  // cycle LOAD - 1. A chain without falling-edge flops at its head takes
  // scan-in one rising edge later.
  function automatic logic load_value(int chain, int position);
    int lag;
    lag = CHAIN_DELAY[chain] - (CHAIN_LENGTH[chain] - 1);
    return applied[chain][LOAD - 1 - position - lag];
  endfunction

  int errors = 0;
  int rounds_failed = 0;                    // captures whose check failed
  string kinds [CHAIN_COUNT][FLOP_LONGEST];  // how each flop took the capture edge

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
  endfunction

  `include "jtag_tasks.svh"

  // FUNCTIONAL CLOCKS
  // Free-running clocks for the memory initialization alone. The scan
  // cycles drive clk by hand, with rx_clk and tck held low.
  bit clocks_running = 1'b0;

  always begin
    wait (clocks_running);
    #(CLK_PERIOD / 2.0);
    if (clocks_running) clk = ~clk;
  end

  always begin
    wait (clocks_running);
    #(RX_PERIOD / 2.0);
    if (clocks_running) rx_clk = ~rx_clk;
  end

  always begin
    wait (clocks_running);
    #(TCK_PERIOD / 2.0);
    if (clocks_running) tck = ~tck;
  end

  // ONE SCAN CYCLE
  // Rising edge, scan-in a quarter period later, falling edge, scan-out read
  // just before the next rising edge, as in the shift bench.
  task automatic scan_cycle(input int cycle, input bit capture_run);
    clk = 1'b1;
    #1.0;
    if (capture_run && cycle == CAPTURE) begin
      foreach (clk_after_rise[chain]) clk_after_rise[chain] = flop_pin_clk(chain);
    end
    #(PERIOD / 4.0 - 1.0);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      rx_data[chain] = applied[chain][cycle];
    end
    stream[CHAIN_COUNT] = xorshift(stream[CHAIN_COUNT]);
    rx_data[15:8] = stream[CHAIN_COUNT][15:8];
    rx_valid = stream[CHAIN_COUNT][3];
    #(PERIOD / 4.0 - 1.0);
    if (capture_run && cycle == CAPTURE) begin
      foreach (d_fall[chain]) d_fall[chain] = flop_pin_d(chain);
      foreach (scan_fall[chain]) scan_fall[chain] = flop_pin_scd(chain);
      foreach (clk_before_fall[chain]) clk_before_fall[chain] = flop_pin_clk(chain);
    end
    #1.0;
    clk = 1'b0;
    #1.0;
    if (capture_run && cycle == CAPTURE) begin
      foreach (clk_after_fall[chain]) clk_after_fall[chain] = flop_pin_clk(chain);
    end
    #(PERIOD / 4.0 - 1.0);
    if (capture_run && cycle == CAPTURE - 1) begin
      scan_en = 1'b0;
    end else if (capture_run && cycle == CAPTURE) begin
      scan_en = 1'b1;
    end
    #(PERIOD / 4.0 - 1.0);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      observed[chain][cycle] = tx_data[chain];
    end
    if (capture_run && cycle == CAPTURE - 1) begin
      foreach (loaded[chain]) loaded[chain] = flop_pin_q(chain);
      foreach (d_rise[chain]) d_rise[chain] = flop_pin_d(chain);
      foreach (scan_rise[chain]) scan_rise[chain] = flop_pin_scd(chain);
      foreach (clk_before_rise[chain]) clk_before_rise[chain] = flop_pin_clk(chain);
    end else if (capture_run && cycle == CAPTURE) begin
      foreach (captured[chain]) captured[chain] = flop_pin_q(chain);
    end
    #1.0;
  endtask

  // MEMORY INITIALIZATION
  // The banks are in no chain and reset clears neither their words nor
  // their read data, so the read flops at their pins would capture unknown
  // values. March C- from the TAP in functional mode leaves every word and
  // every read output at 0. The flush before it gives the flops that no reset
  // clears a known value, so that no unknown address or data reaches a bank
  // while the pattern is shifted in.
  task automatic initialize_memories();
    logic [11:0] status;
    realtime started;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    clocks_running = 1'b1;
    #200.0;
    rst_n = 1'b1;
    jtag_trst(100.0);
    repeat (20) @(posedge clk);

    bist_start();
    started = $realtime;
    status = '0;
    while (status[1:0] == 2'b00 && $realtime - started < BIST_LIMIT_NS) begin
      bist_status(status);
      if ($isunknown(status)) begin
        break;
      end
    end
    $display("memory initialization: BIST_STATUS %h after %0.1f us", status, ($realtime - started) / 1000.0);
    if (status !== 12'h001) begin
      fail($sformatf("BIST_STATUS %h, expected done alone, so the banks are not known to be at 0", status));
    end
    repeat (64) @(posedge clk);

    // Back to test mode with every clock low and the TAP in reset
    @(negedge clk);
    clocks_running = 1'b0;
    #(TCK_PERIOD);
    clk = 1'b0;
    rx_clk = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    trst_n = 1'b0;
    #(PERIOD);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(PERIOD);
  endtask

  // The flush must have left no scan flop unknown.
  task automatic unknown_before_load();
    logic [FLOP_LONGEST-1:0] state;
    int unknown = 0;
    string first = "";
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = flop_pin_q(chain);
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if ($isunknown(state[position])) begin
          if (unknown == 0) begin
            first = flop_name(chain, position);
          end
          unknown++;
        end
      end
    end
    $display("scan flops unknown before the load: %0d", unknown);
    if (unknown != 0) begin
      fail($sformatf("%0d scan flops unknown before the load, the first %s", unknown, first));
    end
  endtask

  // SEQUENCE
  // scan_en falls after the last load cycle's falling edge and rises after
  // the capture cycle's falling edge, both while clk is low, so the clock
  // gates latch their functional enables for the capture edge.
  initial begin
    for (int chain = 0; chain <= CHAIN_COUNT; chain++) begin
      stream[chain] = xorshift(SEED + 32'h9e37_79b9 * chain);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        stream[chain] = xorshift(stream[chain]);
        applied[chain][cycle] = stream[chain][0];
      end
    end
    $display("scan capture: %0d chains, %0d load cycles, capture in cycle %0d, %0d cycles of %0.1f ns",
             CHAIN_COUNT, LOAD, CAPTURE, CYCLES, PERIOD);

    // The flush shifts the load's own bits, with no capture
    for (int cycle = 0; cycle < LOAD; cycle++) begin
      scan_cycle(cycle, 1'b0);
    end
    initialize_memories();
    unknown_before_load();

`ifdef OPEN_GATES
    for (int group = 0; group < OPEN_GROUPS; group++) begin
      if (only_group >= 0 && group != only_group) begin
        continue;
      end
      open_pattern(group);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        scan_cycle(cycle, 1'b1);
      end
      check();
      open_check(group);
    end
    open_verdict();
`else
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_cycle(cycle, 1'b1);
    end
    check();
`endif
    $finish;
  end

  // CHECK
  // A flop is expected to hold the D that it saw just before the edge at
  // which its clock pin rose. A flop whose clock pin rose at neither edge sat
  // behind a closed clock gate and must hold its loaded bit; that is seen at
  // its pin, never inferred from the unloaded bit. An unknown clock pin, D
  // or unloaded bit is never a pass.
  task automatic check();
    int compared = 0;
    int mismatches = 0;
    int unknown = 0;
    int load_errors = 0;
    int changed = 0;
    int rising_total = 0;
    int falling_total = 0;
    int held_total = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int rising = 0;
      int falling = 0;
      int held = 0;
      int chain_mismatches = 0;
      int chain_unknown = 0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected;
        logic scan_input;
        logic unloaded;
        logic [3:0] pin;
        string kind;
        pin = {clk_before_rise[chain][position], clk_after_rise[chain][position],
               clk_before_fall[chain][position], clk_after_fall[chain][position]};
        unloaded = observed[chain][CAPTURE + CHAIN_LENGTH[chain] - 1 - position];
        compared++;
        kinds[chain][position] = "unknown";

        if (loaded[chain][position] !== load_value(chain, position)) begin
          load_errors++;
          $error("load: chain %0d position %0d %s holds %b, %b shifted in", chain, position,
                 flop_name(chain, position), loaded[chain][position], load_value(chain, position));
        end

        if ($isunknown(pin)) begin
          chain_unknown++;
          $error("unknown: chain %0d position %0d %s: clock pin %b around the capture edges", chain,
                 position, flop_name(chain, position), pin);
          continue;
        end
        if (pin[3:2] == 2'b01 && pin[1:0] != 2'b01) begin
          rising++;
          kind = "rising";
          kinds[chain][position] = kind;
          expected = d_rise[chain][position];
          scan_input = scan_rise[chain][position];
        end else if (pin[1:0] == 2'b01 && pin[3:2] != 2'b01) begin
          falling++;
          kind = "falling";
          kinds[chain][position] = kind;
          expected = d_fall[chain][position];
          scan_input = scan_fall[chain][position];
        end else if (pin[3:2] != 2'b01 && pin[1:0] != 2'b01) begin
          held++;
          kind = "held";
          kinds[chain][position] = kind;
          expected = loaded[chain][position];
          scan_input = scan_rise[chain][position];
        end else begin
          chain_mismatches++;
          $error("mismatch: chain %0d position %0d %s: clock pin rose at both edges", chain, position,
                 flop_name(chain, position));
          continue;
        end

        if ($isunknown(expected) || $isunknown(unloaded)) begin
          chain_unknown++;
          $error("unknown: chain %0d position %0d %s (%s): D %b, unloaded %b", chain, position,
                 flop_name(chain, position), kind, expected, unloaded);
        end else if (unloaded !== expected) begin
          chain_mismatches++;
          $error("mismatch: chain %0d position %0d %s (%s): expected %b, scan input %b, loaded %b, Q after capture %b, unloaded %b",
                 chain, position, flop_name(chain, position), kind, expected, scan_input,
                 loaded[chain][position], captured[chain][position], unloaded);
        end else if (kind != "held" && expected !== loaded[chain][position]) begin
          changed++;
        end
      end
      $display("chain %0d: %0d flops, %0d captured at the rising edge, %0d at the falling edge, %0d held by their gate, %0d mismatches, %0d unknown",
               chain, CHAIN_LENGTH[chain], rising, falling, held, chain_mismatches, chain_unknown);
      mismatches += chain_mismatches;
      unknown += chain_unknown;
      rising_total += rising;
      falling_total += falling;
      held_total += held;
    end

    $display("flops compared %0d: %0d captured (%0d changed), %0d held; mismatches %0d, unknown %0d, load errors %0d",
             compared, rising_total + falling_total, changed, held_total, mismatches, unknown, load_errors);
    $display("simulated %0.1f us", $realtime / 1000.0);
    if (changed == 0) begin
      $error("no flop changed at the capture edge");
    end
    if (mismatches == 0 && unknown == 0 && load_errors == 0 && changed > 0 && errors == 0) begin
      $display("CAPTURE PASS");
    end else begin
      rounds_failed++;
      $display("CAPTURE FAIL: mismatches %0d, unknown %0d, load errors %0d, other errors %0d", mismatches,
               unknown, load_errors, errors);
    end
  endtask

`ifdef OPEN_GATES
  // OPEN GATES
  // Each group's loads open the functional enables of its clock gates, so
  // every flop behind them must take its D at the capture edge. A flop that
  // holds its loaded bit there sat behind a gate that stayed closed.
  task automatic open_pattern(input int group);
    int lag;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        stream[chain] = xorshift(stream[chain]);
        applied[chain][cycle] = stream[chain][0];
      end
    end
    for (int load = 0; load < OPEN_LOADS; load++) begin
      if (OPEN_LOAD_GROUP[load] == group) begin
        lag = CHAIN_DELAY[OPEN_LOAD_CHAIN[load]] - (CHAIN_LENGTH[OPEN_LOAD_CHAIN[load]] - 1);
        applied[OPEN_LOAD_CHAIN[load]][LOAD - 1 - OPEN_LOAD_POSITION[load] - lag] = OPEN_LOAD_VALUE[load];
      end
    end
  endtask

  task automatic open_check(input int group);
    int behind [OPEN_GATE_COUNT];
    int captured [OPEN_GATE_COUNT];
    int changed [OPEN_GATE_COUNT];
    for (int gate = 0; gate < OPEN_GATE_COUNT; gate++) begin
      behind[gate] = 0;
      captured[gate] = 0;
      changed[gate] = 0;
    end
    for (int flop = 0; flop < GATED_FLOPS; flop++) begin
      int gate;
      int chain;
      int position;
      logic d;
      gate = GATED_GATE[flop];
      chain = GATED_CHAIN[flop];
      position = GATED_POSITION[flop];
      if (OPEN_GATE_GROUP[gate] != group) begin
        continue;
      end
      behind[gate]++;
      if (kinds[chain][position] == "rising" || kinds[chain][position] == "falling") begin
        captured[gate]++;
        d = (kinds[chain][position] == "rising") ? d_rise[chain][position] : d_fall[chain][position];
        if (d !== loaded[chain][position]) begin
          changed[gate]++;
        end
      end else begin
        held_open++;
        $error("held: chain %0d position %0d %s (%s) behind %s, whose enable group %0d opens", chain, position,
               flop_name(chain, position), kinds[chain][position], open_gate_name(gate), group);
      end
    end
    for (int gate = 0; gate < OPEN_GATE_COUNT; gate++) begin
      if (OPEN_GATE_GROUP[gate] != group) begin
        continue;
      end
      $display("open group %0d gate %s: %0d flops, %0d captured, %0d changed", group, open_gate_name(gate),
               behind[gate], captured[gate], changed[gate]);
      if (captured[gate] != OPEN_GATE_FLOPS[gate]) begin
        unopened++;
      end
    end
  endtask

  task automatic open_verdict();
    $display("open gates: %0d gates in %0d groups, %0d flops behind them, %0d held, %0d gates not open%s",
             OPEN_GATE_COUNT, OPEN_GROUPS, GATED_FLOPS, held_open, unopened,
             only_group >= 0 ? $sformatf(", group %0d alone", only_group) : "");
    if (rounds_failed == 0 && held_open == 0 && unopened == 0 && errors == 0) begin
      $display("OPEN CAPTURE PASS");
    end else begin
      $display("OPEN CAPTURE FAIL: captures failed %0d, held behind open gates %0d, gates not open %0d, other errors %0d",
               rounds_failed, held_open, unopened, errors);
    end
  endtask
`endif

endmodule

// IEEE 1149.1 test access port with the BIST and monitor data registers.
module tap (
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_start_tgl,
  output logic        bist_abort_tgl,
  output logic        tap_reset,
  output logic [15:0] mon_window,
  output logic        mon_window_tgl,
  input  logic [11:0] bist_status,
  input  logic        bist_status_tgl,
  input  logic [15:0] mon_count,
  input  logic        mon_valid,
  input  logic        mon_count_tgl
);

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0100;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0]  IR_MON_CTRL    = 4'b0110;
  localparam logic [3:0]  IR_MON_COUNT   = 4'b0111;
  localparam logic [31:0] IDCODE         = 32'h14855001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [5:0]  dr_length;
  logic        tck_n;

  logic        request_rst_n;
  logic        status_tgl_sync;
  logic        count_tgl_sync;
  logic        status_ready;
  logic        count_ready;

  // STATE MACHINE
  always_comb begin
    next_state = state;
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      tap_reset <= 1'b1;
    end else begin
      state <= next_state;
      tap_reset <= (next_state == TEST_LOGIC_RESET);
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // RESULTS FROM CLK
  // The clk side returns the level of each request toggle once it holds the
  // result of that request, so a result is ready when the two levels agree.
  // No tck edge is needed while BIST runs or a window counts.
  sync_2ff u_status_tgl_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (bist_status_tgl),
    .sync_out (status_tgl_sync)
  );

  sync_2ff u_count_tgl_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (mon_count_tgl),
    .sync_out (count_tgl_sync)
  );

  assign status_ready = (status_tgl_sync == bist_start_tgl);
  assign count_ready = (count_tgl_sync == mon_window_tgl);

  // DATA REGISTERS
  // One shift register serves every data register. TDI enters at the
  // selected register's length, and the low bits go out first.
  always_comb begin
    case (ir)
      IR_IDCODE:      dr_length = 6'd32;
      IR_BIST_CTRL:   dr_length = 6'd2;
      IR_BIST_STATUS: dr_length = 6'd12;
      IR_MON_CTRL:    dr_length = 6'd16;
      IR_MON_COUNT:   dr_length = 6'd17;
      default:        dr_length = 6'd1;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:      dr_shift <= IDCODE;
        IR_BIST_CTRL:   dr_shift <= 32'd0;
        IR_BIST_STATUS: dr_shift <= status_ready ? {20'd0, bist_status} : 32'd0;
        IR_MON_CTRL:    dr_shift <= {16'd0, mon_window};
        IR_MON_COUNT:   dr_shift <= (count_ready && mon_valid) ? {15'd0, 1'b1, mon_count} : 32'd0;
        default:        dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      for (int index = 0; index < 32; index++) begin
        if (6'(index) == dr_length - 6'd1) begin
          dr_shift[index] <= tdi;
        end else if (index < 31) begin
          dr_shift[index] <= dr_shift[index + 1];
        end else begin
          dr_shift[index] <= 1'b0;
        end
      end
    end
  end

  // UPDATE
  // The requests are cleared by rst_n together with the clk side that takes
  // them, and never by a TAP reset: a toggle that moved at trst_n could reach
  // clk ahead of the TAP reset and be taken as a request. The reset leaves
  // through a synchronizer of its own in tck.
  reset_sync u_request_reset (
    .clk         (tck),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (request_rst_n)
  );

  // A start and an abort written together count as an abort alone.
  always_ff @(posedge tck or negedge request_rst_n) begin
    if (!request_rst_n) begin
      bist_start_tgl <= 1'b0;
      bist_abort_tgl <= 1'b0;
      mon_window <= 16'd0;
      mon_window_tgl <= 1'b0;
    end else begin
      if ((state == UPDATE_DR) && (ir == IR_BIST_CTRL)) begin
        if (dr_shift[1]) begin
          bist_abort_tgl <= !bist_abort_tgl;
        end else if (dr_shift[0]) begin
          bist_start_tgl <= !bist_start_tgl;
        end
      end
      if ((state == UPDATE_DR) && (ir == IR_MON_CTRL)) begin
        mon_window <= dr_shift[15:0];
        mon_window_tgl <= !mon_window_tgl;
      end
    end
  end

  // TEST DATA OUTPUT
  // TDO and its enable change on the falling edge of TCK. The kit has no
  // falling-edge flop, so these two run on an inverted TCK.
  clock_inverter u_tck_inverter (
    .clk   (tck),
    .clk_n (tck_n)
  );

  always_ff @(posedge tck_n or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule

// Register map with shadow and active configuration copies.
module regs
  import humahuaca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [6:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  input  logic        frame_commit,
  input  logic        frame_busy,
  input  logic        bist_busy,
  input  logic        rx_ready,
  input  logic [15:0] frames,
  input  logic [15:0] overruns,
  input  logic [15:0] header_errors,
  input  logic [15:0] rx_drops,
  input  logic [15:0] rx_errors,
  input  logic [15:0] motion,
  output logic        enable,
  output logic        commit_pending,
  output logic        rx_reset_req,
  output logic        dp_reset_req,
  output config_t     active
);

  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CONTROL       = 7'h01;
  localparam logic [6:0] ADDR_STATUS        = 7'h02;
  localparam logic [6:0] ADDR_FRAMES        = 7'h03;
  localparam logic [6:0] ADDR_OVERRUNS      = 7'h04;
  localparam logic [6:0] ADDR_HEADER_ERRORS = 7'h05;
  localparam logic [6:0] ADDR_RX_DROPS      = 7'h06;
  localparam logic [6:0] ADDR_RX_ERRORS     = 7'h07;
  localparam logic [6:0] ADDR_AMP_THRESHOLD = 7'h08;
  localparam logic [6:0] ADDR_MOTION        = 7'h09;
  localparam logic [6:0] ADDR_CAL           = 7'h10;
  localparam logic [6:0] ADDR_SEL           = 7'h20;
  localparam logic [6:0] ADDR_REF           = 7'h40;
  localparam logic [15:0] CHIP_ID           = 16'h4855;

  config_t   shadow;
  logic [15:0] shadow_threshold;
  logic [CHANNELS-1:0][15:0] shadow_cal;
  cell_sel_t [SELECTED-1:0] shadow_sels;
  cell_sel_t [REFERENCES-1:0] shadow_refs;
  cell_sel_t written_cell;
  logic      control_write;
  logic      commit_write;
  logic      commit_write_last;
  logic      commit_now;
  logic      active_clk;
  logic      threshold_clk;
  logic [15:0] read_value;

  // CONTROL
  // Ingest decides at the acceptance whether the frame takes the pending
  // commit, and the copy follows in the next cycle. A commit written in the
  // acceptance cycle is a new request, so it stays pending for the next
  // accepted frame.
  assign control_write = reg_wr && (reg_addr == ADDR_CONTROL);
  assign commit_write = control_write && reg_wdata[1];
  assign commit_now = frame_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      commit_pending <= 1'b0;
      rx_reset_req <= 1'b0;
      dp_reset_req <= 1'b0;
      commit_write_last <= 1'b0;
    end else begin
      rx_reset_req <= control_write && reg_wdata[2];
      dp_reset_req <= control_write && reg_wdata[3];
      commit_write_last <= commit_write;
      if (control_write) begin
        enable <= reg_wdata[0];
      end
      if (commit_write) begin
        commit_pending <= 1'b1;
      end else if (commit_now && !commit_write_last) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // SHADOW REGISTERS
  // Each shadow register loads through its own clock gate, so no register
  // needs a load multiplexer.
  assign written_cell.enable = reg_wdata[15];
  assign written_cell.angle = reg_wdata[10:7];
  assign written_cell.bin = reg_wdata[6:0];

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (reg_wr && (reg_addr == ADDR_AMP_THRESHOLD)),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_threshold <= 16'd0;
    end else begin
      shadow_threshold <= reg_wdata;
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_cal
    logic cal_clk;
    logic [15:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reg_wr && (reg_addr == ADDR_CAL + 7'(channel))),
      .test_enable (scan_en),
      .gated_clk   (cal_clk)
    );

    always_ff @(posedge cal_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else begin
        value <= reg_wdata;
      end
    end

    assign shadow_cal[channel] = value;
  end

  for (genvar entry = 0; entry < SELECTED; entry++) begin : g_sel
    logic sel_clk;
    cell_sel_t value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reg_wr && (reg_addr == ADDR_SEL + 7'(entry))),
      .test_enable (scan_en),
      .gated_clk   (sel_clk)
    );

    always_ff @(posedge sel_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= written_cell;
      end
    end

    assign shadow_sels[entry] = value;
  end

  for (genvar entry = 0; entry < REFERENCES; entry++) begin : g_ref
    logic ref_clk;
    cell_sel_t value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reg_wr && (reg_addr == ADDR_REF + 7'(entry))),
      .test_enable (scan_en),
      .gated_clk   (ref_clk)
    );

    always_ff @(posedge ref_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= written_cell;
      end
    end

    assign shadow_refs[entry] = value;
  end

  assign shadow.amp_threshold = shadow_threshold;
  assign shadow.cal = shadow_cal;
  assign shadow.sels = shadow_sels;
  assign shadow.refs = shadow_refs;

  // ACTIVE COPY
  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (commit_now),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= shadow;
    end
  end

  // READ
  always_comb begin
    read_value = 16'd0;
    if (reg_addr == ADDR_ID) begin
      read_value = CHIP_ID;
    end
    if (reg_addr == ADDR_CONTROL) begin
      read_value = {15'd0, enable};
    end
    if (reg_addr == ADDR_STATUS) begin
      read_value = {12'd0, rx_ready, bist_busy, commit_pending, frame_busy};
    end
    if (reg_addr == ADDR_FRAMES) begin
      read_value = frames;
    end
    if (reg_addr == ADDR_OVERRUNS) begin
      read_value = overruns;
    end
    if (reg_addr == ADDR_HEADER_ERRORS) begin
      read_value = header_errors;
    end
    if (reg_addr == ADDR_RX_DROPS) begin
      read_value = rx_drops;
    end
    if (reg_addr == ADDR_RX_ERRORS) begin
      read_value = rx_errors;
    end
    if (reg_addr == ADDR_AMP_THRESHOLD) begin
      read_value = shadow.amp_threshold;
    end
    if (reg_addr == ADDR_MOTION) begin
      read_value = motion;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (reg_addr == ADDR_CAL + 7'(channel)) begin
        read_value = shadow.cal[channel];
      end
    end
    for (int entry = 0; entry < SELECTED; entry++) begin
      if (reg_addr == ADDR_SEL + 7'(entry)) begin
        read_value = {shadow.sels[entry].enable, 4'd0, shadow.sels[entry].angle, shadow.sels[entry].bin};
      end
    end
    for (int entry = 0; entry < REFERENCES; entry++) begin
      if (reg_addr == ADDR_REF + 7'(entry)) begin
        read_value = {shadow.refs[entry].enable, 4'd0, shadow.refs[entry].angle, shadow.refs[entry].bin};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 16'd0;
    end else if (reg_rd) begin
      reg_rdata <= read_value;
    end
  end

endmodule

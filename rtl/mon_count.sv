// Rising-edge counter of the process monitor output over a set window.
module mon_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mon_out,
  input  logic [15:0] mon_window,
  input  logic        mon_window_tgl,
  output logic        mon_enable,
  output logic [15:0] count,
  output logic        valid,
  output logic        count_tgl
);

  logic        toggle_sync;
  logic        toggle_last;
  logic        window_event;
  logic [15:0] last_block;   // window length in blocks of 256 cycles, less one
  logic [23:0] cycles;
  logic        counting;
  logic        window_end;
  logic        mon_sync;
  logic        mon_last;
  logic [15:0] edges;
  logic [15:0] edges_next;

  // WINDOW FROM THE TAP
  // The window word is stable from the toggle on, so it is taken without
  // a synchronizer of its own.
  sync_2ff u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (mon_window_tgl),
    .sync_out (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
    end
  end

  assign window_event = (toggle_sync != toggle_last);

  // MONITOR OUTPUT
  sync_2ff u_mon_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (mon_out),
    .sync_out (mon_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mon_last <= 1'b0;
    end else begin
      mon_last <= mon_sync;
    end
  end

  // WINDOW COUNT
  assign edges_next = (mon_sync && !mon_last && (edges != 16'hFFFF)) ? edges + 16'd1 : edges;
  assign window_end = counting && (cycles == {last_block, 8'hFF});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_block <= 16'd0;
      mon_enable <= 1'b0;
      counting <= 1'b0;
      cycles <= 24'd0;
      edges <= 16'd0;
      count <= 16'd0;
      valid <= 1'b0;
    end else if (window_event) begin
      last_block <= mon_window - 16'd1;
      mon_enable <= (mon_window != 16'd0);
      counting <= (mon_window != 16'd0);
      cycles <= 24'd0;
      edges <= 16'd0;
      valid <= 1'b0;
    end else if (counting) begin
      cycles <= cycles + 24'd1;
      edges <= edges_next;
      if (window_end) begin
        counting <= 1'b0;
        count <= edges_next;
        valid <= 1'b1;
      end
    end
  end

  // RESULT TOWARD THE TAP
  // Once no window counts and no update is being taken, count and valid
  // answer the last update, so the toggle's level is returned. The TAP
  // captures them only while the levels agree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_tgl <= 1'b0;
    end else if (!counting && !window_event) begin
      count_tgl <= toggle_sync;
    end
  end

endmodule

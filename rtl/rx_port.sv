// Double-data-rate receive port with word assembly and the receive FIFO.
module rx_port (
  input  logic        rx_clk_p,
  input  logic        rx_clk_n,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        wr_rst_n,
  input  logic        clk,
  input  logic        rd_rst_n,
  output logic        word_valid,
  output logic        word_lost,
  output logic [31:0] word,
  output logic        rx_ready,
  output logic [15:0] rx_drops,
  output logic [15:0] rx_errors
);

  logic [15:0] data_delayed;
  logic        valid_delayed;

  logic [15:0] rise_data;
  logic        rise_valid;
  logic [15:0] fall_data;
  logic        fall_valid;

  logic        armed;  // the rising-edge sample was taken out of reset
  logic        pair_valid;
  logic        pair_error;
  logic        drop;
  logic        word_drop;

  // HOLD DELAYS
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_data_delay
    hold_delay u_delay (
      .in  (rx_data[bit_index]),
      .out (data_delayed[bit_index])
    );
  end

  hold_delay u_valid_delay (
    .in  (rx_valid),
    .out (valid_delayed)
  );

  // RISING EDGE CAPTURE
  always_ff @(posedge rx_clk_p or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rise_valid <= 1'b0;
      armed <= 1'b0;
    end else begin
      rise_valid <= valid_delayed;
      armed <= 1'b1;
    end
  end

  always_ff @(posedge rx_clk_p) begin
    rise_data <= data_delayed;
  end

  // FALLING EDGE CAPTURE
  // The kit has no falling-edge flop, so these flops run on the inverted clock.
  always_ff @(posedge rx_clk_n or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      fall_valid <= 1'b0;
    end else begin
      fall_valid <= valid_delayed;
    end
  end

  always_ff @(posedge rx_clk_n) begin
    fall_data <= data_delayed;
  end

  // WORD ASSEMBLY
  // The first pair after reset is not counted as an error, because its
  // rising-edge half was lost to the reset while its falling-edge half was not.
  assign pair_valid = rise_valid && fall_valid;
  assign pair_error = armed && (rise_valid != fall_valid);

  // FIFO
  // A pair with one valid half enters as a marker of the lost word, so that
  // ingest sees the gap in the word stream. Only a dropped word counts in
  // RX_DROPS; a marker that finds the FIFO full or closed is dropped alone.
  rx_fifo u_fifo (
    .wr_clk     (rx_clk_p),
    .wr_rst_n   (wr_rst_n),
    .push       (pair_valid || pair_error),
    .push_data  ({pair_error, rise_data, fall_data}),
    .drop       (drop),
    .clk        (clk),
    .rd_rst_n   (rd_rst_n),
    .word_valid (word_valid),
    .word       ({word_lost, word}),
    .rx_ready   (rx_ready)
  );

  assign word_drop = drop && pair_valid;

  // EVENT COUNTERS
  gray_counter_sync u_drops (
    .src_clk   (rx_clk_p),
    .src_rst_n (wr_rst_n),
    .increment (word_drop),
    .dst_clk   (clk),
    .dst_rst_n (rd_rst_n),
    .count     (rx_drops)
  );

  gray_counter_sync u_errors (
    .src_clk   (rx_clk_p),
    .src_rst_n (wr_rst_n),
    .increment (pair_error),
    .dst_clk   (clk),
    .dst_rst_n (rd_rst_n),
    .count     (rx_errors)
  );

endmodule

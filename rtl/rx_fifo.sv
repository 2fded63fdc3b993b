// Eight-entry asynchronous FIFO from the receive clock into clk, reset as one unit.
module rx_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        push,
  input  logic [32:0] push_data,
  output logic        drop,
  input  logic        clk,
  input  logic        rd_rst_n,
  output logic        word_valid,
  output logic [32:0] word,
  output logic        rx_ready
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][32:0] memory;

  logic [3:0] write_bin;
  logic [3:0] write_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic       write_open;
  logic       full;
  logic       write;

  logic       read_ready;
  logic [3:0] read_bin;
  logic [3:0] read_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;
  logic       empty;

  // WRITE SIDE
  // The write side stays closed until the read side's ready flag has crossed,
  // so no word is written into a FIFO whose other half is still in reset.
  sync_2ff u_open_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (read_ready),
    .sync_out (write_open)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_sync
    sync_2ff u_sync (
      .clk      (wr_clk),
      .rst_n    (wr_rst_n),
      .async_in (read_gray[bit_index]),
      .sync_out (read_gray_sync[bit_index])
    );
  end

  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write = push && write_open && !full;
  assign drop = push && !write;
  assign write_next = write_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_bin <= 4'd0;
      write_gray <= 4'd0;
    end else if (write) begin
      write_bin <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      memory[write_bin[2:0]] <= push_data;
    end
  end

  // READ SIDE
  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= 1'b1;
    end
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_sync
    sync_2ff u_sync (
      .clk      (clk),
      .rst_n    (rd_rst_n),
      .async_in (write_gray[bit_index]),
      .sync_out (write_gray_sync[bit_index])
    );
  end

  sync_2ff u_ready_sync (
    .clk      (clk),
    .rst_n    (rd_rst_n),
    .async_in (write_open),
    .sync_out (rx_ready)
  );

  assign empty = (read_gray == write_gray_sync);
  assign read_next = read_bin + 4'd1;

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_bin <= 4'd0;
      read_gray <= 4'd0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= !empty;
      if (!empty) begin
        read_bin <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!empty) begin
      word <= memory[read_bin[2:0]];
    end
  end

endmodule

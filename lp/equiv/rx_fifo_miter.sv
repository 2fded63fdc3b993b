// Revision 2's receive FIFO against the level's, on two free-running clocks.
module rx_fifo_miter (
  input  logic        wr_clk,
  input  logic        clk,
  input  logic        async_rst_n,
  input  logic        push,
  input  logic [32:0] push_data,
  input  logic [32:0] other_push_data
);

  localparam int DEPTH = 8;

  // RESETS
  // Both sides share one asynchronous source, each released in its own
  // clock domain two edges later, as the reset block builds them.
  logic started = 1'b0;
  logic [1:0] write_release;
  logic [1:0] read_release;
  logic wr_rst_n;
  logic rd_rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      reset_first : assume (!async_rst_n);
    end
  end

  always_ff @(posedge wr_clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      write_release <= 2'b00;
    end else begin
      write_release <= {write_release[0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      read_release <= 2'b00;
    end else begin
      read_release <= {read_release[0], 1'b1};
    end
  end

  assign wr_rst_n = write_release[1];
  assign rd_rst_n = read_release[1];

  // INPUTS
  // A pushed word is stored only with push.
  logic [32:0] level_push_data;

  assign level_push_data = push ? push_data : other_push_data;

  // UNITS
  logic        rev2_drop;
  logic        rev2_word_valid;
  logic [32:0] rev2_word;
  logic        rev2_rx_ready;
  logic        level_drop;
  logic        level_word_valid;
  logic [32:0] level_word;
  logic        level_rx_ready;

  rev2_rx_fifo u_rev2 (
    .wr_clk     (wr_clk),
    .wr_rst_n   (wr_rst_n),
    .push       (push),
    .push_data  (push_data),
    .drop       (rev2_drop),
    .clk        (clk),
    .rd_rst_n   (rd_rst_n),
    .word_valid (rev2_word_valid),
    .word       (rev2_word),
    .rx_ready   (rev2_rx_ready)
  );

  level_rx_fifo u_level (
    .wr_clk     (wr_clk),
    .wr_rst_n   (wr_rst_n),
    .scan_en    (1'b0),
    .push       (push),
    .push_data  (level_push_data),
    .drop       (level_drop),
    .clk        (clk),
    .rd_rst_n   (rd_rst_n),
    .word_valid (level_word_valid),
    .word       (level_word),
    .rx_ready   (level_rx_ready)
  );

  // STORAGE AT POWER-UP
  // The entries have no reset. Both copies are taken to power up with the
  // same words, since this miter does not prove that the read side never
  // takes an entry that was not written since the reset.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_power_up
    always_comb begin
      if (!started) begin
        storage_alike : assume (u_level.memory[entry] == u_rev2.memory[entry]);
      end
    end
  end

  // OUTPUTS
  // Ingest reads the word only with word_valid.
  always_comb begin
    output_drop : assert (level_drop == rev2_drop);
    output_word_valid : assert (level_word_valid == rev2_word_valid);
    output_rx_ready : assert (level_rx_ready == rev2_rx_ready);
    if (rev2_word_valid) begin
      output_word : assert (level_word == rev2_word);
    end
  end

  always_comb begin
    cover_word : cover (rev2_word_valid);
  end

  // REGISTERS
  always_comb begin
    register_write_bin : assert (u_level.write_bin == u_rev2.write_bin);
    register_write_gray : assert (u_level.write_gray == u_rev2.write_gray);
    register_read_bin : assert (u_level.read_bin == u_rev2.read_bin);
    register_read_gray : assert (u_level.read_gray == u_rev2.read_gray);
    register_read_ready : assert (u_level.read_ready == u_rev2.read_ready);
    register_read_sync : assert (u_level.read_gray_sync == u_rev2.read_gray_sync);
    register_write_sync : assert (u_level.write_gray_sync == u_rev2.write_gray_sync);
    register_write_open : assert (u_level.write_open == u_rev2.write_open);
    register_select : assert (u_level.write_select == (DEPTH'(1) << u_level.write_bin[2:0]));
    register_memory : assert (u_level.memory == u_rev2.memory);
    register_open_first : assert (u_level.u_open_sync.stage1 == u_rev2.u_open_sync.stage1);
    register_ready_first : assert (u_level.u_ready_sync.stage1 == u_rev2.u_ready_sync.stage1);
    register_ready_second : assert (u_level.u_ready_sync.stage2 == u_rev2.u_ready_sync.stage2);
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_sync
    always_comb begin
      register_read_first : assert (u_level.g_read_sync[bit_index].u_sync.stage1
                                    == u_rev2.g_read_sync[bit_index].u_sync.stage1);
      register_write_first : assert (u_level.g_write_sync[bit_index].u_sync.stage1
                                     == u_rev2.g_write_sync[bit_index].u_sync.stage1);
    end
  end

endmodule

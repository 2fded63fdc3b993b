// Revision 2's ingest against the level's, fed the same received words.
module ingest_miter
  import humahuaca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_lost,
  input  logic [31:0] word,
  input  logic        enable,
  input  logic        bist_busy,
  input  logic        dp_idle,
  input  logic        commit_pending,
  input  logic        rx_flush,
  input  logic [31:0] other_word
);

  // COMMON RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      reset_first : assume (!rst_n);
    end
  end

  // INPUTS
  // The FIFO's word is read only with word_valid.
  logic [31:0] level_word;

  assign level_word = word_valid ? word : other_word;

  // UNITS
  logic        rev2_wr_en;
  logic [2:0]  rev2_wr_bank;
  logic [7:0]  rev2_wr_addr;
  logic [31:0] rev2_wr_data;
  logic        rev2_frame_accept;
  logic        rev2_frame_commit;
  logic        rev2_frame_complete;
  frame_info_t rev2_frame_info;
  logic        rev2_filling;
  logic [15:0] rev2_frames;
  logic [15:0] rev2_overruns;
  logic [15:0] rev2_header_errors;
  logic        level_wr_en;
  logic [2:0]  level_wr_bank;
  logic [7:0]  level_wr_addr;
  logic [31:0] level_wr_data;
  logic        level_frame_accept;
  logic        level_frame_commit;
  logic        level_frame_complete;
  frame_info_t level_frame_info;
  logic        level_filling;
  logic [15:0] level_frames;
  logic [15:0] level_overruns;
  logic [15:0] level_header_errors;

  rev2_ingest u_rev2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (word_valid),
    .word_lost      (word_lost),
    .word           (word),
    .enable         (enable),
    .bist_busy      (bist_busy),
    .dp_idle        (dp_idle),
    .commit_pending (commit_pending),
    .rx_flush       (rx_flush),
    .wr_en          (rev2_wr_en),
    .wr_bank        (rev2_wr_bank),
    .wr_addr        (rev2_wr_addr),
    .wr_data        (rev2_wr_data),
    .frame_accept   (rev2_frame_accept),
    .frame_commit   (rev2_frame_commit),
    .frame_complete (rev2_frame_complete),
    .frame_info     (rev2_frame_info),
    .filling        (rev2_filling),
    .frames         (rev2_frames),
    .overruns       (rev2_overruns),
    .header_errors  (rev2_header_errors)
  );

  level_ingest u_level (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .word_valid     (word_valid),
    .word_lost      (word_lost),
    .word           (level_word),
    .enable         (enable),
    .bist_busy      (bist_busy),
    .dp_idle        (dp_idle),
    .commit_pending (commit_pending),
    .rx_flush       (rx_flush),
    .wr_en          (level_wr_en),
    .wr_bank        (level_wr_bank),
    .wr_addr        (level_wr_addr),
    .wr_data        (level_wr_data),
    .frame_accept   (level_frame_accept),
    .frame_commit   (level_frame_commit),
    .frame_complete (level_frame_complete),
    .frame_info     (level_frame_info),
    .filling        (level_filling),
    .frames         (level_frames),
    .overruns       (level_overruns),
    .header_errors  (level_header_errors)
  );

  // OUTPUTS
  // The cube takes the write address and data only with wr_en. The frame
  // information, the flags and the counters are read at any time.
  always_comb begin
    output_wr_en : assert (level_wr_en == rev2_wr_en);
    output_frame_accept : assert (level_frame_accept == rev2_frame_accept);
    output_frame_commit : assert (level_frame_commit == rev2_frame_commit);
    output_frame_complete : assert (level_frame_complete == rev2_frame_complete);
    output_frame_info : assert (level_frame_info == rev2_frame_info);
    output_filling : assert (level_filling == rev2_filling);
    output_frames : assert (level_frames == rev2_frames);
    output_overruns : assert (level_overruns == rev2_overruns);
    output_header_errors : assert (level_header_errors == rev2_header_errors);
    if (rev2_wr_en) begin
      output_wr_bank : assert (level_wr_bank == rev2_wr_bank);
      output_wr_addr : assert (level_wr_addr == rev2_wr_addr);
      output_wr_data : assert (level_wr_data == rev2_wr_data);
    end
  end

  always_comb begin
    cover_write : cover (rev2_wr_en && !rev2_frame_accept);
  end

  // REGISTERS
  always_comb begin
    state : assert (u_level.state == u_rev2.state);
    slot : assert (u_level.slot == u_rev2.slot);
    sample : assert (u_level.sample == u_rev2.sample);
    frame_number : assert (u_level.frame_number == u_rev2.frame_number);
    last_frame : assert (u_level.last_frame == u_rev2.last_frame);
    next_gap : assert (u_level.next_gap == u_rev2.next_gap);
    next_restart : assert (u_level.next_restart == u_rev2.next_restart);
    history_valid : assert (u_level.history_valid == u_rev2.history_valid);
    restart_owed : assert (u_level.restart_owed == u_rev2.restart_owed);
  end

endmodule

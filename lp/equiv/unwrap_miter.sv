// Revision 2's unwrapper against the level's, around the four shared state banks.
module unwrap_miter
  import humahuaca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cell_valid,
  input  logic [15:0] cell_phase,
  input  logic [15:0] cell_amp,
  input  logic [3:0]  cell_angle,
  input  logic [6:0]  cell_bin,
  input  logic        cell_last,
  input  frame_info_t frame_info,
  input  logic [15:0] amp_threshold,
  input  logic        sel_rd_en,
  input  logic [3:0]  sel_rd_angle,
  input  logic [6:0]  sel_rd_bin,
  input  bist_req_t   bist,
  input  logic [15:0] other_phase,
  input  logic [15:0] other_amp,
  input  logic [3:0]  other_angle,
  input  logic [6:0]  other_bin,
  input  logic        other_last,
  input  logic [3:0]  other_sel_angle,
  input  logic [6:0]  other_sel_bin,
  input  logic [8:0]  other_bist_addr,
  input  logic        other_bist_data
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

  // BIST runs only with the pipeline drained and no select read, and it
  // ends with a data-path reset.
  logic pipeline_empty;

  always_comb begin
    pipeline_empty = !cell_valid && !sel_rd_en && !(|u_rev2.request_men);
    for (int i = 0; i < 6; i++) begin
      pipeline_empty = pipeline_empty && !u_rev2.stage_valid[i];
    end
    for (int i = 0; i < 3; i++) begin
      pipeline_empty = pipeline_empty && !u_rev2.select_pending[i];
    end
  end

  always_comb begin
    if (bist.en) begin
      bist_drained : assume (pipeline_empty);
    end
  end

  // INPUTS
  // The CORDIC's cell is read only with cell_valid, the select buffer's
  // address only with sel_rd_en, and the BIST address and data only where
  // the macros read them.
  logic [15:0] level_phase;
  logic [15:0] level_amp;
  logic [3:0]  level_angle;
  logic [6:0]  level_bin;
  logic        level_last;
  logic [3:0]  level_sel_angle;
  logic [6:0]  level_sel_bin;
  bist_req_t   level_bist;

  assign level_phase = cell_valid ? cell_phase : other_phase;
  assign level_amp = cell_valid ? cell_amp : other_amp;
  assign level_angle = cell_valid ? cell_angle : other_angle;
  assign level_bin = cell_valid ? cell_bin : other_bin;
  assign level_last = cell_valid ? cell_last : other_last;
  assign level_sel_angle = sel_rd_en ? sel_rd_angle : other_sel_angle;
  assign level_sel_bin = sel_rd_en ? sel_rd_bin : other_sel_bin;

  always_comb begin
    level_bist = bist;
    if (!(bist.men && (bist.wen || bist.ren))) begin
      level_bist.addr = other_bist_addr;
    end
    if (!(bist.men && bist.wen)) begin
      level_bist.data = other_bist_data;
    end
  end

  // UNITS
  logic                         rev2_res_valid;
  logic [3:0]                   rev2_res_angle;
  logic [6:0]                   rev2_res_bin;
  logic [15:0]                  rev2_res_u;
  logic                         rev2_res_usable;
  logic                         rev2_frame_done;
  logic                         rev2_sel_rd_valid;
  logic [63:0]                  rev2_sel_rd_word;
  logic                         rev2_state_idle;
  logic [STATE_BANKS-1:0][63:0] rev2_bist_dout;
  logic                         level_res_valid;
  logic [3:0]                   level_res_angle;
  logic [6:0]                   level_res_bin;
  logic [15:0]                  level_res_u;
  logic                         level_res_usable;
  logic                         level_frame_done;
  logic                         level_sel_rd_valid;
  logic [63:0]                  level_sel_rd_word;
  logic                         level_state_idle;
  logic [STATE_BANKS-1:0][63:0] level_bist_dout;

  rev2_unwrap u_rev2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .cell_valid    (cell_valid),
    .cell_phase    (cell_phase),
    .cell_amp      (cell_amp),
    .cell_angle    (cell_angle),
    .cell_bin      (cell_bin),
    .cell_last     (cell_last),
    .frame_info    (frame_info),
    .amp_threshold (amp_threshold),
    .sel_rd_en     (sel_rd_en),
    .sel_rd_angle  (sel_rd_angle),
    .sel_rd_bin    (sel_rd_bin),
    .bist          (bist),
    .res_valid     (rev2_res_valid),
    .res_angle     (rev2_res_angle),
    .res_bin       (rev2_res_bin),
    .res_u         (rev2_res_u),
    .res_usable    (rev2_res_usable),
    .frame_done    (rev2_frame_done),
    .sel_rd_valid  (rev2_sel_rd_valid),
    .sel_rd_word   (rev2_sel_rd_word),
    .state_idle    (rev2_state_idle),
    .bist_dout     (rev2_bist_dout)
  );

  level_unwrap u_level (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cell_valid    (cell_valid),
    .cell_phase    (level_phase),
    .cell_amp      (level_amp),
    .cell_angle    (level_angle),
    .cell_bin      (level_bin),
    .cell_last     (level_last),
    .frame_info    (frame_info),
    .amp_threshold (amp_threshold),
    .sel_rd_en     (sel_rd_en),
    .sel_rd_angle  (level_sel_angle),
    .sel_rd_bin    (level_sel_bin),
    .bist          (level_bist),
    .res_valid     (level_res_valid),
    .res_angle     (level_res_angle),
    .res_bin       (level_res_bin),
    .res_u         (level_res_u),
    .res_usable    (level_res_usable),
    .frame_done    (level_frame_done),
    .sel_rd_valid  (level_sel_rd_valid),
    .sel_rd_word   (level_sel_rd_word),
    .state_idle    (level_state_idle),
    .bist_dout     (level_bist_dout)
  );

  // BANK READS
  // A bank's output flop holds a word from the cycle after its first read
  // on. Until then revision 2's flop shows the macro's power-up output.
  logic [STATE_BANKS-1:0] bank_read;
  logic [STATE_BANKS-1:0] last_read = '0;
  logic [STATE_BANKS-1:0] read_seen = '0;
  logic [STATE_BANKS-1:0] data_seen = '0;

  for (genvar b = 0; b < STATE_BANKS; b++) begin : g_read
    assign bank_read[b] = bist.en ? (bist.men && bist.ren)
                                  : (u_rev2.request_men[b] && u_rev2.request_ren[b]);
  end

  always_ff @(posedge clk) begin
    last_read <= bank_read;
    read_seen <= read_seen | bank_read;
    data_seen <= read_seen;
  end

  // OUTPUTS
  // The tracker reads a result with res_valid, the select buffer its word
  // with sel_rd_valid, and the BIST controller a bank's word once the bank
  // has been read.
  always_comb begin
    output_res_valid : assert (level_res_valid == rev2_res_valid);
    output_res_usable : assert (level_res_usable == rev2_res_usable);
    output_frame_done : assert (level_frame_done == rev2_frame_done);
    output_sel_rd_valid : assert (level_sel_rd_valid == rev2_sel_rd_valid);
    output_state_idle : assert (level_state_idle == rev2_state_idle);
    if (rev2_res_valid) begin
      output_res_angle : assert (level_res_angle == rev2_res_angle);
      output_res_bin : assert (level_res_bin == rev2_res_bin);
      output_res_u : assert (level_res_u == rev2_res_u);
    end
    if (rev2_sel_rd_valid) begin
      output_sel_rd_word : assert (level_sel_rd_word == rev2_sel_rd_word);
    end
  end

  for (genvar b = 0; b < STATE_BANKS; b++) begin : g_output
    always_comb begin
      if (data_seen[b]) begin
        output_bist_dout : assert (level_bist_dout[b] == rev2_bist_dout[b]);
      end
    end
  end

  always_comb begin
    cover_result : cover (rev2_res_valid && rev2_res_usable);
  end

  // CONTROL REGISTERS
  for (genvar i = 0; i < 6; i++) begin : g_control
    always_comb begin
      control_stage_valid : assert (u_level.stage_valid[i] == u_rev2.stage_valid[i]);
      if (i < 3) begin
        control_select : assert (u_level.select_pending[i] == u_rev2.select_pending[i]);
      end
    end
  end

  // CELL STAGES
  for (genvar i = 0; i < 6; i++) begin : g_cell
    always_comb begin
      if (u_rev2.stage_valid[i]) begin
        cell_stage : assert (u_level.stage_cell[i] == u_rev2.stage_cell[i]);
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_select
    always_comb begin
      if (u_rev2.select_pending[i]) begin
        cell_select_bank : assert (u_level.select_bank[i] == u_rev2.select_bank[i]);
      end
    end
  end

  // FLAGS
  always_comb begin
    flag_busy : assert (u_level.busy == u_rev2.busy);
    flag_frame_done : assert (level_frame_done == rev2_frame_done);
  end

  // REQUESTS
  for (genvar b = 0; b < STATE_BANKS; b++) begin : g_request
    always_comb begin
      request_men : assert (u_level.request_men[b] == u_rev2.request_men[b]);
      request_wen : assert (u_level.request_wen[b] == u_rev2.request_wen[b]);
      request_ren : assert (u_level.request_ren[b] == u_rev2.request_ren[b]);
    end
  end

  always_comb begin
    bank_start : assert (started || ((read_seen == '0) && (data_seen == '0) && (last_read == '0)));
  end

  // BANK OUTPUT FLOPS
  // A cell's own word and its upper neighbor come from the same bank, which
  // a stage in flight has read. So has the bank of a select read.
  for (genvar b = 0; b < STATE_BANKS; b++) begin : g_bank
    always_comb begin
      bank_seen : assert (!read_seen[b] || last_read[b] || data_seen[b]);
      bank_kept : assert (!data_seen[b] || read_seen[b]);
      if (started) begin
        bank_issued : assert (u_level.g_bank[b].u_bank.read_issued == last_read[b]);
      end
      if (started && !last_read[b]) begin
        bank_held : assert (u_rev2.g_bank[b].u_bank.dout == u_rev2.g_bank[b].u_bank.macro_dout);
      end
      if (data_seen[b]) begin
        bank_dout : assert (u_level.g_bank[b].u_bank.dout == u_rev2.g_bank[b].u_bank.dout);
      end
    end
  end

  always_comb begin
    if (u_rev2.stage_valid[0]) begin
      flow_own_read : assert (bank_read[u_rev2.stage_cell[0].angle[1:0]]);
    end
    if (u_rev2.stage_valid[1]) begin
      flow_own_seen : assert (read_seen[u_rev2.stage_cell[1].angle[1:0]]);
    end
    if (u_rev2.stage_valid[2]) begin
      flow_own_data : assert (data_seen[u_rev2.stage_cell[2].angle[1:0]]);
    end
    if (u_rev2.stage_valid[3]) begin
      flow_upper_data : assert (data_seen[u_rev2.stage_cell[3].angle[1:0]]);
    end
    if (u_rev2.select_pending[0]) begin
      flow_select_read : assert (bank_read[u_rev2.select_bank[0]]);
    end
    if (u_rev2.select_pending[1]) begin
      flow_select_seen : assert (read_seen[u_rev2.select_bank[1]]);
    end
    if (u_rev2.select_pending[2]) begin
      flow_select_data : assert (data_seen[u_rev2.select_bank[2]]);
    end
  end

  // PIPELINE
  // Cycle 3 registers hold the cell of stage 3, cycle 4 registers that of
  // stage 4. A bank's lower neighbor step is read only while it is usable.
  always_comb begin
    if (u_rev2.stage_valid[3]) begin
      predict_restart : assert (u_level.predict_restart == u_rev2.predict_restart);
      predict_step : assert (u_level.predict_step == u_rev2.predict_step);
      predict_unwrapped : assert (u_level.predict_unwrapped == u_rev2.predict_unwrapped);
      predict_v3 : assert (u_level.predict_v3 == u_rev2.predict_v3);
    end
    if (u_rev2.stage_valid[4]) begin
      decide_restart : assert (u_level.decide_restart == u_rev2.decide_restart);
      decide_slip_down : assert (u_level.decide_slip_down == u_rev2.decide_slip_down);
      decide_slip_up : assert (u_level.decide_slip_up == u_rev2.decide_slip_up);
      decide_step : assert (u_level.decide_step == u_rev2.decide_step);
      decide_unwrapped : assert (u_level.decide_unwrapped == u_rev2.decide_unwrapped);
      decide_scaled : assert (u_level.decide_scaled == u_rev2.decide_scaled);
      decide_v3 : assert (u_level.decide_v3 == u_rev2.decide_v3);
    end
    lower_usable : assert (u_level.lower_usable == u_rev2.lower_usable);
  end

  for (genvar b = 0; b < STATE_BANKS; b++) begin : g_lower
    always_comb begin
      if (u_rev2.lower_usable[b]) begin
        lower_step : assert (u_level.lower_step[b] == u_rev2.lower_step[b]);
      end
    end
  end

endmodule

// Revision 2's CORDIC against the level's, fed the same beams.
module cordic_miter
  import humahuaca_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       beam_valid,
  input  logic [LANES-1:0][20:0] beam_re,
  input  logic [LANES-1:0][20:0] beam_im,
  input  logic [LANES-1:0][3:0]  beam_angle,
  input  logic [LANES-1:0][6:0]  beam_bin,
  input  logic [LANES-1:0]       beam_last,
  input  logic [LANES-1:0][20:0] other_re,
  input  logic [LANES-1:0][20:0] other_im,
  input  logic [LANES-1:0][3:0]  other_angle,
  input  logic [LANES-1:0][6:0]  other_bin,
  input  logic [LANES-1:0]       other_last
);

  localparam int STAGES = 8;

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
  // A lane's data is read only with its valid bit, so the level's copy sees
  // other values in a lane without a beam.
  logic [LANES-1:0][20:0] level_re;
  logic [LANES-1:0][20:0] level_im;
  logic [LANES-1:0][3:0]  level_angle;
  logic [LANES-1:0][6:0]  level_bin;
  logic [LANES-1:0]       level_last;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign level_re[k] = beam_valid[k] ? beam_re[k] : other_re[k];
    assign level_im[k] = beam_valid[k] ? beam_im[k] : other_im[k];
    assign level_angle[k] = beam_valid[k] ? beam_angle[k] : other_angle[k];
    assign level_bin[k] = beam_valid[k] ? beam_bin[k] : other_bin[k];
    assign level_last[k] = beam_valid[k] ? beam_last[k] : other_last[k];
  end

  // UNITS
  logic        rev2_cell_valid;
  logic [15:0] rev2_cell_phase;
  logic [15:0] rev2_cell_amp;
  logic [3:0]  rev2_cell_angle;
  logic [6:0]  rev2_cell_bin;
  logic        rev2_cell_last;
  logic        level_cell_valid;
  logic [15:0] level_cell_phase;
  logic [15:0] level_cell_amp;
  logic [3:0]  level_cell_angle;
  logic [6:0]  level_cell_bin;
  logic        level_cell_last;

  rev2_cordic u_rev2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .beam_valid (beam_valid),
    .beam_re    (beam_re),
    .beam_im    (beam_im),
    .beam_angle (beam_angle),
    .beam_bin   (beam_bin),
    .beam_last  (beam_last),
    .cell_valid (rev2_cell_valid),
    .cell_phase (rev2_cell_phase),
    .cell_amp   (rev2_cell_amp),
    .cell_angle (rev2_cell_angle),
    .cell_bin   (rev2_cell_bin),
    .cell_last  (rev2_cell_last)
  );

  level_cordic u_level (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .beam_valid (beam_valid),
    .beam_re    (level_re),
    .beam_im    (level_im),
    .beam_angle (level_angle),
    .beam_bin   (level_bin),
    .beam_last  (level_last),
    .cell_valid (level_cell_valid),
    .cell_phase (level_cell_phase),
    .cell_amp   (level_cell_amp),
    .cell_angle (level_cell_angle),
    .cell_bin   (level_cell_bin),
    .cell_last  (level_cell_last)
  );

  // OUTPUTS
  // The unwrapper reads the cell's data only with cell_valid.
  always_comb begin
    output_valid : assert (level_cell_valid == rev2_cell_valid);
    output_last : assert (level_cell_last == rev2_cell_last);
    if (rev2_cell_valid) begin
      output_phase : assert (level_cell_phase == rev2_cell_phase);
      output_amp : assert (level_cell_amp == rev2_cell_amp);
      output_angle : assert (level_cell_angle == rev2_cell_angle);
      output_bin : assert (level_cell_bin == rev2_cell_bin);
    end
  end

  always_comb begin
    cover_cell : cover (rev2_cell_valid && rev2_cell_last);
  end

  // REGISTERS
  // Each register equals revision 2's in every cycle in which it is read,
  // which makes the proof inductive in one step.
  always_comb begin
    hold_valid : assert (u_level.hold_valid == u_rev2.hold_valid);
    hold_last : assert (u_level.hold_last == u_rev2.hold_last);
  end

  for (genvar k = 0; k < LANES; k++) begin : g_hold
    always_comb begin
      if (u_rev2.hold_valid[k]) begin
        hold_x : assert (u_level.hold_x[k] == u_rev2.hold_x[k]);
        hold_y : assert (u_level.hold_y[k] == u_rev2.hold_y[k]);
        hold_half : assert (u_level.hold_half[k] == u_rev2.hold_half[k]);
        hold_position : assert (u_level.hold_position[k] == u_rev2.hold_position[k]);
      end
    end
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    always_comb begin
      stage_valid : assert (u_level.stage_valid[s] == u_rev2.stage_valid[s]);
      stage_last : assert (u_level.stage_last[s] == u_rev2.stage_last[s]);
      if (u_rev2.stage_valid[s]) begin
        stage_vector : assert (u_level.stage_vector[s] == u_rev2.stage_vector[s]);
        stage_position : assert (u_level.stage_position[s] == u_rev2.stage_position[s]);
      end
    end
  end

endmodule

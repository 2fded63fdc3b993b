// Revision 2's tracker against the level's, fed the same cell results.
module tracker_miter
  import humahuaca_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       res_valid,
  input  logic [3:0]                 res_angle,
  input  logic [6:0]                 res_bin,
  input  logic [15:0]                res_u,
  input  logic                       res_usable,
  input  cell_sel_t [REFERENCES-1:0] refs,
  input  logic                       frame_done,
  input  logic [3:0]                 other_angle,
  input  logic [6:0]                 other_bin,
  input  logic [15:0]                other_u,
  input  logic                       other_usable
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
  // A cell result is read only with res_valid.
  logic [3:0]  level_angle;
  logic [6:0]  level_bin;
  logic [15:0] level_u;
  logic        level_usable;

  assign level_angle = res_valid ? res_angle : other_angle;
  assign level_bin = res_valid ? res_bin : other_bin;
  assign level_u = res_valid ? res_u : other_u;
  assign level_usable = res_valid ? res_usable : other_usable;

  // UNITS
  logic [15:0] rev2_motion;
  logic [2:0]  rev2_count;
  logic        rev2_motion_ready;
  logic [15:0] level_motion;
  logic [2:0]  level_count;
  logic        level_motion_ready;

  rev2_tracker u_rev2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .res_valid    (res_valid),
    .res_angle    (res_angle),
    .res_bin      (res_bin),
    .res_u        (res_u),
    .res_usable   (res_usable),
    .refs         (refs),
    .frame_done   (frame_done),
    .motion       (rev2_motion),
    .count        (rev2_count),
    .motion_ready (rev2_motion_ready)
  );

  level_tracker u_level (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .res_valid    (res_valid),
    .res_angle    (level_angle),
    .res_bin      (level_bin),
    .res_u        (level_u),
    .res_usable   (level_usable),
    .refs         (refs),
    .frame_done   (frame_done),
    .motion       (level_motion),
    .count        (level_count),
    .motion_ready (level_motion_ready)
  );

  // OUTPUTS
  // The corrector and the packet read the motion term and count at any time.
  always_comb begin
    output_motion : assert (level_motion == rev2_motion);
    output_count : assert (level_count == rev2_count);
    output_motion_ready : assert (level_motion_ready == rev2_motion_ready);
  end

  always_comb begin
    cover_motion : cover (rev2_motion_ready && (rev2_motion != '0));
  end

  // REGISTERS
  // The product is read while it scales and in the cycle after.
  always_comb begin
    sum : assert (u_level.sum == u_rev2.sum);
    count : assert (u_level.count == u_rev2.count);
    motion_ready : assert (u_level.motion_ready == u_rev2.motion_ready);
    scaling : assert (u_level.scaling == u_rev2.scaling);
    scaled : assert (u_level.scaled == u_rev2.scaled);
    steps : assert (u_level.steps == u_rev2.steps);
    if (u_rev2.scaling || u_rev2.scaled) begin
      product : assert (u_level.product == u_rev2.product);
    end
  end

endmodule

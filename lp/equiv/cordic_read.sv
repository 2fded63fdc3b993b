// The CORDIC with its cell data held at zero outside cell_valid, as the unwrapper reads it.
module cordic_read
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
  output logic                   cell_valid,
  output logic                   cell_last,
  output logic [15:0]            cell_phase,
  output logic [15:0]            cell_amp,
  output logic [3:0]             cell_angle,
  output logic [6:0]             cell_bin
);

  logic [15:0] phase;
  logic [15:0] amp;
  logic [3:0]  angle;
  logic [6:0]  bin;

  cordic u_cordic (
    .clk        (clk),
    .rst_n      (rst_n),
`ifdef LEVEL
    .scan_en    (1'b0),
`endif
    .beam_valid (beam_valid),
    .beam_re    (beam_re),
    .beam_im    (beam_im),
    .beam_angle (beam_angle),
    .beam_bin   (beam_bin),
    .beam_last  (beam_last),
    .cell_valid (cell_valid),
    .cell_phase (phase),
    .cell_amp   (amp),
    .cell_angle (angle),
    .cell_bin   (bin),
    .cell_last  (cell_last)
  );

  assign cell_phase = cell_valid ? phase : '0;
  assign cell_amp = cell_valid ? amp : '0;
  assign cell_angle = cell_valid ? angle : '0;
  assign cell_bin = cell_valid ? bin : '0;

endmodule

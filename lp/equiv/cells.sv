// The kit's integrated clock gate as a box, which the comparison replaces by an enable.
(* blackbox *)
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule

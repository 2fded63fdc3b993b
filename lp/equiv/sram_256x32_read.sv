// A cube bank wrapper with its output held at zero until its first read has reached the flop.
module sram_256x32_read
  import humahuaca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  bist_req_t   bist,
  output logic [31:0] dout
);

  logic [31:0] bank_dout;
  logic        read_seen;
  logic        data_seen;

  sram_256x32 u_sram (
    .clk     (clk),
    .rst_n   (rst_n),
`ifdef LEVEL
    .scan_en (1'b0),
`endif
    .men     (men),
    .wen     (wen),
    .ren     (ren),
    .addr    (addr),
    .din     (din),
    .bist    (bist),
    .dout    (bank_dout)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
      data_seen <= 1'b0;
    end else begin
      read_seen <= read_seen || (bist.en ? (bist.men && bist.ren) : (men && ren));
      data_seen <= read_seen;
    end
  end

  assign dout = data_seen ? bank_dout : '0;

endmodule

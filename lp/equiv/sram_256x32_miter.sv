// Revision 2's cube bank wrapper against the level's, around one shared macro.
module sram_256x32_miter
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
  input  logic [7:0]  other_addr,
  input  logic [31:0] other_din,
  input  logic [8:0]  other_bist_addr,
  input  logic        other_bist_data
);

  // INPUTS
  // The level's copy sees other values where the macro reads none.
  logic [7:0]  level_addr;
  logic [31:0] level_din;
  bist_req_t   level_bist;

  assign level_addr = (men && (wen || ren)) ? addr : other_addr;
  assign level_din = (men && wen) ? din : other_din;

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
  logic [31:0] rev2_dout;
  logic [31:0] level_dout;

  rev2_sram_256x32 u_rev2 (
    .clk   (clk),
    .rst_n (rst_n),
    .men   (men),
    .wen   (wen),
    .ren   (ren),
    .addr  (addr),
    .din   (din),
    .bist  (bist),
    .dout  (rev2_dout)
  );

  level_sram_256x32 u_level (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .men     (men),
    .wen     (wen),
    .ren     (ren),
    .addr    (level_addr),
    .din     (level_din),
    .bist    (level_bist),
    .dout    (level_dout)
  );

  // OUTPUT
  // Before the first read the macro's output holds no word. From the cycle
  // after the first read has reached the flop on, the two flops agree.
  logic read;
  logic read_seen = 1'b0;
  logic data_seen = 1'b0;

  assign read = bist.en ? (bist.men && bist.ren) : (men && ren);

  always_ff @(posedge clk) begin
    read_seen <= read_seen || read;
    data_seen <= read_seen;
  end

  always_comb begin
    if (data_seen) begin
      output_dout : assert (level_dout == rev2_dout);
    end
  end

  always_comb begin
    cover_data : cover (data_seen && read);
  end

endmodule

// Revision 2's range cube against the level's, around the six shared cube banks.
module cube_miter
  import humahuaca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [2:0]  wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [2:0]  rd_bank,
  input  logic [7:0]  rd_addr,
  input  smp_tag_t    rd_tag,
  input  bist_req_t   bist,
  input  logic [2:0]  other_wr_bank,
  input  logic [7:0]  other_wr_addr,
  input  logic [31:0] other_wr_data,
  input  logic [2:0]  other_rd_bank,
  input  logic [7:0]  other_rd_addr,
  input  smp_tag_t    other_rd_tag,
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

  // A write and a read never meet, both name one of the six banks, and
  // BIST runs with no sample in flight.
  always_comb begin
    single_access : assume (!(wr_en && rd_en));
    if (wr_en) begin
      write_bank : assume (wr_bank < 3'(CUBE_BANKS));
    end
    if (rd_en) begin
      read_bank : assume (rd_bank < 3'(CUBE_BANKS));
    end
    if (bist.en) begin
      bist_drained : assume (!wr_en && !rd_en && !u_rev2.read_valid1 && !u_rev2.read_valid2);
    end
  end

  // INPUTS
  // Ingest's write is read only with wr_en, the sequencer's read only with
  // rd_en, and the BIST address and data only where the macros read them.
  logic [2:0]  level_wr_bank;
  logic [7:0]  level_wr_addr;
  logic [31:0] level_wr_data;
  logic [2:0]  level_rd_bank;
  logic [7:0]  level_rd_addr;
  smp_tag_t    level_rd_tag;
  bist_req_t   level_bist;

  assign level_wr_bank = wr_en ? wr_bank : other_wr_bank;
  assign level_wr_addr = wr_en ? wr_addr : other_wr_addr;
  assign level_wr_data = wr_en ? wr_data : other_wr_data;
  assign level_rd_bank = rd_en ? rd_bank : other_rd_bank;
  assign level_rd_addr = rd_en ? rd_addr : other_rd_addr;
  assign level_rd_tag = rd_en ? rd_tag : other_rd_tag;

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
  logic                        rev2_smp_valid;
  logic [31:0]                 rev2_smp_data;
  smp_tag_t                    rev2_smp_tag;
  logic [CUBE_BANKS-1:0][31:0] rev2_bist_dout;
  logic                        level_smp_valid;
  logic [31:0]                 level_smp_data;
  smp_tag_t                    level_smp_tag;
  logic [CUBE_BANKS-1:0][31:0] level_bist_dout;

  rev2_cube u_rev2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_en     (wr_en),
    .wr_bank   (wr_bank),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_bank   (rd_bank),
    .rd_addr   (rd_addr),
    .rd_tag    (rd_tag),
    .bist      (bist),
    .smp_valid (rev2_smp_valid),
    .smp_data  (rev2_smp_data),
    .smp_tag   (rev2_smp_tag),
    .bist_dout (rev2_bist_dout)
  );

  level_cube u_level (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .wr_en     (wr_en),
    .wr_bank   (level_wr_bank),
    .wr_addr   (level_wr_addr),
    .wr_data   (level_wr_data),
    .rd_en     (rd_en),
    .rd_bank   (level_rd_bank),
    .rd_addr   (level_rd_addr),
    .rd_tag    (level_rd_tag),
    .bist      (level_bist),
    .smp_valid (level_smp_valid),
    .smp_data  (level_smp_data),
    .smp_tag   (level_smp_tag),
    .bist_dout (level_bist_dout)
  );

  // BANK READS
  logic [CUBE_BANKS-1:0] bank_read;
  logic [CUBE_BANKS-1:0] last_read = '0;
  logic [CUBE_BANKS-1:0] read_seen = '0;
  logic [CUBE_BANKS-1:0] data_seen = '0;

  for (genvar b = 0; b < CUBE_BANKS; b++) begin : g_read
    assign bank_read[b] = bist.en ? (bist.men && bist.ren)
                                  : (u_rev2.g_bank[b].u_sram.men && u_rev2.g_bank[b].u_sram.ren);
  end

  always_ff @(posedge clk) begin
    last_read <= bank_read;
    read_seen <= read_seen | bank_read;
    data_seen <= read_seen;
  end

  // OUTPUTS
  // The lanes read a sample with smp_valid, and the BIST controller a
  // bank's word once the bank has been read.
  always_comb begin
    output_smp_valid : assert (level_smp_valid == rev2_smp_valid);
    if (rev2_smp_valid) begin
      output_smp_data : assert (level_smp_data == rev2_smp_data);
      output_smp_tag : assert (level_smp_tag == rev2_smp_tag);
    end
  end

  for (genvar b = 0; b < CUBE_BANKS; b++) begin : g_output
    always_comb begin
      if (data_seen[b]) begin
        output_bist_dout : assert (level_bist_dout[b] == rev2_bist_dout[b]);
      end
    end
  end

  always_comb begin
    cover_sample : cover (rev2_smp_valid);
  end

  // READ PIPELINE
  always_comb begin
    pipe_valid1 : assert (u_level.read_valid1 == u_rev2.read_valid1);
    pipe_valid2 : assert (u_level.read_valid2 == u_rev2.read_valid2);
    if (u_rev2.read_valid1) begin
      pipe_bank1 : assert (u_level.read_bank1 == u_rev2.read_bank1);
      pipe_tag1 : assert (u_level.read_tag1 == u_rev2.read_tag1);
      pipe_range1 : assert (u_rev2.read_bank1 < 3'(CUBE_BANKS));
      pipe_seen1 : assert (read_seen[u_rev2.read_bank1]);
    end
    if (u_rev2.read_valid2) begin
      pipe_bank2 : assert (u_level.read_bank2 == u_rev2.read_bank2);
      pipe_tag2 : assert (u_level.read_tag2 == u_rev2.read_tag2);
      pipe_range2 : assert (u_rev2.read_bank2 < 3'(CUBE_BANKS));
      pipe_data2 : assert (data_seen[u_rev2.read_bank2]);
    end
  end

  // BANK OUTPUT FLOPS
  always_comb begin
    bank_start : assert (started || ((read_seen == '0) && (data_seen == '0) && (last_read == '0)));
  end

  for (genvar b = 0; b < CUBE_BANKS; b++) begin : g_bank
    always_comb begin
      bank_seen : assert (!read_seen[b] || last_read[b] || data_seen[b]);
      bank_kept : assert (!data_seen[b] || read_seen[b]);
      if (started) begin
        bank_issued : assert (u_level.g_bank[b].u_sram.read_issued == last_read[b]);
      end
      if (started && !last_read[b]) begin
        bank_held : assert (u_rev2.g_bank[b].u_sram.dout == u_rev2.g_bank[b].u_sram.macro_dout);
      end
      if (data_seen[b]) begin
        bank_dout : assert (u_level.g_bank[b].u_sram.dout == u_rev2.g_bank[b].u_sram.dout);
      end
    end
  end

endmodule

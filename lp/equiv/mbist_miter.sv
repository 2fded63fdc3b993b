// Revision 2's BIST controller against the level's, fed the same TAP requests and bank words.
module mbist_miter
  import humahuaca_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         bist_start_tgl,
  input  logic                         bist_abort_tgl,
  input  logic                         tap_reset,
  input  logic                         dp_idle,
  input  logic [CUBE_BANKS-1:0][31:0]  cube_dout,
  input  logic [STATE_BANKS-1:0][63:0] state_dout,
  input  logic [CUBE_BANKS-1:0][31:0]  other_cube_dout,
  input  logic [STATE_BANKS-1:0][63:0] other_state_dout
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
  // A bank's word is compared only in the cycle in which its read reaches
  // the output flop.
  logic [CUBE_BANKS-1:0][31:0]  level_cube_dout;
  logic [STATE_BANKS-1:0][63:0] level_state_dout;

  assign level_cube_dout = u_rev2.check_cube[2] ? cube_dout : other_cube_dout;
  assign level_state_dout = u_rev2.check_state[2] ? state_dout : other_state_dout;

  // UNITS
  logic        rev2_bist_busy;
  logic        rev2_bist_exit;
  bist_req_t   rev2_cube_bist;
  bist_req_t   rev2_state_bist;
  logic [11:0] rev2_status;
  logic        rev2_status_tgl;
  logic        level_bist_busy;
  logic        level_bist_exit;
  bist_req_t   level_cube_bist;
  bist_req_t   level_state_bist;
  logic [11:0] level_status;
  logic        level_status_tgl;

  rev2_mbist u_rev2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_start_tgl (bist_start_tgl),
    .bist_abort_tgl (bist_abort_tgl),
    .tap_reset      (tap_reset),
    .dp_idle        (dp_idle),
    .bist_busy      (rev2_bist_busy),
    .bist_exit      (rev2_bist_exit),
    .cube_bist      (rev2_cube_bist),
    .state_bist     (rev2_state_bist),
    .cube_dout      (cube_dout),
    .state_dout     (state_dout),
    .status         (rev2_status),
    .status_tgl     (rev2_status_tgl)
  );

  level_mbist u_level (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .bist_start_tgl (bist_start_tgl),
    .bist_abort_tgl (bist_abort_tgl),
    .tap_reset      (tap_reset),
    .dp_idle        (dp_idle),
    .bist_busy      (level_bist_busy),
    .bist_exit      (level_bist_exit),
    .cube_bist      (level_cube_bist),
    .state_bist     (level_state_bist),
    .cube_dout      (level_cube_dout),
    .state_dout     (level_state_dout),
    .status         (level_status),
    .status_tgl     (level_status_tgl)
  );

  // OUTPUTS
  // The banks read a BIST request's address where the request reads or
  // writes, and its data where it writes. The TAP, the sequencer and the
  // resets read the rest at any time.
  always_comb begin
    output_bist_busy : assert (level_bist_busy == rev2_bist_busy);
    output_bist_exit : assert (level_bist_exit == rev2_bist_exit);
    output_status : assert (level_status == rev2_status);
    output_status_tgl : assert (level_status_tgl == rev2_status_tgl);
    output_cube_en : assert (level_cube_bist.en == rev2_cube_bist.en);
    output_cube_men : assert (level_cube_bist.men == rev2_cube_bist.men);
    output_cube_wen : assert (level_cube_bist.wen == rev2_cube_bist.wen);
    output_cube_ren : assert (level_cube_bist.ren == rev2_cube_bist.ren);
    output_state_en : assert (level_state_bist.en == rev2_state_bist.en);
    output_state_men : assert (level_state_bist.men == rev2_state_bist.men);
    output_state_wen : assert (level_state_bist.wen == rev2_state_bist.wen);
    output_state_ren : assert (level_state_bist.ren == rev2_state_bist.ren);
    if (rev2_cube_bist.men && (rev2_cube_bist.wen || rev2_cube_bist.ren)) begin
      output_cube_addr : assert (level_cube_bist.addr == rev2_cube_bist.addr);
    end
    if (rev2_cube_bist.men && rev2_cube_bist.wen) begin
      output_cube_data : assert (level_cube_bist.data == rev2_cube_bist.data);
    end
    if (rev2_state_bist.men && (rev2_state_bist.wen || rev2_state_bist.ren)) begin
      output_state_addr : assert (level_state_bist.addr == rev2_state_bist.addr);
    end
    if (rev2_state_bist.men && rev2_state_bist.wen) begin
      output_state_data : assert (level_state_bist.data == rev2_state_bist.data);
    end
  end

  always_comb begin
    cover_request : cover (rev2_bist_busy && rev2_state_bist.men);
  end

  // REGISTERS
  always_comb begin
    register_state : assert (u_level.state == u_rev2.state);
    register_wait_count : assert (u_level.wait_count == u_rev2.wait_count);
    register_start_last : assert (u_level.start_last == u_rev2.start_last);
    register_abort_last : assert (u_level.abort_last == u_rev2.abort_last);
    register_start_sync : assert (u_level.u_start_sync.stage1 == u_rev2.u_start_sync.stage1);
    register_start_sync2 : assert (u_level.u_start_sync.stage2 == u_rev2.u_start_sync.stage2);
    register_abort_sync : assert (u_level.u_abort_sync.stage1 == u_rev2.u_abort_sync.stage1);
    register_abort_sync2 : assert (u_level.u_abort_sync.stage2 == u_rev2.u_abort_sync.stage2);
    register_tap_sync : assert (u_level.u_tap_reset_sync.stage1 == u_rev2.u_tap_reset_sync.stage1);
    register_tap_sync2 : assert (u_level.u_tap_reset_sync.stage2 == u_rev2.u_tap_reset_sync.stage2);
    register_element : assert (u_level.element == u_rev2.element);
    register_address : assert (u_level.address == u_rev2.address);
    register_phase : assert (u_level.phase == u_rev2.phase);
    register_req_addr : assert (u_level.req_addr == u_rev2.req_addr);
    register_req_data : assert (u_level.req_data == u_rev2.req_data);
    register_check_cube : assert (u_level.check_cube == u_rev2.check_cube);
    register_check_state : assert (u_level.check_state == u_rev2.check_state);
    register_check_value : assert (u_level.check_value == u_rev2.check_value);
    register_mismatch_cube : assert (u_level.mismatch_cube == u_rev2.mismatch_cube);
    register_mismatch_state : assert (u_level.mismatch_state == u_rev2.mismatch_state);
    register_done : assert (u_level.done == u_rev2.done);
    register_aborted : assert (u_level.aborted == u_rev2.aborted);
    register_fail_cube : assert (u_level.fail_cube == u_rev2.fail_cube);
    register_fail_state : assert (u_level.fail_state == u_rev2.fail_state);
  end

endmodule

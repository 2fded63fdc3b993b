// March C- memory BIST on the cube and state banks through their BIST ports.
module mbist
  import humahuaca_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              bist_start_tgl,
  input  logic                              bist_abort_tgl,
  input  logic                              tap_reset,
  input  logic                              dp_idle,
  output logic                              bist_busy,
  output logic                              bist_exit,
  output bist_req_t                         cube_bist,
  output bist_req_t                         state_bist,
  input  logic [CUBE_BANKS-1:0][31:0]       cube_dout,
  input  logic [STATE_BANKS-1:0][63:0]      state_dout,
  output logic [11:0]                       status,
  output logic                              status_tgl
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    PENDING = 3'd1,
    WAIT    = 3'd2,
    RUN     = 3'd3,
    LEAVE   = 3'd4,
    DROP    = 3'd5,
    EXIT    = 3'd6,
    HOLD    = 3'd7
  } state_t;

  state_t     state;
  logic       start_sync;
  logic       start_last;
  logic       abort_sync;
  logic       abort_last;
  logic       tap_reset_sync;
  logic       start_event;
  logic       abort;
  logic       start_request;
  logic [1:0] wait_count;

  logic [2:0] element;
  logic [8:0] address;
  logic       phase;           // second operation of a read-write element
  logic       single;
  logic       down;
  logic [8:0] target;
  logic       op_write;
  logic       write_value;
  logic       read_value;
  logic       step;
  logic       last_op;

  logic       req_en;
  logic       req_men_cube;
  logic       req_men_state;
  logic       req_wen;
  logic       req_ren;
  logic [8:0] req_addr;
  logic       req_data;

  logic [2:0] check_cube;      // read in flight, one bit a cycle until the output flop holds it
  logic [2:0] check_state;
  logic [2:0] check_value;
  logic [CUBE_BANKS-1:0]  mismatch_cube;
  logic [STATE_BANKS-1:0] mismatch_state;

  logic       done;
  logic       aborted;
  logic [CUBE_BANKS-1:0]  fail_cube;
  logic [STATE_BANKS-1:0] fail_state;

  // REQUESTS FROM THE TAP
  sync_2ff u_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bist_start_tgl),
    .sync_out (start_sync)
  );

  sync_2ff u_abort_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bist_abort_tgl),
    .sync_out (abort_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_tap_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (tap_reset),
    .sync_out (tap_reset_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last <= 1'b0;
      abort_last <= 1'b0;
    end else begin
      start_last <= start_sync;
      abort_last <= abort_sync;
    end
  end

  assign start_event = (start_sync != start_last);
  assign abort = (abort_sync != abort_last) || tap_reset_sync;
  assign start_request = start_event && !abort;

  // MARCH ELEMENTS
  // up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  // Both bank kinds step through the 512 addresses of the state banks. The
  // cube banks take part where the address is below 256, which gives them
  // the same elements over their own depth.
  assign single = (element == 3'd0) || (element == LAST_ELEMENT);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign target = down ? ~address : address;
  assign op_write = (element == 3'd0) || (!single && phase);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign step = single || phase;
  assign last_op = (element == LAST_ELEMENT) && (address == LAST_ADDRESS);

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 2'd0;
      element <= 3'd0;
      address <= 9'd0;
      phase <= 1'b0;
      bist_busy <= 1'b0;
      bist_exit <= 1'b0;
      req_en <= 1'b0;
      req_men_cube <= 1'b0;
      req_men_state <= 1'b0;
      req_wen <= 1'b0;
      req_ren <= 1'b0;
      req_addr <= 9'd0;
      req_data <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
    end else begin
      bist_exit <= 1'b0;
      req_men_cube <= 1'b0;
      req_men_state <= 1'b0;
      case (state)
        IDLE: begin
          if (start_request) begin
            state <= PENDING;
            done <= 1'b0;
            aborted <= 1'b0;
          end
        end
        PENDING: begin
          wait_count <= 2'd0;
          if (abort) begin
            state <= IDLE;
            aborted <= 1'b1;
          end else if (dp_idle) begin
            state <= WAIT;
            bist_busy <= 1'b1;
          end
        end
        WAIT: begin
          // The data path must stay idle for four cycles with frames
          // refused, so that no functional access meets the switch of
          // A_BIST_EN. A frame that completed in the meantime is finished
          // first, because the sequencer holds its passes while BIST is
          // busy.
          wait_count <= wait_count + 2'd1;
          element <= 3'd0;
          address <= 9'd0;
          phase <= 1'b0;
          if (abort) begin
            state <= EXIT;
            aborted <= 1'b1;
          end else if (!dp_idle) begin
            state <= PENDING;
            bist_busy <= 1'b0;
          end else if (wait_count == 2'd3) begin
            state <= RUN;
            req_en <= 1'b1;
          end
        end
        RUN: begin
          if (abort) begin
            state <= DROP;
            aborted <= 1'b1;
          end else begin
            req_men_cube <= !target[8];
            req_men_state <= 1'b1;
            req_wen <= op_write;
            req_ren <= !op_write;
            req_addr <= target;
            req_data <= write_value;
            phase <= !step;
            if (step) begin
              address <= address + 9'd1;
              if (address == LAST_ADDRESS) begin
                element <= element + 3'd1;
              end
            end
            if (last_op) begin
              state <= LEAVE;
            end
          end
        end
        LEAVE: begin
          state <= DROP;
        end
        DROP: begin
          state <= EXIT;
          req_en <= 1'b0;
        end
        EXIT: begin
          state <= HOLD;
          wait_count <= 2'd0;
          bist_exit <= 1'b1;
        end
        HOLD: begin
          // Frames stay refused until the data-path reset has begun.
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= IDLE;
            bist_busy <= 1'b0;
            done <= !aborted;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign cube_bist.en = req_en;
  assign cube_bist.men = req_men_cube;
  assign cube_bist.wen = req_wen;
  assign cube_bist.ren = req_ren;
  assign cube_bist.addr = req_addr;
  assign cube_bist.data = req_data;

  assign state_bist.en = req_en;
  assign state_bist.men = req_men_state;
  assign state_bist.wen = req_wen;
  assign state_bist.ren = req_ren;
  assign state_bist.addr = req_addr;
  assign state_bist.data = req_data;

  // COMPARE
  // A read presented in cycle n is in the banks' output flops in cycle n+2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_cube <= 3'd0;
      check_state <= 3'd0;
      check_value <= 3'd0;
      mismatch_cube <= '0;
      mismatch_state <= '0;
    end else begin
      check_cube <= {check_cube[1:0], (state == RUN) && !abort && !op_write && !target[8]};
      check_state <= {check_state[1:0], (state == RUN) && !abort && !op_write};
      check_value <= {check_value[1:0], read_value};
      for (int bank = 0; bank < CUBE_BANKS; bank++) begin
        mismatch_cube[bank] <= check_cube[2] && (cube_dout[bank] != {32{check_value[2]}});
      end
      for (int bank = 0; bank < STATE_BANKS; bank++) begin
        mismatch_state[bank] <= check_state[2] && (state_dout[bank] != {64{check_value[2]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_cube <= '0;
      fail_state <= '0;
    end else if ((state == IDLE) && start_request) begin
      fail_cube <= '0;
      fail_state <= '0;
    end else begin
      fail_cube <= fail_cube | mismatch_cube;
      fail_state <= fail_state | mismatch_state;
    end
  end

  // STATUS TOWARD THE TAP
  // While the controller is idle with no request taken, the status word is
  // stable and answers every start the TAP has sent, so the toggle's level
  // is returned. The TAP captures the word only while the levels agree.
  assign status = {fail_state, fail_cube, aborted, done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_tgl <= 1'b0;
    end else if ((state == IDLE) && !start_request) begin
      status_tgl <= start_sync;
    end
  end

endmodule

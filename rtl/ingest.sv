// Header check, frame acceptance and cube write addressing of received words.
module ingest
  import humahuaca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_lost,      // the entry marks a word lost at the receive port
  input  logic [31:0] word,
  input  logic        enable,
  input  logic        bist_busy,
  input  logic        dp_idle,
  input  logic        commit_pending,
  input  logic        rx_flush,       // the receive FIFO is held in reset
  output logic        wr_en,
  output logic [2:0]  wr_bank,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        frame_accept,
  output logic        frame_commit,   // the accepted frame takes the pending commit
  output logic        frame_complete,
  output frame_info_t frame_info,
  output logic        filling,
  output logic [15:0] frames,
  output logic [15:0] overruns,
  output logic [15:0] header_errors
);

  localparam logic [15:0] SYNC = 16'hFA57;
  localparam logic [2:0]  MAX_GAP = 3'd4;

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    FILL   = 2'd1,
    HEADER = 2'd2
  } state_t;

  state_t      state;
  logic [1:0]  slot;
  logic [8:0]  sample;
  logic [7:0]  frame_number;
  logic [7:0]  last_frame;
  logic        restart_owed;
  logic        history_valid;  // a frame completed since the last reset
  logic [2:0]  next_gap;
  logic        next_restart;

  logic        word_taken;
  logic        lost;
  logic        is_header;
  logic [1:0]  header_slot;
  logic [7:0]  header_frame;
  logic        start_header;
  logic        cube_ready;
  logic        accept;
  logic        overrun;
  logic        next_slot_header;
  logic        header_error;
  logic        last_sample;
  logic        write;
  logic        complete;
  logic [7:0]  gap;
  logic        restart;

  // HEADER DECODE
  assign word_taken = word_valid && !word_lost;
  assign lost = word_valid && word_lost;
  assign header_slot = word[1:0];
  assign header_frame = word[15:8];
  assign is_header = (word[31:16] == SYNC) && (word[7:2] == 6'd0) && (header_slot != 2'd3);
  assign start_header = word_taken && (state == SEARCH) && is_header && (header_slot == 2'd0);

  // ACCEPTANCE
  assign cube_ready = enable && !bist_busy;
  assign accept = start_header && cube_ready && dp_idle;
  assign overrun = start_header && cube_ready && !dp_idle;

  // SLOT SEQUENCE
  // A word lost at the port inside a frame is a header error at once, so the
  // frame is never filled with the word after it.
  assign next_slot_header = !word_lost && is_header && (header_slot == slot + 2'd1) && (header_frame == frame_number);
  assign header_error = word_valid && !bist_busy && (((state == HEADER) && !next_slot_header) || ((state == FILL) && word_lost));
  assign last_sample = (sample == 9'd511);
  assign write = word_taken && (state == FILL) && !bist_busy;
  assign complete = write && last_sample && (slot == 2'd2);

  // FRAME GAP
  assign gap = header_frame - last_frame;
  assign restart = !history_valid || restart_owed || commit_pending || (gap == 8'd0) || (gap > 8'(MAX_GAP));

  // STATE MACHINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      slot <= 2'd0;
      sample <= 9'd0;
    end else if (bist_busy || rx_flush) begin
      state <= SEARCH;
    end else if (word_valid) begin
      case (state)
        SEARCH: begin
          if (accept) begin
            state <= FILL;
            slot <= 2'd0;
            sample <= 9'd0;
          end
        end
        FILL: begin
          sample <= sample + 9'd1;
          if (lost) begin
            state <= SEARCH;
          end else if (last_sample) begin
            state <= (slot == 2'd2) ? SEARCH : HEADER;
          end
        end
        HEADER: begin
          if (next_slot_header) begin
            state <= FILL;
            slot <= slot + 2'd1;
            sample <= 9'd0;
          end else begin
            state <= SEARCH;
          end
        end
        default: begin
          state <= SEARCH;
        end
      endcase
    end
  end

  assign filling = (state != SEARCH);

  // FRAME NUMBERS
  // The gap counts from the last frame that completed, so a frame abandoned
  // after its acceptance leaves the history as it was. A commit that takes
  // effect at such a frame still owes the next frame its restart; the gap
  // terms are not owed, because the next frame's gap is its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= 8'd0;
      last_frame <= 8'd0;
      history_valid <= 1'b0;
      restart_owed <= 1'b0;
      next_gap <= 3'd0;
      next_restart <= 1'b0;
    end else if (accept) begin
      frame_number <= header_frame;
      restart_owed <= restart_owed || commit_pending;
      next_gap <= restart ? 3'd0 : gap[2:0];
      next_restart <= restart;
    end else if (complete) begin
      last_frame <= frame_number;
      history_valid <= 1'b1;
      restart_owed <= 1'b0;
    end
  end

  // CUBE WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      wr_bank <= {slot, sample[8]};
      wr_addr <= sample[7:0];
      wr_data <= word;
    end
  end

  // FRAME EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_accept <= 1'b0;
      frame_commit <= 1'b0;
      frame_complete <= 1'b0;
      frame_info <= '0;
    end else begin
      frame_accept <= accept;
      frame_commit <= accept && commit_pending;
      frame_complete <= complete;
      if (complete) begin
        frame_info.frame <= frame_number;
        frame_info.gap <= next_gap;
        frame_info.restart <= next_restart;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= 16'd0;
      overruns <= 16'd0;
      header_errors <= 16'd0;
    end else begin
      if (accept) begin
        frames <= frames + 16'd1;
      end
      if (overrun && (overruns != 16'hFFFF)) begin
        overruns <= overruns + 16'd1;
      end
      if (header_error && (header_errors != 16'hFFFF)) begin
        header_errors <= header_errors + 16'd1;
      end
    end
  end

endmodule

// ==========================================================================
// bbrx_merge.sv
// Round-robin merge of the deskew buffers into frames
// ==========================================================================

module bbrx_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      active_mask,
  input  logic [2:0]      num_streams,
  input  logic            frame_accept,
  input  logic [15:0]     frame_length,
  output logic            pending_free,
  output logic            idle,

  input  logic [3:0]      has_word,
  input  logic [3:0]      has_mark,
  input  logic [3:0]      last_before_mark,
  input  logic [3:0]      mark_abort,
  input  logic [3:0]      mark_cw_fail,
  input  logic [3:0]      skip_busy,
  input  logic [3:0][63:0] lane_word,
  output logic [3:0]      take,
  output logic [3:0]      pop,
  output logic [3:0]      skip_add,

  input  logic            fifo_space,
  output logic            fifo_alloc,
  output logic            fifo_release,
  input  logic            frame_closed,

  output logic            out_valid,
  output logic [63:0]     out_data,
  output logic            out_last,
  output logic            out_close,
  output logic            out_frame_error,
  output logic [2:0]      out_bytes
);

  // No word from the stream whose turn it is for this many cycles closes the frame
  localparam logic [8:0] WAIT_LIMIT = 9'd319;

  typedef enum logic [1:0] {
    M_IDLE,
    M_RUN,
    M_CLOSE,
    M_END
  } merge_state_t;

  merge_state_t state;

  // ------------------------------------------------------------------------
  // Accepted frame waiting for the merge
  // ------------------------------------------------------------------------

  logic        pending_valid;
  logic [15:0] pending_length;
  logic        start;

  assign start        = (state == M_IDLE) && pending_valid;
  assign pending_free = !pending_valid;
  assign idle         = (state == M_IDLE) && !pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (frame_accept) begin
      pending_valid <= 1'b1;
    end else if (start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_accept) begin
      pending_length <= frame_length;
    end
  end

  // ------------------------------------------------------------------------
  // Stream order
  // ------------------------------------------------------------------------

  logic [1:0] turn;
  logic [1:0] turn_next;
  logic [1:0] turn_first;
  logic [3:0] turn_select;

  always_comb begin
    turn_first = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (active_mask[i]) begin
        turn_first = 2'(i);
      end
    end
  end

  always_comb begin
    turn_next = turn_first;
    for (int i = 3; i >= 1; i--) begin
      if (active_mask[i] && (2'(i) > turn)) begin
        turn_next = 2'(i);
      end
    end
  end

  always_comb begin
    turn_select       = 4'd0;
    turn_select[turn] = 1'b1;
  end

  // ------------------------------------------------------------------------
  // Turn decision
  // ------------------------------------------------------------------------

  logic [13:0] frame_words;
  logic [13:0] remaining;
  logic        stream_last;
  logic        frame_last;
  logic [8:0]  wait_count;
  logic [3:0]  owe;
  logic [3:0]  owe_left;
  logic        frame_error;
  logic [2:0]  last_bytes;
  logic        run;
  logic        word_ready;
  logic        mark_ready;
  logic        do_take;
  logic        do_cut;
  logic        do_mark_close;
  logic        do_timeout;
  logic        end_marked;
  logic        end_unmarked;
  logic        frame_done;
  logic        close_now;
  logic        mark_error;

  assign frame_words = pending_length[15:3] + {13'd0, (pending_length[2:0] != 3'd0)};

  // A lane read or popped in the last cycle shows its old state for one
  // more cycle, so it is passed over once
  logic [3:0] touched;
  logic       lane_ready;

  assign run        = (state == M_RUN);
  assign lane_ready = !skip_busy[turn] && !touched[turn];
  assign word_ready = has_word[turn] && lane_ready;
  assign mark_ready = has_mark[turn] && lane_ready;
  assign mark_error = mark_abort[turn] || mark_cw_fail[turn];

  assign do_take       = run && word_ready && fifo_space;
  assign do_cut        = run && word_ready && !fifo_space;
  assign do_mark_close = run && mark_ready;
  assign do_timeout    = run && !word_ready && !mark_ready && (wait_count == WAIT_LIMIT);

  // The stream's last word must be followed by its end mark at once
  assign end_marked   = do_take && stream_last && last_before_mark[turn];
  assign end_unmarked = do_take && stream_last && !last_before_mark[turn];
  assign frame_done   = end_marked && frame_last;
  assign close_now    = do_cut || do_mark_close || do_timeout || end_unmarked;

  assign take     = do_take ? turn_select : 4'd0;
  assign pop      = (end_marked || do_mark_close) ? turn_select : 4'd0;
  assign owe_left = owe & ~pop;
  assign skip_add = close_now ? owe_left : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched <= 4'd0;
    end else begin
      touched <= take | pop;
    end
  end

  assign fifo_alloc   = do_take;
  assign fifo_release = frame_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= M_IDLE;
    end else begin
      case (state)
        M_IDLE: begin
          if (start) begin
            state <= M_RUN;
          end
        end
        M_RUN: begin
          if (close_now) begin
            state <= M_CLOSE;
          end else if (frame_done) begin
            state <= M_END;
          end
        end
        M_CLOSE: begin
          state <= M_END;
        end
        default: begin
          if (frame_closed) begin
            state <= M_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn        <= 2'd0;
      owe         <= 4'd0;
      remaining   <= 14'd0;
      stream_last <= 1'b0;
      frame_last  <= 1'b0;
      wait_count  <= 9'd0;
      frame_error <= 1'b0;
      last_bytes  <= 3'd0;
    end else if (start) begin
      turn        <= turn_first;
      owe         <= active_mask;
      remaining   <= frame_words;
      stream_last <= (frame_words <= {11'd0, num_streams});
      frame_last  <= (frame_words == 14'd1);
      wait_count  <= 9'd0;
      frame_error <= 1'b0;
      last_bytes  <= pending_length[2:0];
    end else begin
      owe <= owe_left;
      if (do_take) begin
        turn        <= turn_next;
        remaining   <= remaining - 14'd1;
        stream_last <= (remaining <= {11'd0, num_streams} + 14'd1);
        frame_last  <= (remaining == 14'd2);
        wait_count  <= 9'd0;
      end else if (run) begin
        wait_count <= wait_count + 9'd1;
      end
      if (end_marked && mark_error) begin
        frame_error <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read pipeline: buffer read, capture, merge register
  // ------------------------------------------------------------------------

  logic       issue_valid;
  logic [3:0] stage1_lane;
  logic       stage1_valid;
  logic       stage1_last;
  logic       stage1_close;
  logic       stage1_error;
  logic [3:0] stage2_lane;
  logic       stage2_valid;
  logic       stage2_last;
  logic       stage2_close;
  logic       stage2_error;

  assign issue_valid = do_take || (state == M_CLOSE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      out_valid    <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_lane     <= take;
    stage1_last     <= frame_done || (state == M_CLOSE);
    stage1_close    <= (state == M_CLOSE);
    stage1_error    <= (state == M_CLOSE) || frame_error || (frame_done && mark_error);
    stage2_lane     <= stage1_lane;
    stage2_last     <= stage1_last;
    stage2_close    <= stage1_close;
    stage2_error    <= stage1_error;
    out_last        <= stage2_last;
    out_close       <= stage2_close;
    out_frame_error <= stage2_error;
  end

  assign out_bytes = last_bytes;

  // The merged word is held until the next one, because the CRC reads the
  // last word of a frame a byte at a time
  logic        data_clk;
  logic [63:0] merged;

  always_comb begin
    merged = 64'd0;
    for (int i = 0; i < 4; i++) begin
      merged = merged | (lane_word[i] & {64{stage2_lane[i]}});
    end
  end

  bbrx_clock_gate u_data_gate (
    .clk     (clk),
    .en      (stage2_valid),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= merged;
  end

endmodule

// ==========================================================================
// bbrx_deskew_lane.sv
// Deskew buffer, mark queue and frame bookkeeping of one stream
// ==========================================================================

module bbrx_deskew_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        sig_valid,
  input  logic        sig_error,
  input  logic [31:0] sig_word,
  input  logic        dec_valid,
  input  logic [63:0] dec_data,
  input  logic        dec_eof,
  input  logic        dec_abort,
  input  logic        dec_cw_fail,

  output logic        sig_event,
  output logic [31:0] sig_word_held,
  input  logic        frame_accept,
  input  logic        frame_drop,
  output logic        mark_room,
  output logic        write_idle,

  input  logic        take,
  input  logic        pop,
  input  logic        skip_add,
  output logic        has_word,
  output logic        has_mark,
  output logic        last_before_mark,
  output logic        mark_abort,
  output logic        mark_cw_fail,
  output logic        skip_busy,
  output logic [63:0] read_word
);

  // ------------------------------------------------------------------------
  // Write side state
  // ------------------------------------------------------------------------

  typedef enum logic [1:0] {
    W_IDLE,
    W_PENDING,
    W_ACCEPT,
    W_DISCARD
  } write_state_t;

  write_state_t write_state;
  logic         pending_lost;
  logic         pending_ended;
  logic         write_failed;
  logic         frame_cw_fail;
  logic [7:0]   wr_ptr;
  logic [7:0]   rd_ptr;
  logic [7:0]   rd_ptr_next;
  logic         full;
  logic         sig_take;
  logic         word_write;
  logic         word_drop;
  logic         mark_push;
  logic [9:0]   mark_new;

  assign sig_take   = (write_state == W_IDLE) && enable && sig_valid && !sig_error;
  assign full       = (wr_ptr[6:0] == rd_ptr[6:0]) && (wr_ptr[7] != rd_ptr[7]);
  assign word_write = (write_state == W_ACCEPT) && dec_valid && !write_failed && !full;
  assign word_drop  = (write_state == W_ACCEPT) && dec_valid && (write_failed || full);
  assign write_idle = (write_state == W_IDLE);

  // A frame that ends before its acceptance gets an abort mark at once
  assign mark_push = ((write_state == W_ACCEPT) && dec_eof)
                  || ((write_state == W_PENDING) && frame_accept && (pending_ended || dec_eof));

  always_comb begin
    if (write_state == W_ACCEPT) begin
      mark_new[7:0] = wr_ptr + {7'd0, word_write};
      mark_new[8]   = dec_abort || write_failed || word_drop;
      mark_new[9]   = frame_cw_fail || (word_write && dec_cw_fail);
    end else begin
      mark_new[7:0] = wr_ptr;
      mark_new[8]   = 1'b1;
      mark_new[9]   = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state   <= W_IDLE;
      pending_lost  <= 1'b0;
      pending_ended <= 1'b0;
      write_failed  <= 1'b0;
      frame_cw_fail <= 1'b0;
    end else begin
      case (write_state)
        W_IDLE: begin
          pending_lost  <= 1'b0;
          pending_ended <= 1'b0;
          write_failed  <= 1'b0;
          frame_cw_fail <= 1'b0;
          if (sig_take) begin
            write_state <= W_PENDING;
          end
        end
        W_PENDING: begin
          if (frame_accept) begin
            if (pending_ended || dec_eof) begin
              write_state <= W_IDLE;
            end else begin
              write_state  <= W_ACCEPT;
              write_failed <= pending_lost || dec_valid;
            end
          end else if (frame_drop) begin
            if (pending_ended || dec_eof) begin
              write_state <= W_IDLE;
            end else begin
              write_state <= W_DISCARD;
            end
          end else begin
            pending_lost  <= pending_lost || dec_valid;
            pending_ended <= pending_ended || dec_eof;
          end
        end
        W_ACCEPT: begin
          if (dec_eof) begin
            write_state <= W_IDLE;
          end
          if (word_drop) begin
            write_failed <= 1'b1;
          end
          if (word_write && dec_cw_fail) begin
            frame_cw_fail <= 1'b1;
          end
        end
        default: begin
          if (dec_eof) begin
            write_state <= W_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= 8'd0;
    end else if (word_write) begin
      wr_ptr <= wr_ptr + 8'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Signaling word towards realignment
  // ------------------------------------------------------------------------

  logic word_clk;

  bbrx_clock_gate u_word_gate (
    .clk     (clk),
    .en      (sig_take),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    sig_word_held <= sig_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sig_event <= 1'b0;
    end else begin
      sig_event <= sig_take;
    end
  end

  // ------------------------------------------------------------------------
  // Mark queue
  // ------------------------------------------------------------------------

  logic [9:0] marks [4];
  logic [9:0] mark_head;
  logic [1:0] mark_first;
  logic [1:0] mark_last;
  logic [2:0] mark_count;
  logic       head_at_rd;
  logic       skip_pop;
  logic       skip_step;
  logic       mark_pop;
  logic [2:0] skip_count;

  assign mark_pop  = pop || skip_pop;
  assign mark_head = marks[mark_first];
  assign mark_room = (mark_count != 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_first <= 2'd0;
      mark_last  <= 2'd0;
      mark_count <= 3'd0;
    end else begin
      mark_first <= mark_first + {1'b0, mark_pop};
      mark_last  <= mark_last + {1'b0, mark_push};
      mark_count <= mark_count + {2'd0, mark_push} - {2'd0, mark_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (mark_push) begin
      marks[mark_last] <= mark_new;
    end
  end

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------

  logic word_waiting;
  logic skipping;

  assign head_at_rd   = (mark_count != 3'd0) && (mark_head[7:0] == rd_ptr);
  assign word_waiting = (rd_ptr != wr_ptr) && !head_at_rd;
  assign skipping     = (skip_count != 3'd0);

  // Words of a closed frame are passed over without a read, at most one
  // item every other cycle, because the flags below are one cycle late
  logic skip_moved;

  assign skip_pop  = skip_busy && has_mark && !skip_moved;
  assign skip_step = skip_busy && has_word && !skip_moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_moved <= 1'b0;
    end else begin
      skip_moved <= skip_pop || skip_step;
    end
  end

  // The merge sees the read side one cycle late. New words and marks only
  // add to what is available, and the merge leaves a lane alone for a cycle
  // after it has read from it, so a late view is never too optimistic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_word         <= 1'b0;
      has_mark         <= 1'b0;
      last_before_mark <= 1'b0;
      mark_abort       <= 1'b0;
      mark_cw_fail     <= 1'b0;
      skip_busy        <= 1'b0;
    end else begin
      has_word         <= word_waiting;
      has_mark         <= head_at_rd;
      last_before_mark <= (mark_count != 3'd0) && (mark_head[7:0] == rd_ptr_next);
      mark_abort       <= mark_head[8];
      mark_cw_fail     <= mark_head[9];
      skip_busy        <= skipping;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr      <= 8'd0;
      rd_ptr_next <= 8'd1;
    end else if (take || skip_step) begin
      rd_ptr      <= rd_ptr_next;
      rd_ptr_next <= rd_ptr_next + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_count <= 3'd0;
    end else begin
      skip_count <= skip_count + {2'd0, skip_add} - {2'd0, skip_pop};
    end
  end

  // ------------------------------------------------------------------------
  // Buffer
  // ------------------------------------------------------------------------

  logic [63:0] sram_word;

  bbrx_sram_128x64 u_sram (
    .clk     (clk),
    .wr_en   (word_write),
    .wr_addr (wr_ptr[6:0]),
    .wr_data (dec_data),
    .rd_en   (take),
    .rd_addr (rd_ptr[6:0]),
    .rd_data (sram_word)
  );

  // The macro holds its output between reads, so the capture needs no enable
  always_ff @(posedge clk) begin
    read_word <= sram_word;
  end

endmodule

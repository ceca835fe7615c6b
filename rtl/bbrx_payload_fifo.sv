// ==========================================================================
// bbrx_payload_fifo.sv
// 256-word output FIFO over two buffers with frame-end queue
// ==========================================================================

module bbrx_payload_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reserve,
  input  logic        alloc,
  input  logic        release_word,
  output logic        can_reserve,
  output logic        space,

  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_last,
  input  logic        wr_close,
  input  logic        wr_frame_error,
  input  logic [2:0]  wr_bytes,
  input  logic        crc_done,
  input  logic        crc_error,
  output logic        frame_closed,

  input  logic        rd_allow,
  output logic        rd_issue,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_last,
  output logic [7:0]  rd_keep,
  output logic [1:0]  rd_user
);

  // ------------------------------------------------------------------------
  // Space accounting
  // ------------------------------------------------------------------------

  // Words are counted when the merge issues them and freed when the output
  // side reads them. A reservation holds one word and one end entry for the
  // closing transfer of every accepted frame.
  // The merge's allocation is counted a cycle late, which keeps its turn
  // decision off the counter's adder. The space flag leaves room for that
  // one word in flight.
  logic [8:0] free_words;
  logic       alloc_late;
  logic [2:0] end_used;
  logic       end_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_words <= 9'd256;
      alloc_late <= 1'b0;
    end else begin
      free_words <= free_words - {8'd0, reserve} - {8'd0, alloc_late}
                              + {8'd0, release_word} + {8'd0, rd_issue};
      alloc_late <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_used <= 3'd0;
    end else begin
      end_used <= end_used + {2'd0, reserve} - {2'd0, end_pop};
    end
  end

  // Both flags are registered, which takes the counter's compare off the
  // merge's turn path. They are judged one cycle early. The space flag keeps
  // two words of margin, because a reservation and an allocation can both
  // land in that cycle, so the FIFO fills to 254 words before a frame is
  // cut. The reservation flag counts this cycle's reservation, which the
  // counters take only at the next edge, so all four end entries are used.
  logic [8:0] free_now;

  assign free_now = free_words - {8'd0, alloc_late};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space       <= 1'b1;
      can_reserve <= 1'b1;
    end else begin
      space       <= (free_now > 9'd2);
      can_reserve <= (free_now > 9'd3 + {8'd0, reserve})
                  && ((end_used + {2'd0, reserve}) < 3'd4);
    end
  end

  // ------------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------------

  logic [8:0] wr_ptr;
  logic [8:0] commit_ptr;
  logic       end_waiting;
  logic [7:0] end_addr;
  logic [7:0] end_keep;
  logic       end_close;
  logic       end_error;
  logic       end_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= 9'd0;
    end else if (wr_valid) begin
      wr_ptr <= wr_ptr + 9'd1;
    end
  end

  // The last transfer of a frame becomes readable only with its verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ptr <= 9'd0;
    end else if (end_push) begin
      commit_ptr <= wr_ptr;
    end else if (wr_valid && !wr_last) begin
      commit_ptr <= wr_ptr + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_waiting <= 1'b0;
    end else if (wr_valid && wr_last) begin
      end_waiting <= 1'b1;
    end else if (crc_done) begin
      end_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid && wr_last) begin
      end_addr  <= wr_ptr[7:0];
      end_close <= wr_close;
      end_error <= wr_frame_error;
      if (wr_close) begin
        end_keep <= 8'h00;
      end else begin
        end_keep <= (wr_bytes == 3'd0) ? 8'hFF : ~(8'hFF << wr_bytes);
      end
    end
  end

  assign end_push     = end_waiting && crc_done;
  assign frame_closed = end_push;

  // ------------------------------------------------------------------------
  // Frame-end queue: address, tkeep, tuser
  // ------------------------------------------------------------------------

  logic [17:0] ends [4];
  logic [1:0]  end_head;
  logic [1:0]  end_tail;
  logic [2:0]  end_count;

  always_ff @(posedge clk) begin
    if (end_push) begin
      ends[end_tail] <= {end_error, crc_error && !end_close, end_keep, end_addr};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_head  <= 2'd0;
      end_tail  <= 2'd0;
      end_count <= 3'd0;
    end else begin
      end_head  <= end_head + {1'b0, end_pop};
      end_tail  <= end_tail + {1'b0, end_push};
      end_count <= end_count + {2'd0, end_push} - {2'd0, end_pop};
    end
  end

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------

  // Nine-bit pointers tell a full FIFO of 256 words from an empty one
  logic [8:0] rd_ptr;
  logic       head_match;

  assign rd_issue   = rd_allow && (rd_ptr != commit_ptr);
  assign head_match = (end_count != 3'd0) && (ends[end_head][7:0] == rd_ptr[7:0]);
  assign end_pop    = rd_issue && head_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= 9'd0;
    end else if (rd_issue) begin
      rd_ptr <= rd_ptr + 9'd1;
    end
  end

  logic       stage1_valid;
  logic       stage1_bank;
  logic       stage1_last;
  logic [9:0] stage1_side;
  logic       stage2_valid;
  logic       stage2_bank;
  logic       stage2_last;
  logic [9:0] stage2_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= rd_issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_bank <= rd_ptr[0];
    stage1_last <= head_match;
    stage1_side <= head_match ? ends[end_head][17:8] : {2'b00, 8'hFF};
    stage2_bank <= stage1_bank;
    stage2_last <= stage1_last;
    stage2_side <= stage1_side;
  end

  // ------------------------------------------------------------------------
  // Buffers, interleaved by word address bit 0
  // ------------------------------------------------------------------------

  logic [63:0] bank_word [2];
  logic [63:0] bank_capture [2];

  bbrx_sram_128x64 u_sram0 (
    .clk     (clk),
    .wr_en   (wr_valid && !wr_ptr[0]),
    .wr_addr (wr_ptr[7:1]),
    .wr_data (wr_data),
    .rd_en   (rd_issue && !rd_ptr[0]),
    .rd_addr (rd_ptr[7:1]),
    .rd_data (bank_word[0])
  );

  bbrx_sram_128x64 u_sram1 (
    .clk     (clk),
    .wr_en   (wr_valid && wr_ptr[0]),
    .wr_addr (wr_ptr[7:1]),
    .wr_data (wr_data),
    .rd_en   (rd_issue && rd_ptr[0]),
    .rd_addr (rd_ptr[7:1]),
    .rd_data (bank_word[1])
  );

  always_ff @(posedge clk) begin
    bank_capture[0] <= bank_word[0];
    bank_capture[1] <= bank_word[1];
  end

  assign rd_valid = stage2_valid;
  assign rd_data  = stage2_bank ? bank_capture[1] : bank_capture[0];
  assign rd_last  = stage2_last;
  assign rd_keep  = stage2_side[7:0];
  assign rd_user  = stage2_side[9:8];

endmodule

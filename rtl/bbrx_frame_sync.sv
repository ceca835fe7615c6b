// ==========================================================================
// bbrx_frame_sync.sv
// Sync search, lane alignment, signaling despreading, frame state
// ==========================================================================

module bbrx_frame_sync
  import bbrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctl_enable,
  input  logic [1:0]  ctl_preamble_sel,
  input  logic [6:0]  ctl_threshold,
  input  logic [3:0]  ctl_iter_limit,
  input  logic [2:0]  ctl_num_streams,
  input  logic [1:0]  ctl_position,
  input  logic        raw_valid,
  input  logic [7:0]  raw_bits,
  input  logic        late_valid,
  input  logic [7:0]  late_bits,
  output logic [1:0]  rotation,
  input  logic        wr_in_reset,
  output logic        sig_valid,
  output logic [31:0] sig_word,
  output logic        sig_error,
  output logic        frm_start,
  output logic        frm_rate,
  output logic [3:0]  frm_iter_limit,
  output logic [15:0] frm_words,
  output logic        frm_abort,
  output logic        pay_valid,
  output logic [7:0]  pay_data,
  output logic        lock
);

  function automatic logic [3:0] count8(input logic [7:0] value);
    logic [1:0] count2 [4];
    logic [2:0] count4 [2];
    for (int i = 0; i < 4; i++) begin
      count2[i] = {1'b0, value[2*i]} + {1'b0, value[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      count4[i] = {1'b0, count2[2*i]} + {1'b0, count2[2*i+1]};
    end
    return {1'b0, count4[0]} + {1'b0, count4[1]};
  endfunction

  // CRC-8, polynomial 0x07, fed from bit 23 down to bit 0
  function automatic logic [7:0] crc8(input logic [23:0] data);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // Dibits of four symbols turned back by a number of quarter turns
  function automatic logic [7:0] turn(input logic [7:0] bits, input logic [1:0] quarters);
    logic [1:0] delta;
    logic [7:0] result;
    for (int n = 0; n < 4; n++) begin
      delta           = {bits[2*n], bits[2*n] ^ bits[2*n+1]} - quarters;
      result[2*n]     = delta[1];
      result[2*n+1]   = delta[1] ^ delta[0];
    end
    return result;
  endfunction

  typedef enum logic [2:0] {
    SEARCH,
    SIGNAL,
    CHECK,
    PAYLOAD,
    SKIP
  } frame_state_t;

  frame_state_t state;

  logic [1:0]  frame_lane;
  logic [2:0]  frame_streams;
  logic [1:0]  frame_position;
  logic [3:0]  frame_iter_limit;
  logic [7:0]  previous;
  logic [7:0]  aligned;
  logic [7:0]  sig_group;
  logic [5:0]  gap_count;
  logic        gap_timeout;
  logic        group_take;
  logic        word_ok;
  logic        check_done;
  logic        check_ok;
  logic        frame_ok;
  logic        frame_drop;
  logic        abort_now;
  logic        payload_last;
  logic [13:0] word_count;
  logic [12:0] divide_shift;
  logic [1:0]  divide_rest;
  logic [2:0]  divide_trial;
  logic        divide_take;
  logic [3:0]  divide_steps;
  logic        divide_busy;
  logic [13:0] share;
  logic [19:0] bits_left;
  logic        last_codeword;
  logic [6:0]  cw_group;
  logic        cw_ending;
  logic [9:0]  cw_bits;

  // ==========================================================================
  // Sync search
  // ==========================================================================

  logic       match_valid;
  logic [3:0] match_lane;
  logic [7:0] match_rotation;
  logic [3:0] lane_allowed;
  logic [3:0] lane_hit;
  logic [4:0] search_pick;
  logic [4:0] end_pick;
  logic       sync_found;
  logic [1:0] sync_lane;
  logic [1:0] sync_rotation;
  logic       sync_take;
  logic       payload_end;

  bbrx_correlator u_correlator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flush          (wr_in_reset),
    .preamble_sel   (ctl_preamble_sel),
    .threshold      (ctl_threshold),
    .raw_valid      (raw_valid),
    .raw_bits       (raw_bits),
    .match_valid    (match_valid),
    .match_lane     (match_lane),
    .match_rotation (match_rotation)
  );

  // The correlation of a group arrives with the group itself on the late
  // input. In the group that ends a frame only the lanes after the frame's
  // last symbol may hold a new sync. Both choices are made in parallel and
  // the state picks one, to keep the end of the frame off this path.
  function automatic logic [4:0] lowest_lane(input logic [3:0] lanes, input logic [7:0] rotations);
    logic [4:0] result;
    result = 5'd0;
    for (int l = 3; l >= 0; l--) begin
      if (lanes[l]) begin
        result = {1'b1, 2'(l), rotations[2*l +: 2]};
      end
    end
    return result;
  endfunction

  assign lane_allowed = 4'b1110 << frame_lane;
  assign lane_hit     = match_lane & lane_allowed;
  assign search_pick  = lowest_lane(match_lane, match_rotation);
  assign end_pick     = lowest_lane(lane_hit, match_rotation);

  assign sync_found    = (state == SEARCH) ? search_pick[4]   : end_pick[4];
  assign sync_lane     = (state == SEARCH) ? search_pick[3:2] : end_pick[3:2];
  assign sync_rotation = (state == SEARCH) ? search_pick[1:0] : end_pick[1:0];
  assign sync_take     = match_valid && sync_found && ctl_enable && ((state == SEARCH) || payload_end);

  // ==========================================================================
  // Frame state
  // ==========================================================================

  // Lane alignment
  // The group that ends the sync word is turned here by the new rotation,
  // because the detector applies it only from the next group on.
  always_ff @(posedge clk) begin
    if (sync_take) begin
      previous <= turn(late_bits, sync_rotation - rotation);
    end else if (late_valid) begin
      previous <= late_bits;
    end
  end

  always_comb begin
    logic [15:0] pair;
    pair    = {late_bits, previous};
    aligned = pair[2*frame_lane+2 +: 8];
  end

  // Groups missing for 64 cycles, flagged from a register
  always_ff @(posedge clk) begin
    if (!rst_n || late_valid) begin
      gap_count   <= 6'd0;
      gap_timeout <= 1'b0;
    end else if (!gap_timeout) begin
      gap_count   <= gap_count + 6'd1;
      gap_timeout <= (gap_count == 6'd62);
    end
  end

  // The check result is registered one cycle after the last bit
  assign frame_ok    = check_done && check_ok;
  assign frame_drop  = check_done && !check_ok;
  assign abort_now   = (state == PAYLOAD) && (wr_in_reset || gap_timeout);
  assign group_take  = late_valid && ((state == PAYLOAD) || ((state == CHECK) && !frame_drop)) && !abort_now;
  assign payload_end = group_take && payload_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= SEARCH;
      rotation  <= 2'd0;
      sig_group <= 8'd0;
    end else begin
      if (sync_take) begin
        state     <= SIGNAL;
        rotation  <= sync_rotation;
        sig_group <= 8'd0;
      end else begin
        case (state)
          SIGNAL: begin
            if (wr_in_reset || gap_timeout) begin
              state <= SEARCH;
            end else if (late_valid) begin
              sig_group <= sig_group + 8'd1;
              if (sig_group == 8'd255) begin
                state <= CHECK;
              end
            end
          end
          // After an invalid word the search skips exactly the four groups
          // that follow the signaling field, however many of them arrived
          // before the check, so that the restart point is fixed
          CHECK: begin
            if (frame_ok) begin
              state <= PAYLOAD;
            end else if (frame_drop && (cw_group == 7'd3) && late_valid) begin
              state <= SEARCH;
            end else if (frame_drop) begin
              state <= SKIP;
            end
          end
          SKIP: begin
            if (late_valid && (cw_group == 7'd3)) begin
              state <= SEARCH;
            end
          end
          PAYLOAD: begin
            if (abort_now || payload_end) begin
              state <= SEARCH;
            end
          end
          default: begin
            state <= SEARCH;
          end
        endcase
      end
    end
  end

  // Configuration of the frame, sampled at sync
  always_ff @(posedge clk) begin
    if (sync_take) begin
      frame_lane       <= sync_lane;
      frame_streams    <= ctl_num_streams;
      frame_position   <= ctl_position;
      frame_iter_limit <= ctl_iter_limit;
    end
  end

  assign lock = (state != SEARCH);

  // ==========================================================================
  // Aligned groups
  // ==========================================================================

  // Every aligned group passes three stages, the time the signaling check
  // takes, so that a payload group never leaves before frm_start. A dropped
  // word or an abort empties the stages.
  logic       held_valid [3];
  logic [7:0] held_data  [3];
  logic       held_chip;
  logic [7:0] held_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid[0] <= 1'b0;
      held_valid[1] <= 1'b0;
      held_valid[2] <= 1'b0;
      held_chip     <= 1'b0;
      pay_valid     <= 1'b0;
      frm_abort     <= 1'b0;
    end else begin
      held_valid[0] <= group_take;
      held_valid[1] <= held_valid[0] && !frame_drop && !abort_now;
      held_valid[2] <= held_valid[1] && !frame_drop && !abort_now;
      pay_valid     <= held_valid[2] && !frame_drop && !abort_now;
      held_chip     <= late_valid && (state == SIGNAL) && !wr_in_reset && !gap_timeout;
      frm_abort     <= abort_now;
    end
  end

  always_ff @(posedge clk) begin
    held_data[0] <= aligned;
    held_data[1] <= held_data[0];
    held_data[2] <= held_data[1];
    pay_data     <= held_data[2];
    held_group   <= sig_group;
  end

  // ==========================================================================
  // Signaling despreading
  // ==========================================================================

  logic       chip_valid;
  logic [3:0] chip_count;
  logic       chip_first;
  logic       chip_last;
  logic       chip_final;
  logic [6:0] bit_sum;
  logic [6:0] bit_total;
  logic [7:0] spread;
  logic       word_done;

  // Chips 4g to 4g+3 of the bit, one per symbol, on both bits of the dibit
  for (genvar n = 0; n < 4; n++) begin : g_spread
    assign spread[2*n]   = SPREAD_CODE[{held_group[2:0], 2'(n)}];
    assign spread[2*n+1] = SPREAD_CODE[{held_group[2:0], 2'(n)}];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
    end else begin
      chip_valid <= held_chip;
    end
  end

  always_ff @(posedge clk) begin
    chip_count <= count8(held_data[0] ^ spread);
    chip_first <= (held_group[2:0] == 3'd0);
    chip_last  <= (held_group[2:0] == 3'd7);
    chip_final <= (held_group == 8'd255);
  end

  assign bit_total = (chip_first ? 7'd0 : bit_sum) + {3'd0, chip_count};

  always_ff @(posedge clk) begin
    if (chip_valid) begin
      bit_sum <= bit_total;
    end
  end

  // The port register doubles as the shift register of the word. Its value
  // counts only with sig_valid, and no bit shifts in between the last bit of
  // a word and the sync of the next frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sig_word <= 32'd0;
    end else if (chip_valid && chip_last) begin
      sig_word <= {(bit_total > 7'd32), sig_word[31:1]};
    end
  end

  assign word_ok = (crc8(sig_word[23:0]) == sig_word[31:24])
                && (sig_word[23:17] == 7'd0)
                && (sig_word[15:0] >= 16'(MIN_FRAME_BYTES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_done  <= 1'b0;
      check_done <= 1'b0;
      sig_valid  <= 1'b0;
      sig_error  <= 1'b0;
    end else begin
      word_done  <= chip_valid && chip_final;
      check_done <= word_done;
      sig_valid  <= check_done;
      if (check_done) begin
        sig_error <= !check_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_ok <= word_ok;
  end

  // ==========================================================================
  // Frame parameters
  // ==========================================================================

  // W = ceil(L / 8), then S = floor((W - 1 - p) / N) + 1 by restoring
  // division, one quotient bit per cycle
  assign word_count   = 14'((17'(sig_word[15:0]) + 17'd7) >> 3);
  assign divide_trial = {divide_rest, divide_shift[12]};
  assign divide_take  = (divide_trial >= frame_streams);
  assign share        = 14'({divide_shift[11:0], divide_take}) + 14'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frm_start      <= 1'b0;
      frm_rate       <= 1'b0;
      frm_iter_limit <= 4'd0;
      frm_words      <= 16'd0;
      divide_busy    <= 1'b0;
      divide_steps   <= 4'd0;
    end else begin
      frm_start <= frame_ok;
      if (frame_ok) begin
        frm_rate       <= sig_word[16];
        frm_iter_limit <= ((frame_iter_limit == 4'd0) || (frame_iter_limit > 4'd12)) ? 4'd12 : frame_iter_limit;
        divide_busy    <= 1'b1;
        divide_steps   <= 4'd0;
      end else if (divide_busy) begin
        divide_steps <= divide_steps + 4'd1;
        if (divide_steps == 4'd12) begin
          divide_busy <= 1'b0;
          frm_words   <= 16'(share);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_ok) begin
      divide_shift <= 13'(word_count - 14'd1 - 14'(frame_position));
      divide_rest  <= 2'd0;
    end else if (divide_busy) begin
      divide_shift <= {divide_shift[11:0], divide_take};
      divide_rest  <= divide_take ? 2'(divide_trial - frame_streams) : divide_trial[1:0];
    end
  end

  // The frame ends with the codeword that brings the information bits sent
  // to 64 S, which counts C = ceil(64 S / K) codewords without a divider.
  // Both flags of the last group are registered to keep the compares off
  // the sync path, and each settles at least 60 groups before it is used.
  assign cw_bits      = frm_rate ? 10'(K_R34) : 10'(K_R12);
  assign payload_last = cw_ending && last_codeword;

  always_ff @(posedge clk) begin
    if (state == SIGNAL) begin
      cw_group  <= 7'd0;
      cw_ending <= 1'b0;
    end else if (group_take || (late_valid && (frame_drop || (state == SKIP)))) begin
      cw_group  <= cw_ending ? 7'd0 : cw_group + 7'd1;
      cw_ending <= (cw_group == 7'(CW_GROUPS - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (divide_busy && (divide_steps == 4'd12)) begin
      bits_left <= {share, 6'd0};
    end else if (group_take && cw_ending) begin
      bits_left <= bits_left - 20'(cw_bits);
    end
    last_codeword <= (bits_left <= 20'(cw_bits));
  end

endmodule

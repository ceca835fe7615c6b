// ==========================================================================
// bbrx_deskew.sv
// Frame realignment of the four streams and their merge
// ==========================================================================

module bbrx_deskew (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       ctrl_mask,
  output logic [3:0]       active_mask,
  output logic [3:0]       sync_enable,
  output logic [2:0]       num_streams,
  output logic [3:0][1:0]  position,
  output logic             idle,
  output logic             frame_dropped,

  input  logic [3:0]       sig_valid,
  input  logic [3:0]       sig_error,
  input  logic [3:0][31:0] sig_word,
  input  logic [3:0]       dec_valid,
  input  logic [3:0][63:0] dec_data,
  input  logic [3:0]       dec_eof,
  input  logic [3:0]       dec_abort,
  input  logic [3:0]       dec_cw_fail,
  input  logic [3:0]       sts_lock,

  input  logic             fifo_can_reserve,
  input  logic             fifo_space,
  output logic             fifo_reserve,
  output logic             fifo_alloc,
  output logic             fifo_release,
  input  logic             frame_closed,

  output logic             out_valid,
  output logic [63:0]      out_data,
  output logic             out_last,
  output logic             out_close,
  output logic             out_frame_error,
  output logic [2:0]       out_bytes
);

  logic [3:0]       sig_event;
  logic [3:0][31:0] sig_word_held;
  logic [3:0]       lane_accept;
  logic [3:0]       lane_drop;
  logic [3:0]       mark_room;
  logic [3:0]       write_idle;
  logic [3:0]       take;
  logic [3:0]       pop;
  logic [3:0]       skip_add;
  logic [3:0]       has_word;
  logic [3:0]       has_mark;
  logic [3:0]       last_before_mark;
  logic [3:0]       mark_abort;
  logic [3:0]       mark_cw_fail;
  logic [3:0]       skip_busy;
  logic [3:0][63:0] lane_word;
  logic             merge_idle;
  logic             pending_free;

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------

  bbrx_deskew_lane u_lane0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .enable           (active_mask[0]),
    .sig_valid        (sig_valid[0]),
    .sig_error        (sig_error[0]),
    .sig_word         (sig_word[0]),
    .dec_valid        (dec_valid[0]),
    .dec_data         (dec_data[0]),
    .dec_eof          (dec_eof[0]),
    .dec_abort        (dec_abort[0]),
    .dec_cw_fail      (dec_cw_fail[0]),
    .sig_event        (sig_event[0]),
    .sig_word_held    (sig_word_held[0]),
    .frame_accept     (lane_accept[0]),
    .frame_drop       (lane_drop[0]),
    .mark_room        (mark_room[0]),
    .write_idle       (write_idle[0]),
    .take             (take[0]),
    .pop              (pop[0]),
    .skip_add         (skip_add[0]),
    .has_word         (has_word[0]),
    .has_mark         (has_mark[0]),
    .last_before_mark (last_before_mark[0]),
    .mark_abort       (mark_abort[0]),
    .mark_cw_fail     (mark_cw_fail[0]),
    .skip_busy        (skip_busy[0]),
    .read_word        (lane_word[0])
  );

  bbrx_deskew_lane u_lane1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .enable           (active_mask[1]),
    .sig_valid        (sig_valid[1]),
    .sig_error        (sig_error[1]),
    .sig_word         (sig_word[1]),
    .dec_valid        (dec_valid[1]),
    .dec_data         (dec_data[1]),
    .dec_eof          (dec_eof[1]),
    .dec_abort        (dec_abort[1]),
    .dec_cw_fail      (dec_cw_fail[1]),
    .sig_event        (sig_event[1]),
    .sig_word_held    (sig_word_held[1]),
    .frame_accept     (lane_accept[1]),
    .frame_drop       (lane_drop[1]),
    .mark_room        (mark_room[1]),
    .write_idle       (write_idle[1]),
    .take             (take[1]),
    .pop              (pop[1]),
    .skip_add         (skip_add[1]),
    .has_word         (has_word[1]),
    .has_mark         (has_mark[1]),
    .last_before_mark (last_before_mark[1]),
    .mark_abort       (mark_abort[1]),
    .mark_cw_fail     (mark_cw_fail[1]),
    .skip_busy        (skip_busy[1]),
    .read_word        (lane_word[1])
  );

  bbrx_deskew_lane u_lane2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .enable           (active_mask[2]),
    .sig_valid        (sig_valid[2]),
    .sig_error        (sig_error[2]),
    .sig_word         (sig_word[2]),
    .dec_valid        (dec_valid[2]),
    .dec_data         (dec_data[2]),
    .dec_eof          (dec_eof[2]),
    .dec_abort        (dec_abort[2]),
    .dec_cw_fail      (dec_cw_fail[2]),
    .sig_event        (sig_event[2]),
    .sig_word_held    (sig_word_held[2]),
    .frame_accept     (lane_accept[2]),
    .frame_drop       (lane_drop[2]),
    .mark_room        (mark_room[2]),
    .write_idle       (write_idle[2]),
    .take             (take[2]),
    .pop              (pop[2]),
    .skip_add         (skip_add[2]),
    .has_word         (has_word[2]),
    .has_mark         (has_mark[2]),
    .last_before_mark (last_before_mark[2]),
    .mark_abort       (mark_abort[2]),
    .mark_cw_fail     (mark_cw_fail[2]),
    .skip_busy        (skip_busy[2]),
    .read_word        (lane_word[2])
  );

  bbrx_deskew_lane u_lane3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .enable           (active_mask[3]),
    .sig_valid        (sig_valid[3]),
    .sig_error        (sig_error[3]),
    .sig_word         (sig_word[3]),
    .dec_valid        (dec_valid[3]),
    .dec_data         (dec_data[3]),
    .dec_eof          (dec_eof[3]),
    .dec_abort        (dec_abort[3]),
    .dec_cw_fail      (dec_cw_fail[3]),
    .sig_event        (sig_event[3]),
    .sig_word_held    (sig_word_held[3]),
    .frame_accept     (lane_accept[3]),
    .frame_drop       (lane_drop[3]),
    .mark_room        (mark_room[3]),
    .write_idle       (write_idle[3]),
    .take             (take[3]),
    .pop              (pop[3]),
    .skip_add         (skip_add[3]),
    .has_word         (has_word[3]),
    .has_mark         (has_mark[3]),
    .last_before_mark (last_before_mark[3]),
    .mark_abort       (mark_abort[3]),
    .mark_cw_fail     (mark_cw_fail[3]),
    .skip_busy        (skip_busy[3]),
    .read_word        (lane_word[3])
  );

  // ------------------------------------------------------------------------
  // Realignment window
  // ------------------------------------------------------------------------

  // Word comparison and events are one stage behind the lanes, so that the
  // window sees every word with its comparison result
  logic [3:0] event_compared;
  logic [5:0] word_equal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_compared <= 4'd0;
    end else begin
      event_compared <= sig_event;
    end
  end

  always_ff @(posedge clk) begin
    word_equal[0] <= (sig_word_held[0] == sig_word_held[1]);
    word_equal[1] <= (sig_word_held[0] == sig_word_held[2]);
    word_equal[2] <= (sig_word_held[0] == sig_word_held[3]);
    word_equal[3] <= (sig_word_held[1] == sig_word_held[2]);
    word_equal[4] <= (sig_word_held[1] == sig_word_held[3]);
    word_equal[5] <= (sig_word_held[2] == sig_word_held[3]);
  end

  logic        window_open;
  logic [5:0]  window_count;
  logic [3:0]  reported;
  logic [3:0]  reported_next;
  logic        words_match;
  logic        complete;
  logic        decide;
  logic        room;
  logic        accept_now;
  logic        decision_accept;
  logic        decision_drop;
  logic [3:0]  decision_streams;
  logic [15:0] decision_length;
  logic [15:0] length_now;

  assign reported_next = (window_open ? reported : 4'd0) | event_compared;
  assign complete      = (reported_next == active_mask);
  assign decide        = (window_open || (event_compared != 4'd0))
                      && (complete || (window_open && (window_count == 6'd63)));

  assign words_match = (!(reported_next[0] && reported_next[1]) || word_equal[0])
                    && (!(reported_next[0] && reported_next[2]) || word_equal[1])
                    && (!(reported_next[0] && reported_next[3]) || word_equal[2])
                    && (!(reported_next[1] && reported_next[2]) || word_equal[3])
                    && (!(reported_next[1] && reported_next[3]) || word_equal[4])
                    && (!(reported_next[2] && reported_next[3]) || word_equal[5]);

  // Room for the frame: merge slot, output FIFO word and end entry, marks.
  // No frame is accepted in the cycle in which the last one reserves,
  // because the registered room flags do not count that reservation yet.
  assign room       = pending_free && fifo_can_reserve && !decision_accept
                   && ((mark_room | ~reported_next) == 4'hF);
  assign accept_now = decide && complete && words_match && room;

  always_comb begin
    if (reported_next[0]) begin
      length_now = sig_word_held[0][15:0];
    end else if (reported_next[1]) begin
      length_now = sig_word_held[1][15:0];
    end else if (reported_next[2]) begin
      length_now = sig_word_held[2][15:0];
    end else begin
      length_now = sig_word_held[3][15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open  <= 1'b0;
      window_count <= 6'd0;
      reported     <= 4'd0;
    end else if (decide) begin
      window_open  <= 1'b0;
      window_count <= 6'd0;
      reported     <= 4'd0;
    end else if (window_open || (event_compared != 4'd0)) begin
      window_open  <= 1'b1;
      window_count <= window_count + 6'd1;
      reported     <= reported_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_accept  <= 1'b0;
      decision_drop    <= 1'b0;
      decision_streams <= 4'd0;
    end else begin
      decision_accept  <= accept_now;
      decision_drop    <= decide && !accept_now;
      decision_streams <= reported_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_now) begin
      decision_length <= length_now;
    end
  end

  assign lane_accept   = decision_accept ? decision_streams : 4'd0;
  assign lane_drop     = decision_drop ? decision_streams : 4'd0;
  assign fifo_reserve  = decision_accept;
  assign frame_dropped = decision_drop;

  // ------------------------------------------------------------------------
  // Enable mask, changed only between frames
  // ------------------------------------------------------------------------

  assign idle = merge_idle
             && !window_open
             && (sig_event == 4'd0)
             && (event_compared == 4'd0)
             && !decision_accept
             && !decision_drop
             && (write_idle == 4'hF)
             && (skip_busy == 4'd0)
             && (sts_lock == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_mask <= 4'd0;
      num_streams <= 3'd0;
      position    <= '0;
    end else if (idle) begin
      active_mask <= ctrl_mask;
      num_streams <= 3'(ctrl_mask[0]) + 3'(ctrl_mask[1]) + 3'(ctrl_mask[2]) + 3'(ctrl_mask[3]);
      position[0] <= 2'd0;
      position[1] <= 2'(ctrl_mask[0]);
      position[2] <= 2'(ctrl_mask[0]) + 2'(ctrl_mask[1]);
      position[3] <= 2'(ctrl_mask[0]) + 2'(ctrl_mask[1]) + 2'(ctrl_mask[2]);
    end
  end

  // While a mask change waits, no stream starts a new frame, so that the
  // frames in progress end and the change takes effect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_enable <= 4'd0;
    end else begin
      sync_enable <= (ctrl_mask == active_mask) ? active_mask : 4'd0;
    end
  end

  // ------------------------------------------------------------------------
  // Merge
  // ------------------------------------------------------------------------

  bbrx_merge u_merge (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .active_mask      (active_mask),
    .num_streams      (num_streams),
    .frame_accept     (decision_accept),
    .frame_length     (decision_length),
    .pending_free     (pending_free),
    .idle             (merge_idle),
    .has_word         (has_word),
    .has_mark         (has_mark),
    .last_before_mark (last_before_mark),
    .mark_abort       (mark_abort),
    .mark_cw_fail     (mark_cw_fail),
    .skip_busy        (skip_busy),
    .lane_word        (lane_word),
    .take             (take),
    .pop              (pop),
    .skip_add         (skip_add),
    .fifo_space       (fifo_space),
    .fifo_alloc       (fifo_alloc),
    .fifo_release     (fifo_release),
    .frame_closed     (frame_closed),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_close        (out_close),
    .out_frame_error  (out_frame_error),
    .out_bytes        (out_bytes)
  );

endmodule

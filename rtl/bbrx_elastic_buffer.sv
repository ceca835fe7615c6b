// ==========================================================================
// bbrx_elastic_buffer.sv
// Asynchronous FIFO from rx_clk into core_clk, coherent reset
// ==========================================================================

module bbrx_elastic_buffer (
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic [7:0] wr_data,
  input  logic       clk,
  input  logic       rst_n,
  output logic       rd_valid,
  output logic [7:0] rd_data,
  output logic       wr_in_reset,
  output logic       overflow,
  output logic       underflow
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [7:0] store [8];
  logic       rd_announce_n;
  logic [3:0] rd_gray;

  // ==========================================================================
  // Write side (rx_clk)
  // ==========================================================================

  logic       wr_announce_n;
  logic [7:0] wr_reset_delay;
  logic       rd_announce_seen_n;
  logic [3:0] rd_gray_sync;
  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] wr_bin_next;
  logic       wr_hold;
  logic       wr_clear;
  logic       wr_full;
  logic       wr_enable;
  logic       overflow_flag;

  bbrx_sync u_rd_announce_sync (
    .clk (rx_clk),
    .d   (rd_announce_n),
    .q   (rd_announce_seen_n)
  );

  bbrx_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk (rx_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // Reset announcement
  // A shift chain rather than a counter times the announcement, so that it
  // settles from the reset alone. The pointer clears three cycles after the
  // announcement starts, and the announcement lasts at least nine cycles,
  // which covers the read side's round trip of about 7 ns. While the read
  // side announces its own reset, the announcement is held too, as the read
  // side's acknowledgment that the write pointer has been cleared.
  always_ff @(posedge rx_clk) begin
    wr_reset_delay <= {wr_reset_delay[6:0], rx_rst_n};
    wr_announce_n  <= rx_rst_n && (&wr_reset_delay) && rd_announce_seen_n;
  end

  assign wr_hold     = !rx_rst_n || !wr_announce_n || !rd_announce_seen_n;
  assign wr_clear    = !wr_reset_delay[2] || !rd_announce_seen_n;
  assign wr_full     = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign wr_enable   = !wr_hold && !wr_full;
  assign wr_bin_next = wr_bin + 4'd1;

  // Write pointer
  always_ff @(posedge rx_clk) begin
    if (wr_clear) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (wr_enable) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  // Storage
  always_ff @(posedge rx_clk) begin
    if (wr_enable) begin
      store[wr_bin[2:0]] <= wr_data;
    end
  end

  // Overflow, sticky until either side resets
  always_ff @(posedge rx_clk) begin
    if (wr_hold) begin
      overflow_flag <= 1'b0;
    end else if (wr_full) begin
      overflow_flag <= 1'b1;
    end
  end

  // ==========================================================================
  // Read side (core_clk)
  // ==========================================================================

  logic       wr_announce_seen_n;
  logic [3:0] wr_gray_sync;
  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic [3:0] occupancy;
  logic       rd_hold;
  logic       rd_empty;
  logic       rd_enable;
  logic       overflow_sync;
  logic       underflow_flag;

  bbrx_sync u_wr_announce_sync (
    .clk (clk),
    .d   (wr_announce_n),
    .q   (wr_announce_seen_n)
  );

  bbrx_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk (clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  bbrx_sync u_overflow_sync (
    .clk (clk),
    .d   (overflow_flag),
    .q   (overflow_sync)
  );

  // Reset announcement
  // The announcement outlasts the core reset until the write side answers
  // with its own, so that the write pointer has been cleared and the read
  // side holds until that pointer has come back through the synchronizer.
  // A fixed length would end unseen while rx_clk is stopped, and the read
  // side would then take the old write pointer as data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_announce_n <= 1'b0;
    end else if (!rd_announce_n) begin
      rd_announce_n <= !wr_announce_seen_n;
    end
  end

  assign rd_hold     = !rst_n || !rd_announce_n || !wr_announce_seen_n;
  assign rd_empty    = (rd_gray == wr_gray_sync);
  assign rd_enable   = !rd_hold && !rd_empty;
  assign rd_bin_next = rd_bin + 4'd1;
  assign occupancy   = from_gray(wr_gray_sync) - rd_bin;

  // Read pointer
  always_ff @(posedge clk) begin
    if (rd_hold) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_enable) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    rd_valid <= rd_enable;
    if (rd_enable) begin
      rd_data <= store[rd_bin[2:0]];
    end
  end

  // Underflow: the read pointer has passed the write pointer, which only
  // incoherent pointers can cause. Sticky until either side resets.
  always_ff @(posedge clk) begin
    if (rd_hold) begin
      underflow_flag <= 1'b0;
    end else if (occupancy[3] && (occupancy[2:0] != 3'd0)) begin
      underflow_flag <= 1'b1;
    end
  end

  assign wr_in_reset = !wr_announce_seen_n;
  assign overflow    = overflow_sync && !rd_hold;
  assign underflow   = underflow_flag;

endmodule

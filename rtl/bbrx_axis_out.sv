// ==========================================================================
// bbrx_axis_out.sv
// AXI4-Stream master with registered outputs and prefetch queue
// ==========================================================================

module bbrx_axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rd_issue,
  output logic        rd_allow,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic [7:0]  in_keep,
  input  logic [1:0]  in_user,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        frame_sent,
  output logic        frame_sent_ok,
  output logic        frame_crc_error,
  output logic        frame_error
);

  // Reads in flight, queued or in the output register. Four cover the three
  // cycles from read to output register at one transfer a cycle.
  localparam logic [2:0] DEPTH = 3'd4;

  logic [2:0] outstanding;
  logic       transfer;

  assign transfer = m_axis_tvalid && m_axis_tready;
  assign rd_allow = (outstanding != DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + {2'd0, rd_issue} - {2'd0, transfer};
    end
  end

  // ------------------------------------------------------------------------
  // Prefetch queue, three entries
  // ------------------------------------------------------------------------

  logic [74:0] queue [3];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_count;
  logic        load;
  logic        queue_pop;
  logic        queue_push;
  logic [74:0] incoming;
  logic [74:0] next_out;

  assign incoming   = {in_user, in_last, in_keep, in_data};
  assign load       = !m_axis_tvalid || m_axis_tready;
  assign queue_pop  = load && (queue_count != 2'd0);
  assign queue_push = in_valid && !(load && (queue_count == 2'd0));
  assign next_out   = (queue_count != 2'd0) ? queue[queue_head] : incoming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (queue_pop) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
      if (queue_push) begin
        queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic        entry_clk;
    logic [74:0] entry;

    bbrx_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (queue_push && (queue_tail == 2'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign queue[i] = entry;
  end

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------

  logic out_clk;
  logic out_load;

  assign out_load = (load && ((queue_count != 2'd0) || in_valid)) || !rst_n;

  bbrx_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      m_axis_tdata <= 64'd0;
      m_axis_tkeep <= 8'd0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 2'd0;
    end else begin
      {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata} <= next_out;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= (queue_count != 2'd0) || in_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Frame events for the counters
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sent      <= 1'b0;
      frame_sent_ok   <= 1'b0;
      frame_crc_error <= 1'b0;
      frame_error     <= 1'b0;
    end else begin
      frame_sent      <= transfer && m_axis_tlast;
      frame_sent_ok   <= transfer && m_axis_tlast && (m_axis_tuser == 2'd0);
      frame_crc_error <= transfer && m_axis_tlast && m_axis_tuser[0];
      frame_error     <= transfer && m_axis_tlast && m_axis_tuser[1];
    end
  end

endmodule

// ==========================================================================
// bbrx_xcheck_tb.sv
// Four-state check of the top's control outputs after reset
// ==========================================================================

`timescale 1ns / 1ps

module bbrx_xcheck_tb;

  // ------------------------------------------------------------------------
  // Top
  // ------------------------------------------------------------------------

  reg         core_clk = 1'b0;
  reg         core_rst_n = 1'b0;
  reg         rx_clk0 = 1'b0;
  reg         rx_clk1 = 1'b0;
  reg         rx_clk2 = 1'b0;
  reg         rx_clk3 = 1'b0;
  reg         rx_rst_n = 1'b0;
  reg  [7:0]  phy0_sample = 8'hxx;
  reg  [7:0]  phy1_sample = 8'hxx;
  reg  [7:0]  phy2_sample = 8'hxx;
  reg  [7:0]  phy3_sample = 8'hxx;
  wire [1:0]  phy0_phase_req;
  wire [1:0]  phy1_phase_req;
  wire [1:0]  phy2_phase_req;
  wire [1:0]  phy3_phase_req;
  wire [63:0] m_axis_tdata;
  wire [7:0]  m_axis_tkeep;
  wire        m_axis_tlast;
  wire [1:0]  m_axis_tuser;
  wire        m_axis_tvalid;
  reg         m_axis_tready = 1'bx;
  reg         apb_clk = 1'b0;
  reg         apb_rst_n = 1'b0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        apb_irq;
  wire [35:0] scan_out;

  // The APB bus stays idle and scan stays off, because a select or a scan
  // enable at X would make every register X by protocol, not by a fault
  bbrx_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk0         (rx_clk0),
    .rx_clk1         (rx_clk1),
    .rx_clk2         (rx_clk2),
    .rx_clk3         (rx_clk3),
    .rx_rst0_n       (rx_rst_n),
    .rx_rst1_n       (rx_rst_n),
    .rx_rst2_n       (rx_rst_n),
    .rx_rst3_n       (rx_rst_n),
    .phy0_sample     (phy0_sample),
    .phy1_sample     (phy1_sample),
    .phy2_sample     (phy2_sample),
    .phy3_sample     (phy3_sample),
    .phy0_phase_req  (phy0_phase_req),
    .phy1_phase_req  (phy1_phase_req),
    .phy2_phase_req  (phy2_phase_req),
    .phy3_phase_req  (phy3_phase_req),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_paddr       (12'hxxx),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'bx),
    .apb_pwdata      (32'hxxxx_xxxx),
    .apb_pstrb       (4'hx),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .scan_en         (1'b0),
    .scan_in         (36'hx_xxxx_xxxx),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks and random inputs
  // ------------------------------------------------------------------------

  always #0.434 core_clk = ~core_clk;
  always #0.5785 rx_clk0 = ~rx_clk0;
  always #0.5786 rx_clk1 = ~rx_clk1;
  always #0.5784 rx_clk2 = ~rx_clk2;
  always #0.5787 rx_clk3 = ~rx_clk3;
  always #5 apb_clk = ~apb_clk;

  integer seed = 7;

  always @(posedge rx_clk0) phy0_sample <= $random(seed);
  always @(posedge rx_clk1) phy1_sample <= $random(seed);
  always @(posedge rx_clk2) phy2_sample <= $random(seed);
  always @(posedge rx_clk3) phy3_sample <= $random(seed);
  always @(posedge core_clk) m_axis_tready <= $random(seed);

  // ------------------------------------------------------------------------
  // Check
  // ------------------------------------------------------------------------

  wire [18:0] control = {phy0_phase_req, phy1_phase_req, phy2_phase_req, phy3_phase_req,
                         m_axis_tkeep, m_axis_tlast, m_axis_tuser, m_axis_tvalid,
                         apb_pready, apb_pslverr, apb_irq};

  reg     checking = 1'b0;
  integer checks = 0;
  integer misses = 0;

  always @(posedge core_clk or posedge apb_clk) begin
    if (checking) begin
      checks = checks + 1;
      if ((^control) === 1'bx) begin
        misses = misses + 1;
        if (misses <= 10) begin
          $display("%0.1f ns MISS phase_req %b %b %b %b tkeep %b tlast %b tuser %b tvalid %b pready %b pslverr %b irq %b",
                   $realtime, phy0_phase_req, phy1_phase_req, phy2_phase_req, phy3_phase_req,
                   m_axis_tkeep, m_axis_tlast, m_axis_tuser, m_axis_tvalid, apb_pready, apb_pslverr, apb_irq);
        end
      end
    end
  end

  integer reset_cycles;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 64;
    end
    repeat (reset_cycles) @(posedge apb_clk);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    apb_rst_n <= 1'b1;
    checking <= 1'b1;
    #2000;
    $display("XCHECK %0d checks, %0d with a control output at X or Z, reset held %0d apb_clk cycles",
             checks, misses, reset_cycles);
    if (misses == 0 && checks > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

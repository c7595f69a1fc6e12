// -----------------------------------------------------------------------------
// orc_readback.v
// Lone orc_top instance for reading back its views
// -----------------------------------------------------------------------------

module orc_readback (
  clk,
  pclk,
  rst_n,
  presetn,
  s_pix_tdata,
  s_pix_tvalid,
  s_pix_tuser,
  s_pix_tlast,
  s_pix_tready,
  m_move_tdata,
  m_move_tvalid,
  m_move_tlast,
  m_move_tready,
  paddr,
  psel,
  penable,
  pwrite,
  pwdata,
  prdata,
  pready,
  pslverr,
  pmu_cal_iso,
  pmu_cal_rst_n,
  pmu_cal_ack,
  pmu_cal_req,
  test_mode,
  scan_en,
  scan_in,
  scan_out
);

  // Clocks and resets
  input          clk;
  input          pclk;
  input          rst_n;
  input          presetn;

  // Pixel stream
  input  [127:0] s_pix_tdata;
  input          s_pix_tvalid;
  input          s_pix_tuser;
  input          s_pix_tlast;
  output         s_pix_tready;

  // Move stream
  output [63:0]  m_move_tdata;
  output         m_move_tvalid;
  output         m_move_tlast;
  input          m_move_tready;

  // APB
  input  [15:0]  paddr;
  input          psel;
  input          penable;
  input          pwrite;
  input  [31:0]  pwdata;
  output [31:0]  prdata;
  output         pready;
  output         pslverr;

  // Power control
  input          pmu_cal_iso;
  input          pmu_cal_rst_n;
  input          pmu_cal_ack;
  output         pmu_cal_req;

  // Test
  input          test_mode;
  input          scan_en;
  input  [15:0]  scan_in;
  output [15:0]  scan_out;

  orc_top u_top (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tuser   (s_pix_tuser),
    .s_pix_tlast   (s_pix_tlast),
    .s_pix_tready  (s_pix_tready),
    .m_move_tdata  (m_move_tdata),
    .m_move_tvalid (m_move_tvalid),
    .m_move_tlast  (m_move_tlast),
    .m_move_tready (m_move_tready),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .pmu_cal_iso   (pmu_cal_iso),
    .pmu_cal_rst_n (pmu_cal_rst_n),
    .pmu_cal_ack   (pmu_cal_ack),
    .pmu_cal_req   (pmu_cal_req),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule

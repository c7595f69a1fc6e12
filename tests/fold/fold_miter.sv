// -----------------------------------------------------------------------------
// fold_miter.sv
// Folded top against the Release 1.3 copy
// -----------------------------------------------------------------------------

module fold_miter (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic [127:0] s_pix_tdata,
  input  logic         s_pix_tvalid,
  input  logic         s_pix_tuser,
  input  logic         s_pix_tlast,
  input  logic         m_move_tready,
  input  logic [15:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic         pmu_cal_iso,
  input  logic         pmu_cal_rst_n,
  input  logic         pmu_cal_ack,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in
);

  // ---------------------------------------------------------------------------
  // Folded top and Release 1.3 copy
  // ---------------------------------------------------------------------------

  // Every input is free and shared, both clocks and scan included. The
  // script renames the copy's modules with the prefix r13_.

  logic         s_pix_tready  [2];
  logic [63:0]  m_move_tdata  [2];
  logic         m_move_tvalid [2];
  logic         m_move_tlast  [2];
  logic [31:0]  prdata        [2];
  logic         pready        [2];
  logic         pslverr       [2];
  logic         pmu_cal_req   [2];
  logic [15:0]  scan_out      [2];

  orc_top u_fold (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tuser   (s_pix_tuser),
    .s_pix_tlast   (s_pix_tlast),
    .s_pix_tready  (s_pix_tready[0]),
    .m_move_tdata  (m_move_tdata[0]),
    .m_move_tvalid (m_move_tvalid[0]),
    .m_move_tlast  (m_move_tlast[0]),
    .m_move_tready (m_move_tready),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata[0]),
    .pready        (pready[0]),
    .pslverr       (pslverr[0]),
    .pmu_cal_iso   (pmu_cal_iso),
    .pmu_cal_rst_n (pmu_cal_rst_n),
    .pmu_cal_ack   (pmu_cal_ack),
    .pmu_cal_req   (pmu_cal_req[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out[0])
  );

  r13_orc_top u_r13 (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tuser   (s_pix_tuser),
    .s_pix_tlast   (s_pix_tlast),
    .s_pix_tready  (s_pix_tready[1]),
    .m_move_tdata  (m_move_tdata[1]),
    .m_move_tvalid (m_move_tvalid[1]),
    .m_move_tlast  (m_move_tlast[1]),
    .m_move_tready (m_move_tready),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata[1]),
    .pready        (pready[1]),
    .pslverr       (pslverr[1]),
    .pmu_cal_iso   (pmu_cal_iso),
    .pmu_cal_rst_n (pmu_cal_rst_n),
    .pmu_cal_ack   (pmu_cal_ack),
    .pmu_cal_req   (pmu_cal_req[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out[1])
  );

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // REVISION is left out while the folded bridge answers a read of ID
  logic        id_answer;
  logic [31:0] prdata_compared;

  assign id_answer       = pready[0] & (u_fold.u_apb.u_bridge.xfer_addr[15:2] == 14'd0)
                         & ~u_fold.u_apb.u_bridge.xfer_write;
  assign prdata_compared = id_answer ? 32'hFFFF_FF00 : 32'hFFFF_FFFF;

  for (genvar b = 0; b < 32; b++) begin : prdata_bit
    always_comb begin
      same : assert (!prdata_compared[b] || prdata[0][b] == prdata[1][b]);
    end
  end

  for (genvar b = 0; b < 64; b++) begin : m_move_tdata_bit
    always_comb begin
      same : assert (m_move_tdata[0][b] == m_move_tdata[1][b]);
    end
  end

  for (genvar b = 0; b < 16; b++) begin : scan_out_bit
    always_comb begin
      same : assert (scan_out[0][b] == scan_out[1][b]);
    end
  end

  always_comb begin
    s_pix_tready_same  : assert (s_pix_tready[0] == s_pix_tready[1]);
    m_move_tvalid_same : assert (m_move_tvalid[0] == m_move_tvalid[1]);
    m_move_tlast_same  : assert (m_move_tlast[0] == m_move_tlast[1]);
    pready_same        : assert (pready[0] == pready[1]);
    pslverr_same       : assert (pslverr[0] == pslverr[1]);
    pmu_cal_req_same   : assert (pmu_cal_req[0] == pmu_cal_req[1]);
  end

  // Witness: an ID answer whose REVISION differs, which must be reachable
  always_comb begin
    reach_revision_differs : assert (!(id_answer && prdata[0][7:0] != prdata[1][7:0]));
  end

endmodule

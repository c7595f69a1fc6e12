// -----------------------------------------------------------------------------
// orc_top.sv
// Millinery-ORC top level
// -----------------------------------------------------------------------------

module orc_top (
  // Clocks and resets
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  // Pixel stream
  input  logic [127:0] s_pix_tdata,
  input  logic         s_pix_tvalid,
  input  logic         s_pix_tuser,
  input  logic         s_pix_tlast,
  output logic         s_pix_tready,

  // Move stream
  output logic [63:0]  m_move_tdata,
  output logic         m_move_tvalid,
  output logic         m_move_tlast,
  input  logic         m_move_tready,

  // APB
  input  logic [15:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Power control
  input  logic         pmu_cal_iso,
  input  logic         pmu_cal_rst_n,
  input  logic         pmu_cal_ack,
  output logic         pmu_cal_req,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  // scan_in[11:0] reach the always-on chains only when they are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic              core_rst_n;
  logic              core_mem_rst_n;
  logic              core_mem_enable;
  logic              apb_rst_n;

  // Configuration and commands
  logic [3:0]        cfg_target_sel;
  logic [2:0]        cfg_res_cols;
  logic              cfg_hist_en;
  logic [3:0]        cfg_count_shift;
  logic [15:0]       cfg_bin_base;
  logic [3:0]        cfg_bin_shift;
  logic              cmd_refit;
  logic              cmd_clear;
  logic              stats_clear;

  // Register bus
  logic [15:0]       bus_addr;
  logic              bus_write;
  logic [31:0]       bus_wdata;
  logic              fe_bus_req;
  logic              cmp_bus_req;
  logic              mlw_bus_req;
  logic              cal_bus_req;
  logic              fe_ack;
  logic [31:0]       fe_rdata;
  logic              cmp_ack;
  logic [31:0]       cmp_rdata;
  logic              cmp_err;
  logic              mlw_ack;
  logic [31:0]       mlw_rdata;

  // Count stream and frame events
  logic              cnt_valid;
  logic [4:0]        cnt_row;
  logic [3:0]        cnt_pair;
  logic [15:0]       cnt_count0;
  logic [15:0]       cnt_count1;
  logic              row_begin;
  logic [4:0]        frm_row;
  logic              frm_start;
  logic [15:0]       frm_number;
  logic              frm_good;
  logic              frm_error;
  logic [4:0]        frm_error_row;
  logic              frame_active;
  logic [15:0]       framing_errors;
  logic              queue_full;

  // Planner records
  logic              pl_valid;
  logic [1:0]        pl_kind;
  logic [4:0]        pl_row;
  logic [15:0]       pl_frame;
  logic [31:0]       pl_occ;
  logic [31:0]       pl_tgt;
  logic [2:0]        pl_res_cols;
  logic [31:0]       pl_loss;
  logic              pl_error;
  logic              pl_no_ref;
  logic              pr_valid;
  logic [1:0]        pr_kind;
  logic [4:0]        pr_row;
  logic [15:0]       pr_frame;
  logic [31:0]       pr_loss;
  logic              pr_error;
  logic              pr_no_ref;
  logic [31:0][4:0]  pr_src_col;
  logic [31:0][1:0]  pr_move_kind;
  logic [31:0]       pr_src;
  logic [31:0]       pr_dst;
  logic [5:0]        pr_unfilled;
  logic              ref_valid;
  logic [2:0]        ref_slot;

  // Move and loss-log status
  logic [15:0]       loss_count;
  logic [8:0]        loss_pointer;
  logic              loss_wrapped;
  logic [10:0]       unfilled_last;

  // Partition boundary, always-on side
  logic              cal_ready;
  logic              cal_rst_n;
  logic              cal_ack;
  logic [31:0]       cal_rdata;
  logic              wb_valid_clamped;
  logic              wb_valid;
  logic [9:0]        wb_site;
  logic [15:0]       wb_threshold;
  logic              wb_fail;
  logic              wb_ready;
  logic              thr_write;
  logic              st_clearing;
  logic [7:0]        st_hist_frames;

  // Partition boundary, partition side
  logic              cal_clk;
  logic              to_cal_test_mode;
  logic              to_cal_scan_en;
  logic [3:0]        to_cal_scan_in;
  logic              to_cal_smp_valid;
  logic [4:0]        to_cal_smp_row;
  logic [3:0]        to_cal_smp_pair;
  logic [15:0]       to_cal_smp_count0;
  logic [15:0]       to_cal_smp_count1;
  logic              to_cal_smp_frame_start;
  logic              to_cal_cfg_hist_en;
  logic [15:0]       to_cal_cfg_bin_base;
  logic [3:0]        to_cal_cfg_bin_shift;
  logic              to_cal_cmd_refit;
  logic              to_cal_cmd_clear;
  logic              to_cal_bus_req;
  logic [13:0]       to_cal_bus_addr;
  logic              to_cal_bus_write;
  logic [31:0]       to_cal_bus_wdata;
  logic              to_cal_wb_ready;
  logic [3:0]        from_cal_scan_out;
  logic              from_cal_bus_ack;
  logic [31:0]       from_cal_bus_rdata;
  logic              from_cal_wb_valid;
  logic [9:0]        from_cal_wb_site;
  logic [15:0]       from_cal_wb_threshold;
  logic              from_cal_wb_fail;
  logic              from_cal_st_clearing;
  logic [7:0]        from_cal_st_hist_frames;
  logic [3:0]        cal_scan_out;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  orc_reset_sync #(
    .MEMORY_RESET (1'b1)
  ) u_core_rst_sync (
    .clk            (clk),
    .rst_n_in       (rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (core_rst_n),
    .rst_n_mem_out  (core_mem_rst_n),
    .mem_enable_out (core_mem_enable)
  );

  orc_reset_sync u_apb_rst_sync (
    .clk            (pclk),
    .rst_n_in       (presetn),
    .test_mode      (test_mode),
    .rst_n_out      (apb_rst_n),
    .rst_n_mem_out  (),
    .mem_enable_out ()
  );

  // ---------------------------------------------------------------------------
  // APB register file
  // ---------------------------------------------------------------------------

  orc_apb u_apb (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_mem_n       (core_mem_rst_n),
    .scan_en         (scan_en),
    .cfg_target_sel  (cfg_target_sel),
    .cfg_res_cols    (cfg_res_cols),
    .cfg_hist_en     (cfg_hist_en),
    .cfg_count_shift (cfg_count_shift),
    .cfg_bin_base    (cfg_bin_base),
    .cfg_bin_shift   (cfg_bin_shift),
    .pmu_cal_req     (pmu_cal_req),
    .cmd_refit       (cmd_refit),
    .cmd_clear       (cmd_clear),
    .stats_clear     (stats_clear),
    .bus_addr        (bus_addr),
    .bus_write       (bus_write),
    .bus_wdata       (bus_wdata),
    .fe_bus_req      (fe_bus_req),
    .cmp_bus_req     (cmp_bus_req),
    .mlw_bus_req     (mlw_bus_req),
    .cal_bus_req     (cal_bus_req),
    .fe_ack          (fe_ack),
    .fe_rdata        (fe_rdata),
    .cmp_ack         (cmp_ack),
    .cmp_rdata       (cmp_rdata),
    .cmp_err         (cmp_err),
    .mlw_ack         (mlw_ack),
    .mlw_rdata       (mlw_rdata),
    .cal_ack         (cal_ack),
    .cal_rdata       (cal_rdata),
    .cal_ready       (cal_ready),
    .cal_rst_n       (cal_rst_n),
    .st_clearing     (st_clearing),
    .st_hist_frames  (st_hist_frames),
    .frame_active    (frame_active),
    .frm_start       (frm_start),
    .frm_number      (frm_number),
    .framing_errors  (framing_errors),
    .loss_count      (loss_count),
    .loss_pointer    (loss_pointer),
    .loss_wrapped    (loss_wrapped),
    .unfilled_last   (unfilled_last),
    .ref_valid       (ref_valid),
    .ref_slot        (ref_slot),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_fail         (wb_fail)
  );

  // ---------------------------------------------------------------------------
  // Pixel front end
  // ---------------------------------------------------------------------------

  orc_frontend u_fe (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_mem_n       (core_mem_rst_n),
    .scan_en         (scan_en),
    .s_pix_tdata     (s_pix_tdata),
    .s_pix_tvalid    (s_pix_tvalid),
    .s_pix_tuser     (s_pix_tuser),
    .s_pix_tlast     (s_pix_tlast),
    .s_pix_tready    (s_pix_tready),
    .hold_in         (queue_full),
    .cfg_count_shift (cfg_count_shift),
    .bus_req         (fe_bus_req),
    .bus_addr        (bus_addr),
    .bus_write       (bus_write),
    .bus_wdata       (bus_wdata),
    .fe_ack          (fe_ack),
    .fe_rdata        (fe_rdata),
    .cnt_valid       (cnt_valid),
    .cnt_row         (cnt_row),
    .cnt_pair        (cnt_pair),
    .cnt_count0      (cnt_count0),
    .cnt_count1      (cnt_count1),
    .row_begin       (row_begin),
    .frm_row         (frm_row),
    .frm_start       (frm_start),
    .frm_number      (frm_number),
    .frm_good        (frm_good),
    .frm_error       (frm_error),
    .frm_error_row   (frm_error_row),
    .frame_active    (frame_active),
    .framing_errors  (framing_errors),
    .stats_clear     (stats_clear)
  );

  // ---------------------------------------------------------------------------
  // Threshold compare
  // ---------------------------------------------------------------------------

  orc_compare u_cmp (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_mem_n      (core_mem_rst_n),
    .scan_en        (scan_en),
    .cnt_valid      (cnt_valid),
    .cnt_row        (cnt_row),
    .cnt_pair       (cnt_pair),
    .cnt_count0     (cnt_count0),
    .cnt_count1     (cnt_count1),
    .row_begin      (row_begin),
    .frm_row        (frm_row),
    .frm_start      (frm_start),
    .frm_number     (frm_number),
    .frm_good       (frm_good),
    .frm_error      (frm_error),
    .frm_error_row  (frm_error_row),
    .cfg_target_sel (cfg_target_sel),
    .cfg_res_cols   (cfg_res_cols),
    .wb_valid       (wb_valid),
    .wb_site        (wb_site),
    .wb_threshold   (wb_threshold),
    .wb_fail        (wb_fail),
    .wb_ready       (wb_ready),
    .thr_write      (thr_write),
    .bus_req        (cmp_bus_req),
    .bus_addr       (bus_addr),
    .bus_write      (bus_write),
    .bus_wdata      (bus_wdata),
    .cmp_ack        (cmp_ack),
    .cmp_rdata      (cmp_rdata),
    .cmp_err        (cmp_err),
    .pl_valid       (pl_valid),
    .pl_kind        (pl_kind),
    .pl_row         (pl_row),
    .pl_frame       (pl_frame),
    .pl_occ         (pl_occ),
    .pl_tgt         (pl_tgt),
    .pl_res_cols    (pl_res_cols),
    .pl_loss        (pl_loss),
    .pl_error       (pl_error),
    .pl_no_ref      (pl_no_ref),
    .pr_valid       (pr_valid),
    .pr_kind        (pr_kind),
    .pr_src         (pr_src),
    .pr_dst         (pr_dst),
    .ref_valid      (ref_valid),
    .ref_slot       (ref_slot)
  );

  // ---------------------------------------------------------------------------
  // Repair planner
  // ---------------------------------------------------------------------------

  orc_planner u_plan (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_mem_n    (core_mem_rst_n),
    .scan_en      (scan_en),
    .pl_valid     (pl_valid),
    .pl_kind      (pl_kind),
    .pl_row       (pl_row),
    .pl_frame     (pl_frame),
    .pl_occ       (pl_occ),
    .pl_tgt       (pl_tgt),
    .pl_res_cols  (pl_res_cols),
    .pl_loss      (pl_loss),
    .pl_error     (pl_error),
    .pl_no_ref    (pl_no_ref),
    .pr_valid     (pr_valid),
    .pr_kind      (pr_kind),
    .pr_row       (pr_row),
    .pr_frame     (pr_frame),
    .pr_loss      (pr_loss),
    .pr_error     (pr_error),
    .pr_no_ref    (pr_no_ref),
    .pr_src_col   (pr_src_col),
    .pr_move_kind (pr_move_kind),
    .pr_src       (pr_src),
    .pr_dst       (pr_dst),
    .pr_unfilled  (pr_unfilled)
  );

  // ---------------------------------------------------------------------------
  // Move and loss-log writer
  // ---------------------------------------------------------------------------

  orc_movelog u_mlw (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_mem_n     (core_mem_rst_n),
    .mem_enable    (core_mem_enable),
    .scan_en       (scan_en),
    .pr_valid      (pr_valid),
    .pr_kind       (pr_kind),
    .pr_row        (pr_row),
    .pr_frame      (pr_frame),
    .pr_loss       (pr_loss),
    .pr_error      (pr_error),
    .pr_no_ref     (pr_no_ref),
    .pr_src_col    (pr_src_col),
    .pr_move_kind  (pr_move_kind),
    .pr_dst        (pr_dst),
    .pr_unfilled   (pr_unfilled),
    .thr_write     (thr_write),
    .m_move_tdata  (m_move_tdata),
    .m_move_tvalid (m_move_tvalid),
    .m_move_tlast  (m_move_tlast),
    .m_move_tready (m_move_tready),
    .hold_out      (queue_full),
    .bus_req       (mlw_bus_req),
    .bus_addr      (bus_addr),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .mlw_ack       (mlw_ack),
    .mlw_rdata     (mlw_rdata),
    .loss_count    (loss_count),
    .loss_pointer  (loss_pointer),
    .loss_wrapped  (loss_wrapped),
    .unfilled_last (unfilled_last),
    .stats_clear   (stats_clear)
  );

  // ---------------------------------------------------------------------------
  // Partition boundary
  // ---------------------------------------------------------------------------

  orc_cal_iso u_iso (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .rst_n_port              (rst_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .pmu_cal_iso             (pmu_cal_iso),
    .pmu_cal_rst_n           (pmu_cal_rst_n),
    .pmu_cal_ack             (pmu_cal_ack),
    .cal_clk                 (cal_clk),
    .cal_rst_n               (cal_rst_n),
    .cal_ready               (cal_ready),
    .cal_on                  (),
    .scan_in                 (scan_in[15:12]),
    .to_cal_scan_in          (to_cal_scan_in),
    .to_cal_test_mode        (to_cal_test_mode),
    .to_cal_scan_en          (to_cal_scan_en),
    .smp_valid               (cnt_valid),
    .to_cal_smp_valid        (to_cal_smp_valid),
    .smp_row                 (cnt_row),
    .to_cal_smp_row          (to_cal_smp_row),
    .smp_pair                (cnt_pair),
    .to_cal_smp_pair         (to_cal_smp_pair),
    .smp_count0              (cnt_count0),
    .to_cal_smp_count0       (to_cal_smp_count0),
    .smp_count1              (cnt_count1),
    .to_cal_smp_count1       (to_cal_smp_count1),
    .smp_frame_start         (frm_start),
    .to_cal_smp_frame_start  (to_cal_smp_frame_start),
    .cfg_hist_en             (cfg_hist_en),
    .to_cal_cfg_hist_en      (to_cal_cfg_hist_en),
    .cfg_bin_base            (cfg_bin_base),
    .to_cal_cfg_bin_base     (to_cal_cfg_bin_base),
    .cfg_bin_shift           (cfg_bin_shift),
    .to_cal_cfg_bin_shift    (to_cal_cfg_bin_shift),
    .cmd_refit               (cmd_refit),
    .to_cal_cmd_refit        (to_cal_cmd_refit),
    .cmd_clear               (cmd_clear),
    .to_cal_cmd_clear        (to_cal_cmd_clear),
    .bus_req                 (cal_bus_req),
    .to_cal_bus_req          (to_cal_bus_req),
    .bus_addr                (bus_addr[13:0]),
    .to_cal_bus_addr         (to_cal_bus_addr),
    .bus_write               (bus_write),
    .to_cal_bus_write        (to_cal_bus_write),
    .bus_wdata               (bus_wdata),
    .to_cal_bus_wdata        (to_cal_bus_wdata),
    .wb_ready                (wb_ready),
    .to_cal_wb_ready         (to_cal_wb_ready),
    .from_cal_scan_out       (from_cal_scan_out),
    .scan_out                (cal_scan_out),
    .from_cal_bus_ack        (from_cal_bus_ack),
    .bus_ack                 (cal_ack),
    .from_cal_bus_rdata      (from_cal_bus_rdata),
    .bus_rdata               (cal_rdata),
    .from_cal_wb_valid       (from_cal_wb_valid),
    .wb_valid                (wb_valid_clamped),
    .from_cal_wb_site        (from_cal_wb_site),
    .wb_site                 (wb_site),
    .from_cal_wb_threshold   (from_cal_wb_threshold),
    .wb_threshold            (wb_threshold),
    .from_cal_wb_fail        (from_cal_wb_fail),
    .wb_fail                 (wb_fail),
    .from_cal_st_clearing    (from_cal_st_clearing),
    .st_clearing             (st_clearing),
    .from_cal_st_hist_frames (from_cal_st_hist_frames),
    .st_hist_frames          (st_hist_frames)
  );

  // A write-back counts only once the partition's reset is released. While
  // cal_rst_n is low, the partition's asynchronous clear holds its valid flag
  // at 0, so in the hardware this gate never changes a value. A simulator
  // applies the clear only on its falling edge: a partition whose reset is
  // already low at its first instant keeps the flag's start value until its
  // first clock edge, which comes one cycle after the clamps open, and the
  // compare unit and the fit-fail count would take that value.
  assign wb_valid = wb_valid_clamped & cal_rst_n;

  // ---------------------------------------------------------------------------
  // Calibration engine
  // ---------------------------------------------------------------------------

  orc_cal u_cal (
    .clk             (cal_clk),
    .rst_n           (cal_rst_n),
    .test_mode       (to_cal_test_mode),
    .scan_en         (to_cal_scan_en),
    .scan_in         (to_cal_scan_in),
    .scan_out        (from_cal_scan_out),
    .smp_valid       (to_cal_smp_valid),
    .smp_row         (to_cal_smp_row),
    .smp_pair        (to_cal_smp_pair),
    .smp_count0      (to_cal_smp_count0),
    .smp_count1      (to_cal_smp_count1),
    .smp_frame_start (to_cal_smp_frame_start),
    .cfg_hist_en     (to_cal_cfg_hist_en),
    .cfg_bin_base    (to_cal_cfg_bin_base),
    .cfg_bin_shift   (to_cal_cfg_bin_shift),
    .cmd_refit       (to_cal_cmd_refit),
    .cmd_clear       (to_cal_cmd_clear),
    .bus_req         (to_cal_bus_req),
    .bus_addr        (to_cal_bus_addr),
    .bus_write       (to_cal_bus_write),
    .bus_wdata       (to_cal_bus_wdata),
    .bus_ack         (from_cal_bus_ack),
    .bus_rdata       (from_cal_bus_rdata),
    .wb_valid        (from_cal_wb_valid),
    .wb_site         (from_cal_wb_site),
    .wb_threshold    (from_cal_wb_threshold),
    .wb_fail         (from_cal_wb_fail),
    .wb_ready        (to_cal_wb_ready),
    .st_clearing     (from_cal_st_clearing),
    .st_hist_frames  (from_cal_st_hist_frames)
  );

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------

  // The always-on chains are stitched after synthesis, so their outputs are
  // tied low here. The partition's chains leave through its clamps.
  assign scan_out[11:0]  = '0;
  assign scan_out[15:12] = cal_scan_out;

endmodule

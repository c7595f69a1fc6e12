// -----------------------------------------------------------------------------
// orc_apb.sv
// APB register file with its clock crossing
// -----------------------------------------------------------------------------

module orc_apb (
  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_mem_n,
  input  logic        scan_en,

  // Configuration
  output logic [3:0]  cfg_target_sel,
  output logic [2:0]  cfg_res_cols,
  output logic        cfg_hist_en,
  output logic [3:0]  cfg_count_shift,
  output logic [15:0] cfg_bin_base,
  output logic [3:0]  cfg_bin_shift,
  output logic        pmu_cal_req,

  // Commands
  output logic        cmd_refit,
  output logic        cmd_clear,
  output logic        stats_clear,

  // Unit bus
  output logic [15:0] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  output logic        fe_bus_req,
  output logic        cmp_bus_req,
  output logic        mlw_bus_req,
  output logic        cal_bus_req,
  input  logic        fe_ack,
  input  logic [31:0] fe_rdata,
  input  logic        cmp_ack,
  input  logic [31:0] cmp_rdata,
  input  logic        cmp_err,
  input  logic        mlw_ack,
  input  logic [31:0] mlw_rdata,
  input  logic        cal_ack,
  input  logic [31:0] cal_rdata,

  // Status
  input  logic        cal_ready,
  input  logic        cal_rst_n,
  input  logic        st_clearing,
  input  logic [7:0]  st_hist_frames,
  input  logic        frame_active,
  input  logic        frm_start,
  input  logic [15:0] frm_number,
  input  logic [15:0] framing_errors,
  input  logic [15:0] loss_count,
  input  logic [8:0]  loss_pointer,
  input  logic        loss_wrapped,
  input  logic [10:0] unfilled_last,
  input  logic        ref_valid,
  input  logic [2:0]  ref_slot,

  // Write-back monitor
  input  logic        wb_valid,
  input  logic        wb_ready,
  input  logic        wb_fail
);

  logic        apb_up;
  logic        core_up;
  logic        xfer_req;
  logic [15:0] xfer_addr;
  logic        xfer_write;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        xfer_err;

  logic        reg_write;
  logic        reg_hit;
  logic        reg_err;
  logic [31:0] reg_rdata;

  // pclk side
  orc_apb_bridge u_bridge (
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .apb_up     (apb_up),
    .core_up    (core_up),
    .xfer_req   (xfer_req),
    .xfer_addr  (xfer_addr),
    .xfer_write (xfer_write),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata),
    .xfer_err   (xfer_err)
  );

  // Core side
  orc_apb_core u_core (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_mem_n   (rst_mem_n),
    .scan_en     (scan_en),
    .core_up     (core_up),
    .apb_up      (apb_up),
    .xfer_req    (xfer_req),
    .xfer_addr   (xfer_addr),
    .xfer_write  (xfer_write),
    .xfer_wdata  (xfer_wdata),
    .xfer_ack    (xfer_ack),
    .xfer_rdata  (xfer_rdata),
    .xfer_err    (xfer_err),
    .reg_write   (reg_write),
    .reg_hit     (reg_hit),
    .reg_err     (reg_err),
    .reg_rdata   (reg_rdata),
    .bus_addr    (bus_addr),
    .bus_write   (bus_write),
    .bus_wdata   (bus_wdata),
    .fe_bus_req  (fe_bus_req),
    .cmp_bus_req (cmp_bus_req),
    .mlw_bus_req (mlw_bus_req),
    .cal_bus_req (cal_bus_req),
    .fe_ack      (fe_ack),
    .fe_rdata    (fe_rdata),
    .cmp_ack     (cmp_ack),
    .cmp_rdata   (cmp_rdata),
    .cmp_err     (cmp_err),
    .mlw_ack     (mlw_ack),
    .mlw_rdata   (mlw_rdata),
    .cal_ack     (cal_ack),
    .cal_rdata   (cal_rdata),
    .cal_ready   (cal_ready),
    .cal_rst_n   (cal_rst_n)
  );

  // Registers
  orc_apb_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .addr            (bus_addr[15:2]),
    .write           (bus_write),
    .wdata           (bus_wdata[19:0]),
    .write_strobe    (reg_write),
    .hit             (reg_hit),
    .err             (reg_err),
    .rdata           (reg_rdata),
    .cfg_target_sel  (cfg_target_sel),
    .cfg_res_cols    (cfg_res_cols),
    .cfg_hist_en     (cfg_hist_en),
    .cfg_cal_req     (pmu_cal_req),
    .cfg_count_shift (cfg_count_shift),
    .cfg_bin_base    (cfg_bin_base),
    .cfg_bin_shift   (cfg_bin_shift),
    .cmd_refit       (cmd_refit),
    .cmd_clear       (cmd_clear),
    .stats_clear     (stats_clear),
    .cal_ready       (cal_ready),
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

endmodule

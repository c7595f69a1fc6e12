// -----------------------------------------------------------------------------
// registers_check.sv
// Register file against its text before the repair
// -----------------------------------------------------------------------------

module registers_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:2] addr,
  input  logic        write,
  input  logic [19:0] wdata,
  input  logic        write_strobe,
  input  logic        cal_ready,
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
  input  logic        wb_valid,
  input  logic        wb_ready,
  input  logic        wb_fail
);

  import orc_apb_pkg::*;

  // ---------------------------------------------------------------------------
  // Current and earlier text
  // ---------------------------------------------------------------------------

  // Both copies take every input, free in every cycle, and start from one
  // state. The script renames the earlier module to orc_apb_regs_before.
  localparam int OTHER_BITS = 40;

  logic                  hit         [2];
  logic                  err         [2];
  logic [31:0]           rdata       [2];
  logic [OTHER_BITS-1:0] other       [2];

  orc_apb_regs u_new (
    .*,
    .hit             (hit[0]),
    .err             (err[0]),
    .rdata           (rdata[0]),
    .cfg_target_sel  (other[0][3:0]),
    .cfg_res_cols    (other[0][6:4]),
    .cfg_hist_en     (other[0][7]),
    .cfg_cal_req     (other[0][8]),
    .cfg_count_shift (other[0][12:9]),
    .cfg_bin_base    (other[0][28:13]),
    .cfg_bin_shift   (other[0][32:29]),
    .cmd_refit       (other[0][33]),
    .cmd_clear       (other[0][34]),
    .stats_clear     (other[0][35])
  );

  orc_apb_regs_before u_old (
    .*,
    .hit             (hit[1]),
    .err             (err[1]),
    .rdata           (rdata[1]),
    .cfg_target_sel  (other[1][3:0]),
    .cfg_res_cols    (other[1][6:4]),
    .cfg_hist_en     (other[1][7]),
    .cfg_cal_req     (other[1][8]),
    .cfg_count_shift (other[1][12:9]),
    .cfg_bin_base    (other[1][28:13]),
    .cfg_bin_shift   (other[1][32:29]),
    .cmd_refit       (other[1][33]),
    .cmd_clear       (other[1][34]),
    .stats_clear     (other[1][35])
  );

  assign other[0][OTHER_BITS-1:36] = '0;
  assign other[1][OTHER_BITS-1:36] = '0;

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // HIST_CLEARING and HIST_FULL of STATUS and the count of HIST_FRAMES read
  // 0 while the partition is not ready, and every other bit and output is
  // unchanged in every cycle
  logic [15:0] word_addr;
  logic [31:0] partition_fields;

  assign word_addr = {addr, 2'b00};

  always_comb begin
    partition_fields = '0;
    if (word_addr == ADDR_STATUS) begin
      partition_fields = 32'h0000_0030;
    end else if (word_addr == ADDR_HIST_FRAMES) begin
      partition_fields = 32'h0000_00FF;
    end
  end

  always_comb begin
    outputs_same : assert ({hit[0], err[0], other[0]} == {hit[1], err[1], other[1]});
    if (cal_ready) begin
      read_ready : assert (rdata[0] == rdata[1]);
    end else begin
      read_not_ready : assert (rdata[0] == (rdata[1] & ~partition_fields));
    end
  end

  // A read of a field that differs
  always_comb begin
    reach_fields_apart : assert (rdata[0] == rdata[1]);
  end

endmodule

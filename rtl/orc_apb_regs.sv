// -----------------------------------------------------------------------------
// orc_apb_regs.sv
// Core-domain control and status registers
// -----------------------------------------------------------------------------

module orc_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:2] addr,
  input  logic        write,
  input  logic [19:0] wdata,
  input  logic        write_strobe,
  output logic        hit,
  output logic        err,
  output logic [31:0] rdata,

  output logic [3:0]  cfg_target_sel,
  output logic [2:0]  cfg_res_cols,
  output logic        cfg_hist_en,
  output logic        cfg_cal_req,
  output logic [3:0]  cfg_count_shift,
  output logic [15:0] cfg_bin_base,
  output logic [3:0]  cfg_bin_shift,
  output logic        cmd_refit,
  output logic        cmd_clear,
  output logic        stats_clear,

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

  logic        frame_started;
  logic        refit_busy;
  logic        refit_done;
  logic        refit_aborted;
  logic [10:0] refit_sites;
  logic [10:0] fit_fails;
  logic [19:0] refit_count;
  logic [19:0] refit_cycles;
  logic        refit_start;
  logic        refit_running;
  logic        wb_accept;
  logic [15:0] word_addr;

  // Decode
  assign word_addr = {addr, 2'b00};

  always_comb begin
    case (word_addr)
      ADDR_CONTROL,
      ADDR_COUNT_SHIFT,
      ADDR_HIST_CONFIG,
      ADDR_COMMAND,
      ADDR_STATUS,
      ADDR_FRAME_COUNT,
      ADDR_FRAMING_ERRS,
      ADDR_LOSS_COUNT,
      ADDR_LOSS_POINTER,
      ADDR_UNFILLED,
      ADDR_FIT_FAILS,
      ADDR_REFIT_CYCLES,
      ADDR_HIST_FRAMES,
      ADDR_REF_SLOT: hit = 1'b1;
      default:       hit = 1'b0;
    endcase
  end

  // Commands to the partition are refused while it is not ready, and the
  // whole write then has no effect.
  assign err = (word_addr == ADDR_COMMAND) & write & (wdata[0] | wdata[1]) & ~cal_ready;

  // The clamps open two cycles before the partition reset is released, and
  // the partition's fields read 0 until it is ready.
  logic       ready_clearing;
  logic [7:0] ready_frames;

  assign ready_clearing = st_clearing & cal_ready;
  assign ready_frames   = st_hist_frames & {8{cal_ready}};

  // Read data
  always_comb begin
    rdata = '0;
    case (word_addr)
      ADDR_CONTROL: begin
        rdata[3:0] = cfg_target_sel;
        rdata[6:4] = cfg_res_cols;
        rdata[8]   = cfg_hist_en;
        rdata[9]   = cfg_cal_req;
      end
      ADDR_COUNT_SHIFT: begin
        rdata[3:0] = cfg_count_shift;
      end
      ADDR_HIST_CONFIG: begin
        rdata[15:0]  = cfg_bin_base;
        rdata[19:16] = cfg_bin_shift;
      end
      ADDR_STATUS: begin
        rdata[0] = cal_ready;
        rdata[1] = refit_busy;
        rdata[2] = refit_done;
        rdata[3] = refit_aborted;
        rdata[4] = ready_clearing;
        rdata[5] = &ready_frames;
        rdata[6] = frame_active;
        rdata[7] = ref_valid;
      end
      ADDR_FRAME_COUNT: begin
        rdata[15:0] = frame_started ? frm_number : '0;
        rdata[16]   = frame_started;
      end
      ADDR_FRAMING_ERRS: begin
        rdata[15:0] = framing_errors;
      end
      ADDR_LOSS_COUNT: begin
        rdata[15:0] = loss_count;
      end
      ADDR_LOSS_POINTER: begin
        rdata[8:0] = loss_pointer;
        rdata[16]  = loss_wrapped;
      end
      ADDR_UNFILLED: begin
        rdata[10:0] = unfilled_last;
      end
      ADDR_FIT_FAILS: begin
        rdata[10:0] = fit_fails;
      end
      ADDR_REFIT_CYCLES: begin
        rdata[19:0] = refit_cycles;
      end
      ADDR_HIST_FRAMES: begin
        rdata[7:0] = ready_frames;
      end
      ADDR_REF_SLOT: begin
        rdata[2:0] = ref_slot;
      end
      default: begin
      end
    endcase
  end

  // Configuration
  // Every gate here also opens while rst_n is low, because the simulators
  // apply an asynchronous reset only on its falling edge and rst_n can be
  // low from the first cycle.
  logic control_clk;
  logic count_shift_clk;
  logic hist_config_clk;

  orc_clock_gate u_gate_control (
    .clk     (clk),
    .en      ((write_strobe & (word_addr == ADDR_CONTROL)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  orc_clock_gate u_gate_count_shift (
    .clk     (clk),
    .en      ((write_strobe & (word_addr == ADDR_COUNT_SHIFT)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (count_shift_clk)
  );

  orc_clock_gate u_gate_hist_config (
    .clk     (clk),
    .en      ((write_strobe & (word_addr == ADDR_HIST_CONFIG)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (hist_config_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_target_sel <= '0;
      cfg_res_cols   <= RES_COLS_RESET;
      cfg_hist_en    <= 1'b0;
      cfg_cal_req    <= 1'b0;
    end else begin
      cfg_target_sel <= wdata[3:0];
      cfg_res_cols   <= (wdata[6:4] > RES_COLS_MAX) ? RES_COLS_MAX : wdata[6:4];
      cfg_hist_en    <= wdata[8];
      cfg_cal_req    <= wdata[9];
    end
  end

  always_ff @(posedge count_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_count_shift <= COUNT_SHIFT_RESET;
    end else begin
      cfg_count_shift <= wdata[3:0];
    end
  end

  always_ff @(posedge hist_config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bin_base  <= '0;
      cfg_bin_shift <= BIN_SHIFT_RESET;
    end else begin
      cfg_bin_base  <= wdata[15:0];
      cfg_bin_shift <= (wdata[19:16] > BIN_SHIFT_MAX) ? BIN_SHIFT_MAX : wdata[19:16];
    end
  end

  // Command pulses
  assign refit_start = write_strobe & (word_addr == ADDR_COMMAND) & wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_refit   <= 1'b0;
      cmd_clear   <= 1'b0;
      stats_clear <= 1'b0;
    end else begin
      cmd_refit   <= refit_start;
      cmd_clear   <= write_strobe & (word_addr == ADDR_COMMAND) & wdata[1];
      stats_clear <= write_strobe & (word_addr == ADDR_COMMAND) & wdata[2];
    end
  end

  // Frame seen since reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
    end else if (frm_start) begin
      frame_started <= 1'b1;
    end
  end

  // Refit tracking
  // Every write-back the compare accepts counts, failed sites included, so a
  // refit ends after exactly one acceptance per site. One accepted in the
  // cycle the command leaves for the partition belongs to the old refit.
  assign wb_accept     = wb_valid & wb_ready & ~cmd_refit;
  assign refit_running = refit_busy & cal_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refit_busy    <= 1'b0;
      refit_done    <= 1'b0;
      refit_aborted <= 1'b0;
    end else if (refit_start) begin
      refit_busy    <= 1'b1;
      refit_done    <= 1'b0;
      refit_aborted <= 1'b0;
    end else if (refit_busy && !cal_ready) begin
      refit_busy    <= 1'b0;
      refit_aborted <= 1'b1;
    end else if (refit_busy) begin
      if (wb_accept && refit_sites == 11'(REFIT_SITES - 1)) begin
        refit_busy <= 1'b0;
        refit_done <= 1'b1;
      end
    end
  end

  // Refit counters
  logic refit_count_clk;
  logic refit_sites_clk;
  logic refit_cycles_clk;

  orc_clock_gate u_gate_refit_count (
    .clk     (clk),
    .en      (refit_start | (refit_running & ~(&refit_count)) | ~rst_n),
    .test_en (scan_en),
    .gclk    (refit_count_clk)
  );

  orc_clock_gate u_gate_refit_sites (
    .clk     (clk),
    .en      (refit_start | (refit_running & wb_accept) | ~rst_n),
    .test_en (scan_en),
    .gclk    (refit_sites_clk)
  );

  orc_clock_gate u_gate_refit_cycles (
    .clk     (clk),
    .en      ((~refit_start & refit_running & wb_accept & (refit_sites == 11'(REFIT_SITES - 1))) | ~rst_n),
    .test_en (scan_en),
    .gclk    (refit_cycles_clk)
  );

  always_ff @(posedge refit_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      refit_count <= '0;
    end else if (refit_start) begin
      refit_count <= '0;
    end else begin
      refit_count <= refit_count + 20'd1;
    end
  end

  always_ff @(posedge refit_sites_clk or negedge rst_n) begin
    if (!rst_n) begin
      refit_sites <= '0;
      fit_fails   <= '0;
    end else if (refit_start) begin
      refit_sites <= '0;
      fit_fails   <= '0;
    end else begin
      refit_sites <= refit_sites + 11'd1;
      fit_fails   <= fit_fails + {10'd0, wb_fail};
    end
  end

  always_ff @(posedge refit_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      refit_cycles <= '0;
    end else begin
      refit_cycles <= refit_count + {19'd0, ~(&refit_count)};
    end
  end

endmodule

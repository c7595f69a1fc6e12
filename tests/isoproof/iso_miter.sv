// -----------------------------------------------------------------------------
// iso_miter.sv
// Boundary against its earlier text and its text before the repair
// -----------------------------------------------------------------------------

module iso_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_port,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        pmu_cal_iso,
  input  logic        pmu_cal_rst_n,
  input  logic        pmu_cal_ack,
  input  logic [3:0]  scan_in,
  input  logic        smp_valid,
  input  logic [4:0]  smp_row,
  input  logic [3:0]  smp_pair,
  input  logic [15:0] smp_count0,
  input  logic [15:0] smp_count1,
  input  logic        smp_frame_start,
  input  logic        cfg_hist_en,
  input  logic [15:0] cfg_bin_base,
  input  logic [3:0]  cfg_bin_shift,
  input  logic        cmd_refit,
  input  logic        cmd_clear,
  input  logic        bus_req,
  input  logic [13:0] bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  input  logic        wb_ready,
  input  logic [3:0]  from_cal_scan_out,
  input  logic        from_cal_bus_ack,
  input  logic [31:0] from_cal_bus_rdata,
  input  logic        from_cal_wb_valid,
  input  logic [9:0]  from_cal_wb_site,
  input  logic [15:0] from_cal_wb_threshold,
  input  logic        from_cal_wb_fail,
  input  logic        from_cal_st_clearing,
  input  logic [7:0]  from_cal_st_hist_frames
);

  localparam int HELD_BITS    = 121;
  localparam int CLAMPED_BITS = 74;

  // ---------------------------------------------------------------------------
  // Boundary before and after
  // ---------------------------------------------------------------------------

  // Every copy takes every input, free in every cycle: the earlier text
  // (u_old), the current text with the partition reset still owed held at 0
  // (u_tied) and the current text (u_new). The script renames the first two
  // modules to orc_cal_iso_before and orc_cal_iso_tied.

  logic        old_cal_clk;
  logic        old_cal_rst_n;
  logic        old_cal_ready;
  logic        old_cal_on;
  logic [3:0]  old_to_cal_scan_in;
  logic        old_to_cal_test_mode;
  logic        old_to_cal_scan_en;
  logic        old_to_cal_smp_valid;
  logic [4:0]  old_to_cal_smp_row;
  logic [3:0]  old_to_cal_smp_pair;
  logic [15:0] old_to_cal_smp_count0;
  logic [15:0] old_to_cal_smp_count1;
  logic        old_to_cal_smp_frame_start;
  logic        old_to_cal_cfg_hist_en;
  logic [15:0] old_to_cal_cfg_bin_base;
  logic [3:0]  old_to_cal_cfg_bin_shift;
  logic        old_to_cal_cmd_refit;
  logic        old_to_cal_cmd_clear;
  logic        old_to_cal_bus_req;
  logic [13:0] old_to_cal_bus_addr;
  logic        old_to_cal_bus_write;
  logic [31:0] old_to_cal_bus_wdata;
  logic        old_to_cal_wb_ready;
  logic [3:0]  old_scan_out;
  logic        old_bus_ack;
  logic [31:0] old_bus_rdata;
  logic        old_wb_valid;
  logic [9:0]  old_wb_site;
  logic [15:0] old_wb_threshold;
  logic        old_wb_fail;
  logic        old_st_clearing;
  logic [7:0]  old_st_hist_frames;

  logic        tied_cal_clk;
  logic        tied_cal_rst_n;
  logic        tied_cal_ready;
  logic        tied_cal_on;
  logic [3:0]  tied_to_cal_scan_in;
  logic        tied_to_cal_test_mode;
  logic        tied_to_cal_scan_en;
  logic        tied_to_cal_smp_valid;
  logic [4:0]  tied_to_cal_smp_row;
  logic [3:0]  tied_to_cal_smp_pair;
  logic [15:0] tied_to_cal_smp_count0;
  logic [15:0] tied_to_cal_smp_count1;
  logic        tied_to_cal_smp_frame_start;
  logic        tied_to_cal_cfg_hist_en;
  logic [15:0] tied_to_cal_cfg_bin_base;
  logic [3:0]  tied_to_cal_cfg_bin_shift;
  logic        tied_to_cal_cmd_refit;
  logic        tied_to_cal_cmd_clear;
  logic        tied_to_cal_bus_req;
  logic [13:0] tied_to_cal_bus_addr;
  logic        tied_to_cal_bus_write;
  logic [31:0] tied_to_cal_bus_wdata;
  logic        tied_to_cal_wb_ready;
  logic [3:0]  tied_scan_out;
  logic        tied_bus_ack;
  logic [31:0] tied_bus_rdata;
  logic        tied_wb_valid;
  logic [9:0]  tied_wb_site;
  logic [15:0] tied_wb_threshold;
  logic        tied_wb_fail;
  logic        tied_st_clearing;
  logic [7:0]  tied_st_hist_frames;

  logic        new_cal_clk;
  logic        new_cal_rst_n;
  logic        new_cal_ready;
  logic        new_cal_on;
  logic [3:0]  new_to_cal_scan_in;
  logic        new_to_cal_test_mode;
  logic        new_to_cal_scan_en;
  logic        new_to_cal_smp_valid;
  logic [4:0]  new_to_cal_smp_row;
  logic [3:0]  new_to_cal_smp_pair;
  logic [15:0] new_to_cal_smp_count0;
  logic [15:0] new_to_cal_smp_count1;
  logic        new_to_cal_smp_frame_start;
  logic        new_to_cal_cfg_hist_en;
  logic [15:0] new_to_cal_cfg_bin_base;
  logic [3:0]  new_to_cal_cfg_bin_shift;
  logic        new_to_cal_cmd_refit;
  logic        new_to_cal_cmd_clear;
  logic        new_to_cal_bus_req;
  logic [13:0] new_to_cal_bus_addr;
  logic        new_to_cal_bus_write;
  logic [31:0] new_to_cal_bus_wdata;
  logic        new_to_cal_wb_ready;
  logic [3:0]  new_scan_out;
  logic        new_bus_ack;
  logic [31:0] new_bus_rdata;
  logic        new_wb_valid;
  logic [9:0]  new_wb_site;
  logic [15:0] new_wb_threshold;
  logic        new_wb_fail;
  logic        new_st_clearing;
  logic [7:0]  new_st_hist_frames;

  orc_cal_iso_before u_old (
    .*,
    .cal_clk                (old_cal_clk),
    .cal_rst_n              (old_cal_rst_n),
    .cal_ready              (old_cal_ready),
    .cal_on                 (old_cal_on),
    .to_cal_scan_in         (old_to_cal_scan_in),
    .to_cal_test_mode       (old_to_cal_test_mode),
    .to_cal_scan_en         (old_to_cal_scan_en),
    .to_cal_smp_valid       (old_to_cal_smp_valid),
    .to_cal_smp_row         (old_to_cal_smp_row),
    .to_cal_smp_pair        (old_to_cal_smp_pair),
    .to_cal_smp_count0      (old_to_cal_smp_count0),
    .to_cal_smp_count1      (old_to_cal_smp_count1),
    .to_cal_smp_frame_start (old_to_cal_smp_frame_start),
    .to_cal_cfg_hist_en     (old_to_cal_cfg_hist_en),
    .to_cal_cfg_bin_base    (old_to_cal_cfg_bin_base),
    .to_cal_cfg_bin_shift   (old_to_cal_cfg_bin_shift),
    .to_cal_cmd_refit       (old_to_cal_cmd_refit),
    .to_cal_cmd_clear       (old_to_cal_cmd_clear),
    .to_cal_bus_req         (old_to_cal_bus_req),
    .to_cal_bus_addr        (old_to_cal_bus_addr),
    .to_cal_bus_write       (old_to_cal_bus_write),
    .to_cal_bus_wdata       (old_to_cal_bus_wdata),
    .to_cal_wb_ready        (old_to_cal_wb_ready),
    .scan_out               (old_scan_out),
    .bus_ack                (old_bus_ack),
    .bus_rdata              (old_bus_rdata),
    .wb_valid               (old_wb_valid),
    .wb_site                (old_wb_site),
    .wb_threshold           (old_wb_threshold),
    .wb_fail                (old_wb_fail),
    .st_clearing            (old_st_clearing),
    .st_hist_frames         (old_st_hist_frames)
  );

  orc_cal_iso_tied u_tied (
    .*,
    .cal_clk                (tied_cal_clk),
    .cal_rst_n              (tied_cal_rst_n),
    .cal_ready              (tied_cal_ready),
    .cal_on                 (tied_cal_on),
    .to_cal_scan_in         (tied_to_cal_scan_in),
    .to_cal_test_mode       (tied_to_cal_test_mode),
    .to_cal_scan_en         (tied_to_cal_scan_en),
    .to_cal_smp_valid       (tied_to_cal_smp_valid),
    .to_cal_smp_row         (tied_to_cal_smp_row),
    .to_cal_smp_pair        (tied_to_cal_smp_pair),
    .to_cal_smp_count0      (tied_to_cal_smp_count0),
    .to_cal_smp_count1      (tied_to_cal_smp_count1),
    .to_cal_smp_frame_start (tied_to_cal_smp_frame_start),
    .to_cal_cfg_hist_en     (tied_to_cal_cfg_hist_en),
    .to_cal_cfg_bin_base    (tied_to_cal_cfg_bin_base),
    .to_cal_cfg_bin_shift   (tied_to_cal_cfg_bin_shift),
    .to_cal_cmd_refit       (tied_to_cal_cmd_refit),
    .to_cal_cmd_clear       (tied_to_cal_cmd_clear),
    .to_cal_bus_req         (tied_to_cal_bus_req),
    .to_cal_bus_addr        (tied_to_cal_bus_addr),
    .to_cal_bus_write       (tied_to_cal_bus_write),
    .to_cal_bus_wdata       (tied_to_cal_bus_wdata),
    .to_cal_wb_ready        (tied_to_cal_wb_ready),
    .scan_out               (tied_scan_out),
    .bus_ack                (tied_bus_ack),
    .bus_rdata              (tied_bus_rdata),
    .wb_valid               (tied_wb_valid),
    .wb_site                (tied_wb_site),
    .wb_threshold           (tied_wb_threshold),
    .wb_fail                (tied_wb_fail),
    .st_clearing            (tied_st_clearing),
    .st_hist_frames         (tied_st_hist_frames)
  );

  orc_cal_iso u_new (
    .*,
    .cal_clk                (new_cal_clk),
    .cal_rst_n              (new_cal_rst_n),
    .cal_ready              (new_cal_ready),
    .cal_on                 (new_cal_on),
    .to_cal_scan_in         (new_to_cal_scan_in),
    .to_cal_test_mode       (new_to_cal_test_mode),
    .to_cal_scan_en         (new_to_cal_scan_en),
    .to_cal_smp_valid       (new_to_cal_smp_valid),
    .to_cal_smp_row         (new_to_cal_smp_row),
    .to_cal_smp_pair        (new_to_cal_smp_pair),
    .to_cal_smp_count0      (new_to_cal_smp_count0),
    .to_cal_smp_count1      (new_to_cal_smp_count1),
    .to_cal_smp_frame_start (new_to_cal_smp_frame_start),
    .to_cal_cfg_hist_en     (new_to_cal_cfg_hist_en),
    .to_cal_cfg_bin_base    (new_to_cal_cfg_bin_base),
    .to_cal_cfg_bin_shift   (new_to_cal_cfg_bin_shift),
    .to_cal_cmd_refit       (new_to_cal_cmd_refit),
    .to_cal_cmd_clear       (new_to_cal_cmd_clear),
    .to_cal_bus_req         (new_to_cal_bus_req),
    .to_cal_bus_addr        (new_to_cal_bus_addr),
    .to_cal_bus_write       (new_to_cal_bus_write),
    .to_cal_bus_wdata       (new_to_cal_bus_wdata),
    .to_cal_wb_ready        (new_to_cal_wb_ready),
    .scan_out               (new_scan_out),
    .bus_ack                (new_bus_ack),
    .bus_rdata              (new_bus_rdata),
    .wb_valid               (new_wb_valid),
    .wb_site                (new_wb_site),
    .wb_threshold           (new_wb_threshold),
    .wb_fail                (new_wb_fail),
    .st_clearing            (new_st_clearing),
    .st_hist_frames         (new_st_hist_frames)
  );

  // ---------------------------------------------------------------------------
  // Boundary signals in port order
  // ---------------------------------------------------------------------------

  logic [HELD_BITS-1:0]    held_in;
  logic [HELD_BITS-1:0]    old_held;
  logic [HELD_BITS-1:0]    tied_held;
  logic [HELD_BITS-1:0]    new_held;
  logic [CLAMPED_BITS-1:0] clamp_in;
  logic [CLAMPED_BITS-1:0] old_clamped;
  logic [CLAMPED_BITS-1:0] tied_clamped;
  logic [CLAMPED_BITS-1:0] new_clamped;

  assign held_in = {
    scan_in, test_mode, scan_en, smp_valid, smp_row, smp_pair, smp_count0, smp_count1, smp_frame_start,
    cfg_hist_en, cfg_bin_base, cfg_bin_shift, cmd_refit, cmd_clear, bus_req, bus_addr, bus_write, bus_wdata,
    wb_ready
  };

  assign old_held = {
    old_to_cal_scan_in, old_to_cal_test_mode, old_to_cal_scan_en, old_to_cal_smp_valid, old_to_cal_smp_row,
    old_to_cal_smp_pair, old_to_cal_smp_count0, old_to_cal_smp_count1, old_to_cal_smp_frame_start,
    old_to_cal_cfg_hist_en, old_to_cal_cfg_bin_base, old_to_cal_cfg_bin_shift, old_to_cal_cmd_refit,
    old_to_cal_cmd_clear, old_to_cal_bus_req, old_to_cal_bus_addr, old_to_cal_bus_write, old_to_cal_bus_wdata,
    old_to_cal_wb_ready
  };

  assign tied_held = {
    tied_to_cal_scan_in, tied_to_cal_test_mode, tied_to_cal_scan_en, tied_to_cal_smp_valid, tied_to_cal_smp_row,
    tied_to_cal_smp_pair, tied_to_cal_smp_count0, tied_to_cal_smp_count1, tied_to_cal_smp_frame_start,
    tied_to_cal_cfg_hist_en, tied_to_cal_cfg_bin_base, tied_to_cal_cfg_bin_shift, tied_to_cal_cmd_refit,
    tied_to_cal_cmd_clear, tied_to_cal_bus_req, tied_to_cal_bus_addr, tied_to_cal_bus_write, tied_to_cal_bus_wdata,
    tied_to_cal_wb_ready
  };

  assign new_held = {
    new_to_cal_scan_in, new_to_cal_test_mode, new_to_cal_scan_en, new_to_cal_smp_valid, new_to_cal_smp_row,
    new_to_cal_smp_pair, new_to_cal_smp_count0, new_to_cal_smp_count1, new_to_cal_smp_frame_start,
    new_to_cal_cfg_hist_en, new_to_cal_cfg_bin_base, new_to_cal_cfg_bin_shift, new_to_cal_cmd_refit,
    new_to_cal_cmd_clear, new_to_cal_bus_req, new_to_cal_bus_addr, new_to_cal_bus_write, new_to_cal_bus_wdata,
    new_to_cal_wb_ready
  };

  assign clamp_in = {
    from_cal_scan_out, from_cal_bus_ack, from_cal_bus_rdata, from_cal_wb_valid, from_cal_wb_site,
    from_cal_wb_threshold, from_cal_wb_fail, from_cal_st_clearing, from_cal_st_hist_frames
  };

  assign old_clamped = {
    old_scan_out, old_bus_ack, old_bus_rdata, old_wb_valid, old_wb_site, old_wb_threshold, old_wb_fail,
    old_st_clearing, old_st_hist_frames
  };

  assign tied_clamped = {
    tied_scan_out, tied_bus_ack, tied_bus_rdata, tied_wb_valid, tied_wb_site, tied_wb_threshold, tied_wb_fail,
    tied_st_clearing, tied_st_hist_frames
  };

  assign new_clamped = {
    new_scan_out, new_bus_ack, new_bus_rdata, new_wb_valid, new_wb_site, new_wb_threshold, new_wb_fail,
    new_st_clearing, new_st_hist_frames
  };

  // ---------------------------------------------------------------------------
  // Reset and the previous cycle
  // ---------------------------------------------------------------------------

  // The core reset is asserted in the first cycle and free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      first_reset : assume (!rst_n);
    end
  end

  // Last cycle's power controls, and test mode of the last two cycles
  logic iso_last;
  logic rst_last;
  logic test_last;
  logic test_before;

  always_ff @(posedge clk) begin
    iso_last    <= pmu_cal_iso;
    rst_last    <= pmu_cal_rst_n;
    test_last   <= test_mode;
    test_before <= test_last;
  end

  // ---------------------------------------------------------------------------
  // Expected enables
  // ---------------------------------------------------------------------------

  // The earlier text's clamp enable, written once for any inputs. The
  // partition-on flag is the same register in both copies.
  function automatic logic earlier_pass(input logic test, input logic iso, input logic on, input logic request);
    return test ? ~iso : (~iso & on & request);
  endfunction

  logic pass_now;
  logic pass_late;
  logic hold_now;
  logic hold_late;
  logic sync_first;
  logic sync_second;

  assign pass_now  = earlier_pass(test_mode, pmu_cal_iso, old_cal_on, pmu_cal_rst_n);
  assign pass_late = test_mode ? earlier_pass(1'b1, pmu_cal_iso, old_cal_on, pmu_cal_rst_n)
                               : earlier_pass(1'b0, iso_last, old_cal_on, rst_last);

  // Each hold enable is its clamp enable one cycle late, cleared by the core
  // reset like the flops it is compared with
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_now  <= 1'b0;
      hold_late <= 1'b0;
    end else begin
      hold_now  <= pass_now;
      hold_late <= pass_late;
    end
  end

  // The partition reset synchronizer's input, the flag and the registered
  // reset request in function mode, two cycles late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first  <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first  <= old_cal_on & rst_last & ~test_mode;
      sync_second <= sync_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Partition reset still owed
  // ---------------------------------------------------------------------------

  // The function-mode term of the enable in the last three cycles, kept
  // without a reset so that cycles of a core reset count as closed
  logic open_now;
  logic open_1;
  logic open_2;
  logic open_3;

  assign open_now = u_new.iso_open & u_new.on_flag & u_new.rst_request;

  always_ff @(posedge clk) begin
    open_1 <= open_now;
    open_2 <= open_1;
    open_3 <= open_2;
  end

  // The current text's own enable one cycle late for its holds, and in
  // function mode two cycles late for its partition reset
  logic hold_new;
  logic sync_new_first;
  logic sync_new_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_new        <= 1'b0;
      sync_new_first  <= 1'b0;
      sync_new_second <= 1'b0;
    end else begin
      hold_new        <= u_new.pass;
      sync_new_first  <= u_new.pass & ~test_mode;
      sync_new_second <= sync_new_first;
    end
  end

  // A close of the clamps in function mode while the partition reset was
  // released leaves a reset due, until the partition reset is seen low
  logic pass_new_last;
  logic reset_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_new_last <= 1'b0;
      reset_due     <= 1'b0;
    end else begin
      pass_new_last <= u_new.pass;
      reset_due     <= (reset_due | (pass_new_last & ~u_new.pass)) & new_cal_rst_n & ~test_mode;
    end
  end

  // ---------------------------------------------------------------------------
  // Relations
  // ---------------------------------------------------------------------------

  always_comb begin

    // The earlier text: its enable is the expression above, with this cycle's
    // inputs, and its holds take it one cycle late
    earlier_pass_now  : assert (u_old.pass == pass_now);
    earlier_clamps    : assert (old_clamped == (clamp_in & {CLAMPED_BITS{pass_now}}));
    earlier_ready     : assert (old_cal_ready == (pass_now & old_cal_rst_n));
    earlier_clock     : assert (old_cal_clk == (pass_now | old_to_cal_scan_en));
    earlier_holds     : assert (old_held == (held_in & {HELD_BITS{hold_now}}));

    // The registered controls, in the current text with no reset owed: in
    // function mode the same expression with pmu_cal_iso and pmu_cal_rst_n
    // of the previous cycle, in test mode unchanged, and the holds one cycle
    // behind
    registered_pass   : assert (u_tied.pass == pass_late);
    clamps            : assert (tied_clamped == (clamp_in & {CLAMPED_BITS{pass_late}}));
    ready             : assert (tied_cal_ready == (pass_late & tied_cal_rst_n));
    clock             : assert (tied_cal_clk == (pass_late | tied_to_cal_scan_en));
    holds             : assert (tied_held == (held_in & {HELD_BITS{hold_late}}));

    // Unchanged in every cycle
    flag              : assert (tied_cal_on == old_cal_on);

    // The partition reset is unchanged in function mode, but for the first
    // two cycles after test mode: the synchronizer takes nothing in test
    // mode, so the reset is still low there. In test mode it is rst_n_port
    // through a hold, so it follows the hold enable.
    if (!test_mode) begin
      pass_is_request : assert (pass_late == (old_cal_on & rst_last));
      reset_follows   : assert (tied_cal_rst_n == sync_second);
      if (!test_before) begin
        reset_function  : assert (tied_cal_rst_n == old_cal_rst_n);
      end else begin
        reset_after_test : assert (!tied_cal_rst_n);
      end
    end else begin
      reset_test      : assert (tied_cal_rst_n == (rst_n_port & hold_late));
    end

    // Every output is unchanged while test mode has held since the cycle
    // before. In the first test-mode cycle the holds and the test reset still
    // carry the last function-mode enable.
    if (test_mode && test_last) begin
      test_equal      : assert ({tied_clamped, tied_held, tied_cal_clk, tied_cal_rst_n, tied_cal_ready, tied_cal_on}
                                == {old_clamped, old_held, old_cal_clk, old_cal_rst_n, old_cal_ready, old_cal_on});
    end
    if (test_mode) begin
      test_clamps     : assert ({tied_clamped, tied_cal_on} == {old_clamped, old_cal_on});
    end

    // The current text: its clamps, ready and clock follow its own enable,
    // its holds take it one cycle late, and the flag is unchanged
    new_clamps        : assert (new_clamped == (clamp_in & {CLAMPED_BITS{u_new.pass}}));
    new_ready         : assert (new_cal_ready == (u_new.pass & new_cal_rst_n));
    new_clock         : assert (new_cal_clk == (u_new.pass | new_to_cal_scan_en));
    new_holds         : assert (new_held == (held_in & {HELD_BITS{hold_new}}));
    new_flag          : assert (new_cal_on == tied_cal_on);

    // With no reset owed, the enable and the synchronizer's input are those
    // of the text without it. A reset is owed only in the two cycles after
    // the function-mode term fell, when it was high three cycles before, so
    // a power-up release or a reopening after a close of three cycles or
    // more keeps its timing. While it is owed, the enable and the
    // synchronizer's input are low in function mode.
    if (!u_new.reset_owed) begin
      owed_pass       : assert (u_new.pass == u_tied.pass);
      owed_sync       : assert (u_new.rst_allowed == u_tied.rst_allowed);
    end else begin
      owed_after_open : assert (open_3 && (!open_1 || !open_2));
      owed_closed     : assert (!u_new.rst_allowed && (test_mode || !u_new.pass));
    end

    // After a close in function mode while the partition reset was released,
    // the clamps reopen only once that reset has been low, and in function
    // mode the partition reset is the enable two cycles late, so it is
    // released two cycles after every reopening
    if (!test_mode) begin
      reopen_after_reset : assert (!(reset_due && u_new.pass));
      reset_follows_pass : assert (new_cal_rst_n == sync_new_second);
    end

    // In test mode the reset owed changes nothing once test mode has held
    // since the cycle before
    if (test_mode && test_last) begin
      new_test_equal  : assert ({new_clamped, new_held, new_cal_clk, new_cal_rst_n, new_cal_ready, new_cal_on}
                                == {tied_clamped, tied_held, tied_cal_clk, tied_cal_rst_n, tied_cal_ready,
                                    tied_cal_on});
    end
  end

  // ---------------------------------------------------------------------------
  // Witnesses
  // ---------------------------------------------------------------------------

  // Cases the relations speak of, which a bounded search must reach: the
  // clamps of the earlier and the current text apart, the partition reset
  // released, the two resets apart after test mode, a reset owed that keeps
  // the clamps closed, and one that holds the partition reset low longer
  always_comb begin
    reach_pass_apart  : assert (!(started && u_old.pass != u_tied.pass && !test_mode));
    reach_released    : assert (!(started && tied_cal_rst_n && !test_mode));
    reach_reset_apart : assert (!(started && tied_cal_rst_n != old_cal_rst_n && !test_mode));
    reach_owed_closed : assert (!(started && u_new.pass != u_tied.pass && !test_mode));
    reach_owed_reset  : assert (!(started && new_cal_rst_n != tied_cal_rst_n && !test_mode));
  end

endmodule

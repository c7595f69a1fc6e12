// -----------------------------------------------------------------------------
// orc_planner.sv
// Repair planner pipeline, one site row a cycle
// -----------------------------------------------------------------------------

module orc_planner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_mem_n,
  input  logic             scan_en,

  // Rows from the compare
  input  logic             pl_valid,
  input  logic [1:0]       pl_kind,
  input  logic [4:0]       pl_row,
  input  logic [15:0]      pl_frame,
  input  logic [31:0]      pl_occ,
  input  logic [31:0]      pl_tgt,
  input  logic [2:0]       pl_res_cols,
  input  logic [31:0]      pl_loss,
  input  logic             pl_error,
  input  logic             pl_no_ref,

  // Plans
  output logic             pr_valid,
  output logic [1:0]       pr_kind,
  output logic [4:0]       pr_row,
  output logic [15:0]      pr_frame,
  output logic [31:0]      pr_loss,
  output logic             pr_error,
  output logic             pr_no_ref,
  output logic [31:0][4:0] pr_src_col,
  output logic [31:0][1:0] pr_move_kind,
  output logic [31:0]      pr_src,
  output logic [31:0]      pr_dst,
  output logic [5:0]       pr_unfilled
);

  // Last distance round of each round stage
  localparam int ROUND_STAGES              = 2;
  localparam int ROUND_LAST [ROUND_STAGES] = '{15, 31};

  typedef struct packed {
    logic [1:0]  kind;
    logic [4:0]  row;
    logic [15:0] frame;
    logic [31:0] loss;
    logic        error;
    logic        no_ref;
  } record_t;

  typedef struct packed {
    logic [31:0] hole_open;
    logic [31:0] spare_free;
    logic [31:0] spares;
    logic [31:1] from_west;
    logic [3:0]  atoms_west;
    logic [3:0]  atoms_east;
  } state_t;

  // Index 0 is the row at the input, index s+1 the row after round stage s
  logic [ROUND_STAGES:0] valid;
  record_t               record   [ROUND_STAGES+1];
  state_t                state    [ROUND_STAGES+1];
  logic [31:0][4:0]      distance [ROUND_STAGES+1];

  // ---------------------------------------------------------------------------
  // Holes, spares and reservoir atoms
  // ---------------------------------------------------------------------------

  logic [2:0]  res_cols;
  logic [31:0] reservoir;
  logic [31:0] target;

  assign res_cols = (pl_res_cols > 3'd4) ? 3'd4 : pl_res_cols;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      reservoir[c] = (c < int'(res_cols)) || (c > 31 - int'(res_cols));
    end
  end

  assign target = pl_tgt & ~reservoir;

  assign valid[0]              = pl_valid;
  assign record[0]             = '{kind:   pl_kind,
                                   row:    pl_row,
                                   frame:  pl_frame,
                                   loss:   pl_loss,
                                   error:  pl_error,
                                   no_ref: pl_no_ref};
  assign state[0].hole_open    = target & ~pl_occ;
  assign state[0].spare_free   = pl_occ & ~target & ~reservoir;
  assign state[0].spares       = pl_occ & ~target & ~reservoir;
  assign state[0].from_west    = '0;
  assign state[0].atoms_west   = pl_occ[3:0] & reservoir[3:0];
  assign state[0].atoms_east   = pl_occ[31:28] & reservoir[31:28];
  assign distance[0]           = '0;

  // ---------------------------------------------------------------------------
  // Distance rounds
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < ROUND_STAGES; s++) begin : g_stage
    localparam int FIRST         = (s == 0) ? 1 : ROUND_LAST[s > 0 ? s - 1 : 0] + 1;
    localparam int LAST          = ROUND_LAST[s];
    localparam int DISTANCE_BITS = $clog2(LAST + 1);

    state_t                         next;
    logic [31:0][4:0]               next_distance;
    logic                           valid_q;
    record_t                        record_q;
    state_t                         state_q;
    logic [31:0][DISTANCE_BITS-1:0] distance_q;
    logic                           stage_clk;

    orc_planner_rounds #(
      .FIRST (FIRST),
      .LAST  (LAST)
    ) u_rounds (
      .hole_open_in   (state[s].hole_open),
      .spare_free_in  (state[s].spare_free),
      .distance_in    (distance[s]),
      .from_west_in   (state[s].from_west),
      .hole_open_out  (next.hole_open),
      .spare_free_out (next.spare_free),
      .distance_out   (next_distance),
      .from_west_out  (next.from_west)
    );

    assign next.spares     = state[s].spares;
    assign next.atoms_west = state[s].atoms_west;
    assign next.atoms_east = state[s].atoms_east;

    orc_clock_gate u_gate (
      .clk     (clk),
      .en      (valid[s]),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid[s];
      end
    end

    always_ff @(posedge stage_clk) begin
      record_q <= record[s];
      state_q  <= next;
      for (int h = 0; h < 32; h++) begin
        distance_q[h] <= next_distance[h][DISTANCE_BITS-1:0];
      end
    end

    assign valid[s+1]  = valid_q;
    assign record[s+1] = record_q;
    assign state[s+1]  = state_q;

    always_comb begin
      for (int h = 0; h < 32; h++) begin
        distance[s+1][h] = 5'(distance_q[h]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reservoir fill
  // ---------------------------------------------------------------------------

  localparam int LAST_STAGE = ROUND_STAGES;

  logic [31:0][4:0] fill_src_col;
  logic [31:0][1:0] fill_move_kind;
  logic [31:0]      fill_src;
  logic [5:0]       fill_unfilled;
  logic             output_clk;

  orc_planner_fill u_fill (
    .hole_open  (state[LAST_STAGE].hole_open),
    .spare_free (state[LAST_STAGE].spare_free),
    .spares     (state[LAST_STAGE].spares),
    .distance   (distance[LAST_STAGE]),
    .from_west  (state[LAST_STAGE].from_west),
    .atoms_west (state[LAST_STAGE].atoms_west),
    .atoms_east (state[LAST_STAGE].atoms_east),
    .src_col    (fill_src_col),
    .move_kind  (fill_move_kind),
    .src        (fill_src),
    .unfilled   (fill_unfilled)
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  orc_clock_gate u_gate_output (
    .clk     (clk),
    .en      (valid[LAST_STAGE]),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      pr_valid <= 1'b0;
    end else begin
      pr_valid <= valid[LAST_STAGE];
    end
  end

  always_ff @(posedge output_clk) begin
    {pr_kind, pr_row, pr_frame, pr_loss, pr_error, pr_no_ref} <= record[LAST_STAGE];
    pr_src_col   <= fill_src_col;
    pr_move_kind <= fill_move_kind;
    pr_src       <= fill_src;
    pr_unfilled  <= fill_unfilled;
  end

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      pr_dst[c] = |pr_move_kind[c];
    end
  end

endmodule

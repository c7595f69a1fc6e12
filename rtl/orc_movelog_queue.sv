// -----------------------------------------------------------------------------
// orc_movelog_queue.sv
// Queue of planned rows and frame ends
// -----------------------------------------------------------------------------

module orc_movelog_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_mem_n,
  input  logic             scan_en,

  // Plans
  input  logic             pr_valid,
  input  logic [1:0]       pr_kind,
  input  logic [4:0]       pr_row,
  input  logic [15:0]      pr_frame,
  input  logic [31:0]      pr_loss,
  input  logic             pr_error,
  input  logic             pr_no_ref,
  input  logic [31:0][4:0] pr_src_col,
  input  logic [31:0][1:0] pr_move_kind,
  input  logic [31:0]      pr_dst,
  input  logic [5:0]       pr_unfilled,

  // Head of the queue, or the arriving record when the queue is empty
  output logic             head_valid,
  output logic             head_end,
  output logic [15:0]      head_frame,
  output logic             head_error,
  output logic             head_no_ref,
  output logic [4:0]       head_row,
  output logic [5:0]       head_unfilled,
  output logic [31:0]      head_loss,
  output logic [31:0]      head_dst,
  output logic [31:0][4:0] head_src_col,
  output logic [31:0][1:0] head_move_kind,
  input  logic             pop_record,
  input  logic             pop_row,

  output logic             hold_out
);

  localparam logic [1:0] KIND_PLAN = 2'd0;
  localparam logic [1:0] KIND_END  = 2'd2;

  // Two row slots suffice because rows arrive at least 64 beats apart, so no
  // row is on its way when the second fills. Frame ends can come on every
  // cycle, so hold_out rises while the tags still have room for every record
  // already past the front end.
  localparam int ROW_SLOTS         = 2;
  localparam int TAG_SLOTS         = 16;
  localparam int RECORDS_IN_FLIGHT = 13;
  localparam int TAG_HOLD          = TAG_SLOTS - RECORDS_IN_FLIGHT;

  typedef struct packed {
    logic        frame_end;
    logic [15:0] frame;
    logic        error;
    logic        no_ref;
  } tag_t;

  typedef struct packed {
    logic [4:0]       row;
    logic [5:0]       unfilled;
    logic [31:0]      loss;
    logic [31:0][4:0] src_col;
    logic [31:0][1:0] move_kind;
  } row_t;

  logic push_record;
  logic push_row;
  tag_t arriving_tag;
  row_t arriving_row;

  assign push_record  = pr_valid & ((pr_kind == KIND_PLAN) | (pr_kind == KIND_END));
  assign push_row     = pr_valid & (pr_kind == KIND_PLAN);
  assign arriving_tag = '{frame_end: pr_kind == KIND_END,
                          frame:     pr_frame,
                          error:     pr_error,
                          no_ref:    pr_no_ref};
  assign arriving_row = '{row:       pr_row,
                          unfilled:  pr_unfilled,
                          loss:      pr_loss,
                          src_col:   pr_src_col,
                          move_kind: pr_move_kind};

  // ---------------------------------------------------------------------------
  // Tag queue
  // ---------------------------------------------------------------------------

  logic [3:0] tag_write;
  logic [3:0] tag_read;
  logic [4:0] tag_count;
  logic       tag_empty;
  logic       tag_store;
  logic       tag_take;
  tag_t       tags [TAG_SLOTS];
  tag_t       head_tag;

  // A record that is used up in the cycle it arrives is never stored
  assign tag_empty = (tag_count == 5'd0);
  assign tag_store = push_record & ~(tag_empty & pop_record);
  assign tag_take  = pop_record & ~tag_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= '0;
    end else begin
      tag_write <= tag_write + 4'(tag_store);
    end
  end

  always_ff @(posedge clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      tag_read  <= '0;
      tag_count <= '0;
    end else begin
      tag_read  <= tag_read + 4'(tag_take);
      tag_count <= tag_count + 5'(tag_store) - 5'(tag_take);
      tag_room : assert (!(tag_store && !tag_take && tag_count == 5'(TAG_SLOTS)));
    end
  end

  for (genvar i = 0; i < TAG_SLOTS; i++) begin : g_tag
    logic slot_clk;
    tag_t slot;

    orc_clock_gate u_gate (
      .clk     (clk),
      .en      (tag_store & (tag_write == 4'(i))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= arriving_tag;
    end

    assign tags[i] = slot;
  end

  assign head_tag = tag_empty ? arriving_tag : tags[tag_read];

  // ---------------------------------------------------------------------------
  // Row queue
  // ---------------------------------------------------------------------------

  logic       row_write;
  logic       row_read;
  logic [1:0] row_count;
  logic       row_empty;
  logic       row_store;
  logic       row_take;
  row_t       rows [ROW_SLOTS];
  row_t       head_row_entry;

  assign row_empty = (row_count == 2'd0);
  assign row_store = push_row & ~(row_empty & pop_row);
  assign row_take  = pop_row & ~row_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= 1'b0;
    end else begin
      row_write <= row_write ^ row_store;
    end
  end

  always_ff @(posedge clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      row_read  <= 1'b0;
      row_count <= '0;
    end else begin
      row_read  <= row_read ^ row_take;
      row_count <= row_count + 2'(row_store) - 2'(row_take);
      row_room  : assert (!(row_store && !row_take && row_count == 2'(ROW_SLOTS)));
    end
  end

  for (genvar i = 0; i < ROW_SLOTS; i++) begin : g_row
    logic slot_clk;
    row_t slot;

    orc_clock_gate u_gate (
      .clk     (clk),
      .en      (row_store & (row_write == 1'(i))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= arriving_row;
    end

    assign rows[i] = slot;
  end

  assign head_row_entry = row_empty ? arriving_row : rows[row_read];

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  assign head_valid     = ~tag_empty | push_record;
  assign head_end       = head_tag.frame_end;
  assign head_frame     = head_tag.frame;
  assign head_error     = head_tag.error;
  assign head_no_ref    = head_tag.no_ref;
  assign head_row       = head_row_entry.row;
  assign head_unfilled  = head_row_entry.unfilled;
  assign head_loss      = head_row_entry.loss;
  assign head_src_col   = head_row_entry.src_col;
  assign head_move_kind = head_row_entry.move_kind;

  always_comb begin
    if (row_empty) begin
      head_dst = pr_dst;
    end else begin
      for (int c = 0; c < 32; c++) begin
        head_dst[c] = |rows[row_read].move_kind[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hold
  // ---------------------------------------------------------------------------

  assign hold_out = (row_count == 2'(ROW_SLOTS)) | (tag_count >= 5'(TAG_HOLD));

endmodule

// -----------------------------------------------------------------------------
// orc_movelog.sv
// Move stream and loss-log writer
// -----------------------------------------------------------------------------

module orc_movelog (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_mem_n,
  input  logic             mem_enable,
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

  // Threshold table write enable
  input  logic             thr_write,

  // Move stream
  output logic [63:0]      m_move_tdata,
  output logic             m_move_tvalid,
  output logic             m_move_tlast,
  input  logic             m_move_tready,

  output logic             hold_out,

  // Register bus
  input  logic             bus_req,
  input  logic [15:0]      bus_addr,
  input  logic             bus_write,
  input  logic [31:0]      bus_wdata,
  output logic             mlw_ack,
  output logic [31:0]      mlw_rdata,

  // Status
  output logic [15:0]      loss_count,
  output logic [8:0]       loss_pointer,
  output logic             loss_wrapped,
  output logic [10:0]      unfilled_last,
  input  logic             stats_clear
);

  function automatic logic [31:0] lowest_bit(input logic [31:0] bits);
    return bits & (~bits + 32'd1);
  endfunction

  function automatic logic [4:0] bit_index(input logic [31:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int c = 0; c < 32; c++) begin
      index = index | (5'(c) & {5{one_hot[c]}});
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  logic             head_valid;
  logic             head_end;
  logic [15:0]      head_frame;
  logic             head_error;
  logic             head_no_ref;
  logic [4:0]       head_row;
  logic [5:0]       head_unfilled;
  logic [31:0]      head_loss;
  logic [31:0]      head_dst;
  logic [31:0][4:0] head_src_col;
  logic [31:0][1:0] head_move_kind;
  logic             pop_record;
  logic             pop_row;

  orc_movelog_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_mem_n      (rst_mem_n),
    .scan_en        (scan_en),
    .pr_valid       (pr_valid),
    .pr_kind        (pr_kind),
    .pr_row         (pr_row),
    .pr_frame       (pr_frame),
    .pr_loss        (pr_loss),
    .pr_error       (pr_error),
    .pr_no_ref      (pr_no_ref),
    .pr_src_col     (pr_src_col),
    .pr_move_kind   (pr_move_kind),
    .pr_dst         (pr_dst),
    .pr_unfilled    (pr_unfilled),
    .head_valid     (head_valid),
    .head_end       (head_end),
    .head_frame     (head_frame),
    .head_error     (head_error),
    .head_no_ref    (head_no_ref),
    .head_row       (head_row),
    .head_unfilled  (head_unfilled),
    .head_loss      (head_loss),
    .head_dst       (head_dst),
    .head_src_col   (head_src_col),
    .head_move_kind (head_move_kind),
    .pop_record     (pop_record),
    .pop_row        (pop_row),
    .hold_out       (hold_out)
  );

  // ---------------------------------------------------------------------------
  // Serializer
  // ---------------------------------------------------------------------------

  // moves_sent and losses_logged mark the head row's columns already handled
  logic [31:0] moves_sent;
  logic [31:0] losses_logged;
  logic [31:0] moves_left;
  logic [31:0] losses_left;
  logic [31:0] move_bit;
  logic [31:0] loss_bit;
  logic [4:0]  move_col;
  logic [4:0]  loss_col;
  logic        head_is_row;
  logic        output_free;
  logic        move_go;
  logic        loss_go;
  logic        status_go;

  assign head_is_row = head_valid & ~head_end;
  assign output_free = ~m_move_tvalid | m_move_tready;

  assign moves_left  = head_dst & ~moves_sent;
  assign losses_left = head_loss & ~losses_logged;
  assign move_bit    = lowest_bit(moves_left);
  assign loss_bit    = lowest_bit(losses_left);
  assign move_col    = bit_index(move_bit);
  assign loss_col    = bit_index(loss_bit);

  assign move_go     = head_is_row & (|moves_left) & output_free;
  assign loss_go     = head_is_row & (|losses_left);
  assign status_go   = head_valid & head_end & output_free;

  // The row leaves the queue in the cycle of its last move and last loss
  assign pop_row     = head_is_row &
                       ((moves_left & ~(move_bit & {32{move_go}})) == 32'd0) &
                       ((losses_left & ~loss_bit) == 32'd0);
  assign pop_record  = pop_row | status_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moves_sent <= '0;
    end else if (pop_row) begin
      moves_sent <= '0;
    end else begin
      moves_sent <= moves_sent | (move_bit & {32{move_go}});
    end
  end

  always_ff @(posedge clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      losses_logged <= '0;
    end else if (pop_row) begin
      losses_logged <= '0;
    end else begin
      losses_logged <= losses_logged | (loss_bit & {32{loss_go}});
    end
  end

  // Frame totals
  logic [10:0] frame_unfilled;
  logic [10:0] frame_losses;

  // A gate in front of flops with a reset also opens while rst_n is low,
  // because the simulators apply an asynchronous reset only on its falling
  // edge and rst_n can be low from the first cycle.
  logic unfilled_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_unfilled <= '0;
      frame_losses   <= '0;
    end else if (status_go) begin
      frame_unfilled <= '0;
      frame_losses   <= '0;
    end else begin
      frame_unfilled <= frame_unfilled + (pop_row ? 11'(head_unfilled) : 11'd0);
      frame_losses   <= frame_losses + 11'(loss_go);
    end
  end

  orc_clock_gate u_gate_unfilled (
    .clk     (clk),
    .en      (status_go | ~rst_n),
    .test_en (scan_en),
    .gclk    (unfilled_clk)
  );

  always_ff @(posedge unfilled_clk or negedge rst_n) begin
    if (!rst_n) begin
      unfilled_last <= '0;
    end else begin
      unfilled_last <= frame_unfilled;
    end
  end

  // Threshold change flag
  // A write in the cycle that a status word is taken is reported in that
  // word, so the flag starts again at 0.
  logic thresholds_changed;
  logic changed_seen;

  assign changed_seen = thresholds_changed | thr_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresholds_changed <= 1'b0;
    end else begin
      thresholds_changed <= changed_seen & ~status_go;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // Only the bits that either word can set are registered
  logic [4:0]  move_src;
  logic [1:0]  move_kind;
  logic [20:0] word_low;
  logic [1:0]  word_kind;
  logic [26:0] word_high;
  logic [20:0] next_low;
  logic [1:0]  next_kind;
  logic [26:0] next_high;
  logic        word_clk;

  always_comb begin
    move_src  = '0;
    move_kind = '0;
    for (int c = 0; c < 32; c++) begin
      move_src  = move_src | (head_src_col[c] & {5{move_bit[c]}});
      move_kind = move_kind | (head_move_kind[c] & {2{move_bit[c]}});
    end
  end

  always_comb begin
    if (head_end) begin
      next_low  = {2'b00, changed_seen, head_no_ref, head_error, head_frame};
      next_kind = 2'b00;
      next_high = {frame_losses, 5'b00000, frame_unfilled};
    end else begin
      next_low  = {head_row, 3'b000, move_col, 3'b000, move_src};
      next_kind = move_kind - 2'd1;
      next_high = {11'd0, head_frame};
    end
  end

  orc_clock_gate u_gate_word (
    .clk     (clk),
    .en      (move_go | status_go),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_low     <= '0;
      word_kind    <= '0;
      word_high    <= '0;
      m_move_tlast <= 1'b0;
    end else begin
      word_low     <= next_low;
      word_kind    <= next_kind;
      word_high    <= next_high;
      m_move_tlast <= head_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_move_tvalid <= 1'b0;
    end else if (output_free) begin
      m_move_tvalid <= move_go | status_go;
    end
  end

  assign m_move_tdata = {m_move_tlast, 4'b0000, word_high, 6'b000000, word_kind, 3'b000, word_low};

  // ---------------------------------------------------------------------------
  // Loss log
  // ---------------------------------------------------------------------------

  // Entry fields
  logic [31:0] loss_entry;

  assign loss_entry = {head_frame, 3'b000, head_row, 3'b000, loss_col};

  logic loss_clk;

  orc_clock_gate u_gate_loss (
    .clk     (clk),
    .en      (stats_clear | loss_go | ~rst_n),
    .test_en (scan_en),
    .gclk    (loss_clk)
  );

  // A stats clear in the cycle of a write wins: the entry is written at the
  // old pointer but not counted.
  always_ff @(posedge loss_clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_wrapped <= 1'b0;
      loss_count   <= '0;
    end else if (stats_clear) begin
      loss_wrapped <= 1'b0;
      loss_count   <= '0;
    end else begin
      loss_wrapped <= loss_wrapped | (&loss_pointer);
      loss_count   <= loss_count + 16'(~&loss_count);
    end
  end

  always_ff @(posedge loss_clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      loss_pointer <= '0;
    end else if (stats_clear) begin
      loss_pointer <= '0;
    end else begin
      loss_pointer <= loss_pointer + 9'd1;
    end
  end

  // Bus slice
  // The bus holds address, direction and data until the acknowledge, so only
  // the request itself is kept while the writer has the memory.
  logic       bus_select;
  logic       bus_waiting;
  logic       bus_go;
  logic [1:0] answer_due;
  logic [1:0] answer_read;

  assign bus_select = bus_req & (bus_addr[15:11] == 5'b00101);
  assign bus_go     = (bus_waiting | bus_select) & ~loss_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_due  <= '0;
      answer_read <= '0;
    end else begin
      answer_due  <= {answer_due[0], bus_go};
      answer_read <= {answer_read[0], bus_go & ~bus_write};
    end
  end

  always_ff @(posedge clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      bus_waiting <= 1'b0;
    end else begin
      bus_waiting <= (bus_waiting | bus_select) & loss_go;
    end
  end

  // Memory
  logic [31:0] log_rdata;

  orc_sram_512x32 u_log (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      ((loss_go | bus_go) & mem_enable),
    .we      (loss_go | bus_write),
    .addr    (loss_go ? loss_pointer : bus_addr[10:2]),
    .wdata   (loss_go ? loss_entry : bus_wdata),
    .wmask   ('1),
    .rdata   (log_rdata)
  );

  assign mlw_ack   = answer_due[1];
  assign mlw_rdata = log_rdata & {32{answer_read[1]}};

endmodule

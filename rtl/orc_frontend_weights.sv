// -----------------------------------------------------------------------------
// orc_frontend_weights.sv
// Weight prefetch, bank arbitration and weight window
// -----------------------------------------------------------------------------

module orc_frontend_weights (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_mem_n,
  input  logic             scan_en,

  // Beat side
  input  logic             restart,
  input  logic             take_first,
  input  logic             take_second,
  input  logic             take_next,
  output logic [63:0]      weights,
  output logic             primed,

  // Weight banks
  output logic [3:0]       bank_ce,
  output logic [3:0]       bank_we,
  output logic [3:0][8:0]  bank_addr,
  output logic [63:0]      bank_wdata,
  output logic [63:0]      bank_wmask,
  input  logic [3:0][63:0] bank_rdata,

  // Register bus
  input  logic             bus_req,
  input  logic [15:0]      bus_addr,
  input  logic             bus_write,
  input  logic [31:0]      bus_wdata,
  output logic             bus_ack,
  output logic [31:0]      bus_rdata
);

  localparam int QUEUE_DEPTH = 3;

  // ---------------------------------------------------------------------------
  // Prefetch requests
  // ---------------------------------------------------------------------------

  // Every frame starts at beat (0,2) here, since beats (0,0) and (0,1) use
  // the start copy. Three credits cover the two-cycle read and the bypass.
  logic       fetch_on;
  logic [6:0] fetch_line;
  logic [3:0] fetch_beat;
  logic       req_valid;
  logic [1:0] req_bank;
  logic       rsp1_valid;
  logic [1:0] rsp1_bank;
  logic       rsp2_valid;
  logic [3:0] rsp2_bank_select;
  logic [1:0] queue_count;
  logic [2:0] credit;
  logic       fetch_go;
  logic [1:0] fetch_bank;
  logic [8:0] fetch_word;

  assign credit = 3'(queue_count) + 3'(req_valid) + 3'(rsp1_valid) + 3'(rsp2_valid);

  always_comb begin
    if (restart) begin
      fetch_go   = 1'b1;
      fetch_bank = 2'd0;
      fetch_word = 9'd2;
    end else begin
      fetch_go   = fetch_on & ((credit != 3'(QUEUE_DEPTH)) | take_next);
      fetch_bank = fetch_line[1:0];
      fetch_word = {fetch_line[6:2], fetch_beat};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_on         <= 1'b0;
      fetch_line       <= '0;
      fetch_beat       <= '0;
      req_valid        <= 1'b0;
      req_bank         <= '0;
      rsp1_valid       <= 1'b0;
      rsp1_bank        <= '0;
      rsp2_valid       <= 1'b0;
      rsp2_bank_select <= '0;
    end else begin
      if (restart) begin
        fetch_on   <= 1'b1;
        fetch_line <= 7'd0;
        fetch_beat <= 4'd3;
      end else if (fetch_go) begin
        fetch_on                 <= ~((&fetch_line) & (&fetch_beat));
        {fetch_line, fetch_beat} <= {fetch_line, fetch_beat} + 11'd1;
      end

      req_valid        <= fetch_go;
      req_bank         <= fetch_bank;
      rsp1_valid       <= req_valid & ~restart;
      rsp1_bank        <= req_bank;
      rsp2_valid       <= rsp1_valid & ~restart;
      rsp2_bank_select <= 4'b0001 << rsp1_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Weight queue
  // ---------------------------------------------------------------------------

  logic [63:0]                  fetch_data;
  logic [QUEUE_DEPTH-1:0][63:0] queue;
  logic                         queue_ready;
  logic                         bypass;
  logic                         shift;
  logic                         push;
  logic [1:0]                   push_slot;
  logic [1:0]                   queue_next;

  // The bank select is a one-hot flop, because the read data crosses from
  // the macro column and feeds the multipliers in the same cycle.
  always_comb begin
    fetch_data = '0;
    for (int k = 0; k < 4; k++) begin
      fetch_data |= bank_rdata[k] & {64{rsp2_bank_select[k]}};
    end
  end

  assign bypass     = take_next & ~queue_ready;
  assign shift      = take_next & queue_ready;
  assign push       = rsp2_valid & ~bypass;
  assign push_slot  = queue_count - 2'(shift);
  assign queue_next = queue_count + 2'(push) - 2'(shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_ready <= 1'b0;
    end else if (restart) begin
      queue_count <= '0;
      queue_ready <= 1'b0;
    end else begin
      queue_count <= queue_next;
      queue_ready <= queue_next != 2'd0;
    end
  end

  // Entry 0 is always the head, so the operand mux sees a flop.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        load;
    logic        entry_clk;
    logic [63:0] entry;
    logic [63:0] behind;

    assign load     = push & (push_slot == 2'(i));
    assign behind   = (i < QUEUE_DEPTH - 1) ? queue[(i + 1) % QUEUE_DEPTH] : fetch_data;
    assign queue[i] = entry;

    orc_clock_gate u_gate (
      .clk     (clk),
      .en      (shift | load),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= load ? fetch_data : behind;
    end
  end

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------

  logic        bus_select;
  logic        bus_pending;
  logic        bus_is_write;
  logic [1:0]  bus_bank;
  logic [8:0]  bus_word;
  logic        bus_half;
  logic [31:0] bus_data;
  logic        bus_go;

  assign bus_select = bus_req & (bus_addr[15:14] == 2'b01);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_pending <= 1'b0;
    end else if (bus_select) begin
      bus_pending <= 1'b1;
    end else if (bus_go) begin
      bus_pending <= 1'b0;
    end
  end

  logic bus_clk;

  orc_clock_gate u_gate_bus (
    .clk     (clk),
    .en      (bus_select),
    .test_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_is_write <= bus_write;
    bus_bank     <= bus_addr[13:12];
    bus_word     <= bus_addr[11:3];
    bus_half     <= bus_addr[2];
    bus_data     <= bus_wdata;
  end

  // ---------------------------------------------------------------------------
  // Start copy
  // ---------------------------------------------------------------------------

  // Bank 0 words 0 and 1 are copied into flops, because a tuser beat can
  // restart the frame in any cycle. An APB write to either word marks it
  // stale, and it is read again when bank 0 is free.
  logic [1:0]  stale;
  logic        refresh_go;
  logic        refresh_word;
  logic        refresh_req;
  logic        refresh_req_word;
  logic        refresh_rsp1;
  logic        refresh_rsp1_word;
  logic        refresh_rsp2;
  logic        refresh_rsp2_word;
  logic [1:0][63:0] start_copy;
  logic        stale_write;
  logic        bus_busy;

  assign refresh_go   = (|stale) & ~(fetch_go & (fetch_bank == 2'd0));
  assign refresh_word = ~stale[0];

  // The bus waits for the prefetch and the start copy
  assign bus_busy     = (fetch_go & (fetch_bank == bus_bank))
                      | (refresh_go & (bus_bank == 2'd0));
  assign bus_go       = bus_pending & ~bus_busy;
  assign stale_write  = bus_go & bus_is_write & (bus_bank == 2'd0) & (bus_word[8:1] == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale             <= 2'b11;
      refresh_req       <= 1'b0;
      refresh_req_word  <= 1'b0;
      refresh_rsp1      <= 1'b0;
      refresh_rsp1_word <= 1'b0;
      refresh_rsp2      <= 1'b0;
      refresh_rsp2_word <= 1'b0;
      primed            <= 1'b0;
    end else begin
      if (refresh_go) begin
        stale[refresh_word] <= 1'b0;
      end
      if (stale_write) begin
        stale[bus_word[0]] <= 1'b1;
      end

      refresh_req       <= refresh_go;
      refresh_req_word  <= refresh_word;
      refresh_rsp1      <= refresh_req;
      refresh_rsp1_word <= refresh_req_word;
      refresh_rsp2      <= refresh_rsp1;
      refresh_rsp2_word <= refresh_rsp1_word;

      if (stale == 2'b00 && !refresh_req && !refresh_rsp1 && !refresh_rsp2) begin
        primed <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_start
    logic        start_clk;
    logic [63:0] entry;

    assign start_copy[i] = entry;

    orc_clock_gate u_gate (
      .clk     (clk),
      .en      (refresh_rsp2 & (refresh_rsp2_word == 1'(i))),
      .test_en (scan_en),
      .gclk    (start_clk)
    );

    always_ff @(posedge start_clk) begin
      entry <= bank_rdata[0];
    end
  end

  // Stage-1 operand
  always_comb begin
    if (take_first) begin
      weights = start_copy[0];
    end else if (take_second) begin
      weights = start_copy[1];
    end else if (queue_ready) begin
      weights = queue[0];
    end else begin
      weights = fetch_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Register bus response
  // ---------------------------------------------------------------------------

  logic       access_valid;
  logic       access_write;
  logic [1:0] access_bank;
  logic       access_half;
  logic       read1_valid;
  logic [1:0] read1_bank;
  logic       read1_half;
  logic       read2_valid;
  logic [1:0] read2_bank;
  logic       read2_half;
  logic [63:0] read_word;

  assign read_word = bank_rdata[read2_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read1_valid  <= 1'b0;
      read2_valid  <= 1'b0;
      bus_ack      <= 1'b0;
      bus_rdata    <= '0;
    end else begin
      access_valid <= bus_go;
      read1_valid  <= access_valid & ~access_write;
      read2_valid  <= read1_valid;
      bus_ack      <= (access_valid & access_write) | read2_valid;
      if (read2_valid) begin
        bus_rdata <= read2_half ? read_word[63:32] : read_word[31:0];
      end else begin
        bus_rdata <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    access_write <= bus_is_write;
    access_bank  <= bus_bank;
    access_half  <= bus_half;
    read1_bank   <= access_bank;
    read1_half   <= access_half;
    read2_bank   <= read1_bank;
    read2_half   <= read1_half;
  end

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------

  // Prefetch, then the start copy, then the bus. The bus write data and mask
  // come straight from the held request, which is stable until its ack.
  assign bank_wdata = {bus_data, bus_data};
  assign bank_wmask = {{32{bus_half}}, {32{~bus_half}}};

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic       use_fetch;
    logic       use_refresh;
    logic       use_bus;
    logic [8:0] next_addr;
    logic       addr_clk;

    assign use_fetch   = fetch_go & (fetch_bank == 2'(k));
    assign use_refresh = refresh_go & (k == 0);
    assign use_bus     = bus_go & (bus_bank == 2'(k));

    always_comb begin
      if (use_fetch) begin
        next_addr = fetch_word;
      end else if (use_refresh) begin
        next_addr = {8'd0, refresh_word};
      end else begin
        next_addr = bus_word;
      end
    end

    always_ff @(posedge clk or negedge rst_mem_n) begin
      if (!rst_mem_n) begin
        bank_ce[k] <= 1'b0;
        bank_we[k] <= 1'b0;
      end else begin
        bank_ce[k] <= use_fetch | use_refresh | use_bus;
        bank_we[k] <= use_bus & bus_is_write;
      end
    end

    orc_clock_gate u_gate_addr (
      .clk     (clk),
      .en      (use_fetch | use_refresh | use_bus),
      .test_en (scan_en),
      .gclk    (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      bank_addr[k] <= next_addr;
    end
  end

endmodule

// -----------------------------------------------------------------------------
// bridge_miter.sv
// APB bridge in two copies, each with its own revision
// -----------------------------------------------------------------------------

module r13_bridge_miter (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic        core_up,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_err
);

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------

  // The script takes out each copy's revision cells, so the two revisions
  // are free and independent.
  logic [31:0] prdata     [2];
  logic        pready     [2];
  logic        pslverr    [2];
  logic        apb_up     [2];
  logic        xfer_req   [2];
  logic [15:0] xfer_addr  [2];
  logic        xfer_write [2];
  logic [31:0] xfer_wdata [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    orc_apb_bridge u_bridge (
      .pclk       (pclk),
      .presetn    (presetn),
      .paddr      (paddr),
      .psel       (psel),
      .penable    (penable),
      .pwrite     (pwrite),
      .pwdata     (pwdata),
      .prdata     (prdata[c]),
      .pready     (pready[c]),
      .pslverr    (pslverr[c]),
      .apb_up     (apb_up[c]),
      .core_up    (core_up),
      .xfer_req   (xfer_req[c]),
      .xfer_addr  (xfer_addr[c]),
      .xfer_write (xfer_write[c]),
      .xfer_wdata (xfer_wdata[c]),
      .xfer_ack   (xfer_ack),
      .xfer_rdata (xfer_rdata),
      .xfer_err   (xfer_err)
    );
  end

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  // The APB reset is asserted in the first cycle and free after it, and the
  // request flops, which have no reset, start equal.
  logic started = 1'b0;

  always_ff @(posedge pclk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      first_reset : assume (!presetn);
      request     : assume (xfer_addr[0] == xfer_addr[1] && xfer_write[0] == xfer_write[1]
                            && xfer_wdata[0] == xfer_wdata[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // REVISION is left out of the answer to a read of ID
  logic        id_answer;
  logic [31:0] compared;

  assign id_answer = pready[0] & (xfer_addr[0][15:2] == 14'd0) & ~xfer_write[0];
  assign compared  = id_answer ? 32'hFFFF_FF00 : 32'hFFFF_FFFF;

  for (genvar b = 0; b < 32; b++) begin : prdata_bit
    always_comb begin
      same : assert (!compared[b] || prdata[0][b] == prdata[1][b]);
    end
  end

  // An ID answer whose REVISION differs must be reachable
`ifdef REACH
  always_comb begin
    reach_revision_differs : assert (!(id_answer && prdata[0][7:0] != prdata[1][7:0]));
  end
`endif

  always_comb begin
    pready_same     : assert (pready[0] == pready[1]);
    pslverr_same    : assert (pslverr[0] == pslverr[1]);
    apb_up_same     : assert (apb_up[0] == apb_up[1]);
    xfer_req_same   : assert (xfer_req[0] == xfer_req[1]);
    xfer_addr_same  : assert (xfer_addr[0] == xfer_addr[1]);
    xfer_write_same : assert (xfer_write[0] == xfer_write[1]);
    xfer_wdata_same : assert (xfer_wdata[0] == xfer_wdata[1]);
  end

endmodule

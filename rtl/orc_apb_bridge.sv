// -----------------------------------------------------------------------------
// orc_apb_bridge.sv
// APB slave and request side of the crossing
// -----------------------------------------------------------------------------

module orc_apb_bridge (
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

  output logic        apb_up,
  input  logic        core_up,
  output logic        xfer_req,
  output logic [15:0] xfer_addr,
  output logic        xfer_write,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_err
);

  import orc_pkg::FIT_LANES;
  import orc_apb_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    LOCAL,
    HANDSHAKE,
    DONE
  } state_t;

  state_t      state;
  logic        ack_seen;
  logic        core_alive;
  logic        core_known;
  logic        fresh;
  logic        start;
  logic        local_hit;
  logic [31:0] local_rdata;
  logic [7:0]  revision;

  // Crossing synchronizers
  orc_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (xfer_ack),
    .q     (ack_seen)
  );

  orc_sync u_core_up_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_up),
    .q     (core_alive)
  );

  // Reset state for the core side
  // The core's state is judged only once its synchronizer has refilled after
  // an APB reset, so a transfer that starts earlier waits instead of failing.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_up     <= 1'b0;
      core_known <= 1'b0;
    end else begin
      apb_up     <= 1'b1;
      core_known <= apb_up;
    end
  end

  // Transfer start
  // The first transfer after reset may start in its access phase, because
  // the master leaves reset two cycles before the synchronized presetn does.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      fresh <= 1'b1;
    end else if (psel) begin
      fresh <= 1'b0;
    end
  end

  assign start = psel & (~penable | fresh);

  // Revision
  // ID[7:0] comes from tie cells that a metal change can rewire. The low
  // byte of ID_VALUE is the revision of the released base layers, which the
  // netlist check holds the cells to.
  orc_revision u_revision (
    .revision (revision)
  );

  // Local registers
  assign local_hit = (paddr[15:2] == ADDR_ID[15:2]) | (paddr[15:2] == ADDR_CAPABILITY[15:2]);

  always_comb begin
    local_rdata = '0;
    if (!xfer_write) begin
      if (xfer_addr[15:2] == ADDR_ID[15:2]) begin
        local_rdata = {ID_VALUE[31:8], revision};
      end else begin
        local_rdata[2:0] = 3'(FIT_LANES);
      end
    end
  end

  // Request held for the core
  // These flops have no reset and load only while xfer_req is low, so the
  // core side reads them stable for the whole request phase.
  always_ff @(posedge pclk) begin
    if (state == IDLE && start) begin
      xfer_addr  <= paddr;
      xfer_write <= pwrite;
      xfer_wdata <= pwdata;
    end
  end

  // Transfer control
  // A core transfer waits for the previous acknowledge to fall before it
  // raises xfer_req. An acknowledge already in the synchronizer completes the
  // transfer with its data even if the core has since entered reset.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state    <= IDLE;
      xfer_req <= 1'b0;
      pready   <= 1'b0;
      pslverr  <= 1'b0;
      prdata   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start && local_hit) begin
            state <= LOCAL;
          end else if (start) begin
            state    <= HANDSHAKE;
            xfer_req <= core_alive & ~ack_seen;
          end
        end

        LOCAL: begin
          state  <= DONE;
          pready <= 1'b1;
          prdata <= local_rdata;
        end

        HANDSHAKE: begin
          if (xfer_req && ack_seen) begin
            state    <= DONE;
            xfer_req <= 1'b0;
            pready   <= 1'b1;
            pslverr  <= xfer_err;
            prdata   <= xfer_write ? '0 : xfer_rdata;
          end else if (!ack_seen && !core_alive && core_known) begin
            state    <= DONE;
            xfer_req <= 1'b0;
            pready   <= 1'b1;
            pslverr  <= 1'b1;
            prdata   <= '0;
          end else if (!ack_seen && core_alive) begin
            xfer_req <= 1'b1;
          end
        end

        DONE: begin
          state   <= IDLE;
          pready  <= 1'b0;
          pslverr <= 1'b0;
          prdata  <= '0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

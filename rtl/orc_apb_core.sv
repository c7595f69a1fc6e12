// -----------------------------------------------------------------------------
// orc_apb_core.sv
// Core side of the crossing and unit bus master
// -----------------------------------------------------------------------------

module orc_apb_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_mem_n,
  input  logic        scan_en,

  output logic        core_up,
  input  logic        apb_up,
  input  logic        xfer_req,
  input  logic [15:0] xfer_addr,
  input  logic        xfer_write,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,
  output logic        xfer_err,

  output logic        reg_write,
  input  logic        reg_hit,
  input  logic        reg_err,
  input  logic [31:0] reg_rdata,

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

  input  logic        cal_ready,
  input  logic        cal_rst_n
);

  import orc_apb_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT,
    ACK
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        apb_alive;
  logic        orphan;
  logic        issued;
  logic        cal_stale;

  logic        in_fe;
  logic        in_cmp;
  logic        in_mlw;
  logic        in_cal;
  logic        unit_ack;
  logic        unit_err;
  logic [31:0] unit_rdata;

  logic        finish;
  logic        finish_err;
  logic [31:0] finish_rdata;
  logic        abandoned;
  logic        issue_cal;

  // Crossing synchronizers
  orc_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (req_seen)
  );

  orc_sync u_apb_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_up),
    .q     (apb_alive)
  );

  // Reset state for the pclk side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // Address windows
  assign in_cmp = (bus_addr[15:11] == BASE_THRESHOLDS[15:11]) |
                  (bus_addr[15:11] == BASE_TARGETS[15:11]) |
                  (bus_addr[15:10] == BASE_IMAGES[15:10]);
  assign in_mlw = (bus_addr[15:11] == BASE_LOSS_LOG[15:11]);
  assign in_fe  = (bus_addr[15:14] == BASE_WEIGHTS[15:14]);
  assign in_cal = (bus_addr[15:14] == BASE_HISTOGRAMS[15:14]);

  // Owner's answer
  always_comb begin
    unit_ack   = 1'b0;
    unit_err   = 1'b0;
    unit_rdata = '0;
    if (in_fe) begin
      unit_ack   = fe_ack;
      unit_rdata = fe_rdata;
    end else if (in_cmp) begin
      unit_ack   = cmp_ack;
      unit_err   = cmp_err;
      unit_rdata = cmp_rdata;
    end else if (in_mlw) begin
      unit_ack   = mlw_ack;
      unit_rdata = mlw_rdata;
    end else if (in_cal) begin
      unit_ack   = cal_ack;
      unit_rdata = cal_rdata;
    end
  end

  // Completion of the current access
  always_comb begin
    finish       = 1'b0;
    finish_err   = 1'b0;
    finish_rdata = '0;
    issue_cal    = 1'b0;
    abandoned    = 1'b0;
    case (state)
      EXECUTE: begin
        if (reg_hit) begin
          finish       = 1'b1;
          finish_err   = reg_err;
          finish_rdata = reg_err ? '0 : reg_rdata;
        end else if (in_cal && !cal_ready) begin
          finish     = 1'b1;
          finish_err = 1'b1;
        end else if (in_cal) begin
          issue_cal = ~cal_stale;
        end else if (!(in_fe || in_cmp || in_mlw)) begin
          finish     = 1'b1;
          finish_err = 1'b1;
        end
      end

      WAIT: begin
        if (issued && unit_ack) begin
          finish       = 1'b1;
          finish_err   = unit_err;
          finish_rdata = unit_err ? '0 : unit_rdata;
        end else if (in_cal && !cal_ready) begin
          finish     = 1'b1;
          finish_err = 1'b1;
          abandoned  = issued & ~cal_bus_req;
        end else if (!issued) begin
          issue_cal = ~cal_stale;
        end
      end

      default: begin
      end
    endcase
  end

  assign reg_write = (state == EXECUTE) & reg_hit & bus_write & ~reg_err;

  // Request copy and unit requests
  // The gate also opens while rst_n is low, because the simulators apply an
  // asynchronous reset only on its falling edge and rst_n can be low from
  // the first cycle.
  logic request_clk;

  orc_clock_gate u_gate_request (
    .clk     (clk),
    .en      (((state == IDLE) & req_seen & apb_alive) | ~rst_n),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      bus_addr  <= '0;
      bus_write <= 1'b0;
      bus_wdata <= '0;
    end else begin
      bus_addr  <= xfer_addr;
      bus_write <= xfer_write;
      bus_wdata <= xfer_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_bus_req  <= 1'b0;
      cmp_bus_req <= 1'b0;
      cal_bus_req <= 1'b0;
    end else begin
      fe_bus_req  <= (state == EXECUTE) & ~reg_hit & in_fe;
      cmp_bus_req <= (state == EXECUTE) & ~reg_hit & in_cmp;
      cal_bus_req <= issue_cal;
    end
  end

  // The loss log's memory takes this request without a register
  always_ff @(posedge clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      mlw_bus_req <= 1'b0;
    end else begin
      mlw_bus_req <= (state == EXECUTE) & ~reg_hit & in_mlw;
    end
  end

  // Handshake
  // An access whose request fell while it ran was abandoned by a reset of
  // the pclk side. It finishes without an acknowledge, so a new request that
  // arrives meanwhile never receives its response.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      xfer_ack <= 1'b0;
      orphan   <= 1'b0;
      issued   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          orphan <= 1'b0;
          issued <= 1'b0;
          if (req_seen && apb_alive) begin
            state <= EXECUTE;
          end
        end

        EXECUTE, WAIT: begin
          orphan <= orphan | ~req_seen | ~apb_alive;
          if (state == EXECUTE && !reg_hit && (in_fe || in_cmp || in_mlw)) begin
            issued <= 1'b1;
          end
          if (issue_cal) begin
            issued <= 1'b1;
          end
          if (state == EXECUTE && !finish) begin
            state <= WAIT;
          end
          if (finish && (orphan || !req_seen || !apb_alive)) begin
            state <= IDLE;
          end else if (finish) begin
            state    <= ACK;
            xfer_ack <= 1'b1;
          end
        end

        ACK: begin
          if (!req_seen) begin
            state    <= IDLE;
            xfer_ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Response held for the pclk side
  logic response_clk;

  orc_clock_gate u_gate_response (
    .clk     (clk),
    .en      (finish),
    .test_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    xfer_rdata <= finish_rdata;
    xfer_err   <= finish_err;
  end

  // Partition answer still owed
  // A partition access abandoned by isolation leaves its acknowledge frozen
  // behind the clamps, unless the request itself met the closed holds. That
  // acknowledge is drained before the next partition request. The
  // flag is cleared by the partition reset, which also clears the request.
  // It takes that reset as a synchronous clear, so that a test with the rail
  // down, which holds the partition reset low, still shifts this flop's chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_stale <= 1'b0;
    end else if (!cal_rst_n) begin
      cal_stale <= 1'b0;
    end else if (abandoned) begin
      cal_stale <= 1'b1;
    end else if (cal_ack) begin
      cal_stale <= 1'b0;
    end
  end

endmodule

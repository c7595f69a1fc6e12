// -----------------------------------------------------------------------------
// orc_apb_pkg.sv
// Register map and configuration reset values
// -----------------------------------------------------------------------------

package orc_apb_pkg;

  // Register map --------------------------------------------------------------

  localparam logic [31:0] ID_VALUE          = 32'h4F52_4310;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CAPABILITY   = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL      = 16'h0010;
  localparam logic [15:0] ADDR_COUNT_SHIFT  = 16'h0014;
  localparam logic [15:0] ADDR_HIST_CONFIG  = 16'h0018;
  localparam logic [15:0] ADDR_COMMAND      = 16'h001C;
  localparam logic [15:0] ADDR_STATUS       = 16'h0020;
  localparam logic [15:0] ADDR_FRAME_COUNT  = 16'h0024;
  localparam logic [15:0] ADDR_FRAMING_ERRS = 16'h0028;
  localparam logic [15:0] ADDR_LOSS_COUNT   = 16'h002C;
  localparam logic [15:0] ADDR_LOSS_POINTER = 16'h0030;
  localparam logic [15:0] ADDR_UNFILLED     = 16'h0034;
  localparam logic [15:0] ADDR_FIT_FAILS    = 16'h0038;
  localparam logic [15:0] ADDR_REFIT_CYCLES = 16'h003C;
  localparam logic [15:0] ADDR_HIST_FRAMES  = 16'h0040;
  localparam logic [15:0] ADDR_REF_SLOT     = 16'h0044;

  // Memory windows, matched on the high address bits
  localparam logic [15:0] BASE_THRESHOLDS   = 16'h1000;
  localparam logic [15:0] BASE_TARGETS      = 16'h1800;
  localparam logic [15:0] BASE_IMAGES       = 16'h2000;
  localparam logic [15:0] BASE_LOSS_LOG     = 16'h2800;
  localparam logic [15:0] BASE_WEIGHTS      = 16'h4000;
  localparam logic [15:0] BASE_HISTOGRAMS   = 16'h8000;

  // Configuration reset values ------------------------------------------------

  localparam logic [2:0]  RES_COLS_RESET    = 3'd2;
  localparam logic [3:0]  COUNT_SHIFT_RESET = 4'd8;
  localparam logic [3:0]  BIN_SHIFT_RESET   = 4'd12;
  localparam logic [3:0]  BIN_SHIFT_MAX     = 4'd12;
  localparam logic [2:0]  RES_COLS_MAX      = 3'd4;

  // Refit length --------------------------------------------------------------

  localparam int          REFIT_SITES       = 1024;

endpackage

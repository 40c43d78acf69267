// Chirp merger shared constants

package chirp_pkg;

  // Scan chains per level
  localparam int SCAN_LANE_CHAINS = 24;
  localparam int SCAN_TOP_CHAINS = 4 * SCAN_LANE_CHAINS + 20;

  // FIFO entry kinds
  localparam logic [2:0] KIND_FRAME_START = 3'd1;
  localparam logic [2:0] KIND_LINE_START = 3'd2;
  localparam logic [2:0] KIND_LONG_START = 3'd3;
  localparam logic [2:0] KIND_PAYLOAD = 3'd4;
  localparam logic [2:0] KIND_LONG_END = 3'd5;
  localparam logic [2:0] KIND_HEADER_ERROR = 3'd6;
  localparam logic [2:0] KIND_HEADER_CORRECTED = 3'd7;

  // Register defaults
  localparam logic [15:0] DEFAULT_CHIRPS_PER_FRAME = 16'd128;
  localparam logic [15:0] DEFAULT_CHIRP_INTERVAL = 16'd2250;

  // Derive the default timeout for a link 600 clk_core cycles behind the
  // one that sets the reference. Its long packet ends at most 8 + 257 rx_clk
  // cycles after its Line Start's header word (the gap and the packet's
  // words), at 7.2 clk_core cycles each, and its LONG_END reaches the
  // tracker up to 39 cycles later. Chirps 0 to 2 count from the relayed
  // Frame Start until a Line Start arrives, so the default also covers a
  // Frame Start up to 170 cycles ahead of its frame's first Line Start.
  localparam int TIMEOUT_LINK_CYCLES = ((8 + 257) * 72 + 9) / 10;
  localparam int TIMEOUT_LONG_END_CYCLES = 39;
  localparam int TIMEOUT_LAG_CYCLES = 600;
  localparam int TIMEOUT_LEAD_CYCLES = 170;
  localparam logic [15:0] DEFAULT_TIMEOUT = 16'(TIMEOUT_LINK_CYCLES + TIMEOUT_LONG_END_CYCLES + TIMEOUT_LAG_CYCLES
    + TIMEOUT_LEAD_CYCLES);

endpackage

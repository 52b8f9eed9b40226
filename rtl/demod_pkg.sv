// Demodulator parameters

package demod_pkg;

`ifdef DEMOD_16QAM
  localparam bit QAM16 = 1'b1;
`else
  localparam bit QAM16 = 1'b0;
`endif

  localparam int NUM_CARRIERS = 4;
  localparam int NUM_LANES = 5;                        // four data lanes and the marker
  localparam int LLRS = QAM16 ? 4 : 2;                 // LLRs per symbol
  localparam int LLR_WIDTH = 5;
  localparam int SYMBOL_LLR_BITS = LLRS * LLR_WIDTH;

  localparam int EST_WINDOW = 64;                      // L
  localparam int TEST_PHASES = 16;                     // B
  localparam int DETECT_WINDOW = QAM16 ? 2048 : 4096;  // W
  localparam int HALF_WINDOW = DETECT_WINDOW / 2;      // N
  localparam int SPAN_DEPTH = 2 * DETECT_WINDOW;       // D
  localparam int DECISION_DELAY = 16;                  // G
  localparam int LIVE_SPANS = 8;
  localparam int YOUNG_BLOCKS = 4;                     // D / N
  localparam int DRIFT_HISTORY = 64;                   // block sums, 32 windows
  localparam int DRIFT_FIRST = 8;                      // block sums before decisions start
  localparam int DRIFT_APPLY = 16;                     // k mod N at which a drift term applies
  localparam int THRESHOLD_PHASE = QAM16 ? 2560 : 2048;

  localparam int QUADRANT = 4096;                      // phase units per quadrant
  localparam int THETA_WIDTH = 18;
  localparam int INDEX_WIDTH = 32;

  typedef struct packed {
    logic [6:0] delay;
    logic [1:0] bit_slip;
  } lane_cfg_t;

  typedef struct packed {
    lane_cfg_t [NUM_LANES-1:0] lane;
    logic        lane_apply;      // one-cycle pulse
    logic        inject_arm;
    logic        inject_sign;     // 0: +1, 1: -1
    logic [2:0]  inject_log2;
    logic [31:0] inject_index;
  } carrier_cfg_t;

  // Event fields are one-cycle pulses in the core domain
  typedef struct packed {
    logic        up;
    logic        clock_active;
    logic        marker_locked;
    logic        erasure_mode;
    logic        symbol;
    logic        erasure;
    logic        slip;
    logic        slip_overflow;
    logic        marker_error;
    logic        drop;
    logic        input_fifo_error;
    logic        output_fifo_error;
    logic        inject_started;
    logic        slip_sign;
    logic [31:0] slip_k0;
    logic [31:0] slip_kd;
    logic [31:0] entry_index;
  } carrier_status_t;

endpackage

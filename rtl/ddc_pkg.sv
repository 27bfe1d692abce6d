// -----------------------------------------------------------------------------
// ddc_pkg.sv : shared widths, positions and context map
// -----------------------------------------------------------------------------
package ddc_pkg;

  // -------------------------------------------------------------------------
  // Sample formats
  // -------------------------------------------------------------------------
  localparam int LANE_WIDTH     = 12;
  localparam int SAMPLE_WIDTH   = 16;

  typedef struct packed {
    logic signed [SAMPLE_WIDTH-1:0] q;
    logic signed [SAMPLE_WIDTH-1:0] i;
  } iq_t;

  typedef struct packed {
    logic signed [LANE_WIDTH-1:0] q;
    logic signed [LANE_WIDTH-1:0] i;
  } lane_iq_t;

  // Network tag
  localparam logic NET_A = 1'b0;
  localparam logic NET_B = 1'b1;

  // Decimation field: 0 for 2, 1 for 4, 2 or 3 for 8
  typedef logic [1:0] decimation_t;

  // -------------------------------------------------------------------------
  // Filter lengths
  // -------------------------------------------------------------------------
  localparam int HB2_TAPS       = 31;
  localparam int HB3_TAPS       = 47;
  localparam int HB_MAX_ENTRIES = 46;

  // -------------------------------------------------------------------------
  // Engine positions, cycles after the issue register
  // -------------------------------------------------------------------------
  localparam int POS_NCO        = 0;
  localparam int POS_HB1        = 8;
  localparam int POS_HB2        = 16;
  localparam int POS_HB3        = 26;
  localparam int POS_FARROW     = 38;
  localparam int POS_AGC        = 50;
  localparam int POS_OUTPUT     = 54;

  localparam int LATENCY_MIXER  = POS_HB1 - POS_NCO;
  localparam int LATENCY_HB1    = POS_HB2 - POS_HB1;
  localparam int LATENCY_HB2    = POS_HB3 - POS_HB2;
  localparam int LATENCY_HB3    = POS_FARROW - POS_HB3;
  localparam int LATENCY_FARROW = POS_AGC - POS_FARROW;
  localparam int LATENCY_AGC    = POS_OUTPUT - POS_AGC;

  // -------------------------------------------------------------------------
  // Context map
  // -------------------------------------------------------------------------
  localparam int CONTEXT_WORDS  = 18;
  localparam int CONTEXT_BITS   = 256;

  localparam int WORD_NCO       = 0;
  localparam int WORD_HB1       = 1;
  localparam int WORDS_HB1      = 4;
  localparam int WORD_HB2       = 5;
  localparam int WORDS_HB2      = 4;
  localparam int WORD_HB3       = 9;
  localparam int WORDS_HB3      = 6;
  localparam int WORD_FARROW    = 15;
  localparam int WORD_TIMING    = 16;
  localparam int WORD_AGC       = 17;

  // Swap cycle of each word, counted from the last outgoing sample's issue
  localparam int SWITCH_GAP     = 24;
  localparam int RESTORE_LEAD   = 5;
  localparam int SAVE_LAG       = 3;
  localparam int MIN_SLICE      = 64;

  function automatic int swap_cycle(input int word);
    case (word)
      0:       return 12;
      1:       return 13;
      2:       return 14;
      3:       return 15;
      4:       return 16;
      5:       return 20;
      6:       return 21;
      7:       return 22;
      8:       return 23;
      9:       return 32;
      10:      return 33;
      11:      return 34;
      12:      return 35;
      13:      return 36;
      14:      return 37;
      15:      return 58;
      16:      return 59;
      default: return 63;
    endcase
  endfunction

  // Word 15 fields
  localparam int F15_U1         = 0;
  localparam int F15_U2         = 32;
  localparam int F15_U3         = 64;
  localparam int F15_COUNTER    = 96;
  localparam int F15_INTERVAL   = 120;
  localparam int F15_ACC        = 144;
  localparam int F15_V1         = 176;
  localparam int F15_V2         = 208;
  localparam int F15_STROBE     = 240;
  localparam int F15_ERR_RD     = 241;
  localparam int F15_ERR_WR     = 246;

  // Word 17 fields
  localparam int F17_GAIN       = 0;
  localparam int F17_POWER      = 16;
  localparam int F17_QUEUE      = 48;
  localparam int F17_ERR_RD     = 176;
  localparam int F17_ERR_WR     = 180;

  localparam int TIMING_DELAY   = 16;
  localparam int AGC_DELAY      = 8;

  localparam logic [23:0] COUNTER_RESET = 24'(3 << 22);
  localparam logic [15:0] GAIN_RESET    = 16'd4096;

endpackage

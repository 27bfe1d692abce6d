// -----------------------------------------------------------------------------
// dalkey_ddc_tb_pkg.sv : register map and timing for the testbench
// -----------------------------------------------------------------------------
package dalkey_ddc_tb_pkg;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  localparam real FCLK_PERIOD   = 2.0345;
  localparam real CTL_PERIOD    = 10.0;
  localparam real SAMPLE_PERIOD = 2.0 * FCLK_PERIOD;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------
  localparam real LATENCY_LIMIT_NS = 2000.0;
  localparam int  SWITCH_TIME_LIMIT = 24;
  localparam int  BACKLOG_SAMPLES   = 1024;
  localparam int  MIN_CORE_RESET_NS = 30;
  localparam int  MIN_CTL_RESET_NS  = 30;
  localparam int  MIN_LANE_RESET_NS = 10;

  // ---------------------------------------------------------------------------
  // Common registers
  // ---------------------------------------------------------------------------
  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_BATCH_THRESHOLD = 8'h01;
  localparam logic [7:0] REG_SWITCH_COUNT    = 8'h02;
  localparam logic [7:0] REG_SWITCH_TIME_MAX = 8'h03;
  localparam logic [7:0] REG_CONTEXT_VALID   = 8'h04;

  localparam logic [31:0] ID_VALUE              = 32'h4444_4301;
  localparam logic [31:0] BATCH_THRESHOLD_RESET = 32'd256;

  // ---------------------------------------------------------------------------
  // Network registers, offsets from the network base
  // ---------------------------------------------------------------------------
  localparam logic [7:0] NET_NCO_FREQ           = 8'h0;
  localparam logic [7:0] NET_DECIMATION         = 8'h1;
  localparam logic [7:0] NET_TIMING_INTERVAL    = 8'h2;
  localparam logic [7:0] NET_TIMING_GAINS       = 8'h3;
  localparam logic [7:0] NET_AGC_TARGET         = 8'h4;
  localparam logic [7:0] NET_AGC_GAINS          = 8'h5;
  localparam logic [7:0] NET_STATUS             = 8'h6;
  localparam logic [7:0] NET_FREQ_CHANGE_SAMPLE = 8'h7;
  localparam logic [7:0] NET_SAMPLE_COUNT       = 8'h8;
  localparam logic [7:0] NET_RESET_SAMPLE_COUNT = 8'h9;
  localparam logic [7:0] NET_BACKLOG_LEVEL      = 8'hA;
  localparam int         NET_REGISTERS          = 11;

  localparam logic [31:0] STATUS_OVERFLOW = 32'h0000_0001;
  localparam logic [31:0] STATUS_FRAMING  = 32'h0000_0002;

  function automatic logic [7:0] net_base(input int net);
    return (net == 0) ? 8'h10 : 8'h20;
  endfunction

  function automatic logic [7:0] net_reg(input int net, input logic [7:0] offset);
    return net_base(net) + offset;
  endfunction

  function automatic string net_name(input int net);
    return (net == 0) ? "A" : "B";
  endfunction

  function automatic logic [31:0] net_reset_value(input logic [7:0] offset);
    case (offset)
      NET_TIMING_INTERVAL: return 32'h0040_0000;
      NET_TIMING_GAINS:    return 32'h0000_100A;
      NET_AGC_TARGET:      return 32'h0000_0400;
      NET_AGC_GAINS:       return 32'h0000_0406;
      default:             return 32'h0;
    endcase
  endfunction

  // Bits that a read returns for a read/write register
  function automatic logic [31:0] net_write_mask(input logic [7:0] offset);
    case (offset)
      NET_NCO_FREQ:        return 32'hFFFF_FFFF;
      NET_DECIMATION:      return 32'h0000_0003;
      NET_TIMING_INTERVAL: return 32'h00FF_FFFF;
      NET_TIMING_GAINS:    return 32'h0000_1F1F;
      NET_AGC_TARGET:      return 32'h0000_FFFF;
      NET_AGC_GAINS:       return 32'h0000_1F1F;
      default:             return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] common_reset_value(input logic [7:0] address);
    case (address)
      REG_ID:              return ID_VALUE;
      REG_BATCH_THRESHOLD: return BATCH_THRESHOLD_RESET;
      default:             return 32'h0;
    endcase
  endfunction

endpackage

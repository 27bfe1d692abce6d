// =============================================================================
// cfg_regs.sv : register bank in core clock
// =============================================================================
module cfg_regs
  import ddc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  request,
  input  logic                  write,
  input  logic [7:0]            address,
  input  logic [31:0]           write_data,
  output logic                  done,
  output logic [31:0]           read_data,

  output logic [10:0]           batch_threshold,
  output logic [1:0][31:0]      nco_freq,
  output decimation_t [1:0]     decimation,
  output logic [1:0][23:0]      timing_interval,
  output logic [1:0][4:0]       timing_kp,
  output logic [1:0][4:0]       timing_ki,
  output logic [1:0][15:0]      agc_target,
  output logic [1:0][4:0]       agc_ka,
  output logic [1:0][4:0]       agc_kg,
  output logic [1:0]            freq_write,
  output logic [1:0]            decimation_change,

  input  logic [1:0]            overflow,
  input  logic [1:0]            framing_error,
  input  logic [1:0][10:0]      backlog_level,
  input  logic [1:0]            context_valid,
  input  logic [31:0]           switch_count,
  input  logic [7:0]            switch_time_max,
  input  logic [1:0][31:0]      freq_change_sample,
  input  logic [1:0][31:0]      sample_count,
  input  logic [1:0][31:0]      reset_sample_count
);

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  ADDR_ID              = 8'h00;
  localparam logic [7:0]  ADDR_BATCH_THRESHOLD = 8'h01;
  localparam logic [7:0]  ADDR_SWITCH_COUNT    = 8'h02;
  localparam logic [7:0]  ADDR_SWITCH_TIME_MAX = 8'h03;
  localparam logic [7:0]  ADDR_CONTEXT_VALID   = 8'h04;

  localparam logic [3:0]  NET_A_BASE           = 4'h1;
  localparam logic [3:0]  NET_B_BASE           = 4'h2;

  localparam logic [3:0]  OFFSET_NCO_FREQ      = 4'h0;
  localparam logic [3:0]  OFFSET_DECIMATION    = 4'h1;
  localparam logic [3:0]  OFFSET_INTERVAL      = 4'h2;
  localparam logic [3:0]  OFFSET_TIMING_GAINS  = 4'h3;
  localparam logic [3:0]  OFFSET_AGC_TARGET    = 4'h4;
  localparam logic [3:0]  OFFSET_AGC_GAINS     = 4'h5;
  localparam logic [3:0]  OFFSET_STATUS        = 4'h6;
  localparam logic [3:0]  OFFSET_FREQ_CHANGE   = 4'h7;
  localparam logic [3:0]  OFFSET_SAMPLE_COUNT  = 4'h8;
  localparam logic [3:0]  OFFSET_RESET_COUNT   = 4'h9;
  localparam logic [3:0]  OFFSET_BACKLOG_LEVEL = 4'hA;

  localparam logic [31:0] BLOCK_ID             = 32'h4444_4301;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic       common_write;
  logic [1:0] network_write;
  logic       network_index;
  logic       network_read;
  logic [3:0] offset;

  assign offset        = address[3:0];
  assign common_write  = request && write && (address[7:4] == 4'h0);
  assign network_read  = (address[7:4] == NET_A_BASE) || (address[7:4] == NET_B_BASE);
  assign network_index = address[7:4] == NET_B_BASE;

  always_comb begin
    network_write = '0;
    if (request && write && network_read) begin
      network_write[network_index] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Common registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      batch_threshold <= 11'd256;
    end else if (common_write && (address == ADDR_BATCH_THRESHOLD)) begin
      batch_threshold <= write_data[10:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Network registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int net = 0; net < 2; net++) begin
      if (reset) begin
        nco_freq[net]          <= '0;
        decimation[net]        <= '0;
        timing_interval[net]   <= 24'h40_0000;
        timing_kp[net]         <= 5'd10;
        timing_ki[net]         <= 5'd16;
        agc_target[net]        <= 16'h0400;
        agc_ka[net]            <= 5'd6;
        agc_kg[net]            <= 5'd4;
        freq_write[net]        <= 1'b0;
        decimation_change[net] <= 1'b0;
      end else begin
        freq_write[net] <= network_write[net] && (offset == OFFSET_NCO_FREQ);
        decimation_change[net] <= network_write[net] && (offset == OFFSET_DECIMATION)
                                  && (write_data[1:0] != decimation[net]);
        if (network_write[net]) begin
          case (offset)
            OFFSET_NCO_FREQ: begin
              nco_freq[net] <= write_data;
            end
            OFFSET_DECIMATION: begin
              decimation[net] <= write_data[1:0];
            end
            OFFSET_INTERVAL: begin
              timing_interval[net] <= write_data[23:0];
            end
            OFFSET_TIMING_GAINS: begin
              timing_kp[net] <= write_data[4:0];
              timing_ki[net] <= write_data[12:8];
            end
            OFFSET_AGC_TARGET: begin
              agc_target[net] <= write_data[15:0];
            end
            OFFSET_AGC_GAINS: begin
              agc_ka[net] <= write_data[4:0];
              agc_kg[net] <= write_data[12:8];
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  // A STATUS write and an event in the same cycle leave the event recorded.
  logic [1:0]       overflow_flag;
  logic [1:0]       framing_flag;
  logic [1:0][15:0] dropped_count;
  logic [1:0]       status_clear;

  always_comb begin
    for (int net = 0; net < 2; net++) begin
      status_clear[net] = network_write[net] && (offset == OFFSET_STATUS);
    end
  end

  always_ff @(posedge clk) begin
    for (int net = 0; net < 2; net++) begin
      if (reset) begin
        overflow_flag[net] <= 1'b0;
        framing_flag[net]  <= 1'b0;
        dropped_count[net] <= '0;
      end else begin
        overflow_flag[net] <= overflow[net] || (overflow_flag[net] && !status_clear[net]);
        framing_flag[net]  <= framing_error[net] || (framing_flag[net] && !status_clear[net]);
        if (status_clear[net]) begin
          dropped_count[net] <= {15'd0, overflow[net]};
        end else if (overflow[net] && (dropped_count[net] != 16'hFFFF)) begin
          dropped_count[net] <= dropped_count[net] + 16'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read back
  // ---------------------------------------------------------------------------
  logic [31:0] common_value;
  logic [31:0] network_value;

  always_comb begin
    case (address[3:0])
      ADDR_ID[3:0]:              common_value = BLOCK_ID;
      ADDR_BATCH_THRESHOLD[3:0]: common_value = {21'd0, batch_threshold};
      ADDR_SWITCH_COUNT[3:0]:    common_value = switch_count;
      ADDR_SWITCH_TIME_MAX[3:0]: common_value = {24'd0, switch_time_max};
      ADDR_CONTEXT_VALID[3:0]:   common_value = {30'd0, context_valid};
      default:                   common_value = '0;
    endcase
  end

  always_comb begin
    case (offset)
      OFFSET_NCO_FREQ:      network_value = nco_freq[network_index];
      OFFSET_DECIMATION:    network_value = {30'd0, decimation[network_index]};
      OFFSET_INTERVAL:      network_value = {8'd0, timing_interval[network_index]};
      OFFSET_TIMING_GAINS:  network_value = {19'd0, timing_ki[network_index], 3'd0, timing_kp[network_index]};
      OFFSET_AGC_TARGET:    network_value = {16'd0, agc_target[network_index]};
      OFFSET_AGC_GAINS:     network_value = {19'd0, agc_kg[network_index], 3'd0, agc_ka[network_index]};
      OFFSET_STATUS:        network_value = {dropped_count[network_index], 14'd0,
                                             framing_flag[network_index], overflow_flag[network_index]};
      OFFSET_FREQ_CHANGE:   network_value = freq_change_sample[network_index];
      OFFSET_SAMPLE_COUNT:  network_value = sample_count[network_index];
      OFFSET_RESET_COUNT:   network_value = reset_sample_count[network_index];
      OFFSET_BACKLOG_LEVEL: network_value = {21'd0, backlog_level[network_index]};
      default:              network_value = '0;
    endcase
  end

  // Every access completes in the cycle after its request
  always_ff @(posedge clk) begin
    if (reset) begin
      done      <= 1'b0;
      read_data <= '0;
    end else begin
      done <= request;
      if (request && !write) begin
        if (address[7:4] == 4'h0) begin
          read_data <= common_value;
        end else if (network_read) begin
          read_data <= network_value;
        end else begin
          read_data <= '0;
        end
      end
    end
  end

endmodule

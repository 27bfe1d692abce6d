// =============================================================================
// dalkey_ddc.sv : dual-network receive channelizer, top level
// =============================================================================
module dalkey_ddc
  import ddc_pkg::*;
#(
  parameter int HB1_TAPS = 15
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        fclk_a,
  input  logic [5:0]  lane_a_data,
  input  logic        lane_a_frame,
  input  logic        lane_a_rst_n,

  input  logic        fclk_b,
  input  logic [5:0]  lane_b_data,
  input  logic        lane_b_frame,
  input  logic        lane_b_rst_n,

  output logic [31:0] m_axis_a_tdata,
  output logic        m_axis_a_tvalid,
  input  logic        m_axis_a_tready,

  output logic [31:0] m_axis_b_tdata,
  output logic        m_axis_b_tvalid,
  input  logic        m_axis_b_tready,

  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  // Chains are stitched in the flow, which reconnects these ports
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_reset;
  logic ctl_reset;
  logic lane_a_reset;
  logic lane_b_reset;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_n     (core_rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset),
    .reset_early ()
  );

  reset_sync u_ctl_reset (
    .clk         (ctl_clk),
    .reset_n     (ctl_rst_n),
    .test_mode   (test_mode),
    .reset       (ctl_reset),
    .reset_early ()
  );

  reset_sync u_lane_a_reset (
    .clk         (fclk_a),
    .reset_n     (lane_a_rst_n),
    .test_mode   (test_mode),
    .reset       (lane_a_reset),
    .reset_early ()
  );

  reset_sync u_lane_b_reset (
    .clk         (fclk_b),
    .reset_n     (lane_b_rst_n),
    .test_mode   (test_mode),
    .reset       (lane_b_reset),
    .reset_early ()
  );

  // ---------------------------------------------------------------------------
  // Root clock gates
  // ---------------------------------------------------------------------------
  logic       reset_open;
  logic       engine_wake;
  logic       context_wake;
  logic [1:0] port_wake;
  logic [1:0] read_wake;
  logic [1:0] output_wake;

  logic       clk_engine;
  logic       clk_context;
  logic [1:0] clk_port;
  logic [1:0] clk_read;
  logic [1:0] clk_output;

  clock_gate u_gate_engine (
    .clk         (core_clk),
    .enable      (engine_wake || reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_engine)
  );

  clock_gate u_gate_context (
    .clk         (core_clk),
    .enable      (context_wake || reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_context)
  );

  clock_gate u_gate_port_a (
    .clk         (core_clk),
    .enable      (port_wake[NET_A] || reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_port[NET_A])
  );

  clock_gate u_gate_port_b (
    .clk         (core_clk),
    .enable      (port_wake[NET_B] || reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_port[NET_B])
  );

  clock_gate u_gate_read_a (
    .clk         (core_clk),
    .enable      (read_wake[NET_A] || reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_read[NET_A])
  );

  clock_gate u_gate_read_b (
    .clk         (core_clk),
    .enable      (read_wake[NET_B] || reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_read[NET_B])
  );

  clock_gate u_gate_output_a (
    .clk         (core_clk),
    .enable      (output_wake[NET_A] || reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_output[NET_A])
  );

  clock_gate u_gate_output_b (
    .clk         (core_clk),
    .enable      (output_wake[NET_B] || reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_output[NET_B])
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [1:0]     lane_valid;
  lane_iq_t [1:0] lane_sample;
  logic [1:0]     lane_framing_error;

  logic [1:0]     fifo_valid;
  lane_iq_t [1:0] fifo_sample;
  logic [1:0]     fifo_ready;
  logic [1:0]     framing_error;
  logic [1:0]     lane_reset;

  lane_rx u_lane_a (
    .clk           (fclk_a),
    .reset         (lane_a_reset),
    .lane_data     (lane_a_data),
    .lane_frame    (lane_a_frame),
    .sample_valid  (lane_valid[NET_A]),
    .sample        (lane_sample[NET_A]),
    .framing_error (lane_framing_error[NET_A])
  );

  lane_rx u_lane_b (
    .clk           (fclk_b),
    .reset         (lane_b_reset),
    .lane_data     (lane_b_data),
    .lane_frame    (lane_b_frame),
    .sample_valid  (lane_valid[NET_B]),
    .sample        (lane_sample[NET_B]),
    .framing_error (lane_framing_error[NET_B])
  );

  cdc_fifo u_fifo_a (
    .write_clk           (fclk_a),
    .write_lane_reset    (lane_a_reset),
    .write_valid         (lane_valid[NET_A]),
    .write_sample        (lane_sample[NET_A]),
    .write_framing_error (lane_framing_error[NET_A]),
    .read_clk            (core_clk),
    .read_core_reset     (core_reset),
    .read_ready          (fifo_ready[NET_A]),
    .read_valid          (fifo_valid[NET_A]),
    .read_sample         (fifo_sample[NET_A]),
    .read_framing_error  (framing_error[NET_A]),
    .read_lane_reset     (lane_reset[NET_A]),
    .core_rst_n          (core_rst_n),
    .lane_rst_n          (lane_a_rst_n),
    .test_mode           (test_mode)
  );

  cdc_fifo u_fifo_b (
    .write_clk           (fclk_b),
    .write_lane_reset    (lane_b_reset),
    .write_valid         (lane_valid[NET_B]),
    .write_sample        (lane_sample[NET_B]),
    .write_framing_error (lane_framing_error[NET_B]),
    .read_clk            (core_clk),
    .read_core_reset     (core_reset),
    .read_ready          (fifo_ready[NET_B]),
    .read_valid          (fifo_valid[NET_B]),
    .read_sample         (fifo_sample[NET_B]),
    .read_framing_error  (framing_error[NET_B]),
    .read_lane_reset     (lane_reset[NET_B]),
    .core_rst_n          (core_rst_n),
    .lane_rst_n          (lane_b_rst_n),
    .test_mode           (test_mode)
  );

  // ---------------------------------------------------------------------------
  // Backlogs
  // ---------------------------------------------------------------------------
  logic [1:0]       read_request;
  logic [1:0]       read_valid;
  lane_iq_t [1:0]   read_sample;
  logic [1:0][10:0] backlog_level;
  logic [1:0]       backlog_not_empty;
  logic [1:0]       write_strobe;
  logic [1:0]       overflow;

  backlog u_backlog_a (
    .clk          (core_clk),
    .clk_port     (clk_port[NET_A]),
    .clk_read     (clk_read[NET_A]),
    .reset        (core_reset),
    .clear        (lane_reset[NET_A]),
    .in_valid     (fifo_valid[NET_A]),
    .in_sample    (fifo_sample[NET_A]),
    .in_ready     (fifo_ready[NET_A]),
    .read_request (read_request[NET_A]),
    .read_valid   (read_valid[NET_A]),
    .read_sample  (read_sample[NET_A]),
    .level        (backlog_level[NET_A]),
    .not_empty    (backlog_not_empty[NET_A]),
    .write_strobe (write_strobe[NET_A]),
    .overflow     (overflow[NET_A]),
    .port_wake    (port_wake[NET_A]),
    .read_wake    (read_wake[NET_A])
  );

  backlog u_backlog_b (
    .clk          (core_clk),
    .clk_port     (clk_port[NET_B]),
    .clk_read     (clk_read[NET_B]),
    .reset        (core_reset),
    .clear        (lane_reset[NET_B]),
    .in_valid     (fifo_valid[NET_B]),
    .in_sample    (fifo_sample[NET_B]),
    .in_ready     (fifo_ready[NET_B]),
    .read_request (read_request[NET_B]),
    .read_valid   (read_valid[NET_B]),
    .read_sample  (read_sample[NET_B]),
    .level        (backlog_level[NET_B]),
    .not_empty    (backlog_not_empty[NET_B]),
    .write_strobe (write_strobe[NET_B]),
    .overflow     (overflow[NET_B]),
    .port_wake    (port_wake[NET_B]),
    .read_wake    (read_wake[NET_B])
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  logic        register_request;
  logic        register_write;
  logic [7:0]  register_address;
  logic [31:0] register_write_data;
  logic        register_done;
  logic [31:0] register_read_data;

  logic [10:0]       batch_threshold;
  logic [1:0][31:0]  nco_freq;
  decimation_t [1:0] decimation;
  logic [1:0][23:0]  timing_interval;
  logic [1:0][4:0]   timing_kp;
  logic [1:0][4:0]   timing_ki;
  logic [1:0][15:0]  agc_target;
  logic [1:0][4:0]   agc_ka;
  logic [1:0][4:0]   agc_kg;
  logic [1:0]        freq_write;
  logic [1:0]        decimation_change;

  logic [1:0]       context_valid;
  logic [31:0]      switch_count;
  logic [7:0]       switch_time_max;
  logic [1:0][31:0] freq_change_sample;
  logic [1:0][31:0] sample_count;
  logic [1:0][31:0] reset_sample_count;

  cfg_port u_cfg_port (
    .ctl_clk    (ctl_clk),
    .ctl_reset  (ctl_reset),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .clk        (core_clk),
    .reset      (core_reset),
    .request    (register_request),
    .write      (register_write),
    .address    (register_address),
    .write_data (register_write_data),
    .done       (register_done),
    .read_data  (register_read_data),
    .core_rst_n (core_rst_n),
    .ctl_rst_n  (ctl_rst_n),
    .test_mode  (test_mode)
  );

  cfg_regs u_cfg_regs (
    .clk                (core_clk),
    .reset              (core_reset),
    .request            (register_request),
    .write              (register_write),
    .address            (register_address),
    .write_data         (register_write_data),
    .done               (register_done),
    .read_data          (register_read_data),
    .batch_threshold    (batch_threshold),
    .nco_freq           (nco_freq),
    .decimation         (decimation),
    .timing_interval    (timing_interval),
    .timing_kp          (timing_kp),
    .timing_ki          (timing_ki),
    .agc_target         (agc_target),
    .agc_ka             (agc_ka),
    .agc_kg             (agc_kg),
    .freq_write         (freq_write),
    .decimation_change  (decimation_change),
    .overflow           (overflow),
    .framing_error      (framing_error),
    .backlog_level      (backlog_level),
    .context_valid      (context_valid),
    .switch_count       (switch_count),
    .switch_time_max    (switch_time_max),
    .freq_change_sample (freq_change_sample),
    .sample_count       (sample_count),
    .reset_sample_count (reset_sample_count)
  );

  // ---------------------------------------------------------------------------
  // Sequencer and engine
  // ---------------------------------------------------------------------------
  logic             in_valid;
  logic             in_net;
  decimation_t      in_decimation;
  lane_iq_t         in_sample;
  logic             freq_load;
  logic [31:0]      freq_value;
  logic             ctx_load;
  logic [4:0]       ctx_word;
  logic [255:0]     ctx_restore;
  logic [255:0]     ctx_save;
  logic             out_valid;
  logic             out_net;
  iq_t              out_sample;
  logic [1:0]       output_room;

  context_sequencer u_sequencer (
    .clk                (core_clk),
    .clk_context        (clk_context),
    .reset              (core_reset),
    .lane_reset         (lane_reset),
    .decimation_change  (decimation_change),
    .freq_write         (freq_write),
    .batch_threshold    (batch_threshold),
    .nco_freq           (nco_freq),
    .decimation         (decimation),
    .timing_interval    (timing_interval),
    .read_request       (read_request),
    .read_valid         (read_valid),
    .read_sample        (read_sample),
    .backlog_level      (backlog_level),
    .backlog_not_empty  (backlog_not_empty),
    .write_strobe       (write_strobe),
    .output_room        (output_room),
    .in_valid           (in_valid),
    .in_net             (in_net),
    .in_decimation      (in_decimation),
    .in_sample          (in_sample),
    .freq_load          (freq_load),
    .freq_value         (freq_value),
    .ctx_load           (ctx_load),
    .ctx_word           (ctx_word),
    .ctx_restore        (ctx_restore),
    .ctx_save           (ctx_save),
    .context_valid      (context_valid),
    .switch_count       (switch_count),
    .switch_time_max    (switch_time_max),
    .freq_change_sample (freq_change_sample),
    .sample_count       (sample_count),
    .reset_sample_count (reset_sample_count),
    .reset_open         (reset_open),
    .engine_wake        (engine_wake),
    .context_wake       (context_wake)
  );

  engine #(
    .HB1_TAPS (HB1_TAPS)
  ) u_engine (
    .clk             (clk_engine),
    .reset           (core_reset),
    .in_valid        (in_valid),
    .in_net          (in_net),
    .in_decimation   (in_decimation),
    .in_sample       (in_sample),
    .freq_load       (freq_load),
    .freq_value      (freq_value),
    .timing_interval (timing_interval),
    .timing_kp       (timing_kp),
    .timing_ki       (timing_ki),
    .agc_target      (agc_target),
    .agc_ka          (agc_ka),
    .agc_kg          (agc_kg),
    .ctx_load        (ctx_load),
    .ctx_word        (ctx_word),
    .ctx_restore     (ctx_restore),
    .ctx_save        (ctx_save),
    .out_valid       (out_valid),
    .out_net         (out_net),
    .out_sample      (out_sample)
  );

  // ---------------------------------------------------------------------------
  // Output buffers
  // ---------------------------------------------------------------------------
  logic [1:0] output_valid;

  assign output_valid[NET_A] = out_valid && (out_net == NET_A);
  assign output_valid[NET_B] = out_valid && (out_net == NET_B);

  output_buffer u_output_a (
    .clk           (core_clk),
    .clk_gated     (clk_output[NET_A]),
    .reset         (core_reset),
    .in_valid      (output_valid[NET_A]),
    .in_sample     (out_sample),
    .room          (output_room[NET_A]),
    .m_axis_tdata  (m_axis_a_tdata),
    .m_axis_tvalid (m_axis_a_tvalid),
    .m_axis_tready (m_axis_a_tready),
    .wake          (output_wake[NET_A])
  );

  output_buffer u_output_b (
    .clk           (core_clk),
    .clk_gated     (clk_output[NET_B]),
    .reset         (core_reset),
    .in_valid      (output_valid[NET_B]),
    .in_sample     (out_sample),
    .room          (output_room[NET_B]),
    .m_axis_tdata  (m_axis_b_tdata),
    .m_axis_tvalid (m_axis_b_tvalid),
    .m_axis_tready (m_axis_b_tready),
    .wake          (output_wake[NET_B])
  );

endmodule

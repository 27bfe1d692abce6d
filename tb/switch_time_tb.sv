// -----------------------------------------------------------------------------
// switch_time_tb.sv : switch time measured on the engine issue stream
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module switch_time_tb;

  import dalkey_ddc_tb_pkg::*;
  import ddc_pkg::NET_A;
  import ddc_pkg::NET_B;

  // A needs 1,024 samples for a full slice and its lane adds about 250 in
  // that time, so the fill stops at 800. A batch threshold of 16 keeps the
  // waiting network ready a few samples after its lane resumes.
  localparam real CORE_PERIOD     = 1.0;
  localparam int  FULL_SLICE      = 1002;
  localparam int  FILL_LEVEL      = 800;
  localparam int  LOW_THRESHOLD   = 16;
  localparam real POLL_NS         = 250.0;
  localparam real FILL_LIMIT_NS   = 30000.0;
  localparam real SWITCH_LIMIT_NS = 5000.0;
  localparam real RUN_LIMIT_NS    = 150000.0;

  // scenarios
  localparam int FULL_SLICE_END = 0;
  localparam int EARLY_END      = 1;
  localparam int LANE_RESET     = 2;
  localparam int CORE_RESET     = 3;
  localparam int SCENARIOS      = 4;

  // switches that a scenario is waiting for
  localparam int KEY_NONE  = 0;
  localparam int KEY_ANY   = 1;
  localparam int KEY_FULL  = 2;
  localparam int KEY_EARLY = 3;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctl_clk    = 1'b0;
  logic        ctl_rst_n  = 1'b0;

  logic        fclk_a;
  logic [5:0]  lane_a_data;
  logic        lane_a_frame;
  logic        lane_a_rst_n;
  logic        fclk_b;
  logic [5:0]  lane_b_data;
  logic        lane_b_frame;
  logic        lane_b_rst_n;

  logic [31:0] m_axis_a_tdata;
  logic        m_axis_a_tvalid;
  logic        m_axis_a_tready;
  logic [31:0] m_axis_b_tdata;
  logic        m_axis_b_tvalid;
  logic        m_axis_b_tready;

  logic        cfg_req   = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr  = 8'h00;
  logic [31:0] cfg_wdata = 32'h0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [10:0] scan_in   = 11'h0;
  logic [10:0] scan_out;

  // per-network lane and stream signals
  logic        lane_clock   [2] = '{1'b0, 1'b0};
  logic [5:0]  lane_data    [2] = '{6'h0, 6'h0};
  logic        lane_frame   [2] = '{1'b0, 1'b0};
  logic        lane_reset_n [2] = '{1'b0, 1'b0};
  logic        stream_ready [2] = '{1'b1, 1'b1};
  bit          lane_sending [2] = '{1'b0, 1'b0};

  assign fclk_a          = lane_clock[0];
  assign lane_a_data     = lane_data[0];
  assign lane_a_frame    = lane_frame[0];
  assign lane_a_rst_n    = lane_reset_n[0];
  assign fclk_b          = lane_clock[1];
  assign lane_b_data     = lane_data[1];
  assign lane_b_frame    = lane_frame[1];
  assign lane_b_rst_n    = lane_reset_n[1];
  assign m_axis_a_tready = stream_ready[0];
  assign m_axis_b_tready = stream_ready[1];

  dalkey_ddc dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fclk_a          (fclk_a),
    .lane_a_data     (lane_a_data),
    .lane_a_frame    (lane_a_frame),
    .lane_a_rst_n    (lane_a_rst_n),
    .fclk_b          (fclk_b),
    .lane_b_data     (lane_b_data),
    .lane_b_frame    (lane_b_frame),
    .lane_b_rst_n    (lane_b_rst_n),
    .m_axis_a_tdata  (m_axis_a_tdata),
    .m_axis_a_tvalid (m_axis_a_tvalid),
    .m_axis_a_tready (m_axis_a_tready),
    .m_axis_b_tdata  (m_axis_b_tdata),
    .m_axis_b_tvalid (m_axis_b_tvalid),
    .m_axis_b_tready (m_axis_b_tready),
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_rst_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================
  int errors = 0;

  function automatic void fail(input string reason);
    $display("ERROR %s (at %0.1f ns)", reason, $realtime);
    errors++;
  endfunction

  function automatic void note(input string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic string scenario_name(input int index);
    case (index)
      FULL_SLICE_END: return "full_slice";
      EARLY_END:      return "early_end";
      LANE_RESET:     return "lane_reset";
      default:        return "core_reset";
    endcase
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever begin
      ctl_clk = 1'b1;
      #(CTL_PERIOD / 2.0);
      ctl_clk = 1'b0;
      #(CTL_PERIOD / 2.0);
    end
  end

  // ===========================================================================
  // Lane drivers
  // ===========================================================================
  // The forwarded clock runs all the time, and a lane that is not sending
  // keeps the frame bit low. Data changes a quarter period before each edge.
  task automatic lane_process(input int net, input realtime phase);
    realtime     next_edge;
    bit          framed;
    logic [23:0] word;

    next_edge = FCLK_PERIOD + phase;
    forever begin
      framed = lane_sending[net];
      word   = 24'($urandom);
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        #(next_edge - FCLK_PERIOD / 4.0 - $realtime);
        case (edge_index)
          0:       lane_data[net] = word[11:6];
          1:       lane_data[net] = word[5:0];
          2:       lane_data[net] = word[23:18];
          default: lane_data[net] = word[17:12];
        endcase
        if (!framed) begin
          lane_data[net] = 6'h0;
        end
        lane_frame[net] = framed && (edge_index == 0);
        #(FCLK_PERIOD / 4.0);
        lane_clock[net] = (edge_index % 2 == 0);
        next_edge += FCLK_PERIOD / 2.0;
      end
    end
  endtask

  initial lane_process(0, 0.37);
  initial lane_process(1, 1.29);

  // ===========================================================================
  // Register port
  // ===========================================================================
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    @(negedge ctl_clk);
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    do begin
      @(posedge ctl_clk);
    end while (!cfg_ack);
    value = cfg_rdata;
    @(negedge ctl_clk);
    cfg_req = 1'b0;
    do begin
      @(posedge ctl_clk);
    end while (cfg_ack);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    register_access(1'b1, address, data, value);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, 32'h0, value);
  endtask

  // ===========================================================================
  // Issue stream monitor
  // ===========================================================================
  // A sample is issued in the cycle in which it stands in the backlog output
  // register, which is the engine input (u_engine.in_valid, tagged by
  // u_engine.in_net). The monitor samples on the falling edge, half a cycle
  // after the flops that drive these signals.
  int unsigned cycle       = 0;
  bit          issued      = 1'b0;
  logic        last_net    = 1'b0;
  int unsigned last_cycle  = 0;
  int          run_issues  = 0;
  int          idle_cycles = 0;
  bit          marker_seen = 1'b0;
  bit          marker_self = 1'b0;
  logic        marker_net  = 1'b0;
  int          marker_idle = 0;

  int scenario = FULL_SLICE_END;
  int key_mode = KEY_NONE;
  int key_net  = -1;
  int switches = 0;
  int measured [SCENARIOS] = '{0, 0, 0, 0};
  int direct   [SCENARIOS] = '{0, 0, 0, 0};
  int longest  [SCENARIOS] = '{0, 0, 0, 0};
  int keys     [SCENARIOS] = '{0, 0, 0, 0};

  // The switch time is the issue-to-issue interval less the cycles in which
  // the outgoing network had no work between its last read request and the
  // switch marker. Those cycles are idle time ahead of cycle 0, and they are
  // zero when the outgoing network is served to the end of its slice.
  function automatic void record_switch(input logic outgoing, input logic incoming, input int interval,
                                        input int idle, input int run);
    bit key;
    int counted;

    switches++;
    counted = interval - idle;
    measured[scenario]++;
    if (idle == 0) begin
      direct[scenario]++;
    end
    if (counted > longest[scenario]) begin
      longest[scenario] = counted;
    end
    if (counted > SWITCH_TIME_LIMIT) begin
      fail($sformatf("%s: switch %s to %s took %0d cycles, limit %0d", scenario_name(scenario),
                     net_name(outgoing), net_name(incoming), counted, SWITCH_TIME_LIMIT));
    end

    case (key_mode)
      KEY_ANY:   key = 1'b1;
      KEY_FULL:  key = (run >= FULL_SLICE);
      KEY_EARLY: key = (run < FULL_SLICE);
      default:   key = 1'b0;
    endcase
    key &= (idle == 0) && (key_net < 0 || key_net == int'(outgoing));
    if (key) begin
      keys[scenario]++;
    end

    note($sformatf("switch %0d, %s: %s to %s, run %0d, interval %0d, idle %0d, counted %0d", switches,
                   scenario_name(scenario), net_name(outgoing), net_name(incoming), run, interval, idle,
                   counted));
  endfunction

  always @(negedge core_clk) begin : monitor
    logic       active;
    logic       issue_net;
    logic [1:0] backlog_valid;

    cycle++;
    if (dut.u_sequencer.reset) begin
      issued      = 1'b0;
      run_issues  = 0;
      idle_cycles = 0;
      marker_seen = 1'b0;
    end else begin
      active = dut.u_sequencer.active;

      // switch marker and idle cycles of the active network
      if (dut.u_sequencer.decide) begin
        if (dut.u_sequencer.resident) begin
          marker_seen = 1'b1;
          marker_self = (dut.u_sequencer.incoming == active);
          marker_net  = active;
          marker_idle = idle_cycles;
        end
        idle_cycles = 0;
      end else if (dut.u_sequencer.read_request[active]) begin
        idle_cycles = 0;
      end else if (!dut.u_sequencer.request_ready[active]) begin
        idle_cycles++;
      end

      // issue
      if (dut.u_engine.in_valid) begin
        issue_net     = dut.u_engine.in_net;
        backlog_valid = dut.u_sequencer.read_valid;
        if (backlog_valid != (2'b01 << issue_net)) begin
          fail($sformatf("issue tagged %s while the backlog outputs are %02b", net_name(issue_net),
                         backlog_valid));
        end
        if (issued && issue_net != last_net) begin
          if (!marker_seen || marker_self || marker_net != last_net) begin
            fail($sformatf("issues change from %s to %s without a switch marker from %s", net_name(last_net),
                           net_name(issue_net), net_name(last_net)));
          end
          record_switch(last_net, issue_net, int'(cycle - last_cycle), marker_seen ? marker_idle : 0,
                        run_issues);
          marker_seen = 1'b0;
        end
        if (issued && issue_net == last_net && cycle == last_cycle + 1) begin
          run_issues++;
        end else begin
          run_issues = 1;
        end
        issued     = 1'b1;
        last_net   = issue_net;
        last_cycle = cycle;
      end
    end
  end

  // ===========================================================================
  // Scenario steps
  // ===========================================================================
  int arm_switches = 0;
  int arm_keys     = 0;

  task automatic arm(input int mode, input int net);
    key_mode     = mode;
    key_net      = net;
    arm_switches = switches;
    arm_keys     = keys[scenario];
  endtask

  // Waits for key switches, giving up after switch_limit switches of any kind
  task automatic wait_switches(input int key_target, input int switch_limit);
    realtime deadline;
    deadline = $realtime + SWITCH_LIMIT_NS;
    while (keys[scenario] - arm_keys < key_target && switches - arm_switches < switch_limit
           && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (keys[scenario] - arm_keys < key_target) begin
      fail($sformatf("%s: %0d of %0d expected switches seen", scenario_name(scenario),
                     keys[scenario] - arm_keys, key_target));
    end
    key_mode = KEY_NONE;
  endtask

  // The engine serves faster than a lane fills, so a deep backlog is built
  // behind a held stream. Holding the stream takes about 8 us, until the
  // output buffer is full, and the backlog then grows at the lane rate.
  task automatic fill_backlog(input int net);
    logic [31:0] level;
    realtime     deadline;

    deadline          = $realtime + FILL_LIMIT_NS;
    stream_ready[net] = 1'b0;
    lane_sending[net] = 1'b1;
    do begin
      #(POLL_NS);
      read_register(net_reg(net, NET_BACKLOG_LEVEL), level);
    end while (int'(level) < FILL_LEVEL && $realtime < deadline);
    if (int'(level) < FILL_LEVEL) begin
      fail($sformatf("backlog %s holds %0d samples after the fill", net_name(net), level));
    end
    note($sformatf("backlog %s holds %0d samples", net_name(net), level));
  endtask

  // Network A runs a full slice from a deep backlog while lane B restarts
  task automatic full_slice_from_fill();
    fill_backlog(NET_A);
    @(negedge core_clk);
    lane_sending[NET_B] = 1'b1;
    stream_ready[NET_A] = 1'b1;
  endtask

  task automatic report_register(input string label);
    logic [31:0] value;
    read_register(REG_SWITCH_TIME_MAX, value);
    note($sformatf("SWITCH_TIME_MAX reads %0d %s", value, label));
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  task automatic finish_run();
    for (int index = 0; index < SCENARIOS; index++) begin
      $display("SCENARIO %-10s  switches %3d  longest %3d  served to the end %3d", scenario_name(index),
               measured[index], longest[index], direct[index]);
      if (direct[index] == 0) begin
        fail($sformatf("%s: no switch measured with the outgoing network served to the end",
                       scenario_name(index)));
      end
    end
    if (errors == 0) begin
      $display("SWITCH TIME PASS");
    end else begin
      $display("SWITCH TIME FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    fail("time limit reached");
    finish_run();
  end

  initial begin : stimulus
    logic active;

    // power-up reset, lane B held quiet for the first fill
    stream_ready = '{1'b0, 1'b1};
    #50;
    core_rst_n   = 1'b1;
    ctl_rst_n    = 1'b1;
    lane_reset_n = '{1'b1, 1'b1};
    #(5 * CTL_PERIOD);
    write_register(REG_BATCH_THRESHOLD, LOW_THRESHOLD);

    // full slice
    scenario = FULL_SLICE_END;
    arm(KEY_FULL, -1);
    full_slice_from_fill();
    wait_switches(1, 1);

    // Early end. The incoming network's lane pauses at its first issue, so
    // its slice ends when the backlog runs dry.
    scenario = EARLY_END;
    active   = last_net;
    arm(KEY_EARLY, int'(active));
    lane_sending[active] = 1'b0;
    #200;
    lane_sending[active] = 1'b1;
    wait_switches(1, 1);

    // Lane reset of the active network while it has work. The reset lands
    // about 100 cycles after the first issue of the slice, past the 64-cycle
    // minimum, because an earlier one would leave the network idle until the
    // switch is allowed.
    scenario = LANE_RESET;
    active   = last_net;
    arm(KEY_ANY, int'(active));
    #100;
    lane_reset_n[active] = 1'b0;
    #(MIN_LANE_RESET_NS + 10);
    lane_reset_n[active] = 1'b1;
    wait_switches(1, 1);
    #2000;
    report_register("before the core reset");

    // Core reset in traffic. Lane B stops first, so that network B has no
    // sample after the reset and the next fill of A runs alone.
    lane_sending[NET_B] = 1'b0;
    #200;
    scenario = CORE_RESET;
    arm(KEY_ANY, -1);
    stream_ready[NET_A] = 1'b0;
    core_rst_n          = 1'b0;
    #(MIN_CORE_RESET_NS + 10);
    core_rst_n          = 1'b1;
    #(5 * CTL_PERIOD);
    write_register(REG_BATCH_THRESHOLD, LOW_THRESHOLD);
    full_slice_from_fill();
    wait_switches(2, 2);
    #500;
    report_register("after the core reset");

    finish_run();
  end

endmodule

// -----------------------------------------------------------------------------
// dalkey_ddc_tb.sv : self-checking top-level testbench
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module dalkey_ddc_tb;

  import dalkey_ddc_tb_pkg::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================
  localparam int MAX_SAMPLES  = 8192;
  localparam int MAX_RECEIVED = 16384;
  localparam int MAX_EVENTS   = 32;
  localparam int MAX_WRITES   = 32;

  string test_name   = "workload";
  string cases_dir   = "tests/cases";
  real   core_period = 1.0;
  int    seed        = 1;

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
  // Verdict and random numbers
  // ===========================================================================
  string step   = "start";
  bit    failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random_word() % 32'd100000) / 100000.0;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ===========================================================================
  // Test vectors
  // ===========================================================================
  logic [23:0] input_sample    [2][MAX_SAMPLES];
  logic [63:0] expected_output [2][MAX_SAMPLES];
  int          input_count     [2] = '{0, 0};
  int          expected_count  [2] = '{0, 0};

  int          event_sample    [2][MAX_EVENTS];
  logic [7:0]  event_address   [2][MAX_EVENTS];
  logic [31:0] event_data      [2][MAX_EVENTS];
  int          event_count     [2] = '{0, 0};

  logic [7:0]  setup_address   [2][MAX_WRITES];
  logic [31:0] setup_data      [2][MAX_WRITES];
  int          setup_count     [2] = '{0, 0};
  string       case_name       [2] = '{"", ""};

  logic [23:0] file_inputs  [MAX_SAMPLES];
  logic [63:0] file_outputs [MAX_SAMPLES];
  logic [71:0] file_events  [MAX_EVENTS];
  logic [39:0] file_setup   [MAX_WRITES];
  logic [31:0] file_lengths [4];

  // A network may run the other lane's stream of a case, with that lane's
  // register values moved to its own base.
  task automatic load_case(input int net, input string name, input int source = -1);
    string      prefix;
    string      lane;
    int         index;
    logic [7:0] base;
    logic [7:0] source_base;
    if (source < 0) begin
      source = net;
    end
    prefix      = {cases_dir, "/", name};
    lane        = (source == 0) ? "_a" : "_b";
    base        = net_base(net);
    source_base = net_base(source);

    // lengths
    file_lengths = '{default: 32'h0};
    $readmemh({prefix, ".len.hex"}, file_lengths);
    input_count[net]    = int'(file_lengths[source]);
    expected_count[net] = int'(file_lengths[2 + source]);
    if (input_count[net] <= 0 || input_count[net] > MAX_SAMPLES || expected_count[net] <= 0 ||
        expected_count[net] > MAX_SAMPLES) begin
      fail($sformatf("case %s has unusable lengths %0d and %0d", name, input_count[net], expected_count[net]));
    end

    // samples and expected outputs
    $readmemh({prefix, lane, ".in.hex"}, file_inputs);
    $readmemh({prefix, lane, ".out.hex"}, file_outputs);
    for (index = 0; index < input_count[net]; index++) begin
      input_sample[net][index] = file_inputs[index];
    end
    for (index = 0; index < expected_count[net]; index++) begin
      expected_output[net][index] = file_outputs[index];
    end

    // mid-stream writes
    file_events = '{default: '1};
    $readmemh({prefix, lane, ".events.hex"}, file_events);
    event_count[net] = 0;
    for (index = 0; index < MAX_EVENTS && file_events[index] != '1; index++) begin
      event_sample[net][index]  = int'(file_events[index][71:40]);
      event_address[net][index] = file_events[index][39:32] - source_base + base;
      event_data[net][index]    = file_events[index][31:0];
      event_count[net]++;
    end

    // setup writes of this network
    file_setup = '{default: '1};
    $readmemh({prefix, ".cfg.hex"}, file_setup);
    setup_count[net] = 0;
    for (index = 0; index < MAX_WRITES && file_setup[index] != '1; index++) begin
      if (file_setup[index][39:32] < 8'h10) begin
        setup_address[net][setup_count[net]] = file_setup[index][39:32];
      end else if (file_setup[index][39:36] == source_base[7:4]) begin
        setup_address[net][setup_count[net]] = file_setup[index][39:32] - source_base + base;
      end else begin
        continue;
      end
      setup_data[net][setup_count[net]] = file_setup[index][31:0];
      setup_count[net]++;
    end
    if (setup_count[net] == 0) begin
      fail($sformatf("case %s has no register setup for network %s", name, net_name(net)));
    end
    case_name[net] = name;
  endtask

  function automatic int trigger_of(input int net, input int index);
    return int'(expected_output[net][index][63:32]);
  endfunction

  function automatic logic [31:0] setup_value(input int net, input logic [7:0] offset);
    for (int index = 0; index < setup_count[net]; index++) begin
      if (setup_address[net][index] == net_reg(net, offset)) begin
        return setup_data[net][index];
      end
    end
    return net_reset_value(offset);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  realtime lane_phase [2];
  realtime ctl_phase;
  bit      core_clock_held = 1'b0;

  // A held core clock finishes its high phase and stays low
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      if (core_clk || !core_clock_held) begin
        core_clk = ~core_clk;
      end
    end
  endtask

  task automatic run_ctl_clock();
    #(ctl_phase);
    forever begin
      ctl_clk = 1'b1;
      #(CTL_PERIOD / 2.0);
      ctl_clk = 1'b0;
      #(CTL_PERIOD / 2.0);
    end
  endtask

  // ===========================================================================
  // Lane drivers
  // ===========================================================================
  // Each lane process makes its own forwarded clock so that it can stop it
  // between samples. Data and frame change a quarter period before each edge.
  // A stop normally follows two full idle clock cycles, which the PHY must send
  // so that the last sample reaches the FIFO. An abrupt stop leaves them out.
  localparam int RESTART_IDLE_CYCLES = 6;
  localparam int STOP_IDLE_EDGES     = 4;

  bit      lane_running   [2] = '{1'b1, 1'b1};
  bit      lane_abrupt    [2] = '{1'b0, 1'b0};
  bit      lane_stopped   [2] = '{1'b0, 1'b0};
  bit      lane_hold      [2] = '{1'b0, 1'b0};
  bit      lane_in_sample [2] = '{1'b0, 1'b0};
  int      send_next      [2] = '{0, 0};
  int      send_limit     [2] = '{0, 0};
  int      gap_cycles     [2] = '{0, 0};
  bit      probe_armed    [2] = '{1'b0, 1'b0};
  realtime probe_after    [2] = '{0.0, 0.0};
  int      fault_request  [2] = '{0, 0};
  realtime sent_time      [2][MAX_SAMPLES];

  task automatic lane_process(input int net);
    realtime     half;
    realtime     quarter;
    realtime     next_edge;
    bit          rising;
    int          edge_index;
    int          idle_left;
    int          idle_edges;
    int          fault;
    int          position;
    logic [23:0] word;

    half       = FCLK_PERIOD / 2.0;
    quarter    = FCLK_PERIOD / 4.0;
    next_edge  = lane_phase[net];
    rising     = 1'b1;
    edge_index = -1;
    idle_left  = 0;
    idle_edges = 0;
    fault      = 0;
    position   = 0;
    word       = 24'h0;

    forever begin
      wait_until(next_edge - quarter);

      // stop only between samples
      if (rising && edge_index < 0 && !lane_running[net] &&
          (idle_edges >= STOP_IDLE_EDGES || lane_abrupt[net])) begin
        lane_data[net]    = 6'h0;
        lane_frame[net]   = 1'b0;
        lane_stopped[net] = 1'b1;
        while (!lane_running[net]) begin
          @(posedge core_clk);
        end
        #(random_real(0.0, 1.0));
        lane_stopped[net] = 1'b0;
        next_edge = $realtime + quarter;
        idle_left = RESTART_IDLE_CYCLES;
      end

      // next sample or idle
      if (rising && edge_index < 0 && lane_running[net]) begin
        fault = 0;
        if (probe_armed[net] && next_edge > probe_after[net]) begin
          probe_armed[net] = 1'b0;
          word       = input_sample[net][0];
          edge_index = 0;
        end else if (fault_request[net] != 0) begin
          fault              = fault_request[net];
          fault_request[net] = 0;
          word       = 24'(random_word());
          edge_index = 0;
        end else if (idle_left > 0) begin
          idle_left--;
        end else if (!lane_hold[net] && send_next[net] < send_limit[net]) begin
          position = send_next[net];
          word     = input_sample[net][position];
          sent_time[net][position] = next_edge;
          send_next[net]++;
          edge_index = 0;
          idle_left  = gap_cycles[net];
        end
      end

      // edge data, I high half first
      case (edge_index)
        0: begin
          lane_data[net]  = word[11:6];
          lane_frame[net] = 1'b1;
        end
        1: begin
          lane_data[net]  = word[5:0];
          lane_frame[net] = (fault == 1);
        end
        2: begin
          lane_data[net]  = word[23:18];
          lane_frame[net] = (fault == 2);
        end
        3: begin
          lane_data[net]  = word[17:12];
          lane_frame[net] = 1'b0;
        end
        default: begin
          lane_data[net]  = 6'(random_word());
          lane_frame[net] = 1'b0;
        end
      endcase
      lane_in_sample[net] = (edge_index >= 0);

      wait_until(next_edge);
      lane_clock[net] = rising;
      next_edge += half;
      rising = !rising;
      if (edge_index == 2 && fault == 2) begin
        // the early frame starts a sample of its own on this rising edge
        edge_index = 1;
        fault      = 0;
      end else if (edge_index >= 0) begin
        edge_index = (edge_index == 3) ? -1 : edge_index + 1;
        idle_edges = 0;
      end else begin
        idle_edges++;
      end
      lane_in_sample[net] = (edge_index >= 0);
    end
  endtask

  task automatic wait_lane_idle(input int net);
    while (!((lane_hold[net] || send_next[net] >= send_limit[net]) && !lane_in_sample[net])) begin
      @(posedge core_clk);
    end
    #(FCLK_PERIOD);
  endtask

  task automatic send_until(input int net, input int limit);
    send_limit[net] = limit;
    while (!(send_next[net] >= limit && !lane_in_sample[net])) begin
      @(posedge core_clk);
    end
    #(FCLK_PERIOD);
  endtask

  task automatic stop_lane_clock(input int net);
    lane_running[net] = 1'b0;
    while (!lane_stopped[net]) begin
      @(posedge core_clk);
    end
  endtask

  task automatic start_lane_clock(input int net);
    lane_running[net] = 1'b1;
    while (lane_stopped[net]) begin
      @(posedge core_clk);
    end
  endtask

  // ===========================================================================
  // Stream sinks
  // ===========================================================================
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_TRICKLE} ready_mode_t;

  ready_mode_t ready_mode    [2] = '{READY_ALWAYS, READY_ALWAYS};
  int          ready_percent [2] = '{100, 100};
  int          ready_period  [2] = '{1, 1};

  task automatic drive_ready(input int net);
    int count;
    count = 0;
    forever begin
      @(negedge core_clk);
      count++;
      case (ready_mode[net])
        READY_RANDOM:  stream_ready[net] = (random_range(0, 99) < ready_percent[net]);
        READY_LOW:     stream_ready[net] = 1'b0;
        READY_TRICKLE: stream_ready[net] = (count % ready_period[net] == 0);
        default:       stream_ready[net] = 1'b1;
      endcase
    end
  endtask

  logic [31:0] received_data  [2][MAX_RECEIVED];
  realtime     received_time  [2][MAX_RECEIVED];
  int          received_count [2] = '{0, 0};
  int          checked_count  [2] = '{0, 0};
  bit          hold_pending   [2] = '{1'b0, 1'b0};
  logic [31:0] held_data      [2] = '{32'h0, 32'h0};
  bit          streams_quiet      = 1'b0;
  int          core_reset_cycles  = 0;
  bit          powered_up         = 1'b0;

  // The core reset reaches the stream through its synchronizer, so tvalid may
  // still be high, and a sample taken, at the first three edges after it is
  // asserted. Before the first reset has reached the stream the outputs hold
  // the power-up state, so nothing taken then is a sample.
  localparam int TVALID_RESET_CYCLES = 3;

  function automatic void stream_cycle(input int net, input logic valid, input logic [31:0] data);
    if (core_reset_cycles > TVALID_RESET_CYCLES && valid) begin
      fail($sformatf("stream %s offers a sample during core reset", net_name(net)));
    end
    if (streams_quiet && valid) begin
      fail($sformatf("stream %s offers a sample while both lanes are stopped", net_name(net)));
    end
    if (hold_pending[net] && core_rst_n && (!valid || data != held_data[net])) begin
      fail($sformatf("stream %s withdrew or changed sample %08h before it was taken", net_name(net),
                     held_data[net]));
    end
    if (valid && stream_ready[net] && powered_up) begin
      if (received_count[net] >= MAX_RECEIVED) begin
        fail($sformatf("stream %s gave more samples than the testbench can hold", net_name(net)));
      end
      received_data[net][received_count[net]] = data;
      received_time[net][received_count[net]] = $realtime;
      received_count[net]++;
    end
    hold_pending[net] = valid && !stream_ready[net] && core_rst_n;
    held_data[net]    = data;
  endfunction

  always @(posedge core_clk) begin
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles > TVALID_RESET_CYCLES) begin
      powered_up = 1'b1;
    end
    stream_cycle(0, m_axis_a_tvalid, m_axis_a_tdata);
    stream_cycle(1, m_axis_b_tvalid, m_axis_b_tdata);
  end

  // ===========================================================================
  // Output checks
  // ===========================================================================
  int  expected_next   [2] = '{0, 0};
  int  trigger_base    [2] = '{0, 0};
  bit  latency_limited [2] = '{1'b1, 1'b1};
  int  latency_exempt  [2] = '{-1, -1};
  real worst_latency        = 0.0;

  // samples sent since the last network reset
  function automatic int network_sent(input int net);
    return send_next[net] - trigger_base[net];
  endfunction

  // expected outputs of the segment below `issued`
  function automatic int expected_through(input int net, input int issued);
    int last;
    last = expected_next[net];
    while (last < expected_count[net] && trigger_of(net, last) < issued &&
           (last == expected_next[net] || trigger_of(net, last) > trigger_of(net, last - 1))) begin
      last++;
    end
    return last - expected_next[net];
  endfunction

  function automatic void compare_outputs(input int net, input int count, input string label);
    int  expected_index;
    int  received_index;
    int  trigger;
    real latency;
    for (int k = 0; k < count; k++) begin
      expected_index = expected_next[net] + k;
      received_index = checked_count[net] + k;
      trigger        = trigger_of(net, expected_index);
      if (received_data[net][received_index] != expected_output[net][expected_index][31:0]) begin
        fail($sformatf("%s: stream %s output %0d (case %s, trigger %0d) is Q %04h I %04h, expected Q %04h I %04h",
                       label, net_name(net), expected_index, case_name[net], trigger,
                       received_data[net][received_index][31:16], received_data[net][received_index][15:0],
                       expected_output[net][expected_index][31:16], expected_output[net][expected_index][15:0]));
      end
      if (trigger_base[net] + trigger >= send_next[net]) begin
        fail($sformatf("%s: expected output %0d of stream %s has trigger %0d, beyond the %0d samples sent",
                       label, expected_index, net_name(net), trigger, network_sent(net)));
      end
      latency = received_time[net][received_index] - sent_time[net][trigger_base[net] + trigger];
      if (latency_limited[net] && trigger_base[net] + trigger != latency_exempt[net]) begin
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency > LATENCY_LIMIT_NS) begin
          fail($sformatf("%s: stream %s output %0d (trigger %0d) left %0.1f ns after its sample", label,
                         net_name(net), expected_index, trigger, latency));
        end
      end
    end
    expected_next[net] += count;
    checked_count[net] += count;
  endfunction

  // all outputs below `issued` and nothing more
  function automatic void check_outputs(input int net, input int issued, input string label);
    int wanted;
    int got;
    wanted = expected_through(net, issued);
    got    = received_count[net] - checked_count[net];
    compare_outputs(net, (got < wanted) ? got : wanted, label);
    if (got < wanted) begin
      fail($sformatf("%s: stream %s gave %0d outputs for samples below %0d, expected %0d", label,
                     net_name(net), got, issued, wanted));
    end
    if (got > wanted) begin
      fail($sformatf("%s: stream %s gave %0d outputs beyond those of samples below %0d", label,
                     net_name(net), got - wanted, issued));
    end
  endfunction

  // outputs received before a core reset
  function automatic void check_received_prefix(input int net, input string label);
    int wanted;
    int got;
    wanted = expected_through(net, network_sent(net));
    got    = received_count[net] - checked_count[net];
    if (got > wanted) begin
      fail($sformatf("%s: stream %s gave %0d outputs, only %0d are possible", label, net_name(net), got,
                     wanted));
    end
    compare_outputs(net, got, label);
  endfunction

  // outputs below `issued`, later ones unchecked
  function automatic void check_outputs_before(input int net, input int issued, input string label);
    int wanted;
    int got;
    wanted = expected_through(net, issued);
    got    = received_count[net] - checked_count[net];
    if (got < wanted) begin
      fail($sformatf("%s: stream %s gave %0d outputs for samples below %0d, expected %0d", label,
                     net_name(net), got, issued, wanted));
    end
    compare_outputs(net, wanted, label);
  endfunction

  // first trigger at or after `from` among the unchecked outputs
  function automatic int next_trigger(input int net, input int from);
    for (int index = expected_next[net]; index < expected_count[net]; index++) begin
      if (trigger_of(net, index) >= from) begin
        return trigger_of(net, index);
      end
    end
    fail($sformatf("stream %s has no output triggered at or after sample %0d", net_name(net), from));
    return -1;
  endfunction

  task automatic wait_outputs(input int net, input int issued);
    int wanted;
    wanted = expected_through(net, issued);
    while (received_count[net] - checked_count[net] < wanted) begin
      @(posedge core_clk);
    end
  endtask

  function automatic void discard_outputs(input int net);
    checked_count[net] = received_count[net];
  endfunction

  // restart from the case's first sample
  function automatic void restart_stream(input int net);
    if (checked_count[net] != received_count[net]) begin
      fail($sformatf("stream %s restarted with %0d outputs unchecked", net_name(net),
                     received_count[net] - checked_count[net]));
    end
    received_count[net] = 0;
    checked_count[net]  = 0;
    expected_next[net]  = 0;
    trigger_base[net]   = 0;
    send_next[net]      = 0;
    send_limit[net]     = 0;
  endfunction

  // ===========================================================================
  // Register port
  // ===========================================================================
  bit          master_busy           = 1'b0;
  bit          master_abort          = 1'b0;
  int          master_phase          = 0;
  bit          master_read           = 1'b0;
  logic [31:0] rdata_held            = 32'h0;
  bit          rdata_free            = 1'b0;
  int          ctl_reset_cycles      = 0;
  int          core_reset_ctl_cycles = 0;

  // dropped is set when a ctl reset ends the request before its acknowledge
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 input bit immediate, output logic [31:0] value, output realtime ack_time,
                                 output bit dropped);
    while (master_busy) begin
      @(posedge ctl_clk);
    end
    master_busy = 1'b1;
    dropped     = 1'b0;
    value       = 32'h0;
    ack_time    = 0;
    if (!immediate) begin
      @(negedge ctl_clk);
    end
    cfg_write    = write;
    cfg_addr     = address;
    cfg_wdata    = write ? data : random_word();
    cfg_req      = 1'b1;
    master_read  = !write;
    master_phase = 1;
    do begin
      @(posedge ctl_clk);
    end while (!cfg_ack && !master_abort);
    if (master_abort) begin
      dropped = 1'b1;
    end else begin
      value    = cfg_rdata;
      ack_time = $realtime;
      @(negedge ctl_clk);
      cfg_req      = 1'b0;
      master_phase = 2;
      do begin
        @(posedge ctl_clk);
      end while (cfg_ack && !master_abort);
    end
    master_phase = 0;
    master_busy  = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    realtime     ack_time;
    bit          dropped;
    register_access(1'b1, address, data, 1'b0, value, ack_time, dropped);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    realtime ack_time;
    bit      dropped;
    register_access(1'b0, address, 32'h0, 1'b0, value, ack_time, dropped);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", label, address, value, expected));
    end
  endtask

  task automatic read_network(input int net, input logic [7:0] offset, output logic [31:0] value);
    read_register(net_reg(net, offset), value);
  endtask

  // register port protocol checks
  always @(posedge ctl_clk) begin
    ctl_reset_cycles      = ctl_rst_n ? 0 : ctl_reset_cycles + 1;
    core_reset_ctl_cycles = core_rst_n ? 0 : core_reset_ctl_cycles + 1;
    // Whether a core reset clears cfg_rdata is not specified, so the value is
    // taken again at the next read.
    if (!core_rst_n) begin
      rdata_free = 1'b1;
    end
    if (!ctl_rst_n) begin
      if (ctl_reset_cycles >= 4 && (cfg_ack || cfg_rdata != 32'h0)) begin
        fail($sformatf("cfg_ack %b, cfg_rdata %08h during ctl reset", cfg_ack, cfg_rdata));
      end
      rdata_held = 32'h0;
      rdata_free = !core_rst_n;
    end else begin
      if (core_reset_ctl_cycles >= 4 && cfg_ack) begin
        fail("cfg_ack high during core reset");
      end
      if (master_phase == 0 && cfg_ack) begin
        fail("cfg_ack high with no request open");
      end
      if (master_phase == 1 && master_read && cfg_ack) begin
        rdata_held = cfg_rdata;
        rdata_free = 1'b0;
      end else if (!rdata_free && cfg_rdata != rdata_held) begin
        fail($sformatf("cfg_rdata changed from %08h to %08h without a read", rdata_held, cfg_rdata));
      end
    end
  end

  // ===========================================================================
  // Network setup
  // ===========================================================================
  logic [1:0]  decimation_value     [2] = '{2'd0, 2'd0};
  int          freq_change_expected [2] = '{-1, -1};

  task automatic program_network(input int net);
    for (int index = 0; index < setup_count[net]; index++) begin
      write_register(setup_address[net][index], setup_data[net][index]);
      if (setup_address[net][index] == net_reg(net, NET_DECIMATION)) begin
        decimation_value[net] = setup_data[net][index][1:0];
      end
    end
    freq_change_expected[net] = 0;
  endtask

  task automatic wait_issued(input int net, input int count);
    logic [31:0] value;
    forever begin
      read_network(net, NET_SAMPLE_COUNT, value);
      if (int'(value) == count) begin
        break;
      end
      if (int'(value) > count) begin
        fail($sformatf("network %s issued %0d samples, only %0d were sent", net_name(net), value, count));
      end
      #100;
    end
  endtask

  // drain, then check
  task automatic drain_and_check(input int net, input string label);
    wait_lane_idle(net);
    wait_issued(net, network_sent(net));
    core_cycles(300);
    check_outputs(net, network_sent(net), label);
  endtask

  task automatic expect_status(input int net, input logic [31:0] expected, input string label);
    expect_register(net_reg(net, NET_STATUS), expected, {label, ", status ", net_name(net)});
  endtask

  task automatic expect_context_valid(input int net, input bit expected, input string label);
    logic [31:0] value;
    read_register(REG_CONTEXT_VALID, value);
    if (value[net] != expected) begin
      fail($sformatf("%s: CONTEXT_VALID %02b, network %s expected %b", label, value[1:0], net_name(net),
                     expected));
    end
  endtask

  task automatic check_switch_registers(input int minimum_count, input string label);
    logic [31:0] count;
    logic [31:0] longest;
    read_register(REG_SWITCH_COUNT, count);
    read_register(REG_SWITCH_TIME_MAX, longest);
    note($sformatf("%s: %0d context switches, longest %0d cycles", label, count, longest));
    if (int'(count) < minimum_count) begin
      fail($sformatf("%s: SWITCH_COUNT %0d, expected at least %0d", label, count, minimum_count));
    end
    if (longest > SWITCH_TIME_LIMIT || (count > 0 && longest == 0)) begin
      fail($sformatf("%s: SWITCH_TIME_MAX %0d, limit %0d", label, longest, SWITCH_TIME_LIMIT));
    end
  endtask

  task automatic check_frequency_change(input int net, input string label);
    if (freq_change_expected[net] >= 0) begin
      expect_register(net_reg(net, NET_FREQ_CHANGE_SAMPLE), freq_change_expected[net],
                      {label, ", FREQ_CHANGE_SAMPLE ", net_name(net)});
    end
  endtask

  // ===========================================================================
  // Streams with their mid-stream writes
  // ===========================================================================
  bit quiet_other_event [2][MAX_EVENTS] = '{'{default: 1'b0}, '{default: 1'b0}};

  task automatic apply_event(input int net, input int index);
    int          sample;
    int          other;
    logic [7:0]  address;
    logic [31:0] data;
    string       label;
    bit          first;
    sample  = event_sample[net][index];
    address = event_address[net][index];
    data    = event_data[net][index];
    other   = 1 - net;
    label   = $sformatf("event %0d of network %s", index, net_name(net));

    // Holding the other lane leaves this network as the one served at the write.
    if (quiet_other_event[net][index]) begin
      send_until(net, sample - 64);
      lane_hold[other] = 1'b1;
      wait_lane_idle(other);
      wait_issued(other, network_sent(other));
    end

    send_until(net, sample);
    drain_and_check(net, label);

    if (address == net_reg(net, NET_DECIMATION)) begin
      write_register(address, data);
      if (data[1:0] != decimation_value[net]) begin
        expect_register(net_reg(net, NET_RESET_SAMPLE_COUNT), sample - trigger_base[net],
                        {label, ", RESET_SAMPLE_COUNT"});
        expect_context_valid(net, 1'b0, label);
        expect_register(net_reg(net, NET_FREQ_CHANGE_SAMPLE), 0, {label, ", FREQ_CHANGE_SAMPLE"});
        trigger_base[net]         = sample;
        freq_change_expected[net] = 0;
      end
      decimation_value[net] = data[1:0];
    end else if (address == net_reg(net, NET_NCO_FREQ)) begin
      // The first frequency event of a stream is written twice and the last write must win.
      first = 1'b1;
      for (int earlier = 0; earlier < index; earlier++) begin
        first &= (event_address[net][earlier] != address);
      end
      if (first) begin
        write_register(address, data ^ 32'h3C3C_0F0F);
      end
      write_register(address, data);
      freq_change_expected[net] = sample - trigger_base[net];
    end else begin
      write_register(address, data);
    end
    lane_hold[other] = 1'b0;
  endtask

  task automatic run_stream(input int net, input int count, input string label);
    for (int index = 0; index < event_count[net]; index++) begin
      if (event_sample[net][index] >= send_next[net] && event_sample[net][index] < count) begin
        apply_event(net, index);
      end
    end
    send_until(net, count);
    drain_and_check(net, label);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic core_reset_pulse(input real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic ctl_reset_pulse(input real length);
    ctl_rst_n    = 1'b0;
    master_abort = 1'b1;
    cfg_req      = 1'b0;
    master_phase = 0;
    #(length);
    ctl_rst_n    = 1'b1;
    master_abort = 1'b0;
  endtask

  task automatic lane_reset_pulse(input int net, input real length);
    lane_reset_n[net] = 1'b0;
    #(length);
    lane_reset_n[net] = 1'b1;
  endtask

  // lane reset with the lane idle
  task automatic lane_reset_quiet(input int net);
    wait_lane_idle(net);
    lane_reset_pulse(net, MIN_LANE_RESET_NS + 10);
    #60;
    restart_stream(net);
    expect_register(net_reg(net, NET_FREQ_CHANGE_SAMPLE), 0, "FREQ_CHANGE_SAMPLE after a lane reset");
    freq_change_expected[net] = 0;
  endtask

  // core reset with both lanes idle
  task automatic core_reset_quiet();
    wait_lane_idle(0);
    wait_lane_idle(1);
    core_reset_pulse(MIN_CORE_RESET_NS + 10);
    #60;
    restart_stream(0);
    restart_stream(1);
  endtask

  // After a probe sample on the first edge after a reset, the network must have
  // taken it whole or not at all. Returns the number of samples taken.
  task automatic settle_probe(input int net, output int taken);
    logic [31:0] value;
    #200;
    do begin
      read_network(net, NET_BACKLOG_LEVEL, value);
    end while (value != 0);
    core_cycles(100);
    read_network(net, NET_SAMPLE_COUNT, value);
    if (value > 1) begin
      fail($sformatf("network %s took %0d samples from one probe", net_name(net), value));
    end
    taken = int'(value);
    read_network(net, NET_STATUS, value);
    if (value[1]) begin
      fail($sformatf("network %s reports a framing error after a probe at reset release", net_name(net)));
    end
    if (received_count[net] != checked_count[net]) begin
      fail($sformatf("stream %s gave an output for a single probe sample", net_name(net)));
    end
  endtask

  // Lane reset in mid-traffic. Samples issued before it complete and the rest
  // are cleared. A probe goes out on the first rising edge after the release,
  // and a second, quiet lane reset then restarts the network.
  task automatic lane_reset_in_traffic(input int net, input real length, input string label);
    logic [31:0] value;
    realtime     ack_time;
    bit          dropped;
    int          reset_count;
    int          taken;

    send_limit[net]   = send_next[net];
    lane_reset_n[net] = 1'b0;
    probe_after[net]  = $realtime + length;
    probe_armed[net]  = 1'b1;
    #(length);
    lane_reset_n[net] = 1'b1;

    // access in the first ctl cycle after the release
    register_access(1'b0, net_reg(net, NET_RESET_SAMPLE_COUNT), 32'h0, 1'b1, value, ack_time, dropped);
    reset_count = int'(value);
    if (reset_count > network_sent(net)) begin
      fail($sformatf("%s: RESET_SAMPLE_COUNT %0d with %0d samples sent", label, reset_count,
                     network_sent(net)));
    end
    note($sformatf("%s: reset after %0d of %0d samples sent", label, reset_count, network_sent(net)));

    wait_outputs(net, reset_count);
    core_cycles(300);
    check_outputs(net, reset_count, label);

    settle_probe(net, taken);
    lane_reset_quiet(net);
    expect_register(net_reg(net, NET_RESET_SAMPLE_COUNT), taken, {label, ", RESET_SAMPLE_COUNT after probe"});
    expect_register(net_reg(net, NET_SAMPLE_COUNT), 0, {label, ", SAMPLE_COUNT after lane reset"});
    expect_context_valid(net, 1'b0, label);
  endtask

  // core reset in mid-traffic
  task automatic core_reset_in_traffic(input real length, input string label);
    logic [31:0] value;
    realtime     ack_time;
    bit          dropped;
    int          taken [2];

    send_limit[0] = send_next[0];
    send_limit[1] = send_next[1];
    core_rst_n    = 1'b0;
    for (int net = 0; net < 2; net++) begin
      probe_after[net] = $realtime + length;
      probe_armed[net] = 1'b1;
    end
    #(length);
    core_rst_n = 1'b1;

    // A request held over the reset takes the first ctl cycle after the
    // release, and this read follows it.
    register_access(1'b0, net_reg(0, NET_NCO_FREQ), 32'h0, 1'b1, value, ack_time, dropped);
    if (value != 32'h0) begin
      fail($sformatf("%s: NCO_FREQ A reads %08h after core reset", label, value));
    end
    expect_register(net_reg(1, NET_TIMING_INTERVAL), net_reset_value(NET_TIMING_INTERVAL),
                    {label, ", TIMING_INTERVAL B after core reset"});
    for (int net = 0; net < 2; net++) begin
      check_received_prefix(net, label);
      discard_outputs(net);
    end
    for (int net = 0; net < 2; net++) begin
      settle_probe(net, taken[net]);
      lane_reset_quiet(net);
      expect_register(net_reg(net, NET_RESET_SAMPLE_COUNT), taken[net], {label, ", RESET_SAMPLE_COUNT after probe"});
    end
    expect_register(REG_CONTEXT_VALID, 0, {label, ", CONTEXT_VALID after core and lane resets"});
  endtask

  // ===========================================================================
  // Start of every run
  // ===========================================================================
  task automatic power_up();
    realtime start;
    step = "power-up";
    #(random_real(40.0, 50.0));
    start = $realtime;
    lane_reset_n[0] = 1'b1;
    #(random_real(0.0, 3.0));
    lane_reset_n[1] = 1'b1;
    #(random_real(0.0, 5.0));
    ctl_rst_n = 1'b1;
    #(random_real(0.0, 5.0));
    core_rst_n = 1'b1;
    wait_until(start + 100.0);
    if (cfg_ack || cfg_rdata != 32'h0) begin
      fail($sformatf("cfg_ack %b and cfg_rdata %08h after reset", cfg_ack, cfg_rdata));
    end
    expect_register(REG_ID, ID_VALUE, "power-up");
  endtask

  task automatic program_case(input string name);
    load_case(0, name);
    load_case(1, name);
    program_network(0);
    program_network(1);
  endtask

  task automatic stream_both(input int count_a, input int count_b, input string label);
    fork
      run_stream(0, count_a, {label, ", network A"});
      run_stream(1, count_b, {label, ", network B"});
    join
  endtask

  task automatic wait_sent(input int net, input int count);
    while (send_next[net] < count) begin
      @(posedge core_clk);
    end
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================
  task automatic test_workload();
    logic [31:0] status [2];
    logic [31:0] level;
    int          peak [2];
    real         interval;
    real         throughput;
    int          dropped;
    bit          sending;

    step = "workload setup";
    program_case("workload");

    step = "workload traffic";
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    sending = 1'b1;
    peak    = '{0, 0};
    fork
      begin
        stream_both(input_count[0], input_count[1], "workload");
        sending = 1'b0;
      end
      begin
        while (sending) begin
          for (int net = 0; net < 2; net++) begin
            read_network(net, NET_BACKLOG_LEVEL, level);
            if (int'(level) > peak[net]) begin
              peak[net] = int'(level);
            end
          end
          #500;
        end
      end
    join
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    note($sformatf("backlog peak seen by polling: A %0d, B %0d samples", peak[0], peak[1]));

    // throughput over each lane's sending interval
    step = "workload results";
    throughput = 0.0;
    dropped    = 0;
    for (int net = 0; net < 2; net++) begin
      read_network(net, NET_STATUS, status[net]);
      interval    = sent_time[net][input_count[net] - 1] - sent_time[net][0] + SAMPLE_PERIOD;
      throughput += 1000.0 * real'(input_count[net] - int'(status[net][31:16])) / interval;
      dropped    += int'(status[net][31:16]);
    end
    $display("FIGURE throughput_msps %0.2f", throughput);
    $display("FIGURE worst_latency_ns %0.1f", worst_latency);
    for (int net = 0; net < 2; net++) begin
      if (status[net] != 32'h0) begin
        fail($sformatf("STATUS %s is %08h after the workload", net_name(net), status[net]));
      end
      expect_register(net_reg(net, NET_SAMPLE_COUNT), input_count[net], "workload, SAMPLE_COUNT");
      expect_register(net_reg(net, NET_BACKLOG_LEVEL), 0, "workload, BACKLOG_LEVEL");
    end
    if (dropped != 0) begin
      fail($sformatf("%0d samples dropped in the workload", dropped));
    end
    check_switch_registers(1, "workload");
    expect_register(REG_CONTEXT_VALID, 32'h3, "workload, CONTEXT_VALID");
  endtask

  // ===========================================================================
  // Test: idle
  // ===========================================================================
  task automatic read_back_setup(input string label);
    for (int net = 0; net < 2; net++) begin
      for (int index = 0; index < setup_count[net]; index++) begin
        expect_register(setup_address[net][index], setup_data[net][index], label);
      end
      expect_register(net_reg(net, NET_STATUS), 0, label);
      expect_register(net_reg(net, NET_SAMPLE_COUNT), 0, label);
      expect_register(net_reg(net, NET_BACKLOG_LEVEL), 0, label);
    end
    expect_register(REG_ID, ID_VALUE, label);
    expect_register(REG_BATCH_THRESHOLD, BATCH_THRESHOLD_RESET, label);
  endtask

  task automatic test_idle();
    step = "idle setup";
    program_case("workload");
    stop_lane_clock(0);
    stop_lane_clock(1);
    read_back_setup("idle, before");

    step = "idle window";
    streams_quiet = 1'b1;
    #200;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    #4000;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    #200;

    step = "idle read-back";
    read_back_setup("idle, after");
    expect_register(REG_SWITCH_COUNT, 0, "idle, SWITCH_COUNT");
    streams_quiet = 1'b0;
  endtask

  // ===========================================================================
  // Test: decimation
  // ===========================================================================
  task automatic full_case(input string name);
    step = {name, " setup"};
    program_case(name);
    step = {name, " traffic"};
    stream_both(input_count[0], input_count[1], name);
    for (int net = 0; net < 2; net++) begin
      expect_status(net, 0, name);
      expect_register(net_reg(net, NET_SAMPLE_COUNT), input_count[net], {name, ", SAMPLE_COUNT"});
    end
    check_switch_registers(1, name);
  endtask

  task automatic test_decimation();
    full_case("decimation8");
    core_reset_quiet();
    full_case("saturate");
    core_reset_quiet();
    full_case("interval_limits");
  endtask

  // ===========================================================================
  // Test: backpressure
  // ===========================================================================
  // The stream of `net` is held off with its lane at full rate until the
  // backlog overflows, and the lane then stops. The backlog keeps its oldest
  // 1,024 samples and counts the newer ones as dropped.
  task automatic overflow_held_stream(input int net, output int stored_end);
    logic [31:0] value;
    logic [31:0] status;
    int          issued;
    int          dropped;
    string       label;

    label = {"backpressure overflow, network ", net_name(net)};
    latency_limited[net] = 1'b0;
    ready_mode[net]      = READY_LOW;
    send_limit[net]      = input_count[net];
    do begin
      #500;
      read_network(net, NET_STATUS, status);
      if (send_next[net] >= input_count[net] && !status[0]) begin
        fail({label, ": no overflow with the stream held off"});
      end
    end while (!status[0]);
    send_until(net, send_next[net] + 40);
    send_limit[net] = send_next[net];
    core_cycles(200);

    read_network(net, NET_SAMPLE_COUNT, value);
    issued = int'(value);
    #500;
    expect_register(net_reg(net, NET_SAMPLE_COUNT), issued, {label, ", SAMPLE_COUNT while held off"});
    expect_register(net_reg(net, NET_BACKLOG_LEVEL), BACKLOG_SAMPLES, {label, ", BACKLOG_LEVEL"});
    stored_end = issued + BACKLOG_SAMPLES;
    dropped    = network_sent(net) - stored_end;
    expect_status(net, (32'(dropped) << 16) | STATUS_OVERFLOW, label);
    note($sformatf("%s: issued %0d, stored to %0d, dropped %0d", label, issued, stored_end, dropped));
  endtask

  task automatic test_backpressure();
    int stored_end;

    // A is held off with both lanes at full rate, and B must not lose a sample
    step = "backpressure overflow";
    program_case("pressure");
    send_limit[1] = input_count[1];
    overflow_held_stream(0, stored_end);

    step = "backpressure, network B";
    run_stream(1, input_count[1], "backpressure, network B");
    expect_status(1, 0, "backpressure, network B");

    // A is released slowly while B sends sparse samples with a batch threshold
    // of 1, so both take short slices with switches close together.
    step = "backpressure release";
    write_register(REG_BATCH_THRESHOLD, 1);
    lane_reset_quiet(1);
    gap_cycles[1]   = 30;
    ready_mode[0]   = READY_TRICKLE;
    ready_period[0] = 7;
    send_limit[1]   = input_count[1];
    wait_outputs(0, stored_end);
    send_limit[1] = send_next[1];
    core_cycles(500);
    check_outputs(0, stored_end, "backpressure release, network A");
    drain_and_check(1, "backpressure release, network B");
    gap_cycles[1] = 0;
    check_switch_registers(10, "backpressure release");
    write_register(net_reg(0, NET_STATUS), random_word());
    expect_status(0, 0, "backpressure, cleared");
    expect_status(1, 0, "backpressure release, network B");

    // random tready on both streams
    step = "backpressure random";
    write_register(REG_BATCH_THRESHOLD, BATCH_THRESHOLD_RESET);
    lane_reset_quiet(0);
    lane_reset_quiet(1);
    latency_limited = '{1'b0, 1'b0};
    ready_mode      = '{READY_RANDOM, READY_RANDOM};
    ready_percent   = '{30, 70};
    stream_both(800, 800, "backpressure random");
    expect_status(0, 0, "backpressure random");
    expect_status(1, 0, "backpressure random");

    // B held off with lane A's stream, while A runs its own
    step = "backpressure overflow, network B";
    ready_mode      = '{READY_ALWAYS, READY_ALWAYS};
    latency_limited = '{1'b1, 1'b1};
    load_case(1, "pressure", 0);
    lane_reset_quiet(0);
    lane_reset_quiet(1);
    program_network(1);
    send_limit[0] = input_count[0];
    overflow_held_stream(1, stored_end);
    ready_mode[1] = READY_ALWAYS;
    wait_outputs(1, stored_end);
    core_cycles(500);
    check_outputs(1, stored_end, "backpressure release, network B");
    drain_and_check(0, "backpressure overflow of B, network A");
    expect_status(0, 0, "backpressure overflow of B, network A");
    write_register(net_reg(1, NET_STATUS), random_word());
    expect_status(1, 0, "backpressure, STATUS B cleared");

    full_slice_of_b();
  endtask

  // B is released with a nearly full backlog while A runs at full rate. B's
  // lane keeps sending, so its work outlasts a slice by about 300 cycles, and
  // A must still be back within one slice and the switch of being ready.
  localparam int SLICE_CYCLES        = 1024;
  localparam int SLICE_GAP_MARGIN    = 100;
  // A full slice takes backlog reads in its counted cycles 22 to 1,023, so it
  // issues exactly 1,002 samples while the network keeps its work.
  localparam int SLICE_FIRST_READ    = 22;
  localparam int SLICE_SAMPLES       = SLICE_CYCLES - SLICE_FIRST_READ;
  localparam int FULL_SLICE_START    = 800;
  localparam int FULL_SLICE_RELEASE  = 960;

  task automatic wait_backlog(input int net, input int level, input string label);
    logic [31:0] value;
    do begin
      read_network(net, NET_BACKLOG_LEVEL, value);
      if (int'(value) < level && send_next[net] >= send_limit[net]) begin
        fail($sformatf("%s: backlog %s stopped at %0d samples", label, net_name(net), value));
      end
    end while (int'(value) < level);
  endtask

  task automatic full_slice_of_b();
    logic [31:0] level;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] count_check;
    realtime     release_time;
    realtime     gap_start;
    realtime     gap;
    int          seen;
    string       label;

    // B fills its output buffer and backlog from lane A's stream
    step  = "full slice of B";
    label = "full slice of B";
    lane_reset_quiet(0);
    lane_reset_quiet(1);
    latency_limited = '{1'b1, 1'b0};
    ready_mode[1]   = READY_LOW;
    send_limit[1]   = input_count[1];
    wait_backlog(1, FULL_SLICE_START, label);

    // A is served before B comes back
    send_limit[0] = input_count[0];
    wait_backlog(1, FULL_SLICE_RELEASE, label);
    if (received_count[0] == 0) begin
      fail({label, ": network A not served before the release of B"});
    end

    // B's slice shows as the longest pause in A's stream
    read_network(1, NET_SAMPLE_COUNT, count_before);
    ready_mode[1] = READY_ALWAYS;
    release_time  = $realtime;
    seen          = received_count[0];
    gap_start     = $realtime;
    gap           = 0.0;
    while (gap < 500.0 * core_period) begin
      @(posedge core_clk);
      if (received_count[0] != seen) begin
        seen      = received_count[0];
        gap_start = received_time[0][seen - 1];
      end else begin
        gap = $realtime - gap_start;
      end
      if ($realtime - release_time > 3000.0 * core_period) begin
        fail({label, ": stream A never paused for a slice of B"});
        break;
      end
    end
    while (received_count[0] == seen) begin
      @(posedge core_clk);
    end
    read_network(1, NET_SAMPLE_COUNT, count_after);
    read_network(1, NET_BACKLOG_LEVEL, level);
    read_network(1, NET_SAMPLE_COUNT, count_check);
    gap = received_time[0][seen] - gap_start;
    note($sformatf("%s: stream A paused %0d cycles, B issued %0d samples, backlog B %0d samples after", label,
                   int'(gap / core_period), count_after - count_before, level));
    if (gap > real'(SLICE_CYCLES + SLICE_GAP_MARGIN) * core_period) begin
      fail($sformatf("%s: stream A paused %0.0f cycles while ready, limit %0d", label, gap / core_period,
                     SLICE_CYCLES + SLICE_GAP_MARGIN));
    end
    if (count_check != count_after) begin
      fail({label, ": SAMPLE_COUNT B moved while A was served"});
    end
    if (int'(count_after - count_before) != SLICE_SAMPLES) begin
      fail($sformatf("%s: B issued %0d samples in one full slice while A was ready, expected %0d", label,
                     count_after - count_before, SLICE_SAMPLES));
    end
    if (level == 0) begin
      fail({label, ": backlog B was empty when A came back, so the slice was not cut at its limit"});
    end

    // both drain bit-exact
    drain_and_check(0, {label, ", network A"});
    drain_and_check(1, {label, ", network B"});
    expect_status(0, 0, label);
    expect_status(1, 0, label);
    latency_limited[1] = 1'b1;
  endtask

  // ===========================================================================
  // Test: registers
  // ===========================================================================
  logic [7:0] unmapped_address [12] = '{8'h05, 8'h08, 8'h0F, 8'h1B, 8'h1E, 8'h1F, 8'h2B, 8'h2F, 8'h30,
                                        8'h7F, 8'hA0, 8'hFF};

  task automatic check_reset_values(input string label);
    for (int address = 0; address < 5; address++) begin
      expect_register(8'(address), common_reset_value(8'(address)), label);
    end
    for (int net = 0; net < 2; net++) begin
      for (int offset = 0; offset < NET_REGISTERS; offset++) begin
        expect_register(net_reg(net, 8'(offset)), net_reset_value(8'(offset)), label);
      end
    end
  endtask

  task automatic test_register_map();
    logic [31:0] pattern;
    logic [31:0] written [2][6];

    step = "reset values";
    check_reset_values("reset value");

    step = "unmapped addresses";
    foreach (unmapped_address[index]) begin
      write_register(unmapped_address[index], random_word() | 32'h1);
      expect_register(unmapped_address[index], 0, "unmapped address");
    end

    // Read back only after all writes, so that any aliasing shows.
    step = "read/write registers";
    for (int round = 0; round < 3; round++) begin
      pattern = (round == 0) ? 32'hFFFF_FFFF : 32'h0;
      write_register(REG_BATCH_THRESHOLD, (round == 2) ? 32'h0000_0555 : pattern);
      for (int net = 0; net < 2; net++) begin
        for (int offset = 0; offset < 6; offset++) begin
          if (round == 2) begin
            pattern = random_word();
          end
          write_register(net_reg(net, 8'(offset)), pattern);
          written[net][offset] = pattern & net_write_mask(8'(offset));
        end
      end
      expect_register(REG_BATCH_THRESHOLD, (round == 0) ? 32'h7FF : ((round == 1) ? 32'h0 : 32'h555),
                      "BATCH_THRESHOLD");
      for (int net = 0; net < 2; net++) begin
        for (int offset = 0; offset < 6; offset++) begin
          expect_register(net_reg(net, 8'(offset)), written[net][offset], "read/write register");
        end
      end
    end

    step = "read-only registers";
    for (int address = 0; address < 5; address++) begin
      if (8'(address) != REG_BATCH_THRESHOLD) begin
        write_register(8'(address), random_word());
        expect_register(8'(address), common_reset_value(8'(address)), "read-only register");
      end
    end
    for (int net = 0; net < 2; net++) begin
      for (int offset = int'(NET_FREQ_CHANGE_SAMPLE); offset < NET_REGISTERS; offset++) begin
        write_register(net_reg(net, 8'(offset)), random_word());
        expect_register(net_reg(net, 8'(offset)), 0, "read-only register");
      end
      write_register(net_reg(net, NET_STATUS), random_word());
      expect_register(net_reg(net, NET_STATUS), 0, "STATUS");
    end

    access_with_core_clock_stopped();

    step = "core reset of the register bank";
    core_reset_quiet();
    check_reset_values("after core reset");
  endtask

  // A write and then a read are made with core_clk stopped. The core performs
  // them, so neither may be acknowledged before the clock restarts.
  localparam real CORE_STOP_NS = 300.0;

  task automatic access_with_core_clock_stopped();
    logic [31:0] value;
    realtime     ack_time;
    realtime     restart_time;
    bit          dropped;

    step = "register access with core_clk stopped";
    for (int round = 0; round < 2; round++) begin
      @(negedge core_clk);
      core_clock_held = 1'b1;
      fork
        register_access(round == 1 ? 1'b0 : 1'b1, round == 1 ? REG_ID : REG_BATCH_THRESHOLD, 32'd123, 1'b0,
                        value, ack_time, dropped);
        begin
          #(CORE_STOP_NS);
          restart_time    = $realtime;
          core_clock_held = 1'b0;
        end
      join
      if (ack_time < restart_time) begin
        fail($sformatf("%s: acknowledged at %0.1f ns, core_clk restarted at %0.1f ns", step, ack_time,
                       restart_time));
      end
    end
    if (value != ID_VALUE) begin
      fail($sformatf("%s: ID reads %08h", step, value));
    end
    expect_register(REG_BATCH_THRESHOLD, 123, step);
    write_register(REG_BATCH_THRESHOLD, BATCH_THRESHOLD_RESET);
  endtask

  // Network A runs with a wrong frequency, the register is then set right and
  // the network is reset by a decimation change and its undo. The stream after
  // that must run at the register value from the reset state.
  task automatic frequency_after_decimation_reset(input bit other_busy, input string label);
    logic [31:0] frequency;
    step = label;
    lane_reset_quiet(0);
    lane_reset_quiet(1);
    frequency = setup_value(0, NET_NCO_FREQ);
    write_register(net_reg(0, NET_NCO_FREQ), frequency ^ 32'h5A5A_5A5A);
    if (other_busy) begin
      send_limit[1] = input_count[1];
    end
    send_until(0, 120);
    wait_issued(0, 120);
    core_cycles(other_busy ? 800 : 200);
    discard_outputs(0);
    write_register(net_reg(0, NET_NCO_FREQ), frequency);
    write_register(net_reg(0, NET_DECIMATION), 32'h2);
    write_register(net_reg(0, NET_DECIMATION), setup_value(0, NET_DECIMATION));
    core_cycles(200);
    discard_outputs(0);
    restart_stream(0);
    run_stream(0, input_count[0], {label, ", network A"});
    if (other_busy) begin
      drain_and_check(1, {label, ", network B"});
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] frequency;
    int          issued;
    int          change_at;
    int          reset_count;

    test_register_map();

    // events case, with A served alone at its second frequency write
    step = "events";
    program_case("events");
    quiet_other_event[0][1] = 1'b1;
    stream_both(input_count[0], input_count[1], "events");
    for (int net = 0; net < 2; net++) begin
      expect_status(net, 0, "events");
      check_frequency_change(net, "events");
      expect_register(net_reg(net, NET_SAMPLE_COUNT), network_sent(net), "events, SAMPLE_COUNT");
    end
    check_switch_registers(1, "events");

    // frequency write in traffic
    step = "frequency write in traffic";
    load_case(0, "short_a");
    load_case(1, "short_a");
    lane_reset_quiet(0);
    lane_reset_quiet(1);
    program_network(0);
    program_network(1);
    send_limit[0] = input_count[0];
    send_limit[1] = input_count[1];
    change_at = random_range(150, 250);
    wait_sent(0, change_at);
    read_network(0, NET_SAMPLE_COUNT, value);
    issued    = int'(value);
    frequency = setup_value(0, NET_NCO_FREQ) + 32'h0100_0000;
    write_register(net_reg(0, NET_NCO_FREQ), frequency);
    wait_lane_idle(0);
    wait_issued(0, network_sent(0));
    read_network(0, NET_FREQ_CHANGE_SAMPLE, value);
    note($sformatf("frequency write in traffic: %0d issued before, FREQ_CHANGE_SAMPLE %0d", issued, value));
    if (int'(value) < issued || int'(value) > network_sent(0)) begin
      fail($sformatf("FREQ_CHANGE_SAMPLE %0d outside %0d to %0d", value, issued, network_sent(0)));
    end
    core_cycles(300);
    check_outputs_before(0, int'(value), "frequency write in traffic");
    discard_outputs(0);
    drain_and_check(1, "frequency write in traffic, network B");

    // decimation write in A's own slice, B idle
    step = "decimation write in traffic";
    write_register(net_reg(0, NET_NCO_FREQ), setup_value(0, NET_NCO_FREQ));
    lane_reset_quiet(0);
    lane_reset_quiet(1);
    send_limit[0] = input_count[0];
    change_at = random_range(100, 200);

    // A write of the unchanged frequency while A is served latches a sample
    // and moves no output.
    do begin
      #50;
      read_network(0, NET_SAMPLE_COUNT, value);
    end while (value == 0);
    issued = int'(value);
    write_register(net_reg(0, NET_NCO_FREQ), setup_value(0, NET_NCO_FREQ));
    if (change_at < send_next[0] + 30) begin
      change_at = send_next[0] + 30;
    end
    wait_sent(0, change_at);
    read_network(0, NET_FREQ_CHANGE_SAMPLE, value);
    if (int'(value) < issued || int'(value) > network_sent(0) || value == 0) begin
      fail($sformatf("FREQ_CHANGE_SAMPLE %0d outside %0d to %0d", value, issued, network_sent(0)));
    end

    write_register(net_reg(0, NET_DECIMATION), 32'h1);
    send_limit[0] = send_next[0];
    read_network(0, NET_RESET_SAMPLE_COUNT, value);
    reset_count = int'(value);
    expect_register(net_reg(0, NET_FREQ_CHANGE_SAMPLE), 0, "decimation write in traffic, FREQ_CHANGE_SAMPLE");
    note($sformatf("decimation write in traffic: reset after %0d samples", reset_count));
    if (reset_count > network_sent(0)) begin
      fail($sformatf("RESET_SAMPLE_COUNT %0d with %0d samples sent", reset_count, network_sent(0)));
    end
    expect_context_valid(0, 1'b0, "decimation write in traffic");
    wait_lane_idle(0);
    wait_issued(0, network_sent(0) - reset_count);
    core_cycles(300);
    check_outputs_before(0, reset_count, "decimation write in traffic");
    discard_outputs(0);
    write_register(net_reg(0, NET_DECIMATION), setup_value(0, NET_DECIMATION));
    restart_stream(0);
    run_stream(0, input_count[0], "after decimation change and undo");

    frequency_after_decimation_reset(1'b0, "frequency after reset, A served");
    frequency_after_decimation_reset(1'b1, "frequency after reset, A switched out");

    // framing errors and STATUS clear
    step = "status";
    fault_request[0] = 1;
    #100;
    expect_status(0, STATUS_FRAMING, "frame on a falling edge");
    expect_status(1, 0, "frame error on the other lane");
    write_register(net_reg(0, NET_STATUS), 32'h0);
    expect_status(0, 0, "STATUS cleared");
    fault_request[0] = 2;
    #100;
    expect_status(0, STATUS_FRAMING, "early frame");
    fault_request[1] = 1;
    #100;
    expect_status(1, STATUS_FRAMING, "frame on a falling edge, lane B");
    write_register(net_reg(1, NET_STATUS), 32'hFFFF_FFFF);
    expect_status(1, 0, "STATUS B cleared");
    expect_status(0, STATUS_FRAMING, "STATUS A kept");
    core_cycles(500);
    discard_outputs(0);
    discard_outputs(1);
  endtask

  // ===========================================================================
  // Test: resets alone in mid-traffic
  // ===========================================================================
  // Before the lane reset in traffic the network runs with a wrong frequency
  // that is then set right in the register, so the stream after a quiet lane
  // reset shows that the register value was taken.
  task automatic lane_reset_case(input int net, input bit other_busy, input string label);
    int other;
    int reset_at;
    other = 1 - net;

    step = {label, " setup"};
    load_case(net, "short_a");
    load_case(other, other_busy ? "workload" : "short_a");
    lane_reset_quiet(net);
    lane_reset_quiet(other);
    program_network(net);
    program_network(other);
    if (other_busy) begin
      send_limit[other] = input_count[other];
    end

    step = {label, ", wrong frequency"};
    write_register(net_reg(net, NET_NCO_FREQ), setup_value(net, NET_NCO_FREQ) + 32'h0800_0000);
    send_until(net, 100);
    wait_issued(net, 100);
    core_cycles(other_busy ? 800 : 200);
    discard_outputs(net);
    write_register(net_reg(net, NET_NCO_FREQ), setup_value(net, NET_NCO_FREQ));
    lane_reset_quiet(net);

    step = {label, ", in traffic"};
    send_limit[net] = input_count[net];
    reset_at = random_range(150, 300);
    wait_sent(net, reset_at);
    #(random_real(0.0, 8.0));
    lane_reset_in_traffic(net, random_real(MIN_LANE_RESET_NS, 25.0), label);

    step = {label, ", fresh stream"};
    load_case(net, "short_b");
    run_stream(net, input_count[net], {label, ", fresh stream"});
    expect_status(net, 0, label);
    if (other_busy) begin
      run_stream(other, input_count[other], {label, ", other network"});
      expect_status(other, 0, label);
    end
  endtask

  // In test mode each reset pin drives its logic without the synchronizers.
  // With the pins released the block must work as in function, and each pin
  // must still clear its own logic.
  task automatic test_mode_resets();
    step = "test mode";
    load_case(0, "short_b");
    load_case(1, "short_b");
    lane_reset_quiet(0);
    lane_reset_quiet(1);
    @(negedge ctl_clk);
    test_mode = 1'b1;
    program_network(0);
    program_network(1);
    stream_both(input_count[0], input_count[1], "test mode");
    expect_context_valid(0, 1'b1, "test mode");
    expect_context_valid(1, 1'b1, "test mode");

    step = "test mode, lane resets";
    for (int net = 0; net < 2; net++) begin
      lane_reset_pulse(net, MIN_LANE_RESET_NS);
      #60;
      restart_stream(net);
      expect_context_valid(net, 1'b0, step);
      expect_register(net_reg(net, NET_SAMPLE_COUNT), 0, step);
    end

    step = "test mode, ctl reset";
    write_register(REG_BATCH_THRESHOLD, 32'd99);
    expect_register(REG_BATCH_THRESHOLD, 99, step);
    ctl_reset_pulse(MIN_CTL_RESET_NS);
    if (cfg_rdata != 32'h0) begin
      fail($sformatf("%s: cfg_rdata %08h after the reset", step, cfg_rdata));
    end

    step = "test mode, core reset";
    core_reset_pulse(MIN_CORE_RESET_NS);
    #20;
    expect_register(REG_BATCH_THRESHOLD, BATCH_THRESHOLD_RESET, step);
    expect_register(net_reg(1, NET_DECIMATION), 0, step);

    @(negedge ctl_clk);
    test_mode = 1'b0;
    core_reset_quiet();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    realtime     ack_time;
    bit          dropped;
    int          reset_at;

    lane_reset_case(0, 1'b1, "lane A reset, B busy");
    lane_reset_case(1, 1'b1, "lane B reset, A busy");
    lane_reset_case(0, 1'b0, "lane A reset, B idle");

    // The write open at the ctl reset goes to BATCH_THRESHOLD, because the core
    // may already have performed it and the threshold changes no output.
    step = "ctl reset in traffic";
    load_case(0, "short_a");
    load_case(1, "short_a");
    lane_reset_quiet(0);
    lane_reset_quiet(1);
    program_network(0);
    program_network(1);
    send_limit[0] = input_count[0];
    send_limit[1] = input_count[1];
    wait_sent(0, 150);
    fork
      register_access(1'b1, REG_BATCH_THRESHOLD, 32'd200, 1'b0, value, ack_time, dropped);
      begin
        @(posedge cfg_req);
        #(random_real(2.0, 25.0));
        ctl_reset_pulse(MIN_CTL_RESET_NS);
      end
    join
    if (!dropped) begin
      fail("the write open at the ctl reset was acknowledged");
    end
    register_access(1'b1, REG_BATCH_THRESHOLD, 32'd200, 1'b1, value, ack_time, dropped);
    expect_register(REG_BATCH_THRESHOLD, 200, "ctl reset in traffic");
    run_stream(0, input_count[0], "ctl reset in traffic, network A");
    run_stream(1, input_count[1], "ctl reset in traffic, network B");
    write_register(REG_BATCH_THRESHOLD, BATCH_THRESHOLD_RESET);

    // core reset in traffic with a write open
    step = "core reset in traffic";
    lane_reset_quiet(0);
    lane_reset_quiet(1);
    send_limit[0] = input_count[0];
    send_limit[1] = input_count[1];
    reset_at = random_range(120, 250);
    wait_sent(1, reset_at);
    fork
      register_access(1'b1, REG_BATCH_THRESHOLD, 32'd300, 1'b0, value, ack_time, dropped);
      begin
        @(posedge cfg_req);
        #(random_real(1.0, 12.0));
        core_reset_in_traffic(MIN_CORE_RESET_NS, "core reset in traffic");
      end
    join
    step = "core reset in traffic, after";
    expect_register(REG_BATCH_THRESHOLD, 300, "write held over the core reset");
    write_register(REG_BATCH_THRESHOLD, BATCH_THRESHOLD_RESET);
    program_network(0);
    program_network(1);
    stream_both(input_count[0], input_count[1], "after core reset");
    expect_status(0, 0, "after core reset");
    expect_status(1, 0, "after core reset");

    test_mode_resets();
  endtask

  // ===========================================================================
  // Test: resets at minimum length and in every cycle of a transfer
  // ===========================================================================
  // Reset offsets step by 3.7 ns from the rising request, which walks through
  // every ctl and core cycle of an access and past its acknowledge.
  localparam int  TRANSFER_POSITIONS = 40;
  localparam real TRANSFER_STEP_NS   = 3.7;

  // Core reset at a sweep of offsets into a register write. A write whose
  // acknowledge came after the release was held over the reset and must be in
  // the register. One acknowledged before the release was wiped by the reset.
  task automatic core_reset_sweep();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] expected;
    logic [7:0]  address;
    logic [31:0] id_value;
    realtime     ack_time;
    realtime     id_ack_time;
    realtime     raised;
    realtime     asserted;
    realtime     released;
    bit          dropped;
    bit          id_dropped;
    real         length;

    for (int position = 0; position < TRANSFER_POSITIONS; position++) begin
      step     = $sformatf("core reset sweep %0d", position);
      address  = net_reg(position % 2, NET_AGC_TARGET);
      pattern  = 32'h100 | 32'(position);
      length   = (position % 2 == 0) ? real'(MIN_CORE_RESET_NS) : random_real(MIN_CORE_RESET_NS, 45.0);
      released = 0.0;
      fork
        register_access(1'b1, address, pattern, 1'b0, value, ack_time, dropped);
        begin
          @(posedge cfg_req);
          raised = $realtime;
          #(TRANSFER_STEP_NS * position + random_real(0.0, 0.9));
          asserted = $realtime;
          core_reset_pulse(length);
          released = $realtime;
          if (master_phase == 0) begin
            register_access(1'b0, REG_ID, 32'h0, 1'b1, id_value, id_ack_time, id_dropped);
            if (id_value != ID_VALUE) begin
              fail($sformatf("%s: ID reads %08h in the first cycle after the release", step, id_value));
            end
          end
        end
      join
      expected = (ack_time > released) ? pattern : net_reset_value(NET_AGC_TARGET);
      read_register(address, value);
      if (value != expected) begin
        fail($sformatf("%s: register %02h reads %08h, expected %08h (request at %0.1f ns, core reset %0.1f to %0.1f ns, acknowledge seen at %0.1f ns)",
                       step, address, value, expected, raised, asserted, released, ack_time));
      end
      expect_register(REG_BATCH_THRESHOLD, BATCH_THRESHOLD_RESET, step);
      expect_register(REG_SWITCH_COUNT, 0, step);
      write_register(address, net_reset_value(NET_AGC_TARGET));
    end
  endtask

  // ctl reset at a sweep of offsets into a read or write. A request that was
  // dropped is raised again in the first cycle after the release.
  task automatic ctl_reset_sweep();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] known [2];
    realtime     ack_time;
    bit          dropped;
    bit          write;
    int          net;
    logic [7:0]  address;

    known[0] = net_reset_value(NET_TIMING_INTERVAL);
    known[1] = known[0];
    for (int position = 0; position < TRANSFER_POSITIONS; position++) begin
      step    = $sformatf("ctl reset sweep %0d", position);
      net     = position % 2;
      write   = (position % 3 != 2);
      address = net_reg(net, NET_TIMING_INTERVAL);
      pattern = 32'h0040_0000 + 32'(position * 17);
      fork
        register_access(write, address, pattern, 1'b0, value, ack_time, dropped);
        begin
          @(posedge cfg_req);
          #(TRANSFER_STEP_NS * position + random_real(0.0, 0.9));
          ctl_reset_pulse((position % 2 == 0) ? real'(MIN_CTL_RESET_NS) : random_real(MIN_CTL_RESET_NS, 45.0));
        end
      join
      if (write) begin
        known[net] = pattern;
      end else if (!dropped && value != known[net]) begin
        fail($sformatf("%s: read of %02h returned %08h, expected %08h", step, address, value, known[net]));
      end

      // first ctl cycle after the release
      if (dropped) begin
        register_access(write, address, pattern, 1'b1, value, ack_time, dropped);
      end else begin
        register_access(1'b0, address, 32'h0, 1'b1, value, ack_time, dropped);
      end
      if (!write && value != known[net]) begin
        fail($sformatf("%s: read of %02h returned %08h, expected %08h", step, address, value, known[net]));
      end
      expect_register(address, known[net], step);
    end
  endtask

  // Lane reset of exactly the minimum length at offsets across one sample
  task automatic lane_reset_sweep(input int net, input int positions);
    int  reset_at;
    real offset;
    load_case(net, "short_a");
    lane_reset_quiet(net);
    program_network(net);
    for (int position = 0; position < positions; position++) begin
      step     = $sformatf("lane %s reset sweep %0d", net_name(net), position);
      reset_at = random_range(150, 300);
      send_limit[net] = input_count[net];
      wait_sent(net, reset_at);
      offset = SAMPLE_PERIOD * real'(position) / real'(positions);
      wait_until(sent_time[net][send_next[net] - 1] + offset);
      lane_reset_in_traffic(net, MIN_LANE_RESET_NS, step);
    end
    run_stream(net, input_count[net], {"lane ", net_name(net), " reset sweep, last stream"});
  endtask

  // All four resets at their minimum length, together or staggered, in
  // traffic with a write open. The resets start before the write can be
  // acknowledged, so the ctl reset drops it and it is raised again.
  task automatic all_resets(input bit staggered, input string label);
    logic [31:0] value;
    realtime     ack_time;
    bit          dropped;
    int          start_at;

    step = label;
    load_case(0, "short_a");
    load_case(1, "short_a");
    lane_reset_quiet(0);
    lane_reset_quiet(1);
    program_network(0);
    program_network(1);
    send_limit[0] = input_count[0];
    send_limit[1] = input_count[1];
    start_at = random_range(60, 200);
    wait_sent(0, start_at);
    fork
      register_access(1'b1, REG_BATCH_THRESHOLD, 32'd77, 1'b0, value, ack_time, dropped);
      begin
        @(posedge cfg_req);
        #(random_real(0.0, 10.0));
        send_limit[0] = send_next[0];
        send_limit[1] = send_next[1];
        fork
          begin
            #(staggered ? random_real(0.0, 10.0) : 0.0);
            core_reset_pulse(MIN_CORE_RESET_NS);
          end
          begin
            #(staggered ? random_real(0.0, 10.0) : 0.0);
            ctl_reset_pulse(MIN_CTL_RESET_NS);
          end
          begin
            #(staggered ? random_real(0.0, 10.0) : 0.0);
            lane_reset_pulse(0, MIN_LANE_RESET_NS);
          end
          begin
            #(staggered ? random_real(0.0, 10.0) : 0.0);
            lane_reset_pulse(1, MIN_LANE_RESET_NS);
          end
        join
      end
    join
    if (!dropped) begin
      fail($sformatf("%s: the open write was acknowledged across a ctl reset", label));
    end
    register_access(1'b1, REG_BATCH_THRESHOLD, 32'd77, 1'b1, value, ack_time, dropped);
    expect_register(REG_BATCH_THRESHOLD, 77, {label, ", write raised again"});
    expect_register(REG_CONTEXT_VALID, 0, label);
    for (int net = 0; net < 2; net++) begin
      check_received_prefix(net, label);
      discard_outputs(net);
      expect_register(net_reg(net, NET_SAMPLE_COUNT), 0, label);
      expect_register(net_reg(net, NET_NCO_FREQ), 0, label);
    end
    write_register(REG_BATCH_THRESHOLD, BATCH_THRESHOLD_RESET);
    lane_reset_quiet(0);
    lane_reset_quiet(1);
    program_network(0);
    program_network(1);
    stream_both(input_count[0], input_count[1], {label, ", after"});
    expect_status(0, 0, label);
    expect_status(1, 0, label);
  endtask

  task automatic test_reset_timing();
    core_reset_sweep();
    ctl_reset_sweep();
    lane_reset_sweep(0, 8);
    lane_reset_sweep(1, 4);
    all_resets(1'b0, "all resets together");
    all_resets(1'b1, "all resets staggered");
  endtask

  // ===========================================================================
  // Test: lane clocks stopping
  // ===========================================================================
  task automatic pause_lane_clock(input int net, input int after, input real length);
    wait_sent(net, after);
    stop_lane_clock(net);
    #(length);
    start_lane_clock(net);
  endtask

  // The clock stops right after the last edge of a sample that makes an
  // output, so the sample waits in the deserializer for the whole stop. Its
  // output has no latency limit but must still be exact.
  task automatic abrupt_lane_stop(input int net, input int from, input real length);
    logic [31:0] value;
    int          last;
    last = trigger_base[net] + next_trigger(net, from - trigger_base[net]);
    wait_sent(net, last + 1);
    latency_exempt[net] = last;
    lane_abrupt[net]    = 1'b1;
    stop_lane_clock(net);
    lane_abrupt[net] = 1'b0;
    #(length);
    read_network(net, NET_SAMPLE_COUNT, value);
    note($sformatf("lane %s stopped abruptly after sample %0d, %0d samples issued", net_name(net), last,
                   value));
    start_lane_clock(net);
  endtask

  task automatic test_lane_clock();
    logic [31:0] value;
    int          reset_count;
    int          stop_at;

    step = "lane clocks stopping";
    program_case("workload");
    fork
      run_stream(0, input_count[0], "lane clocks stopping, network A");
      run_stream(1, input_count[1], "lane clocks stopping, network B");
      begin
        pause_lane_clock(0, 300, 150.0);
        pause_lane_clock(0, 900, random_real(400.0, 900.0));
        abrupt_lane_stop(0, 1200, LATENCY_LIMIT_NS + 300.0);
        pause_lane_clock(0, 1700, 1600.0);
        pause_lane_clock(0, 2500, random_real(20.0, 60.0));
      end
      begin
        pause_lane_clock(1, 600, random_real(200.0, 700.0));
        pause_lane_clock(1, 2000, 2500.0);
      end
    join
    expect_status(0, 0, "lane clocks stopping");
    expect_status(1, 0, "lane clocks stopping");
    latency_exempt[0] = -1;

    // lane reset with its clock stopped
    step = "lane reset with its clock stopped";
    lane_reset_quiet(0);
    send_limit[0] = 400;
    stop_at = random_range(150, 300);
    wait_sent(0, stop_at);
    send_limit[0] = send_next[0];
    stop_lane_clock(0);
    lane_reset_pulse(0, MIN_LANE_RESET_NS);
    read_network(0, NET_RESET_SAMPLE_COUNT, value);
    reset_count = int'(value);
    wait_outputs(0, reset_count);
    core_cycles(300);
    check_outputs(0, reset_count, "lane reset with its clock stopped");
    expect_register(net_reg(0, NET_SAMPLE_COUNT), 0, "lane reset with its clock stopped");
    #500;
    restart_stream(0);
    start_lane_clock(0);
    run_stream(0, 400, "after lane reset with its clock stopped");
    expect_status(0, 0, "after lane reset with its clock stopped");
  endtask

  // ===========================================================================
  // Test: switching
  // ===========================================================================
  // Stop a lane where its network has an odd number of outputs, so that the
  // packer holds half a word, which must still leave in time.
  task automatic stop_after_odd_output(input int net, input int from, input string label);
    int stop_at;
    stop_at = from;
    while ((expected_next[net] + expected_through(net, stop_at - trigger_base[net])) % 2 == 0) begin
      stop_at++;
    end
    send_until(net, stop_at);
    #(LATENCY_LIMIT_NS + 200.0);
    check_outputs(net, network_sent(net), label);
  endtask

  // Switch count bounds with BATCH_THRESHOLD 0 (used as 1) and both lanes at
  // full rate. The waiting network is ready once it holds one sample. The
  // active one starts its slice with about 20 samples, drains them at one a
  // cycle while it gains one per 4.07 cycles, and is empty well before the
  // 64-cycle minimum. Its slice then ends within a few cycles of the minimum,
  // so every slice is 64 to at most 80 cycles long. SWITCH_COUNT must rise by:
  //   at least overlap of both lanes / 80 cycles - 2
  //   at most  time between two reads / 64 cycles + 2
  localparam int FULL_RATE_SAMPLES   = 600;
  localparam int LONGEST_FULL_SLICE  = 80;
  localparam int SHORTEST_SLICE      = 64;
  localparam int SWITCH_READ_MARGIN  = 2;

  task automatic full_rate_switching();
    logic [31:0] value;
    logic [31:0] level [2];
    realtime     ack_time;
    bit          dropped;
    bit          sending;
    int          first_count;
    int          last_count;
    realtime     last_time;
    realtime     overlap_start;
    realtime     overlap_end;
    int          minimum;
    int          maximum;

    step = "full rate switching";
    lane_reset_quiet(0);
    lane_reset_quiet(1);
    read_register(REG_SWITCH_COUNT, value);
    first_count = int'(value);
    last_count  = first_count;
    last_time   = $realtime;
    sending     = 1'b1;
    fork
      begin
        stream_both(FULL_RATE_SAMPLES, FULL_RATE_SAMPLES, "full rate switching");
        sending = 1'b0;
      end
      while (sending) begin
        register_access(1'b0, REG_SWITCH_COUNT, 32'h0, 1'b0, value, ack_time, dropped);
        read_network(0, NET_BACKLOG_LEVEL, level[0]);
        read_network(1, NET_BACKLOG_LEVEL, level[1]);
        note($sformatf("full rate switching: SWITCH_COUNT %0d, backlog A %0d, B %0d", value, level[0],
                       level[1]));
        maximum = $rtoi((ack_time - last_time) / (core_period * SHORTEST_SLICE)) + SWITCH_READ_MARGIN;
        if (int'(value) - last_count > maximum) begin
          fail($sformatf("full rate switching: SWITCH_COUNT rose by %0d in %0.1f ns, at most %0d possible",
                         int'(value) - last_count, ack_time - last_time, maximum));
        end
        last_count = int'(value);
        last_time  = ack_time;
        #200;
      end
    join

    overlap_start = (sent_time[0][0] > sent_time[1][0]) ? sent_time[0][0] : sent_time[1][0];
    overlap_end   = sent_time[0][FULL_RATE_SAMPLES - 1];
    if (sent_time[1][FULL_RATE_SAMPLES - 1] < overlap_end) begin
      overlap_end = sent_time[1][FULL_RATE_SAMPLES - 1];
    end
    minimum = $rtoi((overlap_end - overlap_start) / (core_period * LONGEST_FULL_SLICE)) - SWITCH_READ_MARGIN;
    note($sformatf("full rate switching: lanes overlap for %0.1f ns", overlap_end - overlap_start));
    check_switch_registers(first_count + minimum, "full rate switching");
  endtask

  task automatic test_switching();
    logic [31:0] value;

    step = "first restore";
    program_case("phases");
    write_register(REG_BATCH_THRESHOLD, 0);
    expect_register(REG_BATCH_THRESHOLD, 0, "BATCH_THRESHOLD of 0");
    expect_register(REG_CONTEXT_VALID, 0, "before any switch");
    send_until(0, 24);
    wait_issued(0, 24);

    // one-sample slices at every decimation phase
    step = "one-sample slices";
    gap_cycles    = '{32, 32};
    send_limit[1] = 64;
    send_until(0, 88);
    wait_lane_idle(1);
    drain_and_check(0, "one-sample slices, network A");
    drain_and_check(1, "one-sample slices, network B");
    check_switch_registers(40, "one-sample slices");
    read_register(REG_CONTEXT_VALID, value);
    if (value[1:0] == 2'b00) begin
      fail("CONTEXT_VALID still clear after many switches");
    end

    // odd output count, then a lane stop
    step = "odd output count then lane stop";
    gap_cycles    = '{0, 0};
    send_limit[1] = input_count[1];
    stop_after_odd_output(0, 300, "odd output count, lane A stopped");
    send_limit[1] = send_next[1];
    drain_and_check(1, "odd output count, network B");
    send_limit[0] = input_count[0];
    stop_after_odd_output(1, send_next[1] + 150, "odd output count, lane B stopped");
    send_limit[0] = send_next[0];
    drain_and_check(0, "odd output count, network A");

    full_rate_switching();
    expect_status(0, 0, "switching");
    expect_status(1, 0, "switching");

    // core resets during context saves
    for (int round = 0; round < 3; round++) begin
      step = $sformatf("core reset during a save %0d", round);
      lane_reset_quiet(0);
      lane_reset_quiet(1);
      send_limit[0] = input_count[0];
      send_limit[1] = input_count[1];
      wait_sent(0, random_range(100, 300));
      #(random_real(0.0, 30.0));
      core_reset_in_traffic(random_real(MIN_CORE_RESET_NS, 40.0), step);
      program_network(0);
      program_network(1);
      write_register(REG_BATCH_THRESHOLD, 0);
      stream_both(300, 300, {step, ", after"});
    end
    check_switch_registers(5, "after core resets during saves");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  bit  configured  = 1'b0;
  real watchdog_ns = 0.0;

  initial begin
    while (!configured) begin
      #1;
    end
    fork
      run_core_clock();
      run_ctl_clock();
      lane_process(0);
      lane_process(1);
      drive_ready(0);
      drive_ready(1);
    join_none
  end

  // watchdog
  initial begin
    while (!configured) begin
      #1;
    end
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns, during %s", watchdog_ns, step));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    void'(random_word());
    lane_phase[0] = random_real(0.1, 2.0);
    lane_phase[1] = random_real(0.1, 2.0);
    ctl_phase     = random_real(0.1, 9.9);
    note($sformatf("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period));

    case (test_name)
      "workload":     watchdog_ns = 60000.0;
      "idle":         watchdog_ns = 30000.0;
      "decimation":   watchdog_ns = 60000.0;
      "backpressure": watchdog_ns = 100000.0;
      "registers":    watchdog_ns = 120000.0;
      "resets":       watchdog_ns = 150000.0;
      "reset_timing": watchdog_ns = 150000.0;
      "lane_clock":   watchdog_ns = 80000.0;
      "switching":    watchdog_ns = 100000.0;
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    configured = 1'b1;

    power_up();
    case (test_name)
      "workload":     test_workload();
      "idle":         test_idle();
      "decimation":   test_decimation();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "resets":       test_resets();
      "reset_timing": test_reset_timing();
      "lane_clock":   test_lane_clock();
      "switching":    test_switching();
      default:        fail("no test");
    endcase

    // no late outputs
    step = "end of run";
    core_cycles(500);
    for (int net = 0; net < 2; net++) begin
      if (received_count[net] != checked_count[net]) begin
        fail($sformatf("stream %s gave %0d outputs that no check expected", net_name(net),
                       received_count[net] - checked_count[net]));
      end
    end
    if (!failed) begin
      note($sformatf("worst latency %0.1f ns", worst_latency));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

// =============================================================================
// context_sequencer.sv : slice scheduling and context switching
// =============================================================================
module context_sequencer
  import ddc_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_context,
  input  logic                  reset,

  input  logic [1:0]            lane_reset,
  input  logic [1:0]            decimation_change,
  input  logic [1:0]            freq_write,
  input  logic [10:0]           batch_threshold,
  input  logic [1:0][31:0]      nco_freq,
  input  decimation_t [1:0]     decimation,
  input  logic [1:0][23:0]      timing_interval,

  output logic [1:0]            read_request,
  input  logic [1:0]            read_valid,
  input  lane_iq_t [1:0]        read_sample,
  input  logic [1:0][10:0]      backlog_level,
  input  logic [1:0]            backlog_not_empty,
  input  logic [1:0]            write_strobe,

  input  logic [1:0]            output_room,

  output logic                  in_valid,
  output logic                  in_net,
  output decimation_t           in_decimation,
  output lane_iq_t              in_sample,
  output logic                  freq_load,
  output logic [31:0]           freq_value,
  output logic                  ctx_load,
  output logic [4:0]            ctx_word,
  output logic [255:0]          ctx_restore,
  input  logic [255:0]          ctx_save,

  output logic [1:0]            context_valid,
  output logic [31:0]           switch_count,
  output logic [7:0]            switch_time_max,
  output logic [1:0][31:0]      freq_change_sample,
  output logic [1:0][31:0]      sample_count,
  output logic [1:0][31:0]      reset_sample_count,

  output logic                  reset_open,
  output logic                  engine_wake,
  output logic                  context_wake
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  // The step counter starts at the switch decision, three cycles before cycle
  // 0 of the wavefront, because a backlog read takes four cycles to issue.
  localparam int ISSUE_LATENCY   = 4;
  localparam int STEP_OFFSET     = ISSUE_LATENCY - 1;
  localparam int FIRST_REQUEST   = SWITCH_GAP - ISSUE_LATENCY + STEP_OFFSET;
  localparam int STEP_LIMIT      = 127;
  localparam int SLICE_CYCLES    = 1024;
  localparam int WAIT_CYCLES     = 512;

  // The engine gate stays open 64 cycles after an issue, past the last state
  // use at position 60, and 70 cycles after a switch decision, past the last
  // swap at cycle 63 (step 66).
  localparam int ISSUE_DRAIN     = 64;
  localparam int SWITCH_DRAIN    = 70;
  localparam int LAST_WORD       = CONTEXT_WORDS - 1;
  localparam int NCO_FREQUENCY   = 32;

  localparam logic [4:0] TIMING_WRITE_RESET = 5'(TIMING_DELAY);
  localparam logic [3:0] AGC_WRITE_RESET    = 4'(AGC_DELAY);

  function automatic logic restore_step(input logic [6:0] step);
    logic found;
    found = 1'b0;
    for (int word = 0; word < CONTEXT_WORDS; word++) begin
      if (int'(step) == swap_cycle(word) - RESTORE_LEAD + STEP_OFFSET) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic logic [4:0] restore_index(input logic [6:0] step);
    logic [4:0] found;
    found = '0;
    for (int word = 0; word < CONTEXT_WORDS; word++) begin
      if (int'(step) == swap_cycle(word) - RESTORE_LEAD + STEP_OFFSET) begin
        found = 5'(word);
      end
    end
    return found;
  endfunction

  // ---------------------------------------------------------------------------
  // Network resets
  // ---------------------------------------------------------------------------
  logic [1:0] lane_reset_seen;
  logic [1:0] network_reset;
  logic [1:0] reset_event;

  assign network_reset = lane_reset | decimation_change;
  assign reset_event   = (lane_reset & ~lane_reset_seen) | decimation_change;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_reset_seen <= '0;
    end else begin
      lane_reset_seen <= lane_reset;
    end
  end

  // ---------------------------------------------------------------------------
  // Scheduling state
  // ---------------------------------------------------------------------------
  logic        resident;
  logic        active;
  logic [6:0]  switch_step;
  logic [10:0] slice_count;
  logic [10:0] threshold;
  logic [1:0]  ready;
  logic [1:0]  waiting;
  logic [1:0][9:0] wait_count;
  logic [1:0]  reset_pending;
  logic [1:0]  save_ok;

  logic        other;
  logic [1:0]  has_work;
  logic [1:0]  request_ready;
  logic        active_work;
  logic        slice_over;
  logic        switch_allowed;
  logic        requests_open;
  logic        restart_active;
  logic        leave_active;
  logic        decide;
  logic        incoming;
  logic        serve;
  logic [6:0]  step_next;
  logic        self_switch;

  // Both terms are registers in their own units, so no path runs from the
  // backlog or output buffer counts through this decision
  assign has_work      = backlog_not_empty & output_room;
  assign request_ready = has_work & ~reset_pending & ~network_reset;

  assign other            = ~active;
  assign active_work      = request_ready[active];
  assign slice_over       = !active_work || slice_count[10];
  assign switch_allowed   = switch_step >= 7'(MIN_SLICE);
  assign requests_open    = switch_step >= 7'(FIRST_REQUEST);
  assign restart_active   = reset_pending[active] && !lane_reset[active] && has_work[active];
  assign leave_active     = ready[other] && (slice_over || reset_pending[active]);

  // A network reset in its own slice reloads reset values only once the
  // network has a sample again, so that configuration written after the reset
  // and before the traffic (TNOM among them) reaches the reset values.
  always_comb begin
    if (resident) begin
      decide   = switch_allowed && (leave_active || restart_active);
      incoming = leave_active ? other : active;
    end else begin
      decide   = switch_allowed && (has_work != 2'b00);
      incoming = has_work[NET_A] ? NET_A : NET_B;
    end
  end

  assign self_switch = resident && (incoming == active);

  // While the active network has work, a switch can only come from the end of
  // a full slice, so the request needs none of the rest of the decision. The
  // window flag (resident, this network active, first request slot reached)
  // is formed a cycle ahead, because active and the step count fan out across
  // the sequencer. A plain copy of active would be merged back into it.
  logic [1:0] request_window;
  logic       request_slice_end;

  always_ff @(posedge clk) begin
    for (int net = 0; net < 2; net++) begin
      if (reset) begin
        request_window[net] <= 1'b0;
      end else begin
        request_window[net] <= !decide && resident && (active == 1'(net))
                               && (step_next >= 7'(FIRST_REQUEST));
      end
    end
  end

  assign request_slice_end = switch_allowed && slice_count[10]
                             && ((request_window[NET_A] && ready[NET_B])
                                 || (request_window[NET_B] && ready[NET_A]));

  always_comb begin
    for (int net = 0; net < 2; net++) begin
      read_request[net] = request_window[net] && request_ready[net] && !request_slice_end;
    end
  end

  assign serve = read_request[NET_A] || read_request[NET_B];

  always_comb begin
    if (decide) begin
      step_next = 7'd1;
    end else if (switch_step != 7'(STEP_LIMIT)) begin
      step_next = switch_step + 7'd1;
    end else begin
      step_next = switch_step;
    end
  end

  // effective batch threshold
  always_ff @(posedge clk) begin
    if (reset) begin
      threshold <= 11'd256;
    end else if (batch_threshold == '0) begin
      threshold <= 11'd1;
    end else if (batch_threshold > 11'(SLICE_CYCLES)) begin
      threshold <= 11'(SLICE_CYCLES);
    end else begin
      threshold <= batch_threshold;
    end
  end

  // slices and switch steps
  always_ff @(posedge clk) begin
    if (reset) begin
      resident    <= 1'b0;
      active      <= NET_A;
      switch_step <= 7'(STEP_LIMIT);
      slice_count <= '0;
    end else begin
      switch_step <= step_next;
      if (decide) begin
        resident    <= 1'b1;
        active      <= incoming;
        slice_count <= '0;
      end else if (slice_over) begin
        slice_count <= '0;
      end else begin
        slice_count <= slice_count + 11'd1;
      end
    end
  end

  // readiness of the waiting network
  always_ff @(posedge clk) begin
    for (int net = 0; net < 2; net++) begin
      if (reset || lane_reset[net]) begin
        waiting[net]    <= 1'b0;
        wait_count[net] <= '0;
        ready[net]      <= 1'b0;
      end else begin
        ready[net] <= has_work[net] && ((backlog_level[net] >= threshold) || (wait_count[net] >= 10'(WAIT_CYCLES)));
        if (decide && (incoming == 1'(net))) begin
          waiting[net]    <= 1'b0;
          wait_count[net] <= '0;
        end else if (decide && resident && !self_switch && (active == 1'(net))) begin
          waiting[net]    <= backlog_not_empty[net];
          wait_count[net] <= '0;
        end else if (resident && (active == 1'(net))) begin
          waiting[net]    <= 1'b0;
          wait_count[net] <= '0;
        end else if (!waiting[net]) begin
          waiting[net]    <= write_strobe[net];
          wait_count[net] <= '0;
        end else if (!(wait_count[net] >= 10'(WAIT_CYCLES))) begin
          wait_count[net] <= wait_count[net] + 10'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Network reset and context-valid bookkeeping
  // ---------------------------------------------------------------------------
  logic [1:0] last_save;

  always_ff @(posedge clk) begin
    for (int net = 0; net < 2; net++) begin
      if (reset || network_reset[net]) begin
        reset_pending[net] <= 1'b1;
        save_ok[net]       <= 1'b0;
        context_valid[net] <= 1'b0;
      end else begin
        if (decide && (incoming == 1'(net))) begin
          reset_pending[net] <= 1'b0;
        end
        if (decide && !self_switch && resident && (active == 1'(net))) begin
          save_ok[net] <= !reset_pending[net];
        end
        if (last_save[net] && save_ok[net]) begin
          context_valid[net] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Switch parameters, held from the decision to the last trigger
  // ---------------------------------------------------------------------------
  // A switch may be decided three steps before the previous switch's last save
  // sets the context-valid bit, so a save that is still completing counts as
  // valid here. Its words reach the macro well before this switch reads them.
  logic switch_restore_net;
  logic switch_from_reset;
  logic switch_save;
  logic switch_save_net;

  always_ff @(posedge clk) begin
    if (reset) begin
      switch_restore_net <= NET_A;
      switch_from_reset  <= 1'b1;
      switch_save        <= 1'b0;
      switch_save_net    <= NET_A;
    end else if (decide) begin
      switch_restore_net <= incoming;
      switch_from_reset  <= reset_pending[incoming] || network_reset[incoming]
                            || !(context_valid[incoming] || save_ok[incoming]);
      switch_save        <= resident && !self_switch;
      switch_save_net    <= active;
    end
  end

  // ---------------------------------------------------------------------------
  // Word pipeline
  // ---------------------------------------------------------------------------
  // Stage 0 issues the restore read at swap_cycle - RESTORE_LEAD, stage 2
  // registers the select terms, stage 3 selects the restore word, stage 4
  // presents it, stage 5 is the swap and stage 6 captures the save.
  logic            trigger;
  logic            trigger_next;
  logic [4:0]      trigger_word;
  logic            restore_read;
  logic [6:1]      stage_valid;
  logic [6:1][4:0] stage_word;
  logic [2:1]      stage_restore_net;
  logic [2:1]      stage_from_reset;
  logic [6:1]      stage_save;
  logic [6:1]      stage_save_net;

  assign trigger      = restore_step(switch_step);
  assign trigger_next = restore_step(step_next);
  assign trigger_word = restore_index(switch_step);
  assign restore_read = trigger && !switch_from_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid       <= '0;
      stage_word        <= '0;
      stage_restore_net <= '0;
      stage_from_reset  <= '0;
      stage_save        <= '0;
      stage_save_net    <= '0;
    end else begin
      stage_valid       <= {stage_valid[5:1], trigger};
      stage_word        <= {stage_word[5:1], trigger_word};
      stage_restore_net <= {stage_restore_net[1], switch_restore_net};
      stage_from_reset  <= {stage_from_reset[1], switch_from_reset};
      stage_save        <= {stage_save[5:1], switch_save};
      stage_save_net    <= {stage_save_net[5:1], switch_save_net};
    end
  end

  always_comb begin
    last_save = '0;
    if (stage_valid[6] && stage_save[6] && (stage_word[6] == 5'(LAST_WORD))) begin
      last_save[stage_save_net[6]] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Context macros
  // ---------------------------------------------------------------------------
  logic [1:0]            macro_enable;
  logic [1:0]            macro_write;
  logic [1:0][5:0]       macro_address;
  logic [1:0][255:0]     macro_write_data;
  logic [1:0][255:0]     macro_read_data;
  logic [1:0][255:0]     restore_data;
  logic                  save_now;

  assign save_now = stage_valid[6] && stage_save[6];

  always_ff @(posedge clk_context) begin
    for (int net = 0; net < 2; net++) begin
      if (reset) begin
        macro_enable[net]  <= 1'b0;
        macro_write[net]   <= 1'b0;
        macro_address[net] <= '0;
      end else if (save_now && (stage_save_net[6] == 1'(net))) begin
        macro_enable[net]  <= 1'b1;
        macro_write[net]   <= 1'b1;
        macro_address[net] <= 6'(stage_word[6]);
      end else if (restore_read && (switch_restore_net == 1'(net))) begin
        macro_enable[net]  <= 1'b1;
        macro_write[net]   <= 1'b0;
        macro_address[net] <= 6'(trigger_word);
      end else begin
        macro_enable[net]  <= 1'b0;
        macro_write[net]   <= 1'b0;
      end
    end
  end

  // Save data is captured on every context clock, because only the write
  // enable decides whether it reaches a macro.
  always_ff @(posedge clk_context) begin
    macro_write_data[NET_A] <= ctx_save;
    macro_write_data[NET_B] <= ctx_save;
    restore_data[NET_A]     <= macro_read_data[NET_A];
    restore_data[NET_B]     <= macro_read_data[NET_B];
  end

  sram_64x256 u_context_a (
    .clk          (clk_context),
    .chip_enable  (macro_enable[NET_A]),
    .write_enable (macro_write[NET_A]),
    .address      (macro_address[NET_A]),
    .write_data   (macro_write_data[NET_A]),
    .read_data    (macro_read_data[NET_A])
  );

  sram_64x256 u_context_b (
    .clk          (clk_context),
    .chip_enable  (macro_enable[NET_B]),
    .write_enable (macro_write[NET_B]),
    .address      (macro_address[NET_B]),
    .write_data   (macro_write_data[NET_B]),
    .read_data    (macro_read_data[NET_B])
  );

  // ---------------------------------------------------------------------------
  // Restore select
  // ---------------------------------------------------------------------------
  // The terms are registered in stage 2 so that the 256-bit select in stage 3
  // has flops of its own and no shared network tag. A frequency write in the
  // stage 2 cycle is substituted too, because the register already holds it.
  logic [1:0]   freq_changed;
  logic [1:0]   capture_frequency;
  logic [23:0]  interval_clamped;
  logic         substitute;

  logic [1:0]   restore_take;
  logic         restore_farrow_reset;
  logic         restore_agc_reset;
  logic         restore_override;
  logic [31:0]  restore_frequency;
  logic [23:0]  restore_interval;
  logic [255:0] restore_word;

  always_comb begin
    capture_frequency = '0;
    if (stage_valid[2] && (stage_word[2] == 5'(WORD_NCO))) begin
      capture_frequency[stage_restore_net[2]] = 1'b1;
    end
  end

  assign substitute = stage_from_reset[2] || freq_changed[stage_restore_net[2]]
                      || freq_write[stage_restore_net[2]];

  always_comb begin
    interval_clamped = timing_interval[stage_restore_net[2]];
    if (interval_clamped[23]) begin
      interval_clamped = 24'h7F_FFFF;
    end else if (!interval_clamped[22]) begin
      interval_clamped = 24'h40_0000;
    end
  end

  always_ff @(posedge clk) begin
    for (int net = 0; net < 2; net++) begin
      restore_take[net] <= !stage_from_reset[2] && (stage_restore_net[2] == 1'(net));
    end
    restore_farrow_reset <= stage_from_reset[2] && (stage_word[2] == 5'(WORD_FARROW));
    restore_agc_reset    <= stage_from_reset[2] && (stage_word[2] == 5'(WORD_AGC));
    restore_override     <= (stage_word[2] == 5'(WORD_NCO)) && substitute;
    restore_frequency    <= nco_freq[stage_restore_net[2]];
    restore_interval     <= interval_clamped;
  end

  always_comb begin
    restore_word = ({256{restore_take[NET_A]}} & restore_data[NET_A])
                 | ({256{restore_take[NET_B]}} & restore_data[NET_B]);
    if (restore_farrow_reset) begin
      restore_word[F15_COUNTER  +: 24] = COUNTER_RESET;
      restore_word[F15_INTERVAL +: 24] = restore_interval;
      restore_word[F15_ERR_WR   +: 5]  = TIMING_WRITE_RESET;
    end
    if (restore_agc_reset) begin
      restore_word[F17_GAIN     +: 16] = GAIN_RESET;
      restore_word[F17_ERR_WR   +: 4]  = AGC_WRITE_RESET;
    end
    if (restore_override) begin
      restore_word[NCO_FREQUENCY +: 32] = restore_frequency;
    end
  end

  always_ff @(posedge clk_context) begin
    ctx_restore <= restore_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_load <= 1'b0;
      ctx_word <= '0;
    end else begin
      ctx_load <= stage_valid[3];
      ctx_word <= stage_word[3];
    end
  end

  // ---------------------------------------------------------------------------
  // Frequency changes
  // ---------------------------------------------------------------------------
  // A network is live from the cycle after its frequency field is taken for
  // the restore until its switch decision. A write while live goes to the NCO
  // at the next sample, any other write is substituted at the next restore.
  logic [1:0] frequency_live;
  logic [1:0] live_pending;
  logic [1:0] change_pending;
  logic [1:0] leaving;

  always_comb begin
    leaving = '0;
    if (decide && resident) begin
      leaving[active] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int net = 0; net < 2; net++) begin
      if (reset || leaving[net]) begin
        frequency_live[net] <= 1'b0;
      end else if (capture_frequency[net]) begin
        frequency_live[net] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int net = 0; net < 2; net++) begin
      if (reset || network_reset[net]) begin
        freq_changed[net]   <= 1'b0;
        live_pending[net]   <= 1'b0;
        change_pending[net] <= 1'b0;
      end else if (leaving[net]) begin
        freq_changed[net]   <= freq_changed[net] || live_pending[net] || freq_write[net];
        live_pending[net]   <= 1'b0;
      end else if (capture_frequency[net]) begin
        freq_changed[net]   <= 1'b0;
        change_pending[net] <= change_pending[net] || substitute || freq_write[net];
      end else if (read_request[net]) begin
        live_pending[net]   <= freq_write[net];
        change_pending[net] <= 1'b0;
      end else if (freq_write[net] && frequency_live[net]) begin
        live_pending[net]   <= 1'b1;
      end else if (freq_write[net]) begin
        freq_changed[net]   <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue alignment
  // ---------------------------------------------------------------------------
  localparam int ISSUE_STAGES = ISSUE_LATENCY - 1;

  logic [ISSUE_STAGES-1:0]        issue_valid;
  logic [ISSUE_STAGES-1:0]        issue_net;
  decimation_t [ISSUE_STAGES-1:0] issue_decimation;
  logic [ISSUE_STAGES-1:0]        issue_load;
  logic                           request_load;

  assign request_load = serve && live_pending[active];

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= '0;
      issue_load  <= '0;
      freq_load   <= 1'b0;
    end else begin
      issue_valid <= {issue_valid[ISSUE_STAGES-2:0], serve};
      issue_load  <= {issue_load[ISSUE_STAGES-2:0], request_load};
      freq_load   <= issue_load[ISSUE_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_net        <= '0;
      issue_decimation <= '0;
      in_net           <= 1'b0;
      in_decimation    <= '0;
    end else begin
      issue_net        <= {issue_net[ISSUE_STAGES-2:0], active};
      issue_decimation <= {issue_decimation[ISSUE_STAGES-2:0], decimation[active]};
      in_net           <= issue_net[ISSUE_STAGES-1];
      in_decimation    <= issue_decimation[ISSUE_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      freq_value <= nco_freq[active];
    end
  end

  // The backlog output registers are the issue register, and only one
  // network is requested in any cycle.
  assign in_valid  = read_valid[NET_A] || read_valid[NET_B];
  assign in_sample = read_sample[in_net];

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------
  // The counters take the request and switch pulses a cycle late, from
  // registers. A count read in that cycle is one short, and a network reset in
  // it adds the pending request to RESET_SAMPLE_COUNT.
  logic [1:0] counted_request;
  logic [1:0] change_capture;
  logic       counted_switch;
  logic       timed_switch;
  logic [7:0] timed_value;
  logic       timing_armed;
  logic [7:0] switch_time;

  assign switch_time = 8'(switch_step) + 8'(ISSUE_LATENCY - STEP_OFFSET);

  always_ff @(posedge clk) begin
    if (reset) begin
      counted_request <= '0;
      change_capture  <= '0;
      counted_switch  <= 1'b0;
      timed_switch    <= 1'b0;
    end else begin
      counted_request <= read_request;
      change_capture  <= read_request & (live_pending | change_pending);
      counted_switch  <= decide && resident;
      timed_switch    <= serve && timing_armed;
    end
  end

  always_ff @(posedge clk) begin
    timed_value <= switch_time;
  end

  always_ff @(posedge clk) begin
    for (int net = 0; net < 2; net++) begin
      if (reset) begin
        sample_count[net]       <= '0;
        reset_sample_count[net] <= '0;
        freq_change_sample[net] <= '0;
      end else if (network_reset[net]) begin
        sample_count[net]       <= '0;
        freq_change_sample[net] <= '0;
        if (reset_event[net]) begin
          reset_sample_count[net] <= sample_count[net] + 32'(counted_request[net]);
        end
      end else begin
        if (counted_request[net]) begin
          sample_count[net] <= sample_count[net] + 32'd1;
        end
        if (change_capture[net]) begin
          freq_change_sample[net] <= sample_count[net];
        end
      end
    end
  end

  // A switch is timed from cycle 0 to the first incoming sample only when
  // that network has a sample ready at the first slot the switch allows. A
  // later first sample waits for its lane, not for the switch.
  always_ff @(posedge clk) begin
    if (reset) begin
      switch_count    <= '0;
      switch_time_max <= '0;
      timing_armed    <= 1'b0;
    end else begin
      if (counted_switch) begin
        switch_count <= switch_count + 32'd1;
      end
      if (decide) begin
        timing_armed <= resident;
      end else if (requests_open) begin
        timing_armed <= 1'b0;
      end
      if (timed_switch && (timed_value > switch_time_max)) begin
        switch_time_max <= timed_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate wake terms
  // ---------------------------------------------------------------------------
  logic [6:0] engine_drain;
  logic       engine_event;
  logic       reset_delay;

  assign engine_event = issue_valid[ISSUE_STAGES-1] || decide;

  always_ff @(posedge clk) begin
    reset_delay <= reset;
    reset_open  <= reset || reset_delay;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_drain <= '0;
      engine_wake  <= 1'b0;
      context_wake <= 1'b0;
    end else begin
      if (decide) begin
        engine_drain <= 7'(SWITCH_DRAIN);
      end else if (issue_valid[ISSUE_STAGES-1] && (engine_drain < 7'(ISSUE_DRAIN))) begin
        engine_drain <= 7'(ISSUE_DRAIN);
      end else if (engine_drain != '0) begin
        engine_drain <= engine_drain - 7'd1;
      end
      engine_wake <= engine_event || (engine_drain > 7'd1);

      context_wake <= trigger_next || trigger || (stage_valid != '0);
    end
  end

endmodule

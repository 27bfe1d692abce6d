diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index 15f2f9c..3369e56 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -28,8 +28,14 @@ if {[info exists ::clock_tree_built] && $::clock_tree_built} {
 
 # Shift mode: every reset synchronizer output is replaced by its pin
 set_case_analysis 1 [get_ports test_mode]
-# Shift mode: every scan flop takes SI and every clock gate is held open
-set_case_analysis 1 [get_ports scan_en]
+# Shift mode: every scan flop takes SI, held at its SE pin
+set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
+# Shift mode: every clock gate is open. With SE at 1 the kit's ICG passes no
+# rising edge in the timer, which would leave every register behind a root
+# gate untimed, so SE is held at 0 with the enable free. That times the same
+# CLK to GCLK arc. scan_en itself reaches only SE pins and is left free, with
+# the budget of a core_clk input.
+set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
 # The tester holds every reset released while it shifts
 set_case_analysis 1 [get_ports {core_rst_n ctl_rst_n lane_a_rst_n lane_b_rst_n}]
 
@@ -56,7 +62,7 @@ source /opt/signoff/sdc.tcl
 # =============================================================================
 
 set input_clocks {
-    core_clk {m_axis_a_tready m_axis_b_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
+    core_clk {m_axis_a_tready m_axis_b_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
               scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
     fclk_a   {lane_a_data[*] lane_a_frame}
     fclk_b   {lane_b_data[*] lane_b_frame}
diff --git a/rtl/cdc_fifo.sv b/rtl/cdc_fifo.sv
index b72f414..8b18e59 100644
--- a/rtl/cdc_fifo.sv
+++ b/rtl/cdc_fifo.sv
@@ -35,8 +35,7 @@ module cdc_fifo (
     .clk         (write_clk),
     .reset_n     (core_rst_n),
     .test_mode   (test_mode),
-    .reset       (write_core_reset),
-    .reset_early ()
+    .reset       (write_core_reset)
   );
 
   always_ff @(posedge write_clk) begin
@@ -102,8 +101,7 @@ module cdc_fifo (
     .clk         (read_clk),
     .reset_n     (lane_rst_n),
     .test_mode   (test_mode),
-    .reset       (read_lane_reset),
-    .reset_early ()
+    .reset       (read_lane_reset)
   );
 
   sync_cell #(.WIDTH(1)) u_write_reset_sync (
diff --git a/rtl/cfg_port.sv b/rtl/cfg_port.sv
index 360d759..27840bc 100644
--- a/rtl/cfg_port.sv
+++ b/rtl/cfg_port.sv
@@ -37,7 +37,6 @@ module cfg_port (
   // ctl_clk end
   // ---------------------------------------------------------------------------
   logic ctl_core_reset;
-  logic ctl_core_reset_early;
   logic ctl_end_reset;
   logic finish;
   logic done_synced;
@@ -48,8 +47,7 @@ module cfg_port (
     .clk         (ctl_clk),
     .reset_n     (core_rst_n),
     .test_mode   (test_mode),
-    .reset       (ctl_core_reset),
-    .reset_early (ctl_core_reset_early)
+    .reset       (ctl_core_reset)
   );
 
   sync_cell #(.WIDTH(1)) u_done_sync (
@@ -58,32 +56,30 @@ module cfg_port (
     .data_out (done_synced)
   );
 
-  // A core reset clears this end too, so a request still raised after it is
-  // taken again and performed on the freshly reset registers.
+  // A core reset clears the toggles at both ends. A request that is open
+  // then keeps busy and sets request_toggle, which differs from the core
+  // end's cleared copy, so the core performs it on its reset registers once
+  // its own reset ends, even if the master has withdrawn cfg_req.
   assign ctl_end_reset = ctl_reset || ctl_core_reset;
-  assign start         = cfg_req && !busy && !cfg_ack;
+  assign start         = cfg_req && !busy && !cfg_ack && !ctl_end_reset;
 
-  // An answer that meets a core reset on its way is not acknowledged. The
-  // reset may already have cleared the write, and the request is performed
-  // again after the reset. The early reset changes with the pin, so the flops
-  // that use finish can go metastable at that one edge. The registered reset
-  // clears them on the next edge.
-  assign finish        = busy && done_synced == request_toggle && !ctl_core_reset_early;
+  // The registered reset withholds the acknowledge, so these flops see the
+  // core reset on a clock edge. An answer seen at the first edge after
+  // core_rst_n falls is still acknowledged, because the core performed that
+  // request before its own reset.
+  assign finish        = busy && done_synced == request_toggle && !ctl_core_reset;
 
   always_ff @(posedge ctl_clk) begin
     if (ctl_end_reset) begin
-      request_toggle <= 1'b0;
-      busy           <= 1'b0;
+      request_toggle <= busy && !ctl_reset;
       cfg_ack        <= 1'b0;
       cfg_rdata      <= '0;
     end else begin
       if (start) begin
         request_toggle <= !request_toggle;
-        busy           <= 1'b1;
       end
 
       if (finish) begin
-        busy    <= 1'b0;
         cfg_ack <= 1'b1;
         if (!hold_write) begin
           cfg_rdata <= result_data;
@@ -94,6 +90,17 @@ module cfg_port (
     end
   end
 
+  // A ctl reset drops an open request, a core reset keeps it
+  always_ff @(posedge ctl_clk) begin
+    if (ctl_reset) begin
+      busy <= 1'b0;
+    end else if (finish) begin
+      busy <= 1'b0;
+    end else if (start) begin
+      busy <= 1'b1;
+    end
+  end
+
   // Held until the next request, which cannot start before the core has
   // taken these and answered
   always_ff @(posedge ctl_clk) begin
@@ -117,8 +124,7 @@ module cfg_port (
     .clk         (clk),
     .reset_n     (ctl_rst_n),
     .test_mode   (test_mode),
-    .reset       (core_ctl_reset),
-    .reset_early ()
+    .reset       (core_ctl_reset)
   );
 
   sync_cell #(.WIDTH(1)) u_request_sync (
diff --git a/rtl/dalkey_ddc.sv b/rtl/dalkey_ddc.sv
index a3983f7..c36cfdb 100644
--- a/rtl/dalkey_ddc.sv
+++ b/rtl/dalkey_ddc.sv
@@ -57,32 +57,28 @@ module dalkey_ddc
     .clk         (core_clk),
     .reset_n     (core_rst_n),
     .test_mode   (test_mode),
-    .reset       (core_reset),
-    .reset_early ()
+    .reset       (core_reset)
   );
 
   reset_sync u_ctl_reset (
     .clk         (ctl_clk),
     .reset_n     (ctl_rst_n),
     .test_mode   (test_mode),
-    .reset       (ctl_reset),
-    .reset_early ()
+    .reset       (ctl_reset)
   );
 
   reset_sync u_lane_a_reset (
     .clk         (fclk_a),
     .reset_n     (lane_a_rst_n),
     .test_mode   (test_mode),
-    .reset       (lane_a_reset),
-    .reset_early ()
+    .reset       (lane_a_reset)
   );
 
   reset_sync u_lane_b_reset (
     .clk         (fclk_b),
     .reset_n     (lane_b_rst_n),
     .test_mode   (test_mode),
-    .reset       (lane_b_reset),
-    .reset_early ()
+    .reset       (lane_b_reset)
   );
 
   // ---------------------------------------------------------------------------
diff --git a/rtl/reset_sync.sv b/rtl/reset_sync.sv
index 91cd70f..708fbb3 100644
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -5,8 +5,7 @@ module reset_sync (
   input  logic clk,
   input  logic reset_n,
   input  logic test_mode,
-  output logic reset,
-  output logic reset_early
+  output logic reset
 );
 
   logic sync_first;
@@ -30,9 +29,6 @@ module reset_sync (
     reset_register <= sync_second;
   end
 
-  // The early copy follows the pin on assertion, for logic that must not act
-  // in the cycle in which a reset arrives. It is asynchronous to clk then.
-  assign reset       = test_mode ? !reset_n : reset_register;
-  assign reset_early = test_mode ? !reset_n : sync_second;
+  assign reset = test_mode ? !reset_n : reset_register;
 
 endmodule
diff --git a/tb/dalkey_ddc_tb.sv b/tb/dalkey_ddc_tb.sv
index d6187c0..853c3ab 100644
--- a/tb/dalkey_ddc_tb.sv
+++ b/tb/dalkey_ddc_tb.sv
@@ -2039,6 +2039,241 @@ module dalkey_ddc_tb;
     all_resets(1'b1, "all resets staggered");
   endtask
 
+  // ===========================================================================
+  // Test: withdrawn request across a core reset
+  // ===========================================================================
+  // A write to BATCH_THRESHOLD is taken at edge E0 and withdrawn just after it,
+  // and its acknowledge is due at E0 + 30 ns. A core reset of minimum length
+  // that falls before the edge at E0 + 20 ns is registered while the write is
+  // open, so the write is held over the reset. One that falls after that edge
+  // is registered at E0 + 30 ns, with the write acknowledged, and clears it.
+  localparam real WITHDRAW_AFTER_NS   = 1.0;
+  localparam real RESET_QUIET_NS      = 500.0;
+  localparam real WITHDRAWN_SETTLE_NS = 300.0;
+  localparam real OFFSET_FIRST_NS     = -10.0;
+  localparam real OFFSET_STEP_NS      = 1.0;
+  localparam real LATE_STEP_NS        = 2.0;
+  localparam real EDGE_MARGIN_NS      = 0.05;
+  localparam real EDGE_TOLERANCE_NS   = 0.01;
+  localparam real ACK_EDGE_NS         = 3.0 * CTL_PERIOD;
+  localparam real LAST_OPEN_EDGE_NS   = ACK_EDGE_NS - CTL_PERIOD;
+
+  typedef enum int {HELD_OVER_RESET, CLEARED_BY_RESET, EITHER_OUTCOME} withdrawn_outcome_t;
+
+  bit      ack_watch      = 1'b0;
+  int      ack_rises      = 0;
+  int      ack_high_edges = 0;
+  realtime ack_rise_time  = 0.0;
+
+  // acknowledge monitor
+  always @(posedge cfg_ack) begin
+    if (ack_watch) begin
+      ack_rises++;
+      if (ack_rises == 1) begin
+        ack_rise_time = $realtime;
+      end
+    end
+  end
+
+  always @(posedge ctl_clk) begin
+    if (ack_watch && cfg_ack) begin
+      ack_high_edges++;
+    end
+  end
+
+  function automatic string offset_text(input real offset);
+    return $sformatf("E0 %s %0.2f ns", (offset < 0.0) ? "-" : "+", (offset < 0.0) ? -offset : offset);
+  endfunction
+
+  // A fall exactly on the edge at E0 + 20 ns meets it, so either edge may register the reset
+  function automatic withdrawn_outcome_t outcome_at(input real offset);
+    if (offset < LAST_OPEN_EDGE_NS - EDGE_TOLERANCE_NS) begin
+      return HELD_OVER_RESET;
+    end
+    if (offset > LAST_OPEN_EDGE_NS + EDGE_TOLERANCE_NS) begin
+      return CLEARED_BY_RESET;
+    end
+    return EITHER_OUTCOME;
+  endfunction
+
+  function automatic string outcome_text(input withdrawn_outcome_t outcome, input logic [31:0] pattern);
+    string held;
+    string cleared;
+    held    = $sformatf("one acknowledge after the reset and %0d read back", pattern);
+    cleared = $sformatf("one acknowledge at %s in the reset and %0d read back", offset_text(ACK_EDGE_NS),
+                        BATCH_THRESHOLD_RESET);
+    case (outcome)
+      HELD_OVER_RESET:  return held;
+      CLEARED_BY_RESET: return cleared;
+      default:          return {held, ", or ", cleared};
+    endcase
+  endfunction
+
+  task automatic withdrawn_write(input logic [31:0] pattern, input bit with_reset, input real offset,
+                                 input withdrawn_outcome_t outcome, input string label,
+                                 output realtime released, output bit passed);
+    logic [31:0] value;
+    realtime     edge0;
+    realtime     asserted;
+    realtime     rise_offset;
+    bit          ack_left_high;
+    bit          single_pulse;
+    bit          on_time;
+    bit          held_over;
+    bit          cleared;
+    string       rise_text;
+    string       level_text;
+    string       reset_text;
+    string       expected_text;
+
+    while (master_busy) begin
+      @(posedge ctl_clk);
+    end
+    master_busy    = 1'b1;
+    master_read    = 1'b0;
+    ack_rises      = 0;
+    ack_high_edges = 0;
+    ack_rise_time  = 0.0;
+    ack_watch      = 1'b1;
+    @(posedge ctl_clk);
+    edge0    = $realtime + CTL_PERIOD;
+    asserted = edge0;
+    released = edge0;
+
+    // request and reset
+    fork
+      begin
+        wait_until(edge0 - CTL_PERIOD / 2.0);
+        cfg_write    = 1'b1;
+        cfg_addr     = REG_BATCH_THRESHOLD;
+        cfg_wdata    = pattern;
+        cfg_req      = 1'b1;
+        master_phase = 1;
+        wait_until(edge0 + WITHDRAW_AFTER_NS);
+        cfg_req      = 1'b0;
+        master_phase = 2;
+      end
+      begin
+        if (with_reset) begin
+          wait_until(edge0 + offset);
+          asserted = $realtime;
+          core_reset_pulse(MIN_CORE_RESET_NS);
+          released = $realtime;
+        end
+      end
+    join
+
+    // acknowledge count
+    wait_until(released + WITHDRAWN_SETTLE_NS);
+    ack_watch     = 1'b0;
+    ack_left_high = cfg_ack;
+    master_phase  = 0;
+    master_busy   = 1'b0;
+
+    // read back
+    read_register(REG_BATCH_THRESHOLD, value);
+
+    // judge
+    rise_offset  = ack_rise_time - edge0;
+    single_pulse = ack_rises == 1 && ack_high_edges == 1 && !ack_left_high;
+    on_time      = rise_offset > ACK_EDGE_NS - EDGE_TOLERANCE_NS && rise_offset < ACK_EDGE_NS + EDGE_TOLERANCE_NS;
+    held_over    = single_pulse && ack_rise_time > released && value === pattern;
+    cleared      = single_pulse && on_time && ack_rise_time > asserted && ack_rise_time < released &&
+                   value === BATCH_THRESHOLD_RESET;
+    if (!with_reset) begin
+      passed = single_pulse && on_time && value === pattern;
+    end else begin
+      case (outcome)
+        HELD_OVER_RESET:  passed = held_over;
+        CLEARED_BY_RESET: passed = cleared;
+        default:          passed = held_over || cleared;
+      endcase
+    end
+
+    // report
+    if (passed && with_reset && outcome == EITHER_OUTCOME) begin
+      note($sformatf("%s: %s", label, held_over ? "held over the reset" : "cleared by the reset"));
+    end
+    if (!passed) begin
+      rise_text  = "none";
+      level_text = "low";
+      reset_text = "none";
+      if (ack_rises != 0) begin
+        rise_text = offset_text(rise_offset);
+      end
+      if (ack_left_high) begin
+        level_text = "high";
+      end
+      expected_text = $sformatf("one acknowledge at %s and %0d read back", offset_text(ACK_EDGE_NS), pattern);
+      if (with_reset) begin
+        reset_text    = $sformatf("%s to %s", offset_text(asserted - edge0), offset_text(released - edge0));
+        expected_text = outcome_text(outcome, pattern);
+      end
+      note($sformatf("%s: %0d acknowledge rises (first at %s), high at %0d ctl edges and %s at the end, core reset %s, BATCH_THRESHOLD reads %0d, expected %s",
+                     label, ack_rises, rise_text, ack_high_edges, level_text, reset_text, value, expected_text));
+    end
+  endtask
+
+  task automatic test_withdrawn_reset();
+    real                offsets  [$];
+    withdrawn_outcome_t outcome;
+    realtime            released;
+    bit                 passed;
+    int                 points   [3] = '{0, 0, 0};
+    int                 failures [3] = '{0, 0, 0};
+    real                ctl_edge;
+
+    // no reset
+    step = "withdrawn write, no reset";
+    wait_until($realtime + RESET_QUIET_NS);
+    withdrawn_write(32'd400, 1'b0, 0.0, HELD_OVER_RESET, step, released, passed);
+    if (!passed) begin
+      fail("withdrawn write without a reset was not performed once");
+    end
+
+    // fine steps up to the last edge that finds the write open
+    for (int index = 0; OFFSET_FIRST_NS + OFFSET_STEP_NS * index <= LAST_OPEN_EDGE_NS; index++) begin
+      offsets.push_back(OFFSET_FIRST_NS + OFFSET_STEP_NS * index);
+    end
+
+    // coarse steps up to the acknowledging edge
+    for (int index = 1; LAST_OPEN_EDGE_NS + LATE_STEP_NS * index < ACK_EDGE_NS; index++) begin
+      offsets.push_back(LAST_OPEN_EDGE_NS + LATE_STEP_NS * index);
+    end
+
+    // just either side of each ctl edge
+    for (int index = 0; index < 5; index++) begin
+      ctl_edge = OFFSET_FIRST_NS + CTL_PERIOD * index;
+      if (ctl_edge - EDGE_MARGIN_NS >= OFFSET_FIRST_NS) begin
+        offsets.push_back(ctl_edge - EDGE_MARGIN_NS);
+      end
+      if (ctl_edge + EDGE_MARGIN_NS < ACK_EDGE_NS) begin
+        offsets.push_back(ctl_edge + EDGE_MARGIN_NS);
+      end
+    end
+
+    // one fresh request per offset
+    released = $realtime;
+    foreach (offsets[point]) begin
+      outcome = outcome_at(offsets[point]);
+      step    = $sformatf("withdrawn write, core reset at %s", offset_text(offsets[point]));
+      wait_until(released + RESET_QUIET_NS);
+      withdrawn_write(32'd401 + 32'(point), 1'b1, offsets[point], outcome, step, released, passed);
+      points[outcome]++;
+      if (!passed) begin
+        failures[outcome]++;
+      end
+    end
+
+    note($sformatf("withdrawn write: %0d of %0d held over the reset, %0d of %0d cleared by it and %0d of %0d at E0 + 20 ns failed",
+                   failures[HELD_OVER_RESET], points[HELD_OVER_RESET], failures[CLEARED_BY_RESET],
+                   points[CLEARED_BY_RESET], failures[EITHER_OUTCOME], points[EITHER_OUTCOME]));
+    if (failures.sum() != 0) begin
+      fail($sformatf("%0d of %0d withdrawn writes across a core reset were lost or acknowledged wrongly",
+                     failures.sum(), offsets.size()));
+    end
+  endtask
+
   // ===========================================================================
   // Test: lane clocks stopping
   // ===========================================================================
@@ -2300,31 +2535,33 @@ module dalkey_ddc_tb;
     note($sformatf("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period));
 
     case (test_name)
-      "workload":     watchdog_ns = 60000.0;
-      "idle":         watchdog_ns = 30000.0;
-      "decimation":   watchdog_ns = 60000.0;
-      "backpressure": watchdog_ns = 100000.0;
-      "registers":    watchdog_ns = 120000.0;
-      "resets":       watchdog_ns = 150000.0;
-      "reset_timing": watchdog_ns = 150000.0;
-      "lane_clock":   watchdog_ns = 80000.0;
-      "switching":    watchdog_ns = 100000.0;
-      default:        fail($sformatf("unknown test %s", test_name));
+      "workload":        watchdog_ns = 60000.0;
+      "idle":            watchdog_ns = 30000.0;
+      "decimation":      watchdog_ns = 60000.0;
+      "backpressure":    watchdog_ns = 100000.0;
+      "registers":       watchdog_ns = 120000.0;
+      "resets":          watchdog_ns = 150000.0;
+      "reset_timing":    watchdog_ns = 150000.0;
+      "withdrawn_reset": watchdog_ns = 100000.0;
+      "lane_clock":      watchdog_ns = 80000.0;
+      "switching":       watchdog_ns = 100000.0;
+      default:           fail($sformatf("unknown test %s", test_name));
     endcase
     configured = 1'b1;
 
     power_up();
     case (test_name)
-      "workload":     test_workload();
-      "idle":         test_idle();
-      "decimation":   test_decimation();
-      "backpressure": test_backpressure();
-      "registers":    test_registers();
-      "resets":       test_resets();
-      "reset_timing": test_reset_timing();
-      "lane_clock":   test_lane_clock();
-      "switching":    test_switching();
-      default:        fail("no test");
+      "workload":        test_workload();
+      "idle":            test_idle();
+      "decimation":      test_decimation();
+      "backpressure":    test_backpressure();
+      "registers":       test_registers();
+      "resets":          test_resets();
+      "reset_timing":    test_reset_timing();
+      "withdrawn_reset": test_withdrawn_reset();
+      "lane_clock":      test_lane_clock();
+      "switching":       test_switching();
+      default:           fail("no test");
     endcase
 
     // no late outputs

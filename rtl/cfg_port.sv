// -----------------------------------------------------------------------------
// cfg_port.sv : register port handshake from ctl_clk into core_clk
// -----------------------------------------------------------------------------
module cfg_port (
  input  logic        ctl_clk,
  input  logic        ctl_reset,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        clk,
  input  logic        reset,
  output logic        request,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic        done,
  input  logic [31:0] read_data,

  input  logic        core_rst_n,
  input  logic        ctl_rst_n,
  input  logic        test_mode
);

  // Toggles and held values seen from both ends
  logic        request_toggle;
  logic        done_toggle;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [31:0] hold_wdata;
  logic [31:0] result_data;

  // ---------------------------------------------------------------------------
  // ctl_clk end
  // ---------------------------------------------------------------------------
  logic ctl_core_reset;
  logic ctl_core_reset_early;
  logic ctl_end_reset;
  logic finish;
  logic done_synced;
  logic busy;
  logic start;

  reset_sync u_core_reset_ctl (
    .clk         (ctl_clk),
    .reset_n     (core_rst_n),
    .test_mode   (test_mode),
    .reset       (ctl_core_reset),
    .reset_early (ctl_core_reset_early)
  );

  sync_cell #(.WIDTH(1)) u_done_sync (
    .clk      (ctl_clk),
    .data_in  (done_toggle),
    .data_out (done_synced)
  );

  // A core reset clears this end too, so a request still raised after it is
  // taken again and performed on the freshly reset registers.
  assign ctl_end_reset = ctl_reset || ctl_core_reset;
  assign start         = cfg_req && !busy && !cfg_ack;

  // An answer that meets a core reset on its way is not acknowledged. The
  // reset may already have cleared the write, and the request is performed
  // again after the reset. The early reset changes with the pin, so the flops
  // that use finish can go metastable at that one edge. The registered reset
  // clears them on the next edge.
  assign finish        = busy && done_synced == request_toggle && !ctl_core_reset_early;

  always_ff @(posedge ctl_clk) begin
    if (ctl_end_reset) begin
      request_toggle <= 1'b0;
      busy           <= 1'b0;
      cfg_ack        <= 1'b0;
      cfg_rdata      <= '0;
    end else begin
      if (start) begin
        request_toggle <= !request_toggle;
        busy           <= 1'b1;
      end

      if (finish) begin
        busy    <= 1'b0;
        cfg_ack <= 1'b1;
        if (!hold_write) begin
          cfg_rdata <= result_data;
        end
      end else if (cfg_ack && !cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Held until the next request, which cannot start before the core has
  // taken these and answered
  always_ff @(posedge ctl_clk) begin
    if (start) begin
      hold_write   <= cfg_write;
      hold_address <= cfg_addr;
      hold_wdata   <= cfg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // core_clk end
  // ---------------------------------------------------------------------------
  logic core_ctl_reset;
  logic core_end_reset;
  logic request_synced;
  logic request_seen;
  logic accept;

  reset_sync u_ctl_reset_core (
    .clk         (clk),
    .reset_n     (ctl_rst_n),
    .test_mode   (test_mode),
    .reset       (core_ctl_reset),
    .reset_early ()
  );

  sync_cell #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  assign core_end_reset = reset || core_ctl_reset;
  assign accept         = request_synced != request_seen;

  always_ff @(posedge clk) begin
    if (core_end_reset) begin
      request_seen <= 1'b0;
      request      <= 1'b0;
      done_toggle  <= 1'b0;
    end else begin
      request <= accept;
      if (accept) begin
        request_seen <= request_synced;
      end
      if (done) begin
        done_toggle <= request_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write      <= hold_write;
      address    <= hold_address;
      write_data <= hold_wdata;
    end
    if (done) begin
      result_data <= read_data;
    end
  end

endmodule

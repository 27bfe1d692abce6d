// -----------------------------------------------------------------------------
// cdc_fifo.sv : lane sample FIFO from fclk into core_clk
// -----------------------------------------------------------------------------
module cdc_fifo (
  input  logic               write_clk,
  input  logic               write_lane_reset,
  input  logic               write_valid,
  input  ddc_pkg::lane_iq_t  write_sample,
  input  logic               write_framing_error,

  input  logic               read_clk,
  input  logic               read_core_reset,
  input  logic               read_ready,
  output logic               read_valid,
  output ddc_pkg::lane_iq_t  read_sample,
  output logic               read_framing_error,
  output logic               read_lane_reset,

  input  logic               core_rst_n,
  input  logic               lane_rst_n,
  input  logic               test_mode
);

  // Gray pointers seen from both ends
  logic [3:0] write_gray;
  logic [3:0] read_gray;

  // ---------------------------------------------------------------------------
  // Write end resets
  // ---------------------------------------------------------------------------
  logic write_core_reset;
  logic write_reset;

  reset_sync u_core_reset_write (
    .clk         (write_clk),
    .reset_n     (core_rst_n),
    .test_mode   (test_mode),
    .reset       (write_core_reset),
    .reset_early ()
  );

  always_ff @(posedge write_clk) begin
    write_reset <= write_lane_reset || write_core_reset;
  end

  // ---------------------------------------------------------------------------
  // Write pointer and storage
  // ---------------------------------------------------------------------------
  ddc_pkg::lane_iq_t [7:0] entries;

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] read_gray_synced;
  logic       full;
  logic       write_push;

  sync_cell #(.WIDTH(4)) u_read_pointer_sync (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  assign full               = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_push         = write_valid && !full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_push) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      entries[write_pointer[2:0]] <= write_sample;
    end
  end

  // Framing error toggle
  logic error_toggle;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      error_toggle <= 1'b0;
    end else if (write_framing_error) begin
      error_toggle <= !error_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Read end resets
  // ---------------------------------------------------------------------------
  logic write_reset_synced;
  logic writer_stale;
  logic read_reset;

  reset_sync u_lane_reset_read (
    .clk         (read_clk),
    .reset_n     (lane_rst_n),
    .test_mode   (test_mode),
    .reset       (read_lane_reset),
    .reset_early ()
  );

  sync_cell #(.WIDTH(1)) u_write_reset_sync (
    .clk      (read_clk),
    .data_in  (write_reset),
    .data_out (write_reset_synced)
  );

  // A stopped fclk leaves the write pointer where it was, so after any reset
  // the reader waits until it has seen the write end in reset. The write end
  // always releases several cycles after the read side reset, because its path
  // has more and slower stages, so the flag cannot miss that pulse.
  always_ff @(posedge read_clk) begin
    if (read_core_reset || read_lane_reset) begin
      writer_stale <= 1'b1;
    end else if (write_reset_synced) begin
      writer_stale <= 1'b0;
    end
  end

  assign read_reset = read_core_reset || read_lane_reset || writer_stale || write_reset_synced;

  // ---------------------------------------------------------------------------
  // Read pointer and output register
  // ---------------------------------------------------------------------------
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] write_gray_synced;
  logic       empty;
  logic       read_load;

  sync_cell #(.WIDTH(4)) u_write_pointer_sync (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign empty             = read_gray == write_gray_synced;
  assign read_load         = !empty && (!read_valid || read_ready);
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
    end else begin
      if (read_load) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      read_valid <= read_load || (read_valid && !read_ready);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_load) begin
      read_sample <= entries[read_pointer[2:0]];
    end
  end

  // ---------------------------------------------------------------------------
  // Framing error pulse
  // ---------------------------------------------------------------------------
  logic error_toggle_synced;
  logic error_toggle_seen;

  sync_cell #(.WIDTH(1)) u_error_sync (
    .clk      (read_clk),
    .data_in  (error_toggle),
    .data_out (error_toggle_synced)
  );

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      error_toggle_seen  <= 1'b0;
      read_framing_error <= 1'b0;
    end else begin
      error_toggle_seen  <= error_toggle_synced;
      read_framing_error <= error_toggle_synced != error_toggle_seen;
    end
  end

endmodule

// -----------------------------------------------------------------------------
// output_buffer.sv : output buffer and stream master of one network
// -----------------------------------------------------------------------------
module output_buffer (
  input  logic          clk,
  input  logic          clk_gated,
  input  logic          reset,

  input  logic          in_valid,
  input  ddc_pkg::iq_t  in_sample,
  output logic          room,

  output logic [31:0]   m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,

  output logic          wake
);

  // ---------------------------------------------------------------------------
  // Arrival register
  // ---------------------------------------------------------------------------
  // The engine gives no notice of its next output, so the sample is taken on
  // the free clock first and the gate opens in time for the packer.
  logic         arrival_valid;
  ddc_pkg::iq_t arrival_sample;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      arrival_sample <= in_sample;
    end
  end

  // ---------------------------------------------------------------------------
  // Packer and word counts
  // ---------------------------------------------------------------------------
  logic             packer_valid;
  ddc_pkg::iq_t     packer_sample;
  logic [8:0]       write_word;
  logic [8:0]       read_word;
  logic [9:0]       stored_words;
  logic [9:0]       stored_next;
  logic             words_stored;
  logic             same_macro;
  logic [2:0]       queue_count;

  logic [3:0]       slot_valid;
  logic [3:0][63:0] slot_data;
  logic [1:0]       emit_slot;
  logic             emit_half;

  logic             word_ready;
  logic             write_macro;
  logic             read_macro;
  logic             issue;
  logic             output_open;
  logic             slot_ready;
  logic             emit_sample;
  logic             emit_word_done;
  logic             packer_take;

  assign word_ready     = arrival_valid && packer_valid;
  assign write_macro    = write_word[0];
  assign read_macro     = read_word[0];

  // A write has the macro first and a read to it waits a cycle. The terms
  // are flags kept beside the counts, so the read does not wait for a count
  // compare or for the wide write-macro select.
  assign issue          = words_stored && queue_count != 3'd4 && !(word_ready && same_macro);

  assign slot_ready     = slot_valid[emit_slot];
  assign emit_sample    = output_open && slot_ready;
  assign emit_word_done = emit_sample && emit_half;

  // A lone first half leaves straight from the packer once nothing older is
  // buffered, so the last sample of an odd slice is not held back. A stored
  // word is read in the cycle after its write unless the queue is full, so an
  // empty queue also means that no word waits in the buffers.
  assign packer_take    = output_open && packer_valid && !arrival_valid && queue_count == 3'd0;

  always_comb begin
    case ({word_ready, issue})
      2'b10:   stored_next = stored_words + 10'd1;
      2'b01:   stored_next = stored_words - 10'd1;
      default: stored_next = stored_words;
    endcase
  end

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      packer_valid <= 1'b0;
      write_word   <= '0;
      read_word    <= '0;
      stored_words <= '0;
      words_stored <= 1'b0;
      same_macro   <= 1'b1;
      queue_count  <= '0;
    end else begin
      if (arrival_valid) begin
        packer_valid <= !packer_valid;
      end else if (packer_take) begin
        packer_valid <= 1'b0;
      end
      if (word_ready) begin
        write_word <= write_word + 9'd1;
      end
      if (issue) begin
        read_word <= read_word + 9'd1;
      end
      stored_words <= stored_next;
      words_stored <= word_ready || (stored_words > {9'd0, issue});
      same_macro   <= (write_macro ^ word_ready) == (read_macro ^ issue);
      queue_count  <= queue_count + {2'd0, issue} - {2'd0, emit_word_done};
    end
  end

  always_ff @(posedge clk_gated) begin
    if (arrival_valid && !packer_valid) begin
      packer_sample <= arrival_sample;
    end
  end

  // ---------------------------------------------------------------------------
  // Room flag
  // ---------------------------------------------------------------------------
  // The flag is formed from registered counts and so lags by a cycle. When it
  // falls, the requests of the last 60 cycles are still in the engine and give
  // at most 31 samples, so at least 32 of the 64 places stay free.
  localparam int ROOM_SAMPLES = 64;

  logic [10:0] free_places;

  assign free_places = 11'd1024 - {stored_words, 1'b0} - {10'd0, packer_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 1'b1;
    end else begin
      room <= free_places >= 11'(ROOM_SAMPLES);
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer input registers
  // ---------------------------------------------------------------------------
  logic [1:0]       buffer_enable;
  logic [1:0]       buffer_write;
  logic [1:0][7:0]  buffer_address;
  logic [1:0][63:0] buffer_data;
  logic [1:0][63:0] buffer_read_data;

  always_ff @(posedge clk_gated) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (word_ready && write_macro == 1'(macro)) begin
        buffer_address[macro] <= write_word[8:1];
        buffer_data[macro]    <= {arrival_sample, packer_sample};
      end else if (issue && read_macro == 1'(macro)) begin
        buffer_address[macro] <= read_word[8:1];
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      buffer_enable <= '0;
      buffer_write  <= '0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        buffer_enable[macro] <= (word_ready && write_macro == 1'(macro)) || (issue && read_macro == 1'(macro));
        buffer_write[macro]  <= word_ready && write_macro == 1'(macro);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------
  sram_256x64 u_buffer_0 (
    .clk          (clk_gated),
    .chip_enable  (buffer_enable[0]),
    .write_enable (buffer_write[0]),
    .address      (buffer_address[0]),
    .write_data   (buffer_data[0]),
    .read_data    (buffer_read_data[0])
  );

  sram_256x64 u_buffer_1 (
    .clk          (clk_gated),
    .chip_enable  (buffer_enable[1]),
    .write_enable (buffer_write[1]),
    .address      (buffer_address[1]),
    .write_data   (buffer_data[1]),
    .read_data    (buffer_read_data[1])
  );

  // ---------------------------------------------------------------------------
  // Stream reader
  // ---------------------------------------------------------------------------
  // Word w goes to slot w[1:0], so each slot is loaded from one macro only.
  logic       fetch_first;
  logic       fetch_second;
  logic [1:0] fetch_first_slot;
  logic [1:0] fetch_second_slot;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      fetch_first  <= 1'b0;
      fetch_second <= 1'b0;
    end else begin
      fetch_first  <= issue;
      fetch_second <= fetch_first;
    end
  end

  always_ff @(posedge clk_gated) begin
    fetch_first_slot  <= read_word[1:0];
    fetch_second_slot <= fetch_first_slot;
  end

  always_ff @(posedge clk_gated) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (fetch_second && fetch_second_slot == 2'(slot)) begin
        slot_data[slot] <= buffer_read_data[slot % 2];
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      slot_valid <= '0;
      emit_slot  <= '0;
      emit_half  <= 1'b0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (fetch_second && fetch_second_slot == 2'(slot)) begin
          slot_valid[slot] <= 1'b1;
        end else if (emit_word_done && emit_slot == 2'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
      end

      if (emit_sample) begin
        emit_half <= !emit_half;
        if (emit_half) begin
          emit_slot <= emit_slot + 2'd1;
        end
      end
    end
  end

  logic [63:0] emit_word;
  logic [31:0] push_data;
  logic        push;

  assign emit_word = slot_data[emit_slot];
  assign push      = emit_sample || packer_take;
  always_comb begin
    if (!emit_sample) begin
      push_data = packer_sample;
    end else if (emit_half) begin
      push_data = emit_word[63:32];
    end else begin
      push_data = emit_word[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stream register and skid register
  // ---------------------------------------------------------------------------
  // tready only moves the two output registers. The reader above sees the
  // skid register instead, so a stalled beat takes one more sample into it.
  logic        stream_free;
  logic        skid_valid;
  logic [31:0] skid_data;

  assign stream_free = !m_axis_tvalid || m_axis_tready;
  assign output_open = !skid_valid;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (stream_free) begin
      m_axis_tvalid <= skid_valid || push;
      skid_valid    <= 1'b0;
    end else if (push) begin
      skid_valid    <= 1'b1;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (push) begin
      skid_data <= push_data;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (stream_free) begin
      m_axis_tdata <= skid_valid ? skid_data : push_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Wake term
  // ---------------------------------------------------------------------------
  // Only the arrival register and the room flag run on the free clock. A
  // closed gate stops the rest as a whole, so apart from the arrival each term
  // need only keep the work moving. Stored words need no term of their own: a
  // word is read out in the cycle after its write, which the packer term still
  // covers, and the queue term takes over from there. A full skid register
  // always comes with tvalid high.
  always_ff @(posedge clk) begin
    if (reset) begin
      wake <= 1'b0;
    end else begin
      wake <= in_valid || packer_valid || queue_count != 3'd0 || m_axis_tvalid;
    end
  end

endmodule

// -----------------------------------------------------------------------------
// backlog.sv : input backlog of one network, four banks
// -----------------------------------------------------------------------------
module backlog (
  input  logic               clk,
  input  logic               clk_port,
  input  logic               clk_read,
  input  logic               reset,
  input  logic               clear,

  input  logic               in_valid,
  input  ddc_pkg::lane_iq_t  in_sample,
  output logic               in_ready,

  input  logic               read_request,
  output logic               read_valid,
  output ddc_pkg::lane_iq_t  read_sample,

  output logic [10:0]        level,
  output logic               not_empty,
  output logic               write_strobe,
  output logic               overflow,
  output logic               port_wake,
  output logic               read_wake
);

  // ---------------------------------------------------------------------------
  // Write and read indices
  // ---------------------------------------------------------------------------
  logic [9:0]  write_index;
  logic [9:0]  request_index;
  logic [1:0]  write_bank;
  logic [1:0]  request_bank;

  logic        holding_valid;
  logic [9:0]  holding_index;
  logic [9:0]  launch_index;

  logic        take;
  logic        full;
  logic        accept;
  logic        conflict;
  logic        launch;

  assign write_bank   = write_index[1:0];
  assign request_bank = request_index[1:0];

  // The FIFO hands over a sample only while the port clock is running. A held
  // write always goes out in the next cycle, because reads walk the banks in
  // order and the next read is to another bank.
  assign in_ready     = port_wake && !holding_valid && !clear;
  assign take         = in_valid && in_ready;
  assign full         = level == 11'd1024;
  assign accept       = take && !full;
  assign conflict     = read_request && request_bank == write_bank;
  assign launch       = ((accept && !conflict) || holding_valid) && !clear;
  assign launch_index = holding_valid ? holding_index : write_index;

  // The write index and the level count a sample when it is accepted, so
  // neither waits for the late read request. A held sample can be counted
  // at once: it met a read of its own bank, so at least three older samples
  // are stored and its own read comes four or more cycles later.
  logic [10:0] level_next;

  always_comb begin
    case ({accept, read_request})
      2'b10:   level_next = level + 11'd1;
      2'b01:   level_next = level - 11'd1;
      default: level_next = level;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      write_index   <= '0;
      request_index <= '0;
      level         <= '0;
      not_empty     <= 1'b0;
      holding_valid <= 1'b0;
      write_strobe  <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      if (accept) begin
        write_index <= write_index + 10'd1;
      end
      if (read_request) begin
        request_index <= request_index + 10'd1;
      end
      level         <= level_next;
      not_empty     <= accept || (level > {10'd0, read_request});
      holding_valid <= accept && conflict;
      write_strobe  <= launch;
      overflow      <= take && full;
    end
  end

  always_ff @(posedge clk_port) begin
    if (take) begin
      holding_index <= write_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank input registers
  // ---------------------------------------------------------------------------
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][23:0] bank_data;
  logic [3:0][31:0] bank_read_data;
  logic [3:0]       read_hit;
  logic [3:0]       write_hit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_hit[bank]  = read_request && request_bank == 2'(bank);
      write_hit[bank] = launch && launch_index[1:0] == 2'(bank);
    end
  end

  // Write data is loaded while its bank is next in line. The bank moves on
  // when the sample is accepted, so the data holds through the macro write,
  // a held write included, and a load that is never launched is not written.
  always_ff @(posedge clk_port) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (write_bank == 2'(bank)) begin
        bank_data[bank] <= in_sample;
      end
    end
  end

  // The read request only steers the addresses and the enables
  always_ff @(posedge clk_port) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_hit[bank]) begin
        bank_address[bank] <= request_index[9:2];
      end else begin
        bank_address[bank] <= launch_index[9:2];
      end
    end
  end

  always_ff @(posedge clk_port) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      bank_enable <= read_hit | write_hit;
      bank_write  <= write_hit;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  sram_256x32 u_bank_0 (
    .clk          (clk_port),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   ({8'd0, bank_data[0]}),
    .read_data    (bank_read_data[0])
  );

  sram_256x32 u_bank_1 (
    .clk          (clk_port),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   ({8'd0, bank_data[1]}),
    .read_data    (bank_read_data[1])
  );

  sram_256x32 u_bank_2 (
    .clk          (clk_port),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   ({8'd0, bank_data[2]}),
    .read_data    (bank_read_data[2])
  );

  sram_256x32 u_bank_3 (
    .clk          (clk_port),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   ({8'd0, bank_data[3]}),
    .read_data    (bank_read_data[3])
  );

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  logic       request_first;
  logic       request_second;
  logic       request_third;
  logic [1:0] request_first_bank;
  logic [1:0] request_second_bank;
  logic [1:0] request_third_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_first  <= 1'b0;
      request_second <= 1'b0;
      request_third  <= 1'b0;
      read_valid     <= 1'b0;
    end else begin
      request_first  <= read_request;
      request_second <= request_first;
      request_third  <= request_second;
      read_valid     <= request_third;
    end
  end

  always_ff @(posedge clk) begin
    request_first_bank  <= request_bank;
    request_second_bank <= request_first_bank;
    request_third_bank  <= request_second_bank;
  end

  // Every bank's read data is captured, because only one bank was read and
  // the select a cycle later picks it out
  logic [3:0][23:0] bank_sample;

  always_ff @(posedge clk_read) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_sample[bank] <= 24'(bank_read_data[bank]);
    end
  end

  always_ff @(posedge clk_read) begin
    read_sample <= bank_sample[request_third_bank];
  end

  // ---------------------------------------------------------------------------
  // Wake terms
  // ---------------------------------------------------------------------------
  // A read may only be requested while level is not zero, so level keeps the
  // port gate open one cycle ahead of every request and through the macro
  // access after it. A held write needs no term of its own, because level
  // already counts it.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_wake <= 1'b0;
      read_wake <= 1'b0;
    end else begin
      port_wake <= in_valid || level != 11'd0;
      read_wake <= request_first || request_second;
    end
  end

endmodule

module trace_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rec_valid,
  input  logic [255:0] rec_data,
  output logic [255:0] trace_data,
  output logic         trace_valid,
  input  logic         trace_ready,
  output logic [8:0]   fill,
  output logic         ev_written,
  output logic         ev_dropped
);

  // trace_ready drives only the output registers' load enable and its own register; everything else
  // learns of a transfer one cycle later from that register
  logic ready_seen;
  logic valid_seen;
  logic head_valid;
  logic head_seen;
  logic transferred;
  logic taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      head_seen <= 1'b0;
    end else begin
      ready_seen <= trace_ready;
      valid_seen <= trace_valid;
      head_seen <= head_valid;
    end
  end

  assign transferred = ready_seen && valid_seen;
  assign taken = (ready_seen || !valid_seen) && head_seen;

  // records held, from the write into the buffer to the transfer at the port
  logic [8:0] held_seen;
  logic       accept;

  assign fill = held_seen - 9'(transferred);
  assign accept = rec_valid && (fill != 9'd256);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_seen <= 9'd0;
      ev_written <= 1'b0;
      ev_dropped <= 1'b0;
    end else begin
      held_seen <= fill + 9'(accept);
      ev_written <= accept;
      ev_dropped <= rec_valid && !accept;
    end
  end

  // SRAM: a write in the cycle after rec_valid, reads in the other cycles
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_address;
  logic [255:0] write_copy;
  logic [255:0] read_data;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   stored;
  logic [1:0]   beyond_seen;
  logic [1:0]   beyond;
  logic         read;

  // records between the SRAM and the port: reads in flight, skid entries and the output register
  assign beyond = beyond_seen - 2'(transferred);
  assign read = !accept && (stored != 9'd0) && (beyond != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      beyond_seen <= 2'd0;
    end else begin
      sram_ce <= accept || read;
      sram_we <= accept;
      if (accept)
        write_pointer <= write_pointer + 8'd1;
      if (read)
        read_pointer <= read_pointer + 8'd1;
      stored <= stored + 9'(accept) - 9'(read);
      beyond_seen <= beyond + 2'(read);
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      sram_address <= write_pointer;
    else if (read)
      sram_address <= read_pointer;
  end

  always_ff @(posedge clk) begin
    if (accept)
      write_copy <= rec_data;
  end

  sram_trace u_sram_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_address),
    .wdata   (write_copy[127:0]),
    .rdata   (read_data[127:0])
  );

  sram_trace u_sram_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_address),
    .wdata   (write_copy[255:128]),
    .rdata   (read_data[255:128])
  );

  // read data lands in the skid buffer one cycle after the SRAM read
  logic         reading;
  logic         landing;
  logic         skid_write;
  logic         skid_read_seen;
  logic [1:0]   skid_count_seen;
  logic [1:0]   skid_count;
  logic         skid_head;
  logic [255:0] skid [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      landing <= 1'b0;
      skid_write <= 1'b0;
      skid_read_seen <= 1'b0;
      skid_count_seen <= 2'd0;
    end else begin
      reading <= read;
      landing <= reading;
      if (landing)
        skid_write <= !skid_write;
      skid_read_seen <= skid_head;
      skid_count_seen <= skid_count + 2'(landing);
    end
  end

  assign skid_count = skid_count_seen - 2'(taken);
  assign skid_head = skid_read_seen ^ taken;
  assign head_valid = skid_count != 2'd0;

  for (genvar k = 0; k < 2; k++) begin : g_skid
    logic         capture_clock;
    logic [255:0] captured;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (landing && (skid_write == 1'(k))),
      .test_enable (scan_en),
      .gclk        (capture_clock)
    );

    always_ff @(posedge capture_clock)
      captured <= read_data;

    assign skid[k] = captured;
  end

  // output registers
  logic load;

  assign load = trace_ready || !trace_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      trace_valid <= 1'b0;
    else if (load)
      trace_valid <= head_valid;
  end

  always_ff @(posedge clk) begin
    if (load)
      trace_data <= skid[skid_head];
  end

  // the skid buffer never holds more than two records
  assert property (@(posedge clk) disable iff (!rst_n) landing |-> (skid_count - 2'(load && head_valid)) != 2'd2);

  // an accepted record is written into the SRAM in the next cycle
  assert property (@(posedge clk) disable iff (!rst_n) accept |=> sram_ce && sram_we);

endmodule

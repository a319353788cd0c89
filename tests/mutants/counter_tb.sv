module counter_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ufs_tb_pkg::*;

  logic         clk_core;
  logic         rst_core_n;
  logic         scan_en;
  logic         scan_mode;
  logic         rxclk_h0;
  logic         rxclk_h1;
  logic         rxclk_d0;
  logic         rxclk_d1;
  logic         rst_h0_n;
  logic         rst_h1_n;
  logic         rst_d0_n;
  logic         rst_d1_n;
  logic [35:0]  lane_h0_data;
  logic         lane_h0_valid;
  logic [35:0]  lane_h1_data;
  logic         lane_h1_valid;
  logic [35:0]  lane_d0_data;
  logic         lane_d0_valid;
  logic [35:0]  lane_d1_data;
  logic         lane_d1_valid;
  logic [255:0] trace_data;
  logic         trace_valid;
  logic         trace_ready;
  logic         clk_reg;
  logic         rst_reg_n;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [12:0]  scan_in;
  logic [12:0]  scan_out;

  ufs_tracer dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .rxclk_h0      (rxclk_h0),
    .rxclk_h1      (rxclk_h1),
    .rxclk_d0      (rxclk_d0),
    .rxclk_d1      (rxclk_d1),
    .rst_h0_n      (rst_h0_n),
    .rst_h1_n      (rst_h1_n),
    .rst_d0_n      (rst_d0_n),
    .rst_d1_n      (rst_d1_n),
    .lane_h0_data  (lane_h0_data),
    .lane_h0_valid (lane_h0_valid),
    .lane_h1_data  (lane_h1_data),
    .lane_h1_valid (lane_h1_valid),
    .lane_d0_data  (lane_d0_data),
    .lane_d0_valid (lane_d0_valid),
    .lane_d1_data  (lane_d1_data),
    .lane_d1_valid (lane_d1_valid),
    .trace_data    (trace_data),
    .trace_valid   (trace_valid),
    .trace_ready   (trace_ready),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ufs_lane_port u_h0 (
    .clk   (rxclk_h0),
    .data  (lane_h0_data),
    .valid (lane_h0_valid)
  );

  ufs_lane_port u_h1 (
    .clk   (rxclk_h1),
    .data  (lane_h1_data),
    .valid (lane_h1_valid)
  );

  ufs_lane_port u_d0 (
    .clk   (rxclk_d0),
    .data  (lane_d0_data),
    .valid (lane_d0_valid)
  );

  ufs_lane_port u_d1 (
    .clk   (rxclk_d1),
    .data  (lane_d1_data),
    .valid (lane_d1_valid)
  );

  ufs_reg_driver u_reg (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .core_rst_n (rst_core_n),
    .req        (reg_req),
    .write      (reg_write),
    .addr       (reg_addr),
    .wdata      (reg_wdata),
    .ack        (reg_ack),
    .rdata      (reg_rdata)
  );

  // specified clocks, lanes at +300 ppm
  localparam real CORE_PERIOD_NS = 0.851;
  localparam real REG_PERIOD_NS = 8.0;
  localparam real LANE_PERIOD_NS = 3.429;
  localparam int  SWEEP_CYCLES = 260;

  // counters of a direction, by offset
  localparam bit [15:0] H2D_BLOCK = 16'h0100;
  localparam bit [15:0] D2H_BLOCK = 16'h0140;
  localparam bit [15:0] WORDS = 16'h00;
  localparam bit [15:0] FRAMES = 16'h04;
  localparam bit [15:0] CRC_ERRORS = 16'h08;
  localparam bit [15:0] FRAMING = 16'h1C;
  localparam bit [15:0] HEADERS = 16'h20;
  localparam bit [15:0] DROPPED_HEADERS = 16'h24;
  localparam bit [15:0] EVENTS_LANE0 = 16'h28;
  localparam bit [15:0] EVENTS_LANE1 = 16'h2C;
  localparam bit [15:0] OVERFLOWS_LANE0 = 16'h30;
  localparam bit [15:0] OVERFLOWS_LANE1 = 16'h34;
  localparam bit [15:0] RESYNCS = 16'h38;

  // global counters
  localparam bit [15:0] RECORDS_WRITTEN = 16'h0200;
  localparam bit [15:0] RECORDS_DROPPED = 16'h0204;

  // most lane words queued in a lane port
  localparam int QUEUE_WORDS = 64;

  // h1 words of an overflow burst; the fill is three times what h1 holds, and the tail outlasts the last
  // entry that h0 frees
  localparam int FILL_WORDS = 48;
  localparam int TAIL_WORDS = 32;
  localparam int DRAIN_WORDS = 32;

  string  test_name;
  longint events;
  longint core_cycles = 0;
  longint port_records = 0;
  real    watchdog_ns = 10.0e6;
  int     spacing = 3;
  real    h0_phase_ns;
  longint h0_words = 0;
  longint bursts = 0;

  initial begin
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    trace_ready = 1;
    rst_core_n = 0;
    rst_reg_n = 0;
    rst_h0_n = 0;
    rst_h1_n = 0;
    rst_d0_n = 0;
    rst_d1_n = 0;
    u_h0.period_ns = LANE_PERIOD_NS;
    u_h1.period_ns = LANE_PERIOD_NS;
    u_d0.period_ns = LANE_PERIOD_NS;
    u_d1.period_ns = LANE_PERIOD_NS;
    u_h0.phase_ns = 0.11;
    if ($value$plusargs("h0_phase_ns=%f", h0_phase_ns))
      u_h0.phase_ns = h0_phase_ns;
    u_h1.phase_ns = 0.52;
    u_d0.phase_ns = 0.23;
    u_d1.phase_ns = 0.71;
  end

  // clocks
  initial begin : core_clock
    real next_edge;
    clk_core = 0;
    #0.01;
    next_edge = 0.01;
    forever begin
      next_edge = next_edge + CORE_PERIOD_NS / 2.0;
      #(next_edge - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : reg_clock
    real next_edge;
    clk_reg = 0;
    #0.01;
    next_edge = 0.37;
    forever begin
      next_edge = next_edge + REG_PERIOD_NS / 2.0;
      #(next_edge - $realtime);
      clk_reg = ~clk_reg;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1)
      core_cycles = 0;
    else
      core_cycles = core_cycles + 1;
    if (rst_core_n === 1'b1 && trace_valid === 1'b1 && trace_ready)
      port_records++;
  end

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  // resets, then the SRAM sweep
  task automatic power_on();
    #45.0;
    u_reg.check = 1;
    rst_h0_n = 1;
    rst_h1_n = 1;
    rst_d0_n = 1;
    rst_d1_n = 1;
    rst_reg_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    while (core_cycles <= SWEEP_CYCLES + 4)
      @(posedge clk_core);
  endtask

  task automatic counter_expect(bit [15:0] address, longint expected, string name);
    bit [31:0] value;
    bit        ok;
    u_reg.access(0, address, 0, value, ok);
    if (!ok)
      fail($sformatf("%s (%04hh) not read", name, address));
    else if (value != 32'(expected))
      fail($sformatf("%s (%04hh) reads %0d (%08hh), expected %0d (%08hh)", name, address, value, value,
                     expected, 32'(expected)));
    else
      $display("%s: %s (%04hh) reads %0d", test_name, name, address, value);
  endtask

  // lane words, with pair 0 in bits 17:0
  function automatic bit [35:0] lane_word(bit [17:0] first, bit [17:0] second);
    return {second, first};
  endfunction

  function automatic bit [17:0] marker_pair();
    return {1'b0, 8'h00, SYM_MK0};
  endfunction

  function automatic bit [17:0] end_pair();
    return {1'b0, 8'h00, SYM_EOB};
  endfunction

  function automatic bit [17:0] idle_pair();
    return {1'b0, 8'h00, SYM_FLR};
  endfunction

  function automatic bit [35:0] idle_word();
    return lane_word(idle_pair(), idle_pair());
  endfunction

  function automatic bit [35:0] data_word();
    return lane_word(data_pair(8'h3C, 8'hC3), data_pair(8'h5A, 8'hA5));
  endfunction

  task automatic push_word(int lane, bit [35:0] word);
    case (lane)
      0: u_h0.inject.push_back(word);
      1: u_h1.inject.push_back(word);
      2: u_d0.inject.push_back(word);
      default: u_d1.inject.push_back(word);
    endcase
  endtask

  function automatic int queued(int lane);
    case (lane)
      0: return u_h0.inject.size();
      1: return u_h1.inject.size();
      2: return u_d0.inject.size();
      default: return u_d1.inject.size();
    endcase
  endfunction

  task automatic wait_room(int lane);
    while (queued(lane) > QUEUE_WORDS)
      @(posedge clk_core);
  endtask

  task automatic wait_sent(int lane);
    while (queued(lane) != 0)
      @(posedge clk_core);
  endtask

  // the 20 pairs of a NOP IN in one frame: SOF, the L3 and L4 headers with EOM, 32 header bytes, EOF and CRC
  function automatic void nop_frame(bit [4:0] sequence_number, ref bit [17:0] pairs [20]);
    bit [7:0]  payload [34];
    bit [7:0]  sof_code;
    bit [7:0]  eof_code;
    bit [15:0] crc;
    foreach (payload[i])
      payload[i] = 8'h00;
    payload[0] = 8'h80;
    payload[1] = 8'h81;
    payload[2] = TC_NOP_IN;
    payload[5] = 8'd250;
    sof_code = {CTRL_SOF, 5'd0};
    eof_code = {CTRL_EOF_EVEN, sequence_number};
    crc = 16'hFFFF;
    crc = crc16_byte(crc, SYM_ESC[7:0]);
    crc = crc16_byte(crc, sof_code);
    foreach (payload[i])
      crc = crc16_byte(crc, payload[i]);
    crc = crc16_byte(crc, SYM_ESC[7:0]);
    crc = crc16_byte(crc, eof_code);
    pairs[0] = {1'b0, sof_code, SYM_ESC};
    for (int i = 0; i < 17; i++)
      pairs[1 + i] = data_pair(payload[2 * i], payload[2 * i + 1]);
    pairs[18] = {1'b0, eof_code, SYM_ESC};
    pairs[19] = data_pair(crc[15:8], crc[7:0]);
  endfunction

  // d2h NOP IN frames back to back in one burst, one header every five lane cycles
  task automatic test_headers();
    bit [17:0] pairs [20];
    power_on();
    push_word(2, lane_word(marker_pair(), idle_pair()));
    push_word(3, lane_word(marker_pair(), idle_pair()));
    for (longint frame = 0; frame < events; frame++) begin
      nop_frame(5'(frame), pairs);
      wait_room(2);
      for (int k = 0; k < 5; k++) begin
        push_word(2, lane_word(pairs[4 * k], pairs[4 * k + 2]));
        push_word(3, lane_word(pairs[4 * k + 1], pairs[4 * k + 3]));
      end
    end
    push_word(2, lane_word(end_pair(), idle_pair()));
    push_word(3, lane_word(end_pair(), idle_pair()));
    wait_sent(2);
    wait_sent(3);
    #2000.0;
    counter_expect(D2H_BLOCK + FRAMES, events, "d2h data frames accepted");
    counter_expect(D2H_BLOCK + CRC_ERRORS, 0, "d2h CRC errors");
    counter_expect(D2H_BLOCK + FRAMING, 0, "d2h framing errors");
    counter_expect(D2H_BLOCK + DROPPED_HEADERS, 0, "d2h headers dropped");
    counter_expect(RECORDS_WRITTEN, events, "records written");
    counter_expect(RECORDS_DROPPED, 0, "records dropped");
    if (port_records != events)
      fail($sformatf("%0d records left the trace port, expected %0d", port_records, events));
    counter_expect(D2H_BLOCK + HEADERS, events, "d2h UPIU headers released");
  endtask

  // lone markers on h0, each dropped after its wait of 40 core cycles and counted as a resynchronization;
  // one every 12 lane cycles (48 core cycles) keeps the waits apart
  task automatic test_resyncs();
    power_on();
    for (longint marker = 0; marker < events; marker++) begin
      wait_room(0);
      push_word(0, lane_word(marker_pair(), idle_pair()));
      for (int k = 0; k < 11; k++)
        push_word(0, lane_word(idle_pair(), idle_pair()));
    end
    wait_sent(0);
    #500.0;
    counter_expect(H2D_BLOCK + OVERFLOWS_LANE0, 0, "h2d lane 0 overflows");
    counter_expect(H2D_BLOCK + OVERFLOWS_LANE1, 0, "h2d lane 1 overflows");
    counter_expect(H2D_BLOCK + RESYNCS, events, "h2d resynchronizations");
  endtask

  // one lane cycle of h2d; both lanes run at one period, so their words keep their offset
  task automatic push_h2d(bit [35:0] lane0, bit [35:0] lane1);
    wait_room(1);
    push_word(0, lane0);
    push_word(1, lane1);
  endtask

  // an aligned burst with an h1 data word in every lane cycle; with no pair on h0 no merged word forms, so
  // h1 stays full and loses writes, and each h0 data word frees one h1 entry for the next h1 word
  task automatic overflow_burst(longint frees);
    push_h2d(lane_word(marker_pair(), idle_pair()), lane_word(marker_pair(), idle_pair()));
    for (int k = 0; k < FILL_WORDS; k++)
      push_h2d(idle_word(), data_word());
    for (longint n = 0; n < frees; n++) begin
      push_h2d(data_word(), data_word());
      for (int k = 1; k < spacing; k++)
        push_h2d(idle_word(), data_word());
    end
    for (int k = 0; k < TAIL_WORDS; k++)
      push_h2d(idle_word(), data_word());

    // h1 stops before the EOB, so that no entry ends the last run of lost writes
    for (int k = 0; k < 8; k++)
      push_h2d(idle_word(), idle_word());
    push_h2d(lane_word(end_pair(), idle_pair()), idle_word());
    for (int k = 0; k < DRAIN_WORDS; k++)
      push_h2d(idle_word(), idle_word());
    wait_sent(0);
    wait_sent(1);
    #100.0;
    h0_words += frees;
    bursts++;
  endtask

  // one overflow for each h0 data word, and one for the marker of each burst after the first, which ends
  // the run of lost writes that the burst before left
  task automatic test_overflows();
    longint checkpoints [5];
    longint counted;
    void'($value$plusargs("spacing=%d", spacing));
    if (spacing < 3)
      fail($sformatf("spacing %0d: h0 words must be at least 3 lane cycles apart", spacing));
    watchdog_ns = 1.0e5 + 2.0 * LANE_PERIOD_NS
                * real'(events * spacing + 5 * (FILL_WORDS + TAIL_WORDS + DRAIN_WORDS));
    power_on();
    checkpoints = '{events / 4, events / 2, 3 * events / 4, events - 1, events};
    counted = 0;
    foreach (checkpoints[i]) begin
      if (checkpoints[i] <= counted)
        continue;
      overflow_burst(checkpoints[i] - counted - ((bursts > 0) ? 1 : 0));
      counted = checkpoints[i];
      if (counted != events)
        counter_expect(H2D_BLOCK + OVERFLOWS_LANE1, counted, "h2d lane 1 overflows");
    end
    $display("%s: %0d bursts, %0d h0 data words, h0 words %0d lane cycles apart", test_name, bursts, h0_words,
             spacing);
    counter_expect(H2D_BLOCK + OVERFLOWS_LANE0, 0, "h2d lane 0 overflows");
    counter_expect(H2D_BLOCK + EVENTS_LANE0, 0, "h2d lane 0 events");
    counter_expect(H2D_BLOCK + EVENTS_LANE1, 0, "h2d lane 1 events");
    counter_expect(H2D_BLOCK + RESYNCS, 0, "h2d resynchronizations");
    counter_expect(H2D_BLOCK + WORDS, h0_words, "h2d merged words");
    counter_expect(H2D_BLOCK + FRAMING, 0, "h2d framing errors");
    counter_expect(H2D_BLOCK + FRAMES, 0, "h2d data frames accepted");
    counter_expect(D2H_BLOCK + OVERFLOWS_LANE0, 0, "d2h lane 0 overflows");
    counter_expect(D2H_BLOCK + OVERFLOWS_LANE1, 0, "d2h lane 1 overflows");
    counter_expect(H2D_BLOCK + OVERFLOWS_LANE1, events, "h2d lane 1 overflows");
  endtask

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "headers";
    case (test_name)
      "headers": events = 123392;
      "resyncs": events = 384;
      "overflows": events = 4194304;
      default: events = 0;
    endcase
    void'($value$plusargs("events=%d", events));
    $display("%s: %0d events", test_name, events);
    case (test_name)
      "headers": test_headers();
      "resyncs": test_resyncs();
      "overflows": test_overflows();
      default: fail($sformatf("no test %s", test_name));
    endcase
    $display("%s: %0.0f ns simulated", test_name, $realtime);
    finish_run();
  end

endmodule

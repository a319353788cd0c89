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

  // specified clocks, lanes at +300 ppm, and the shortest lane reset
  localparam real CORE_PERIOD_NS = 0.851;
  localparam real REG_PERIOD_NS = 8.0;
  localparam real LANE_PERIOD_NS = 3.429;
  localparam int  SWEEP_CYCLES = 260;
  localparam real LANE_RESET_NS = 14.0;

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
  localparam bit [15:0] GLOBAL_BLOCK = 16'h0200;
  localparam bit [15:0] RECORDS_WRITTEN = 16'h0200;
  localparam bit [15:0] RECORDS_DROPPED = 16'h0204;

  // both directions' blocks and the global counters
  localparam int COUNTERS = 43;

  // most lane words queued in a lane port
  localparam int QUEUE_WORDS = 64;

  // words of the full lane in an overflow burst; the fill is three times what the lane holds, and the tail
  // outlasts the last entry that the other lane frees
  localparam int FILL_WORDS = 48;
  localparam int TAIL_WORDS = 32;
  localparam int DRAIN_WORDS = 32;

  // idle lane cycles after the lone lane 0 pair, twice the 32 quiet core cycles of the flush
  localparam int QUIET_WORDS = 16;

  // K28.0, a K code that the specification leaves invalid
  localparam bit [8:0] INVALID_K = 9'h11C;

  string  test_name;
  longint events;
  longint core_cycles = 0;
  longint port_records = 0;
  real    watchdog_ns = 10.0e6;
  int     spacing = 3;
  real    h0_phase_ns;
  longint freeing_words = 0;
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

  // a data frame of a NOP IN header cut to payload_bytes: SOF, the L3 and L4 headers with EOM, the header
  // bytes, EOF and CRC
  function automatic void append_frame(ref bit [17:0] pairs [$], input bit [4:0] sequence_number,
                                       input int payload_bytes, input bit crc_error);
    bit [7:0]  payload [];
    bit [7:0]  sof_code;
    bit [7:0]  eof_code;
    bit [15:0] crc;
    payload = new[payload_bytes];
    foreach (payload[i])
      payload[i] = 8'h00;
    payload[0] = 8'h80;
    payload[1] = 8'h81;
    if (payload_bytes > 5) begin
      payload[2] = TC_NOP_IN;
      payload[5] = 8'd250;
    end
    sof_code = {CTRL_SOF, 5'd0};
    eof_code = {CTRL_EOF_EVEN, sequence_number};
    crc = 16'hFFFF;
    crc = crc16_byte(crc, SYM_ESC[7:0]);
    crc = crc16_byte(crc, sof_code);
    foreach (payload[i])
      crc = crc16_byte(crc, payload[i]);
    crc = crc16_byte(crc, SYM_ESC[7:0]);
    crc = crc16_byte(crc, eof_code);
    if (crc_error)
      crc = ~crc;
    pairs.push_back({1'b0, sof_code, SYM_ESC});
    for (int i = 0; i < payload_bytes / 2; i++)
      pairs.push_back(data_pair(payload[2 * i], payload[2 * i + 1]));
    pairs.push_back({1'b0, eof_code, SYM_ESC});
    pairs.push_back(data_pair(crc[15:8], crc[7:0]));
  endfunction

  // the 20 pairs of a NOP IN in one frame
  function automatic void nop_frame(bit [4:0] sequence_number, ref bit [17:0] pairs [20]);
    bit [17:0] frame [$];
    append_frame(frame, sequence_number, 34, 0);
    foreach (pairs[i])
      pairs[i] = frame[i];
  endfunction

  // an AFC or NAC frame, its control pair and the CRC pair
  function automatic void append_control(ref bit [17:0] pairs [$], input bit [2:0] code,
                                         input bit [4:0] parameter_bits, input bit crc_error);
    bit [17:0] control;
    bit [15:0] crc;
    control = control_pair(code, parameter_bits);
    crc = crc16_byte(16'hFFFF, control[7:0]);
    crc = crc16_byte(crc, control[16:9]);
    if (crc_error)
      crc = ~crc;
    pairs.push_back(control);
    pairs.push_back(data_pair(crc[15:8], crc[7:0]));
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

  // lone markers on h0, each dropped after its wait of 44 core cycles and counted as a resynchronization;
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

  // one lane cycle of a direction, first lane 0 (h0) or 2 (d0); both lanes run at one period, so their words
  // keep their offset
  task automatic push_lanes(int first, bit [35:0] lane0, bit [35:0] lane1);
    wait_room(first + 1);
    push_word(first, lane0);
    push_word(first + 1, lane1);
  endtask

  // the same, with the word of the lane that overflows and the word of the lane that frees its entries
  task automatic push_roles(int first, int full_lane, bit [35:0] full, bit [35:0] freeing);
    if (full_lane == 0)
      push_lanes(first, full, freeing);
    else
      push_lanes(first, freeing, full);
  endtask

  // an aligned burst with a data word on the full lane in every lane cycle; with no pair on the other lane no
  // merged word forms, so the full lane stays full and loses writes, and each data word on the other lane
  // frees one entry for the next word. Lane 0 first sends one pair alone, which the quiet flush sends as a
  // partial word with an odd number of pairs, so that lane 1 is the next lane and no later flush takes a
  // pair of lane 0.
  task automatic overflow_burst(int first, int full_lane, longint frees);
    push_lanes(first, lane_word(marker_pair(), idle_pair()), lane_word(marker_pair(), idle_pair()));
    if (full_lane == 0) begin
      push_lanes(first, lane_word(data_pair(8'h3C, 8'hC3), idle_pair()), idle_word());
      for (int k = 0; k < QUIET_WORDS; k++)
        push_lanes(first, idle_word(), idle_word());
    end
    for (int k = 0; k < FILL_WORDS; k++)
      push_roles(first, full_lane, data_word(), idle_word());
    for (longint n = 0; n < frees; n++) begin
      push_roles(first, full_lane, data_word(), data_word());
      for (int k = 1; k < spacing; k++)
        push_roles(first, full_lane, data_word(), idle_word());
    end
    for (int k = 0; k < TAIL_WORDS; k++)
      push_roles(first, full_lane, data_word(), idle_word());

    // the full lane stops before the EOB, so that no entry ends the last run of lost writes
    for (int k = 0; k < 8; k++)
      push_lanes(first, idle_word(), idle_word());
    push_roles(first, full_lane, idle_word(), lane_word(end_pair(), idle_pair()));
    for (int k = 0; k < DRAIN_WORDS; k++)
      push_lanes(first, idle_word(), idle_word());
    wait_sent(first);
    wait_sent(first + 1);
    #100.0;
    freeing_words += frees;
    bursts++;
  endtask

  // one overflow for each data word of the other lane, and one for the marker of each burst after the
  // first, which ends the run of lost writes that the burst before left
  task automatic test_overflows(int full_lane);
    longint    checkpoints [5];
    longint    counted;
    bit [15:0] full_counter;
    bit [15:0] other_counter;
    string     full_name;
    string     other_name;
    full_counter = H2D_BLOCK + ((full_lane == 0) ? OVERFLOWS_LANE0 : OVERFLOWS_LANE1);
    other_counter = H2D_BLOCK + ((full_lane == 0) ? OVERFLOWS_LANE1 : OVERFLOWS_LANE0);
    full_name = $sformatf("h2d lane %0d overflows", full_lane);
    other_name = $sformatf("h2d lane %0d overflows", 1 - full_lane);
    void'($value$plusargs("spacing=%d", spacing));
    if (spacing < 3)
      fail($sformatf("spacing %0d: freeing words must be at least 3 lane cycles apart", spacing));
    watchdog_ns = 1.0e5 + 2.0 * LANE_PERIOD_NS
                * real'(events * spacing + 5 * (QUIET_WORDS + FILL_WORDS + TAIL_WORDS + DRAIN_WORDS));
    power_on();
    checkpoints = '{events / 4, events / 2, 3 * events / 4, events - 1, events};
    counted = 0;
    foreach (checkpoints[i]) begin
      if (checkpoints[i] <= counted)
        continue;
      overflow_burst(0, full_lane, checkpoints[i] - counted - ((bursts > 0) ? 1 : 0));
      counted = checkpoints[i];
      if (counted != events)
        counter_expect(full_counter, counted, full_name);
    end
    $display("%s: %0d bursts, %0d freeing data words, %0d lane cycles apart", test_name, bursts, freeing_words,
             spacing);
    counter_expect(other_counter, 0, other_name);
    counter_expect(H2D_BLOCK + EVENTS_LANE0, 0, "h2d lane 0 events");
    counter_expect(H2D_BLOCK + EVENTS_LANE1, 0, "h2d lane 1 events");
    counter_expect(H2D_BLOCK + RESYNCS, 0, "h2d resynchronizations");

    // a burst that fills lane 0 adds its partial word of one pair
    counter_expect(H2D_BLOCK + WORDS, freeing_words + ((full_lane == 0) ? bursts : 0), "h2d merged words");
    counter_expect(H2D_BLOCK + FRAMING, 0, "h2d framing errors");
    counter_expect(H2D_BLOCK + FRAMES, 0, "h2d data frames accepted");
    counter_expect(D2H_BLOCK + OVERFLOWS_LANE0, 0, "d2h lane 0 overflows");
    counter_expect(D2H_BLOCK + OVERFLOWS_LANE1, 0, "d2h lane 1 overflows");
    counter_expect(full_counter, events, full_name);
  endtask

  // pairs in link order on the lanes of a direction, pair k on lane k mod 2, and fillers in the same slots
  // of both lanes up to a whole lane word
  task automatic send_pairs(int first, bit [17:0] pairs [$]);
    if (pairs.size() % 2 != 0)
      pairs.push_back(data_pair(8'h00, 8'h00));
    while (pairs.size() % 4 != 0)
      pairs.push_back(idle_pair());
    for (int k = 0; k < pairs.size(); k += 4)
      push_lanes(first, lane_word(pairs[k], pairs[k + 2]), lane_word(pairs[k + 1], pairs[k + 3]));
  endtask

  // an event for every counter of a direction but the headers dropped at a full queue
  task automatic direction_events(int first);
    bit [17:0] pairs [$];

    // frames 0 and 1 are accepted, 1 again is a replay, 2 is a short first frame, 7 is a sequence gap,
    // 8 with a bad crc starts a hold, 9 is held and 8 again ends it; an invalid K code is a framing error.
    // Headers come from 0, 1 and the replayed 8, since 7 ends the message that the gap left open. Where
    // the other direction has marked the last AFC lost, the hold ends at once (see traffic_count).
    append_frame(pairs, 5'd0, 34, 0);
    append_frame(pairs, 5'd1, 34, 0);
    append_frame(pairs, 5'd1, 34, 0);
    append_frame(pairs, 5'd2, 4, 0);
    append_frame(pairs, 5'd7, 34, 0);
    append_control(pairs, CTRL_AFC, 5'd0, 0);
    append_control(pairs, CTRL_AFC, 5'd0, 1);
    append_frame(pairs, 5'd8, 34, 1);
    append_frame(pairs, 5'd9, 34, 0);
    append_frame(pairs, 5'd8, 34, 0);
    pairs.push_back({1'b0, 8'h00, INVALID_K});
    push_lanes(first, lane_word(marker_pair(), idle_pair()), lane_word(marker_pair(), idle_pair()));
    send_pairs(first, pairs);
    push_lanes(first, lane_word(end_pair(), idle_pair()), lane_word(end_pair(), idle_pair()));
    for (int k = 0; k < 16; k++)
      push_lanes(first, idle_word(), idle_word());

    // a lone marker on lane 0
    push_lanes(first, lane_word(marker_pair(), idle_pair()), idle_word());
    for (int k = 0; k < 23; k++)
      push_lanes(first, idle_word(), idle_word());

    // a run of lost writes on each lane, each ended by the marker of the next burst
    overflow_burst(first, 1, 0);
    overflow_burst(first, 0, 0);
    push_lanes(first, lane_word(marker_pair(), idle_pair()), lane_word(marker_pair(), idle_pair()));
    push_lanes(first, lane_word(end_pair(), idle_pair()), lane_word(end_pair(), idle_pair()));
    for (int k = 0; k < 16; k++)
      push_lanes(first, idle_word(), idle_word());
    wait_sent(first);
    wait_sent(first + 1);
  endtask

  // a lane reset of the specified minimum length
  task automatic lane_reset(int lane);
    case (lane)
      0: rst_h0_n = 0;
      1: rst_h1_n = 0;
      2: rst_d0_n = 0;
      default: rst_d1_n = 0;
    endcase
    #(LANE_RESET_NS);
    case (lane)
      0: rst_h0_n = 1;
      1: rst_h1_n = 1;
      2: rst_d0_n = 1;
      default: rst_d1_n = 1;
    endcase
    #100.0;
  endtask

  function automatic bit [15:0] counter_address(int index);
    if (index < 16)
      return H2D_BLOCK + 16'(4 * index);
    else if (index < 32)
      return D2H_BLOCK + 16'(4 * (index - 16));
    else
      return GLOBAL_BLOCK + 16'(4 * (index - 32));
  endfunction

  // Counts of the traffic of both directions; a merged word count depends on the flush, so only its
  // presence is checked (-1). The d2h traffic goes first, and its dropped AFC and framing error mark
  // the h2d decoder's last AFC lost, so the h2d hold for 8 ends at once: 9 is accepted as a sequence
  // gap and releases no header, and 8 again is a replay.
  function automatic longint traffic_count(int index);
    if (index < 16) begin
      case (index)
        0: return -1;
        1: return 5;
        3: return 2;
        4: return 0;
        5: return 2;
        8: return 2;
        9: return 0;
        default: return 1;
      endcase
    end
    if (index < 32) begin
      case (index % 16)
        0: return -1;
        1: return 5;
        8: return 3;
        9: return 0;
        default: return 1;
      endcase
    end
    case (index)
      32: return 7;
      41: return 1;
      42: return 1;
      default: return 0;
    endcase
  endfunction

  task automatic read_counter(int index, output bit [31:0] value);
    bit ok;
    u_reg.access(0, counter_address(index), 0, value, ok);
    if (!ok)
      fail($sformatf("counter %04hh not read", counter_address(index)));
  endtask

  // a write clears only the addressed counter, so every counter still reads its value from before the clears
  // or 0 once cleared
  task automatic clear_round(bit descending);
    bit [31:0] values [COUNTERS];
    bit [31:0] value;
    bit [31:0] unused;
    bit        ok;
    int        index;
    power_on();
    direction_events(2);
    direction_events(0);
    for (int lane = 0; lane < 4; lane++)
      lane_reset(lane);
    #1000.0;
    for (int i = 0; i < COUNTERS; i++) begin
      read_counter(i, values[i]);
      $display("%s: %04hh reads %0d", test_name, counter_address(i), values[i]);
      if (traffic_count(i) < 0 ? values[i] == 0 : values[i] != 32'(traffic_count(i)))
        fail($sformatf("counter %04hh reads %0d after the traffic, expected %s", counter_address(i), values[i],
                       traffic_count(i) < 0 ? "more than 0" : $sformatf("%0d", traffic_count(i))));
    end
    for (int n = 0; n < COUNTERS; n++) begin
      index = descending ? (COUNTERS - 1 - n) : n;
      u_reg.access(1, counter_address(index), 32'hFFFF_FFFF, unused, ok);
      if (!ok)
        fail($sformatf("counter %04hh not written", counter_address(index)));
      values[index] = 0;
      for (int i = 0; i < COUNTERS; i++) begin
        read_counter(i, value);
        if (value != values[i]) begin
          fail($sformatf("after the write to %04hh, %04hh reads %0d (%08hh), expected %0d", counter_address(index),
                         counter_address(i), value, value, values[i]));
          values[i] = value;
        end
      end
    end
    if (descending)
      $display("%s: %0d counters cleared from the last", test_name, COUNTERS);
    else
      $display("%s: %0d counters cleared from the first", test_name, COUNTERS);
  endtask

  // the counters are cleared from the last to the first, then after a core reset and the same traffic from the
  // first to the last, so that a write that also clears counter i is seen for every i
  task automatic test_clears();
    watchdog_ns = 2.0e6;
    clear_round(1);
    rst_core_n = 0;
    clear_round(0);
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
      "overflows_h0": events = 1048576;
      default: events = 0;
    endcase
    void'($value$plusargs("events=%d", events));
    $display("%s: %0d events", test_name, events);
    case (test_name)
      "headers": test_headers();
      "resyncs": test_resyncs();
      "overflows": test_overflows(1);
      "overflows_h0": test_overflows(0);
      "clears": test_clears();
      default: fail($sformatf("no test %s", test_name));
    endcase
    $display("%s: %0.0f ns simulated", test_name, $realtime);
    finish_run();
  end

endmodule

// The flat netlist keeps each macro's hierarchical name as one escaped instance name, so the probe
// path is chosen here and not built from the index.
`ifdef OPEN_WRITE_NETLIST
`define OPEN_TASK_0(pin) dut.\u_correlator.g_task[0].u_sram.u_macro .pin
`define OPEN_TASK_1(pin) dut.\u_correlator.g_task[1].u_sram.u_macro .pin
`define OPEN_TASK_2(pin) dut.\u_correlator.g_task[2].u_sram.u_macro .pin
`define OPEN_TASK_3(pin) dut.\u_correlator.g_task[3].u_sram.u_macro .pin
`else
`define OPEN_TASK_0(pin) dut.u_correlator.g_task[0].u_sram.u_macro.pin
`define OPEN_TASK_1(pin) dut.u_correlator.g_task[1].u_sram.u_macro.pin
`define OPEN_TASK_2(pin) dut.u_correlator.g_task[2].u_sram.u_macro.pin
`define OPEN_TASK_3(pin) dut.u_correlator.g_task[3].u_sram.u_macro.pin
`endif

module open_write_tb;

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

  // specified clocks, the lanes within 300 ppm of 291.52 MHz
  localparam real CORE_PERIOD_NS = 0.769;
  localparam real REG_PERIOD_NS = 8.0;
  localparam real LANE_PERIOD_NS = 3.4303;
  localparam int  SWEEP_CYCLES = 260;
  localparam int  WORDS = 64;

  // tags of the paired cases, one in each macro twice, each with a LUN of its own
  localparam bit [7:0] PAIR_TAGS [8] = '{8'h11, 8'h52, 8'h9D, 8'hE6, 8'h2F, 8'h7A, 8'hB4, 8'hC8};
  localparam bit [7:0] PAIR_LUNS [8] = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd5, 8'd6, 8'd7, 8'd4};
  // a wide sweep of the command's shift for reads and writes, then the shifts that give adjacent slots
  localparam int       PASS_FIRST [4] = '{-4, -4, -2, -2};
  localparam int       PASS_LAST [4] = '{8, 8, 4, 4};

  // registers
  localparam bit [15:0] RECORDS_WRITTEN = 16'h0200;
  localparam bit [15:0] REUSED = 16'h0218;
  localparam bit [15:0] UNEXPECTED = 16'h021C;

  // role of a UPIU in the paired cases
  localparam int ROLE_OTHER = 0;
  localparam int ROLE_RESPONSE = 1;
  localparam int ROLE_COMMAND = 2;

  typedef struct {
    header_t header;
    int      role;
  } sent_t;

  typedef struct {
    longint   cycle;
    bit [7:0] tag;
  } write_t;

  typedef struct {
    longint   cycle;
    int       direction;
    bit [7:0] code;
    bit [7:0] tag;
  } seen_t;

  longint  core_cycles = 0;
  longint  cycle_at_fall = 0;
  real     watchdog_ns = 200.0e3;
  int      upiu_serial = 0;
  bit [4:0] sequence_number [2];
  sent_t   expected [2][$];
  int      records_seen = 0;

  // open tags as the specification gives them, applied in the records' order
  bit      task_open [256];
  longint  reused_count = 0;
  longint  unexpected_count = 0;

  // open-task writes seen at the macros
  bit      sweep_written [4][WORDS];
  write_t  pending [$];
  seen_t   history [$];
  longint  write_latency = -1;
  longint  writes_total = 0;
  longint  writes_expected = 0;
  longint  writes_missing = 0;
  longint  writes_unexpected = 0;
  longint  commands = 0;
  longint  data_open = 0;
  longint  responses = 0;
  longint  responses_writing = 0;
  bit      responses_only = 0;
  longint  responses_only_writes = 0;
  longint  writes_by_kind [string];

  // paired cases: port cycles of the response and the command, and the spacings reached
  longint  pair_cycle [3];
  int      pairs_run = 0;
  int      spacing_count [int];

  initial begin
    max_errors = 400;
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
    u_h0.period_ns = LANE_PERIOD_NS * (1.0 - 150.0e-6);
    u_h1.period_ns = LANE_PERIOD_NS * (1.0 + 250.0e-6);
    u_d0.period_ns = LANE_PERIOD_NS * (1.0 + 40.0e-6);
    u_d1.period_ns = LANE_PERIOD_NS * (1.0 - 280.0e-6);
    u_h0.phase_ns = 0.17;
    u_h1.phase_ns = 1.43;
    u_d0.phase_ns = 0.61;
    u_d1.phase_ns = 2.29;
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

  // core cycles since the core reset ended, numbered by rising edge
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1)
      core_cycles = 0;
    else
      core_cycles = core_cycles + 1;
  end

  // A macro's clock edge comes in the same time step as the core edge, so the probe takes the cycle
  // number from the falling edge before it.
  always @(negedge clk_core)
    cycle_at_fall = core_cycles;

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: still running at %0.0f ns", $realtime));
        finish_run();
      end
    end
  end

  // open-task macros: a write is an edge of the macro's clock with ce_in and we_in high
  function automatic void macro_edge(int macro, logic chip_enable, logic write_enable, logic [5:0] address);
    write_t entry;
    longint cycle;
    if (rst_core_n !== 1'b1)
      return;
    cycle = cycle_at_fall + 1;
    if (cycle <= SWEEP_CYCLES) begin
      if (chip_enable === 1'b1 && write_enable === 1'b1 && !$isunknown(address))
        sweep_written[macro][address] = 1;
      return;
    end
    if ($isunknown(chip_enable) || (chip_enable === 1'b1 && ($isunknown(write_enable) || $isunknown(address)))) begin
      fail($sformatf("open-task macro %0d: ce_in %b we_in %b addr_in %b at core cycle %0d", macro, chip_enable,
                     write_enable, address, cycle));
      return;
    end
    if (chip_enable && write_enable) begin
      entry.cycle = cycle;
      entry.tag = {2'(macro), address};
      pending.push_back(entry);
      writes_total++;
      if (responses_only)
        responses_only_writes++;
    end
  endfunction

  always @(posedge `OPEN_TASK_0(clk)) macro_edge(0, `OPEN_TASK_0(ce_in), `OPEN_TASK_0(we_in), `OPEN_TASK_0(addr_in));
  always @(posedge `OPEN_TASK_1(clk)) macro_edge(1, `OPEN_TASK_1(ce_in), `OPEN_TASK_1(we_in), `OPEN_TASK_1(addr_in));
  always @(posedge `OPEN_TASK_2(clk)) macro_edge(2, `OPEN_TASK_2(ce_in), `OPEN_TASK_2(we_in), `OPEN_TASK_2(addr_in));
  always @(posedge `OPEN_TASK_3(clk)) macro_edge(3, `OPEN_TASK_3(ce_in), `OPEN_TASK_3(we_in), `OPEN_TASK_3(addr_in));

  // trace port
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && core_cycles > SWEEP_CYCLES) begin
      if (trace_valid !== 1'b0 && trace_valid !== 1'b1)
        fail("trace_valid unknown");
      else if (trace_valid === 1'b1 && trace_ready)
        on_record(trace_data, core_cycles);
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

  // the sweep writes every word, which also shows that the probe reaches each macro
  task automatic check_sweep();
    int count;
    for (int macro = 0; macro < 4; macro++) begin
      count = 0;
      for (int word = 0; word < WORDS; word++)
        count += sweep_written[macro][word];
      if (count != WORDS)
        fail($sformatf("sweep wrote %0d of %0d words of open-task macro %0d", count, WORDS, macro));
    end
  endtask

  task automatic counter_expect(bit [15:0] address, longint count, string name);
    bit [31:0] value;
    bit        ok;
    u_reg.access(0, address, 0, value, ok);
    if (!ok)
      fail($sformatf("register %04hh not read", address));
    else if (value != 32'(count))
      fail($sformatf("%s (%04hh) reads %0d, expected %0d", name, address, value, count));
    else
      $display("%s (%04hh) reads %0d", name, address, value);
  endtask

  // UPIU headers
  function automatic header_t upiu(bit [7:0] code, bit [7:0] flags, bit [7:0] lun, bit [7:0] tag, bit [31:0] word12,
                                   bit [31:0] word16, bit [15:0] segment_length);
    header_t header;
    upiu_serial++;
    foreach (header[i])
      header[i] = 8'(upiu_serial * 37 + i * 11 + 5);
    header[0] = code;
    header[1] = flags;
    header[2] = lun;
    header[3] = tag;
    header[10] = segment_length[15:8];
    header[11] = segment_length[7:0];
    {header[12], header[13], header[14], header[15]} = word12;
    {header[16], header[17], header[18], header[19]} = word16;
    return header;
  endfunction

  function automatic header_t command(bit [7:0] tag, bit [7:0] lun, bit read, bit [31:0] length);
    header_t header;
    header = upiu(TC_COMMAND, {1'b0, read, !read, 5'd0}, lun, tag, length, 32'h0, 16'd0);
    header[16] = read ? 8'h28 : 8'h2A;
    return header;
  endfunction

  function automatic header_t data(bit [7:0] code, bit [7:0] tag, bit [7:0] lun, bit [31:0] offset, bit [31:0] count);
    return upiu(code, 8'h00, lun, tag, offset, count, 16'(count));
  endfunction

  function automatic header_t rtt(bit [7:0] tag, bit [7:0] lun, bit [31:0] offset, bit [31:0] count);
    return upiu(TC_RTT, 8'h00, lun, tag, offset, count, 16'd0);
  endfunction

  function automatic header_t response(bit [7:0] tag, bit [7:0] lun);
    return upiu(TC_RESPONSE, 8'h00, lun, tag, 32'h0, 32'h0, 16'd0);
  endfunction

  function automatic string tag_state(bit open);
    if (open)
      return "open";
    return "closed";
  endfunction

  function automatic string kind_name(int direction, bit [7:0] code);
    if (direction == 0 && code == TC_COMMAND)
      return "COMMAND";
    if (direction == 0 && code == TC_DATA_OUT)
      return "DATA OUT";
    if (direction == 1 && code == TC_DATA_IN)
      return "DATA IN";
    if (direction == 1 && code == TC_RTT)
      return "RTT";
    if (direction == 1 && code == TC_RESPONSE)
      return "RESPONSE";
    return $sformatf("type %02hh", code);
  endfunction

  // one UPIU in one frame of 20 pairs with EOM: SOF, the L3 and L4 headers, 32 header bytes, EOF and CRC
  task automatic add_frame(int direction, header_t header, int role, ref bit [17:0] pairs [$]);
    bit [7:0]  payload [34];
    bit [7:0]  sof_code;
    bit [7:0]  eof_code;
    bit [15:0] crc;
    sent_t     entry;
    payload[0] = 8'h80;
    payload[1] = 8'h81;
    for (int i = 0; i < 32; i++)
      payload[2 + i] = header[i];
    sof_code = {CTRL_SOF, 5'd0};
    eof_code = {CTRL_EOF_EVEN, sequence_number[direction]};
    sequence_number[direction]++;
    crc = 16'hFFFF;
    crc = crc16_byte(crc, SYM_ESC[7:0]);
    crc = crc16_byte(crc, sof_code);
    foreach (payload[i])
      crc = crc16_byte(crc, payload[i]);
    crc = crc16_byte(crc, SYM_ESC[7:0]);
    crc = crc16_byte(crc, eof_code);
    pairs.push_back({1'b0, sof_code, SYM_ESC});
    for (int i = 0; i < 17; i++)
      pairs.push_back(data_pair(payload[2 * i], payload[2 * i + 1]));
    pairs.push_back({1'b0, eof_code, SYM_ESC});
    pairs.push_back(data_pair(crc[15:8], crc[7:0]));
    entry.header = header;
    entry.role = role;
    expected[direction].push_back(entry);
  endtask

  // a burst: two markers, shift half words of fillers, the frames, two end markers; pair k goes to lane
  // k mod 2, and a half word is one filler pair in the same slot of both lanes
  task automatic send_burst(int direction, int shift, bit [17:0] body [$]);
    bit [17:0] pairs [$];
    pairs = '{{1'b0, 8'h00, SYM_MK0}, {1'b0, 8'h00, SYM_MK0}};
    for (int i = 0; i < 2 * shift; i++)
      pairs.push_back({1'b0, 8'h00, SYM_FLR});
    foreach (body[i])
      pairs.push_back(body[i]);
    pairs.push_back({1'b0, 8'h00, SYM_EOB});
    pairs.push_back({1'b0, 8'h00, SYM_EOB});
    while (pairs.size() % 4 != 0)
      pairs.push_back({1'b0, 8'h00, SYM_FLR});
    for (int j = 0; j < pairs.size() / 4; j++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (direction == 0 && lane == 0)
          u_h0.inject.push_back({pairs[4 * j + 2 + lane], pairs[4 * j + lane]});
        else if (direction == 0)
          u_h1.inject.push_back({pairs[4 * j + 2 + lane], pairs[4 * j + lane]});
        else if (lane == 0)
          u_d0.inject.push_back({pairs[4 * j + 2 + lane], pairs[4 * j + lane]});
        else
          u_d1.inject.push_back({pairs[4 * j + 2 + lane], pairs[4 * j + lane]});
      end
    end
  endtask

  // one UPIU in a burst of its own, and its record
  task automatic send_one(int direction, header_t header);
    bit [17:0] pairs [$];
    int        target;
    target = records_seen + 1;
    add_frame(direction, header, ROLE_OTHER, pairs);
    send_burst(direction, 0, pairs);
    wait_records(target, kind_name(direction, header[0]));
  endtask

  // Nothing else is in flight from the burst's start to its record, so every open-task write in that
  // time belongs to the response.
  task automatic send_response_alone(bit [7:0] tag, bit [7:0] lun);
    if (expected[0].size() != 0 || expected[1].size() != 0)
      fail("a response meant to be alone was sent with records outstanding");
    responses_only = 1;
    send_one(1, response(tag, lun));
    responses_only = 0;
  endtask

  task automatic wait_records(int target, string what);
    int waited;
    waited = 0;
    while (records_seen < target && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (records_seen < target)
      fail($sformatf("%0d of %0d records after %s", records_seen, target, what));
    repeat (6)
      @(posedge clk_core);
  endtask

  // the UPIU on a tag whose record left the port nearest to a write's cycle plus the write latency
  function automatic int nearest_upiu(bit [7:0] tag, longint cycle);
    int     best;
    longint distance;
    longint best_distance;
    best = -1;
    best_distance = 7;
    foreach (history[i]) begin
      if (history[i].tag != tag)
        continue;
      distance = history[i].cycle - write_latency - cycle;
      if (distance < 0)
        distance = -distance;
      if (distance < best_distance) begin
        best = i;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  function automatic void count_write(string kind);
    if (writes_by_kind.exists(kind))
      writes_by_kind[kind]++;
    else
      writes_by_kind[kind] = 1;
  endfunction

  // a write that no record claimed at the write latency
  function automatic void stray_write(write_t write);
    int index;
    writes_unexpected++;
    index = nearest_upiu(write.tag, write.cycle);
    if (index >= 0)
      count_write(kind_name(history[index].direction, history[index].code));
    else
      count_write("no UPIU");
    if (index >= 0 && history[index].direction == 1 && history[index].code == TC_RESPONSE) begin
      responses_writing++;
      fail($sformatf("RESPONSE on tag %02hh wrote the open-task table (macro %0d word %0d) at core cycle %0d, %0d cycles off the write slot",
                     write.tag, write.tag[7:6], write.tag[5:0], write.cycle,
                     history[index].cycle - write_latency - write.cycle));
    end else if (index >= 0) begin
      fail($sformatf("%s on tag %02hh wrote the open-task table at core cycle %0d, %0d cycles off the write slot",
                     kind_name(history[index].direction, history[index].code), write.tag, write.cycle,
                     history[index].cycle - write_latency - write.cycle));
    end else begin
      fail($sformatf("open-task write to tag %02hh (macro %0d word %0d) at core cycle %0d matches no UPIU", write.tag,
                     write.tag[7:6], write.tag[5:0], write.cycle));
    end
  endfunction

  // The first record is a command sent alone, and its write gives the number of cycles from an
  // operation's open-task write to its record at the port. Records leave in issue order at a fixed
  // distance from their writes while trace_ready stays high, so every later write is matched to the
  // record that leaves that many cycles after it.
  function automatic void learn_latency(longint cycle, bit [7:0] tag, string kind);
    if (kind != "COMMAND" || pending.size() != 1 || pending[0].tag != tag) begin
      fail($sformatf("the first record, %s on tag %02hh, came with %0d open-task writes, not one on its tag", kind, tag,
                     pending.size()));
      return;
    end
    write_latency = cycle - pending[0].cycle;
    if (write_latency < 1 || write_latency > 20) begin
      fail($sformatf("open-task write %0d cycles before its record", write_latency));
      write_latency = -1;
      return;
    end
    $display("open-task write to record at the port: %0d core cycles", write_latency);
  endfunction

  function automatic void on_record(bit [255:0] record, longint cycle);
    int       direction;
    sent_t    entry;
    bit [7:0] code;
    bit [7:0] tag;
    bit       open;
    bit       writes;
    bit       claimed;
    string    kind;
    seen_t    seen;
    write_t   write;
    direction = record[4];
    records_seen++;
    if (expected[direction].size() == 0) begin
      fail($sformatf("record %064h in direction %0d with nothing expected", record, direction));
      return;
    end
    entry = expected[direction].pop_front();
    code = entry.header[0];
    tag = entry.header[3];
    kind = kind_name(direction, code);
    if (record[3:0] !== 4'd1 || record[15:8] !== code || record[39:32] !== tag || record[31:24] !== entry.header[2])
      fail($sformatf("record %064h, expected %s on tag %02hh", record, kind, tag));

    // open-task writes of the specification
    open = task_open[tag];
    writes = 0;
    if (kind == "COMMAND") begin
      writes = 1;
      commands++;
      reused_count += open;
      task_open[tag] = 1;
    end else if (kind == "DATA IN" || kind == "DATA OUT") begin
      writes = open;
      data_open += open;
      unexpected_count += !open;
    end else if (kind == "RTT") begin
      unexpected_count += !open;
    end else if (kind == "RESPONSE") begin
      responses++;
      unexpected_count += !open;
      task_open[tag] = 0;
    end
    writes_expected += writes;
    if (kind == "COMMAND" || kind == "DATA IN" || kind == "DATA OUT" || kind == "RTT" || kind == "RESPONSE") begin
      if (record[88] !== open)
        fail($sformatf("%s on tag %02hh (%s): open flag %b", kind, tag, tag_state(open), record[88]));
    end

    seen.cycle = cycle;
    seen.direction = direction;
    seen.code = code;
    seen.tag = tag;
    history.push_back(seen);
    if (entry.role != ROLE_OTHER)
      pair_cycle[entry.role] = cycle;

    if (write_latency < 0 && records_seen == 1)
      learn_latency(cycle, tag, kind);
    if (write_latency < 0) begin
      writes_missing += writes;
      return;
    end

    // writes before this record's slot belong to records already seen
    while (pending.size() != 0 && pending[0].cycle < cycle - write_latency)
      stray_write(pending.pop_front());
    claimed = 0;
    if (pending.size() != 0 && pending[0].cycle == cycle - write_latency) begin
      write = pending[0];
      if (write.tag == tag) begin
        void'(pending.pop_front());
        claimed = 1;
        count_write(kind);
      end
    end
    if (writes && !claimed) begin
      writes_missing++;
      fail($sformatf("%s on tag %02hh (%s): no open-task write at core cycle %0d", kind, tag, tag_state(open),
                     cycle - write_latency));
    end
    if (!writes && claimed) begin
      writes_unexpected++;
      if (kind == "RESPONSE") begin
        responses_writing++;
        fail($sformatf("RESPONSE on tag %02hh (%s) wrote the open-task table (macro %0d word %0d) at core cycle %0d", tag,
                       tag_state(open), tag[7:6], tag[5:0], write.cycle));
      end else begin
        fail($sformatf("%s on tag %02hh (%s) wrote the open-task table at core cycle %0d", kind, tag, tag_state(open),
                       write.cycle));
      end
    end
  endfunction

  // Traffic on single tasks, each UPIU in a burst of its own: a write and a read with RTT and data,
  // responses and data on closed tags, and a reused tag.
  task automatic run_tasks();
    send_one(0, command(8'h05, 8'd0, 0, 32'd1024));
    send_one(1, rtt(8'h05, 8'd0, 32'd0, 32'd1024));
    send_one(0, data(TC_DATA_OUT, 8'h05, 8'd0, 32'd0, 32'd512));
    send_one(0, data(TC_DATA_OUT, 8'h05, 8'd0, 32'd512, 32'd512));
    send_response_alone(8'h05, 8'd0);

    send_one(0, command(8'h4A, 8'd1, 1, 32'd1024));
    send_one(1, data(TC_DATA_IN, 8'h4A, 8'd1, 32'd0, 32'd512));
    send_one(1, data(TC_DATA_IN, 8'h4A, 8'd1, 32'd512, 32'd512));
    send_response_alone(8'h4A, 8'd1);

    send_response_alone(8'h93, 8'd2);
    send_one(1, data(TC_DATA_IN, 8'h93, 8'd2, 32'd0, 32'd512));
    send_one(0, data(TC_DATA_OUT, 8'hD6, 8'd3, 32'd0, 32'd512));
    send_one(1, rtt(8'h93, 8'd2, 32'd0, 32'd512));
    send_response_alone(8'h05, 8'd0);

    send_one(0, command(8'hC7, 8'd2, 1, 32'd512));
    send_one(0, command(8'hC7, 8'd2, 1, 32'd512));
    send_one(1, data(TC_DATA_IN, 8'hC7, 8'd2, 32'd0, 32'd512));
    send_response_alone(8'hC7, 8'd2);
    send_response_alone(8'hC7, 8'd2);
  endtask

  // A response on the pair's tag and a new command on it, sent in the two directions at the same time
  // with the command's burst shifted by offset half words (a negative offset delays the response). Each
  // pass opens the tag first where it is closed and moves data on it.
  task automatic run_pair(int index, bit read, int offset);
    bit [17:0] responses_body [$];
    bit [17:0] commands_body [$];
    bit [7:0]  tag;
    bit [7:0]  lun;
    int        target;
    int        spacing;
    tag = PAIR_TAGS[index];
    lun = PAIR_LUNS[index];
    if (!task_open[tag])
      send_one(0, command(tag, lun, read, 32'd512));
    if (read) begin
      send_one(1, data(TC_DATA_IN, tag, lun, 32'd0, 32'd512));
    end else begin
      send_one(1, rtt(tag, lun, 32'd0, 32'd512));
      send_one(0, data(TC_DATA_OUT, tag, lun, 32'd0, 32'd512));
    end

    pair_cycle[ROLE_RESPONSE] = -1;
    pair_cycle[ROLE_COMMAND] = -1;
    target = records_seen + 2;
    add_frame(1, response(tag, lun), ROLE_RESPONSE, responses_body);
    add_frame(0, command(tag, lun, read, 32'd512), ROLE_COMMAND, commands_body);
    send_burst(1, (offset < 0) ? -offset : 0, responses_body);
    send_burst(0, (offset > 0) ? offset : 0, commands_body);
    wait_records(target, "a response and a command on one tag");
    pairs_run++;
    spacing = int'(pair_cycle[ROLE_COMMAND] - pair_cycle[ROLE_RESPONSE]);
    if (spacing_count.exists(spacing))
      spacing_count[spacing]++;
    else
      spacing_count[spacing] = 1;
    $display("pair %0d: tag %02hh %s offset %0d: the command's record %0d cycles after the response's", pairs_run, tag,
             read ? "R" : "W", offset, spacing);
  endtask

  task automatic run_pairs();
    int index;
    index = 0;
    for (int pass = 0; pass < $size(PASS_FIRST); pass++) begin
      for (int offset = PASS_FIRST[pass]; offset <= PASS_LAST[pass]; offset++) begin
        run_pair(index % $size(PAIR_TAGS), pass % 2 == 0, offset);
        index++;
      end
    end
    for (int i = 0; i < $size(PAIR_TAGS); i++)
      if (task_open[PAIR_TAGS[i]])
        send_response_alone(PAIR_TAGS[i], PAIR_LUNS[i]);
  endtask

  task automatic final_checks();
    repeat (40)
      @(posedge clk_core);
    while (pending.size() != 0)
      stray_write(pending.pop_front());
    for (int direction = 0; direction < 2; direction++)
      if (expected[direction].size() != 0)
        fail($sformatf("%0d %s records missing", expected[direction].size(), direction ? "d2h" : "h2d"));
    if (write_latency < 0)
      fail("no write latency, so no write was matched to its UPIU");
    if (writes_total != writes_expected - writes_missing + writes_unexpected)
      fail($sformatf("%0d open-task writes do not add up to %0d expected, %0d missing and %0d unexpected", writes_total,
                     writes_expected, writes_missing, writes_unexpected));
    if (responses_only_writes != 0 && responses_writing == 0)
      fail($sformatf("%0d open-task writes while only responses were in flight", responses_only_writes));
    if (!spacing_count.exists(2))
      fail("no command's record left the port 2 cycles after the response's on its tag");
    if (!spacing_count.exists(4))
      fail("no command's record left the port 4 cycles after the response's on its tag");
    counter_expect(RECORDS_WRITTEN, records_seen, "records written");
    counter_expect(REUSED, reused_count, "commands on an open tag");
    counter_expect(UNEXPECTED, unexpected_count, "unexpected RTT, DATA or RESPONSE");
  endtask

  function automatic void finish_run();
    string spacings;
    string kinds;
    spacings = "";
    foreach (spacing_count[s])
      spacings = {spacings, $sformatf(" %0d:%0d", s, spacing_count[s])};
    kinds = "";
    foreach (writes_by_kind[k])
      kinds = {kinds, $sformatf(" %s %0d,", k, writes_by_kind[k])};
    $display("%0d records, %0d commands, %0d data UPIUs of open tags, %0d responses", records_seen, commands, data_open,
             responses);
    $display("open-task writes %0d, expected %0d, missing %0d, unexpected %0d, by responses %0d, while only responses were in flight %0d",
             writes_total, writes_expected, writes_missing, writes_unexpected, responses_writing, responses_only_writes);
    if (kinds.len() != 0)
      kinds = kinds.substr(0, kinds.len() - 2);
    $display("open-task writes by UPIU:%s", kinds);
    $display("%0d pairs, command record after the response record by cycles:%s", pairs_run, spacings);
    $display("%0.0f ns simulated", $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    power_on();
    check_sweep();
    run_tasks();
    run_pairs();
    final_checks();
    finish_run();
  end

endmodule

module window_tb;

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

  // The lanes run 0.2% slower than the core, far above the specified lane clock. At 291.52 MHz one
  // direction delivers a 20-pair frame every 22 core cycles, so two headers of one direction never
  // meet within two issue slots; near the core rate they come every 5 cycles.
  localparam real CORE_PERIOD_NS = 0.769;
  localparam real REG_PERIOD_NS = 8.0;
  localparam real LANE_PERIOD_NS = CORE_PERIOD_NS * 1.002;
  localparam int  SWEEP_CYCLES = 260;
  localparam longint TS_TOLERANCE = 16;

  // traffic
  localparam bit [7:0]  TAG = 8'h2A;
  localparam bit [7:0]  OTHER_TAG = 8'h15;
  localparam bit [7:0]  NOP_TAG = 8'hF0;
  localparam bit [7:0]  LUN = 8'h03;
  localparam bit [31:0] SEGMENT = 32'd512;
  localparam int        SEGMENTS = 4;
  localparam int        OFFSET_FIRST = -20;
  localparam int        OFFSET_LAST = 40;

  // Back to back, the other direction's UPIUs mostly take the slot between two segments. Six half words
  // apart, each one can hold back one segment so that the next one follows it in the adjacent slot.
  localparam int        GAPS [2] = '{0, 6};

  // registers
  localparam bit [15:0] REG_CONFIG = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] H2D_BLOCK = 16'h0100;
  localparam bit [15:0] D2H_BLOCK = 16'h0140;
  localparam bit [15:0] RECORDS_WRITTEN = 16'h0200;
  localparam bit [15:0] RECORDS_DROPPED = 16'h0204;
  localparam bit [15:0] UNTRACKED = 16'h0208;
  localparam bit [15:0] TABLE_FULL = 16'h020C;
  localparam bit [15:0] NO_SLOT = 16'h0210;
  localparam bit [15:0] REUSED = 16'h0218;
  localparam bit [15:0] UNEXPECTED = 16'h021C;
  localparam bit [15:0] FILTERED = 16'h0220;

  // roles of a UPIU in a repetition
  localparam int ROLE_SETUP = 0;
  localparam int ROLE_OTHER = 10;
  localparam int ROLE_HISTORY = 20;

  // RTT history case: the first count has bit 20 set and the second has it clear, so that either value
  // of any count bit of the stored window changes the next RTT's previous end
  localparam bit [31:0] HISTORY_COUNTS [3] = '{32'h0010_0800, 32'h0000_0800, 32'h0000_0800};

  typedef struct {
    header_t header;
    int      repetition;
    int      role;
    int      frame;
  } sent_t;

  typedef struct {
    bit [35:0] word;
    int        frame;
  } shadow_t;

  string   variant_name [2] = '{"read", "write"};
  longint  core_cycles = 0;
  real     watchdog_ns = 400.0e3;
  int      window_entries = 32;
  int      frame_serial = 0;
  int      upiu_serial = 0;
  bit [4:0] sequence_number [2];
  int      frames_sent [2];
  sent_t   expected [2][$];
  shadow_t shadow [4][$];
  longint  sof_cycle [int];
  int      records_seen = 0;
  int      repetition = 0;

  // window table, open tasks and LUN slots as the specification gives them
  bit          window_valid [256];
  bit          window_data_in [256];
  bit [7:0]    window_tag [256];
  bit [31:0]   window_next [256];
  bit [31:0]   window_end [256];
  bit          task_open [256];
  bit [31:0]   command_time [256];
  bit [7:0]    command_cdb [256];
  bit          data_seen [256];
  bit [31:0]   data_time [256];
  bit [31:0]   bytes_done [256];
  int          task_slot [256];
  int          rtt_count [256];
  bit [31:0]   rtt_end [256];
  bit [31:0]   rtt_time [256];
  bit          slot_busy [256][64];
  longint      untracked_count = 0;
  longint      full_count = 0;
  longint      unexpected_count = 0;
  longint      no_slot_count = 0;
  longint      reused_count = 0;

  // what the slot analysis of a repetition reads
  longint  role_cycle [int];
  int      role_direction [int];
  int      repetitions_adjacent = 0;
  int      repetitions_between = 0;
  int      repetitions_done = 0;
  int      failed = 0;
  int      failed_adjacent = 0;
  int      failed_between = 0;
  bit      last_adjacent;
  bit      last_between;

  // issue cycles read inside the RTL, to confirm that the port shows the issue spacing
  longint  issue_cycles [$];
  longint  latency_min = 1000;
  longint  latency_max = -1;

  // RTT history case: what each RTT's record must give, and where the RTL took the history word
  bit [31:0] history_end [int];
  int        history_count [int];
  bit        rtt_bypassed [$];
  int        history_checked = 0;
  int        history_later = 0;
  int        history_from_sram = 0;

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
    u_h1.period_ns = LANE_PERIOD_NS * 1.0003;
    u_d0.period_ns = LANE_PERIOD_NS * 1.0001;
    u_d1.period_ns = LANE_PERIOD_NS * 1.0004;
    u_h0.phase_ns = 0.11;
    u_h1.phase_ns = 0.52;
    u_d0.phase_ns = 0.23;
    u_d1.phase_ns = 0.71;
    foreach (task_slot[t])
      task_slot[t] = -1;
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
  end

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: repetition %0d still running at %0.0f ns", repetition, $realtime));
        finish_run();
      end
    end
  end

  // lane ports: the core cycle at which the lane word holding each SOF is taken
  function automatic void observe(int lane, logic [35:0] data, logic valid);
    if (valid !== 1'b1 || shadow[lane].size() == 0 || data !== shadow[lane][0].word)
      return;
    if (shadow[lane][0].frame >= 0)
      sof_cycle[shadow[lane][0].frame] = core_cycles;
    void'(shadow[lane].pop_front());
  endfunction

  always @(posedge rxclk_h0) observe(0, lane_h0_data, lane_h0_valid);
  always @(posedge rxclk_h1) observe(1, lane_h1_data, lane_h1_valid);
  always @(posedge rxclk_d0) observe(2, lane_d0_data, lane_d0_valid);
  always @(posedge rxclk_d1) observe(3, lane_d1_data, lane_d1_valid);

`ifdef WINDOW_PROBE
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && dut.u_correlator.issue === 1'b1)
      issue_cycles.push_back(core_cycles);
  end

  // an RTT in the cycle that registers its previous end, with the bypass selects of its own read
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && dut.u_correlator.stage_valid[4] === 1'b1 &&
        dut.u_correlator.merge_kind.rtt === 1'b1)
      rtt_bypassed.push_back(dut.u_correlator.rtt_bypass_early !== 1'b0 ||
                             dut.u_correlator.rtt_bypass_late !== 1'b0);
  end
`endif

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

  task automatic read_register(bit [15:0] address, output bit [31:0] value);
    bit ok;
    u_reg.access(0, address, 0, value, ok);
    if (!ok)
      fail($sformatf("register %04hh not read", address));
  endtask

  task automatic counter_expect(bit [15:0] address, longint count, string name);
    bit [31:0] value;
    read_register(address, value);
    if (value != 32'(count))
      fail($sformatf("%s (%04hh) reads %0d, expected %0d", name, address, value, count));
    else
      $display("%s (%04hh) reads %0d", name, address, value);
  endtask

  // UPIU headers: every byte that no field fixes gets a value of its own, so that the record's copy of
  // header bytes 12 to 31 is checked
  function automatic header_t upiu(bit [7:0] code, bit [7:0] flags, bit [7:0] tag, bit [31:0] word12,
                                   bit [31:0] word16, bit [15:0] segment_length);
    header_t header;
    upiu_serial++;
    foreach (header[i])
      header[i] = 8'(upiu_serial * 29 + i * 7 + 3);
    header[0] = code;
    header[1] = flags;
    header[2] = LUN;
    header[3] = tag;
    header[10] = segment_length[15:8];
    header[11] = segment_length[7:0];
    {header[12], header[13], header[14], header[15]} = word12;
    {header[16], header[17], header[18], header[19]} = word16;
    return header;
  endfunction

  function automatic header_t command(bit [7:0] tag, bit read, bit [31:0] length);
    header_t header;
    header = upiu(TC_COMMAND, {1'b0, read, !read, 5'd0}, tag, length, 32'h0, 16'd0);
    header[16] = read ? 8'h28 : 8'h2A;
    return header;
  endfunction

  function automatic header_t data(bit [7:0] code, bit [7:0] tag, bit [31:0] offset, bit [31:0] count);
    return upiu(code, 8'h00, tag, offset, count, 16'(count));
  endfunction

  function automatic header_t rtt(bit [7:0] tag, bit [31:0] offset, bit [31:0] count);
    return upiu(TC_RTT, 8'h00, tag, offset, count, 16'd0);
  endfunction

  function automatic header_t plain(bit [7:0] code, bit [7:0] tag);
    return upiu(code, 8'h00, tag, 32'h0, 32'h0, 16'd0);
  endfunction

  // lane pairs
  function automatic bit [17:0] marker_pair();
    return {1'b0, 8'h00, SYM_MK0};
  endfunction

  function automatic bit [17:0] end_pair();
    return {1'b0, 8'h00, SYM_EOB};
  endfunction

  function automatic bit [17:0] idle_pair();
    return {1'b0, 8'h00, SYM_FLR};
  endfunction

  // one UPIU in one frame of 20 pairs with EOM: SOF, the L3 and L4 headers, 32 header bytes, EOF and CRC
  task automatic add_gap(int half_words, ref bit [17:0] pairs [$], ref int sof [$]);
    for (int i = 0; i < 2 * half_words; i++) begin
      pairs.push_back(idle_pair());
      sof.push_back(-1);
    end
  endtask

  task automatic add_frame(int d, header_t header, int role, ref bit [17:0] pairs [$], ref int sof [$]);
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
    eof_code = {CTRL_EOF_EVEN, sequence_number[d]};
    sequence_number[d]++;
    crc = 16'hFFFF;
    crc = crc16_byte(crc, SYM_ESC[7:0]);
    crc = crc16_byte(crc, sof_code);
    foreach (payload[i])
      crc = crc16_byte(crc, payload[i]);
    crc = crc16_byte(crc, SYM_ESC[7:0]);
    crc = crc16_byte(crc, eof_code);
    pairs.push_back({1'b0, sof_code, SYM_ESC});
    sof.push_back(frame_serial);
    for (int i = 0; i < 17; i++) begin
      pairs.push_back(data_pair(payload[2 * i], payload[2 * i + 1]));
      sof.push_back(-1);
    end
    pairs.push_back({1'b0, eof_code, SYM_ESC});
    sof.push_back(-1);
    pairs.push_back(data_pair(crc[15:8], crc[7:0]));
    sof.push_back(-1);
    entry.header = header;
    entry.repetition = repetition;
    entry.role = role;
    entry.frame = frame_serial;
    expected[d].push_back(entry);
    frames_sent[d]++;
    frame_serial++;
  endtask

  task automatic push_word(int lane, bit [35:0] word, int frame);
    shadow_t entry;
    entry.word = word;
    entry.frame = frame;
    shadow[lane].push_back(entry);
    case (lane)
      0: u_h0.inject.push_back(word);
      1: u_h1.inject.push_back(word);
      2: u_d0.inject.push_back(word);
      default: u_d1.inject.push_back(word);
    endcase
  endtask

  // a burst: markers, fillers in the same slot of both lanes, the frames, end markers; pair k of the
  // burst goes to lane k mod 2
  task automatic send_burst(int d, int shift, bit [17:0] body [$], int body_sof [$]);
    bit [17:0] pairs [$];
    int        sof [$];
    int        frame;
    pairs = '{marker_pair(), marker_pair()};
    sof = '{-1, -1};
    for (int i = 0; i < 2 * shift; i++) begin
      pairs.push_back(idle_pair());
      sof.push_back(-1);
    end
    foreach (body[i]) begin
      pairs.push_back(body[i]);
      sof.push_back(body_sof[i]);
    end
    pairs.push_back(end_pair());
    pairs.push_back(end_pair());
    sof.push_back(-1);
    sof.push_back(-1);
    while (pairs.size() % 4 != 0) begin
      pairs.push_back(idle_pair());
      sof.push_back(-1);
    end
    for (int j = 0; j < pairs.size() / 4; j++) begin
      for (int l = 0; l < 2; l++) begin
        frame = (sof[4 * j + l] >= 0) ? sof[4 * j + l] : sof[4 * j + 2 + l];
        push_word(2 * d + l, {pairs[4 * j + 2 + l], pairs[4 * j + l]}, frame);
      end
    end
  endtask

  task automatic wait_records(int target, string what);
    int waited;
    waited = 0;
    while (records_seen < target && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    if (records_seen < target)
      fail($sformatf("repetition %0d: %0d of %0d records after %s", repetition, records_seen, target, what));
    repeat (4)
      @(posedge clk_core);
  endtask

  // model: the specification's window table, applied in the records' order, which is the issue order
  function automatic int lowest_free();
    for (int i = 0; i < window_entries; i++)
      if (!window_valid[i])
        return i;
    return -1;
  endfunction

  function automatic bit free_windows(bit [7:0] tag);
    bit freed;
    freed = 0;
    for (int i = 0; i < window_entries; i++) begin
      if (window_valid[i] && window_tag[i] == tag) begin
        window_valid[i] = 0;
        freed = 1;
      end
    end
    return freed;
  endfunction

  function automatic int open_window(bit data_in, bit [7:0] tag, bit [31:0] base, bit [31:0] length);
    int index;
    index = lowest_free();
    if (index >= 0) begin
      window_valid[index] = 1;
      window_data_in[index] = data_in;
      window_tag[index] = tag;
      window_next[index] = base;
      window_end[index] = base + length;
    end
    return index;
  endfunction

  function automatic int windows_in_use();
    int count;
    count = 0;
    for (int i = 0; i < window_entries; i++)
      count += window_valid[i];
    return count;
  endfunction

  function automatic bit [15:0] saturate16(bit [31:0] value);
    return (value > 32'hFFFF) ? 16'hFFFF : value[15:0];
  endfunction

  function automatic bit [255:0] predict(int d, header_t header, bit [31:0] stamp);
    bit [255:0] record;
    bit [7:0]   code;
    bit [7:0]   tag;
    bit [31:0]  first;
    bit [31:0]  second;
    bit         open;
    bit         hit;
    bit         done;
    bit         freed;
    int         index;
    int         slot;
    int         count;
    code = {2'b00, header[0][5:0]};
    tag = header[3];
    first = {header[12], header[13], header[14], header[15]};
    second = {header[16], header[17], header[18], header[19]};
    open = task_open[tag];
    record = '0;
    record[3:0] = 4'd1;
    record[4] = 1'(d);
    record[15:8] = header[0];
    record[23:16] = header[1];
    record[31:24] = header[2];
    record[39:32] = tag;
    record[55:40] = {header[10], header[11]};
    record[87:56] = stamp;
    for (int k = 0; k < 20; k++)
      record[96 + 8 * k +: 8] = header[12 + k];

    if (d == 0 && code == TC_COMMAND) begin
      freed = 0;
      if (open) begin
        reused_count++;
        freed = free_windows(tag);
        if (task_slot[tag] >= 0)
          slot_busy[header[2]][task_slot[tag]] = 0;
      end
      index = -1;
      if (header[1][6] && first != 0) begin
        index = open_window(1, tag, 0, first);
        if (index < 0)
          full_count++;
      end
      slot = -1;
      for (int s = 0; s < 64 && slot < 0; s++)
        if (!slot_busy[header[2]][s])
          slot = s;
      if (slot >= 0)
        slot_busy[header[2]][slot] = 1;
      else
        no_slot_count++;
      task_open[tag] = 1;
      task_slot[tag] = slot;
      command_time[tag] = stamp;
      command_cdb[tag] = header[16];
      data_seen[tag] = 0;
      bytes_done[tag] = 0;
      rtt_count[tag] = 0;
      record[88] = open;
      record[90] = header[1][6] && first != 0 && index < 0;
      record[91] = slot < 0;
      record[93] = freed;
      return record;
    end

    if ((d == 0 && code == TC_DATA_OUT) || (d == 1 && code == TC_DATA_IN)) begin
      record[255:160] = '0;
      if (!open) begin
        unexpected_count++;
        untracked_count++;
        record[89] = 1;
        return record;
      end
      hit = 0;
      done = 0;
      index = -1;
      for (int i = 0; i < window_entries && !hit; i++) begin
        if (window_valid[i] && window_data_in[i] == (d == 1) && window_tag[i] == tag && window_next[i] == first) begin
          hit = 1;
          index = i;
        end
      end
      if (!data_seen[tag]) begin
        data_seen[tag] = 1;
        data_time[tag] = stamp;
      end
      if (hit) begin
        window_next[index] = first + second;
        done = window_next[index] == window_end[index];
        if (done)
          window_valid[index] = 0;
        bytes_done[tag] += second;
      end else begin
        untracked_count++;
      end
      record[88] = 1;
      record[89] = !hit;
      record[93] = done;
      record[95] = done;
      record[191:160] = stamp - command_time[tag];
      record[223:192] = hit ? first + second : 32'd0;
      record[231:224] = hit ? 8'(index) : 8'hFF;
      return record;
    end

    if (d == 1 && code == TC_RTT) begin
      record[255:160] = '0;
      if (!open) begin
        unexpected_count++;
        return record;
      end
      index = -1;
      if (second != 0) begin
        index = open_window(0, tag, first, second);
        if (index < 0)
          full_count++;
      end
      count = (rtt_count[tag] < 255) ? rtt_count[tag] + 1 : 255;
      record[88] = 1;
      record[90] = second != 0 && index < 0;
      record[191:160] = stamp - command_time[tag];
      record[223:192] = (rtt_count[tag] == 0) ? 32'd0 : rtt_end[tag];
      record[231:224] = (index >= 0) ? 8'(index) : 8'hFF;
      record[239:232] = 8'(count);
      record[255:240] = (rtt_count[tag] == 0) ? 16'd0 : saturate16(stamp - rtt_time[tag]);
      rtt_count[tag] = count;
      rtt_end[tag] = first + second;
      rtt_time[tag] = stamp;
      return record;
    end

    if (d == 1 && code == TC_RESPONSE) begin
      record[255:160] = '0;
      if (!open) begin
        unexpected_count++;
        return record;
      end
      freed = free_windows(tag);
      record[88] = 1;
      record[93] = freed;
      record[191:160] = stamp - command_time[tag];
      record[223:192] = bytes_done[tag];
      record[239:224] = data_seen[tag] ? saturate16(data_time[tag] - command_time[tag]) : 16'd0;
      record[247:240] = (task_slot[tag] >= 0) ? 8'(task_slot[tag]) : 8'hFF;
      record[255:248] = command_cdb[tag];
      if (task_slot[tag] >= 0)
        slot_busy[header[2]][task_slot[tag]] = 0;
      task_open[tag] = 0;
      task_slot[tag] = -1;
      return record;
    end

    // any other code, or a correlated code in the other direction, is recorded without correlation
    return record;
  endfunction

  function automatic void on_record(bit [255:0] record, longint cycle);
    int         d;
    sent_t      entry;
    bit [255:0] prediction;
    bit [31:0]  stamp;
    longint     arrival;
    longint     latency;
    bit         bypassed;
    d = record[4];
    records_seen++;
`ifdef WINDOW_PROBE
    if (issue_cycles.size() == 0) begin
      fail("a record left the trace port with no issue before it");
    end else begin
      latency = cycle - issue_cycles.pop_front();
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    end
`endif
    if (expected[d].size() == 0) begin
      fail($sformatf("record %064h in direction %0d with nothing expected", record, d));
      return;
    end
    entry = expected[d].pop_front();
    stamp = record[87:56];
    if (sof_cycle.exists(entry.frame)) begin
      arrival = sof_cycle[entry.frame];
      if (longint'(stamp) < arrival - 2 - TS_TOLERANCE || longint'(stamp) > arrival + TS_TOLERANCE)
        fail($sformatf("repetition %0d: %s type %02hh tag %02hh timestamp %0d, its SOF reached the lane port at %0d",
                       entry.repetition, d ? "d2h" : "h2d", entry.header[0], entry.header[3], stamp, arrival));
    end else begin
      fail($sformatf("repetition %0d: frame %0d not seen at its lane port", entry.repetition, entry.frame));
    end
    prediction = predict(d, entry.header, stamp);
    if (record !== prediction)
      fail($sformatf("repetition %0d: %s type %02hh tag %02hh offset %0d count %0d record differs\n  expected %064h\n  actual   %064h\n  differs  %064h",
                     entry.repetition, d ? "d2h" : "h2d", entry.header[0], entry.header[3],
                     {entry.header[12], entry.header[13], entry.header[14], entry.header[15]},
                     {entry.header[16], entry.header[17], entry.header[18], entry.header[19]},
                     prediction, record, prediction ^ record));

    // segments of the transfer under test, judged from the specification alone
    if (entry.role >= 1 && entry.role <= SEGMENTS) begin
      if (record[89] !== 1'b0)
        fail($sformatf("repetition %0d: segment S%0d at offset %0d flagged untracked", entry.repetition, entry.role,
                       (entry.role - 1) * SEGMENT));
      if (record[223:192] !== 32'(entry.role * SEGMENT))
        fail($sformatf("repetition %0d: segment S%0d next offset %0d, expected %0d", entry.repetition, entry.role,
                       record[223:192], entry.role * SEGMENT));
      if (record[95] !== (entry.role == SEGMENTS))
        fail($sformatf("repetition %0d: segment S%0d done flag %b", entry.repetition, entry.role, record[95]));
    end

    // RTTs of the history case, judged from the specification alone
    bypassed = 0;
`ifdef WINDOW_PROBE
    if (d == 1 && entry.header[0] == TC_RTT) begin
      if (rtt_bypassed.size() == 0)
        fail("an RTT record left the trace port with no RTT seen in the correlator");
      else
        bypassed = rtt_bypassed.pop_front();
    end
`endif
    if (history_count.exists(entry.role)) begin
      history_checked++;
      if (record[223:192] !== history_end[entry.role])
        fail($sformatf("RTT history: RTT %0d on tag %02hh at offset %0hh previous end %0hh, expected %0hh",
                       history_count[entry.role], entry.header[3],
                       {entry.header[12], entry.header[13], entry.header[14], entry.header[15]},
                       record[223:192], history_end[entry.role]));
      if (record[239:232] !== 8'(history_count[entry.role]))
        fail($sformatf("RTT history: RTT %0d on tag %02hh gives RTT count %0d", history_count[entry.role], entry.header[3],
                       record[239:232]));
`ifdef WINDOW_PROBE
      if (history_count[entry.role] > 1) begin
        if (bypassed)
          fail($sformatf("RTT history: RTT %0d on tag %02hh took its tag's window from a bypass, not from the SRAM",
                         history_count[entry.role], entry.header[3]));
        else
          history_from_sram++;
      end
`endif
    end
    if (entry.role != ROLE_SETUP && entry.role < ROLE_HISTORY && entry.repetition == repetition) begin
      role_cycle[entry.role] = cycle;
      role_direction[entry.role] = d;
    end
  endfunction

  // slots of the pattern's records, from the cycles at which they left the trace port
  function automatic void judge_slots(int variant, int gap, int offset);
    string order;
    int    adjacent;
    int    between;
    int    roles [$];
    longint previous;
    adjacent = 0;
    between = 0;
    for (int i = 1; i < SEGMENTS; i++) begin
      if (!role_cycle.exists(i) || !role_cycle.exists(i + 1))
        continue;
      if (role_cycle[i + 1] - role_cycle[i] == 2)
        adjacent++;
      if (role_cycle[i + 1] - role_cycle[i] == 4) begin
        foreach (role_cycle[r])
          if (r > ROLE_OTHER && role_direction[r] != role_direction[i] && role_cycle[r] == role_cycle[i] + 2)
            between++;
      end
    end
    foreach (role_cycle[r])
      roles.push_back(r);
    roles.sort() with (role_cycle[item]);
    order = "";
    previous = -1;
    foreach (roles[k]) begin
      if (previous >= 0)
        order = {order, $sformatf(" +%0d ", role_cycle[roles[k]] - previous)};
      order = {order, (roles[k] > ROLE_OTHER) ? $sformatf("H%0d", roles[k] - ROLE_OTHER) : $sformatf("S%0d", roles[k])};
      previous = role_cycle[roles[k]];
    end
    if (adjacent)
      order = {order, " [adjacent]"};
    if (between)
      order = {order, " [other between]"};
    $display("repetition %0d %s gap %0d offset %0d: %s", repetition, variant_name[variant], gap, offset, order);
    if (adjacent)
      repetitions_adjacent++;
    if (between)
      repetitions_between++;
    last_adjacent = adjacent > 0;
    last_between = between > 0;
  endfunction

  // one repetition: the transfer's window is opened, then its segments in one burst and the other
  // direction's three UPIUs in a burst shifted by offset half words, gap half words apart, then the data
  // of the other tag and the responses
  task automatic run_repetition(int variant, int gap, int offset);
    bit [17:0] segments [$];
    int        segment_sof [$];
    bit [17:0] others [$];
    int        other_sof [$];
    bit [17:0] pairs [$];
    int        sof [$];
    int        target;
    int        d;
    int        o;
    int        errors_before;
    errors_before = errors;
    last_adjacent = 0;
    last_between = 0;
    d = (variant == 0) ? 1 : 0;
    o = 1 - d;
    role_cycle.delete();
    role_direction.delete();
    target = records_seen;

    // the window of the transfer, and the other tag's command for a write
    pairs.delete();
    sof.delete();
    add_frame(0, command(TAG, variant == 0, SEGMENTS * SEGMENT), ROLE_SETUP, pairs, sof);
    target++;
    if (variant == 1) begin
      add_frame(0, command(OTHER_TAG, 0, SEGMENT), ROLE_SETUP, pairs, sof);
      target++;
    end
    send_burst(0, 0, pairs, sof);
    wait_records(target, "the commands");
    if (variant == 1) begin
      pairs.delete();
      sof.delete();
      add_frame(1, rtt(TAG, 0, SEGMENTS * SEGMENT), ROLE_SETUP, pairs, sof);
      target++;
      send_burst(1, 0, pairs, sof);
      wait_records(target, "the RTT");
    end

    // segments S1 to S4 back to back, and the other direction's UPIUs
    for (int i = 0; i < SEGMENTS; i++)
      add_frame(d, data(d ? TC_DATA_IN : TC_DATA_OUT, TAG, i * SEGMENT, SEGMENT), i + 1, segments, segment_sof);
    if (variant == 0) begin
      add_frame(o, plain(TC_NOP_OUT, NOP_TAG), ROLE_OTHER + 1, others, other_sof);
      add_gap(gap, others, other_sof);
      add_frame(o, command(OTHER_TAG, 1, SEGMENT), ROLE_OTHER + 2, others, other_sof);
      add_gap(gap, others, other_sof);
      add_frame(o, plain(TC_NOP_OUT, NOP_TAG), ROLE_OTHER + 3, others, other_sof);
    end else begin
      add_frame(o, plain(TC_NOP_IN, NOP_TAG), ROLE_OTHER + 1, others, other_sof);
      add_gap(gap, others, other_sof);
      add_frame(o, rtt(OTHER_TAG, 0, SEGMENT), ROLE_OTHER + 2, others, other_sof);
      add_gap(gap, others, other_sof);
      add_frame(o, plain(TC_NOP_IN, NOP_TAG), ROLE_OTHER + 3, others, other_sof);
    end
    target += SEGMENTS + 3;
    @(posedge clk_core);
    send_burst(d, (offset < 0) ? -offset : 0, segments, segment_sof);
    send_burst(o, (offset > 0) ? offset : 0, others, other_sof);
    wait_records(target, "the segments");
    judge_slots(variant, gap, offset);

    // the other tag's data, then both responses
    pairs.delete();
    sof.delete();
    if (variant == 0) begin
      add_frame(1, data(TC_DATA_IN, OTHER_TAG, 0, SEGMENT), ROLE_SETUP, pairs, sof);
      add_frame(1, plain(TC_RESPONSE, TAG), ROLE_SETUP, pairs, sof);
      add_frame(1, plain(TC_RESPONSE, OTHER_TAG), ROLE_SETUP, pairs, sof);
      send_burst(1, 0, pairs, sof);
    end else begin
      add_frame(0, data(TC_DATA_OUT, OTHER_TAG, 0, SEGMENT), ROLE_SETUP, pairs, sof);
      send_burst(0, 0, pairs, sof);
      pairs.delete();
      sof.delete();
      add_frame(1, plain(TC_RESPONSE, TAG), ROLE_SETUP, pairs, sof);
      add_frame(1, plain(TC_RESPONSE, OTHER_TAG), ROLE_SETUP, pairs, sof);
      send_burst(1, 8, pairs, sof);
    end
    target += 3;
    wait_records(target, "the responses");
    repetitions_done++;
    if (errors > errors_before) begin
      failed++;
      failed_adjacent += last_adjacent;
      failed_between += last_between;
    end
  endtask

  // RTT history: three RTTs on each of tags 2Ah and 15h in turn, each in a burst of its own after the
  // previous record has left the port. The correlator's write register keeps the latest history write,
  // so a wait alone leaves the next RTT of the same tag on the bypass. The other tag's RTT moves the
  // register on, so that every later RTT reads its tag's window from the SRAM.
  task automatic run_rtt_history();
    bit [17:0] pairs [$];
    int        sof [$];
    int        target;
    int        role;
    bit [31:0] offset;
    bit [31:0] total;
    repetition++;
    $display("repetition %0d: RTT history on tags %02hh and %02hh", repetition, TAG, OTHER_TAG);
    target = records_seen;
    total = 0;
    foreach (HISTORY_COUNTS[k])
      total += HISTORY_COUNTS[k];

    pairs.delete();
    sof.delete();
    add_frame(0, command(TAG, 0, total), ROLE_SETUP, pairs, sof);
    add_frame(0, command(OTHER_TAG, 0, SEGMENT * $size(HISTORY_COUNTS)), ROLE_SETUP, pairs, sof);
    target += 2;
    send_burst(0, 0, pairs, sof);
    wait_records(target, "the commands");

    role = ROLE_HISTORY;
    offset = 0;
    foreach (HISTORY_COUNTS[k]) begin
      history_count[role] = k + 1;
      history_later += k > 0;
      history_end[role] = offset;
      pairs.delete();
      sof.delete();
      add_frame(1, rtt(TAG, offset, HISTORY_COUNTS[k]), role, pairs, sof);
      target++;
      send_burst(1, 0, pairs, sof);
      wait_records(target, "an RTT on the tag under test");
      role++;
      offset += HISTORY_COUNTS[k];

      history_count[role] = k + 1;
      history_later += k > 0;
      history_end[role] = k * SEGMENT;
      pairs.delete();
      sof.delete();
      add_frame(1, rtt(OTHER_TAG, k * SEGMENT, SEGMENT), role, pairs, sof);
      target++;
      send_burst(1, 0, pairs, sof);
      wait_records(target, "an RTT on the other tag");
      role++;
    end

    pairs.delete();
    sof.delete();
    add_frame(1, plain(TC_RESPONSE, TAG), ROLE_SETUP, pairs, sof);
    add_frame(1, plain(TC_RESPONSE, OTHER_TAG), ROLE_SETUP, pairs, sof);
    target += 2;
    send_burst(1, 0, pairs, sof);
    wait_records(target, "the responses");
    if (history_checked != history_count.size())
      fail($sformatf("RTT history: %0d of %0d RTT records checked", history_checked, history_count.size()));
`ifdef WINDOW_PROBE
    if (history_from_sram != history_later)
      fail($sformatf("RTT history: %0d of %0d later RTTs read the SRAM", history_from_sram, history_later));
`endif
  endtask

  task automatic final_checks();
    bit [31:0] value;
    for (int d = 0; d < 2; d++) begin
      if (expected[d].size() != 0)
        fail($sformatf("%0d %s records missing", expected[d].size(), d ? "d2h" : "h2d"));
    end
    for (int l = 0; l < 4; l++) begin
      if (shadow[l].size() != 0)
        fail($sformatf("%0d words of lane %0d not seen at the port", shadow[l].size(), l));
    end
    for (int d = 0; d < 2; d++) begin
      bit [15:0] block;
      string     name;
      block = d ? D2H_BLOCK : H2D_BLOCK;
      name = d ? "d2h" : "h2d";
      counter_expect(block + 16'h04, frames_sent[d], {name, " data frames accepted"});
      counter_expect(block + 16'h08, 0, {name, " CRC errors"});
      counter_expect(block + 16'h0C, 0, {name, " replays dropped"});
      counter_expect(block + 16'h10, 0, {name, " frames dropped in hold"});
      counter_expect(block + 16'h14, 0, {name, " sequence gaps"});
      counter_expect(block + 16'h1C, 0, {name, " framing errors"});
      counter_expect(block + 16'h20, frames_sent[d], {name, " UPIU headers released"});
      counter_expect(block + 16'h24, 0, {name, " headers dropped"});
      counter_expect(block + 16'h30, 0, {name, " lane 0 overflows"});
      counter_expect(block + 16'h34, 0, {name, " lane 1 overflows"});
      counter_expect(block + 16'h38, 0, {name, " resynchronizations"});
      counter_expect(block + 16'h3C, 0, {name, " malformed first frames"});
    end
    counter_expect(RECORDS_WRITTEN, records_seen, "records written");
    counter_expect(RECORDS_DROPPED, 0, "records dropped");
    counter_expect(UNTRACKED, untracked_count, "untracked segments");
    counter_expect(TABLE_FULL, full_count, "window requests with the table full");
    counter_expect(NO_SLOT, no_slot_count, "commands with no slot");
    counter_expect(REUSED, reused_count, "commands on an open tag");
    counter_expect(UNEXPECTED, unexpected_count, "unexpected RTT, DATA or RESPONSE");
    counter_expect(FILTERED, 0, "records filtered");
    read_register(REG_STATUS, value);
    if (value[15:8] != 8'(windows_in_use()))
      fail($sformatf("STATUS gives %0d windows in use, expected %0d", value[15:8], windows_in_use()));
  endtask

  function automatic void finish_run();
    $display("%0d repetitions, %0d records, %0d with two segments in adjacent issue slots, %0d with the other direction's UPIU in the slot between two segments",
             repetitions_done, records_seen, repetitions_adjacent, repetitions_between);
    $display("%0d repetitions with errors, %0d of them with adjacent segments, %0d with the other direction's UPIU between",
             failed, failed_adjacent, failed_between);
    $display("RTT history: %0d RTT records checked", history_checked);
`ifdef WINDOW_PROBE
    $display("RTT history: %0d later RTTs read their tag's window from the SRAM", history_from_sram);
`endif
`ifdef WINDOW_PROBE
    $display("issue to trace port: %0d to %0d core cycles", latency_min, latency_max);
`endif
    $display("%0.0f ns simulated", $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    bit [31:0] value;
    power_on();
    read_register(REG_CONFIG, value);
    window_entries = value[7:0];
    $display("core period %0.3f ns, lanes %0.4f ns, %0d window entries", CORE_PERIOD_NS, LANE_PERIOD_NS, window_entries);
    if (window_entries < 2)
      fail($sformatf("CONFIG gives %0d window entries", window_entries));
    for (int variant = 0; variant < 2; variant++) begin
      foreach (GAPS[g]) begin
        for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
          repetition++;
          run_repetition(variant, GAPS[g], offset);
        end
      end
    end
    run_rtt_history();
    final_checks();
    if (repetitions_adjacent == 0)
      fail("no repetition put two segments in adjacent issue slots");
    if (repetitions_between == 0)
      fail("no repetition put the other direction's UPIU in the issue slot between two segments");
`ifdef WINDOW_PROBE
    if (latency_max != latency_min)
      fail($sformatf("records left the trace port %0d to %0d cycles after issue, so port spacing is not issue spacing",
                     latency_min, latency_max));
`endif
    finish_run();
  end

endmodule

module control_frames_tb;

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

  localparam real REG_PERIOD_NS = 8.0;
  localparam real LANE_SLOW_NS = 3.4313;
  localparam real LANE_FAST_NS = 3.4293;
  localparam int  SWEEP_CYCLES = 260;
  localparam real CORE_RESET_NS = 40.0;
  localparam real LANE_RESET_NS = 20.0;

  // An idle run of 16 lane words is 71 core cycles at 0.769 ns, so a partial word before it is flushed
  // even behind 16 symbols of skew. The bench uses no shorter idle run inside a burst.
  localparam int  FLUSH_WORDS = 16;
  localparam int  SKEW_WORDS = 4;
  localparam int  E2_PHASES = 4;

  // the longest effect of a word, an AFC after its CRC pair's quiet flush, is about 60 ns
  localparam real SETTLE_NS = 150.0;

  // a record's stamp against the core cycle at which its SOF reached the lane port: the stamp is taken
  // before the write, and the merged word's first pair can be a lane word ahead or, on the late lane,
  // four behind
  localparam longint STAMP_EARLY = 30;
  localparam longint STAMP_LATE = 36;

  // what the specification makes of a data frame
  localparam int HEADER = 0;
  localparam int SILENT = 1;
  localparam int HELD = 2;
  localparam int REPLAY = 3;
  localparam int CRC_ERROR = 4;
  localparam int CRC_HELD = 5;
  localparam int GAP = 6;

  // where a control frame's CRC pair stands
  localparam int CRC_GOOD = 0;
  localparam int CRC_BAD = 1;
  localparam int CRC_NONE = 2;

  // counters of a direction's block
  localparam int C_WORDS = 0;
  localparam int C_ACCEPTED = 1;
  localparam int C_CRC = 2;
  localparam int C_REPLAYS = 3;
  localparam int C_HELD = 4;
  localparam int C_GAPS = 5;
  localparam int C_CONTROL = 6;
  localparam int C_FRAMING = 7;
  localparam int C_HEADERS = 8;
  localparam int C_LANE0 = 10;
  localparam int C_LANE1 = 11;
  localparam int C_RESYNC = 14;

  localparam bit [15:0] GLOBAL_BASE = 16'h0200;
  localparam int        GLOBALS = 11;
  localparam bit [15:0] BAD_CONTROL [2] = '{16'h0224, 16'h0228};

  string counter_names [16] = '{"merged words", "data frames accepted", "CRC errors", "replays dropped",
                                "frames dropped in hold", "sequence gaps", "good control frames",
                                "framing errors", "headers released", "headers dropped at a full queue",
                                "lane 0 events", "lane 1 events", "lane 0 overflows", "lane 1 overflows",
                                "resynchronizations", "malformed first frames"};
  string global_names [GLOBALS] = '{"records written", "records dropped", "untracked segments",
                                    "window requests with the table full", "commands with no LUN slot",
                                    "commands to well-known LUNs", "commands on an open tag",
                                    "UPIUs on a closed tag", "records filtered", "h2d bad control frames",
                                    "d2h bad control frames"};
  string dir_name [2] = '{"h2d", "d2h"};

  typedef struct {
    int       kind;
    header_t  header;
    bit       gap;
    bit [4:0] number;
    int       sof_tag;
    string    what;
  } record_t;

  string   test_name = "";
  real     core_period_ns = 0.769;
  real     watchdog_ns = 600.0e3;
  longint  core_cycles = 0;
  string   part = "";
  int      part_errors = 0;
  int      parts_failed = 0;
  int      parts_run = 0;

  // expected counters and records of the part in progress
  longint  expected_count [2][16];
  longint  expected_bad [2];
  longint  expected_records = 0;
  record_t record_queue [2][$];
  int      records_seen = 0;
  int      part_records = 0;
  longint  stamp_low = 0;
  longint  stamp_high = 0;
  int      stamps = 0;

  // The replay model's cases judge records by frame identity, the frame's number counted without the
  // wrap, which is also its tag. A replay carries its frame's own header.
  bit      model_check = 0;
  header_t model_headers [2][int];
  bit      model_traced [2][int];
  int      model_order [2][$];
  int      model_last [2];
  bit      model_covered [2];
  int      model_current [2];
  int      model_current_tag [2];
  bit      model_traced_now [2];
  int      model_crc_now [2];
  int      model_copies [2][2];
  int      model_upiu [2];

  // burst under construction, per direction and lane; cells are visited lane 0, lane 1 in each slot
  bit [17:0] cells [2][2][$];
  int        cell_tags [2][2][$];
  int        cursor [2];
  int        parity [2];
  int        pending [2];
  bit        in_burst [2];
  int        late_lane [2];
  int        skew_words [2];
  int        next_tag = 0;
  int        frame_serial = 0;

  // lane words ready to push, and the tags of the words pushed
  bit [35:0] staged [4][$];
  int        staged_tags [4][$];
  int        lane_pushed [4];
  int        lane_taken [4];
  int        word_tags [4][$];
  real       last_rise [4];
  real       tag_time [int];
  longint    tag_cycle [int];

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
    for (int lane = 0; lane < 4; lane++) begin
      lane_pushed[lane] = 0;
      lane_taken[lane] = 0;
      last_rise[lane] = 0.0;
    end
  end

  // The E2 cases step the core clock's phase against the lanes. The step is taken in one longer half
  // period while the core is in reset, so that the core never sees a short cycle.
  real core_step_ns = 0.0;

  initial begin : core_clock
    real next_edge;
    clk_core = 0;
    #0.01;
    next_edge = 0.01;
    forever begin
      next_edge = next_edge + core_period_ns / 2.0;
      if (rst_core_n === 1'b0) begin
        next_edge = next_edge + core_step_ns;
        core_step_ns = 0.0;
      end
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

  real core_rise_ns = 0.0;

  always @(posedge clk_core) core_rise_ns = $realtime;

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running", part));
        finish_run();
      end
    end
  end

  function automatic void error(string text);
    part_errors++;
    fail($sformatf("%s: %s", part, text));
  endfunction

  // lane ports: the edge at which each pushed lane word is taken
  function automatic int inject_size(int lane);
    case (lane)
      0: return u_h0.inject.size();
      1: return u_h1.inject.size();
      2: return u_d0.inject.size();
      default: return u_d1.inject.size();
    endcase
  endfunction

  function automatic real lane_period(int lane);
    case (lane)
      0: return u_h0.period_ns;
      1: return u_h1.period_ns;
      2: return u_d0.period_ns;
      default: return u_d1.period_ns;
    endcase
  endfunction

  function automatic void observe(int lane);
    int tag;
    last_rise[lane] = $realtime;
    if (lane_taken[lane] < lane_pushed[lane] - inject_size(lane)) begin
      lane_taken[lane]++;
      for (int k = 0; k < 2; k++) begin
        tag = word_tags[lane].pop_front();
        if (tag >= 0) begin
          tag_time[tag] = $realtime;
          tag_cycle[tag] = core_cycles;
        end
      end
    end
  endfunction

  always @(posedge rxclk_h0) observe(0);
  always @(posedge rxclk_h1) observe(1);
  always @(posedge rxclk_d0) observe(2);
  always @(posedge rxclk_d1) observe(3);

  // trace port
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && core_cycles > SWEEP_CYCLES) begin
      if (trace_valid !== 1'b0 && trace_valid !== 1'b1)
        error("trace_valid unknown");
      else if (trace_valid === 1'b1 && trace_ready === 1'b1)
        on_record(trace_data);
    end
  end

  function automatic bit [255:0] predict(int d, record_t entry);
    bit [255:0] record;
    record = '0;
    record[3:0] = 4'(entry.kind);
    record[4] = 1'(d);
    if (entry.kind == 2) begin
      record[100:96] = entry.number;
      return record;
    end
    record[15:8] = entry.header[0];
    record[23:16] = entry.header[1];
    record[31:24] = entry.header[2];
    record[39:32] = entry.header[3];
    record[55:40] = {entry.header[10], entry.header[11]};
    record[94] = entry.gap;
    for (int k = 0; k < 20; k++)
      record[96 + 8 * k +: 8] = entry.header[12 + k];
    return record;
  endfunction

  function automatic void on_record(logic [255:0] record);
    int         d;
    record_t    entry;
    bit [255:0] prediction;
    logic [255:0] masked;
    records_seen++;
    part_records++;
    if ($isunknown(record[4])) begin
      error($sformatf("record with an unknown direction %064h", record));
      return;
    end
    d = record[4];
    if (model_check) begin
      model_record(d, record);
      return;
    end
    if (record_queue[d].size() == 0) begin
      error($sformatf("%s record %064h with none expected", dir_name[d], record));
      return;
    end
    entry = record_queue[d].pop_front();
    prediction = predict(d, entry);
    masked = record;
    masked[87:56] = '0;
    if (masked !== prediction) begin
      error($sformatf("%s record of %s differs%s\n  expected %064h\n  actual   %064h", dir_name[d], entry.what,
                      (entry.kind != 2 && record[3:0] === 4'd2) ?
                        $sformatf(", a CRC-error record with expected number %0d came", record[100:96]) : "",
                      prediction, masked));
      return;
    end
    check_stamp(d, record, entry.sof_tag, entry.what);
  endfunction

  function automatic void check_stamp(int d, logic [255:0] record, int sof_tag, string what);
    longint stamp;
    longint arrival;
    stamp = longint'(record[87:56]);
    if (!tag_cycle.exists(sof_tag)) begin
      error($sformatf("%s record of %s before its SOF reached the lane port", dir_name[d], what));
    end else begin
      arrival = tag_cycle[sof_tag];
      if (stamps == 0 || stamp - arrival < stamp_low)
        stamp_low = stamp - arrival;
      if (stamps == 0 || stamp - arrival > stamp_high)
        stamp_high = stamp - arrival;
      stamps++;
      if (stamp < arrival - STAMP_EARLY || stamp > arrival + STAMP_LATE)
        error($sformatf("%s record of %s has stamp %0d, its SOF reached the lane port in core cycle %0d",
                        dir_name[d], what, stamp, arrival));
    end
  endfunction

  // lane pairs
  function automatic bit [17:0] idle_pair();
    return {1'b0, 8'h00, SYM_FLR};
  endfunction

  function automatic void place(int d, bit [17:0] bits, int tag);
    int lane;
    lane = cursor[d] % 2;
    cells[d][lane].push_back(bits);
    cell_tags[d][lane].push_back(tag);
    cursor[d]++;
  endfunction

  function automatic void fill_to(int d, int modulo);
    while (cursor[d] % modulo != 0)
      place(d, idle_pair(), -1);
  endfunction

  // a pair in link order: pair k of a burst on lane k mod 2, a filler where the lane is not the next one
  function automatic int put(int d, bit [17:0] bits);
    int tag;
    if (!in_burst[d])
      error("bench: a pair outside a burst");
    while (cursor[d] % 2 != parity[d])
      place(d, idle_pair(), -1);
    tag = next_tag;
    next_tag++;
    place(d, bits, tag);
    parity[d] = 1 - parity[d];
    pending[d]++;
    if (pending[d] == 4) begin
      expected_count[d][C_WORDS]++;
      pending[d] = 0;
    end
    return tag;
  endfunction

  function automatic void begin_burst(int d);
    if (in_burst[d])
      error("bench: a burst inside a burst");
    fill_to(d, 4);
    place(d, {1'b0, 8'h00, SYM_MK0}, -1);
    place(d, {1'b0, 8'h00, SYM_MK0}, -1);
    in_burst[d] = 1;
    parity[d] = 0;
    pending[d] = 0;
  endfunction

  // EOB on both lanes, or a filler on lost_lane where its EOB was hit; the pairs still pending go as a
  // partial word
  function automatic void end_burst(int d, int lost_lane = -1);
    while (cursor[d] % 2 != 0)
      place(d, idle_pair(), -1);
    place(d, (lost_lane == 0) ? idle_pair() : {1'b0, 8'h00, SYM_EOB}, -1);
    place(d, (lost_lane == 1) ? idle_pair() : {1'b0, 8'h00, SYM_EOB}, -1);
    fill_to(d, 4);
    if (pending[d] > 0)
      expected_count[d][C_WORDS]++;
    pending[d] = 0;
    in_burst[d] = 0;
  endfunction

  // no EOB: the next burst's MK0 in the next pair slot of lane 0 ends the burst
  function automatic void next_burst(int d);
    while (cursor[d] % 2 != 0)
      place(d, idle_pair(), -1);
    if (pending[d] > 0)
      expected_count[d][C_WORDS]++;
    in_burst[d] = 0;
    place(d, {1'b0, 8'h00, SYM_MK0}, -1);
    place(d, {1'b0, 8'h00, SYM_MK0}, -1);
    in_burst[d] = 1;
    parity[d] = 0;
    pending[d] = 0;
  endfunction

  // A burst whose MK0 on lost_lane was received as a filler, with one NAC frame and EOB on both lanes.
  // The merge never aligns on it, so it counts nothing. Returns the tag of the NAC's control pair.
  function automatic int lost_marker_burst(int d, int lost_lane);
    bit [15:0] crc;
    int        tag;
    if (in_burst[d])
      error("bench: a burst inside a burst");
    crc = control_crc(nac_code());
    fill_to(d, 4);
    place(d, (lost_lane == 0) ? idle_pair() : {1'b0, 8'h00, SYM_MK0}, -1);
    place(d, (lost_lane == 1) ? idle_pair() : {1'b0, 8'h00, SYM_MK0}, -1);
    tag = next_tag;
    next_tag++;
    place(d, {1'b0, nac_code(), SYM_ESC}, tag);
    place(d, data_pair(crc[15:8], crc[7:0]), -1);
    place(d, {1'b0, 8'h00, SYM_EOB}, -1);
    place(d, {1'b0, 8'h00, SYM_EOB}, -1);
    fill_to(d, 4);
    return tag;
  endfunction

  function automatic void idle_lanes(int d, int lane_words);
    fill_to(d, 4);
    for (int i = 0; i < 4 * lane_words; i++)
      place(d, idle_pair(), -1);
  endfunction

  // fillers in the same slots of both lanes; the pending pairs are flushed as a partial word
  function automatic void idle(int d, int lane_words);
    if (lane_words < FLUSH_WORDS)
      error($sformatf("bench: an idle run of %0d lane words may or may not flush", lane_words));
    fill_to(d, 4);
    for (int i = 0; i < 4 * lane_words; i++)
      place(d, idle_pair(), -1);
    if (pending[d] > 0)
      expected_count[d][C_WORDS]++;
    pending[d] = 0;
  endfunction

  function automatic void set_skew(int d, int late, int lane_words);
    late_lane[d] = late;
    skew_words[d] = lane_words;
  endfunction

  // lane words of the cells built so far, the late lane behind by the skew
  function automatic void stage(int d);
    int late;
    int early;
    int pad;
    if (in_burst[d] && pending[d] > 0)
      error("bench: a burst left open with pairs pending");
    fill_to(d, 4);
    late = 2 * d + late_lane[d];
    early = 2 * d + 1 - late_lane[d];
    pad = skew_words[d] - (inject_size(late) - inject_size(early));
    for (int i = 0; i < pad; i++) begin
      staged[late].push_back({idle_pair(), idle_pair()});
      staged_tags[late].push_back(-1);
      staged_tags[late].push_back(-1);
    end
    for (int i = 0; i < -pad; i++) begin
      staged[early].push_back({idle_pair(), idle_pair()});
      staged_tags[early].push_back(-1);
      staged_tags[early].push_back(-1);
    end
    for (int l = 0; l < 2; l++) begin
      for (int j = 0; j < cells[d][l].size() / 2; j++) begin
        staged[2 * d + l].push_back({cells[d][l][2 * j + 1], cells[d][l][2 * j]});
        staged_tags[2 * d + l].push_back(cell_tags[d][l][2 * j]);
        staged_tags[2 * d + l].push_back(cell_tags[d][l][2 * j + 1]);
      end
      cells[d][l].delete();
      cell_tags[d][l].delete();
    end
    cursor[d] = 0;
  endfunction

  function automatic void commit(int d);
    bit [35:0] word;
    for (int l = 2 * d; l < 2 * d + 2; l++) begin
      while (staged[l].size() != 0) begin
        word = staged[l].pop_front();
        case (l)
          0: u_h0.inject.push_back(word);
          1: u_h1.inject.push_back(word);
          2: u_d0.inject.push_back(word);
          default: u_d1.inject.push_back(word);
        endcase
        word_tags[l].push_back(staged_tags[l].pop_front());
        word_tags[l].push_back(staged_tags[l].pop_front());
        lane_pushed[l]++;
      end
    end
  endfunction

  function automatic void push(int d);
    stage(d);
    commit(d);
  endfunction

  // pushes so that the lane word holding the tag is taken at the first edge of its lane at or after the
  // given time; returns that edge
  task automatic push_at(int d, int tag, real earliest, output real taken_at);
    int  lane;
    int  index;
    real period;
    real first_fall;
    stage(d);
    lane = -1;
    index = -1;
    for (int l = 2 * d; l < 2 * d + 2 && lane < 0; l++) begin
      for (int k = 0; k < staged_tags[l].size(); k++) begin
        if (staged_tags[l][k] == tag && lane < 0) begin
          lane = l;
          index = k / 2;
        end
      end
    end
    if (lane < 0 || inject_size(2 * d) != 0 || inject_size(2 * d + 1) != 0) begin
      error("bench: a timed push needs its tag and empty lanes");
      commit(d);
      taken_at = 0.0;
      return;
    end
    period = lane_period(lane);
    taken_at = last_rise[lane] + period * $ceil((earliest - last_rise[lane]) / period);
    while (taken_at - period / 2.0 - index * period - period / 4.0 < $realtime + 0.001)
      taken_at = taken_at + period;

    // word 0 is presented at the falling edge before the rise at first_fall + period / 2
    first_fall = taken_at - period / 2.0 - index * period;
    #(first_fall - period / 4.0 - $realtime);
    commit(d);
  endtask

  task automatic wait_tag(int tag);
    int waited;
    waited = 0;
    while (!tag_time.exists(tag) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!tag_time.exists(tag))
      error("bench: a pushed pair never reached its lane port");
  endtask

  // the first edge of a lane at or after a time, and where a time falls in the core period
  function automatic real lane_edge_after(int lane, real earliest);
    real period;
    period = lane_period(lane);
    return last_rise[lane] + period * $ceil((earliest - last_rise[lane]) / period);
  endfunction

  function automatic real core_phase(real at);
    real since;
    since = at - core_rise_ns;
    return since - core_period_ns * $floor(since / core_period_ns);
  endfunction

  function automatic void set_period(int d, real period);
    if (d == 0) begin
      u_h0.period_ns = period;
      u_h1.period_ns = period;
    end else begin
      u_d0.period_ns = period;
      u_d1.period_ns = period;
    end
  endfunction

  task automatic lane_edge(int d, bit rising);
    if (d == 0 && rising)
      @(posedge rxclk_h0);
    else if (d == 0)
      @(negedge rxclk_h0);
    else if (rising)
      @(posedge rxclk_d0);
    else
      @(negedge rxclk_d0);
  endtask

  // One lane period of both lanes of d is made longer by shift while they carry fillers, which moves their
  // edges against the other direction's. The step stays under one lane period, so the lane toggle still
  // changes within the 16 core cycles that mark a lane stopped.
  task automatic step_lanes(int d, real shift);
    real period;
    period = lane_period(2 * d);
    lane_edge(d, 1);
    #0.001;
    set_period(d, period + shift);
    lane_edge(d, 0);
    #0.001;
    set_period(d, period);
    lane_edge(d, 1);
    lane_edge(d, 1);
    #0.001;
  endtask

  // every lane idle, then time for the last word's effects
  task automatic settle();
    int waited;
    waited = 0;
    while ((inject_size(0) != 0 || inject_size(1) != 0 || inject_size(2) != 0 || inject_size(3) != 0) &&
           waited < 100000) begin
      @(posedge clk_core);
      waited++;
    end
    #(SETTLE_NS);
  endtask

  // frames
  function automatic header_t nop_header(int d, int serial, int segment);
    header_t header;
    foreach (header[i])
      header[i] = 8'(serial * 37 + i * 11 + 5);
    header[0] = d ? TC_NOP_IN : TC_NOP_OUT;
    header[2] = 8'h00;
    header[3] = 8'(serial);
    header[10] = 8'(segment >> 8);
    header[11] = 8'(segment);
    return header;
  endfunction

  function automatic void expect_header(int d, header_t header, bit gap, int sof_tag, string what);
    record_t entry;
    entry.kind = 1;
    entry.header = header;
    entry.gap = gap;
    entry.number = 0;
    entry.sof_tag = sof_tag;
    entry.what = what;
    record_queue[d].push_back(entry);
    expected_records++;
  endfunction

  function automatic void expect_crc_record(int d, bit [4:0] number, int sof_tag, string what);
    record_t entry;
    entry.kind = 2;
    foreach (entry.header[i])
      entry.header[i] = 0;
    entry.gap = 0;
    entry.number = number;
    entry.sof_tag = sof_tag;
    entry.what = what;
    record_queue[d].push_back(entry);
    expected_records++;
  endfunction

  // one UPIU header with EOM in a frame of 20 pairs and segment / 2 more; outcome is what the
  // specification makes of it, record_number the CRC-error record's expected number; returns the tag
  // of the CRC pair
  function automatic int add_frame(int d, bit [4:0] number, bit good, int segment, int outcome, bit gap = 0,
                                   bit [4:0] record_number = 0);
    bit [7:0]  payload [$];
    header_t   header;
    int        sof_tag;
    int        crc_tag;
    string     what;
    header = nop_header(d, frame_serial, segment);
    what = $sformatf("frame %0d (serial %0d)", number, frame_serial);
    frame_serial++;
    payload.push_back(8'h80);
    payload.push_back(8'h81);
    foreach (header[i])
      payload.push_back(header[i]);
    for (int i = 0; i < segment; i++)
      payload.push_back(8'(i * 13 + frame_serial));
    crc_tag = put_frame(d, number, good, payload, sof_tag);
    case (outcome)
      HEADER: begin
        expected_count[d][C_ACCEPTED]++;
        expected_count[d][C_HEADERS]++;
        expect_header(d, header, gap, sof_tag, what);
      end
      SILENT: expected_count[d][C_ACCEPTED]++;
      GAP: begin
        expected_count[d][C_ACCEPTED]++;
        expected_count[d][C_GAPS]++;
      end
      HELD: expected_count[d][C_HELD]++;
      REPLAY: expected_count[d][C_REPLAYS]++;
      CRC_ERROR: begin
        expected_count[d][C_CRC]++;
        expect_crc_record(d, record_number, sof_tag, what);
      end
      default: begin
        expected_count[d][C_CRC]++;
        expected_count[d][C_HELD]++;
        expect_crc_record(d, record_number, sof_tag, what);
      end
    endcase
    return crc_tag;
  endfunction

  // SOF, the payload, EOF and the CRC pair, bit 8 of the CRC inverted when bad; returns the tag of the CRC
  // pair
  function automatic int put_frame(int d, bit [4:0] number, bit good, bit [7:0] payload [$], output int sof_tag);
    bit [7:0]  sof_code;
    bit [7:0]  eof_code;
    bit [15:0] crc;
    if (payload.size() % 2 != 0)
      error("bench: odd payload");
    sof_code = {CTRL_SOF, 5'd0};
    eof_code = {CTRL_EOF_EVEN, number};
    crc = 16'hFFFF;
    crc = crc16_byte(crc, SYM_ESC[7:0]);
    crc = crc16_byte(crc, sof_code);
    foreach (payload[i])
      crc = crc16_byte(crc, payload[i]);
    crc = crc16_byte(crc, SYM_ESC[7:0]);
    crc = crc16_byte(crc, eof_code);
    if (!good)
      crc = crc ^ 16'h0100;
    sof_tag = put(d, {1'b0, sof_code, SYM_ESC});
    for (int i = 0; i < payload.size() / 2; i++)
      void'(put(d, data_pair(payload[2 * i], payload[2 * i + 1])));
    void'(put(d, {1'b0, eof_code, SYM_ESC}));
    return put(d, data_pair(crc[15:8], crc[7:0]));
  endfunction

  // control frames: the code as seen at the tap, the code whose CRC was sent, and the CRC pair; returns
  // the tag of the CRC pair, or of the control pair when it has none
  function automatic bit [15:0] control_crc(bit [7:0] code);
    return crc16_byte(crc16_byte(16'hFFFF, SYM_ESC[7:0]), code);
  endfunction

  function automatic int add_control(int d, bit [7:0] seen, bit [7:0] sent, int crc_kind);
    bit [15:0] crc;
    int        tag;
    crc = control_crc(sent);
    if (crc_kind == CRC_BAD)
      crc = crc ^ 16'h0001;
    tag = put(d, {1'b0, seen, SYM_ESC});
    if (crc_kind != CRC_NONE)
      tag = put(d, data_pair(crc[15:8], crc[7:0]));
    if (crc_kind == CRC_GOOD && seen == sent)
      expected_count[d][C_CONTROL]++;
    else
      expected_bad[d]++;
    return tag;
  endfunction

  function automatic bit [7:0] afc_code(bit [4:0] number);
    return {CTRL_AFC, number};
  endfunction

  function automatic bit [7:0] nac_code();
    return {CTRL_NAC, 5'd0};
  endfunction

  function automatic int afc(int d, bit [4:0] number, int crc_kind = CRC_GOOD);
    return add_control(d, afc_code(number), afc_code(number), crc_kind);
  endfunction

  function automatic int nac(int d, int crc_kind = CRC_GOOD);
    return add_control(d, nac_code(), nac_code(), crc_kind);
  endfunction

  // a bit error in the code byte: the CRC pair is that of the code that was sent
  function automatic int afc_misread(int d, bit [4:0] sent, bit [4:0] seen);
    return add_control(d, afc_code(seen), afc_code(sent), CRC_GOOD);
  endfunction

  // A bit error that turns type 011 into 111 makes an invalid code of the control symbol, a framing error
  // and no control frame. Its CRC pair is then a data pair outside a frame, dropped without a count.
  function automatic int afc_framing(int d, bit [4:0] number);
    bit [15:0] crc;
    int        tag;
    crc = control_crc(afc_code(number));
    tag = put(d, {1'b0, 3'b111, number, SYM_ESC});
    void'(put(d, data_pair(crc[15:8], crc[7:0])));
    expected_count[d][C_FRAMING]++;
    return tag;
  endfunction

  // bursts of one direction, pushed whole
  task automatic send_afc(int d, bit [4:0] number, int crc_kind = CRC_GOOD);
    begin_burst(d);
    void'(afc(d, number, crc_kind));
    end_burst(d);
    push(d);
    settle();
  endtask

  task automatic send_nac(int d, int crc_kind = CRC_GOOD);
    begin_burst(d);
    void'(nac(d, crc_kind));
    end_burst(d);
    push(d);
    settle();
  endtask

  // a reset of one lane while its direction is aligned, which aborts the direction
  task automatic reset_lane(int d, int lane);
    case (2 * d + lane)
      0: rst_h0_n = 0;
      1: rst_h1_n = 0;
      2: rst_d0_n = 0;
      default: rst_d1_n = 0;
    endcase
    #(LANE_RESET_NS);
    case (2 * d + lane)
      0: rst_h0_n = 1;
      1: rst_h1_n = 1;
      2: rst_d0_n = 1;
      default: rst_d1_n = 1;
    endcase
    in_burst[d] = 0;
    expected_count[d][lane ? C_LANE1 : C_LANE0]++;
    #100.0;
  endtask

  // a frame with a good CRC, released with its header, then one with a bad CRC that starts a hold for
  // number
  task automatic start_hold(int h, bit [4:0] number);
    begin_burst(h);
    void'(add_frame(h, number - 1, 1, 0, HEADER));
    void'(add_frame(h, number, 0, 0, CRC_ERROR, 0, number));
    end_burst(h);
    push(h);
    settle();
  endtask

  // after a hold was left on an AFC or a clear, last being the last frame sent: the first frame accepted
  // ends the message in progress, and the second is released with the gap flag
  task automatic after_afc(int h, bit [4:0] last);
    begin_burst(h);
    // a hold left other than by the replay expects N again, so the first frame is a sequence gap
    void'(add_frame(h, last + 1, 1, 0, GAP));
    void'(add_frame(h, last + 2, 1, 0, HEADER, 1));
    end_burst(h);
    push(h);
    settle();
  endtask

  task automatic send_frames(int h, bit [4:0] first, int count, int outcome, bit good = 1, bit gap = 0,
                             bit [4:0] record_number = 0);
    begin_burst(h);
    for (int i = 0; i < count; i++)
      void'(add_frame(h, first + i, good, 0, outcome, gap, record_number));
    end_burst(h);
    push(h);
    settle();
  endtask

  // registers
  task automatic read_register(bit [15:0] address, output bit [31:0] value);
    bit ok;
    u_reg.access(0, address, 0, value, ok);
    if (!ok)
      error($sformatf("register %04hh not read", address));
  endtask

  task automatic check_counter(bit [15:0] address, longint count, string name, inout string summary);
    bit [31:0] value;
    read_register(address, value);
    if (count >= 0 && value !== 32'(count))
      error($sformatf("%s (%04hh) reads %0d, expected %0d", name, address, value, count));
    if (count != 0 || value != 0)
      summary = {summary, $sformatf(" %s %0d", name, value)};
  endtask

  task automatic check_counters();
    string summary;
    longint count;
    for (int d = 0; d < 2; d++) begin
      summary = "";
      for (int i = 0; i < 16; i++)
        check_counter(16'h0100 + 16'(64 * d + 4 * i), expected_count[d][i], {dir_name[d], " ", counter_names[i]},
                      summary);
      $display("%s: %s counters:%s", part, dir_name[d], summary);
    end
    summary = "";
    for (int i = 0; i < GLOBALS; i++) begin
      count = 0;
      if (i == 0)
        count = expected_records;
      else if (GLOBAL_BASE + 16'(4 * i) == BAD_CONTROL[0])
        count = expected_bad[0];
      else if (GLOBAL_BASE + 16'(4 * i) == BAD_CONTROL[1])
        count = expected_bad[1];
      check_counter(GLOBAL_BASE + 16'(4 * i), count, global_names[i], summary);
    end
    $display("%s: global counters:%s", part, summary);
  endtask

  // a counter read in mid-part
  task automatic expect_now(bit [15:0] address, longint count, string name);
    bit [31:0] value;
    read_register(address, value);
    if (value !== 32'(count))
      error($sformatf("%s (%04hh) reads %0d, expected %0d", name, address, value, count));
    else
      $display("%s: %s (%04hh) reads %0d", part, name, address, value);
  endtask

  // replay model cases
  function automatic void model_reset();
    for (int d = 0; d < 2; d++) begin
      model_headers[d].delete();
      model_traced[d].delete();
      model_order[d].delete();
      model_last[d] = -1;
      model_covered[d] = 0;
      model_current[d] = -1;
      model_current_tag[d] = -1;
      model_traced_now[d] = 0;
      model_crc_now[d] = 0;
      model_copies[d][0] = 0;
      model_copies[d][1] = 0;
      model_upiu[d] = 0;
    end
  endfunction

  // The model's checks: each frame is traced at most once and in link order, a frame passed over between
  // two traced frames sets the gap flag of the later one, and a new frame that is not traced when it
  // first passes is missed under a CRC-error record issued since the last traced frame.
  function automatic void model_record(int d, logic [255:0] record);
    int           identity;
    record_t      entry;
    logic [255:0] masked;
    string        what;
    what = $sformatf("frame %0d", model_current[d]);
    masked = record;
    masked[87:56] = '0;
    if (record[3:0] === 4'd2) begin
      masked[100:96] = '0;
      entry.kind = 2;
      if (masked !== predict(d, entry))
        error($sformatf("%s CRC-error record %064h is malformed", dir_name[d], record));
      if (model_current[d] < 0) begin
        error($sformatf("%s CRC-error record with no frame on the link", dir_name[d]));
        return;
      end
      model_crc_now[d]++;
      model_covered[d] = 1;
      check_stamp(d, record, model_current_tag[d], {"the CRC error of ", what});
      return;
    end
    identity = int'(record[39:32]);
    if (record[3:0] !== 4'd1 || !model_headers[d].exists(identity)) begin
      error($sformatf("%s record %064h of no frame sent", dir_name[d], record));
      return;
    end
    entry.kind = 1;
    entry.header = model_headers[d][identity];
    entry.gap = record[94];
    if (masked !== predict(d, entry)) begin
      error($sformatf("%s record of frame %0d differs\n  expected %064h\n  actual   %064h", dir_name[d], identity,
                      predict(d, entry), masked));
      return;
    end
    if (identity != model_current[d]) begin
      error($sformatf("%s record of frame %0d while %s passed the tap", dir_name[d], identity, what));
      return;
    end
    model_traced_now[d] = 1;
    model_upiu[d]++;
    model_order[d].push_back(identity);
    check_stamp(d, record, model_current_tag[d], what);
    if (model_traced[d].exists(identity))
      error($sformatf("%s frame %0d traced a second time, after frame %0d", dir_name[d], identity, model_last[d]));
    else if (model_last[d] >= 0 && identity < model_last[d])
      error($sformatf("%s frame %0d traced after frame %0d, out of link order", dir_name[d], identity,
                      model_last[d]));
    else if (model_last[d] >= 0 && identity > model_last[d] + 1 && !entry.gap)
      error($sformatf("%s frame %0d traced without the gap flag, frames %0d to %0d passed over", dir_name[d],
                      identity, model_last[d] + 1, identity - 1));
    model_traced[d][identity] = 1;
    if (identity > model_last[d])
      model_last[d] = identity;
    model_covered[d] = 0;
  endfunction

  // one copy of frame identity alone in a burst, good or bad at the tap alone; the link's receiver
  // accepts every frame on its first copy
  task automatic model_send(int h, int identity, bit good = 1);
    bit [7:0] payload [$];
    header_t  header;
    bit       first;
    int       sof_tag;
    first = !model_headers[h].exists(identity);
    if (first)
      model_headers[h][identity] = nop_header(h, identity, 0);
    header = model_headers[h][identity];
    payload.push_back(8'h80);
    payload.push_back(8'h81);
    foreach (header[i])
      payload.push_back(header[i]);
    begin_burst(h);
    void'(put_frame(h, 5'(identity), good, payload, sof_tag));
    end_burst(h);
    model_current[h] = identity;
    model_current_tag[h] = sof_tag;
    model_traced_now[h] = 0;
    model_crc_now[h] = 0;
    model_copies[h][good]++;
    if (!good)
      expected_count[h][C_CRC]++;
    push(h);
    settle();
    if (model_crc_now[h] != (good ? 0 : 1))
      error($sformatf("%s copy of frame %0d, %s at the tap, gave %0d CRC-error records", dir_name[h], identity,
                      good ? "good" : "bad", model_crc_now[h]));
    if (first && !model_traced_now[h] && !model_covered[h])
      error($sformatf("%s frame %0d not traced when it first passed, and no CRC-error record since %s",
                      dir_name[h], identity, (model_last[h] < 0) ? "the part began" :
                      $sformatf("frame %0d", model_last[h])));
    model_current[h] = -1;
  endtask

  // the verdict counters are the rules' choice; the headers and records are those seen at the trace port
  function automatic void model_expect_counts();
    for (int d = 0; d < 2; d++) begin
      expected_count[d][C_ACCEPTED] = -1;
      expected_count[d][C_REPLAYS] = -1;
      expected_count[d][C_HELD] = -1;
      expected_count[d][C_GAPS] = -1;
      expected_count[d][C_HEADERS] = model_upiu[d];
    end
    expected_records = part_records;
  endfunction

  // every good copy is accepted, dropped as a replay or dropped in hold, and a bad one in hold is also
  // counted as held
  task automatic model_check_counts();
    bit [31:0] accepted;
    bit [31:0] replays;
    bit [31:0] held;
    longint    verdicts;
    string     order;
    for (int d = 0; d < 2; d++) begin
      read_register(16'h0100 + 16'(64 * d + 4 * C_ACCEPTED), accepted);
      read_register(16'h0100 + 16'(64 * d + 4 * C_REPLAYS), replays);
      read_register(16'h0100 + 16'(64 * d + 4 * C_HELD), held);
      verdicts = longint'(accepted) + longint'(replays) + longint'(held);
      if (verdicts < model_copies[d][1] || verdicts > model_copies[d][1] + model_copies[d][0])
        error($sformatf("%s counts %0d frames accepted, dropped as replays or held for %0d good and %0d bad copies",
                        dir_name[d], verdicts, model_copies[d][1], model_copies[d][0]));
      if (model_headers[d].size() != 0) begin
        order = "";
        foreach (model_order[d][i])
          order = {order, $sformatf(" %0d", model_order[d][i])};
        $display("%s: %s frames traced:%s", part, dir_name[d], order);
      end
    end
  endtask

  // parts: each starts from a core reset and ends with its records and every counter
  task automatic core_reset(real step = 0.0);
    rst_core_n = 0;
    core_step_ns = step;
    #(CORE_RESET_NS);
    @(negedge clk_core);
    rst_core_n = 1;
    while (core_cycles <= SWEEP_CYCLES + 4)
      @(posedge clk_core);
  endtask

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

  task automatic begin_part(string name, int h, real step = 0.0);
    if (parts_run > 0)
      core_reset(step);
    part = $sformatf("%s, %s held", name, dir_name[h]);
    part_errors = 0;
    parts_run++;
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 16; i++)
        expected_count[d][i] = 0;
      expected_bad[d] = 0;
      record_queue[d].delete();
      in_burst[d] = 0;
      cursor[d] = 0;
      parity[d] = 0;
      pending[d] = 0;
      set_skew(d, 1, 0);
    end
    expected_records = 0;
    part_records = 0;
    model_reset();
  endtask

  task automatic end_part();
    int waited;
    settle();
    waited = 0;
    while ((record_queue[0].size() != 0 || record_queue[1].size() != 0) && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < record_queue[d].size(); i++)
        error($sformatf("%s record of %s never left the trace port", dir_name[d], record_queue[d][i].what));
      record_queue[d].delete();
      if (in_burst[d])
        error($sformatf("bench: the %s burst was left open", dir_name[d]));
    end
    if (model_check)
      model_expect_counts();
    check_counters();
    if (model_check)
      model_check_counts();
    if (part_errors != 0)
      parts_failed++;
    $display("%s: %s", part, (part_errors == 0) ? "pass" : $sformatf("fail, %0d errors", part_errors));
  endtask

  // a bad AFC during a hold, one with its CRC pair hit and one with its code byte hit, is not taken as an
  // acknowledgement
  task automatic case_bad_afc_hold(int h);
    int a;
    a = 1 - h;
    start_hold(h, 5);
    send_afc(a, 5, CRC_BAD);
    // the dropped AFC's clear ends the hold, to normal for 5 with gap pending
    send_frames(h, 6, 1, GAP);
    begin_burst(a);
    void'(add_control(a, afc_code(5), afc_code(4), CRC_GOOD));
    end_burst(a);
    push(a);
    settle();
    send_frames(h, 7, 1, HEADER, 1, 1);

    // in normal for 8 the replays are 3 to 1 behind
    send_frames(h, 5, 3, REPLAY);
  endtask

  // a good AFC(N) and a bad one that reads as N + 16 in one word, in both orders; the good one ends the hold
  task automatic case_afc_pair_wrap(int h);
    int a;
    a = 1 - h;
    start_hold(h, 5);
    begin_burst(a);
    void'(afc(a, 5));
    void'(afc_misread(a, 5, 21));
    end_burst(a);
    push(a);
    settle();
    after_afc(h, 5);

    start_hold(h, 9);
    begin_burst(a);
    void'(afc_misread(a, 9, 25));
    void'(afc(a, 9));
    end_burst(a);
    push(a);
    settle();
    after_afc(h, 9);
  endtask

  // a 23-pair frame puts the next pair at position 3 of a merged word
  function automatic void frame_to_position_3(int a, bit [4:0] number);
    void'(add_frame(a, number, 1, 6, HEADER));
  endfunction

  // a good control frame whose word is flushed by an idle run before its CRC pair
  function automatic int control_across_idle(int d, bit [7:0] code);
    bit [15:0] crc;
    crc = control_crc(code);
    void'(put(d, {1'b0, code, SYM_ESC}));
    idle(d, FLUSH_WORDS);
    expected_count[d][C_CONTROL]++;
    return put(d, data_pair(crc[15:8], crc[7:0]));
  endfunction

  // control frames whose CRC pair is at position 0 of the next merged word
  task automatic case_crc_next_word(int h);
    int a;
    a = 1 - h;
    set_skew(a, 1 - h, SKEW_WORDS);
    start_hold(h, 5);

    // bad, the next word sent at once at the burst end
    begin_burst(a);
    frame_to_position_3(a, 0);
    void'(afc(a, 5, CRC_BAD));
    end_burst(a);
    push(a);
    settle();
    // the dropped AFC's clear ends the hold, to normal for 5 with gap pending
    send_frames(h, 6, 1, GAP);

    // good, the CRC pair alone in a word sent after the quiet cycles
    begin_burst(a);
    frame_to_position_3(a, 1);
    void'(afc(a, 5));
    idle(a, FLUSH_WORDS);
    push(a);
    settle();
    end_burst(a);
    push(a);
    settle();
    // the hold ended on the clear, so the good AFC changes nothing and frame 7 carries the gap flag
    send_frames(h, 7, 1, HEADER, 1, 1);
    send_frames(h, 8, 1, HEADER);

    // NACs: alone in a partial word that the quiet cycles send, and at position 3 of a full word before an
    // idle run, with the CRC pair sent at the burst end
    begin_burst(a);
    void'(control_across_idle(a, nac_code()));
    void'(nac(a));
    void'(control_across_idle(a, nac_code()));
    end_burst(a);
    push(a);
  endtask

  // control frames cut short, each followed by a good AFC(N); the cut one acknowledges N - 1, and where no
  // good AFC follows it in its word, its clear ends the hold first
  task automatic case_cut_short(int h);
    int a;
    a = 1 - h;
    set_skew(a, h, SKEW_WORDS);

    // by a control symbol in the same word
    start_hold(h, 5);
    begin_burst(a);
    void'(afc(a, 4, CRC_NONE));
    void'(afc(a, 5));
    end_burst(a);
    push(a);
    settle();
    after_afc(h, 5);

    // by a control symbol at position 0 of the next word, after the quiet cycles
    start_hold(h, 9);
    begin_burst(a);
    void'(afc(a, 8, CRC_NONE));
    idle(a, FLUSH_WORDS);
    void'(afc(a, 9));
    end_burst(a);
    push(a);
    settle();
    after_afc(h, 9);

    // by a SOF, whose frame is accepted
    start_hold(h, 13);
    begin_burst(a);
    void'(afc(a, 12, CRC_NONE));
    void'(add_frame(a, 0, 1, 0, HEADER));
    void'(afc(a, 13));
    end_burst(a);
    push(a);
    settle();
    after_afc(h, 13);

    // by a burst end with no pair pending (at position 3 of a full word), then the next burst's AFC
    start_hold(h, 17);
    begin_burst(a);
    frame_to_position_3(a, 1);
    void'(afc(a, 16, CRC_NONE));
    end_burst(a);
    push(a);
    settle();
    send_afc(a, 17);
    after_afc(h, 17);

    // by a burst end that sends a partial word
    start_hold(h, 21);
    begin_burst(a);
    void'(nac(a));
    void'(afc(a, 20, CRC_NONE));
    end_burst(a);
    push(a);
    settle();
    send_afc(a, 21);
    after_afc(h, 21);

    // by a reset of lane 1 while the direction is aligned, which aborts it and sends it to hold
    start_hold(h, 25);
    begin_burst(a);
    void'(afc(a, 24, CRC_NONE));
    idle(a, FLUSH_WORDS);
    push(a);
    settle();
    if (a == 0)
      rst_h1_n = 0;
    else
      rst_d1_n = 0;
    #(LANE_RESET_NS);
    if (a == 0)
      rst_h1_n = 1;
    else
      rst_d1_n = 1;
    in_burst[a] = 0;
    expected_count[a][C_LANE1]++;
    #100.0;
    send_afc(a, 25);
    after_afc(h, 25);
  endtask

  // a bad NAC alone, with its CRC pair or its parameter hit; one that clears the last AFC seen and marks it
  // lost, so that a hold then ends at once; and the kept AFC without it, which ends the hold at once too
  task automatic case_bad_nac(int h);
    int a;
    a = 1 - h;
    send_frames(h, 4, 1, HEADER);
    send_nac(a, CRC_BAD);
    begin_burst(a);
    void'(add_control(a, {CTRL_NAC, 5'd4}, nac_code(), CRC_GOOD));
    end_burst(a);
    push(a);
    settle();

    send_afc(a, 5);
    send_nac(a, CRC_BAD);
    send_frames(h, 5, 1, CRC_ERROR, 0, 0, 5);
    // the hold begins while the last AFC is marked lost, so it ends at once, to normal for 5
    send_frames(h, 6, 1, GAP);
    send_frames(h, 5, 2, REPLAY);

    send_frames(h, 7, 1, HEADER, 1, 1);
    send_afc(a, 8);
    send_frames(h, 8, 1, CRC_ERROR, 0, 0, 8);
    after_afc(h, 8);
  endtask

  // two bad control frames in one word, four ended by one word of four control symbols, and two good
  // AFCs in one word, of which the later one is passed on
  task automatic case_two_in_word(int h);
    int a;
    a = 1 - h;
    set_skew(a, h, SKEW_WORDS / 2);
    begin_burst(a);
    void'(afc(a, 3, CRC_BAD));
    void'(nac(a, CRC_BAD));
    end_burst(a);
    push(a);
    settle();
    expect_now(BAD_CONTROL[a], 2, {dir_name[a], " bad control frames after one word"});
    expect_now(16'h0100 + 16'(64 * a + 4 * C_CONTROL), 0, {dir_name[a], " good control frames after one word"});

    begin_burst(a);
    void'(afc(a, 1, CRC_NONE));
    idle(a, FLUSH_WORDS);
    void'(nac(a, CRC_NONE));
    void'(afc(a, 2, CRC_NONE));
    void'(nac(a, CRC_NONE));
    void'(nac(a));
    end_burst(a);
    push(a);
    settle();
    expect_now(BAD_CONTROL[a], 6, {dir_name[a], " bad control frames after the word of four"});

    start_hold(h, 5);
    begin_burst(a);
    void'(afc(a, 4));
    void'(afc(a, 5));
    end_burst(a);
    push(a);
    settle();
    after_afc(h, 5);

    // the later AFC(8) acknowledges one frame less than the hold needs, so the hold goes on
    start_hold(h, 9);
    begin_burst(a);
    void'(afc(a, 9));
    void'(afc(a, 8));
    end_burst(a);
    push(a);
    settle();
    send_frames(h, 10, 1, HELD);
    send_frames(h, 9, 2, HEADER);
  endtask

  // the event later in link order decides whether the other direction keeps the AFC as the last one
  // seen: a bad control frame after a good AFC in one word clears it, a bad one before it does not, and a
  // framing error or a lane reset after it clears it; a hold that begins on a cleared AFC, which is marked
  // lost, ends at once
  task automatic case_kept_afc(int h);
    int a;
    a = 1 - h;
    send_frames(h, 4, 1, HEADER);

    begin_burst(a);
    void'(afc(a, 5));
    void'(afc(a, 17, CRC_BAD));
    end_burst(a);
    push(a);
    settle();
    send_frames(h, 5, 1, CRC_ERROR, 0, 0, 5);
    // the hold begins while the last AFC is marked lost, so it ends at once, to normal for 5
    send_frames(h, 6, 1, GAP);
    send_frames(h, 5, 2, REPLAY);

    begin_burst(a);
    void'(afc(a, 18, CRC_BAD));
    void'(afc(a, 7));
    end_burst(a);
    push(a);
    settle();
    send_frames(h, 7, 1, CRC_ERROR, 0, 0, 7);
    after_afc(h, 7);

    // an EOF outside a data frame is a framing error
    begin_burst(a);
    void'(afc(a, 10));
    void'(put(a, {1'b0, CTRL_EOF_EVEN, 5'd10, SYM_ESC}));
    expected_count[a][C_FRAMING]++;
    end_burst(a);
    push(a);
    settle();
    send_frames(h, 10, 1, CRC_ERROR, 0, 0, 10);
    // the hold begins while the last AFC is marked lost, so it ends at once, to normal for 10
    send_frames(h, 11, 1, GAP);
    send_frames(h, 10, 2, REPLAY);

    // a reset of lane 0 while the direction is aligned
    begin_burst(a);
    void'(afc(a, 12));
    idle(a, FLUSH_WORDS);
    push(a);
    settle();
    if (a == 0)
      rst_h0_n = 0;
    else
      rst_d0_n = 0;
    #(LANE_RESET_NS);
    if (a == 0)
      rst_h0_n = 1;
    else
      rst_d0_n = 1;
    in_burst[a] = 0;
    expected_count[a][C_LANE0]++;
    #100.0;
    send_frames(h, 12, 1, CRC_ERROR, 0, 0, 12);
    // the hold begins while the last AFC is marked lost, so it ends at once, to normal for 12
    send_frames(h, 13, 1, GAP);
    send_frames(h, 12, 2, REPLAY);
  endtask

  // review row R33: the last good AFC acknowledges 14, AFC(30) is bad at the tap only, and frame 31 is bad
  // at both ends; variant 0 hits the CRC pair, variant 1 the code byte so that it reads as AFC(31)
  task automatic case_dropped_afc_hold(int h, int variant);
    int a;
    a = 1 - h;
    send_frames(h, 28, 3, HEADER);
    send_afc(a, 14);
    begin_burst(a);
    if (variant == 0)
      void'(afc(a, 30, CRC_BAD));
    else
      void'(afc_misread(a, 30, 31));
    end_burst(a);
    push(a);
    settle();
    send_frames(h, 31, 1, CRC_ERROR, 0, 0, 31);
    // the dropped AFC(30) marks the last AFC lost, so the hold for 31 ends at once, to normal for 31
    begin_burst(h);
    void'(add_frame(h, 0, 1, 0, GAP));
    void'(add_frame(h, 1, 1, 0, HEADER, 1));
    end_burst(h);
    push(h);
    settle();
    send_nac(a);
    begin_burst(h);
    void'(add_frame(h, 31, 1, 0, REPLAY));
    void'(add_frame(h, 0, 1, 0, REPLAY));
    void'(add_frame(h, 1, 1, 0, REPLAY));
    void'(add_frame(h, 2, 1, 0, HEADER));
    end_burst(h);
    push(h);
  endtask

  // review row R37: frame 5 is bad at the tap only, and AFC(5) is lost at the tap, to an error in its control
  // symbol that decodes as a framing error (variant 0) or to a lane reset that flushes it (variant 1); the
  // next AFC(21) lies outside 5 to 20, and frame 37 is number 5 again
  task automatic case_lost_afc(int h, int variant);
    int a;
    a = 1 - h;
    start_hold(h, 5);
    begin_burst(a);
    if (variant == 0) begin
      void'(afc_framing(a, 5));
      end_burst(a);
      push(a);
      settle();
    end else begin
      void'(afc(a, 5, CRC_NONE));
      idle(a, FLUSH_WORDS);
      push(a);
      settle();
      reset_lane(a, 0);
    end

    // the clear ends the hold, to normal for 5 with gap pending
    send_frames(h, 6, 1, GAP);
    send_frames(h, 7, 1, HEADER, 1, 1);
    expect_now(16'h0100 + 16'(64 * h + 4 * C_GAPS), 1, {dir_name[h], " sequence gaps after the clear"});
    send_frames(h, 8, 14, HEADER);
    send_afc(a, 21);

    // frames 22 to 37, numbered 22 to 31 and 0 to 5, each in sequence
    send_frames(h, 22, 16, HEADER);
    expect_now(16'h0100 + 16'(64 * h + 4 * C_HELD), 0, {dir_name[h], " frames dropped in hold up to frame 37"});
    send_afc(a, 5);
    send_frames(h, 5'(38), 2, HEADER);
  endtask

  // Review row R38: a clear from a dropped AFC whose CRC pair reaches its lane port a whole number of core
  // periods from that of a frame of the held direction, both completing a full word with no skew. The two
  // words then take the same steps of the interface's latency at the same phase of the core clock, so they
  // are that many core cycles apart. The clear acts in the fifth core cycle after its word and the verdict
  // reads the hold state in the fourth, so -2 is a cycle before the verdict.
  localparam int CLEAR_BEFORE = -2;
  localparam int CLEAR_WITH = -1;
  localparam int CLEAR_AFTER = 0;

  function automatic int clear_word(int a);
    int tag;
    begin_burst(a);
    void'(nac(a));
    tag = afc(a, 5, CRC_BAD);
    end_burst(a);
    return tag;
  endfunction

  // The frame's CRC pair is taken at an edge whose capture falls clear of the core edges, and the clear's
  // lanes are stepped so that one of their edges falls the given number of core periods from it.
  task automatic timed_clear(int h, int frame_tag, int clear_tag, int cycles);
    int  a;
    real frame_period;
    real clear_period;
    real frame_at;
    real clear_at;
    real shift;
    real phase;
    real taken_at;
    a = 1 - h;
    frame_period = lane_period(2 * h);
    clear_period = lane_period(2 * a);
    frame_at = lane_edge_after(2 * h, $realtime + 24.0 * frame_period);
    phase = core_phase(frame_at + frame_period);
    while (phase < core_period_ns / 8.0 || phase > core_period_ns * 7.0 / 8.0) begin
      frame_at = frame_at + frame_period;
      phase = core_phase(frame_at + frame_period);
    end
    clear_at = frame_at + cycles * core_period_ns;
    shift = clear_at - (lane_edge_after(2 * a, clear_at) - clear_period);
    if (shift > clear_period - 0.001)
      shift = 0.0;
    step_lanes(a, shift);
    fork
      push_at(h, frame_tag, frame_at - 0.01, taken_at);
      push_at(a, clear_tag, clear_at - 0.01, taken_at);
    join
    wait_tag(frame_tag);
    wait_tag(clear_tag);
    if (tag_time[frame_tag] - frame_at > 0.005 || frame_at - tag_time[frame_tag] > 0.005 ||
        tag_time[clear_tag] - clear_at > 0.005 || clear_at - tag_time[clear_tag] > 0.005)
      error($sformatf("bench: the CRC pairs reached their lane ports at %0.3f and %0.3f ns, planned %0.3f and %0.3f",
                      tag_time[frame_tag], tag_time[clear_tag], frame_at, clear_at));
    $display("%s: CRC pairs at the lane ports at %0.3f and %0.3f ns, the clear's %0d core periods after the frame's",
             part, tag_time[frame_tag], tag_time[clear_tag], cycles);
  endtask

  // the verdict on bad frame 5 begins the hold; the clear must end it, to normal for 5 with gap pending
  task automatic case_clear_at_hold(int h, int cycles);
    int a;
    int frame_tag;
    int clear_tag;
    a = 1 - h;
    begin_burst(h);
    void'(add_frame(h, 4, 1, 0, HEADER));
    frame_tag = add_frame(h, 5, 0, 0, CRC_ERROR, 0, 5);
    end_burst(h);
    clear_tag = clear_word(a);
    timed_clear(h, frame_tag, clear_tag, cycles);
    settle();

    // in normal for 5, frame 4 is behind and frame 6 is a sequence gap
    send_frames(h, 4, 1, REPLAY);
    after_afc(h, 5);
  endtask

  // a clear in the cycle in which the replay of 5 is accepted changes nothing; one a cycle earlier ends the
  // hold first, so the replay then only ends the message and frame 6 carries the gap flag
  task automatic case_clear_at_replay(int h, int cycles);
    int a;
    int frame_tag;
    int clear_tag;
    a = 1 - h;
    start_hold(h, 5);
    begin_burst(h);
    frame_tag = add_frame(h, 5, 1, 0, (cycles == CLEAR_WITH) ? HEADER : SILENT);
    end_burst(h);
    clear_tag = clear_word(a);
    timed_clear(h, frame_tag, clear_tag, cycles);
    settle();
    send_frames(h, 6, 1, HEADER, 1, cycles != CLEAR_WITH);
  endtask

  // The loss bound: AFC(20) acknowledges the whole window of the hold for 5, so the new frames 21 to 36 read
  // as 16 to 1 behind 5 and are dropped as replays until number 5 comes round with frame 37.
  task automatic case_window_loss(int h);
    int        a;
    bit [31:0] lost;
    a = 1 - h;
    start_hold(h, 5);
    send_frames(h, 6, 15, HELD);
    send_afc(a, 20);
    send_frames(h, 21, 16, REPLAY);
    read_register(16'h0100 + 16'(64 * h + 4 * C_REPLAYS), lost);
    $display("%s: %0d frames lost after the hold, at most 16", part, lost);
    if (lost > 16)
      error($sformatf("%0d frames lost after the hold, more than 16", lost));

    // frame 37 ends the message in progress, and frame 38 is the next header, with the gap flag
    send_frames(h, 5, 1, SILENT);
    send_frames(h, 6, 1, HEADER, 1, 1);
  endtask

  // The d2h lanes run half a lane period apart (set at power-on for this case), so a push just after the
  // late lane's falling edge, with one lane word of skew, puts that lane 1.5 lane periods (6 symbols)
  // behind the other.
  task automatic push_half_late(int d);
    if (late_lane[d] == 0)
      lane_edge(d, 0);
    else if (d == 0)
      @(negedge rxclk_h1);
    else
      @(negedge rxclk_d1);
    #0.01;
    push(d);
  endtask

  // two pairs of one frame that stand in the same word of their lanes, one on each lane
  function automatic void check_half_skew(int d, int late_tag, int early_tag);
    real apart;
    real planned;
    apart = tag_time[late_tag] - tag_time[early_tag];
    planned = 1.5 * lane_period(2 * d + late_lane[d]);
    if (apart - planned > 0.005 || planned - apart > 0.005)
      error($sformatf("bench: the late lane is %0.3f ns behind, planned %0.3f ns", apart, planned));
    $display("%s: late lane %0.3f ns behind", part, apart);
  endfunction

  // The late lane's last pairs of a burst are still in flight when the early lane's next MK0 reaches the
  // FIFO behind two data pairs. That MK0 must wait, as an EOB does, until the late lane shows a marker, so
  // the last word of every frame is formed. Frame 5 ends the first burst, and frames 6 and 7 follow in the
  // next one. Variant 0 has that burst's MK0 in the next pair slot and no EOB, variant 1 an EOB received as
  // a filler on the early lane and the next burst in the next lane word. Frame 4 comes first in a burst of
  // its own, so that the decoder is in normal for 5.
  task automatic case_mk0_ends_burst(int variant);
    int d;
    int crc_tag;
    d = 1;
    set_skew(d, 1, 1);
    begin_burst(d);
    void'(add_frame(d, 4, 1, 0, HEADER));
    end_burst(d);
    push_half_late(d);
    settle();

    begin_burst(d);
    crc_tag = add_frame(d, 5, 1, 0, HEADER);
    if (variant == 0) begin
      next_burst(d);
    end else begin
      end_burst(d, 0);
      begin_burst(d);
    end
    void'(add_frame(d, 6, 1, 0, HEADER));
    void'(add_frame(d, 7, 1, 0, HEADER));
    end_burst(d);
    push_half_late(d);
    settle();
    check_half_skew(d, crc_tag, crc_tag - 1);
  endtask

  // A burst whose MK0 on h1 is received as a filler, then 5 lane words of fillers and a train of 12
  // bursts, with spacing lane words of fillers after each EOB. The missed burst's MK0 on h0 comes 31 core
  // cycles before the train's first at 0.769 ns. That is more than the 26 cycles by which two markers may
  // differ, so it is dropped and a resynchronization is counted, and well inside the 44 cycles that a
  // marker alone may wait. Its abort begins a hold for 5, which frame 5 ends as the replay, but only by
  // ending the message, so frame 6 carries the gap flag.
  task automatic case_missed_marker_train(int spacing);
    int h;
    int nac_tag;
    int crc_tag;
    int first_tag;
    longint apart;
    h = 0;
    send_frames(h, 4, 1, HEADER);

    nac_tag = lost_marker_burst(h, 1);
    idle_lanes(h, 5);
    expected_count[h][C_RESYNC]++;
    for (int k = 0; k < 12; k++) begin
      begin_burst(h);
      crc_tag = add_frame(h, 5'(5 + k), 1, 0, (k == 0) ? SILENT : HEADER, k == 1);
      if (k == 0)
        first_tag = crc_tag - 19;
      end_burst(h);
      idle_lanes(h, spacing);
    end
    push(h);

    // the resynchronization comes before frame 5 is decoded
    wait_tag(first_tag + 19);
    expect_now(16'h0100 + 16'(4 * C_RESYNC), 1, "h2d resynchronizations at frame 5's CRC pair");
    settle();

    // the NAC's control pair shares the lane word of the missed MK0, the SOF that of the train's first
    apart = tag_cycle[first_tag] - tag_cycle[nac_tag];
    $display("%s: the train's first MK0 %0d core cycles after the missed one", part, apart);
    if (apart <= 26 || apart > 35)
      error($sformatf("bench: the train's first MK0 comes %0d core cycles after the missed one, planned 27 to 35",
                      apart));
  endtask

  // Replay model S1: the last AFC acknowledges 14, frames 15 to 30 fill the window without a further AFC,
  // and the timer's replay of 15 is bad at the tap alone. AFC(14) reads as acknowledging 31 + 15, so the
  // hold for 31 must not end on it.
  task automatic case_model_s1(int h);
    int a;
    a = 1 - h;
    model_send(h, 14);
    send_afc(a, 14);
    for (int k = 15; k <= 30; k++)
      model_send(h, k);
    model_send(h, 15, 0);
    for (int k = 16; k <= 30; k++)
      model_send(h, k);
    send_afc(a, 30);
    for (int k = 31; k <= 33; k++)
      model_send(h, k);
  endtask

  // Replay model S2: frame 5 bad at the tap alone, AFC(5) good at the tap and lost at the transmitter, and
  // the timer's replay from first. The first frame accepted after a hold left on an AFC only ends the
  // message, so the replay from 4 traces nothing twice and the one from 3 is run as well.
  task automatic case_model_s2(int h, int first);
    int a;
    a = 1 - h;
    model_send(h, first - 1);
    send_afc(a, 5'(first - 1));
    for (int k = first; k <= 4; k++)
      model_send(h, k);
    model_send(h, 5, 0);
    send_afc(a, 5);
    for (int k = first; k <= 5; k++)
      model_send(h, k);
    send_afc(a, 5);
    model_send(h, 6);
    model_send(h, 7);
  endtask

  // Replay model S3: frame 5 bad at the tap alone and AFC(5) dropped at the tap alone. AFC(21) is outside
  // 5 to 20, and frame 37 is number 5 again, so it must not pass for the replay of 5 without the gap flag.
  task automatic case_model_s3(int h);
    int a;
    a = 1 - h;
    model_send(h, 4);
    model_send(h, 5, 0);
    send_afc(a, 5, CRC_BAD);
    for (int k = 6; k <= 21; k++)
      model_send(h, k);
    send_afc(a, 21);
    for (int k = 22; k <= 37; k++)
      model_send(h, k);
    send_afc(a, 5'(37));
    model_send(h, 38);
    model_send(h, 39);
  endtask

  // row E2: the window that the interface gives for the bench's core period; +e2_bound_ns moves both
  // pairs inside it by whole lane periods, where the outcome is free, to measure where the design changes
  real e2_moved_ns = -1.0;

  function automatic real e2_window(bit afc_first);
    if (core_period_ns > 0.7689 && core_period_ns < 0.7691)
      return afc_first ? 43.7 : 41.4;
    if (core_period_ns > 0.8509 && core_period_ns < 0.8511)
      return afc_first ? 46.9 : 44.4;
    return -1.0;
  endfunction

  function automatic real e2_bound(bit afc_first);
    return (e2_moved_ns > 0.0) ? e2_moved_ns : e2_window(afc_first);
  endfunction

  // the phase between the directions' lanes that puts both parts of a test equally close outside the bound
  function automatic real e2_phase(real bound, real period);
    real spread;
    real shift;
    spread = $ceil(2.0 * bound / period) * period - 2.0 * bound;
    shift = bound + spread / 2.0;
    return shift - period * $floor(shift / period);
  endfunction

  function automatic void e2_report(string what, real first, real second, real bound);
    real apart;
    apart = second - first;
    $display("%s: %s, CRC pairs at the lane ports at %0.3f and %0.3f ns, %0.3f ns apart, bound %0.1f ns", part,
             what, first, second, apart, bound);
    if (apart <= bound)
      error($sformatf("%s is inside the window: %0.3f ns against %0.1f ns", what, apart, bound));
    if (apart > bound + 2.0)
      error($sformatf("%s is not just outside the window: %0.3f ns against %0.1f ns", what, apart, bound));
  endfunction

  // the AFC first: its CRC pair waits for 16 symbols of skew and the quiet cycles, the frame's completes
  // a full word at once
  task automatic case_e2_afc_first(int h);
    int  a;
    int  afc_tag;
    int  frame_tag;
    real bound;
    real taken_at;
    a = 1 - h;
    bound = e2_bound(1);
    start_hold(h, 5);

    // AFC and CRC pair in one partial word, the AFC on the late lane
    set_skew(a, 0, SKEW_WORDS);
    begin_burst(a);
    afc_tag = afc(a, 5);
    idle(a, FLUSH_WORDS);
    push(a);
    wait_tag(afc_tag);
    begin_burst(h);
    // the AFC ends the hold, to normal for 5, so frame 6 is a sequence gap
    frame_tag = add_frame(h, 6, 1, 0, GAP);
    end_burst(h);
    push_at(h, frame_tag, tag_time[afc_tag] + bound + 0.01, taken_at);
    wait_tag(frame_tag);
    e2_report("AFC in a partial word", tag_time[afc_tag], tag_time[frame_tag], bound);
    settle();
    end_burst(a);
    push(a);
    settle();
    send_frames(h, 7, 1, HEADER, 1, 1);

    // the AFC at position 3 on the late lane, its CRC pair alone in the next word
    start_hold(h, 9);
    set_skew(a, 1, SKEW_WORDS);
    begin_burst(a);
    frame_to_position_3(a, 0);
    afc_tag = afc(a, 9);
    idle(a, FLUSH_WORDS);
    push(a);
    wait_tag(afc_tag);
    begin_burst(h);
    // the AFC ends the hold, to normal for 9, so frame 10 is a sequence gap
    frame_tag = add_frame(h, 10, 1, 0, GAP);
    end_burst(h);
    push_at(h, frame_tag, tag_time[afc_tag] + bound + 0.01, taken_at);
    wait_tag(frame_tag);
    e2_report("AFC's CRC pair in the next word", tag_time[afc_tag], tag_time[frame_tag], bound);
    settle();
    end_burst(a);
    push(a);
    settle();
    send_frames(h, 11, 1, HEADER, 1, 1);
  endtask

  // the frame first: its CRC pair waits for 16 symbols of skew and the quiet cycles, the AFC's completes
  // a full word at once
  task automatic case_e2_frame_first(int h);
    int  a;
    int  afc_tag;
    int  frame_tag;
    real bound;
    real taken_at;
    a = 1 - h;
    bound = e2_bound(0);
    start_hold(h, 5);

    // 22 pairs: the CRC pair at position 1 of a partial word, the pair before it on the late lane
    set_skew(h, 0, SKEW_WORDS);
    begin_burst(h);
    frame_tag = add_frame(h, 6, 1, 4, HELD);
    idle(h, FLUSH_WORDS);
    push(h);
    wait_tag(frame_tag);
    begin_burst(a);
    void'(nac(a));
    afc_tag = afc(a, 5);
    end_burst(a);
    push_at(a, afc_tag, tag_time[frame_tag] + bound + 0.01, taken_at);
    wait_tag(afc_tag);
    e2_report("frame's CRC pair in a partial word", tag_time[frame_tag], tag_time[afc_tag], bound);
    settle();
    end_burst(h);
    push(h);
    settle();
    set_skew(h, 1, 0);
    after_afc(h, 6);

    // 21 pairs: the CRC pair alone in its word, the word before it completed on the late lane
    start_hold(h, 10);
    set_skew(h, 1, SKEW_WORDS);
    begin_burst(h);
    frame_tag = add_frame(h, 11, 1, 2, HELD);
    idle(h, FLUSH_WORDS);
    push(h);
    wait_tag(frame_tag);
    begin_burst(a);
    void'(nac(a));
    afc_tag = afc(a, 10);
    end_burst(a);
    push_at(a, afc_tag, tag_time[frame_tag] + bound + 0.01, taken_at);
    wait_tag(afc_tag);
    e2_report("frame's CRC pair alone in its word", tag_time[frame_tag], tag_time[afc_tag], bound);
    settle();
    end_burst(h);
    push(h);
    settle();
    set_skew(h, 1, 0);
    after_afc(h, 11);
  endtask

  function automatic void finish_run();
    $display("%0d records, stamps %0d to %0d core cycles from the SOF's arrival", records_seen, stamp_low,
             stamp_high);
    $display("%0.0f ns simulated, %0d parts, %0d failed", $realtime, parts_run, parts_failed);
    if (errors == 0 && parts_run > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void set_lanes(real h_period, real d_period, real h_phase, real d_phase);
    u_h0.period_ns = h_period;
    u_h1.period_ns = h_period;
    u_d0.period_ns = d_period;
    u_d1.period_ns = d_period;
    u_h0.phase_ns = h_phase;
    u_h1.phase_ns = h_phase;
    u_d0.phase_ns = d_phase;
    u_d1.phase_ns = d_phase;
  endfunction

  // run selection
  initial begin : main
    real shift;
    int  h;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("e2_bound_ns=%f", e2_moved_ns));

    // lanes of one direction share clock and phase, so that skew is what the bench puts in; the E2 tests
    // run every lane at the slowest specified clock, on which the window is derived
    if (test_name == "e2_afc_first" || test_name == "e2_frame_first") begin
      shift = e2_phase(e2_window(test_name == "e2_afc_first"), LANE_SLOW_NS);
      if (test_name == "e2_afc_first")
        shift = LANE_SLOW_NS - shift;
      set_lanes(LANE_SLOW_NS, LANE_SLOW_NS, 0.13, 0.13 + shift - LANE_SLOW_NS * $floor(shift / LANE_SLOW_NS));
    end else begin
      set_lanes(LANE_FAST_NS, LANE_SLOW_NS, 0.13, 1.37);
    end
    if (test_name == "mk0_ends_burst")
      u_d1.phase_ns = u_d0.phase_ns + LANE_SLOW_NS / 2.0;
    $display("test %s, core period %0.3f ns, lanes %0.4f and %0.4f ns", test_name, core_period_ns, u_h0.period_ns,
             u_d0.period_ns);
    power_on();

    case (test_name)
      "bad_afc_hold": begin
        for (int h = 0; h < 2; h++) begin
          begin_part("bad_afc_hold", h);
          case_bad_afc_hold(h);
          end_part();
        end
      end
      "afc_pair_wrap": begin
        for (int h = 0; h < 2; h++) begin
          begin_part("afc_pair_wrap", h);
          case_afc_pair_wrap(h);
          end_part();
        end
      end
      "crc_next_word": begin
        for (int h = 0; h < 2; h++) begin
          begin_part("crc_next_word", h);
          case_crc_next_word(h);
          end_part();
        end
      end
      "cut_short": begin
        for (int h = 0; h < 2; h++) begin
          begin_part("cut_short", h);
          case_cut_short(h);
          end_part();
        end
      end
      "bad_nac": begin
        for (int h = 0; h < 2; h++) begin
          begin_part("bad_nac", h);
          case_bad_nac(h);
          end_part();
        end
      end
      "two_in_word": begin
        for (int h = 0; h < 2; h++) begin
          begin_part("two_in_word", h);
          case_two_in_word(h);
          end_part();
        end
      end
      "kept_afc": begin
        for (int h = 0; h < 2; h++) begin
          begin_part("kept_afc", h);
          case_kept_afc(h);
          end_part();
        end
      end
      "dropped_afc_hold": begin
        for (int variant = 0; variant < 2; variant++) begin
          for (int h = 0; h < 2; h++) begin
            begin_part(variant ? "dropped_afc_hold, code byte hit" : "dropped_afc_hold, CRC pair hit", h);
            case_dropped_afc_hold(h, variant);
            end_part();
          end
        end
      end
      "framing_afc_hold", "aborted_afc_hold": begin
        for (int h = 0; h < 2; h++) begin
          begin_part(test_name, h);
          case_lost_afc(h, test_name == "aborted_afc_hold");
          end_part();
        end
      end
      "clear_at_verdict": begin
        int    offsets [5] = '{CLEAR_BEFORE, CLEAR_WITH, CLEAR_AFTER, CLEAR_WITH, CLEAR_BEFORE};
        string steps [5] = '{"a cycle before the verdict that begins the hold", "in the cycle of that verdict",
                             "a cycle after that verdict", "in the cycle in which the replay is accepted",
                             "a cycle before the replay is accepted"};
        for (int step = 0; step < 5; step++) begin
          for (int h = 0; h < 2; h++) begin
            begin_part($sformatf("clear_at_verdict, clear %s", steps[step]), h);
            if (step < 3)
              case_clear_at_hold(h, offsets[step]);
            else
              case_clear_at_replay(h, offsets[step]);
            end_part();
          end
        end
      end
      "window_loss": begin
        for (int h = 0; h < 2; h++) begin
          begin_part("window_loss", h);
          case_window_loss(h);
          end_part();
        end
      end
      "mk0_ends_burst": begin
        for (int variant = 0; variant < 2; variant++) begin
          begin_part("mk0_ends_burst", 1);
          if (variant == 0)
            part = "mk0_ends_burst, d2h, MK0 in the next pair slot";
          else
            part = "mk0_ends_burst, d2h, early lane's EOB lost";
          case_mk0_ends_burst(variant);
          end_part();
        end
      end
      "missed_marker_train": begin
        for (int spacing = 0; spacing <= 8; spacing += 8) begin
          begin_part("missed_marker_train", 0);
          part = $sformatf("missed_marker_train, h2d, %0d idle lane words between bursts", spacing);
          case_missed_marker_train(spacing);
          end_part();
        end
      end
      "model_s1": begin
        model_check = 1;
        for (int h = 0; h < 2; h++) begin
          begin_part("model_s1", h);
          case_model_s1(h);
          end_part();
        end
      end
      "model_s2": begin
        model_check = 1;
        for (int first = 4; first >= 3; first--) begin
          for (int h = 0; h < 2; h++) begin
            begin_part($sformatf("model_s2, replay from %0d", first), h);
            case_model_s2(h, first);
            end_part();
          end
        end
      end
      "model_s3": begin
        model_check = 1;
        for (int h = 0; h < 2; h++) begin
          begin_part("model_s3", h);
          case_model_s3(h);
          end_part();
        end
      end
      "e2_afc_first", "e2_frame_first": begin
        if (e2_moved_ns > 0.0)
          $display("the bound is moved to %0.3f ns, inside the interface's window, so this run only measures",
                   e2_moved_ns);
        if (e2_window(1) < 0.0) begin
          fail($sformatf("the interface gives no window for a core period of %0.3f ns", core_period_ns));
        end else begin
          // four phases of the lanes against the core clock, a quarter core period apart
          for (int k = 0; k < 2 * E2_PHASES; k++) begin
            h = k % 2;
            begin_part(test_name, h, (k > 0 && h == 0) ? core_period_ns / E2_PHASES : 0.0);
            part = $sformatf("%s, phase %0d", part, k / 2);
            if (test_name == "e2_afc_first")
              case_e2_afc_first(h);
            else
              case_e2_frame_first(h);
            end_part();
          end
        end
      end
      default: fail($sformatf("no test %s", test_name));
    endcase
    finish_run();
  end

endmodule

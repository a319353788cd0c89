module reg_bank
  import ufs_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ready,
  input  logic        hs_req,
  input  logic        hs_write,
  input  logic [15:0] hs_addr,
  input  logic [31:0] hs_wdata,
  output logic        hs_ack,
  output logic [31:0] hs_rdata,
  output logic        records_enable,
  output logic [13:0] type_filter,
  output logic [8:0]  lun_filter,
  input  logic [7:0]  windows_in_use,
  input  logic [8:0]  trace_fill,
  output logic        lunq_rd_req,
  output logic [10:0] lunq_rd_addr,
  input  logic        lunq_rd_ack,
  input  logic [31:0] lunq_rd_data,
  input  logic [15:0] ev_h2d,
  input  logic [15:0] ev_d2h,
  input  logic [8:0]  ev_global,
  input  logic [1:0]  ev_control_pairs,
  input  logic [2:0]  ev_h2d_control_bad,
  input  logic [2:0]  ev_d2h_control_bad
);

  localparam logic [31:0] BLOCK_ID = 32'h55465452;

  // access states
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACCESS = 2'd1;
  localparam logic [1:0] LUN_READ = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic req_seen;

  sync_cell u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_req),
    .q     (req_seen)
  );

  // request fields are stable in clk_reg flops while hs_req is high, and are copied once the synchronized request is seen
  logic [1:0]  state;
  logic        start;
  logic        write;
  logic [13:0] word;
  logic [13:0] wdata;

  assign start = (state == IDLE) && req_seen && ready;

  always_ff @(posedge clk) begin
    if (start) begin
      write <= hs_write;
      word <= hs_addr[15:2];
      wdata <= hs_wdata[13:0];
    end
  end

  // address decode, word addresses
  logic       select_id;
  logic       select_config;
  logic       select_status;
  logic       select_control;
  logic       select_type;
  logic       select_lun;
  logic       select_h2d;
  logic       select_d2h;
  logic       select_global;
  logic       select_queue;
  logic [3:0] counter_index;

  always_comb begin
    select_id = word == 14'h0000;
    select_config = word == 14'h0001;
    select_status = word == 14'h0002;
    select_control = word == 14'h0004;
    select_type = word == 14'h0005;
    select_lun = word == 14'h0006;
    select_h2d = word[13:4] == 10'h004;
    select_d2h = word[13:4] == 10'h005;
    select_global = word[13:4] == 10'h008;
    select_queue = (word[13:10] == 4'h1) || (word[13:10] == 4'h2);
    counter_index = word[3:0];
  end

  // LUN_QUEUE word of LUN n, slot s at 1000h + 4 x (64 x n + s)
  assign lunq_rd_addr = {word[11], word[9:0]};

  // handshake and access
  logic access_write;

  assign access_write = (state == ACCESS) && write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hs_ack <= 1'b0;
      lunq_rd_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= ACCESS;
        end
        ACCESS: begin
          if (select_queue && !write) begin
            lunq_rd_req <= 1'b1;
            state <= LUN_READ;
          end else begin
            hs_ack <= 1'b1;
            state <= DONE;
          end
        end
        LUN_READ: begin
          if (lunq_rd_ack) begin
            lunq_rd_req <= 1'b0;
            hs_ack <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!req_seen) begin
            hs_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_enable <= 1'b1;
      type_filter <= 14'h3fff;
      lun_filter <= 9'd0;
    end else if (access_write) begin
      if (select_control)
        records_enable <= wdata[0];
      if (select_type)
        type_filter <= wdata[13:0];
      if (select_lun)
        lun_filter <= wdata[8:0];
    end
  end

  // counters: a write clears, and an event in the same cycle counts after the clear
  function automatic logic [31:0] increment(logic [31:0] value, logic enable);
    logic [31:0] carry;
    carry = {value[30:0], 1'b1};

    // carry[i] becomes the and of value[i-1:0], in five levels
    for (int span = 1; span < 32; span = span * 2)
      for (int i = 31; i >= span; i--)
        carry[i] = carry[i] & carry[i - span];
    return value ^ (carry & {32{enable}});
  endfunction

  // two control frames in one word step the counter by two
  function automatic logic [31:0] step(logic [31:0] value, logic enable, logic pair);
    logic [31:0] upper;
    upper = increment({1'b0, value[31:1]}, 1'b1);
    return pair ? {upper[30:0], value[0]} : increment(value, enable);
  endfunction

  // up to four control frames with a bad crc in one cycle: the low bits add, their carry increments the rest
  function automatic logic [31:0] advance(logic [31:0] value, logic [2:0] amount);
    logic [3:0]  low;
    logic [31:0] upper;
    low = {1'b0, value[2:0]} + {1'b0, amount};
    upper = increment({3'd0, value[31:3]}, low[3]);
    return {upper[28:0], low[2:0]};
  endfunction

  // events come from units across the block, so they are registered before the adders
  logic [15:0] h2d_event;
  logic [15:0] d2h_event;
  logic [8:0]  global_event;
  logic [1:0]  pair_event;
  logic [2:0]  h2d_bad_event;
  logic [2:0]  d2h_bad_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2d_event <= '0;
      d2h_event <= '0;
      global_event <= '0;
      pair_event <= '0;
      h2d_bad_event <= '0;
      d2h_bad_event <= '0;
    end else begin
      h2d_event <= ev_h2d;
      d2h_event <= ev_d2h;
      global_event <= ev_global;
      pair_event <= ev_control_pairs;
      h2d_bad_event <= ev_h2d_control_bad;
      d2h_bad_event <= ev_d2h_control_bad;
    end
  end

  logic [15:0] h2d_pair;
  logic [15:0] d2h_pair;

  always_comb begin
    h2d_pair = '0;
    d2h_pair = '0;
    h2d_pair[EV_CONTROL] = pair_event[0];
    d2h_pair[EV_CONTROL] = pair_event[1];
  end

  // global counter indices of the control frames with a bad crc
  localparam int BAD_H2D = 9;
  localparam int BAD_D2H = 10;

  // clears by a register write
  logic [15:0] h2d_clear;
  logic [15:0] d2h_clear;
  logic [10:0] global_clear;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      h2d_clear[i] = access_write && select_h2d && (counter_index == 4'(i));
      d2h_clear[i] = access_write && select_d2h && (counter_index == 4'(i));
    end
    for (int i = 0; i < 11; i++)
      global_clear[i] = access_write && select_global && (counter_index == 4'(i));
  end

  // counters, each on its own clock gate, which opens for the counter's event, its clear and the reset
  logic [15:0][31:0] h2d_count;
  logic [15:0][31:0] d2h_count;
  logic [10:0][31:0] global_count;

  for (genvar i = 0; i < 16; i++) begin : g_h2d_counter
    logic        gated_clock;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (h2d_event[i] || h2d_pair[i] || h2d_clear[i] || !rst_n),
      .test_enable (scan_en),
      .gclk        (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (!rst_n)
        value <= '0;
      else if (h2d_clear[i])
        value <= {30'd0, h2d_pair[i], h2d_event[i] && !h2d_pair[i]};
      else
        value <= step(value, h2d_event[i], h2d_pair[i]);
    end

    assign h2d_count[i] = value;
  end

  for (genvar i = 0; i < 16; i++) begin : g_d2h_counter
    logic        gated_clock;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (d2h_event[i] || d2h_pair[i] || d2h_clear[i] || !rst_n),
      .test_enable (scan_en),
      .gclk        (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (!rst_n)
        value <= '0;
      else if (d2h_clear[i])
        value <= {30'd0, d2h_pair[i], d2h_event[i] && !d2h_pair[i]};
      else
        value <= step(value, d2h_event[i], d2h_pair[i]);
    end

    assign d2h_count[i] = value;
  end

  for (genvar i = 0; i < 9; i++) begin : g_global_counter
    logic        gated_clock;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (global_event[i] || global_clear[i] || !rst_n),
      .test_enable (scan_en),
      .gclk        (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (!rst_n)
        value <= '0;
      else if (global_clear[i])
        value <= 32'(global_event[i]);
      else
        value <= increment(value, global_event[i]);
    end

    assign global_count[i] = value;
  end

  // control frames with a bad crc, h2d at 0224h and d2h at 0228h
  logic [1:0][2:0] bad_event;

  assign bad_event[0] = h2d_bad_event;
  assign bad_event[1] = d2h_bad_event;

  for (genvar d = 0; d < 2; d++) begin : g_bad_counter
    localparam int INDEX = (d == 0) ? BAD_H2D : BAD_D2H;
    logic        gated_clock;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((bad_event[d] != 3'd0) || global_clear[INDEX] || !rst_n),
      .test_enable (scan_en),
      .gclk        (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (!rst_n)
        value <= '0;
      else if (global_clear[INDEX])
        value <= 32'(bad_event[d]);
      else
        value <= advance(value, bad_event[d]);
    end

    assign global_count[INDEX] = value;
  end

  // read data; the selects are exclusive, so the values are merged with an or
  logic [31:0] read_value;

  always_comb begin
    read_value = {32{select_id}} & BLOCK_ID;
    read_value = read_value | ({32{select_config}} & 32'(WINDOW_ENTRIES));
    read_value = read_value | ({32{select_status}} & {7'd0, trace_fill, windows_in_use, 8'd0});
    read_value = read_value | ({32{select_control}} & {31'd0, records_enable});
    read_value = read_value | ({32{select_type}} & {18'd0, type_filter});
    read_value = read_value | ({32{select_lun}} & {23'd0, lun_filter});
    for (int i = 0; i < 16; i++) begin
      read_value = read_value | ({32{select_h2d && (counter_index == 4'(i))}} & h2d_count[i]);
      read_value = read_value | ({32{select_d2h && (counter_index == 4'(i))}} & d2h_count[i]);
    end
    for (int i = 0; i < 11; i++)
      read_value = read_value | ({32{select_global && (counter_index == 4'(i))}} & global_count[i]);
  end

  // held while hs_ack is high, for the clk_reg side to capture
  always_ff @(posedge clk) begin
    if (state == ACCESS)
      hs_rdata <= read_value;
    else if ((state == LUN_READ) && lunq_rd_ack)
      hs_rdata <= lunq_rd_data;
  end

endmodule

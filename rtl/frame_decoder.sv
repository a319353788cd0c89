module frame_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic [7:0]   word_k,
  input  logic [2:0]   word_count,
  input  logic [15:0]  word_stamp,
  input  logic         end_of_burst,
  input  logic         abort,
  input  logic         afc_in_valid,
  input  logic [4:0]   afc_in_sequence,
  input  logic         afc_in_clear,
  output logic         afc_out_valid,
  output logic [4:0]   afc_out_sequence,
  output logic         afc_out_clear,
  output logic         hdr_valid,
  output logic [255:0] hdr_bytes,
  output logic [15:0]  hdr_stamp,
  output logic         hdr_gap,
  output logic         crc_valid,
  output logic [15:0]  crc_stamp,
  output logic [4:0]   crc_expected,
  output logic [8:0]   ev_frames,
  output logic         ev_control_pair,
  output logic [2:0]   ev_control_bad
);

  // framing states, one-hot
  localparam int OUTSIDE = 0;
  localparam int OPENED = 1;
  localparam int PAYLOAD = 2;
  localparam int CRC_DATA = 3;
  localparam int CRC_CONTROL = 4;
  localparam int DISCARD = 5;

  // sequence rule
  localparam logic [1:0] ADOPT = 2'd0;
  localparam logic [1:0] NORMAL = 2'd1;
  localparam logic [1:0] HOLD = 2'd2;

  // message state
  localparam logic [1:0] FIRST = 2'd0;
  localparam logic [1:0] CONTINUE = 2'd1;
  localparam logic [1:0] WAIT_EOM = 2'd2;

  // ev_frames bits
  localparam int FRAME_ACCEPTED = 0;
  localparam int FRAME_CRC = 1;
  localparam int FRAME_REPLAY = 2;
  localparam int FRAME_HELD = 3;
  localparam int FRAME_GAP = 4;
  localparam int FRAME_CONTROL = 5;
  localparam int FRAME_FRAMING = 6;
  localparam int FRAME_HEADER = 7;
  localparam int FRAME_MALFORMED = 8;

  localparam logic [4:0] HEADER_PAIRS = 5'd17;
  localparam logic [4:0] MAX_PAIRS = 5'd18;

  typedef logic [15:0][63:0] data_matrix_t;
  typedef logic [15:0][15:0] state_matrix_t;

  // crc-16 1021h over bytes first..last, byte 0 first, bit 7 first within a byte
  function automatic logic [15:0] crc_serial(logic [15:0] state, logic [63:0] data, int first, int last);
    logic [15:0] crc;
    logic        feedback;
    crc = state;
    for (int b = first; b <= last; b++) begin
      for (int i = 7; i >= 0; i--) begin
        feedback = crc[15] ^ data[8 * b + i];
        crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
    end
    return crc;
  endfunction

  function automatic data_matrix_t data_matrix(int first, int last);
    data_matrix_t matrix;
    logic [15:0]  column;
    for (int i = 0; i < 64; i++) begin
      column = crc_serial(16'h0000, 64'd1 << i, first, last);
      for (int j = 0; j < 16; j++)
        matrix[j][i] = column[j];
    end
    return matrix;
  endfunction

  function automatic state_matrix_t state_matrix(int bytes);
    state_matrix_t matrix;
    logic [15:0]   column;
    for (int i = 0; i < 16; i++) begin
      column = crc_serial(16'd1 << i, 64'd0, 0, bytes - 1);
      for (int j = 0; j < 16; j++)
        matrix[j][i] = column[j];
    end
    return matrix;
  endfunction

  function automatic logic [15:0] data_product(data_matrix_t matrix, logic [63:0] data);
    logic [15:0] result;
    for (int j = 0; j < 16; j++)
      result[j] = ^(matrix[j] & data);
    return result;
  endfunction

  function automatic logic [15:0] state_product(state_matrix_t matrix, logic [15:0] state);
    logic [15:0] result;
    for (int j = 0; j < 16; j++)
      result[j] = ^(matrix[j] & state);
    return result;
  endfunction

  // stage 1: pair classes

  logic [3:0] present;
  logic [3:0] escape;
  logic [3:0] class_data;
  logic [3:0] class_sof;
  logic [3:0] class_eof;
  logic [3:0] class_control;
  logic [3:0] class_error;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      present[p] = word_valid && (3'(p) < word_count);
      escape[p] = word_k[2 * p] && !word_k[2 * p + 1] && (word_data[16 * p +: 8] == 8'hfb);
      class_data[p] = present[p] && !word_k[2 * p] && !word_k[2 * p + 1];
      class_sof[p] = present[p] && escape[p] && (word_data[16 * p + 13 +: 3] == 3'b000);
      class_eof[p] = present[p] && escape[p] && ((word_data[16 * p + 13 +: 3] == 3'b001) || (word_data[16 * p + 13 +: 3] == 3'b010));
      class_control[p] = present[p] && escape[p] && ((word_data[16 * p + 13 +: 3] == 3'b011) || (word_data[16 * p + 13 +: 3] == 3'b100));
      class_error[p] = present[p] && !class_data[p] && !class_sof[p] && !class_eof[p] && !class_control[p];
    end
  end

  // control frame crc of each pair; the first symbol of a control pair is always ESC_DL
  localparam data_matrix_t CONTROL_DATA = data_matrix(0, 1);
  localparam logic [15:0] CONTROL_INITIAL = crc_serial(16'hffff, 64'h00fb, 0, 1);

  logic [3:0][15:0] control_crc;

  always_comb begin
    for (int p = 0; p < 4; p++)
      control_crc[p] = CONTROL_INITIAL ^ data_product(CONTROL_DATA, {48'd0, word_data[16 * p + 8 +: 8], 8'h00});
  end

  logic [3:0]       s1_present;
  logic [3:0]       s1_data;
  logic [3:0]       s1_sof;
  logic [3:0]       s1_eof;
  logic [3:0]       s1_control;
  logic [3:0]       s1_error;
  logic             s1_end;
  logic             s1_abort;
  logic [63:0]      s1_bytes;
  logic [15:0]      s1_stamp;
  logic [3:0][15:0] s1_control_crc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_present <= '0;
      s1_data <= '0;
      s1_sof <= '0;
      s1_eof <= '0;
      s1_control <= '0;
      s1_error <= '0;
      s1_end <= 1'b0;
      s1_abort <= 1'b0;
    end else begin
      s1_present <= present;
      s1_data <= class_data;
      s1_sof <= class_sof;
      s1_eof <= class_eof;
      s1_control <= class_control;
      s1_error <= class_error;
      s1_end <= end_of_burst;
      s1_abort <= abort;
    end
  end

  // the pair bytes and stamps of each stage are read only beside present pairs
  always_ff @(posedge clk) begin
    if (word_valid) begin
      s1_bytes <= word_data;
      s1_stamp <= word_stamp;
      s1_control_crc <= control_crc;
    end
  end

  // stage 2: framing scan over the four pairs

  logic [5:0]      frame_state;
  logic [5:0]      scan_end;
  logic [3:0][5:0] scan_state;
  logic [3:0]      scan_hold;
  logic [3:0]      scan_inside;
  logic [3:0]      scan_pending;
  logic [3:0]      role_start;
  logic [3:0]      role_payload;
  logic [3:0]      role_first;
  logic [3:0]      role_eof;
  logic [3:0]      role_check;
  logic [3:0]      role_judge;
  logic [3:0]      role_cut;
  logic [3:0]      role_error;

  always_comb begin
    scan_end = frame_state;
    for (int p = 0; p < 4; p++) begin
      scan_state[p] = scan_end;
      scan_hold[p] = !(s1_data[p] || s1_sof[p] || s1_eof[p] || s1_control[p] || s1_error[p]);
      scan_inside[p] = scan_state[p][OPENED] || scan_state[p][PAYLOAD];
      scan_pending[p] = scan_state[p][CRC_DATA] || scan_state[p][CRC_CONTROL];

      role_start[p] = s1_sof[p];
      role_payload[p] = s1_data[p] && scan_inside[p];
      role_first[p] = s1_data[p] && scan_state[p][OPENED];
      role_eof[p] = s1_eof[p] && scan_state[p][PAYLOAD];
      role_check[p] = s1_data[p] && scan_state[p][CRC_DATA];
      role_judge[p] = s1_data[p] && scan_state[p][CRC_CONTROL];
      role_cut[p] = !scan_hold[p] && !s1_data[p] && scan_state[p][CRC_CONTROL];
      role_error[p] = s1_error[p]
                    || (s1_data[p] && scan_state[p][OUTSIDE])
                    || ((s1_sof[p] || s1_control[p]) && (scan_inside[p] || scan_state[p][CRC_DATA]))
                    || (s1_eof[p] && !scan_state[p][PAYLOAD] && !scan_state[p][DISCARD]);

      scan_end[OUTSIDE] = (s1_data[p] && scan_pending[p]) || (scan_hold[p] && scan_state[p][OUTSIDE]);
      scan_end[OPENED] = s1_sof[p] || (scan_hold[p] && scan_state[p][OPENED]);
      scan_end[PAYLOAD] = (s1_data[p] && scan_inside[p]) || (scan_hold[p] && scan_state[p][PAYLOAD]);
      scan_end[CRC_DATA] = (s1_eof[p] && scan_state[p][PAYLOAD]) || (scan_hold[p] && scan_state[p][CRC_DATA]);
      scan_end[CRC_CONTROL] = s1_control[p] || (scan_hold[p] && scan_state[p][CRC_CONTROL]);
      scan_end[DISCARD] = s1_error[p]
                        || (s1_eof[p] && !scan_state[p][PAYLOAD])
                        || (s1_data[p] && (scan_state[p][OUTSIDE] || scan_state[p][DISCARD]))
                        || (scan_hold[p] && scan_state[p][DISCARD]);
    end
  end

  // a control frame still waiting for its crc pair at a burst end or an abort is dropped
  logic waiting;
  logic lost;

  assign waiting = scan_end[CRC_CONTROL];
  assign lost = (s1_end || s1_abort) && waiting;

  // after a reset or an abort, pairs are dropped up to the next control symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state <= 6'b1 << DISCARD;
    end else if (s1_abort) begin
      frame_state <= 6'b1 << DISCARD;
    end else if (s1_end && waiting) begin
      frame_state <= 6'b1 << OUTSIDE;
    end else begin
      frame_state <= scan_end;
    end
  end

  // crc pair of each control frame: the next pair, or pair 0 of the next word for the word's last pair
  logic [15:0]      pending_crc;
  logic [7:0]       pending_code;
  logic [3:0][15:0] control_received;
  logic [3:0][15:0] control_expected;
  logic [3:0][7:0]  control_code;
  logic [3:0]       control_match;
  logic [3:0]       judged_good;
  logic [3:0]       judged_bad;
  logic [3:0]       judged_afc;
  logic [15:0]      last_crc;
  logic [7:0]       last_code;

  always_comb begin
    for (int p = 0; p < 4; p++)
      control_received[p] = {s1_bytes[16 * p +: 8], s1_bytes[16 * p + 8 +: 8]};

    control_expected[0] = pending_crc;
    control_code[0] = pending_code;
    for (int p = 1; p < 4; p++) begin
      control_expected[p] = s1_control_crc[p - 1];
      control_code[p] = s1_bytes[16 * (p - 1) + 8 +: 8];
    end

    for (int p = 0; p < 4; p++) begin
      control_match[p] = control_received[p] == control_expected[p];
      judged_good[p] = role_judge[p] && control_match[p];
      judged_bad[p] = (role_judge[p] && !control_match[p]) || role_cut[p];
      judged_afc[p] = judged_good[p] && (control_code[p][7:5] == 3'b011);
    end

    last_crc = s1_control_crc[0];
    last_code = s1_bytes[15:8];
    for (int p = 1; p < 4; p++) begin
      if (s1_present[p]) begin
        last_crc = s1_control_crc[p];
        last_code = s1_bytes[16 * p + 8 +: 8];
      end
    end
  end

  // read only while a control frame waits, which the word's last pair has then started
  always_ff @(posedge clk) begin
    if (s1_present[0]) begin
      pending_crc <= last_crc;
      pending_code <= last_code;
    end
  end

  logic [3:0]  s2_present;
  logic [3:0]  s2_start;
  logic [3:0]  s2_payload;
  logic [3:0]  s2_first;
  logic [3:0]  s2_eof;
  logic [3:0]  s2_check;
  logic        s2_error;
  logic [3:0]  s2_error_at;
  logic        s2_open;
  logic        s2_abort;
  logic [3:0]  s2_good;
  logic [3:0]  s2_bad;
  logic [3:0]  s2_afc;
  logic        s2_lost;
  logic [63:0] s2_bytes;
  logic [15:0] s2_stamp;
  logic [4:0]  s2_pending_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_present <= '0;
      s2_start <= '0;
      s2_payload <= '0;
      s2_first <= '0;
      s2_eof <= '0;
      s2_check <= '0;
      s2_error <= 1'b0;
      s2_error_at <= '0;
      s2_open <= 1'b0;
      s2_abort <= 1'b0;
      s2_good <= '0;
      s2_bad <= '0;
      s2_afc <= '0;
      s2_lost <= 1'b0;
    end else begin
      s2_present <= s1_present;
      s2_start <= role_start;
      s2_payload <= role_payload;
      s2_first <= role_first;
      s2_eof <= role_eof;
      s2_check <= role_check;
      s2_error <= |role_error;
      s2_error_at <= role_error;
      s2_open <= scan_end[OPENED] || scan_end[PAYLOAD] || scan_end[CRC_DATA];
      s2_abort <= s1_abort;
      s2_good <= judged_good;
      s2_bad <= judged_bad;
      s2_afc <= judged_afc;
      s2_lost <= lost;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_present[0]) begin
      s2_bytes <= s1_bytes;
      s2_stamp <= s1_stamp;
      s2_pending_sequence <= pending_code[4:0];
    end
  end

  // The data terms of the crc networks are taken one stage early from the same word, so that stage 3
  // keeps only the running value's term in its loop.
  logic [4:1][15:0]      s2_prefix_data;
  logic [3:1][3:0][15:0] s2_suffix_data;

  for (genvar n = 1; n <= 4; n++) begin : g_prefix_data
    localparam data_matrix_t DATA = data_matrix(0, 2 * n - 1);
    always_ff @(posedge clk)
      if (s1_present[0])
        s2_prefix_data[n] <= data_product(DATA, s1_bytes);
  end

  for (genvar q = 1; q < 4; q++) begin : g_suffix_data_from
    for (genvar e = 0; e < 4; e++) begin : g_suffix_data_to
      if (e < q) begin : g_none
        assign s2_suffix_data[q][e] = '0;
      end else begin : g_network
        localparam data_matrix_t DATA = data_matrix(2 * q, 2 * e + 1);
        localparam logic [15:0] INITIAL = crc_serial(16'hffff, 64'd0, 2 * q, 2 * e + 1);
        always_ff @(posedge clk)
          if (s1_present[0])
            s2_suffix_data[q][e] <= INITIAL ^ data_product(DATA, s1_bytes);
      end
    end
  end

  // stage 3: crc, frame bookkeeping, header capture

  logic [3:0][15:0] pair_value;
  logic [3:0][7:0]  second_byte;
  logic [3:0]       last_pair;
  logic [3:0]       before_check;
  logic [3:0]       from_last_start;
  logic [3:0]       suffix_from;
  logic             any_start;
  logic             any_check;
  logic             use_suffix;
  logic [4:0]       prefix_select;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_value[p] = s2_bytes[16 * p +: 16];
      second_byte[p] = s2_bytes[16 * p + 8 +: 8];
    end

    last_pair[0] = s2_present[0] && !s2_present[1];
    last_pair[1] = s2_present[1] && !s2_present[2];
    last_pair[2] = s2_present[2] && !s2_present[3];
    last_pair[3] = s2_present[3];

    before_check[0] = s2_check[1] || s2_check[2] || s2_check[3];
    before_check[1] = s2_check[2] || s2_check[3];
    before_check[2] = s2_check[3];
    before_check[3] = 1'b0;

    from_last_start[0] = !(s2_start[1] || s2_start[2] || s2_start[3]);
    from_last_start[1] = !(s2_start[2] || s2_start[3]);
    from_last_start[2] = !s2_start[3];
    from_last_start[3] = 1'b1;

    suffix_from[0] = 1'b0;
    suffix_from[1] = s2_start[1] && !s2_start[2] && !s2_start[3];
    suffix_from[2] = s2_start[2] && !s2_start[3];
    suffix_from[3] = s2_start[3];

    any_start = |s2_start;
    any_check = |s2_check;
    use_suffix = s2_start[1] || s2_start[2] || s2_start[3];

    // the prefix ends before the crc pair, or at the word's last pair for an open frame
    prefix_select[0] = s2_check[0];
    prefix_select[1] = s2_check[1] || (!any_check && last_pair[0]);
    prefix_select[2] = s2_check[2] || (!any_check && last_pair[1]);
    prefix_select[3] = s2_check[3] || (!any_check && last_pair[2]);
    prefix_select[4] = !any_check && last_pair[3];
  end

  // crc networks: prefix from the running value or the initial value, suffix from a sof at pair 1 to 3
  logic [15:0]      crc_run;
  logic [15:0]      crc_start;
  logic [4:0][15:0] prefix_crc;
  logic [3:0][3:0][15:0] suffix_crc;
  logic [15:0]      prefix_value;
  logic [15:0]      suffix_value;
  logic [15:0]      received;

  assign crc_start = crc_run | {16{s2_start[0]}};
  assign prefix_crc[0] = crc_start;
  assign suffix_crc[0] = '0;

  for (genvar n = 1; n <= 4; n++) begin : g_prefix
    localparam state_matrix_t STATE = state_matrix(2 * n);
    assign prefix_crc[n] = state_product(STATE, crc_start) ^ s2_prefix_data[n];
  end

  for (genvar q = 1; q < 4; q++) begin : g_suffix_from
    for (genvar e = 0; e < 4; e++) begin : g_suffix_to
      assign suffix_crc[q][e] = s2_suffix_data[q][e];
    end
  end

  always_comb begin
    prefix_value = '0;
    for (int n = 0; n <= 4; n++)
      prefix_value = prefix_value | ({16{prefix_select[n]}} & prefix_crc[n]);

    suffix_value = '0;
    for (int q = 1; q < 4; q++)
      for (int e = 0; e < 4; e++)
        suffix_value = suffix_value | ({16{suffix_from[q] && last_pair[e]}} & suffix_crc[q][e]);

    received = '0;
    for (int p = 0; p < 4; p++)
      received = received | ({16{s2_check[p]}} & {pair_value[p][7:0], pair_value[p][15:8]});
  end

  // the running crc is only read for a frame that it was loaded for
  always_ff @(posedge clk) begin
    if (s2_present[0] && s2_open) begin
      if (use_suffix) begin
        crc_run <= suffix_value;
      end else begin
        crc_run <= prefix_value;
      end
    end
  end

  // frame in progress: payload pairs, sof stamp, eof sequence and parity, eom
  logic [4:0]  pair_count;
  logic [15:0] frame_stamp;
  logic [4:0]  frame_sequence;
  logic        frame_odd;
  logic        frame_eom;
  logic [4:0]  eof_sequence;
  logic        eof_odd;
  logic        first_eom;
  logic [2:0]  new_pairs;
  logic [5:0]  pair_sum;
  logic        start_before_check;
  logic        first_before_check;
  logic [2:0]  check_new_pairs;
  logic [5:0]  check_sum;
  logic [4:0]  check_pairs;
  logic [4:0]  check_sequence;
  logic        check_odd;
  logic        check_eom;
  logic [15:0] check_stamp;
  logic        check_long;

  always_comb begin
    eof_sequence = '0;
    eof_odd = 1'b0;
    first_eom = 1'b0;
    new_pairs = '0;
    check_new_pairs = '0;
    for (int p = 0; p < 4; p++) begin
      eof_sequence = eof_sequence | ({5{s2_eof[p]}} & second_byte[p][4:0]);
      eof_odd = eof_odd | (s2_eof[p] && second_byte[p][6]);
      if (s2_first[p])
        first_eom = second_byte[p][0];
      new_pairs = new_pairs + 3'(s2_payload[p] && from_last_start[p]);
      check_new_pairs = check_new_pairs + 3'(s2_payload[p] && before_check[p]);
    end

    pair_sum = (any_start ? 6'd0 : {1'b0, pair_count}) + {3'd0, new_pairs};
    start_before_check = |(s2_start & before_check);
    first_before_check = |(s2_first & before_check);
    check_sum = (start_before_check ? 6'd0 : {1'b0, pair_count}) + {3'd0, check_new_pairs};

    // the frame's eof is the pair before its crc pair, or in the previous word
    if (check_sum > {1'b0, MAX_PAIRS})
      check_pairs = MAX_PAIRS;
    else
      check_pairs = check_sum[4:0];
    check_sequence = s2_check[0] ? frame_sequence : eof_sequence;
    check_odd = s2_check[0] ? frame_odd : eof_odd;
    check_eom = first_before_check ? first_eom : frame_eom;
    check_stamp = start_before_check ? s2_stamp : frame_stamp;
    check_long = (check_pairs == MAX_PAIRS) || ((check_pairs == HEADER_PAIRS) && !check_odd);
  end

  always_ff @(posedge clk) begin
    if (pair_sum > {1'b0, MAX_PAIRS})
      pair_count <= MAX_PAIRS;
    else
      pair_count <= pair_sum[4:0];

    if (any_start)
      frame_stamp <= s2_stamp;

    if (|s2_eof) begin
      frame_sequence <= eof_sequence;
      frame_odd <= eof_odd;
    end

    if (|s2_first)
      frame_eom <= first_eom;
  end

  // header capture: payload pair j (1 to 16) is header pair j - 1
  logic [3:0][4:0]   payload_index;
  logic [15:0][15:0] header_buffer;
  logic [15:0][15:0] header_next;
  logic [15:0][15:0] header_snapshot;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      payload_index[p] = pair_count + 5'(p);
      for (int q = 0; q < p; q++)
        if (s2_start[q])
          payload_index[p] = 5'(p - q - 1);
    end

    for (int k = 0; k < 16; k++) begin
      header_next[k] = header_buffer[k];
      header_snapshot[k] = header_buffer[k];
      for (int p = 0; p < 4; p++) begin
        if (s2_payload[p] && (payload_index[p] == 5'(k + 1)))
          header_next[k] = pair_value[p];
        if (s2_payload[p] && before_check[p] && (payload_index[p] == 5'(k + 1)))
          header_snapshot[k] = pair_value[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    header_buffer <= header_next;
  end

  // a frame long enough for a header is held here until its verdict; two such crc pairs are at least 20 pairs apart
  always_ff @(posedge clk) begin
    if (any_check && (check_pairs >= HEADER_PAIRS))
      hdr_bytes <= header_snapshot;
  end

  logic        s3_check;
  logic        s3_abort;
  logic        s3_error;
  logic [15:0] s3_crc;
  logic [15:0] s3_received;
  logic [4:0]  s3_sequence;
  logic        s3_eom;
  logic        s3_long;
  logic [15:0] s3_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_check <= 1'b0;
      s3_abort <= 1'b0;
      s3_error <= 1'b0;
    end else begin
      s3_check <= any_check;
      s3_abort <= s2_abort;
      s3_error <= s2_error;
    end
  end

  // the verdict reads these only beside s3_check
  always_ff @(posedge clk) begin
    if (any_check) begin
      s3_crc <= prefix_value;
      s3_received <= received;
      s3_sequence <= check_sequence;
      s3_eom <= check_eom;
      s3_long <= check_long;
      s3_stamp <= check_stamp;
    end
  end

  // control frames judged at their crc pair: up to two good and four dropped per word, counted in the
  // next cycle, and the word's last good AFC passed on
  logic [1:0] control_new;
  logic [2:0] control_bad_new;
  logic       afc_new;
  logic [4:0] afc_new_sequence;
  logic [3:0] afc_after;
  logic       clear_new;
  logic       control_event;

  always_comb begin
    control_new = '0;
    control_bad_new = 3'(s2_lost);
    afc_new = 1'b0;
    afc_new_sequence = '0;
    for (int p = 0; p < 4; p++) begin
      control_new = control_new + 2'(s2_good[p]);
      control_bad_new = control_bad_new + 3'(s2_bad[p]);
    end

    if (s2_afc[0]) begin
      afc_new = 1'b1;
      afc_new_sequence = s2_pending_sequence;
    end
    for (int p = 1; p < 4; p++) begin
      if (s2_afc[p]) begin
        afc_new = 1'b1;
        afc_new_sequence = second_byte[p - 1][4:0];
      end
    end

    // a drop or framing error clears the other direction's last AFC unless a good AFC follows it
    afc_after[3] = 1'b0;
    afc_after[2] = s2_afc[3];
    afc_after[1] = s2_afc[3] || s2_afc[2];
    afc_after[0] = s2_afc[3] || s2_afc[2] || s2_afc[1];
    clear_new = s2_lost || s2_abort || (|((s2_bad | s2_error_at) & ~afc_after));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      afc_out_valid <= 1'b0;
      afc_out_clear <= 1'b0;
      control_event <= 1'b0;
      ev_control_pair <= 1'b0;
      ev_control_bad <= '0;
    end else begin
      afc_out_valid <= afc_new;
      afc_out_clear <= clear_new;
      control_event <= control_new != 2'd0;
      ev_control_pair <= control_new == 2'd2;
      ev_control_bad <= control_bad_new;
    end
  end

  always_ff @(posedge clk) begin
    afc_out_sequence <= afc_new_sequence;
  end

  // stage 4: sequence rule and message state
  logic [1:0] mode;
  logic [4:0] expected;
  logic [1:0] message;
  logic       gap_pending;
  logic       afc_seen;
  logic       afc_cleared;
  logic [4:0] afc_sequence;
  logic       afc_last_valid;
  logic [4:0] afc_last_sequence;
  logic       afc_trusted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      afc_seen <= 1'b0;
      afc_cleared <= 1'b0;
    end else begin
      afc_seen <= afc_in_valid;
      afc_cleared <= afc_in_clear;
    end
  end

  always_ff @(posedge clk) begin
    afc_sequence <= afc_in_sequence;
  end

  // the last acknowledgement seen, for a hold that begins after it; the sender's clear comes later in
  // link order than any AFC of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      afc_last_valid <= 1'b0;
    end else if (afc_cleared) begin
      afc_last_valid <= 1'b0;
    end else if (afc_seen) begin
      afc_last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (afc_seen)
      afc_last_sequence <= afc_sequence;
  end

  // The lost mark, kept as its inverse: a clear marks the last acknowledgement lost until the next
  // good one, so that a hold that begins meanwhile ends at once. The register holds the value that the
  // spare flop of the metal-only change holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      afc_trusted <= 1'b1;
    end else if (afc_cleared) begin
      afc_trusted <= 1'b0;
    end else if (afc_seen) begin
      afc_trusted <= 1'b1;
    end
  end

  logic       crc_good;
  logic       in_sequence;
  logic [4:0] distance;
  logic [4:0] acknowledged;
  logic       behind;
  logic       accept;
  logic       replay;
  logic       gap;
  logic       bad;
  logic       held;
  logic       first_frame;
  logic       take_header;
  logic       malformed;
  logic [1:0] message_used;
  logic [1:0] mode_after;
  logic [1:0] message_after;
  logic       gap_after;
  logic       leave_hold;
  logic [4:0] expected_after;
  logic [4:0] last_acknowledged;
  logic       entering_hold;

  always_comb begin
    crc_good = s3_crc == s3_received;
    in_sequence = s3_sequence == expected;
    distance = expected - s3_sequence;
    behind = (distance != 5'd0) && (!distance[4] || (distance == 5'd16));

    accept = s3_check && crc_good && ((mode == ADOPT) || ((mode == NORMAL) && !behind) || ((mode == HOLD) && in_sequence));
    replay = s3_check && crc_good && (mode == NORMAL) && behind;
    gap = s3_check && crc_good && (mode == NORMAL) && !in_sequence && !behind;
    bad = s3_check && !crc_good;
    held = s3_check && (mode == HOLD) && !(crc_good && in_sequence);

    message_used = gap ? WAIT_EOM : message;
    first_frame = accept && (message_used == FIRST);
    take_header = first_frame && s3_long;
    malformed = first_frame && !s3_long;

    // a framing error means a lost or broken frame, so it holds for the expected number as a bad CRC does
    if (accept && s3_error)
      mode_after = HOLD;
    else if (accept)
      mode_after = NORMAL;
    else if ((bad || s3_error) && (mode == NORMAL))
      mode_after = HOLD;
    else
      mode_after = mode;

    expected_after = accept ? s3_sequence + 5'd1 : expected;
    entering_hold = (mode_after == HOLD) && (mode != HOLD);
    last_acknowledged = afc_last_sequence - expected_after;
    acknowledged = afc_sequence - expected_after;

    if (!accept)
      message_after = message;
    else if (s3_eom)
      message_after = FIRST;
    else if (message_used == WAIT_EOM)
      message_after = WAIT_EOM;
    else
      message_after = CONTINUE;

    gap_after = gap || (gap_pending && !take_header);

    // expected does not move while in hold, so the acknowledgement is checked against it directly; an
    // acknowledgement that came before the hold began counts as well, and a clear ends the hold, since
    // the acknowledgement that it stands for may have passed
    leave_hold = (mode_after == HOLD)
               && ((afc_seen && (acknowledged < 5'd16))
                   || afc_cleared
                   || (entering_hold && !afc_trusted)
                   || (entering_hold && afc_last_valid && (last_acknowledged < 5'd16)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= ADOPT;
      message <= FIRST;
      gap_pending <= 1'b0;
    end else if (s3_abort) begin
      mode <= (mode == ADOPT) ? ADOPT : HOLD;
      message <= WAIT_EOM;
      gap_pending <= 1'b1;
    end else if (leave_hold) begin
      mode <= NORMAL;
      message <= WAIT_EOM;
      gap_pending <= 1'b1;
    end else begin
      mode <= mode_after;
      message <= message_after;
      gap_pending <= gap_after;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      expected <= s3_sequence + 5'd1;
  end

  // verdict outputs
  logic [15:0] verdict_stamp;
  logic        accepted_event;
  logic        replay_event;
  logic        held_event;
  logic        gap_event;
  logic        malformed_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      crc_valid <= 1'b0;
      accepted_event <= 1'b0;
      replay_event <= 1'b0;
      held_event <= 1'b0;
      gap_event <= 1'b0;
      malformed_event <= 1'b0;
    end else begin
      hdr_valid <= take_header;
      crc_valid <= bad;
      accepted_event <= accept;
      replay_event <= replay;
      held_event <= held;
      gap_event <= gap;
      malformed_event <= malformed;
    end
  end

  // read only with hdr_valid or crc_valid, which follow a cycle with s3_check
  always_ff @(posedge clk) begin
    if (s3_check) begin
      verdict_stamp <= s3_stamp;
      hdr_gap <= gap_pending;
      crc_expected <= (mode == ADOPT) ? 5'd0 : expected;
    end
  end

  assign hdr_stamp = verdict_stamp;
  assign crc_stamp = verdict_stamp;

  always_comb begin
    ev_frames[FRAME_ACCEPTED] = accepted_event;
    ev_frames[FRAME_CRC] = crc_valid;
    ev_frames[FRAME_REPLAY] = replay_event;
    ev_frames[FRAME_HELD] = held_event;
    ev_frames[FRAME_GAP] = gap_event;
    ev_frames[FRAME_CONTROL] = control_event;
    ev_frames[FRAME_FRAMING] = s2_error;
    ev_frames[FRAME_HEADER] = hdr_valid;
    ev_frames[FRAME_MALFORMED] = malformed_event;
  end

endmodule

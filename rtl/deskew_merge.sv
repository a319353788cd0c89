module deskew_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [15:0] now,

  input  logic        lane0_valid,
  output logic        lane0_ready,
  input  logic [35:0] lane0_pairs,
  input  logic [1:0]  lane0_pair_valid,
  input  logic [15:0] lane0_stamp,
  input  logic        lane0_lost,
  input  logic        lane0_reset,
  input  logic        lane0_stopped,

  input  logic        lane1_valid,
  output logic        lane1_ready,
  input  logic [35:0] lane1_pairs,
  input  logic [1:0]  lane1_pair_valid,
  input  logic [15:0] lane1_stamp,
  input  logic        lane1_lost,
  input  logic        lane1_reset,
  input  logic        lane1_stopped,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [7:0]  word_k,
  output logic [2:0]  word_count,
  output logic [15:0] word_stamp,
  output logic        end_of_burst,
  output logic        abort,
  output logic [1:0]  ev_lane_events,
  output logic [1:0]  ev_overflows,
  output logic        ev_resync
);

  localparam int DEPTH = 16;

  // A marker waits for its partner until the core time passes its port arrival stamp by 27 cycles of
  // lane-to-lane skew and drift plus 17 cycles from the lane port to the head of the FIFO at line rate,
  // about 34 ns at 769 ps.
  localparam int MARKER_WAIT = 44;

  // Two head markers pair only when their port stamps are at most this far apart: 16 symbols of skew
  // (17.9 cycles at the slowest lane clock) and each lane's sampling of the stamp (one lane cycle and
  // two core cycles), about 24.3 cycles, rounded up.
  localparam int MARKER_SPREAD = 26;

  // slot: {eob, mk0, stamp, second symbol, first symbol}
  localparam int SLOT_BITS = 36;
  localparam int MK0_BIT = 34;
  localparam int EOB_BIT = 35;

  // lane ports as arrays
  logic [1:0]  lane_valid;
  logic [1:0]  lane_ready;
  logic [35:0] lane_pairs [2];
  logic [1:0]  lane_pair_valid [2];
  logic [15:0] lane_stamp [2];
  logic [1:0]  lane_lost;
  logic [1:0]  lane_reset;
  logic [1:0]  lane_stopped;

  assign lane_valid = {lane1_valid, lane0_valid};
  assign lane_pairs[0] = lane0_pairs;
  assign lane_pairs[1] = lane1_pairs;
  assign lane_pair_valid[0] = lane0_pair_valid;
  assign lane_pair_valid[1] = lane1_pair_valid;
  assign lane_stamp[0] = lane0_stamp;
  assign lane_stamp[1] = lane1_stamp;
  assign lane_lost = {lane1_lost, lane0_lost};
  assign lane_reset = {lane1_reset, lane0_reset};
  assign lane_stopped = {lane1_stopped, lane0_stopped};
  assign lane0_ready = lane_ready[0];
  assign lane1_ready = lane_ready[1];

  // state
  logic                 aligned;
  logic [SLOT_BITS-1:0] queue [2][DEPTH];
  logic [DEPTH-1:0]     occupied [2];
  logic [1:0]           in_valid;
  logic [1:0]           in_two;
  logic [17:0]          in_first [2];
  logic [17:0]          in_second [2];
  logic [15:0]          in_stamp [2];
  logic [1:0]           reset_seen;
  logic [1:0]           reset_last;
  logic [1:0]           stopped_last;
  logic [5:0]           quiet_cycles;

  // lane events and flush
  logic [1:0] reset_event;
  logic [1:0] stop_event;
  logic       flush_hold;
  logic       flush;
  logic [1:0] timed_out;

  assign reset_event = reset_seen & ~reset_last;
  assign stop_event = lane_stopped & ~stopped_last & {2{aligned}};
  assign flush_hold = ~enable | (|reset_seen);
  assign flush = flush_hold | (|stop_event);

  // input stage; ready leaves room for the input register's pairs and two more
  logic [1:0] pop;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (in_valid[l] && in_two[l]) begin
        lane_ready[l] = flush_hold | ~occupied[l][12];
      end else if (in_valid[l]) begin
        lane_ready[l] = flush_hold | ~occupied[l][13];
      end else begin
        lane_ready[l] = flush_hold | ~occupied[l][14];
      end
    end
  end

  assign pop = lane_valid & lane_ready;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (lane_pair_valid[l] == 2'b10) begin
        in_first[l] <= lane_pairs[l][35:18];
      end else begin
        in_first[l] <= lane_pairs[l][17:0];
      end
      in_second[l] <= lane_pairs[l][35:18];
      in_two[l] <= &lane_pair_valid[l];
      in_stamp[l] <= lane_stamp[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= pop & ~{2{flush}};
    end
  end

  // append behind the held pairs
  logic [SLOT_BITS-1:0] slot_first [2];
  logic [SLOT_BITS-1:0] slot_second [2];
  logic [DEPTH-1:0]     below_one [2];
  logic [DEPTH-1:0]     below_two [2];
  logic [DEPTH-1:0]     joined_occupied [2];
  logic [SLOT_BITS-1:0] joined [2][DEPTH+3];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      slot_first[l][17:0] = in_first[l];
      slot_first[l][33:18] = in_stamp[l];
      slot_first[l][MK0_BIT] = in_first[l][8] & (in_first[l][7:0] == 8'hbc);
      slot_first[l][EOB_BIT] = in_first[l][8] & (in_first[l][7:0] == 8'hfd);
      slot_second[l][17:0] = in_second[l];
      slot_second[l][33:18] = in_stamp[l];
      slot_second[l][MK0_BIT] = in_second[l][8] & (in_second[l][7:0] == 8'hbc);
      slot_second[l][EOB_BIT] = in_second[l][8] & (in_second[l][7:0] == 8'hfd);

      below_one[l] = {occupied[l][DEPTH-2:0], 1'b1};
      below_two[l] = {occupied[l][DEPTH-3:0], 2'b11};
      joined_occupied[l] = occupied[l]
                         | ({DEPTH{in_valid[l]}} & below_one[l])
                         | ({DEPTH{in_valid[l] & in_two[l]}} & below_two[l]);

      for (int j = 0; j < DEPTH; j++) begin
        if (occupied[l][j]) begin
          joined[l][j] = queue[l][j];
        end else if (below_one[l][j]) begin
          joined[l][j] = slot_first[l];
        end else begin
          joined[l][j] = slot_second[l];
        end
      end
      for (int j = DEPTH; j < DEPTH + 3; j++) begin
        joined[l][j] = '0;
      end
    end
  end

  // head of each lane
  logic [2:0] data_at [2];
  logic [2:0] held_at [2];
  logic [1:0] head_mk0;
  logic [1:0] data_one;
  logic [1:0] data_two;
  logic [1:0] data_three;
  logic [2:0] eob_at [2];
  logic [1:0] eob_seen;
  logic [1:0] mk0_seen;
  logic [1:0] marker_seen;
  logic [1:0] drop_count [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 3; i++) begin
        data_at[l][i] = occupied[l][i] & ~queue[l][i][MK0_BIT] & ~queue[l][i][EOB_BIT];
        held_at[l][i] = occupied[l][i] & ~queue[l][i][MK0_BIT];
      end
      head_mk0[l] = occupied[l][0] & queue[l][0][MK0_BIT];
      data_one[l] = data_at[l][0];
      data_two[l] = data_at[l][0] & data_at[l][1];
      data_three[l] = data_two[l] & data_at[l][2];

      eob_at[l][0] = occupied[l][0] & queue[l][0][EOB_BIT];
      eob_at[l][1] = data_one[l] & occupied[l][1] & queue[l][1][EOB_BIT];
      eob_at[l][2] = data_two[l] & occupied[l][2] & queue[l][2][EOB_BIT];
      eob_seen[l] = |eob_at[l];
      mk0_seen[l] = head_mk0[l]
                  | (data_one[l] & occupied[l][1] & queue[l][1][MK0_BIT])
                  | (data_two[l] & occupied[l][2] & queue[l][2][MK0_BIT]);
      marker_seen[l] = eob_seen[l] | mk0_seen[l];

      if (held_at[l][0] && held_at[l][1] && held_at[l][2]) begin
        drop_count[l] = 2'd3;
      end else if (held_at[l][0] && held_at[l][1]) begin
        drop_count[l] = 2'd2;
      end else if (held_at[l][0]) begin
        drop_count[l] = 2'd1;
      end else begin
        drop_count[l] = 2'd0;
      end
    end
  end

  // merge decision
  logic       full_word;
  logic       burst_end;
  logic       new_marker;
  logic       quiet_flush;
  logic       both_one;
  logic       lead_ahead;
  logic [1:0] partial_count;
  logic [1:0] sent [2];
  logic       align;
  logic [1:0] resync;
  logic [1:0] take [2];
  logic       send;
  logic       aligned_next;

  // An end of burst on one lane also counts when the other lane holds three data pairs, which only a lost
  // entry can cause, so that the merge never waits for an end of burst that is not in view. A new burst's
  // marker ends the burst under the same wait, so that the late lane's last pairs still form words.
  assign full_word = data_two[0] & data_two[1];
  assign burst_end = ~full_word
                   & (eob_seen[0] | eob_seen[1])
                   & (eob_seen[0] | data_three[0])
                   & (eob_seen[1] | data_three[1]);
  assign new_marker = ~full_word
                    & ~burst_end
                    & (mk0_seen[0] | mk0_seen[1])
                    & (marker_seen[0] | data_three[0])
                    & (marker_seen[1] | data_three[1]);
  assign quiet_flush = ~full_word & ~burst_end & ~new_marker & quiet_cycles[5];

  // pending pairs in order: the next lane may lead the other by one
  logic next_lane;
  logic other_lane;

  assign other_lane = ~next_lane;
  assign both_one = data_one[0] & data_one[1];
  assign lead_ahead = (data_one[next_lane] & ~data_one[other_lane]) | (data_two[next_lane] & ~data_two[other_lane]);
  assign partial_count = {both_one, lead_ahead};

  always_comb begin
    if (next_lane) begin
      sent[0] = {1'b0, both_one};
      sent[1] = {1'b0, both_one} + {1'b0, lead_ahead};
    end else begin
      sent[0] = {1'b0, both_one} + {1'b0, lead_ahead};
      sent[1] = {1'b0, both_one};
    end
  end

  // Head markers are paired by their stamps, compared a cycle after both reach the heads, and a pair
  // too far apart drops the older marker. The wait's time-out applies only to a marker that is alone.
  logic       markers_met;
  logic       markers_near;
  logic [1:0] marker_older;
  logic [1:0] marker_kept;
  logic [1:0] marker_alone;

  assign markers_met = head_mk0[0] & head_mk0[1] & marker_kept[0] & marker_kept[1];
  assign marker_alone = ~{head_mk0[0], head_mk0[1]};
  assign align = markers_met & markers_near;
  assign resync = (timed_out & marker_alone) | ({2{markers_met & ~markers_near}} & marker_older);

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (!aligned) begin
        if (align) begin
          take[l] = 2'd1;
        end else if (!head_mk0[l]) begin
          take[l] = drop_count[l];
        end else if (resync[l]) begin
          take[l] = 2'd1;
        end else begin
          take[l] = 2'd0;
        end
      end else if (full_word) begin
        take[l] = 2'd2;
      end else if (burst_end && eob_at[l][0]) begin
        take[l] = 2'd1;
      end else if (burst_end && eob_at[l][1]) begin
        take[l] = 2'd2;
      end else if (burst_end && eob_at[l][2]) begin
        take[l] = 2'd3;
      end else if (burst_end || new_marker || quiet_flush) begin
        take[l] = sent[l];
      end else begin
        take[l] = 2'd0;
      end
    end
  end

  assign send = aligned & ~flush & (full_word | ((burst_end | new_marker | quiet_flush) & (partial_count != 2'd0)));

  always_comb begin
    if (flush) begin
      aligned_next = 1'b0;
    end else if (!aligned) begin
      aligned_next = align;
    end else begin
      aligned_next = ~burst_end & ~new_marker;
    end
  end

  // queue update; only occupied entries are read, so an entry loads when it may shift or take an appended
  // pair, and that is judged from registered state to stay off the take path
  logic             head_move;
  logic [DEPTH-1:0] entry_load [2];

  assign head_move = full_word | (|eob_seen) | (|mk0_seen) | quiet_cycles[5];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      entry_load[l] = (occupied[l] & {DEPTH{~aligned | head_move}}) | ({DEPTH{in_valid[l]}} & below_two[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_load[l][i]) begin
          queue[l][i] <= joined[l][i + int'(take[l])];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied[0] <= '0;
      occupied[1] <= '0;
      aligned <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (flush) begin
          occupied[l] <= '0;
        end else begin
          occupied[l] <= joined_occupied[l] >> take[l];
        end
      end
      aligned <= aligned_next;
    end
  end

  // a partial word with an odd number of pairs hands the next pair to the other lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane <= 1'b0;
    end else if (!aligned_next) begin
      next_lane <= 1'b0;
    end else if (send && !full_word && lead_ahead) begin
      next_lane <= ~next_lane;
    end
  end

  // marker wait timeout, judged two cycles late so that the stamp subtraction has a cycle of its own
  logic [15:0] waited [2];
  logic [1:0]  waited_long;
  logic [1:0]  marker_kept_twice;
  logic [15:0] marker_gap;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (!aligned && head_mk0[l]) begin
        waited[l] <= now - queue[l][0][33:18];
      end
      waited_long[l] <= waited[l] > 16'(MARKER_WAIT - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_kept <= '0;
      marker_kept_twice <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        marker_kept[l] <= ~aligned & ~flush & head_mk0[l] & (take[l] == 2'd0);
        marker_kept_twice[l] <= marker_kept[l] & ~aligned & ~flush & head_mk0[l] & (take[l] == 2'd0);
      end
    end
  end

  assign timed_out = marker_kept_twice & waited_long;

  // the earlier stamp is the older marker
  assign marker_gap = queue[0][0][33:18] - queue[1][0][33:18];

  always_ff @(posedge clk) begin
    if (!aligned && head_mk0[0] && head_mk0[1]) begin
      markers_near <= (marker_gap <= 16'(MARKER_SPREAD)) | (marker_gap >= 16'(-MARKER_SPREAD));
      marker_older <= {~marker_gap[15], marker_gap[15]};
    end
  end

  // quiet lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (!aligned || (|in_valid) || quiet_flush) begin
      quiet_cycles <= '0;
    end else begin
      quiet_cycles <= quiet_cycles + 6'd1;
    end
  end

  // lane reset and stop edges; the reset level is asserted asynchronously, so it is registered before use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= '0;
      reset_last <= '0;
      stopped_last <= '0;
    end else begin
      reset_seen <= lane_reset;
      reset_last <= reset_seen;
      stopped_last <= lane_stopped;
    end
  end

  // merged word
  logic [17:0] position [4];
  logic [3:0]  position_valid;

  assign position[0] = queue[next_lane][0][17:0];
  assign position[1] = queue[other_lane][0][17:0];
  assign position[2] = queue[next_lane][1][17:0];
  assign position[3] = queue[other_lane][1][17:0];
  assign position_valid[0] = 1'b1;
  assign position_valid[1] = full_word | both_one;
  assign position_valid[2] = full_word | (both_one & lead_ahead);
  assign position_valid[3] = full_word;

  // the word is read only with word_valid, which needs an aligned merge and a moving head
  always_ff @(posedge clk) begin
    if (aligned && head_move) begin
      for (int p = 0; p < 4; p++) begin
        word_data[16*p +: 8] <= position[p][7:0] & {8{position_valid[p]}};
        word_data[16*p+8 +: 8] <= position[p][16:9] & {8{position_valid[p]}};
        word_k[2*p] <= position[p][8] & position_valid[p];
        word_k[2*p+1] <= position[p][17] & position_valid[p];
      end
      word_stamp <= queue[next_lane][0][33:18];
      if (full_word) begin
        word_count <= 3'd4;
      end else begin
        word_count <= {1'b0, partial_count};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      end_of_burst <= 1'b0;
      abort <= 1'b0;
      ev_lane_events <= '0;
      ev_overflows <= '0;
      ev_resync <= 1'b0;
    end else begin
      word_valid <= send;
      end_of_burst <= aligned & ~flush & (burst_end | new_marker);
      // a missed marker may have cost a burst, so the frame decoder also hears of a resynchronization
      abort <= enable & ((|(reset_event | stop_event)) | (~aligned & ~flush & (|resync)));
      ev_lane_events <= {2{enable}} & (reset_event | stop_event);
      ev_overflows <= {2{enable}} & pop & lane_lost;
      ev_resync <= ~aligned & ~flush & (|resync);
    end
  end

endmodule

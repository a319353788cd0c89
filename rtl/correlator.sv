module correlator
  import ufs_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 64
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  output logic          ready,
  input  logic          h2d_valid,
  input  header_event_t h2d_event,
  input  logic          d2h_valid,
  input  header_event_t d2h_event,
  input  logic          records_enable,
  input  logic [13:0]   type_filter,
  input  logic [8:0]    lun_filter,
  output logic          rec_valid,
  output logic [255:0]  rec_data,
  input  logic          lunq_rd_req,
  input  logic [10:0]   lunq_rd_addr,
  output logic          lunq_rd_ack,
  output logic [31:0]   lunq_rd_data,
  output logic [7:0]    windows_in_use,
  output logic [1:0]    ev_queue_drops,
  output logic          ev_untracked,
  output logic          ev_table_full,
  output logic          ev_no_slot,
  output logic          ev_well_known,
  output logic          ev_reused,
  output logic          ev_unexpected,
  output logic          ev_filtered
);

  typedef struct packed {
    logic         crc_error;
    logic         gap;
    logic [4:0]   expected_sequence;
    logic [31:0]  timestamp;
    logic [7:0]   transaction_type;
    logic [7:0]   flags;
    logic [7:0]   lun;
    logic [7:0]   tag;
    logic [15:0]  segment_length;
    logic [159:0] tail;
  } queued_event_t;

  typedef struct packed {
    logic         open;
    logic         read;
    logic         write;
    logic         data_seen;
    logic         slot_valid;
    logic [4:0]   lun;
    logic [5:0]   slot;
    logic [15:0]  first_data;
    logic [31:0]  bytes;
    logic [31:0]  command_time;
    logic [31:0]  expected_length;
    logic [127:0] cdb;
  } task_entry_t;

  typedef struct packed {
    logic [31:0] offset;
    logic [31:0] count;
  } rtt_window_t;

  typedef struct packed {
    logic        seen;
    logic [7:0]  count;
    logic [31:0] stamp;
  } rtt_time_t;

  typedef struct packed {
    logic crc;
    logic command;
    logic data;
    logic response;
    logic rtt;
  } kind_t;

  function automatic logic [31:0] big_endian(input logic [31:0] bytes);
    return {bytes[7:0], bytes[15:8], bytes[23:16], bytes[31:24]};
  endfunction

  function automatic logic [15:0] saturate(input logic [31:0] value);
    return (|value[31:16]) ? 16'hFFFF : value[15:0];
  endfunction

  // offset, count and expected length are taken from the tail, which holds header bytes 12 to 31
  function automatic queued_event_t queued(input header_event_t header);
    queued_event_t entry;
    entry.crc_error = header.crc_error;
    entry.gap = header.gap;
    entry.expected_sequence = header.expected_sequence;
    entry.timestamp = header.timestamp;
    entry.transaction_type = header.transaction_type;
    entry.flags = header.flags;
    entry.lun = header.lun;
    entry.tag = header.tag;
    entry.segment_length = header.segment_length;
    entry.tail = header.tail;
    return entry;
  endfunction

  function automatic logic [3:0] record_class(input logic crc, input logic [5:0] code);
    if (crc)
      return 4'd13;
    case (code)
      6'h00: return 4'd0;
      6'h01: return 4'd1;
      6'h02: return 4'd2;
      6'h04: return 4'd3;
      6'h16: return 4'd4;
      6'h20: return 4'd5;
      6'h21: return 4'd6;
      6'h22: return 4'd7;
      6'h24: return 4'd8;
      6'h31: return 4'd9;
      6'h36: return 4'd10;
      6'h3F: return 4'd11;
      default: return 4'd12;
    endcase
  endfunction

  // initialization sweep and issue slots
  logic       sweeping;
  logic [7:0] sweep_count;
  logic       issue_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_count <= 8'd0;
      issue_slot <= 1'b0;
    end else begin
      issue_slot <= !issue_slot;
      if (sweeping)
        sweep_count <= sweep_count + 8'd1;
      if (sweeping && (sweep_count == 8'hFF))
        sweeping <= 1'b0;
    end
  end

  assign ready = !sweeping;

  // header queues
  queued_event_t h2d_in;
  queued_event_t d2h_in;
  queued_event_t h2d_head;
  queued_event_t d2h_head;
  logic          h2d_head_valid;
  logic          d2h_head_valid;
  logic          h2d_pop;
  logic          d2h_pop;
  logic          h2d_empty;
  logic          d2h_empty;
  logic          h2d_drop;
  logic          d2h_drop;

  assign h2d_in = queued(h2d_event);
  assign d2h_in = queued(d2h_event);

  header_queue #(
    .WIDTH ($bits(queued_event_t))
  ) u_h2d_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (ready),
    .in_valid   (h2d_valid),
    .in_data    (h2d_in),
    .pop        (h2d_pop),
    .head_valid (h2d_head_valid),
    .head_data  (h2d_head),
    .empty      (h2d_empty),
    .drop       (h2d_drop)
  );

  header_queue #(
    .WIDTH ($bits(queued_event_t))
  ) u_d2h_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (ready),
    .in_valid   (d2h_valid),
    .in_data    (d2h_in),
    .pop        (d2h_pop),
    .head_valid (d2h_head_valid),
    .head_data  (d2h_head),
    .empty      (d2h_empty),
    .drop       (d2h_drop)
  );

  // arbitration, one operation every two cycles, directions alternate when both wait
  logic          issue;
  logic          pick_d2h;
  logic          last_h2d;
  queued_event_t chosen;
  kind_t         chosen_kind;
  logic [5:0]    chosen_code;
  logic [31:0]   chosen_first_word;
  logic [31:0]   chosen_second_word;
  logic          window_open_request;

  assign issue = ready && issue_slot && (h2d_head_valid || d2h_head_valid);
  assign pick_d2h = d2h_head_valid && (!h2d_head_valid || last_h2d);
  assign h2d_pop = issue && !pick_d2h;
  assign d2h_pop = issue && pick_d2h;
  assign chosen = pick_d2h ? d2h_head : h2d_head;
  assign chosen_code = chosen.transaction_type[5:0];
  assign chosen_first_word = big_endian(chosen.tail[31:0]);
  assign chosen_second_word = big_endian(chosen.tail[63:32]);

  always_comb begin
    chosen_kind.crc = chosen.crc_error;
    chosen_kind.command = !chosen.crc_error && !pick_d2h && (chosen_code == 6'h01);
    chosen_kind.data = !chosen.crc_error && (pick_d2h ? (chosen_code == 6'h22) : (chosen_code == 6'h02));
    chosen_kind.response = !chosen.crc_error && pick_d2h && (chosen_code == 6'h21);
    chosen_kind.rtt = !chosen.crc_error && pick_d2h && (chosen_code == 6'h31);
  end

  assign window_open_request = (chosen_kind.command && chosen.flags[6] && (chosen_first_word != 32'd0)) ||
                               (chosen_kind.rtt && (chosen_second_word != 32'd0));

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_h2d <= 1'b0;
    else if (issue)
      last_h2d <= !pick_d2h;
  end

  logic [5:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 5'd0;
    else
      stage_valid <= {stage_valid[4:1], issue};
  end

  // lookup, stages 1 and 2
  queued_event_t lookup_event;
  logic          lookup_direction;
  kind_t         lookup_kind;
  logic          lookup_open;
  logic [255:0]  tag_open;

  always_ff @(posedge clk) begin
    if (issue) begin
      lookup_event <= chosen;
      lookup_direction <= pick_d2h;
      lookup_kind <= chosen_kind;
    end
  end

  // a row of 32 open flags reads as closed until it is first written after reset, so that the flags need no
  // reset of their own; synthesis gives no clock gate to an enabled register with a synchronous reset
  logic [7:0] open_row_written;

  always_ff @(posedge clk) begin
    if (stage_valid[1])
      lookup_open <= tag_open[lookup_event.tag] && open_row_written[lookup_event.tag[7:5]];
  end

  // open flags in flops, so that an RTT knows in the search's cycle two whether it may open a window
  logic        open_write;
  logic [7:0]  open_row_write;
  logic [31:0] open_mask;
  logic [31:0] open_row_value;

  assign open_write = stage_valid[2] && (lookup_kind.command || lookup_kind.response);
  assign open_mask = 32'd1 << lookup_event.tag[4:0];
  assign open_row_value = tag_open[32 * lookup_event.tag[7:5] +: 32] & {32{open_row_written[lookup_event.tag[7:5]]}};

  always_comb begin
    for (int r = 0; r < 8; r++)
      open_row_write[r] = open_write && (lookup_event.tag[7:5] == 3'(r));
  end

  // rows of 32 flags load only for the tag of a command or a response
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++)
      if (open_row_write[r])
        tag_open[32 * r +: 32] <= (open_row_value & ~open_mask) | ({32{lookup_kind.command}} & open_mask);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      open_row_written <= 8'd0;
    else
      open_row_written <= open_row_written | open_row_write;
  end

  // window table
  logic        window_hit;
  logic        window_done;
  logic        window_freed;
  logic        window_full;
  logic [7:0]  window_index;
  logic [31:0] window_next;

  window_table #(
    .WINDOW_ENTRIES (WINDOW_ENTRIES)
  ) u_window_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .request_valid     (issue),
    .request_search    (chosen_kind.data),
    .request_free      (chosen_kind.command || chosen_kind.response),
    .request_open      (window_open_request),
    .request_direction (chosen_kind.command || (chosen_kind.data && pick_d2h)),
    .request_tag       (chosen.tag),
    .request_offset    (chosen_kind.command ? 32'd0 : chosen_first_word),
    .request_count     (chosen_kind.command ? chosen_first_word : chosen_second_word),
    .open_enable       (lookup_kind.command || (lookup_kind.rtt && lookup_open)),
    .result_hit        (window_hit),
    .result_done       (window_done),
    .result_freed      (window_freed),
    .result_full       (window_full),
    .result_index      (window_index),
    .result_next       (window_next),
    .windows_in_use    (windows_in_use)
  );

  // merge, stages 3 and 4
  queued_event_t merge_event;
  logic          merge_direction;
  kind_t         merge_kind;
  logic          merge_open;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      merge_event <= lookup_event;
      merge_direction <= lookup_direction;
      merge_kind <= lookup_kind;
      merge_open <= lookup_open;
    end
  end

  // update, stage 5; the record register holds the event's fields from stage 4 on
  logic [255:0] record;
  task_entry_t  update_entry;
  logic [31:0]  update_rtt_end;
  logic         update_rtt_seen;
  logic [7:0]   update_rtt_count;
  logic [31:0]  update_since_command;
  logic [31:0]  update_since_rtt;
  kind_t        update_kind;
  logic         update_open;
  logic         update_hit;
  logic         update_done;
  logic         update_freed;
  logic         update_full;
  logic [7:0]   update_index;
  logic [31:0]  update_next;
  logic [7:0]   update_tag;
  logic [7:0]   update_lun;
  logic [31:0]  update_stamp;
  logic [31:0]  update_offset;
  logic [31:0]  update_count;
  logic         update_mirrored;
  logic         task_write_enable;
  logic         rtt_write_enable;

  assign update_tag = record[39:32];
  assign update_lun = record[31:24];
  assign update_stamp = record[87:56];
  assign update_offset = big_endian(record[127:96]);
  assign update_count = big_endian(record[159:128]);
  assign update_mirrored = update_lun[7:5] == 3'd0;

  // open-task table
  logic [3:0]   task_ce;
  logic         task_we;
  logic [5:0]   task_address;
  task_entry_t  task_write_data;
  logic         task_write_valid;
  logic [7:0]   task_write_tag;
  logic [3:0]   task_landing;
  logic [255:0] task_rdata [4];
  task_entry_t  task_raw [4];
  task_entry_t  task_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      task_ce <= 4'd0;
      task_we <= 1'b0;
    end else if (sweeping) begin
      task_ce <= 4'hF;
      task_we <= 1'b1;
    end else if (issue) begin
      task_ce <= (chosen_kind.command || chosen_kind.data || chosen_kind.response || chosen_kind.rtt) ?
                 4'(1 << chosen.tag[7:6]) : 4'd0;
      task_we <= 1'b0;
    end else if (task_write_enable) begin
      task_ce <= 4'(1 << update_tag[7:6]);
      task_we <= 1'b1;
    end else begin
      task_ce <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping)
      task_address <= sweep_count[5:0];
    else if (issue)
      task_address <= chosen.tag[5:0];
    else if (task_write_enable)
      task_address <= update_tag[5:0];
  end

  // the write register keeps the latest write, which the bypass compares against; zero for the sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      task_write_valid <= 1'b0;
      task_write_data <= '0;
    end else if (task_write_enable) begin
      task_write_valid <= 1'b1;
      task_write_data <= task_next;
    end
  end

  always_ff @(posedge clk) begin
    if (task_write_enable)
      task_write_tag <= update_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      task_landing <= 4'd0;
    else
      task_landing <= task_we ? 4'd0 : task_ce;
  end

  for (genvar m = 0; m < 4; m++) begin : g_task
    logic        capture_clock;
    task_entry_t captured;

    sram_task u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (task_ce[m]),
      .we      (task_we),
      .addr    (task_address),
      .wdata   (task_write_data),
      .rdata   (task_rdata[m])
    );

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (task_landing[m]),
      .test_enable (scan_en),
      .gclk        (capture_clock)
    );

    always_ff @(posedge capture_clock)
      captured <= task_rdata[m];

    assign task_raw[m] = captured;
  end

  // RTT history
  logic        rtt_ce;
  logic        rtt_we;
  logic [7:0]  rtt_address;
  rtt_window_t rtt_write_window;
  rtt_time_t   rtt_write_time;
  logic        rtt_write_valid;
  logic [7:0]  rtt_write_tag;
  logic        rtt_landing;
  logic [63:0] rtt_window_rdata;
  logic [63:0] rtt_time_rdata;
  rtt_window_t rtt_raw_window;
  rtt_time_t   rtt_raw_time;
  rtt_window_t rtt_next_window;
  rtt_time_t   rtt_next_time;
  logic        rtt_capture_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtt_ce <= 1'b0;
      rtt_we <= 1'b0;
    end else if (sweeping) begin
      rtt_ce <= 1'b1;
      rtt_we <= 1'b1;
    end else if (issue) begin
      rtt_ce <= chosen_kind.rtt;
      rtt_we <= 1'b0;
    end else if (rtt_write_enable) begin
      rtt_ce <= 1'b1;
      rtt_we <= 1'b1;
    end else begin
      rtt_ce <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping)
      rtt_address <= sweep_count;
    else if (issue)
      rtt_address <= chosen.tag;
    else if (rtt_write_enable)
      rtt_address <= update_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtt_write_valid <= 1'b0;
      rtt_write_window <= '0;
      rtt_write_time <= '0;
    end else if (rtt_write_enable) begin
      rtt_write_valid <= 1'b1;
      rtt_write_window <= rtt_next_window;
      rtt_write_time <= rtt_next_time;
    end
  end

  always_ff @(posedge clk) begin
    if (rtt_write_enable)
      rtt_write_tag <= update_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rtt_landing <= 1'b0;
    else
      rtt_landing <= rtt_ce && !rtt_we;
  end

  sram_rtt u_rtt_window (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rtt_ce),
    .we      (rtt_we),
    .addr    (rtt_address),
    .wdata   (rtt_write_window),
    .rdata   (rtt_window_rdata)
  );

  sram_rtt u_rtt_time (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rtt_ce),
    .we      (rtt_we),
    .addr    (rtt_address),
    .wdata   ({23'd0, rtt_write_time}),
    .rdata   (rtt_time_rdata)
  );

  clock_gate u_rtt_capture_gate (
    .clk         (clk),
    .enable      (rtt_landing),
    .test_enable (scan_en),
    .gclk        (rtt_capture_clock)
  );

  always_ff @(posedge rtt_capture_clock) begin
    rtt_raw_window <= rtt_window_rdata;
    rtt_raw_time <= rtt_time_rdata[40:0];
  end

  // read-modify-write bypass: stage 3 takes the write of the operation four cycles ahead,
  // stage 4 that of the operation two cycles ahead, since the SRAM read in stage 1 missed both
  logic        task_bypass_early;
  logic        task_bypass_late;
  logic        rtt_bypass_early;
  logic        rtt_bypass_late;
  task_entry_t task_merged;
  rtt_window_t rtt_merged_window;
  rtt_time_t   rtt_merged_time;
  task_entry_t task_second;
  rtt_window_t rtt_second_window;
  rtt_time_t   rtt_second_time;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      task_bypass_early <= task_write_valid && (task_write_tag == lookup_event.tag);
      rtt_bypass_early <= rtt_write_valid && (rtt_write_tag == lookup_event.tag);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      task_merged <= task_bypass_early ? task_write_data : task_raw[merge_event.tag[7:6]];
      rtt_merged_window <= rtt_bypass_early ? rtt_write_window : rtt_raw_window;
      rtt_merged_time <= rtt_bypass_early ? rtt_write_time : rtt_raw_time;
      task_bypass_late <= task_write_enable && (update_tag == merge_event.tag);
      rtt_bypass_late <= rtt_write_enable && (update_tag == merge_event.tag);
    end
  end

  assign task_second = task_bypass_late ? task_write_data : task_merged;
  assign rtt_second_window = rtt_bypass_late ? rtt_write_window : rtt_merged_window;
  assign rtt_second_time = rtt_bypass_late ? rtt_write_time : rtt_merged_time;

  // static record fields
  logic [255:0] record_static;

  always_comb begin
    record_static = 256'd0;
    record_static[4] = merge_direction;
    record_static[87:56] = merge_event.timestamp;
    if (merge_event.crc_error) begin
      record_static[3:0] = 4'd2;
      record_static[100:96] = merge_event.expected_sequence;
    end else begin
      record_static[3:0] = 4'd1;
      record_static[15:8] = merge_event.transaction_type;
      record_static[23:16] = merge_event.flags;
      record_static[31:24] = merge_event.lun;
      record_static[39:32] = merge_event.tag;
      record_static[55:40] = merge_event.segment_length;
      record_static[94] = merge_event.gap;
      record_static[255:96] = merge_event.tail;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      update_entry <= task_second;
      update_rtt_end <= rtt_second_window.offset + rtt_second_window.count;
      update_rtt_seen <= rtt_second_time.seen;
      update_rtt_count <= rtt_second_time.count;
      update_since_command <= merge_event.timestamp - task_second.command_time;
      update_since_rtt <= merge_event.timestamp - rtt_second_time.stamp;
      update_kind <= merge_kind;
      update_open <= merge_open;
      update_hit <= window_hit;
      update_done <= window_done;
      update_freed <= window_freed;
      update_full <= window_full;
      update_index <= window_index;
      update_next <= window_next;
    end
  end

  // LUN queue slots
  logic       slot_mask_valid;
  logic       slot_found;
  logic [5:0] free_slot;
  logic       slot_allocate;
  logic       slot_release;

  assign slot_mask_valid = merge_kind.command && merge_open && task_second.slot_valid &&
                           (task_second.lun == merge_event.lun[4:0]) && (merge_event.lun[7:5] == 3'd0);
  assign slot_allocate = stage_valid[5] && update_kind.command && update_mirrored && slot_found;
  assign slot_release = stage_valid[5] && (update_kind.command || update_kind.response) && update_open &&
                        update_entry.slot_valid;

  lun_slots u_lun_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_valid    (stage_valid[4]),
    .read_lun      (merge_event.lun[4:0]),
    .mask_valid    (slot_mask_valid),
    .mask_slot     (task_second.slot),
    .free_found    (slot_found),
    .free_slot     (free_slot),
    .allocate      (slot_allocate),
    .release_valid (slot_release),
    .release_lun   (update_entry.lun),
    .release_slot  (update_entry.slot)
  );

  // new open-task entry
  // a response leaves the entry as it was, because the open flag in flops retires the tag
  assign task_write_enable = stage_valid[5] &&
                             (update_kind.command || (update_open && update_kind.data));

  always_comb begin
    task_next = update_entry;
    if (update_kind.command) begin
      task_next.open = 1'b1;
      task_next.read = record[22];
      task_next.write = record[21];
      task_next.data_seen = 1'b0;
      task_next.slot_valid = update_mirrored && slot_found;
      task_next.lun = update_lun[4:0];
      task_next.slot = free_slot;
      task_next.first_data = 16'd0;
      task_next.bytes = 32'd0;
      task_next.command_time = update_stamp;
      task_next.expected_length = update_offset;
      task_next.cdb = record[255:128];
    end else if (update_kind.data) begin
      task_next.data_seen = 1'b1;
      task_next.first_data = update_entry.data_seen ? update_entry.first_data : saturate(update_since_command);
      task_next.bytes = update_entry.bytes + (update_hit ? update_count : 32'd0);
    end else begin
      task_next = '0;
    end
  end

  // new RTT history words
  assign rtt_write_enable = stage_valid[5] && (update_kind.command || (update_kind.rtt && update_open));

  always_comb begin
    rtt_next_window = '0;
    rtt_next_time = '0;
    if (update_kind.rtt) begin
      rtt_next_window.offset = update_offset;
      rtt_next_window.count = update_count;
      rtt_next_time.seen = 1'b1;
      if (&update_rtt_count) begin
        rtt_next_time.count = update_rtt_count;
      end else begin
        rtt_next_time.count = update_rtt_count + 8'd1;
      end
      rtt_next_time.stamp = update_stamp;
    end
  end

  // LUN queue mirrors: command and response in stage 6, a reused tag's old slot in stage 7
  logic [7:0]  lunq_ce;
  logic        lunq_we;
  logic [7:0]  lunq_address;
  logic [31:0] lunq_wdata;
  logic [31:0] lunq_rdata [8];
  logic [31:0] lunq_raw [8];
  logic        response_release;
  logic        lunq_write_enable;
  logic [2:0]  lunq_write_macro;
  logic [7:0]  lunq_write_address;
  logic [31:0] lunq_write_word;
  logic        reuse_release;
  logic        clear_pending;
  logic [2:0]  clear_macro;
  logic [7:0]  clear_address;
  logic        register_start;
  logic        register_busy;
  logic        register_reading;
  logic        register_landing;
  logic [2:0]  register_macro;

  assign response_release = update_kind.response && update_open && update_entry.slot_valid;
  assign lunq_write_enable = slot_allocate || (stage_valid[5] && response_release);
  assign lunq_write_macro = slot_allocate ? update_lun[4:2] : update_entry.lun[4:2];
  assign lunq_write_address = slot_allocate ? {update_lun[1:0], free_slot} : {update_entry.lun[1:0], update_entry.slot};
  assign lunq_write_word = slot_allocate ? {update_stamp[15:0], 7'd0, 1'b1, update_tag} : 32'd0;
  assign reuse_release = stage_valid[5] && update_kind.command && update_open && update_entry.slot_valid &&
                         !(slot_allocate && (update_entry.lun == update_lun[4:0]) && (update_entry.slot == free_slot));

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_pending <= 1'b0;
    else
      clear_pending <= reuse_release;
  end

  always_ff @(posedge clk) begin
    if (reuse_release) begin
      clear_macro <= update_entry.lun[4:2];
      clear_address <= {update_entry.lun[1:0], update_entry.slot};
    end
  end

  // register reads take the cycles in which the correlator never reads
  assign register_start = ready && issue_slot && lunq_rd_req && !register_busy && !clear_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lunq_ce <= 8'd0;
      lunq_we <= 1'b0;
      lunq_wdata <= 32'd0;
    end else if (sweeping) begin
      lunq_ce <= 8'hFF;
      lunq_we <= 1'b1;
    end else if (lunq_write_enable) begin
      lunq_ce <= 8'(1 << lunq_write_macro);
      lunq_we <= 1'b1;
      lunq_wdata <= lunq_write_word;
    end else if (clear_pending) begin
      lunq_ce <= 8'(1 << clear_macro);
      lunq_we <= 1'b1;
      lunq_wdata <= 32'd0;
    end else if (register_start) begin
      lunq_ce <= 8'(1 << lunq_rd_addr[10:8]);
      lunq_we <= 1'b0;
    end else begin
      lunq_ce <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping)
      lunq_address <= sweep_count;
    else if (lunq_write_enable)
      lunq_address <= lunq_write_address;
    else if (clear_pending)
      lunq_address <= clear_address;
    else if (register_start)
      lunq_address <= lunq_rd_addr[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_busy <= 1'b0;
      register_reading <= 1'b0;
      register_landing <= 1'b0;
      lunq_rd_ack <= 1'b0;
    end else begin
      register_reading <= register_start;
      register_landing <= register_reading;
      lunq_rd_ack <= register_landing;
      if (register_start)
        register_busy <= 1'b1;
      else if (lunq_rd_ack)
        register_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (register_start)
      register_macro <= lunq_rd_addr[10:8];
  end

  for (genvar m = 0; m < 8; m++) begin : g_lun_queue
    logic        capture_clock;
    logic [31:0] captured;

    sram_lun_queue u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (lunq_ce[m]),
      .we      (lunq_we),
      .addr    (lunq_address),
      .wdata   (lunq_wdata),
      .rdata   (lunq_rdata[m])
    );

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (register_landing && (register_macro == 3'(m))),
      .test_enable (scan_en),
      .gclk        (capture_clock)
    );

    always_ff @(posedge capture_clock)
      captured <= lunq_rdata[m];

    assign lunq_raw[m] = captured;
  end

  assign lunq_rd_data = lunq_raw[register_macro];

  // record fields that depend on the correlation
  logic [7:0]  record_flags;
  logic [95:0] record_upper;
  logic [31:0] previous_end;
  logic [7:0]  slot_byte;
  logic        passes;

  // the window's end is summed in stage 4, a cycle ahead of the record fields that it feeds
  assign previous_end = update_rtt_end;
  assign slot_byte = update_entry.slot_valid ? {2'd0, update_entry.slot} : 8'hFF;

  always_comb begin
    record_flags[0] = (update_kind.command || update_kind.data || update_kind.response || update_kind.rtt) && update_open;
    record_flags[1] = update_kind.data && !update_hit;
    record_flags[2] = update_full;
    record_flags[3] = update_kind.command && update_mirrored && !slot_found;
    record_flags[4] = update_kind.command && !update_mirrored;
    record_flags[5] = update_freed;
    record_flags[6] = record[94];
    record_flags[7] = update_kind.data && update_done;
  end

  always_comb begin
    record_upper = 96'd0;
    if (update_open && update_kind.data) begin
      record_upper[31:0] = update_since_command;
      record_upper[63:32] = update_next;
      record_upper[71:64] = update_index;
    end else if (update_open && update_kind.rtt) begin
      record_upper[31:0] = update_since_command;
      record_upper[63:32] = update_rtt_seen ? previous_end : 32'd0;
      record_upper[71:64] = update_index;
      record_upper[79:72] = rtt_next_time.count;
      record_upper[95:80] = update_rtt_seen ? saturate(update_since_rtt) : 16'd0;
    end else if (update_open && update_kind.response) begin
      record_upper[31:0] = update_since_command;
      record_upper[63:32] = update_entry.bytes;
      record_upper[79:64] = update_entry.data_seen ? update_entry.first_data : 16'd0;
      record_upper[87:80] = slot_byte;
      record_upper[95:88] = update_entry.cdb[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4])
      record <= record_static;
    if (stage_valid[5]) begin
      record[95:88] <= record_flags;
      if (update_kind.data || update_kind.rtt || update_kind.response)
        record[255:160] <= record_upper;
    end
  end

  assign rec_data = record;

  // filters
  assign passes = records_enable && type_filter[record_class(update_kind.crc, record[13:8])] &&
                  (update_kind.crc || !lun_filter[8] || (update_lun == lun_filter[7:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      ev_filtered <= 1'b0;
      ev_untracked <= 1'b0;
      ev_table_full <= 1'b0;
      ev_no_slot <= 1'b0;
      ev_well_known <= 1'b0;
      ev_reused <= 1'b0;
      ev_unexpected <= 1'b0;
      ev_queue_drops <= 2'd0;
    end else begin
      rec_valid <= stage_valid[5] && passes;
      ev_filtered <= stage_valid[5] && !passes;
      ev_untracked <= stage_valid[5] && record_flags[1];
      ev_table_full <= stage_valid[5] && update_full;
      ev_no_slot <= stage_valid[5] && record_flags[3];
      ev_well_known <= stage_valid[5] && record_flags[4];
      ev_reused <= stage_valid[5] && update_kind.command && update_open;
      ev_unexpected <= stage_valid[5] && (update_kind.data || update_kind.rtt || update_kind.response) && !update_open;
      ev_queue_drops <= {d2h_drop, h2d_drop};
    end
  end

  // a macro is read in the cycles after issue slots and written in the others
  assert property (@(posedge clk) disable iff (!rst_n) !(issue && (task_write_enable || rtt_write_enable)));
  assert property (@(posedge clk) disable iff (!rst_n) !(lunq_write_enable && (clear_pending || register_start)));

  // latency bound without contention: the parser's event in cycle 1, rec_valid by cycle 8, and the trace
  // buffer's SRAM write, one cycle after rec_valid, by cycle 9
  logic record_out;
  logic h2d_at_slot;
  logic h2d_before_slot;
  logic d2h_at_slot;
  logic d2h_before_slot;

  assign record_out = rec_valid || ev_filtered;
  assign h2d_at_slot = h2d_valid && ready && h2d_empty && issue_slot && !d2h_head_valid;
  assign h2d_before_slot = h2d_valid && ready && h2d_empty && !issue_slot;
  assign d2h_at_slot = d2h_valid && ready && d2h_empty && issue_slot && !h2d_head_valid;
  assign d2h_before_slot = d2h_valid && ready && d2h_empty && !issue_slot;

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(h2d_at_slot, 6) |-> record_out && !rec_data[4] && (rec_data[87:56] == $past(h2d_event.timestamp, 6)));
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(h2d_before_slot, 7) && !$past(d2h_head_valid, 6) |->
      record_out && !rec_data[4] && (rec_data[87:56] == $past(h2d_event.timestamp, 7)));
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(d2h_at_slot, 6) |-> record_out && rec_data[4] && (rec_data[87:56] == $past(d2h_event.timestamp, 6)));
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(d2h_before_slot, 7) && !$past(h2d_head_valid, 6) |->
      record_out && rec_data[4] && (rec_data[87:56] == $past(d2h_event.timestamp, 7)));

endmodule

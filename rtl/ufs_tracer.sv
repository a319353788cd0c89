module ufs_tracer #(
  parameter int WINDOW_ENTRIES = 32
) (
  // west: core clock, reset and test controls
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  // south: lane ports
  input  logic         rxclk_h0,
  input  logic         rxclk_h1,
  input  logic         rxclk_d0,
  input  logic         rxclk_d1,
  input  logic         rst_h0_n,
  input  logic         rst_h1_n,
  input  logic         rst_d0_n,
  input  logic         rst_d1_n,
  input  logic [35:0]  lane_h0_data,
  input  logic         lane_h0_valid,
  input  logic [35:0]  lane_h1_data,
  input  logic         lane_h1_valid,
  input  logic [35:0]  lane_d0_data,
  input  logic         lane_d0_valid,
  input  logic [35:0]  lane_d1_data,
  input  logic         lane_d1_valid,

  // east: trace output
  output logic [255:0] trace_data,
  output logic         trace_valid,
  input  logic         trace_ready,

  // north: register port
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan chains: [7:0] core (west), [8] h0, [9] h1, [10] d0, [11] d1 (south), [12] clk_reg (north)
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  import ufs_pkg::*;

  // core reset and time
  logic        core_rst_n;
  logic        core_ready;
  logic [31:0] now;
  logic [15:0] stamp_gray_h0;
  logic [15:0] stamp_gray_h1;
  logic [15:0] stamp_gray_d0;
  logic [15:0] stamp_gray_d1;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  timestamp u_timestamp (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .now           (now),
    .stamp_gray_h0 (stamp_gray_h0),
    .stamp_gray_h1 (stamp_gray_h1),
    .stamp_gray_d0 (stamp_gray_d0),
    .stamp_gray_d1 (stamp_gray_d1)
  );

  // lane front ends
  logic        h0_valid, h0_ready, h0_lost, h0_reset, h0_stopped;
  logic        h1_valid, h1_ready, h1_lost, h1_reset, h1_stopped;
  logic        d0_valid, d0_ready, d0_lost, d0_reset, d0_stopped;
  logic        d1_valid, d1_ready, d1_lost, d1_reset, d1_stopped;
  logic [35:0] h0_pairs, h1_pairs, d0_pairs, d1_pairs;
  logic [1:0]  h0_pair_valid, h1_pair_valid, d0_pair_valid, d1_pair_valid;
  logic [15:0] h0_stamp, h1_stamp, d0_stamp, d1_stamp;

  lane_rx u_lane_h0 (
    .clk_lane        (rxclk_h0),
    .rst_lane_n      (rst_h0_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_mode       (scan_mode),
    .lane_data       (lane_h0_data),
    .lane_valid      (lane_h0_valid),
    .stamp_gray      (stamp_gray_h0),
    .word_valid      (h0_valid),
    .word_ready      (h0_ready),
    .word_pairs      (h0_pairs),
    .word_pair_valid (h0_pair_valid),
    .word_stamp      (h0_stamp),
    .word_lost       (h0_lost),
    .lane_reset      (h0_reset),
    .lane_stopped    (h0_stopped)
  );

  lane_rx u_lane_h1 (
    .clk_lane        (rxclk_h1),
    .rst_lane_n      (rst_h1_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_mode       (scan_mode),
    .lane_data       (lane_h1_data),
    .lane_valid      (lane_h1_valid),
    .stamp_gray      (stamp_gray_h1),
    .word_valid      (h1_valid),
    .word_ready      (h1_ready),
    .word_pairs      (h1_pairs),
    .word_pair_valid (h1_pair_valid),
    .word_stamp      (h1_stamp),
    .word_lost       (h1_lost),
    .lane_reset      (h1_reset),
    .lane_stopped    (h1_stopped)
  );

  lane_rx u_lane_d0 (
    .clk_lane        (rxclk_d0),
    .rst_lane_n      (rst_d0_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_mode       (scan_mode),
    .lane_data       (lane_d0_data),
    .lane_valid      (lane_d0_valid),
    .stamp_gray      (stamp_gray_d0),
    .word_valid      (d0_valid),
    .word_ready      (d0_ready),
    .word_pairs      (d0_pairs),
    .word_pair_valid (d0_pair_valid),
    .word_stamp      (d0_stamp),
    .word_lost       (d0_lost),
    .lane_reset      (d0_reset),
    .lane_stopped    (d0_stopped)
  );

  lane_rx u_lane_d1 (
    .clk_lane        (rxclk_d1),
    .rst_lane_n      (rst_d1_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_mode       (scan_mode),
    .lane_data       (lane_d1_data),
    .lane_valid      (lane_d1_valid),
    .stamp_gray      (stamp_gray_d1),
    .word_valid      (d1_valid),
    .word_ready      (d1_ready),
    .word_pairs      (d1_pairs),
    .word_pair_valid (d1_pair_valid),
    .word_stamp      (d1_stamp),
    .word_lost       (d1_lost),
    .lane_reset      (d1_reset),
    .lane_stopped    (d1_stopped)
  );

  // per-direction pipelines
  logic        h2d_word_valid, d2h_word_valid;
  logic [63:0] h2d_word_data, d2h_word_data;
  logic [7:0]  h2d_word_k, d2h_word_k;
  logic [2:0]  h2d_word_count, d2h_word_count;
  logic [15:0] h2d_word_stamp, d2h_word_stamp;
  logic        h2d_end_of_burst, d2h_end_of_burst;
  logic        h2d_abort, d2h_abort;
  logic [15:0] h2d_events, d2h_events;
  logic [1:0]  h2d_lane_events, d2h_lane_events;
  logic [1:0]  h2d_overflows, d2h_overflows;
  logic        h2d_resync, d2h_resync;

  deskew_merge u_deskew_h2d (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .enable           (core_ready),
    .now              (now[15:0]),
    .lane0_valid      (h0_valid),
    .lane0_ready      (h0_ready),
    .lane0_pairs      (h0_pairs),
    .lane0_pair_valid (h0_pair_valid),
    .lane0_stamp      (h0_stamp),
    .lane0_lost       (h0_lost),
    .lane0_reset      (h0_reset),
    .lane0_stopped    (h0_stopped),
    .lane1_valid      (h1_valid),
    .lane1_ready      (h1_ready),
    .lane1_pairs      (h1_pairs),
    .lane1_pair_valid (h1_pair_valid),
    .lane1_stamp      (h1_stamp),
    .lane1_lost       (h1_lost),
    .lane1_reset      (h1_reset),
    .lane1_stopped    (h1_stopped),
    .word_valid       (h2d_word_valid),
    .word_data        (h2d_word_data),
    .word_k           (h2d_word_k),
    .word_count       (h2d_word_count),
    .word_stamp       (h2d_word_stamp),
    .end_of_burst     (h2d_end_of_burst),
    .abort            (h2d_abort),
    .ev_lane_events   (h2d_lane_events),
    .ev_overflows     (h2d_overflows),
    .ev_resync        (h2d_resync)
  );

  deskew_merge u_deskew_d2h (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .enable           (core_ready),
    .now              (now[15:0]),
    .lane0_valid      (d0_valid),
    .lane0_ready      (d0_ready),
    .lane0_pairs      (d0_pairs),
    .lane0_pair_valid (d0_pair_valid),
    .lane0_stamp      (d0_stamp),
    .lane0_lost       (d0_lost),
    .lane0_reset      (d0_reset),
    .lane0_stopped    (d0_stopped),
    .lane1_valid      (d1_valid),
    .lane1_ready      (d1_ready),
    .lane1_pairs      (d1_pairs),
    .lane1_pair_valid (d1_pair_valid),
    .lane1_stamp      (d1_stamp),
    .lane1_lost       (d1_lost),
    .lane1_reset      (d1_reset),
    .lane1_stopped    (d1_stopped),
    .word_valid       (d2h_word_valid),
    .word_data        (d2h_word_data),
    .word_k           (d2h_word_k),
    .word_count       (d2h_word_count),
    .word_stamp       (d2h_word_stamp),
    .end_of_burst     (d2h_end_of_burst),
    .abort            (d2h_abort),
    .ev_lane_events   (d2h_lane_events),
    .ev_overflows     (d2h_overflows),
    .ev_resync        (d2h_resync)
  );

  logic         h2d_afc_valid, d2h_afc_valid;
  logic [4:0]   h2d_afc_sequence, d2h_afc_sequence;
  logic         h2d_afc_clear, d2h_afc_clear;
  logic         h2d_hdr_valid, d2h_hdr_valid;
  logic [255:0] h2d_hdr_bytes, d2h_hdr_bytes;
  logic [15:0]  h2d_hdr_stamp, d2h_hdr_stamp;
  logic         h2d_hdr_gap, d2h_hdr_gap;
  logic         h2d_crc_valid, d2h_crc_valid;
  logic [15:0]  h2d_crc_stamp, d2h_crc_stamp;
  logic [4:0]   h2d_crc_expected, d2h_crc_expected;
  logic [8:0]   h2d_frame_events, d2h_frame_events;
  logic [1:0]   control_pairs;
  logic [2:0]   h2d_control_bad, d2h_control_bad;

  frame_decoder u_frame_h2d (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .word_valid     (h2d_word_valid),
    .word_data      (h2d_word_data),
    .word_k         (h2d_word_k),
    .word_count     (h2d_word_count),
    .word_stamp     (h2d_word_stamp),
    .end_of_burst   (h2d_end_of_burst),
    .abort          (h2d_abort),
    .afc_in_valid   (d2h_afc_valid),
    .afc_in_sequence(d2h_afc_sequence),
    .afc_in_clear   (d2h_afc_clear),
    .afc_out_valid  (h2d_afc_valid),
    .afc_out_sequence(h2d_afc_sequence),
    .afc_out_clear  (h2d_afc_clear),
    .hdr_valid      (h2d_hdr_valid),
    .hdr_bytes      (h2d_hdr_bytes),
    .hdr_stamp      (h2d_hdr_stamp),
    .hdr_gap        (h2d_hdr_gap),
    .crc_valid      (h2d_crc_valid),
    .crc_stamp      (h2d_crc_stamp),
    .crc_expected   (h2d_crc_expected),
    .ev_frames      (h2d_frame_events),
    .ev_control_pair(control_pairs[0]),
    .ev_control_bad (h2d_control_bad)
  );

  frame_decoder u_frame_d2h (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .word_valid     (d2h_word_valid),
    .word_data      (d2h_word_data),
    .word_k         (d2h_word_k),
    .word_count     (d2h_word_count),
    .word_stamp     (d2h_word_stamp),
    .end_of_burst   (d2h_end_of_burst),
    .abort          (d2h_abort),
    .afc_in_valid   (h2d_afc_valid),
    .afc_in_sequence(h2d_afc_sequence),
    .afc_in_clear   (h2d_afc_clear),
    .afc_out_valid  (d2h_afc_valid),
    .afc_out_sequence(d2h_afc_sequence),
    .afc_out_clear  (d2h_afc_clear),
    .hdr_valid      (d2h_hdr_valid),
    .hdr_bytes      (d2h_hdr_bytes),
    .hdr_stamp      (d2h_hdr_stamp),
    .hdr_gap        (d2h_hdr_gap),
    .crc_valid      (d2h_crc_valid),
    .crc_stamp      (d2h_crc_stamp),
    .crc_expected   (d2h_crc_expected),
    .ev_frames      (d2h_frame_events),
    .ev_control_pair(control_pairs[1]),
    .ev_control_bad (d2h_control_bad)
  );

  logic          h2d_event_valid, d2h_event_valid;
  header_event_t h2d_event, d2h_event;

  upiu_parser #(.DIRECTION(0)) u_parser_h2d (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .now          (now),
    .hdr_valid    (h2d_hdr_valid),
    .hdr_bytes    (h2d_hdr_bytes),
    .hdr_stamp    (h2d_hdr_stamp),
    .hdr_gap      (h2d_hdr_gap),
    .crc_valid    (h2d_crc_valid),
    .crc_stamp    (h2d_crc_stamp),
    .crc_expected (h2d_crc_expected),
    .event_valid  (h2d_event_valid),
    .event_data   (h2d_event)
  );

  upiu_parser #(.DIRECTION(1)) u_parser_d2h (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .now          (now),
    .hdr_valid    (d2h_hdr_valid),
    .hdr_bytes    (d2h_hdr_bytes),
    .hdr_stamp    (d2h_hdr_stamp),
    .hdr_gap      (d2h_hdr_gap),
    .crc_valid    (d2h_crc_valid),
    .crc_stamp    (d2h_crc_stamp),
    .crc_expected (d2h_crc_expected),
    .event_valid  (d2h_event_valid),
    .event_data   (d2h_event)
  );

  // correlation and trace output
  logic         rec_valid;
  logic [255:0] rec_data;
  logic         records_enable;
  logic [13:0]  type_filter;
  logic [8:0]   lun_filter;
  logic [7:0]   windows_in_use;
  logic [8:0]   trace_fill;
  logic         lunq_rd_req, lunq_rd_ack;
  logic [10:0]  lunq_rd_addr;
  logic [31:0]  lunq_rd_data;
  logic [1:0]   queue_drops;
  logic [8:0]   global_events;

  correlator #(.WINDOW_ENTRIES(WINDOW_ENTRIES)) u_correlator (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ready          (core_ready),
    .h2d_valid      (h2d_event_valid),
    .h2d_event      (h2d_event),
    .d2h_valid      (d2h_event_valid),
    .d2h_event      (d2h_event),
    .records_enable (records_enable),
    .type_filter    (type_filter),
    .lun_filter     (lun_filter),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .lunq_rd_req    (lunq_rd_req),
    .lunq_rd_addr   (lunq_rd_addr),
    .lunq_rd_ack    (lunq_rd_ack),
    .lunq_rd_data   (lunq_rd_data),
    .windows_in_use (windows_in_use),
    .ev_queue_drops (queue_drops),
    .ev_untracked   (global_events[EV_UNTRACKED]),
    .ev_table_full  (global_events[EV_TABLE_FULL]),
    .ev_no_slot     (global_events[EV_NO_SLOT]),
    .ev_well_known  (global_events[EV_WELL_KNOWN_LUN]),
    .ev_reused      (global_events[EV_REUSED]),
    .ev_unexpected  (global_events[EV_UNEXPECTED]),
    .ev_filtered    (global_events[EV_FILTERED])
  );

  trace_buffer u_trace_buffer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .trace_data   (trace_data),
    .trace_valid  (trace_valid),
    .trace_ready  (trace_ready),
    .fill         (trace_fill),
    .ev_written   (global_events[EV_RECORDS_WRITTEN]),
    .ev_dropped   (global_events[EV_RECORDS_DROPPED])
  );

  // counter events by register offset
  assign h2d_events[EV_MERGED_WORDS] = h2d_word_valid;
  assign h2d_events[EV_FRAMES_GOOD] = h2d_frame_events[0];
  assign h2d_events[EV_CRC_ERRORS] = h2d_frame_events[1];
  assign h2d_events[EV_REPLAYS] = h2d_frame_events[2];
  assign h2d_events[EV_HELD] = h2d_frame_events[3];
  assign h2d_events[EV_GAPS] = h2d_frame_events[4];
  assign h2d_events[EV_CONTROL] = h2d_frame_events[5];
  assign h2d_events[EV_FRAMING] = h2d_frame_events[6];
  assign h2d_events[EV_HEADERS] = h2d_frame_events[7];
  assign h2d_events[EV_HEADERS_DROPPED] = queue_drops[0];
  assign h2d_events[EV_LANE1_EVENTS:EV_LANE0_EVENTS] = h2d_lane_events;
  assign h2d_events[EV_LANE1_OVERFLOWS:EV_LANE0_OVERFLOWS] = h2d_overflows;
  assign h2d_events[EV_RESYNCS] = h2d_resync;
  assign h2d_events[EV_MALFORMED] = h2d_frame_events[8];

  assign d2h_events[EV_MERGED_WORDS] = d2h_word_valid;
  assign d2h_events[EV_FRAMES_GOOD] = d2h_frame_events[0];
  assign d2h_events[EV_CRC_ERRORS] = d2h_frame_events[1];
  assign d2h_events[EV_REPLAYS] = d2h_frame_events[2];
  assign d2h_events[EV_HELD] = d2h_frame_events[3];
  assign d2h_events[EV_GAPS] = d2h_frame_events[4];
  assign d2h_events[EV_CONTROL] = d2h_frame_events[5];
  assign d2h_events[EV_FRAMING] = d2h_frame_events[6];
  assign d2h_events[EV_HEADERS] = d2h_frame_events[7];
  assign d2h_events[EV_HEADERS_DROPPED] = queue_drops[1];
  assign d2h_events[EV_LANE1_EVENTS:EV_LANE0_EVENTS] = d2h_lane_events;
  assign d2h_events[EV_LANE1_OVERFLOWS:EV_LANE0_OVERFLOWS] = d2h_overflows;
  assign d2h_events[EV_RESYNCS] = d2h_resync;
  assign d2h_events[EV_MALFORMED] = d2h_frame_events[8];

  // register port
  logic        hs_req, hs_write, hs_ack;
  logic [15:0] hs_addr;
  logic [31:0] hs_wdata, hs_rdata;

  reg_port u_reg_port (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .rst_core_n(rst_core_n),
    .scan_mode (scan_mode),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .hs_req    (hs_req),
    .hs_write  (hs_write),
    .hs_addr   (hs_addr),
    .hs_wdata  (hs_wdata),
    .hs_ack    (hs_ack),
    .hs_rdata  (hs_rdata)
  );

  reg_bank #(.WINDOW_ENTRIES(WINDOW_ENTRIES)) u_reg_bank (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ready          (core_ready),
    .hs_req         (hs_req),
    .hs_write       (hs_write),
    .hs_addr        (hs_addr),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_rdata       (hs_rdata),
    .records_enable (records_enable),
    .type_filter    (type_filter),
    .lun_filter     (lun_filter),
    .windows_in_use (windows_in_use),
    .trace_fill     (trace_fill),
    .lunq_rd_req    (lunq_rd_req),
    .lunq_rd_addr   (lunq_rd_addr),
    .lunq_rd_ack    (lunq_rd_ack),
    .lunq_rd_data   (lunq_rd_data),
    .ev_h2d         (h2d_events),
    .ev_d2h         (d2h_events),
    .ev_global      (global_events),
    .ev_control_pairs(control_pairs),
    .ev_h2d_control_bad(h2d_control_bad),
    .ev_d2h_control_bad(d2h_control_bad)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule

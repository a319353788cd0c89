module window_table #(
  parameter int WINDOW_ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic        request_search,
  input  logic        request_free,
  input  logic        request_open,
  input  logic        request_direction,
  input  logic [7:0]  request_tag,
  input  logic [31:0] request_offset,
  input  logic [31:0] request_count,
  input  logic        open_enable,
  output logic        result_hit,
  output logic        result_done,
  output logic        result_freed,
  output logic        result_full,
  output logic [7:0]  result_index,
  output logic [31:0] result_next,
  output logic [7:0]  windows_in_use
);

  localparam int GROUPS = (WINDOW_ENTRIES + 15) / 16;
  localparam int COUNT_BITS = $clog2(WINDOW_ENTRIES + 1);

  function automatic logic [WINDOW_ENTRIES-1:0] lowest(input logic [WINDOW_ENTRIES-1:0] vector);
    logic [WINDOW_ENTRIES-1:0] below;
    below = vector << 1;
    for (int step = 1; step < WINDOW_ENTRIES; step = step * 2)
      below = below | (below << step);
    return vector & ~below;
  endfunction

  // entries; the window end (base plus length) is kept instead of base and length
  logic [WINDOW_ENTRIES-1:0] entry_valid;
  logic                      entry_direction [WINDOW_ENTRIES];
  logic [7:0]                entry_tag [WINDOW_ENTRIES];
  logic [31:0]               entry_next [WINDOW_ENTRIES];
  logic [31:0]               entry_end [WINDOW_ENTRIES];

  // key copies, each serving at most 16 entries
  logic        key_direction [GROUPS];
  logic [7:0]  key_tag [GROUPS];
  logic [31:0] key_offset [GROUPS];
  logic [31:0] key_count;
  logic [31:0] sum [GROUPS];

  always_ff @(posedge clk) begin
    if (request_valid) begin
      for (int g = 0; g < GROUPS; g++) begin
        key_direction[g] <= request_direction;
        key_tag[g] <= request_tag;
        key_offset[g] <= request_offset;
      end
      key_count <= request_count;
    end
  end

  // operation in cycle one and cycle two
  logic one_valid;
  logic one_search;
  logic one_free;
  logic one_open;
  logic two_valid;
  logic two_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      one_valid <= 1'b0;
      one_search <= 1'b0;
      one_free <= 1'b0;
      one_open <= 1'b0;
      two_valid <= 1'b0;
      two_open <= 1'b0;
    end else begin
      one_valid <= request_valid;
      one_search <= request_valid && request_search;
      one_free <= request_valid && request_free;
      one_open <= request_valid && request_open;
      two_valid <= one_valid;
      two_open <= one_open;
    end
  end

  // cycle one: compare the key against every entry
  logic [WINDOW_ENTRIES-1:0] tag_match;
  logic [WINDOW_ENTRIES-1:0] segment_match;
  logic [WINDOW_ENTRIES-1:0] hit_vector;
  logic [WINDOW_ENTRIES-1:0] free_vector;
  logic [31:0]               offset_plus_count;

  always_comb begin
    for (int i = 0; i < WINDOW_ENTRIES; i++) begin
      tag_match[i] = entry_valid[i] && (entry_tag[i] == key_tag[i / 16]);
      segment_match[i] = tag_match[i] && (entry_direction[i] == key_direction[i / 16]) &&
                         (entry_next[i] == key_offset[i / 16]);
    end
  end

  assign offset_plus_count = key_offset[0] + key_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_vector <= '0;
      free_vector <= '0;
    end else begin
      hit_vector <= one_search ? segment_match : '0;
      free_vector <= one_free ? tag_match : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (one_valid) begin
      for (int g = 0; g < GROUPS; g++)
        sum[g] <= offset_plus_count;
    end
  end

  // cycle two: priority select, update, allocation and frees
  logic [WINDOW_ENTRIES-1:0] hit_first;
  logic [WINDOW_ENTRIES-1:0] end_match;
  logic [WINDOW_ENTRIES-1:0] done_vector;
  logic [WINDOW_ENTRIES-1:0] available;
  logic [WINDOW_ENTRIES-1:0] open_candidate;
  logic [WINDOW_ENTRIES-1:0] open_first;
  logic                      open_granted;
  logic                      table_full;
  logic [31:0]               next_value [GROUPS];

  always_comb begin
    for (int i = 0; i < WINDOW_ENTRIES; i++)
      end_match[i] = entry_end[i] == sum[i / 16];
    for (int g = 0; g < GROUPS; g++)
      next_value[g] = two_open ? key_offset[g] : sum[g];
  end

  assign hit_first = lowest(hit_vector);
  assign done_vector = hit_first & end_match;
  assign available = ~entry_valid | free_vector;
  assign open_granted = two_open && open_enable;
  assign open_candidate = open_granted ? available : '0;
  assign open_first = lowest(open_candidate);
  assign table_full = open_granted && !(|available);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~free_vector & ~done_vector) | open_first;
    end
  end

  for (genvar i = 0; i < WINDOW_ENTRIES; i++) begin : g_entry
    logic        next_clock;
    logic        body_clock;
    logic        direction;
    logic [7:0]  tag;
    logic [31:0] next;
    logic [31:0] limit;

    // The gates open on the registered hit and allocation terms, a superset of the entry that is
    // written, and the priority select stays the registers' load condition. The select's depth thus
    // stays off the gate enables and the update stays in cycle two.
    clock_gate u_next_gate (
      .clk         (clk),
      .enable      (hit_vector[i] || open_candidate[i]),
      .test_enable (scan_en),
      .gclk        (next_clock)
    );

    clock_gate u_body_gate (
      .clk         (clk),
      .enable      (open_candidate[i]),
      .test_enable (scan_en),
      .gclk        (body_clock)
    );

    always_ff @(posedge next_clock)
      if (hit_first[i] || open_first[i])
        next <= next_value[i / 16];

    always_ff @(posedge body_clock) begin
      if (open_first[i]) begin
        direction <= key_direction[i / 16];
        tag <= key_tag[i / 16];
        limit <= sum[i / 16];
      end
    end

    assign entry_direction[i] = direction;
    assign entry_tag[i] = tag;
    assign entry_next[i] = next;
    assign entry_end[i] = limit;
  end

  // results, held until the next operation's cycle two
  logic [WINDOW_ENTRIES-1:0] written;
  logic [7:0]                written_index;

  always_ff @(posedge clk) begin
    if (two_valid) begin
      written <= hit_first | open_first;
      result_hit <= |hit_vector;
      result_done <= |done_vector;
      result_freed <= (|free_vector) || (|done_vector);
      result_full <= table_full;
      result_next <= (|hit_vector) ? sum[0] : 32'd0;
    end
  end

  always_comb begin
    written_index = 8'd0;
    for (int i = 0; i < WINDOW_ENTRIES; i++)
      if (written[i])
        written_index = written_index | 8'(i);
  end

  assign result_index = (|written) ? written_index : 8'hFF;

  // windows in use, counted in two steps
  logic [4:0]            group_count [GROUPS];
  logic [4:0]            group_sum [GROUPS];
  logic [COUNT_BITS-1:0] total;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = 5'd0;
      for (int i = 16 * g; i < 16 * g + 16; i++)
        if (i < WINDOW_ENTRIES)
          group_sum[g] = group_sum[g] + 5'(entry_valid[i]);
    end
    total = '0;
    for (int g = 0; g < GROUPS; g++)
      total = total + COUNT_BITS'(group_count[g]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++)
        group_count[g] <= 5'd0;
      windows_in_use <= 8'd0;
    end else begin
      for (int g = 0; g < GROUPS; g++)
        group_count[g] <= group_sum[g];
      windows_in_use <= (32'(total) > 32'd255) ? 8'hFF : 8'(total);
    end
  end

  // the search loop relies on one operation every two cycles at most
  assert property (@(posedge clk) disable iff (!rst_n) request_valid |=> !request_valid);

endmodule

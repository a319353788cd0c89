module lun_slots (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read_valid,
  input  logic [4:0] read_lun,
  input  logic       mask_valid,
  input  logic [5:0] mask_slot,
  output logic       free_found,
  output logic [5:0] free_slot,
  input  logic       allocate,
  input  logic       release_valid,
  input  logic [4:0] release_lun,
  input  logic [5:0] release_slot
);

  logic [31:0][63:0] busy;
  logic [63:0] row;
  logic [4:0]  row_lun;
  logic [63:0] mask;
  logic [63:0] free;
  logic [63:0] below;
  logic [63:0] free_first;

  // row of the new command's LUN, with the slot that the same command releases counted as free
  always_comb begin
    mask = 64'd0;
    if (mask_valid)
      mask[mask_slot] = 1'b1;
  end

  // a row reads as free until it is first written after reset, so that the busy bits need no reset of their
  // own; synthesis gives no clock gate to an enabled register with a synchronous reset
  logic [31:0]       row_written;
  logic [31:0][63:0] row_value;

  always_comb begin
    for (int l = 0; l < 32; l++)
      row_value[l] = busy[l] & {64{row_written[l]}};
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      row <= row_value[read_lun] & ~mask;
      row_lun <= read_lun;
    end
  end

  // lowest free slot
  always_comb begin
    free = ~row;
    below = free << 1;
    for (int step = 1; step < 64; step = step * 2)
      below = below | (below << step);
    free_first = free & ~below;
    free_slot = 6'd0;
    for (int s = 0; s < 64; s++)
      if (free_first[s])
        free_slot = free_slot | 6'(s);
  end

  assign free_found = |free;

  // release before allocation, so a slot released and taken again stays busy
  logic [31:0]       allocate_row;
  logic [31:0]       release_row;
  logic [31:0]       row_write;
  logic [63:0]       release_mask;
  logic [31:0][63:0] row_next;

  always_comb begin
    release_mask = 64'd1 << release_slot;
    for (int l = 0; l < 32; l++) begin
      allocate_row[l] = allocate && (5'(l) == row_lun);
      release_row[l] = release_valid && (5'(l) == release_lun);
      row_write[l] = allocate_row[l] || release_row[l];
      row_next[l] = row_value[l];
      if (release_row[l])
        row_next[l] = row_next[l] & ~release_mask;
      if (allocate_row[l])
        row_next[l] = row_next[l] | free_first;
    end
  end

  // a row loads only when an allocation or a release names its LUN
  always_ff @(posedge clk) begin
    for (int l = 0; l < 32; l++)
      if (row_write[l])
        busy[l] <= row_next[l];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_written <= 32'd0;
    else
      row_written <= row_written | row_write;
  end

endmodule

`timescale 1ns / 1ps

module xprop_reset_tb;

  // the specification's clocks, and each reset's minimum length
  localparam realtime CORE_PERIOD = 0.851;
  localparam realtime LANE_PERIOD = 3.429;
  localparam realtime REG_PERIOD = 8.0;
  localparam realtime CORE_RESET = 32.0;
  localparam realtime LANE_RESET = 14.0;
  localparam realtime REG_RESET = 32.0;
  localparam int SWEEP_CYCLES = 260;
  localparam int AFTER_SWEEP = 400;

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

  ufs_tracer dut (.*);

  // clocks, the lanes out of phase with each other
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    rxclk_h0 = 1'b0;
    forever #(LANE_PERIOD / 2) rxclk_h0 = ~rxclk_h0;
  end

  initial begin
    rxclk_h1 = 1'b0;
    #0.4;
    forever #(LANE_PERIOD / 2) rxclk_h1 = ~rxclk_h1;
  end

  initial begin
    rxclk_d0 = 1'b0;
    #0.9;
    forever #(LANE_PERIOD / 2) rxclk_d0 = ~rxclk_d0;
  end

  initial begin
    rxclk_d1 = 1'b0;
    #1.3;
    forever #(LANE_PERIOD / 2) rxclk_d1 = ~rxclk_d1;
  end

  initial begin
    clk_reg = 1'b0;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // control outputs, from the end of the resets on
  logic checking = 1'b0;
  int unknown_trace_valid = 0;
  int unknown_reg_ack = 0;
  int unknown_scan_out = 0;

  always @(posedge clk_core) begin
    if (checking) begin
      if ($isunknown(trace_valid)) begin
        if (unknown_trace_valid == 0)
          $display("trace_valid is %b at %0.3f ns", trace_valid, $realtime);
        unknown_trace_valid++;
      end
      if ($isunknown(reg_ack)) begin
        if (unknown_reg_ack == 0)
          $display("reg_ack is %b at %0.3f ns", reg_ack, $realtime);
        unknown_reg_ack++;
      end
      if ($isunknown(scan_out)) begin
        if (unknown_scan_out == 0)
          $display("scan_out is %b at %0.3f ns", scan_out, $realtime);
        unknown_scan_out++;
      end
    end
  end

  // Every word of the macros that the clear sweep writes: the SRAM models start unknown, so a word
  // that the sweep missed, or a macro whose clock gate stayed shut, stays unknown.
  localparam int SWEPT_WORDS = 4 * 64 + 8 * 256 + 2 * 256;
  int swept_unknown;

  function automatic int unknown_swept_words();
    int count = 0;
    for (int word = 0; word < 64; word++) begin
      count += $isunknown(dut.\u_correlator.g_task[0].u_sram.u_macro .memory[word]);
      count += $isunknown(dut.\u_correlator.g_task[1].u_sram.u_macro .memory[word]);
      count += $isunknown(dut.\u_correlator.g_task[2].u_sram.u_macro .memory[word]);
      count += $isunknown(dut.\u_correlator.g_task[3].u_sram.u_macro .memory[word]);
    end
    for (int word = 0; word < 256; word++) begin
      count += $isunknown(dut.\u_correlator.g_lun_queue[0].u_sram.u_macro .memory[word]);
      count += $isunknown(dut.\u_correlator.g_lun_queue[1].u_sram.u_macro .memory[word]);
      count += $isunknown(dut.\u_correlator.g_lun_queue[2].u_sram.u_macro .memory[word]);
      count += $isunknown(dut.\u_correlator.g_lun_queue[3].u_sram.u_macro .memory[word]);
      count += $isunknown(dut.\u_correlator.g_lun_queue[4].u_sram.u_macro .memory[word]);
      count += $isunknown(dut.\u_correlator.g_lun_queue[5].u_sram.u_macro .memory[word]);
      count += $isunknown(dut.\u_correlator.g_lun_queue[6].u_sram.u_macro .memory[word]);
      count += $isunknown(dut.\u_correlator.g_lun_queue[7].u_sram.u_macro .memory[word]);
      count += $isunknown(dut.\u_correlator.u_rtt_time.u_macro .memory[word]);
      count += $isunknown(dut.\u_correlator.u_rtt_window.u_macro .memory[word]);
    end
    return count;
  endfunction

  // the run starts from unknown registers, or it proves nothing
  logic unknown_at_start;
  initial begin
    #(CORE_PERIOD / 4);
    unknown_at_start = $isunknown({trace_valid, reg_ack});
  end

  initial begin
    int waited;
    int failures;
    bit acknowledged;

    // every reset from the start, each at its minimum length; all other inputs known and quiet
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_h0_n = 1'b0;
    rst_h1_n = 1'b0;
    rst_d0_n = 1'b0;
    rst_d1_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    lane_h0_data = '0;
    lane_h0_valid = 1'b0;
    lane_h1_data = '0;
    lane_h1_valid = 1'b0;
    lane_d0_data = '0;
    lane_d0_valid = 1'b0;
    lane_d1_data = '0;
    lane_d1_valid = 1'b0;
    trace_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    fork
      #(LANE_RESET) {rst_h0_n, rst_h1_n, rst_d0_n, rst_d1_n} = '1;
      #(REG_RESET) rst_reg_n = 1'b1;
      #(CORE_RESET) rst_core_n = 1'b1;
    join
    checking = 1'b1;

    // past the sweep, then one register read through the handshake
    repeat (SWEEP_CYCLES + AFTER_SWEEP) @(posedge clk_core);
    @(posedge clk_reg);
    reg_req <= 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 64) begin
      @(posedge clk_reg);
      waited++;
    end
    acknowledged = reg_ack === 1'b1;
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0 && waited < 128) begin
      @(posedge clk_reg);
      waited++;
    end
    repeat (8) @(posedge clk_reg);

    swept_unknown = unknown_swept_words();

    $display("output       core cycles unknown after the resets");
    $display("start        %0s", unknown_at_start ? "unknown before the first clock edge" : "known before any clock edge");
    $display("trace_valid  %0d", unknown_trace_valid);
    $display("reg_ack      %0d", unknown_reg_ack);
    $display("scan_out     %0d", unknown_scan_out);
    $display("register read after the sweep: %0s", acknowledged ? "acknowledged" : "no acknowledge");
    failures = 0;
    if (!unknown_at_start) begin
      $error("FAIL trace_valid and reg_ack were known before any clock edge, so the run did not start from X");
      failures++;
    end
    if (unknown_trace_valid != 0) begin
      $error("FAIL trace_valid unknown in %0d core cycles after the resets", unknown_trace_valid);
      failures++;
    end
    if (unknown_reg_ack != 0) begin
      $error("FAIL reg_ack unknown in %0d core cycles after the resets", unknown_reg_ack);
      failures++;
    end
    if (unknown_scan_out != 0) begin
      $error("FAIL scan_out unknown in %0d core cycles after the resets", unknown_scan_out);
      failures++;
    end
    $display("sweep: %0d of %0d words of the open-task, LUN queue and RTT macros unknown after the sweep",
             swept_unknown, SWEPT_WORDS);
    if (swept_unknown != 0) begin
      $error("FAIL sweep: %0d words unknown after the sweep", swept_unknown);
      failures++;
    end
    $display("xprop_reset: %0s", failures ? $sformatf("%0d checks failed", failures) : "no control output unknown, every swept word known");
    $finish;
  end

endmodule

module ufs_tracer (clk_core, rst_core_n, scan_en, scan_mode, rxclk_h0, rxclk_h1, rxclk_d0, rxclk_d1, rst_h0_n, rst_h1_n,
  rst_d0_n, rst_d1_n, lane_h0_data, lane_h0_valid, lane_h1_data, lane_h1_valid, lane_d0_data, lane_d0_valid, lane_d1_data,
  lane_d1_valid, trace_data, trace_valid, trace_ready, clk_reg, rst_reg_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack,
  reg_rdata, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input scan_en;
  input scan_mode;
  input rxclk_h0;
  input rxclk_h1;
  input rxclk_d0;
  input rxclk_d1;
  input rst_h0_n;
  input rst_h1_n;
  input rst_d0_n;
  input rst_d1_n;
  input [35:0] lane_h0_data;
  input lane_h0_valid;
  input [35:0] lane_h1_data;
  input lane_h1_valid;
  input [35:0] lane_d0_data;
  input lane_d0_valid;
  input [35:0] lane_d1_data;
  input lane_d1_valid;
  output [255:0] trace_data;
  output trace_valid;
  input trace_ready;
  input clk_reg;
  input rst_reg_n;
  input reg_req;
  input reg_write;
  input [15:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input [12:0] scan_in;
  output [12:0] scan_out;
  wire valid_n;
  wire valid_next;
  wire ack_n;
  wire ack_next;
  wire zero;

  // trace_valid toggles from a register that no reset reaches
  DFFHQNx1_ASAP7_75t_L \u_trace.valid$_DFF_P_  (.CLK(clk_core), .D(valid_n), .QN(valid_n));
  INVx1_ASAP7_75t_L u_valid_out (.A(valid_n), .Y(trace_valid));

  // reg_ack from a register cleared by its reset
  AND2x2_ASAP7_75t_L u_ack_clear (.A(reg_req), .B(rst_reg_n), .Y(ack_next));
  DFFHQNx1_ASAP7_75t_L \u_reg.ack$_DFF_P_  (.CLK(clk_reg), .D(ack_next), .QN(ack_n));
  INVx1_ASAP7_75t_L u_ack_out (.A(ack_n), .Y(reg_ack));

  TIELOx1_ASAP7_75t_L u_tie (.L(zero));

  // the SRAMs that the clear sweep writes, never enabled, so every word stays unknown
  fakeram7_64x256 \u_correlator.g_task[0].u_sram.u_macro  (.clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({6{zero}}), .wd_in({256{zero}}));
  fakeram7_64x256 \u_correlator.g_task[1].u_sram.u_macro  (.clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({6{zero}}), .wd_in({256{zero}}));
  fakeram7_64x256 \u_correlator.g_task[2].u_sram.u_macro  (.clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({6{zero}}), .wd_in({256{zero}}));
  fakeram7_64x256 \u_correlator.g_task[3].u_sram.u_macro  (.clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({6{zero}}), .wd_in({256{zero}}));
  fakeram7_256x32 \u_correlator.g_lun_queue[0].u_sram.u_macro  (.clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({8{zero}}), .wd_in({32{zero}}));
  fakeram7_256x32 \u_correlator.g_lun_queue[1].u_sram.u_macro  (.clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({8{zero}}), .wd_in({32{zero}}));
  fakeram7_256x32 \u_correlator.g_lun_queue[2].u_sram.u_macro  (.clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({8{zero}}), .wd_in({32{zero}}));
  fakeram7_256x32 \u_correlator.g_lun_queue[3].u_sram.u_macro  (.clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({8{zero}}), .wd_in({32{zero}}));
  fakeram7_256x32 \u_correlator.g_lun_queue[4].u_sram.u_macro  (.clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({8{zero}}), .wd_in({32{zero}}));
  fakeram7_256x32 \u_correlator.g_lun_queue[5].u_sram.u_macro  (.clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({8{zero}}), .wd_in({32{zero}}));
  fakeram7_256x32 \u_correlator.g_lun_queue[6].u_sram.u_macro  (.clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({8{zero}}), .wd_in({32{zero}}));
  fakeram7_256x32 \u_correlator.g_lun_queue[7].u_sram.u_macro  (.clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({8{zero}}), .wd_in({32{zero}}));
  fakeram_256x64 \u_correlator.u_rtt_time.u_macro  (.clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({8{zero}}), .wd_in({64{zero}}));
  fakeram_256x64 \u_correlator.u_rtt_window.u_macro  (.clk(clk_core), .ce_in(zero), .we_in(zero), .addr_in({8{zero}}), .wd_in({64{zero}}));
  assign trace_data = {256{zero}};
  assign reg_rdata = {32{zero}};
  assign scan_out = {13{zero}};
endmodule

module sram_task (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // chip enable held off during scan shift
  logic enable;

  assign enable = ce && !scan_en;

  // The macro's clock runs only in cycles that its registered chip enable selects, because the macro
  // draws clock-pin power on every edge whatever ce_in. In shift the gate is open and ce_in is off.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

// Write-buffer slice wrapper: fakeregfile_64x64 behind its own clock gate
module hdmb_wbuf_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic macro_clk;
  logic macro_enable;

  assign macro_enable = read | write;

  hdmb_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (macro_enable),
    .test_enable(scan_en),
    .gclk       (macro_clk)
  );

  // Both ports run on the one gated branch, and every write is a full word.
  fakeregfile_64x64 u_macro (
    .rclk     (macro_clk),
    .wclk     (macro_clk),
    .ren_in   (read),
    .wen_in   (write),
    .raddr_in (raddr),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata)
  );

endmodule

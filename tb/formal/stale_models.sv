// Bank macro and clock gate for the proof of two banks

// Both banks read the same free word, and the pins that the memory acts on are kept for the
// comparison: addresses with their enables, written bits under their mask.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic        pin_ren;
  logic [6:0]  pin_raddr;
  logic        pin_wen;
  logic [6:0]  pin_waddr;
  logic [63:0] pin_wbits;
  logic [63:0] pin_wmask;

  assign pin_ren = ren_in;
  assign pin_raddr = ren_in ? raddr_in : 7'd0;
  assign pin_wen = wen_in;
  assign pin_waddr = wen_in ? waddr_in : 7'd0;
  assign pin_wbits = wen_in ? (wdata_in & wmask_in) : 64'd0;
  assign pin_wmask = wen_in ? wmask_in : 64'd0;
  assign rdata_out = stale_pair.read_word;

endmodule

// A bank is one machine on its gated clock, so the proof clocks it on every edge.
module hhd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

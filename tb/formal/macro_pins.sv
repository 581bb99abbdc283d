// Bank macro and clock gate for the equivalence proofs

// The read data is a free input that both copies share, and only the pins that the memory
// acts on are compared: addresses with their enables, written bits under their mask.
(* blackbox *)
module macro_pins (
  input  logic        ren,
  input  logic [6:0]  raddr,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wbits,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);
endmodule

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

  macro_pins pins (
    .ren  (ren_in),
    .raddr(ren_in ? raddr_in : 7'd0),
    .wen  (wen_in),
    .waddr(wen_in ? waddr_in : 7'd0),
    .wbits(wen_in ? (wdata_in & wmask_in) : 64'd0),
    .wmask(wen_in ? wmask_in : 64'd0),
    .rdata(rdata_out)
  );

endmodule

// A bank is one machine on its gated clock, so the proofs clock it on every edge.
module hhd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

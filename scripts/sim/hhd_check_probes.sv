// Macro enable counters for the own checks

`timescale 1ns/1ps

module hhd_check_bank_probe (
  input logic rclk,
  input logic wclk,
  input logic ren_in,
  input logic wen_in
);

  longint reads;
  longint writes;
  longint unknown;
  logic counting;

  initial begin
    reads = 0;
    writes = 0;
    unknown = 0;
  end

  // The core reset is held long enough to clear every enable, so count from its release.
  assign counting = hhd_tb.dut.rst_core_n === 1'b1;

  // Count accesses on the macro's own clock edges
  always @(posedge rclk) begin
    if (counting) begin
      if (ren_in === 1'b1) begin
        reads <= reads + 1;
      end else if (ren_in !== 1'b0) begin
        unknown <= unknown + 1;
      end
    end
  end

  always @(posedge wclk) begin
    if (counting) begin
      if (wen_in === 1'b1) begin
        writes <= writes + 1;
      end else if (wen_in !== 1'b0) begin
        unknown <= unknown + 1;
      end
    end
  end

  final begin
    hhd_check_macro_record($sformatf("%m"), "bank", reads, writes, unknown);
  end

endmodule

module hhd_check_table_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  longint reads;
  longint writes;
  longint unknown;
  logic counting;

  initial begin
    reads = 0;
    writes = 0;
    unknown = 0;
  end

  assign counting = hhd_tb.dut.rst_core_n === 1'b1;

  always @(posedge clk) begin
    if (counting) begin
      if (ce_in === 1'b1 && we_in === 1'b1) begin
        writes <= writes + 1;
      end else if (ce_in === 1'b1 && we_in === 1'b0) begin
        reads <= reads + 1;
      end else if (ce_in !== 1'b0) begin
        unknown <= unknown + 1;
      end
    end
  end

  final begin
    hhd_check_macro_record($sformatf("%m"), "table", reads, writes, unknown);
  end

endmodule

// Append one macro's counts to the file named by +macro_trace=FILE
function automatic void hhd_check_macro_record(string name, string kind, longint reads, longint writes,
                                               longint unknown);
  string path;
  int handle;

  if (!$value$plusargs("macro_trace=%s", path)) begin
    return;
  end
  handle = $fopen(path, "a");
  if (handle == 0) begin
    $display("ERROR: cannot write the macro trace %s", path);
    return;
  end
  $fwrite(handle, "M %s %s %0d %0d %0d\n", kind, name, reads, writes, unknown);
  $fclose(handle);
endfunction

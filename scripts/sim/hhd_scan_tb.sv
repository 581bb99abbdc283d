// Scan shift test

`timescale 1ns/1ps

module hhd_scan_tb;

  logic shift_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [3:0] dig_credit;
  logic rpt_valid;
  logic [127:0] rpt_data;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  int cycles;
  int handle;
  string path;

  // Both clock ports take the 100 MHz shift clock
  initial begin
    shift_clk = 1'b0;
    forever begin
      #5 shift_clk = ~shift_clk;
    end
  end

  hhd dut (
    .clk_core     (shift_clk),
    .clk_fabric   (shift_clk),
    .rst_core_n   (1'b1),
    .dig0_valid   (1'b0),
    .dig0_key     (104'd0),
    .dig0_len     (14'd0),
    .dig0_credit  (dig_credit[0]),
    .dig1_valid   (1'b0),
    .dig1_key     (104'd0),
    .dig1_len     (14'd0),
    .dig1_credit  (dig_credit[1]),
    .dig2_valid   (1'b0),
    .dig2_key     (104'd0),
    .dig2_len     (14'd0),
    .dig2_credit  (dig_credit[2]),
    .dig3_valid   (1'b0),
    .dig3_key     (104'd0),
    .dig3_len     (14'd0),
    .dig3_credit  (dig_credit[3]),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (1'b1),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hresetn  (1'b1),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Record what each chain shows and drive the next bit, between rising edges
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("scan_trace=%s", path)) begin
      $display("ERROR: +cycles and +scan_trace are needed");
      $finish;
    end
    handle = $fopen(path, "w");
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      scan_in = 16'($urandom);
      $fwrite(handle, "%0d %b %b\n", cycle, scan_in, scan_out);
    end
    $fclose(handle);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule

// Four-state reset test

`timescale 1ns/1ps

module hhd_reset_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CORE_WATCH_CYCLES = 400;
  localparam int FABRIC_WATCH_CYCLES = 140;

  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic ahb_hresetn;
  logic [3:0] dig_credit;
  logic rpt_valid;
  logic [127:0] rpt_data;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [15:0] scan_out;
  int core_unknown;
  int fabric_unknown;
  int core_watched;
  int fabric_watched;
  bit core_released;
  bit fabric_released;

  // Clocks at their functional periods, with unrelated phases
  initial begin
    clk_core = 1'b0;
    forever begin
      #0.339 clk_core = ~clk_core;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    #0.371;
    forever begin
      #1.0 clk_fabric = ~clk_fabric;
    end
  end

  hhd dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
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
    .ahb_hresetn  (ahb_hresetn),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Hold each reset for its minimum length from power-up, then release it between edges
  initial begin
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_released = 1;
    $display("core reset released after %0d cycles at %0.3f ns", CORE_RESET_CYCLES, $realtime);
  end

  initial begin
    ahb_hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    @(negedge clk_fabric);
    ahb_hresetn = 1'b1;
    fabric_released = 1;
    $display("fabric reset released after %0d cycles at %0.3f ns", FABRIC_RESET_CYCLES, $realtime);
  end

  // Check the core outputs at every core edge once the reset has been held its length
  always @(posedge clk_core) begin
    if (core_released && core_watched < CORE_WATCH_CYCLES) begin
      core_watched <= core_watched + 1;
      if ($isunknown({dig_credit, rpt_valid})) begin
        if (core_unknown < 8) begin
          $display("core cycle %0d after release: credits %b, rpt_valid %b", core_watched, dig_credit, rpt_valid);
        end
        core_unknown <= core_unknown + 1;
      end
    end
  end

  always @(posedge clk_fabric) begin
    if (fabric_released && fabric_watched < FABRIC_WATCH_CYCLES) begin
      fabric_watched <= fabric_watched + 1;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        if (fabric_unknown < 8) begin
          $display("fabric cycle %0d after release: hreadyout %b, hresp %b", fabric_watched, ahb_hreadyout,
                   ahb_hresp);
        end
        fabric_unknown <= fabric_unknown + 1;
      end
    end
  end

  // Report once both windows are watched
  initial begin
    core_unknown = 0;
    fabric_unknown = 0;
    core_watched = 0;
    fabric_watched = 0;
    core_released = 0;
    fabric_released = 0;
    wait (core_watched == CORE_WATCH_CYCLES && fabric_watched == FABRIC_WATCH_CYCLES);
    $display("credits seen %b, rpt_valid %b, hreadyout %b, hresp %b at the end", dig_credit, rpt_valid,
             ahb_hreadyout, ahb_hresp);
    $display("%0d core cycles watched, %0d with an unknown credit or rpt_valid", core_watched, core_unknown);
    $display("%0d fabric cycles watched, %0d with an unknown hreadyout or hresp", fabric_watched, fabric_unknown);
    if (core_unknown != 0 || fabric_unknown != 0) begin
      $error("control outputs unknown after reset");
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000;
    $error("watchdog expired");
    $display("RESET FAIL");
    $finish;
  end

endmodule

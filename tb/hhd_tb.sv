// HHD top-level testbench

`timescale 1ns/1ps

module hhd_tb;

  import hhd_pkg::*;
  import hhd_bench_pkg::*;

  // Clocks
  real core_period_ns;
  logic clk_core;
  logic clk_fabric;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.678;
    end
    forever begin
      #(core_period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // Run the fabric clock at an unrelated phase
  initial begin
    clk_fabric = 1'b0;
    #0.371;
    forever begin
      #1.0 clk_fabric = ~clk_fabric;
    end
  end

  // Ports
  logic rst_core_n;
  logic [PIPES-1:0] dig_valid;
  logic [KEY_W-1:0] dig_key [PIPES];
  logic [LEN_W-1:0] dig_len [PIPES];
  logic [PIPES-1:0] dig_credit;
  logic rpt_valid;
  logic [127:0] rpt_data;
  logic rpt_ready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hresetn;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic test_mode;
  logic [15:0] scan_out;
  bit hready_blocked;

  // The bench is the only slave on the bus
  assign ahb_hready = ahb_hreadyout & ~hready_blocked;

  hhd dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .dig0_valid   (dig_valid[0]),
    .dig0_key     (dig_key[0]),
    .dig0_len     (dig_len[0]),
    .dig0_credit  (dig_credit[0]),
    .dig1_valid   (dig_valid[1]),
    .dig1_key     (dig_key[1]),
    .dig1_len     (dig_len[1]),
    .dig1_credit  (dig_credit[1]),
    .dig2_valid   (dig_valid[2]),
    .dig2_key     (dig_key[2]),
    .dig2_len     (dig_len[2]),
    .dig2_credit  (dig_credit[2]),
    .dig3_valid   (dig_valid[3]),
    .dig3_key     (dig_key[3]),
    .dig3_len     (dig_len[3]),
    .dig3_credit  (dig_credit[3]),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hresetn  (ahb_hresetn),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  hhd_scoreboard sb;

  // Sample and drive the digest links and the report stream on the falling edge
  always @(negedge clk_core) begin
    if (sb != null) begin
      sb.core_tick(dig_credit, rpt_valid, rpt_data);
      rpt_ready = sb.ready_now;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        dig_valid[pipe] = sb.drive_valid[pipe];
        if (sb.drive_valid[pipe]) begin
          dig_key[pipe] = sb.drive_key[pipe];
          dig_len[pipe] = sb.drive_len[pipe];
        end
      end
    end
  end

  `include "hhd_tb_tasks.svh"
  `include "hhd_tb_tests.svh"

  // Lane gate checks. They probe the RTL's hierarchy, which a netlist does not have, so they are
  // compiled only with HHD_RTL_PROBES. Sign-off's runs leave it undefined and say so.
`ifdef HHD_RTL_PROBES
  `include "hhd_lane_check.svh"
`else
  task automatic lane_check_report();
    if (test_name inside {"idle", "lanes", "one_pipe"}) begin
      $display("lane gate checks skipped: built without HHD_RTL_PROBES");
    end
  endtask
`endif

  // Start from known bench state; the design starts from whatever state it has
  initial begin
    sb = new();
    sb.verbose = $test$plusargs("verbose");
    rst_core_n = 1'b0;
    test_mode = 1'b0;
    ahb_hresetn = 1'b0;
    rpt_ready = 1'b1;
    hready_blocked = 0;
    dig_valid = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      dig_key[pipe] = '0;
      dig_len[pipe] = '0;
    end
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    fabric_cycle = 0;
    fabric_reset_cycles = 0;
    ahb_busy = 0;
    ahb_start_now = 0;
    ahb_pipelined = 0;
    config_floor = -1;
    config_length = -1;
    for (int row = 0; row < ROWS; row++) begin
      config_seed[row] = '0;
    end
  end

  // Watchdog, later for the run that saturates counters and for the COMMIT sweep of the epoch run
  initial begin
    #25000;
    if (test_name == "saturate" || $test$plusargs("saturate")) begin
      #15000;
    end
    if (test_name == "epoch") begin
      #80000;
    end
    $display("ERROR: watchdog expired at core cycle %0d", sb.cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Each test runs in its own process, which keeps the simulator's build in parallel pieces
  string test_name;
  bit test_go;
  bit test_done;

  initial begin
    wait (test_go);
    if (test_name == "full_load") begin
      test_full_load();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "idle") begin
      test_idle();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "one_pipe") begin
      test_one_pipe();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "collide") begin
      test_collide();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "latency") begin
      test_latency();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "epoch") begin
      test_epoch();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "table") begin
      test_table();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ahb") begin
      test_ahb();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "mbist") begin
      test_mbist();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "lanes") begin
      test_lanes();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "saturate") begin
      test_saturate();
      test_done = 1;
    end
  end

  initial begin
    test_go = 0;
    test_done = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "full_load";
    end
    #0.1;
    $display("test %s, core clock %0.3f ns", test_name, core_period_ns);

    // Check the bench's hash against the zero vectors of the specification
    if (row_hash('0, '0, 0) != 22'h00CCCC || row_hash('0, '0, 1) != 22'h0066 || row_hash('0, '0, 2) != 22'h0099 ||
        row_hash('0, '0, 3) != 22'h0066) begin
      sb.error("the bench's hash disagrees with the zero vectors");
    end

    if (!(test_name inside {"full_load", "idle", "one_pipe", "collide", "latency", "epoch", "table", "backpressure",
                            "ahb", "core_reset", "fabric_reset", "mbist", "lanes", "saturate"})) begin
      sb.error($sformatf("unknown test %s", test_name));
      test_done = 1;
    end
    test_go = 1;
    wait (test_done);

    // +lanes appends the lane gate cases to the run
    if ($test$plusargs("lanes") && test_name != "lanes") begin
      $display("core cycle %0d: lane gate cases after the %s test", sb.cycle, test_name);
      lanes_sequence();
    end

    // +saturate appends the saturation test to the run
    if ($test$plusargs("saturate") && test_name != "saturate") begin
      test_saturate();
    end
    lane_check_report();
    $display("test %s finished at core cycle %0d: %0d digests, %0d report events, %0d errors", test_name, sb.cycle,
             sb.digests.size(), sb.events_total, sb.errors);
    if (sb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// Port and macro trace for the own checks

`timescale 1ns/1ps

module hhd_check_trace;

  int handle;
  string path;
  longint core_cycle;
  longint fabric_cycle;
  logic data_pending;
  logic rst_core_seen;
  logic hresetn_seen;
  longint finish_at;

  // Open the trace named by +port_trace=FILE
  initial begin
    handle = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    data_pending = 1'b0;
    rst_core_seen = 1'bx;
    hresetn_seen = 1'bx;
    if ($value$plusargs("port_trace=%s", path)) begin
      handle = $fopen(path, "w");
      if (handle == 0) begin
        $display("ERROR: cannot write the port trace %s", path);
        $finish;
      end
    end
    if (!$value$plusargs("finish_at=%d", finish_at)) begin
      finish_at = -1;
    end
  end

  // Record the digest links, credits, reset and report stream at each core edge
  always @(posedge hhd_tb.clk_core) begin
    core_cycle <= core_cycle + 1;
    if (handle != 0) begin
      if (hhd_tb.dut.rst_core_n !== rst_core_seen) begin
        $fwrite(handle, "R %0d %b\n", core_cycle, hhd_tb.dut.rst_core_n);
        rst_core_seen <= hhd_tb.dut.rst_core_n;
      end
      if (hhd_tb.dut.dig0_valid) begin
        $fwrite(handle, "D %0d 0 %h %h\n", core_cycle, hhd_tb.dut.dig0_key, hhd_tb.dut.dig0_len);
      end
      if (hhd_tb.dut.dig1_valid) begin
        $fwrite(handle, "D %0d 1 %h %h\n", core_cycle, hhd_tb.dut.dig1_key, hhd_tb.dut.dig1_len);
      end
      if (hhd_tb.dut.dig2_valid) begin
        $fwrite(handle, "D %0d 2 %h %h\n", core_cycle, hhd_tb.dut.dig2_key, hhd_tb.dut.dig2_len);
      end
      if (hhd_tb.dut.dig3_valid) begin
        $fwrite(handle, "D %0d 3 %h %h\n", core_cycle, hhd_tb.dut.dig3_key, hhd_tb.dut.dig3_len);
      end
      if ({hhd_tb.dut.dig3_credit, hhd_tb.dut.dig2_credit, hhd_tb.dut.dig1_credit, hhd_tb.dut.dig0_credit} != 4'b0000) begin
        $fwrite(handle, "C %0d %b%b%b%b\n", core_cycle, hhd_tb.dut.dig3_credit, hhd_tb.dut.dig2_credit,
                hhd_tb.dut.dig1_credit, hhd_tb.dut.dig0_credit);
      end
      if (hhd_tb.dut.rpt_valid && hhd_tb.dut.rpt_ready) begin
        $fwrite(handle, "E %0d %h\n", core_cycle, hhd_tb.dut.rpt_data);
      end
    end
  end

  // Record AHB address and data phases at each fabric edge
  always @(posedge hhd_tb.clk_fabric) begin
    fabric_cycle <= fabric_cycle + 1;
    if (handle != 0) begin
      if (hhd_tb.dut.ahb_hresetn !== hresetn_seen) begin
        $fwrite(handle, "H %0d %0d %b\n", core_cycle, fabric_cycle, hhd_tb.dut.ahb_hresetn);
        hresetn_seen <= hhd_tb.dut.ahb_hresetn;
      end
      if (!hhd_tb.dut.ahb_hresetn) begin
        data_pending <= 1'b0;
      end else begin
        if (data_pending && hhd_tb.dut.ahb_hready) begin
          $fwrite(handle, "W %0d %0d %h %b\n", core_cycle, fabric_cycle, hhd_tb.dut.ahb_hwdata, hhd_tb.dut.ahb_hresp);
        end
        if (hhd_tb.dut.ahb_hready) begin
          data_pending <= hhd_tb.dut.ahb_hsel && hhd_tb.dut.ahb_htrans[1];
          if (hhd_tb.dut.ahb_hsel && hhd_tb.dut.ahb_htrans[1]) begin
            $fwrite(handle, "A %0d %0d %h %b %0d\n", core_cycle, fabric_cycle, hhd_tb.dut.ahb_haddr,
                    hhd_tb.dut.ahb_hwrite, hhd_tb.dut.ahb_hsize);
          end
        end
      end
    end
  end

  // Record the times of the first two core edges, and end the run at +finish_at when it is given
  always @(posedge hhd_tb.clk_core) begin
    if (handle != 0 && core_cycle < 2) begin
      $fwrite(handle, "K %0d %0.3f\n", core_cycle, $realtime);
    end
    if (finish_at >= 0 && core_cycle == finish_at) begin
      if (handle != 0) begin
        $fwrite(handle, "END %0d %0d\n", core_cycle, fabric_cycle);
        $fclose(handle);
        handle = 0;
      end
      $finish;
    end
  end

  final begin
    if (handle != 0) begin
      $fwrite(handle, "END %0d %0d\n", core_cycle, fabric_cycle);
      $fclose(handle);
    end
  end

  bind fakeregfile_128x64 hhd_check_bank_probe probe (
    .rclk  (rclk),
    .wclk  (wclk),
    .ren_in(ren_in),
    .wen_in(wen_in)
  );

  bind fakeram7_64x256 hhd_check_table_probe probe (
    .clk  (clk),
    .ce_in(ce_in),
    .we_in(we_in)
  );

endmodule

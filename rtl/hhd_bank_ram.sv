// Bank macro wrapper with test access

module hhd_bank_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // functional ports
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,

  // test bus
  input  logic        test_active,
  input  logic        test_write,
  input  logic        test_read,
  input  logic        test_check,
  input  logic        test_data,
  input  logic        test_clear,
  input  logic [6:0]  test_addr,
  output logic        test_fail,
  output logic        test_busy
);

  logic        active_q;
  logic        write_q;
  logic        read_q;
  logic        check_q;
  logic        clear_q;
  logic        data_q;
  logic [6:0]  addr_q;

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic [63:0] macro_rdata;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        read_clk;
  logic        write_clk;

  logic        read_taken;
  logic        compare_issued;
  logic        compare_data_issued;
  logic        compare_due;
  logic        compare_data_due;
  logic        mismatch;

  // register the test bus on arrival
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      check_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      active_q <= test_active;
      write_q <= test_active && test_write;
      read_q <= test_active && test_read;
      check_q <= test_active && test_read && test_check;
      clear_q <= test_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (test_active) begin
      data_q <= test_data;
      addr_q <= test_addr;
    end
  end

  // select the macro owner
  assign macro_ren = active_q ? read_q : read_en;
  assign macro_raddr = active_q ? addr_q : read_addr;
  assign macro_wen = active_q ? write_q : write_en;
  assign macro_waddr = active_q ? addr_q : write_addr;
  assign macro_wdata = active_q ? {64{data_q}} : write_data;
  assign macro_wmask = active_q ? {64{1'b1}} : write_mask;

  // Gate each port's clock with its enable. The macro's Liberty charges every clock edge,
  // enabled or not, and both ports would otherwise see every edge of the bank clock.
  hhd_clock_gate read_gate (
    .clk        (clk),
    .enable     (macro_ren),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  hhd_clock_gate write_gate (
    .clk        (clk),
    .enable     (macro_wen),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  fakeregfile_128x64 macro (
    .rclk     (read_clk),
    .wclk     (write_clk),
    .ren_in   (macro_ren),
    .raddr_in (macro_raddr),
    .rdata_out(macro_rdata),
    .wen_in   (macro_wen),
    .waddr_in (macro_waddr),
    .wdata_in (macro_wdata),
    .wmask_in (macro_wmask)
  );

  // Capture the macro output before any logic. The register serves the
  // engine and the test compare alike.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= macro_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      read_data <= macro_rdata;
    end
  end

  // follow a checked read to its captured data
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_issued <= 1'b0;
      compare_due <= 1'b0;
    end else begin
      compare_issued <= active_q && check_q;
      compare_due <= compare_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (check_q) begin
      compare_data_issued <= data_q;
    end
    if (compare_issued) begin
      compare_data_due <= compare_data_issued;
    end
  end

  // compare and keep the sticky fail flag
  assign mismatch = compare_due && (read_data != {64{compare_data_due}});

  always_ff @(posedge clk) begin
    if (rst || clear_q) begin
      test_fail <= 1'b0;
    end else if (mismatch) begin
      test_fail <= 1'b1;
    end
  end

  // keep the bank clock running until the last compare lands
  assign test_busy = active_q || compare_issued || compare_due;

endmodule

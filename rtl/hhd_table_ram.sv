// Table memory wrapper

module hhd_table_ram (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,
  input  logic         test_active,
  input  logic         test_write,
  input  logic         test_read,
  input  logic         test_check,
  input  logic         test_data,
  input  logic         test_clear,
  input  logic [6:0]   test_addr,
  output logic         test_fail
);

  logic         test_active_q;
  logic         test_write_q;
  logic         test_read_q;
  logic         test_check_q;
  logic         test_data_q;
  logic         test_clear_q;
  logic [6:0]   test_addr_q;
  logic         test_bus_load;
  logic         test_in_range;
  logic         check_pending;
  logic         check_data;
  logic         mismatch_q;
  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_addr;
  logic [255:0] macro_write_data;

  // register the test bus on arrival
  assign test_bus_load = test_active | test_active_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      test_active_q <= 1'b0;
      test_write_q <= 1'b0;
      test_read_q <= 1'b0;
      test_check_q <= 1'b0;
      test_clear_q <= 1'b0;
    end else if (test_bus_load) begin
      test_active_q <= test_active;
      test_write_q <= test_write;
      test_read_q <= test_read;
      test_check_q <= test_check;
      test_clear_q <= test_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (test_bus_load) begin
      test_data_q <= test_data;
      test_addr_q <= test_addr;
    end
  end

  // select the macro inputs
  assign test_in_range = !test_addr_q[6];

  always_comb begin
    if (test_active_q) begin
      macro_enable = (test_write_q || test_read_q) && test_in_range;
      macro_write = test_write_q;
      macro_addr = test_addr_q[5:0];
      macro_write_data = {256{test_data_q}};
    end else begin
      macro_enable = enable;
      macro_write = write;
      macro_addr = addr;
      macro_write_data = write_data;
    end
  end

  fakeram7_64x256 macro (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (macro_write),
    .addr_in(macro_addr),
    .wd_in  (macro_write_data),
    .rd_out (read_data)
  );

  // compare test reads when the data returns
  always_ff @(posedge clk) begin
    if (rst) begin
      check_pending <= 1'b0;
      mismatch_q <= 1'b0;
    end else if (test_bus_load || check_pending || mismatch_q) begin
      check_pending <= test_active_q && test_read_q && !test_write_q && test_check_q && test_in_range;
      mismatch_q <= check_pending && (read_data != {256{check_data}});
    end
  end

  always_ff @(posedge clk) begin
    if (test_active_q && test_read_q) begin
      check_data <= test_data_q;
    end
  end

  // hold a failure until cleared
  always_ff @(posedge clk) begin
    if (rst) begin
      test_fail <= 1'b0;
    end else if (test_clear_q) begin
      test_fail <= 1'b0;
    end else if (mismatch_q) begin
      test_fail <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // functional enables only outside test
  always_ff @(posedge clk) begin
    if (!rst && test_active_q) begin
      assert (!enable)
        else $error("functional table access during test");
    end
  end
`endif

endmodule

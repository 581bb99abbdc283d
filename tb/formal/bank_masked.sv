// Bank with queue writes only in the cycles that commit them

module bank_masked
  import hhd_pkg::*;
(
  input  logic                                clk,
  input  logic                                row_clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [3:0]                          write_valid,
  input  logic [3:0][CTR_IDX_W-1:0]           write_counter,
  input  logic                                write_marker,
  input  logic [2:0]                          write_count,
  input  logic                                write_commit,
  input  logic [3:0]                          length_valid,
  input  logic [3:0][MLEN_W-1:0]              length_value,
  input  logic                                wake,
  output logic                                complete,
  output logic [3:0][CNT_W-7:0]               window,
  input  logic [2:0]                          release_count,
  input  logic                                mem_ready,
  input  logic                                test_active,
  input  logic                                test_write,
  input  logic                                test_read,
  input  logic                                test_check,
  input  logic                                test_data,
  input  logic                                test_clear,
  input  logic [6:0]                          test_addr,
  output logic                                test_fail,
  output logic                                busy,
  output logic                                active
);

  hhd_bank bank (
    .clk(clk), .row_clk(row_clk), .rst(rst), .scan_en(scan_en),
    .write_valid(write_valid & {4{write_commit}}), .write_counter(write_counter), .write_marker(write_marker),
    .write_count(write_count), .write_commit(write_commit), .length_valid(length_valid),
    .length_value(length_value), .wake(wake), .complete(complete), .window(window),
    .release_count(release_count), .mem_ready(mem_ready), .test_active(test_active), .test_write(test_write),
    .test_read(test_read), .test_check(test_check), .test_data(test_data), .test_clear(test_clear),
    .test_addr(test_addr), .test_fail(test_fail), .busy(busy), .active(active)
  );

endmodule

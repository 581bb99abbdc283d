// Crossbar and return around a pair of banks

// The pair is the miter of two banks on shared inputs. Its inputs follow what the crossbar and
// the return can do, and its outputs must agree wherever a unit reads them.
module bank_env (
  input logic clk, input logic row_clk, input logic rst, input logic scan_en,
  input logic [3:0] write_valid, input logic [31:0] write_counter, input logic write_marker,
  input logic [2:0] write_count, input logic write_commit, input logic [3:0] length_valid,
  input logic [63:0] length_value, input logic wake, input logic [2:0] release_count,
  input logic mem_ready, input logic test_active, input logic test_write, input logic test_read,
  input logic test_check, input logic test_data, input logic test_clear, input logic [6:0] test_addr
);
  logic gold_complete, gate_complete, gold_busy, gate_busy, gold_active, gate_active;
  logic gold_test_fail, gate_test_fail, gold_ren, gate_ren, gold_wen, gate_wen;
  logic [6:0] gold_raddr, gate_raddr, gold_waddr, gate_waddr;
  logic [63:0] gold_wbits, gate_wbits, gold_wmask, gate_wmask;
  logic [99:0] gold_window, gate_window;
  logic [1:0] head;

  // entries held, finished results not yet released, and the crossbar's tail column
  logic [4:0] used;
  logic [4:0] done;
  logic [1:0] tail;
  logic [3:0] pattern;


  miter pair (.in_clk(clk), .in_row_clk(row_clk), .in_rst(rst), .in_scan_en(scan_en), .in_write_valid(write_valid),
           .in_write_counter(write_counter), .in_write_marker(write_marker), .in_write_count(write_count),
           .in_write_commit(write_commit), .in_length_valid(length_valid), .in_length_value(length_value),
           .in_wake(wake), .in_release_count(release_count), .in_mem_ready(mem_ready),
           .in_test_active(test_active), .in_test_write(test_write), .in_test_read(test_read),
           .in_test_check(test_check), .in_test_data(test_data), .in_test_clear(test_clear),
           .in_test_addr(test_addr), .gold_complete(gold_complete), .gate_complete(gate_complete),
           .gold_busy(gold_busy), .gate_busy(gate_busy), .gold_active(gold_active), .gate_active(gate_active),
           .gold_test_fail(gold_test_fail), .gate_test_fail(gate_test_fail),
           .gold_window(gold_window), .gate_window(gate_window),
           .\gold_ram.macro.pins.ren (gold_ren), .\gate_ram.macro.pins.ren (gate_ren),
           .\gold_ram.macro.pins.raddr (gold_raddr), .\gate_ram.macro.pins.raddr (gate_raddr),
           .\gold_ram.macro.pins.wen (gold_wen), .\gate_ram.macro.pins.wen (gate_wen),
           .\gold_ram.macro.pins.waddr (gold_waddr), .\gate_ram.macro.pins.waddr (gate_waddr),
           .\gold_ram.macro.pins.wbits (gold_wbits), .\gate_ram.macro.pins.wbits (gate_wbits),
           .\gold_ram.macro.pins.wmask (gold_wmask), .\gate_ram.macro.pins.wmask (gate_wmask),);

  initial begin
    used = '0;
    done = '0;
    tail = '0;
    head = '0;
  end

  // a commit writes its entries in consecutive columns from the tail
  always_comb begin
    pattern = '0;
    for (int k = 0; k < 4; k++) begin
      if (k < int'(write_count)) begin
        pattern[2'(tail + 2'(k))] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      used <= '0;
      done <= '0;
      tail <= '0;
      head <= '0;
    end else begin
      head <= head + 2'(release_count);
      used <= used + (write_commit ? 5'(write_count) : 5'd0) - 5'(release_count);
      done <= done + 5'(gold_complete) - 5'(release_count);
      if (write_commit) begin
        tail <= tail + 2'(write_count);
      end
    end
  end

  // assume the crossbar and return protocol, check the outputs
  always_comb begin
    if (rst) begin
      assume (!write_commit && release_count == '0);
    end else begin
      assume (5'(release_count) <= done);
      if (write_commit) begin
        assume (write_count <= 3'd4 && 5'(write_count) <= 5'd12 - used);
        assume (write_valid == pattern);
      end
    end
    assert (gold_complete == gate_complete && gold_busy == gate_busy && gold_active == gate_active &&
            gold_test_fail == gate_test_fail && gold_ren == gate_ren && gold_raddr == gate_raddr &&
            gold_wen == gate_wen && gold_waddr == gate_waddr && gold_wbits == gate_wbits &&
            gold_wmask == gate_wmask);
    // the return reads a column only while its entry holds a finished result
    for (int c = 0; c < 4; c++) begin
      if (5'(2'(2'(c) - head)) < done) begin
        assert (gold_window[25*c +: 25] == gate_window[25*c +: 25]);
      end
    end
  end

endmodule

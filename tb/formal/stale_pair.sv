// Two banks whose queue writes differ outside the commits

// Both banks take the same inputs, except that the queue writes of each are free in every cycle
// without a commit. Inputs follow the crossbar and the return as in bank_env. The outputs must
// agree wherever a unit reads them, and the invariants below let induction close the proof.
module stale_pair
  import hhd_pkg::*;
(
  input logic clk, input logic row_clk, input logic rst, input logic scan_en,
  input logic [3:0] write_valid, input logic [3:0] stale_valid, input logic [3:0][CTR_IDX_W-1:0] write_counter,
  input logic write_marker, input logic [2:0] write_count, input logic write_commit, input logic [3:0] length_valid,
  input logic [3:0][MLEN_W-1:0] length_value, input logic wake, input logic [2:0] release_count,
  input logic mem_ready, input logic test_active, input logic test_write, input logic test_read,
  input logic test_check, input logic test_data, input logic test_clear, input logic [6:0] test_addr,
  input logic [63:0] read_word
);
  localparam int RING = 12;
  localparam int FIELD_TOP = ((CNT_W - 6 > CTR_IDX_W + MLEN_W) ? CNT_W - 6 : CTR_IDX_W + MLEN_W) - 1;

  logic gold_complete, gate_complete, gold_busy, gate_busy, gold_active, gate_active;
  logic gold_test_fail, gate_test_fail;
  logic [3:0][CNT_W-7:0] gold_window, gate_window;

  hhd_bank gold (
    .clk(clk), .row_clk(row_clk), .rst(rst), .scan_en(scan_en), .write_valid(write_valid),
    .write_counter(write_counter), .write_marker(write_marker), .write_count(write_count),
    .write_commit(write_commit), .length_valid(length_valid), .length_value(length_value), .wake(wake),
    .complete(gold_complete), .window(gold_window), .release_count(release_count), .mem_ready(mem_ready),
    .test_active(test_active), .test_write(test_write), .test_read(test_read), .test_check(test_check),
    .test_data(test_data), .test_clear(test_clear), .test_addr(test_addr), .test_fail(gold_test_fail),
    .busy(gold_busy), .active(gold_active)
  );

  hhd_bank gate (
    .clk(clk), .row_clk(row_clk), .rst(rst), .scan_en(scan_en),
    .write_valid(write_commit ? write_valid : stale_valid),
    .write_counter(write_counter), .write_marker(write_marker), .write_count(write_count),
    .write_commit(write_commit), .length_valid(length_valid), .length_value(length_value), .wake(wake),
    .complete(gate_complete), .window(gate_window), .release_count(release_count), .mem_ready(mem_ready),
    .test_active(test_active), .test_write(test_write), .test_read(test_read), .test_check(test_check),
    .test_data(test_data), .test_clear(test_clear), .test_addr(test_addr), .test_fail(gate_test_fail),
    .busy(gate_busy), .active(gate_active)
  );

  // entries held, finished results not yet released, and the crossbar's head and tail columns
  logic [4:0] used;
  logic [4:0] done;
  logic [1:0] tail;
  logic [1:0] head;
  logic [3:0] pattern;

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

  // ring positions of the gold bank
  function automatic bit held(input int position);
    return ((position + RING - int'(gold.head)) % RING) < int'(gold.used);
  endfunction

  logic [4:0] in_flight;
  assign in_flight = 5'(gold.stage_r_valid && !gold.stage_r_sweep) + 5'(gold.stage_a_valid && !gold.stage_a_sweep);

  always_comb begin
    // the crossbar and return protocol
    if (rst) begin
      assume (!write_commit && release_count == '0);
    end else begin
      assume (5'(release_count) <= done);
      if (write_commit) begin
        assume (write_count <= 3'd4 && 5'(write_count) <= 5'd12 - used);
        assume (write_valid == pattern);
      end
    end

    // outputs, and each column of the window while it holds a finished result
    assert (gold_complete == gate_complete && gold_busy == gate_busy && gold_active == gate_active &&
            gold_test_fail == gate_test_fail);
    assert (gold.ram.macro.pin_ren == gate.ram.macro.pin_ren && gold.ram.macro.pin_raddr == gate.ram.macro.pin_raddr &&
            gold.ram.macro.pin_wen == gate.ram.macro.pin_wen && gold.ram.macro.pin_waddr == gate.ram.macro.pin_waddr &&
            gold.ram.macro.pin_wbits == gate.ram.macro.pin_wbits &&
            gold.ram.macro.pin_wmask == gate.ram.macro.pin_wmask);
    for (int c = 0; c < 4; c++) begin
      if (5'(2'(2'(c) - head)) < done) begin
        assert (gold_window[c] == gate_window[c]);
      end
    end

`ifndef OUTPUTS_ONLY
    // the ring of the gold bank is consistent and matches the crossbar's and return's counts
    assert (gold.used <= 12 && gold.pending <= gold.used && gold.head < 12 && gold.tail < 12 &&
            gold.issue_position < 12 && gold.length_base < 12);
    assert (int'(gold.tail) == (int'(gold.head) + int'(gold.used)) % RING);
    assert (int'(gold.issue_position) == (int'(gold.tail) + RING - int'(gold.pending)) % RING);
    assert (used == gold.used && tail == gold.tail[1:0] && head == gold.head[1:0]);
    assert (int'(done) + int'(gold.pending) + int'(in_flight) == int'(gold.used));

    // the banks differ at most in the counter field and marker of entries outside the ring's used part,
    // and in the half of a sweep step, which a sweep does not read
    `include "stale_pair_state.svh"
    for (int p = 0; p < RING; p++) begin
      assert (gold.entry_field[p][FIELD_TOP:CTR_IDX_W] == gate.entry_field[p][FIELD_TOP:CTR_IDX_W]);
      if (held(p)) begin
        assert (gold.entry_field[p] == gate.entry_field[p] && gold.entry_marker[p] == gate.entry_marker[p]);
      end
    end
    assert (gold.stage_r_sweep || gold.stage_r_half == gate.stage_r_half);
    assert (gold.stage_a_sweep || gold.stage_a_half == gate.stage_a_half);
`endif
  end

endmodule

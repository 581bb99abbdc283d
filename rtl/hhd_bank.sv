// Counter bank: queue, read-modify-write engine and sweep

module hhd_bank
  import hhd_pkg::*;
#(
  localparam int COLUMNS = PIPES,
  localparam int LINES = (QDEPTH + COLUMNS - 1) / COLUMNS,
  localparam int RING = COLUMNS * LINES,
  localparam int POS_W = $clog2(RING),
  localparam int RING_SPAN = 2 ** POS_W,
  localparam int COLUMN_W = $clog2(COLUMNS),
  localparam int QCOUNT_W = $clog2(QDEPTH + 1),
  localparam int COUNT_W = $clog2(PIPES + 1),
  localparam int RESULT_W = CNT_W - 6
) (
  input  logic                                clk,
  input  logic                                row_clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // queue writes from the crossbar, one per column
  input  logic [COLUMNS-1:0]                  write_valid,
  input  logic [COLUMNS-1:0][CTR_IDX_W-1:0]   write_counter,
  input  logic                                write_marker,
  input  logic [COUNT_W-1:0]                  write_count,
  input  logic                                write_commit,
  input  logic [COLUMNS-1:0]                  length_valid,
  input  logic [COLUMNS-1:0][MLEN_W-1:0]      length_value,
  input  logic                                wake,

  // oldest results for the return, one per column
  output logic                                complete,
  output logic [COLUMNS-1:0][RESULT_W-1:0]    window,
  input  logic [COUNT_W-1:0]                  release_count,

  // control and test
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

  localparam int SWEEP_GAP = 16;
  localparam int WAIT_W = $clog2(SWEEP_GAP);
  localparam logic [WORD_W-1:0] LAST_WORD = {WORD_W{1'b1}};

  // An entry field holds the counter and the merged length until the engine
  // reads them, then the result until the return takes it.
  localparam int LENGTH_LSB = CTR_IDX_W;
  localparam int FIELD_W = (RESULT_W > CTR_IDX_W + MLEN_W) ? RESULT_W : CTR_IDX_W + MLEN_W;

  // advance a ring position with wrap-around
  function automatic logic [POS_W-1:0] advance(logic [POS_W-1:0] position, int step);
    int sum;
    sum = int'(position) + step;
    if (sum >= RING) begin
      sum = sum - RING;
    end
    return POS_W'(sum);
  endfunction

  // Each column holds every COLUMNS-th ring position, so any run of up to
  // COLUMNS positions has one in each column. COLUMNS is a power of two, so
  // the distance is taken in COLUMN_W bits, without a modulo.
  function automatic int column_offset(logic [POS_W-1:0] base, int column);
    logic [COLUMN_W-1:0] distance;
    distance = COLUMN_W'(column) - base[COLUMN_W-1:0];
    return int'(distance);
  endfunction

  logic                                  gate_enable;
  logic                                  bank_clk;

  logic [RING-1:0][FIELD_W-1:0]          entry_field;
  logic [RING-1:0]                       entry_marker;
  logic [RING_SPAN-1:0][FIELD_W-1:0]     entry_field_read;
  logic [RING_SPAN-1:0]                  entry_marker_read;

  logic [POS_W-1:0]                      tail;
  logic [POS_W-1:0]                      head;
  logic [POS_W-1:0]                      issue_position;
  logic [POS_W-1:0]                      length_base;
  logic [QCOUNT_W-1:0]                   used;
  logic [QCOUNT_W-1:0]                   free;
  logic [QCOUNT_W-1:0]                   pending;

  logic [COLUMNS-1:0]                    column_write;
  logic [COLUMNS-1:0][POS_W-1:0]         column_write_position;
  logic [COLUMNS-1:0][POS_W-1:0]         column_length_position;
  logic [COLUMNS-1:0]                    column_first;
  logic [RING-1:0]                       counter_load;
  logic [RING-1:0][CTR_IDX_W-1:0]        counter_next;
  logic [RING-1:0]                       marker_next;
  logic [RING-1:0]                       length_load;
  logic [RING-1:0][MLEN_W-1:0]           length_next;
  logic [RING-1:0]                       result_load;

  logic                                  epoch;
  logic                                  sweep_active;
  logic [WORD_W-1:0]                     sweep_word;
  logic [WAIT_W-1:0]                     sweep_wait;
  logic                                  sweep_force;

  logic                                  issue_sweep;
  logic                                  issue_entry;
  logic                                  issue_marker;
  logic                                  issue_request;
  logic [CTR_IDX_W-1:0]                  issue_counter;

  logic                                  read_en;
  logic [WORD_W-1:0]                     read_addr;
  logic [63:0]                           read_data;

  logic                                  stage_r_valid;
  logic                                  stage_r_request;
  logic                                  stage_r_sweep;
  logic                                  stage_r_marker;
  logic                                  stage_r_epoch;
  logic [WORD_W-1:0]                     stage_r_word;
  logic                                  stage_r_half;
  logic [POS_W-1:0]                      stage_r_position;

  logic                                  stage_a_valid;
  logic                                  stage_a_request;
  logic                                  stage_a_sweep;
  logic                                  stage_a_marker;
  logic                                  stage_a_epoch;
  logic [WORD_W-1:0]                     stage_a_word;
  logic                                  stage_a_half;
  logic [POS_W-1:0]                      stage_a_position;
  logic [MLEN_W-1:0]                     stage_a_length;
  logic                                  stage_a_match_recent;
  logic                                  stage_a_match_older;

  logic                                  recent_valid;
  logic [WORD_W-1:0]                     recent_word;
  logic [63:0]                           recent_data;
  logic [63:0]                           older_data;

  logic [63:0]                           operand;
  logic [31:0]                           operand_half;
  logic                                  counter_current;
  logic [CNT_W:0]                        counter_sum;
  logic [CNT_W-1:0]                      counter_updated;
  logic [31:0]                           updated_half;
  logic [1:0]                            stale;
  logic [63:0]                           swept_word;
  logic [63:0]                           updated_word;

  logic                                  write_en;
  logic [63:0]                           write_data;
  logic [63:0]                           write_mask;

  logic                                  test_busy;

  // open the bank gate a cycle ahead
  assign active = busy || test_active || test_busy || !mem_ready;

  always_ff @(posedge clk) begin
    gate_enable <= rst || wake || active;
  end

  hhd_clock_gate gate (
    .clk        (row_clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  // count queue occupancy
  assign free = QCOUNT_W'(QDEPTH) - used;
  assign busy = (used != '0) || stage_r_valid || stage_a_valid || recent_valid || sweep_active;

  // Find the ring position each column writes. The crossbar commits the
  // slot only when every bank has room, so an uncommitted write lands in a
  // free entry and is simply written again.
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_write_position[column] = advance(tail, column_offset(tail, column));
      column_length_position[column] = advance(length_base, column_offset(length_base, column));
      column_first[column] = (column_offset(tail, column) == 0);
      column_write[column] = write_valid[column] && (column_offset(tail, column) < int'(free));
    end
  end

  // route the column ports, the merged lengths a cycle after their entries
  always_comb begin
    counter_load = '0;
    counter_next = '0;
    marker_next = '0;
    length_load = '0;
    length_next = '0;
    result_load = '0;
    for (int position = 0; position < RING; position++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (position % COLUMNS == column) begin
          if (column_write[column] && (column_write_position[column] == POS_W'(position))) begin
            counter_load[position] = 1'b1;
            counter_next[position] = write_counter[column];
            marker_next[position] = write_marker && column_first[column];
          end
          if (length_valid[column] && (column_length_position[column] == POS_W'(position))) begin
            length_load[position] = 1'b1;
            length_next[position] = length_value[column];
          end
        end
      end
      result_load[position] = stage_a_valid && stage_a_request && (stage_a_position == POS_W'(position));
    end
  end

  // store requests, then results over them
  always_ff @(posedge bank_clk) begin
    for (int position = 0; position < RING; position++) begin
      if (counter_load[position]) begin
        entry_marker[position] <= marker_next[position];
      end
      if (result_load[position]) begin
        entry_field[position] <= FIELD_W'(counter_updated[CNT_W-1:6]);
      end else begin
        if (counter_load[position]) begin
          entry_field[position][CTR_IDX_W-1:0] <= counter_next[position];
        end
        if (length_load[position]) begin
          entry_field[position][LENGTH_LSB +: MLEN_W] <= length_next[position];
        end
      end
    end
  end

  // Read past the last entry as zeros. No position goes there, but an
  // undefined value would leave the equivalence proof without an answer.
  assign entry_field_read = (RING_SPAN * FIELD_W)'(entry_field);
  assign entry_marker_read = RING_SPAN'(entry_marker);

  // show the return the oldest entry of every column
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      window[column] = entry_field_read[advance(head, column_offset(head, column))][RESULT_W-1:0];
    end
  end

  // choose the next operation, a forced sweep step first
  assign sweep_force = (sweep_wait == WAIT_W'(SWEEP_GAP - 1));
  assign issue_sweep = sweep_active && (pending == '0 || sweep_force);
  assign issue_entry = (pending != '0) && !issue_sweep;
  assign issue_counter = entry_field_read[issue_position][CTR_IDX_W-1:0];
  assign issue_marker = issue_entry && entry_marker_read[issue_position];
  assign issue_request = issue_entry && !entry_marker_read[issue_position];

  assign read_en = issue_request || issue_sweep;
  assign read_addr = issue_sweep ? sweep_word : issue_counter[CTR_IDX_W-1:1];

  // move the queue pointers
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
      issue_position <= '0;
      used <= '0;
      pending <= '0;
    end else begin
      if (write_commit) begin
        tail <= advance(tail, int'(write_count));
      end
      head <= advance(head, int'(release_count));
      if (issue_entry) begin
        issue_position <= advance(issue_position, 1);
      end
      used <= used + (write_commit ? QCOUNT_W'(write_count) : '0) - QCOUNT_W'(release_count);
      pending <= pending + (write_commit ? QCOUNT_W'(write_count) : '0) - QCOUNT_W'(issue_entry);
    end
  end

  always_ff @(posedge bank_clk) begin
    if (write_commit) begin
      length_base <= tail;
    end
  end

  // Set the epoch when the engine takes a marker and restart the sweep,
  // which then runs in idle cycles and takes a forced cycle after 15 without
  // a step, so it ends within 2,048 cycles.
  always_ff @(posedge bank_clk) begin
    if (rst || !mem_ready) begin
      epoch <= 1'b0;
      sweep_active <= 1'b0;
      sweep_word <= '0;
      sweep_wait <= '0;
    end else if (issue_marker) begin
      epoch <= issue_counter[0];
      sweep_active <= 1'b1;
      sweep_word <= '0;
      sweep_wait <= '0;
    end else if (issue_sweep) begin
      sweep_active <= (sweep_word != LAST_WORD);
      sweep_word <= sweep_word + 1'b1;
      sweep_wait <= '0;
    end else if (sweep_active) begin
      sweep_wait <= sweep_wait + 1'b1;
    end
  end

  // hold the operation while the macro reads
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      stage_r_valid <= 1'b0;
    end else begin
      stage_r_valid <= issue_request || issue_sweep || issue_marker;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (issue_request || issue_sweep || issue_marker) begin
      stage_r_request <= issue_request;
      stage_r_sweep <= issue_sweep;
      stage_r_marker <= issue_marker;
      stage_r_epoch <= epoch;
      stage_r_word <= read_addr;
      stage_r_half <= issue_counter[0];
      stage_r_position <= issue_position;
    end
  end

  // Compare the word with the two operations ahead, whose writes the macro
  // read missed: the one now adding and the one that wrote last cycle.
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      stage_a_valid <= 1'b0;
    end else begin
      stage_a_valid <= stage_r_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (stage_r_valid) begin
      stage_a_request <= stage_r_request;
      stage_a_sweep <= stage_r_sweep;
      stage_a_marker <= stage_r_marker;
      stage_a_epoch <= stage_r_epoch;
      stage_a_word <= stage_r_word;
      stage_a_half <= stage_r_half;
      stage_a_position <= stage_r_position;
      stage_a_length <= entry_field_read[stage_r_position][LENGTH_LSB +: MLEN_W];
      stage_a_match_recent <= stage_a_valid && !stage_a_marker && (stage_a_word == stage_r_word);
      stage_a_match_older <= recent_valid && (recent_word == stage_r_word);
    end
  end

  // take the newest copy of the word
  always_comb begin
    if (stage_a_match_recent) begin
      operand = recent_data;
    end else if (stage_a_match_older) begin
      operand = older_data;
    end else begin
      operand = read_data;
    end
  end

  // Add with saturation. A stale tag counts as zero, which is chosen after
  // the adder so that the tag test stays off the carry path.
  assign operand_half = stage_a_half ? operand[63:32] : operand[31:0];
  assign counter_current = (operand_half[31] == stage_a_epoch);
  assign counter_sum = {1'b0, operand_half[CNT_W-1:0]} + (CNT_W + 1)'(stage_a_length);
  always_comb begin
    if (!counter_current) begin
      counter_updated = CNT_W'(stage_a_length);
    end else if (counter_sum[CNT_W]) begin
      counter_updated = {CNT_W{1'b1}};
    end else begin
      counter_updated = counter_sum[CNT_W-1:0];
    end
  end
  assign updated_half = {stage_a_epoch, counter_updated};

  // A sweep step clears every half whose tag is not the bank's epoch, also
  // one that an operation ahead has just written in the old epoch.
  assign stale[0] = (operand[31] != stage_a_epoch);
  assign stale[1] = (operand[63] != stage_a_epoch);
  assign swept_word[31:0] = stale[0] ? {stage_a_epoch, {CNT_W{1'b0}}} : operand[31:0];
  assign swept_word[63:32] = stale[1] ? {stage_a_epoch, {CNT_W{1'b0}}} : operand[63:32];
  assign updated_word = stage_a_half ? {updated_half, operand[31:0]} : {operand[63:32], updated_half};

  // write back only the changed halves
  assign write_en = stage_a_valid && (stage_a_request || (stage_a_sweep && (stale != 2'b00)));
  assign write_data = stage_a_sweep ? swept_word : {updated_half, updated_half};
  assign write_mask[31:0] = {32{stage_a_sweep ? stale[0] : !stage_a_half}};
  assign write_mask[63:32] = {32{stage_a_sweep ? stale[1] : stage_a_half}};

  // keep the last two words for the operations behind
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= stage_a_valid && !stage_a_marker;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (stage_a_valid && !stage_a_marker) begin
      recent_word <= stage_a_word;
      recent_data <= stage_a_sweep ? swept_word : updated_word;
    end
    if (recent_valid) begin
      older_data <= recent_data;
    end
  end

  // report finished entries to the return
  assign complete = stage_a_valid && (stage_a_request || stage_a_marker);

  hhd_bank_ram ram (
    .clk        (bank_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .write_en   (write_en),
    .write_addr (stage_a_word),
    .write_data (write_data),
    .write_mask (write_mask),
    .test_active(test_active),
    .test_write (test_write),
    .test_read  (test_read),
    .test_check (test_check),
    .test_data  (test_data),
    .test_clear (test_clear),
    .test_addr  (test_addr),
    .test_fail  (test_fail),
    .test_busy  (test_busy)
  );

`ifndef SYNTHESIS
  // Hold the checks off while rst is unknown. A four-state start leaves it unknown for the
  // first edges, and disable iff treats an unknown condition as false.

  // check that the macro runs only for a request or a sweep step
  macro_read_has_operation: assert property (@(posedge bank_clk) disable iff (rst !== 1'b0)
    read_en |-> ((pending != '0) || sweep_active));
  macro_read_tracked: assert property (@(posedge bank_clk) disable iff (rst !== 1'b0)
    read_en |=> (stage_r_valid && !stage_r_marker));
  macro_write_has_operation: assert property (@(posedge bank_clk) disable iff (rst !== 1'b0)
    write_en |-> (stage_a_valid && (stage_a_request || stage_a_sweep)));

  // check that a read beside a write of the same word takes the bypass, since
  // the two ports' clocks reach the macro in either order
  read_beside_write_bypassed: assert property (@(posedge bank_clk) disable iff (rst)
    $past(read_en && write_en && (read_addr == stage_a_word), 2) |-> (stage_a_match_recent || stage_a_match_older));

  // check the crossbar and return handshakes
  queue_room: assert property (@(posedge bank_clk) disable iff (rst !== 1'b0)
    write_commit |-> (QCOUNT_W'(write_count) <= free));
  queue_count: assert property (@(posedge bank_clk) disable iff (rst !== 1'b0)
    write_commit |-> (write_count == COUNT_W'($countones(write_valid))));
  release_held: assert property (@(posedge bank_clk) disable iff (rst !== 1'b0)
    QCOUNT_W'(release_count) <= used - pending);
`endif

endmodule

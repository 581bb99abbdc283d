// Bank unit testbench

module hhd_bank_tb;
  import hhd_pkg::*;

  localparam int COLUMNS = PIPES;
  localparam int COLUMN_W = $clog2(COLUMNS);
  localparam int RING = COLUMNS * ((QDEPTH + COLUMNS - 1) / COLUMNS);
  localparam int QCOUNT_W = $clog2(QDEPTH + 1);
  localparam int COUNT_W = $clog2(PIPES + 1);
  localparam int RESULT_W = CNT_W - 6;
  localparam int COUNTERS = 1 << CTR_IDX_W;
  localparam int WORDS = 1 << WORD_W;
  localparam longint MAX_VALUE = (64'd1 << CNT_W) - 1;
  localparam int SWEEP_LIMIT = 2048;

  // preset to all ones, so these counters start at the maximum in epoch 1
  localparam int SATURATED_WORD = 3;
  // used only by the directed sweep cases, both in the first word that a sweep visits
  localparam int BEFORE_COUNTER = 1;
  localparam int AFTER_COUNTER = 0;
  localparam int MARKER_SLOT = -1;

  logic                             clk;
  logic                             rst;
  logic [COLUMNS-1:0]               write_valid;
  logic [COLUMNS-1:0][CTR_IDX_W-1:0] write_counter;
  logic                             write_marker;
  logic [COUNT_W-1:0]               write_count;
  logic                             write_commit;
  logic [COLUMNS-1:0]               length_valid;
  logic [COLUMNS-1:0][MLEN_W-1:0]   length_value;
  logic                             wake;
  logic                             complete;
  logic [COLUMNS-1:0][RESULT_W-1:0] window;
  logic [COUNT_W-1:0]               release_count;
  logic                             mem_ready;
  logic                             test_active;
  logic                             test_write;
  logic                             test_read;
  logic                             test_check;
  logic                             test_data;
  logic                             test_clear;
  logic [6:0]                       test_addr;
  logic                             test_fail;
  logic                             busy;
  logic                             active;

  hhd_bank dut (
    .clk          (clk),
    .row_clk      (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .write_valid  (write_valid),
    .write_counter(write_counter),
    .write_marker (write_marker),
    .write_count  (write_count),
    .write_commit (write_commit),
    .length_valid (length_valid),
    .length_value (length_value),
    .wake         (wake),
    .complete     (complete),
    .window       (window),
    .release_count(release_count),
    .mem_ready    (mem_ready),
    .test_active  (test_active),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_check   (test_check),
    .test_data    (test_data),
    .test_clear   (test_clear),
    .test_addr    (test_addr),
    .test_fail    (test_fail),
    .busy         (busy),
    .active       (active)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // counter model, with a full epoch index so that tag aliasing shows
  longint model_value [COUNTERS];
  int     model_epoch [COUNTERS];
  int     epoch_index;

  // committed entries waiting for the return
  int     slot_sizes [$];
  int     entry_position [$];
  bit     entry_marker [$];
  longint entry_expected [$];
  int     entry_counter [$];

  // slot being offered and the one behind it
  bit     offer_valid;
  bit     offer_marker;
  int     offer_size;
  int     offer_counter [PIPES];
  int     offer_len [PIPES];
  bit     next_valid;
  bit     next_marker;
  int     next_size;
  int     next_counter [PIPES];
  int     next_len [PIPES];

  // what the crossbar and the return keep of the queue
  int     ring_tail;
  int     used;
  int     finished;

  // lengths owed for the last commit
  bit     owed_valid;
  int     owed_base;
  int     owed_size;
  int     owed_len [PIPES];

  // traffic shape
  int     offer_percent;
  int     hot_words;
  bit     marker_request;
  int     forced [$];

  int     errors;
  int     requests;
  int     markers;
  int     retired_entries;
  int     functional_reads;
  int     cycle;
  int     sweep_start;
  int     sweep_longest;
  int     gated_edges;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // count macro reads that the engine makes and edges of the bank clock
  always @(posedge dut.bank_clk) begin
    if (!rst && dut.ram.macro_ren && !dut.ram.active_q) begin
      functional_reads++;
    end
    gated_edges++;
  end

  // measure every sweep from start to end
  always @(posedge clk) begin
    cycle++;
    if (!rst && dut.issue_marker) begin
      sweep_start = cycle;
    end
    if (!rst && dut.sweep_active && dut.issue_sweep && (dut.sweep_word == 7'd127)) begin
      if (cycle - sweep_start > sweep_longest) begin
        sweep_longest = cycle - sweep_start;
      end
    end
  end

  function automatic longint counter_now(int counter);
    return (model_epoch[counter] == epoch_index) ? model_value[counter] : 0;
  endfunction

  task automatic make_next();
    int word;
    next_valid = 1'b0;
    if (marker_request) begin
      marker_request = 1'b0;
      next_valid = 1'b1;
      next_marker = 1'b1;
      next_size = 1;
      return;
    end
    if (forced.size() > 0) begin
      next_valid = 1'b1;
      next_size = 1;
      next_counter[0] = forced.pop_front();
      next_marker = (next_counter[0] == MARKER_SLOT);
      next_len[0] = 1000;
      return;
    end
    if ($urandom_range(99) >= offer_percent) begin
      return;
    end
    next_valid = 1'b1;
    next_marker = 1'b0;
    next_size = $urandom_range(PIPES, 1);
    for (int slot = 0; slot < next_size; slot++) begin
      if (hot_words > 0) begin
        // the preset word joins once epoch 1 makes its maximum current
        if (epoch_index > 0 && $urandom_range(3) == 0) begin
          word = SATURATED_WORD;
        end else begin
          word = 4 + $urandom_range(hot_words - 1);
        end
      end else begin
        word = 4 + $urandom_range(WORDS - 5);
      end
      next_counter[slot] = 2 * word + $urandom_range(1);
      case ($urandom_range(3))
        0: next_len[slot] = $urandom_range(63);
        1: next_len[slot] = (1 << LEN_W) - 1;
        default: next_len[slot] = $urandom_range((1 << LEN_W) - 1);
      endcase
    end
  endtask

  // drive one cycle of crossbar and return, at the falling edge
  task automatic drive_cycle();
    int size;
    int position;

    // return: release the oldest slot once all its entries are done
    release_count = '0;
    if (slot_sizes.size() > 0 && finished >= slot_sizes[0]) begin
      size = slot_sizes.pop_front();
      for (int slot = 0; slot < size; slot++) begin
        position = entry_position.pop_front();
        if (!entry_marker.pop_front()) begin
          if (window[position % COLUMNS] != RESULT_W'(entry_expected[0] >> 6)) begin
            fail($sformatf("counter %0d result %h, expected %h", entry_counter[0],
                           window[position % COLUMNS], RESULT_W'(entry_expected[0] >> 6)));
          end
          retired_entries++;
        end
        void'(entry_expected.pop_front());
        void'(entry_counter.pop_front());
      end
      release_count = COUNT_W'(size);
    end
    finished += int'(complete) - int'(release_count);
    used -= int'(release_count);

    // merged lengths for the entries committed last cycle
    length_valid = '0;
    length_value = '0;
    if (owed_valid) begin
      for (int slot = 0; slot < owed_size; slot++) begin
        length_valid[(owed_base + slot) % COLUMNS] = 1'b1;
        length_value[(owed_base + slot) % COLUMNS] = MLEN_W'(owed_len[slot]);
      end
    end
    owed_valid = 1'b0;

    // offer a slot, the same one again until it commits
    if (!offer_valid) begin
      offer_valid = next_valid;
      offer_marker = next_marker;
      offer_size = next_size;
      offer_counter = next_counter;
      offer_len = next_len;
      make_next();
    end
    write_valid = '0;
    write_counter = '0;
    write_marker = offer_valid && offer_marker;
    write_count = offer_valid ? COUNT_W'(offer_size) : '0;
    if (offer_valid) begin
      for (int slot = 0; slot < offer_size; slot++) begin
        position = (ring_tail + slot) % COLUMNS;
        write_valid[position] = 1'b1;
        write_counter[position] = offer_marker ? CTR_IDX_W'((epoch_index + 1) & 1) : CTR_IDX_W'(offer_counter[slot]);
      end
    end
    write_commit = offer_valid && (offer_size + used + int'(release_count) <= QDEPTH);
    wake = offer_valid || next_valid;

    // update the model in queue order
    if (write_commit) begin
      slot_sizes.push_back(offer_size);
      for (int slot = 0; slot < offer_size; slot++) begin
        position = (ring_tail + slot) % RING;
        entry_position.push_back(position);
        entry_marker.push_back(offer_marker);
        entry_counter.push_back(offer_marker ? MARKER_SLOT : offer_counter[slot]);
        if (offer_marker) begin
          epoch_index++;
          markers++;
          entry_expected.push_back(0);
        end else begin
          model_value[offer_counter[slot]] = counter_now(offer_counter[slot]) + longint'(offer_len[slot]);
          if (model_value[offer_counter[slot]] > MAX_VALUE) begin
            model_value[offer_counter[slot]] = MAX_VALUE;
          end
          model_epoch[offer_counter[slot]] = epoch_index;
          entry_expected.push_back(model_value[offer_counter[slot]]);
          requests++;
        end
      end
      if (!offer_marker) begin
        owed_valid = 1'b1;
        owed_base = ring_tail;
        owed_size = offer_size;
        owed_len = offer_len;
      end
      ring_tail = (ring_tail + offer_size) % RING;
      used += offer_size;
      offer_valid = 1'b0;
    end
  endtask

  task automatic run_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      drive_cycle();
    end
  endtask

  task automatic drain();
    int waited;
    offer_percent = 0;
    waited = 0;
    while ((offer_valid || next_valid || slot_sizes.size() > 0 || busy) && waited < 4000) begin
      run_cycles(1);
      waited++;
    end
    if (waited >= 4000) begin
      fail("bank did not drain");
    end
  endtask

  // one command on the test bus
  task automatic test_command(bit write, bit read, bit check, bit data, int address);
    @(negedge clk);
    test_write = write;
    test_read = read;
    test_check = check;
    test_data = data;
    test_addr = 7'(address);
  endtask

  task automatic test_start();
    @(negedge clk);
    test_active = 1'b1;
    test_write = 1'b0;
    test_read = 1'b0;
    test_check = 1'b0;
    test_clear = 1'b0;
  endtask

  task automatic test_stop();
    @(negedge clk);
    test_write = 1'b0;
    test_read = 1'b0;
    test_check = 1'b0;
    test_active = 1'b0;
  endtask

  task automatic check_memory();
    logic [63:0] word;
    logic [31:0] half;
    logic [31:0] expected;
    int counter;
    for (int address = 0; address < WORDS; address++) begin
      word = dut.ram.macro.mem[address];
      for (int side = 0; side < 2; side++) begin
        counter = 2 * address + side;
        half = (side == 1) ? word[63:32] : word[31:0];
        expected = {1'(epoch_index & 1), CNT_W'(counter_now(counter))};
        if (half !== expected) begin
          fail($sformatf("memory counter %0d holds %h, expected %h", counter, half, expected));
        end
      end
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    requests = 0;
    markers = 0;
    retired_entries = 0;
    functional_reads = 0;
    sweep_longest = 0;
    epoch_index = 0;
    offer_valid = 1'b0;
    next_valid = 1'b0;
    owed_valid = 1'b0;
    ring_tail = 0;
    used = 0;
    finished = 0;
    marker_request = 1'b0;
    offer_percent = 0;
    hot_words = 0;
    rst = 1'b1;
    mem_ready = 1'b0;
    wake = 1'b0;
    write_valid = '0;
    write_counter = '0;
    write_marker = 1'b0;
    write_count = '0;
    write_commit = 1'b0;
    length_valid = '0;
    length_value = '0;
    release_count = '0;
    test_active = 1'b0;
    test_write = 1'b0;
    test_read = 1'b0;
    test_check = 1'b0;
    test_data = 1'b0;
    test_clear = 1'b0;
    test_addr = '0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      model_value[counter] = 0;
      model_epoch[counter] = 0;
    end
    model_value[2 * SATURATED_WORD] = MAX_VALUE;
    model_value[2 * SATURATED_WORD + 1] = MAX_VALUE;
    model_epoch[2 * SATURATED_WORD] = 1;
    model_epoch[2 * SATURATED_WORD + 1] = 1;

    repeat (16) @(negedge clk);
    rst = 1'b0;

    // initialize the macro through the test bus
    $display("initializing the macro");
    test_start();
    for (int address = 0; address < WORDS; address++) begin
      test_command(1'b1, 1'b0, 1'b0, address == SATURATED_WORD, address);
    end
    test_stop();
    repeat (4) @(negedge clk);
    mem_ready = 1'b1;

    // back-to-back operations on a few words, with markers and sweeps
    $display("hot words with epoch changes");
    hot_words = 2;
    offer_percent = 70;
    run_cycles(400);
    for (int phase = 0; phase < 2; phase++) begin
      marker_request = 1'b1;
      run_cycles(2300);
    end

    // A count written just before a marker must not survive two epochs, and
    // one written just after it must survive the sweep step behind it.
    $display("requests around a marker, sweep step right behind");
    drain();
    forced = '{BEFORE_COUNTER, MARKER_SLOT, AFTER_COUNTER};
    run_cycles(300);
    drain();
    forced = '{AFTER_COUNTER, MARKER_SLOT};
    run_cycles(300);
    drain();
    forced = '{BEFORE_COUNTER};
    run_cycles(20);
    drain();

    // full queues across all words, so the sweep runs on forced steps
    $display("full load over all words");
    hot_words = 0;
    offer_percent = 100;
    run_cycles(200);
    for (int phase = 0; phase < 3; phase++) begin
      marker_request = 1'b1;
      run_cycles(2300);
    end
    drain();
    check_memory();

    // idle bank must stop its clock
    gated_edges = 0;
    run_cycles(50);
    if (gated_edges > 2) begin
      fail($sformatf("bank clock ran %0d edges while idle", gated_edges));
    end

    // every macro read belongs to a request or a sweep step
    if (functional_reads != requests + markers * WORDS) begin
      fail($sformatf("%0d macro reads for %0d requests and %0d sweeps", functional_reads, requests, markers));
    end
    if (sweep_longest > SWEEP_LIMIT) begin
      fail($sformatf("a sweep took %0d cycles", sweep_longest));
    end

    // march through the test bus, then a stuck bit
    $display("test bus compare and fail flag");
    mem_ready = 1'b0;
    test_start();
    for (int pattern = 1; pattern >= 0; pattern--) begin
      for (int address = 0; address < WORDS; address++) begin
        test_command(1'b1, 1'b0, 1'b0, 1'(pattern), address);
      end
      for (int address = 0; address < WORDS; address++) begin
        test_command(1'b0, 1'b1, 1'b1, 1'(pattern), address);
      end
    end
    test_command(1'b0, 1'b0, 1'b0, 1'b0, 0);
    repeat (4) @(negedge clk);
    if (test_fail) begin
      fail("fail flag set on a good macro");
    end
    test_command(1'b1, 1'b0, 1'b0, 1'b1, 77);
    test_command(1'b0, 1'b0, 1'b0, 1'b0, 0);
    @(negedge clk);
    dut.ram.macro.mem[77][40] = 1'b0;
    test_command(1'b0, 1'b1, 1'b1, 1'b1, 77);
    test_command(1'b0, 1'b0, 1'b0, 1'b0, 0);
    test_stop();
    repeat (4) @(negedge clk);
    if (!test_fail) begin
      fail("fail flag missed a stuck bit");
    end
    test_start();
    test_clear = 1'b1;
    @(negedge clk);
    test_clear = 1'b0;
    test_stop();
    repeat (4) @(negedge clk);
    if (test_fail) begin
      fail("fail flag did not clear");
    end

    $display("%0d requests, %0d markers, %0d results checked, longest sweep %0d cycles",
             requests, markers, retired_entries, sweep_longest);
    if (errors == 0 && retired_entries == requests && requests > 10000) begin
      $display("PASS hhd_bank_tb");
    end else begin
      $display("FAIL hhd_bank_tb (%0d errors)", errors);
    end
    $finish;
  end

endmodule

// Candidate table and report unit testbench

module hhd_table_tb;
  import hhd_pkg::*;

  localparam int SETS = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic mem_ready = 1'b0;

  logic              adm_valid;
  logic [KEY_W-1:0]  adm_key;
  logic [EST_W-1:0]  adm_estimate;
  logic [SET_W-1:0]  adm_set;
  logic              adm_epoch;
  logic              adm_conflict;
  logic              adm_take;
  logic              writing;
  logic [SET_W-1:0]  writing_set;
  logic              admit_wake = 1'b0;
  logic              epoch_pending = 1'b0;
  logic              epoch_take;
  logic              table_epoch;
  logic              collector_idle;

  logic [1:0]        event_valid;
  logic [1:0][127:0] event_data;
  logic              update_reserve;
  logic              update_commit;
  logic              update_ready;
  logic              epoch_event;
  logic [EPOCH_CNT_W-1:0] epoch_event_count;

  logic [31:0]       table_epoch_count;
  logic              readout_req = 1'b0;
  logic [SET_W-1:0]  readout_set = '0;
  logic [1:0]        readout_way = '0;
  logic [127:0]      readout_data;
  logic              readout_ack;
  logic              back_idle;

  logic              test_active = 1'b0;
  logic              test_write = 1'b0;
  logic              test_read = 1'b0;
  logic              test_check = 1'b0;
  logic              test_data = 1'b0;
  logic              test_clear = 1'b0;
  logic [6:0]        test_addr = '0;
  logic [1:0]        test_fail;

  logic              rpt_valid;
  logic [127:0]      rpt_data;
  logic              rpt_ready = 1'b1;

  always #5 clk = ~clk;

  hhd_table u_table (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .mem_ready        (mem_ready),
    .adm_valid        (adm_valid),
    .adm_key          (adm_key),
    .adm_estimate     (adm_estimate),
    .adm_set          (adm_set),
    .adm_epoch        (adm_epoch),
    .adm_conflict     (adm_conflict),
    .adm_take         (adm_take),
    .writing          (writing),
    .writing_set      (writing_set),
    .admit_wake       (admit_wake),
    .epoch_pending    (epoch_pending),
    .epoch_take       (epoch_take),
    .table_epoch      (table_epoch),
    .collector_idle   (collector_idle),
    .event_valid      (event_valid),
    .event_data       (event_data),
    .update_reserve   (update_reserve),
    .update_commit    (update_commit),
    .update_ready     (update_ready),
    .epoch_event      (epoch_event),
    .epoch_event_count(epoch_event_count),
    .table_epoch_count(table_epoch_count),
    .readout_req      (readout_req),
    .readout_set      (readout_set),
    .readout_way      (readout_way),
    .readout_data     (readout_data),
    .readout_ack      (readout_ack),
    .back_idle        (back_idle),
    .test_active      (test_active),
    .test_write       (test_write),
    .test_read        (test_read),
    .test_check       (test_check),
    .test_data        (test_data),
    .test_clear       (test_clear),
    .test_addr        (test_addr),
    .test_fail        (test_fail)
  );

  hhd_report u_report (
    .clk              (clk),
    .rst              (rst),
    .event_valid      (event_valid),
    .event_data       (event_data),
    .update_reserve   (update_reserve),
    .update_commit    (update_commit),
    .update_ready     (update_ready),
    .epoch_event      (epoch_event),
    .epoch_event_count(epoch_event_count),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data),
    .rpt_ready        (rpt_ready)
  );

  // reference model of the table
  logic [KEY_W-1:0] model_key [SETS][WAYS];
  logic [EST_W-1:0] model_estimate [SETS][WAYS];
  logic             model_epoch_bit [SETS][WAYS];
  logic             model_epoch;
  int               model_epoch_count;
  logic [127:0]     expected [$];
  int               errors = 0;
  int               cycle = 0;
  int               observed_events = 0;
  int               observed_epoch_events = 0;
  int               admissions_taken = 0;

  function automatic logic [127:0] epoch_word(input int count);
    return {1'b0, {EST_W{1'b0}}, {(KEY_W - 32){1'b0}}, 32'(count)};
  endfunction

  function automatic logic is_epoch_word(input logic [127:0] word);
    return !word[127] && word[126:104] == '0;
  endfunction

  function automatic logic model_valid(input int set, input int way);
    return model_epoch_bit[set][way] == model_epoch && model_estimate[set][way] != '0;
  endfunction

  task automatic model_clear();
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        model_key[s][w] = '0;
        model_estimate[s][w] = '0;
        model_epoch_bit[s][w] = 1'b0;
      end
    end
    model_epoch = 1'b0;
    model_epoch_count = 0;
  endtask

  // apply the decision rules to one admission
  task automatic model_admit(input logic [KEY_W-1:0] key, input logic [EST_W-1:0] estimate, input int set);
    int victim;
    victim = -1;
    for (int w = 0; w < WAYS; w++) begin
      if (victim < 0 && model_valid(set, w) && model_key[set][w] == key) begin
        model_estimate[set][w] = estimate;
        return;
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      if (victim < 0 && !model_valid(set, w) && model_key[set][w] == key) begin
        victim = w;
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      if (victim < 0 && !model_valid(set, w)) begin
        victim = w;
      end
    end
    if (victim < 0) begin
      victim = 0;
      for (int w = 1; w < WAYS; w++) begin
        if (model_estimate[set][w] < model_estimate[set][victim]) begin
          victim = w;
        end
      end
      if (estimate <= model_estimate[set][victim]) begin
        return;
      end
      expected.push_back({1'b0, model_estimate[set][victim], model_key[set][victim]});
    end
    expected.push_back({1'b1, estimate, key});
    model_key[set][victim] = key;
    model_estimate[set][victim] = estimate;
    model_epoch_bit[set][victim] = model_epoch;
  endtask

  task automatic model_sweep(input int set);
    for (int w = 0; w < WAYS; w++) begin
      if (model_epoch_bit[set][w] != model_epoch && model_estimate[set][w] != '0) begin
        model_estimate[set][w] = '0;
        model_epoch_bit[set][w] = model_epoch;
      end
    end
  endtask

  // admission source, staged a cycle ahead of adm_valid like the collector
  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic [EST_W-1:0] estimate;
    logic [SET_W-1:0] set;
    logic             epoch;
  } admission_t;

  admission_t offered [$];
  admission_t staged [$];
  logic       source_epoch = 1'b0;
  logic       offer_enable = 1'b1;

  assign adm_valid = offered.size() > 0 && offer_enable;
  assign adm_key = offered.size() > 0 ? offered[0].key : '0;
  assign adm_estimate = offered.size() > 0 ? offered[0].estimate : '0;
  assign adm_set = offered.size() > 0 ? offered[0].set : '0;
  assign adm_epoch = offered.size() > 0 ? offered[0].epoch : 1'b0;
  assign adm_conflict = writing && (writing_set == adm_set);
  assign collector_idle = offered.size() == 0 && staged.size() == 0 && !epoch_pending;

  logic take_seen = 1'b0;

  always @(negedge clk) begin
    if (take_seen) begin
      void'(offered.pop_front());
      take_seen = 1'b0;
    end
    while (staged.size() > 0) begin
      offered.push_back(staged.pop_front());
    end
    admit_wake <= offered.size() > 0 || epoch_pending;
  end

  // stage after the negedge bookkeeping so the wake leads adm_valid by a cycle
  task automatic stage(input logic [KEY_W-1:0] key, input logic [EST_W-1:0] estimate, input int set);
    admission_t entry;
    entry.key = key;
    entry.estimate = estimate;
    entry.set = SET_W'(set);
    entry.epoch = source_epoch;
    @(negedge clk);
    #1;
    staged.push_back(entry);
    admit_wake <= 1'b1;
  endtask

  task automatic offer(input logic [KEY_W-1:0] key, input logic [EST_W-1:0] estimate, input int set);
    stage(key, estimate, set);
  endtask

  // readout expectation, taken when the read issues
  logic [127:0] readout_expected;

  // follow the engine at every edge
  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (u_table.init_start) begin
        model_clear();
        expected.push_back(epoch_word(0));
      end
      if (adm_take) begin
        if (adm_epoch != model_epoch) begin
          $display("ERROR cycle %0d: admission of epoch %0d taken in epoch %0d", cycle, adm_epoch, model_epoch);
          errors++;
        end
        model_admit(adm_key, adm_estimate, int'(adm_set));
        admissions_taken++;
        take_seen = 1'b1;
      end
      if (u_table.sweep_issue) begin
        model_sweep(int'(u_table.sweep_set));
      end
      if (u_table.readout_issue) begin
        readout_expected = model_valid(int'(readout_set), int'(readout_way)) ?
                           {model_epoch_bit[readout_set][readout_way], model_estimate[readout_set][readout_way],
                            model_key[readout_set][readout_way]} : '0;
      end
      if (epoch_take) begin
        model_epoch = !model_epoch;
        model_epoch_count++;
        expected.push_back(epoch_word(model_epoch_count));
        epoch_pending <= 1'b0;
      end
      if (adm_valid && !u_table.gate_enable) begin
        $display("ERROR cycle %0d: admission offered while the engine clock is shut", cycle);
        errors++;
      end
    end
  end

  // check the report stream in order, letting waiting epoch events merge
  logic         held_valid = 1'b0;
  logic [127:0] held_data;

  always @(posedge clk) begin
    if (!rst) begin
      if (held_valid && (!rpt_valid || rpt_data != held_data)) begin
        $display("ERROR cycle %0d: report event changed while not taken", cycle);
        errors++;
      end
      held_valid = rpt_valid && !rpt_ready;
      held_data = rpt_data;
      if (rpt_valid && rpt_ready) begin
        observed_events++;
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected event %h", cycle, rpt_data);
          errors++;
        end else if (is_epoch_word(rpt_data)) begin
          observed_epoch_events++;
          while (expected.size() > 1 && is_epoch_word(expected[0]) && is_epoch_word(expected[1]) &&
                 expected[0] != rpt_data) begin
            void'(expected.pop_front());
          end
          if (expected[0] != rpt_data) begin
            $display("ERROR cycle %0d: event %h, expected %h", cycle, rpt_data, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end else begin
          if (expected[0] != rpt_data) begin
            $display("ERROR cycle %0d: event %h, expected %h", cycle, rpt_data, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end
      end
    end
  end

  // report back pressure patterns
  int ready_mode = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= ($urandom_range(0, 99) < 50);
      2: rpt_ready <= ($urandom_range(0, 99) < 10);
      default: rpt_ready <= 1'b0;
    endcase
  end

  // initialize the macros through the test bus
  task automatic initialize();
    mem_ready <= 1'b0;
    @(negedge clk);
    test_active <= 1'b1;
    for (int a = 0; a < 128; a++) begin
      @(negedge clk);
      test_write <= 1'b1;
      test_data <= 1'b0;
      test_addr <= 7'(a);
    end
    @(negedge clk);
    test_write <= 1'b0;
    repeat (3) @(negedge clk);
    test_active <= 1'b0;
    repeat (2) @(negedge clk);
    mem_ready <= 1'b1;
    repeat (3) @(negedge clk);
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((offered.size() != 0 || staged.size() != 0 || !back_idle || expected.size() != 0) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      $display("ERROR: drain timed out, %0d offered, %0d expected", offered.size(), expected.size());
      errors++;
    end
  endtask

  task automatic wait_offers_taken();
    while (offered.size() != 0 || staged.size() != 0) begin
      @(negedge clk);
    end
  endtask

  // request an epoch change as a marker would
  task automatic change_epoch();
    wait_offers_taken();
    @(negedge clk);
    epoch_pending <= 1'b1;
    source_epoch = !source_epoch;
  endtask

  task automatic wait_epoch_taken();
    while (epoch_pending) begin
      @(negedge clk);
    end
  endtask

  task automatic readout_check(input int set, input int way);
    @(negedge clk);
    readout_set <= SET_W'(set);
    readout_way <= 2'(way);
    readout_req <= 1'b1;
    while (!readout_ack) begin
      @(negedge clk);
    end
    if (readout_data != readout_expected) begin
      $display("ERROR: readout set %0d way %0d gave %h, expected %h", set, way, readout_data, readout_expected);
      errors++;
    end
    readout_req <= 1'b0;
    @(negedge clk);
    while (readout_ack) begin
      @(negedge clk);
    end
  endtask

  // compare every way with the model; stale ways count as empty with their key
  task automatic compare_macros();
    int mismatches;
    mismatches = 0;
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        logic [255:0] word;
        logic [127:0] way;
        logic         hw_valid;
        word = (w < 2) ? u_table.g_ram[0].ram.macro.mem[s] : u_table.g_ram[1].ram.macro.mem[s];
        way = word[(w % 2) * 128 +: 128];
        hw_valid = way[127] == model_epoch && way[126:104] != '0;
        if (hw_valid != model_valid(s, w) || way[103:0] != model_key[s][w] ||
            (hw_valid && way[126:104] != model_estimate[s][w])) begin
          if (mismatches < 8) begin
            $display("ERROR: set %0d way %0d holds %h, model key %h estimate %h epoch %0d", s, w, way,
                     model_key[s][w], model_estimate[s][w], model_epoch_bit[s][w]);
          end
          mismatches++;
        end
      end
    end
    errors += mismatches;
    $display("  compared %0d ways, %0d mismatches", SETS * WAYS, mismatches);
  endtask

  function automatic logic [KEY_W-1:0] pool_key(input int set, input int index);
    return {24'h5ee5, 16'(set), 32'(index * 2654435761), 32'(index)};
  endfunction

  // random admissions over a few sets with keys from a small pool
  task automatic random_phase(input int count, input int sets, input int keys, input int estimate_max);
    for (int n = 0; n < count; n++) begin
      int set;
      set = $urandom_range(0, sets - 1);
      offer(pool_key(set, $urandom_range(0, keys - 1)), EST_W'($urandom_range(1, estimate_max)), set);
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 3)) @(negedge clk);
      end
      if ($urandom_range(0, 199) == 0 && !readout_req) begin
        wait_offers_taken();
        readout_check(set, $urandom_range(0, 3));
      end
    end
  endtask

  // main sequence
  initial begin
    int take_start;
    int take_cycles;
    int write_cycle;
    int valid_cycle;
    int merged_before;

    model_clear();
    repeat (20) @(negedge clk);
    rst <= 1'b0;
    $display("hhd_table_tb: initialize");
    initialize();
    wait_drained();

    // fill, hit, replace and refuse in one set, back to back
    $display("hhd_table_tb: directed set 5");
    offer(pool_key(5, 0), 23'd100, 5);
    offer(pool_key(5, 1), 23'd200, 5);
    offer(pool_key(5, 2), 23'd50, 5);
    offer(pool_key(5, 3), 23'd300, 5);
    offer(pool_key(5, 0), 23'd150, 5);
    offer(pool_key(5, 4), 23'd60, 5);
    offer(pool_key(5, 5), 23'd20, 5);
    offer(pool_key(5, 6), 23'd60, 5);
    offer(pool_key(5, 7), 23'd61, 5);
    wait_drained();
    readout_check(5, 0);
    readout_check(5, 2);
    readout_check(6, 1);
    compare_macros();

    // latency from way write to rpt_valid with an empty buffer
    $display("hhd_table_tb: latency");
    write_cycle = -1;
    valid_cycle = -1;
    offer(pool_key(9, 0), 23'd1000, 9);
    for (int n = 0; n < 40 && valid_cycle < 0; n++) begin
      @(negedge clk);
      if (u_table.ram_enable[0] && u_table.ram_write[0] && write_cycle < 0) begin
        write_cycle = n;
      end
      if (rpt_valid && valid_cycle < 0) begin
        valid_cycle = n;
      end
    end
    $display("  way write in cycle %0d, rpt_valid from cycle %0d", write_cycle, valid_cycle);
    if (valid_cycle - write_cycle != 2) begin
      $display("ERROR: event latency %0d cycles, expected 2", valid_cycle - write_cycle);
      errors++;
    end
    wait_drained();

    // admission rate over distinct sets
    $display("hhd_table_tb: rate");
    take_start = admissions_taken;
    take_cycles = cycle;
    for (int n = 0; n < 256; n++) begin
      stage(pool_key(n % SETS, 100 + n), EST_W'(1000 + n), n % SETS);
    end
    wait_offers_taken();
    take_cycles = cycle - take_cycles;
    $display("  %0d admissions in %0d cycles", admissions_taken - take_start, take_cycles);
    if (take_cycles > 2 * 256 + 8) begin
      $display("ERROR: table below one admission every two cycles");
      errors++;
    end
    wait_drained();

    // the same rate when every admission evicts a valid way
    $display("hhd_table_tb: rate with evictions");
    take_start = admissions_taken;
    take_cycles = cycle;
    merged_before = observed_events;
    for (int n = 0; n < 256; n++) begin
      stage(pool_key(n % SETS, 1000 + n), EST_W'(5000 + n), n % SETS);
    end
    wait_offers_taken();
    take_cycles = cycle - take_cycles;
    wait_drained();
    $display("  %0d admissions in %0d cycles, %0d events", admissions_taken - take_start, take_cycles,
             observed_events - merged_before);
    if (take_cycles > 2 * 256 + 8 || observed_events - merged_before != 2 * 256) begin
      $display("ERROR: evicting admissions below one every two cycles");
      errors++;
    end

    // pairs of different sets and same-set neighbours mixed
    $display("hhd_table_tb: pairs and same-set neighbours");
    for (int n = 0; n < 400; n++) begin
      int set;
      set = (n % 3 == 0) ? 12 : 13 + (n % 2);
      stage(pool_key(set, $urandom_range(0, 9)), EST_W'($urandom_range(1, 40)), set);
    end
    wait_drained();
    compare_macros();

    // random traffic with back pressure
    $display("hhd_table_tb: random with back pressure");
    ready_mode = 1;
    random_phase(1500, 8, 12, 30);
    ready_mode = 2;
    random_phase(800, 8, 12, 1000);
    ready_mode = 1;
    random_phase(800, 64, 6, 1 << 22);
    ready_mode = 0;
    wait_drained();
    compare_macros();

    // epoch changes with traffic in flight and admissions of the next epoch waiting
    $display("hhd_table_tb: epoch changes");
    ready_mode = 1;
    for (int e = 0; e < 4; e++) begin
      random_phase(300, 8, 10, 50);
      change_epoch();
      offer(pool_key(3, 1), 23'd7, 3);
      offer(pool_key(2, 2), 23'd9, 2);
      wait_epoch_taken();
    end
    random_phase(400, 8, 10, 50);
    ready_mode = 0;
    wait_drained();
    compare_macros();

    // two epoch changes while the first event waits in the buffer
    $display("hhd_table_tb: epoch event waiting in the buffer");
    ready_mode = 3;
    for (int n = 0; n < 6; n++) begin
      offer(pool_key(20 + n, 0), 23'd500, 20 + n);
    end
    wait_offers_taken();
    repeat (4) @(negedge clk);
    merged_before = observed_epoch_events;
    change_epoch();
    wait_epoch_taken();
    change_epoch();
    wait_epoch_taken();
    offer(pool_key(30, 0), 23'd500, 30);
    repeat (20) @(negedge clk);
    if (u_table.adm_take || offered.size() == 0) begin
      $display("ERROR: update started while an epoch event waited");
      errors++;
    end
    ready_mode = 0;
    wait_drained();
    if (observed_epoch_events - merged_before != 1) begin
      $display("ERROR: %0d epoch events for two waiting changes, expected one", observed_epoch_events - merged_before);
      errors++;
    end

    // an epoch event held in the output register stays, the next uses the kept entry
    $display("hhd_table_tb: epoch event held in the output register");
    ready_mode = 3;
    repeat (4) @(negedge clk);
    merged_before = observed_epoch_events;
    change_epoch();
    wait_epoch_taken();
    repeat (4) @(negedge clk);
    change_epoch();
    wait_epoch_taken();
    repeat (4) @(negedge clk);
    ready_mode = 0;
    wait_drained();
    if (observed_epoch_events - merged_before != 2) begin
      $display("ERROR: %0d epoch events, expected two", observed_epoch_events - merged_before);
      errors++;
    end

    // stale keys come back after the sweep
    $display("hhd_table_tb: sweep and returning keys");
    ready_mode = 1;
    random_phase(600, 8, 10, 50);
    change_epoch();
    wait_epoch_taken();
    random_phase(600, 8, 10, 50);
    ready_mode = 0;
    wait_drained();
    compare_macros();

    // memory test through the test bus, then initialize again
    $display("hhd_table_tb: test bus");
    wait_drained();
    mem_ready <= 1'b0;
    repeat (3) @(negedge clk);
    test_active <= 1'b1;
    test_clear <= 1'b1;
    @(negedge clk);
    test_clear <= 1'b0;
    for (int a = 0; a < 64; a++) begin
      @(negedge clk);
      test_write <= 1'b1;
      test_data <= 1'b1;
      test_addr <= 7'(a);
    end
    @(negedge clk);
    test_write <= 1'b1;
    test_data <= 1'b0;
    test_addr <= 7'(64 + 5);
    for (int a = 0; a < 64; a++) begin
      @(negedge clk);
      test_write <= 1'b0;
      test_read <= 1'b1;
      test_check <= 1'b1;
      test_data <= 1'b1;
      test_addr <= 7'(a);
    end
    @(negedge clk);
    test_read <= 1'b0;
    test_check <= 1'b0;
    repeat (6) @(negedge clk);
    if (test_fail != 2'b00) begin
      $display("ERROR: test fail %b after reading back the written pattern", test_fail);
      errors++;
    end
    test_read <= 1'b1;
    test_check <= 1'b1;
    test_data <= 1'b0;
    test_addr <= 7'(5);
    write_cycle = 0;
    for (int n = 1; n <= 8 && test_fail != 2'b11; n++) begin
      @(negedge clk);
      test_read <= 1'b0;
      test_check <= 1'b0;
      write_cycle = n;
    end
    $display("  fail flags %b after %0d cycles", test_fail, write_cycle);
    if (test_fail != 2'b11 || write_cycle > 4) begin
      $display("ERROR: mismatch not flagged within 4 cycles");
      errors++;
    end
    test_clear <= 1'b1;
    @(negedge clk);
    test_clear <= 1'b0;
    repeat (2) @(negedge clk);
    if (test_fail != 2'b00) begin
      $display("ERROR: test fail %b not cleared", test_fail);
      errors++;
    end
    test_active <= 1'b0;
    repeat (2) @(negedge clk);

    $display("hhd_table_tb: initialize again");
    initialize();
    source_epoch = 1'b0;
    wait_drained();
    if (table_epoch_count != 0 || table_epoch != 1'b0) begin
      $display("ERROR: epoch count %0d after initialization", table_epoch_count);
      errors++;
    end
    ready_mode = 1;
    random_phase(300, 8, 10, 50);
    ready_mode = 0;
    wait_drained();
    compare_macros();

    $display("hhd_table_tb: %0d admissions, %0d events, %0d epoch events", admissions_taken, observed_events,
             observed_epoch_events);
    if (errors == 0) begin
      $display("PASS hhd_table_tb");
    end else begin
      $display("FAIL hhd_table_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL hhd_table_tb: timeout");
    $finish;
  end

endmodule

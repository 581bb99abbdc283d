// Row unit testbench

module hhd_row_tb;
  import hhd_pkg::*;

  localparam int COUNTERS = 1 << CTR_IDX_W;
  localparam int WORDS = 1 << WORD_W;
  localparam longint MAX_VALUE = (64'd1 << CNT_W) - 1;
  localparam longint MAX_ESTIMATE = (64'd1 << EST_W) - 1;

  // cycles from the launch decision to the row input, so that three slots
  // still arrive after the stall rises
  localparam int LAUNCH_DELAY = 3;

  logic                             clk;
  logic                             rst;
  logic                             slot_valid;
  logic                             slot_marker;
  logic                             slot_epoch;
  logic [PIPES-1:0]                 lane_valid;
  logic [PIPES-1:0][2:0]            lane_bank;
  logic [PIPES-1:0][CTR_IDX_W-1:0]  lane_counter;
  logic [PIPES-1:0][LEN_W-1:0]      lane_len;
  logic                             row_wake;
  logic [PIPES-1:0]                 lane_wake;
  logic                             row_stall;
  logic                             ret_valid;
  logic                             ret_marker;
  logic                             ret_epoch;
  logic [PIPES-1:0]                 ret_lane_valid;
  logic [PIPES-1:0][EST_W-1:0]      ret_value;
  logic [PIPES-1:0]                 ret_above;
  logic                             ret_wake;
  logic [EST_W-1:0]                 cfg_floor;
  logic                             mem_ready;
  logic                             test_active;
  logic                             test_write;
  logic                             test_read;
  logic                             test_check;
  logic                             test_data;
  logic                             test_clear;
  logic [6:0]                       test_addr;
  logic [BANKS-1:0]                 test_fail;
  logic                             row_idle;

  hhd_row dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .slot_valid    (slot_valid),
    .slot_marker   (slot_marker),
    .slot_epoch    (slot_epoch),
    .lane_valid    (lane_valid),
    .lane_bank     (lane_bank),
    .lane_counter  (lane_counter),
    .lane_len      (lane_len),
    .row_wake      (row_wake),
    .lane_wake     (lane_wake),
    .row_stall     (row_stall),
    .ret_valid     (ret_valid),
    .ret_marker    (ret_marker),
    .ret_epoch     (ret_epoch),
    .ret_lane_valid(ret_lane_valid),
    .ret_value     (ret_value),
    .ret_above     (ret_above),
    .ret_wake      (ret_wake),
    .cfg_floor     (cfg_floor),
    .mem_ready     (mem_ready),
    .test_active   (test_active),
    .test_write    (test_write),
    .test_read     (test_read),
    .test_check    (test_check),
    .test_data     (test_data),
    .test_clear    (test_clear),
    .test_addr     (test_addr),
    .test_fail     (test_fail),
    .row_idle      (row_idle)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  typedef struct packed {
    logic                            valid;
    logic                            marker;
    logic                            epoch;
    logic [PIPES-1:0]                lane_valid;
    logic [PIPES-1:0][2:0]           bank;
    logic [PIPES-1:0][CTR_IDX_W-1:0] counter;
    logic [PIPES-1:0][LEN_W-1:0]     len;
  } slot_t;

  typedef struct packed {
    logic                            marker;
    logic                            epoch;
    logic [PIPES-1:0]                lane_valid;
    logic [PIPES-1:0][EST_W-1:0]     value;
  } expect_t;

  // counter model with a full epoch index, so that tag aliasing shows
  longint  model_value [BANKS][COUNTERS];
  int      model_epoch [BANKS][COUNTERS];
  int      epoch_index;

  slot_t   in_flight [LAUNCH_DELAY];
  expect_t expected [$];

  // traffic shape
  int      launch_percent;
  bit      collide;
  bit      window_on;
  bit      marker_request;
  int      window_count;
  bit      retired_pulse [2];

  int      errors;
  int      cycle;
  int      launched;
  int      retired;
  int      merged_lanes;
  int      stall_cycles;
  int      late_slots;
  int      late_peak;
  bit      last_stall;
  bit      last_ret_wake;
  int      row_edges;

  logic [63:0] snapshot [BANKS][WORDS];
  logic        snapshot_take;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge dut.row_clk) begin
    row_edges++;
  end

  // copy every bank macro for the final check
  for (genvar bank = 0; bank < BANKS; bank++) begin : peek
    always @(posedge snapshot_take) begin
      for (int address = 0; address < WORDS; address++) begin
        snapshot[bank][address] = dut.banks[bank].bank_unit.ram.macro.mem[address];
      end
    end
  end

  function automatic longint counter_now(int bank, int counter);
    return (model_epoch[bank][counter] == epoch_index) ? model_value[bank][counter] : 0;
  endfunction

  function automatic logic [EST_W-1:0] estimate_of(longint value);
    longint shifted;
    shifted = value >> 6;
    return (shifted > MAX_ESTIMATE) ? EST_W'(MAX_ESTIMATE) : EST_W'(shifted);
  endfunction

  // make a slot and apply it to the model in dispatch order
  task automatic make_slot(output slot_t slot);
    expect_t outcome;
    int      hash;
    longint  total;
    bit      done [PIPES];

    slot = '0;
    slot.valid = 1'b1;
    outcome = '0;
    if (marker_request) begin
      marker_request = 1'b0;
      epoch_index++;
      slot.marker = 1'b1;
      slot.epoch = 1'(epoch_index & 1);
      outcome.marker = 1'b1;
      outcome.epoch = slot.epoch;
      expected.push_back(outcome);
      return;
    end

    slot.epoch = 1'(epoch_index & 1);
    for (int lane = 0; lane < PIPES; lane++) begin
      if (collide) begin
        slot.lane_valid[lane] = ($urandom_range(9) != 0);
        slot.bank[lane] = 3'($urandom_range(1));
        slot.counter[lane] = CTR_IDX_W'($urandom_range(5));
      end else begin
        hash = int'($urandom_range(65535));
        slot.lane_valid[lane] = 1'b1;
        slot.bank[lane] = 3'((((hash >> 8) & 255) * BANKS) >> 8);
        slot.counter[lane] = CTR_IDX_W'(hash & 255);
      end
      case ($urandom_range(3))
        0: slot.len[lane] = LEN_W'($urandom_range(63));
        1: slot.len[lane] = {LEN_W{1'b1}};
        default: slot.len[lane] = LEN_W'($urandom_range((1 << LEN_W) - 1));
      endcase
    end

    // lanes on one counter share one update and one result
    outcome.epoch = slot.epoch;
    outcome.lane_valid = slot.lane_valid;
    for (int lane = 0; lane < PIPES; lane++) begin
      done[lane] = 1'b0;
    end
    for (int lane = 0; lane < PIPES; lane++) begin
      if (slot.lane_valid[lane] && !done[lane]) begin
        total = counter_now(int'(slot.bank[lane]), int'(slot.counter[lane]));
        for (int other = lane; other < PIPES; other++) begin
          if (slot.lane_valid[other] && slot.bank[other] == slot.bank[lane] &&
              slot.counter[other] == slot.counter[lane]) begin
            total += longint'(slot.len[other]);
            if (other != lane) begin
              merged_lanes++;
            end
          end
        end
        if (total > MAX_VALUE) begin
          total = MAX_VALUE;
        end
        model_value[slot.bank[lane]][slot.counter[lane]] = total;
        model_epoch[slot.bank[lane]][slot.counter[lane]] = epoch_index;
        for (int other = lane; other < PIPES; other++) begin
          if (slot.lane_valid[other] && slot.bank[other] == slot.bank[lane] &&
              slot.counter[other] == slot.counter[lane]) begin
            done[other] = 1'b1;
            outcome.value[other] = estimate_of(total);
          end
        end
      end
    end
    expected.push_back(outcome);
  endtask

  // check the collector side, then launch and move the slots in flight
  task automatic drive_cycle();
    expect_t want;
    slot_t   slot;
    bit      launch;

    if (ret_valid != last_ret_wake) begin
      fail("ret_wake did not lead ret_valid by one cycle");
    end
    last_ret_wake = ret_wake;

    if (ret_valid) begin
      if (expected.size() == 0) begin
        fail("slot retired that was never sent");
      end else begin
        want = expected.pop_front();
        retired++;
        if (ret_marker != want.marker || ret_epoch != want.epoch || ret_lane_valid != want.lane_valid) begin
          fail($sformatf("slot %0d marker %b epoch %b lanes %b, expected %b %b %b", retired, ret_marker,
                         ret_epoch, ret_lane_valid, want.marker, want.epoch, want.lane_valid));
        end
        for (int lane = 0; lane < PIPES; lane++) begin
          if (want.lane_valid[lane]) begin
            if (ret_value[lane] != want.value[lane]) begin
              fail($sformatf("slot %0d lane %0d value %h, expected %h", retired, lane, ret_value[lane],
                             want.value[lane]));
            end
            if (ret_above[lane] != (want.value[lane] > cfg_floor)) begin
              fail($sformatf("slot %0d lane %0d above flag %b", retired, lane, ret_above[lane]));
            end
          end else if (ret_above[lane]) begin
            fail($sformatf("slot %0d lane %0d above flag on an empty lane", retired, lane));
          end
        end
      end
    end

    // window count as the front keeps it, a retirement pulse later
    if (retired_pulse[1]) begin
      window_count--;
    end
    retired_pulse[1] = retired_pulse[0];
    retired_pulse[0] = ret_valid;

    launch = !row_stall && (!window_on || window_count < WINDOW) &&
             (marker_request || $urandom_range(99) < launch_percent);
    slot = '0;
    if (launch) begin
      make_slot(slot);
      launched++;
      window_count++;
    end

    slot_valid = in_flight[LAUNCH_DELAY - 1].valid;
    slot_marker = in_flight[LAUNCH_DELAY - 1].marker;
    slot_epoch = in_flight[LAUNCH_DELAY - 1].epoch;
    lane_valid = in_flight[LAUNCH_DELAY - 1].lane_valid;
    lane_bank = in_flight[LAUNCH_DELAY - 1].bank;
    lane_counter = in_flight[LAUNCH_DELAY - 1].counter;
    lane_len = in_flight[LAUNCH_DELAY - 1].len;
    for (int stage = LAUNCH_DELAY - 1; stage > 0; stage--) begin
      in_flight[stage] = in_flight[stage - 1];
    end
    in_flight[0] = slot;
    row_wake = in_flight[LAUNCH_DELAY - 1].valid;
    lane_wake = in_flight[LAUNCH_DELAY - 1].valid ? in_flight[LAUNCH_DELAY - 1].lane_valid : '0;

    // count slots that still arrive after the stall rises
    if (row_stall) begin
      stall_cycles++;
      if (!last_stall) begin
        late_slots = 0;
      end
      if (slot_valid) begin
        late_slots++;
      end
      if (late_slots > late_peak) begin
        late_peak = late_slots;
      end
    end
    last_stall = row_stall;
  endtask

  task automatic run_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      cycle++;
      drive_cycle();
    end
  endtask

  task automatic drain();
    int waited;
    launch_percent = 0;
    waited = 0;
    while ((expected.size() > 0 || !row_idle) && waited < 5000) begin
      run_cycles(1);
      waited++;
    end
    run_cycles(4);
    if (waited >= 5000) begin
      fail($sformatf("row did not drain, %0d slots outstanding", expected.size()));
    end
  endtask

  task automatic test_command(bit write, bit read, bit check, bit data, int address);
    @(negedge clk);
    cycle++;
    test_write = write;
    test_read = read;
    test_check = check;
    test_data = data;
    test_addr = 7'(address);
  endtask

  // zero every bank through the test bus, as after reset and after a memory test
  task automatic initialize();
    mem_ready = 1'b0;
    @(negedge clk);
    test_active = 1'b1;
    test_clear = 1'b1;
    for (int address = 0; address < WORDS; address++) begin
      test_command(1'b1, 1'b0, 1'b0, 1'b0, address);
      test_clear = 1'b0;
    end
    test_command(1'b0, 1'b0, 1'b0, 1'b0, 0);
    test_active = 1'b0;
    repeat (4) @(negedge clk);
    mem_ready = 1'b1;
  endtask

  task automatic check_memory();
    logic [31:0] half;
    logic [31:0] want;
    snapshot_take = 1'b1;
    @(negedge clk);
    snapshot_take = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        half = counter[0] ? snapshot[bank][counter / 2][63:32] : snapshot[bank][counter / 2][31:0];
        want = {1'(epoch_index & 1), CNT_W'(counter_now(bank, counter))};
        if (half !== want) begin
          fail($sformatf("bank %0d counter %0d holds %h, expected %h", bank, counter, half, want));
        end
      end
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    launched = 0;
    retired = 0;
    merged_lanes = 0;
    stall_cycles = 0;
    late_slots = 0;
    late_peak = 0;
    last_stall = 1'b0;
    last_ret_wake = 1'b0;
    epoch_index = 0;
    window_count = 0;
    retired_pulse[0] = 1'b0;
    retired_pulse[1] = 1'b0;
    launch_percent = 0;
    collide = 1'b0;
    window_on = 1'b1;
    marker_request = 1'b0;
    snapshot_take = 1'b0;
    for (int stage = 0; stage < LAUNCH_DELAY; stage++) begin
      in_flight[stage] = '0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        model_value[bank][counter] = 0;
        model_epoch[bank][counter] = 0;
      end
    end
    rst = 1'b1;
    mem_ready = 1'b0;
    cfg_floor = EST_W'(1024);
    slot_valid = 1'b0;
    slot_marker = 1'b0;
    slot_epoch = 1'b0;
    lane_valid = '0;
    lane_bank = '0;
    lane_counter = '0;
    lane_len = '0;
    row_wake = 1'b0;
    lane_wake = '0;
    test_active = 1'b0;
    test_write = 1'b0;
    test_read = 1'b0;
    test_check = 1'b0;
    test_data = 1'b0;
    test_clear = 1'b0;
    test_addr = '0;

    repeat (16) @(negedge clk);
    rst = 1'b0;

    $display("initializing the banks");
    initialize();

    // few counters in two banks: merges, full queues and stalls
    $display("colliding slots with epoch changes");
    collide = 1'b1;
    window_on = 1'b0;
    launch_percent = 100;
    run_cycles(600);
    marker_request = 1'b1;
    run_cycles(2200);
    marker_request = 1'b1;
    run_cycles(2200);
    drain();

    // uniform keys at full rate inside the window, measured
    $display("uniform slots at full rate");
    collide = 1'b0;
    window_on = 1'b1;
    launch_percent = 100;
    run_cycles(500);
    begin
      int first_retired;
      int first_cycle;
      first_retired = retired;
      first_cycle = cycle;
      run_cycles(4000);
      $display("sustained %0.3f digests per cycle in one row (W %0d, D %0d)",
               real'(PIPES * (retired - first_retired)) / real'(cycle - first_cycle), WINDOW, QDEPTH);
    end
    marker_request = 1'b1;
    run_cycles(2200);

    // a light load, with a floor change while the row is idle
    $display("light load across an epoch change");
    drain();
    cfg_floor = EST_W'(5);
    run_cycles(20);
    launch_percent = 20;
    run_cycles(300);
    marker_request = 1'b1;
    run_cycles(2200);
    drain();
    check_memory();

    // the row clock stops while idle
    row_edges = 0;
    run_cycles(50);
    if (row_edges > 2) begin
      fail($sformatf("row clock ran %0d edges while idle", row_edges));
    end

    // leave the banks in epoch 1 before the memory test
    launch_percent = 20;
    marker_request = 1'b1;
    run_cycles(400);
    drain();

    // each bank reports its own fail flag
    $display("test bus fail flags");
    mem_ready = 1'b0;
    @(negedge clk);
    test_active = 1'b1;
    test_command(1'b1, 1'b0, 1'b0, 1'b1, 9);
    test_command(1'b0, 1'b0, 1'b0, 1'b0, 0);
    @(negedge clk);
    dut.banks[2].bank_unit.ram.macro.mem[9][3] = 1'b0;
    test_command(1'b0, 1'b1, 1'b1, 1'b1, 9);
    test_command(1'b0, 1'b0, 1'b0, 1'b0, 0);
    test_active = 1'b0;
    repeat (4) @(negedge clk);
    if (test_fail != BANKS'(1 << 2)) begin
      fail($sformatf("fail flags %b after a stuck bit in bank 2", test_fail));
    end

    // After the test the memories are zeroed again and epochs restart at 0,
    // so every bank must have left epoch 1.
    $display("traffic after a memory test");
    initialize();
    if (test_fail != '0) begin
      fail($sformatf("fail flags %b after a clear", test_fail));
    end
    epoch_index = (epoch_index | 1) + 1;
    collide = 1'b1;
    window_on = 1'b1;
    launch_percent = 60;
    run_cycles(500);
    marker_request = 1'b1;
    run_cycles(2200);
    drain();
    check_memory();

    if (late_peak > LAUNCH_DELAY) begin
      fail($sformatf("%0d slots arrived after the stall rose", late_peak));
    end
    $display("%0d slots launched, %0d retired, %0d merged lanes, %0d stall cycles, %0d slots after a stall",
             launched, retired, merged_lanes, stall_cycles, late_peak);
    if (errors == 0 && retired == launched && merged_lanes > 100 && stall_cycles > 100 && late_peak == LAUNCH_DELAY) begin
      $display("PASS hhd_row_tb");
    end else begin
      $display("FAIL hhd_row_tb (%0d errors)", errors);
    end
    $finish;
  end

endmodule

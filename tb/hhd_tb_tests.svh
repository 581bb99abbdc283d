// Test sequences

logic [KEY_W-1:0] config_seed [ROWS];
int config_floor;
longint config_length;

// Release the fabric, program it while the core is still in reset, then release the core
task automatic start_up();
  logic [31:0] value;
  int guard;

  repeat (6) @(negedge clk_fabric);
  ahb_hresetn = 1'b1;
  if (config_floor >= 0) begin
    set_floor(config_floor);
  end
  if (config_length >= 0) begin
    set_epoch_length(config_length);
  end
  for (int row = 0; row < ROWS; row++) begin
    if (config_seed[row] != 0) begin
      set_seed(row, config_seed[row]);
    end
  end
  wait_until_cycle(24);
  release_core();
  check_initial_credits(1'b1);
  reg_read(REG_DROP_COUNT, value);
  if (value != 0) begin
    sb.error($sformatf("DROP_COUNT reads %0d after initialization", value));
  end
  sb.drop_count_seen = int'(value);
endtask

task automatic release_core();
  @(negedge clk_core);
  #(core_period_ns * 0.2);
  core_reset_release();
endtask

task automatic check_initial_credits(input bit check_window);
  int guard;
  int first;
  bit complete;

  guard = 0;
  while (sb.core_initializing && guard < 4000) begin
    @(posedge clk_core);
    guard++;
  end
  if (sb.core_initializing) begin
    sb.error("no credit and no report event after reset release");
    return;
  end
  guard = 0;
  do begin
    @(posedge clk_core);
    guard++;
    complete = 1;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (sb.pulses[pipe] < INITIAL_CREDITS) begin
        complete = 0;
      end
    end
  end while (!complete && guard < 200);
  if (!complete) begin
    sb.error($sformatf("initial credits incomplete: %0d/%0d/%0d/%0d", sb.pulses[0], sb.pulses[1], sb.pulses[2],
                       sb.pulses[3]));
    return;
  end

  // Eight consecutive pulses, all pipes together
  first = sb.pulse_time[0][0];
  if (check_window && (first - sb.reset_released_at < 128 || first - sb.reset_released_at > 257)) begin
    sb.error($sformatf("first credit %0d cycles after reset release", first - sb.reset_released_at));
  end
  for (int pipe = 0; pipe < PIPES; pipe++) begin
    for (int n = 0; n < INITIAL_CREDITS; n++) begin
      if (sb.pulse_time[pipe][n] != first + n) begin
        sb.error($sformatf("initial credit %0d of pipe %0d at cycle %0d, expected %0d", n, pipe,
                           sb.pulse_time[pipe][n], first + n));
      end
    end
  end
endtask

function automatic void random_seeds();
  for (int row = 0; row < ROWS; row++) begin
    config_seed[row] = random_key();
  end
endfunction

// Raise the other rows of a key so that the given row decides its estimate
task automatic preload_other_rows(input logic [KEY_W-1:0] key, input int row);
  for (int other = 0; other < ROWS; other++) begin
    if (other != row) begin
      send_one($urandom_range(PIPES - 1), sb.collider(key, other, 1'b0), 16383);
      wait_cycles(3);
    end
  end
endtask

// Full load: four senders send whenever they hold a credit
task automatic test_full_load();
  int window_start;
  int window_end;
  int sent_start;
  int sent_end;
  real rate;

  random_seeds();
  config_floor = 200;
  start_up();
  sb.sender_delay_min = 1;
  sb.sender_delay_max = 1;

  $display("core cycle %0d: full load on four pipes", sb.cycle);
  sb.traffic(4'b1111, 100, 0, 16383);
  window_start = sb.cycle + 300;
  window_end = sb.cycle + 3000;
  wait_until_cycle(window_start);
  sent_start = sb.total_sent();
  wait_until_cycle(window_end);
  sent_end = sb.total_sent();
  sb.traffic_off();
  rate = real'(sent_end - sent_start) / real'(window_end - window_start);
  drain();

  $display("core cycle %0d: %0d digests, %0d admits, %0d evicts", sb.cycle, sb.total_sent(), sb.admits_total,
           sb.evicts_total);
  if (sb.admits_total == 0 || sb.evicts_total == 0) begin
    sb.error("the full load made no replacements, so the table checks saw nothing");
  end
  $display("FIGURE digests_per_cycle %0.3f", rate);
endtask

// Idle: no digests, epochs turning over
task automatic test_idle();
  logic [31:0] value;
  int first;
  int started;

  config_length = EPOCH_LENGTH_MIN;
  start_up();
  first = sb.init_done_at;
  $display("core cycle %0d: idle through an epoch change", sb.cycle);
  wait_until_cycle(first + EPOCH_LENGTH_MIN + 300);
  drain();

  if (sb.epoch_events_total != 2) begin
    sb.error($sformatf("%0d epoch events seen, expected 2 (initialization and one change)", sb.epoch_events_total));
  end else begin
    started = sb.epoch_start_of[sb.model_epoch];
    if (sb.epoch_event_cycle[1] - started > 60 || sb.epoch_event_cycle[1] - started < -20) begin
      sb.error($sformatf("epoch event at core cycle %0d, epoch started near %0d", sb.epoch_event_cycle[1], started));
    end
  end
  if (sb.events_total != sb.epoch_events_total) begin
    sb.error("report events other than epoch events while idle");
  end
  reg_expect(REG_EPOCH_COUNT, INIT_EPOCH_COUNT + 1, "EPOCH_COUNT");
  read_status(value);
  if (value[STATUS_EPOCH_BIT] != 1 || !value[STATUS_CORE_READY]) begin
    sb.error($sformatf("STATUS reads %h after an epoch change", value));
  end
endtask

// One pipe at full rate
task automatic test_one_pipe();
  int window_start;
  int window_end;
  int sent_start;
  real rate;

  random_seeds();
  config_floor = 200;
  start_up();
  sb.sender_delay_min = 1;
  sb.sender_delay_max = 1;
  $display("core cycle %0d: full rate on pipe 0", sb.cycle);
  sb.traffic(4'b0001, 100, 0, 16383);
  window_start = sb.cycle + 200;
  window_end = sb.cycle + 2000;
  wait_until_cycle(window_start);
  sent_start = sb.total_sent();
  wait_until_cycle(window_end);
  rate = real'(sb.total_sent() - sent_start) / real'(window_end - window_start);
  sb.traffic_off();
  drain();
  $display("core cycle %0d: %0d digests, %0d admits", sb.cycle, sb.total_sent(), sb.admits_total);
  if (rate < 0.95) begin
    sb.error($sformatf("one pipe alone sustains only %0.3f digests per cycle", rate));
  end
  $display("FIGURE one_pipe_digests_per_cycle %0.3f", rate);
endtask

// Fresh key in a given bank of a row
function automatic logic [KEY_W-1:0] key_in_bank(input int row, input int bank);
  logic [KEY_W-1:0] key;

  for (int tries = 0; tries < 200000; tries++) begin
    key = random_key();
    if ((sb.global_counter(key, sb.model_epoch, row) % COUNTERS) / 256 == bank && sb.key_fresh(key, sb.model_epoch)) begin
      sb.mark_avoided(key, sb.model_epoch);
      return key;
    end
  end
  sb.error("bench: no fresh key in the bank found");
  return key;
endfunction

// Merging of requests to one counter
task automatic test_collide();
  logic [KEY_W-1:0] first;
  logic [KEY_W-1:0] second;
  logic [KEY_W-1:0] keys [PIPES];
  int set;
  int way;
  int row;
  int bank;
  int pipe_a;
  int pipe_b;

  random_seeds();
  config_floor = 8;
  start_up();

  // Same key on all four pipes in one slot
  $display("core cycle %0d: one key on four pipes", sb.cycle);
  first = sb.fresh_key(-1);
  for (int pipe = 0; pipe < PIPES; pipe++) begin
    sb.slot_key[pipe] = first;
    sb.slot_len[pipe] = $urandom_range(3000, 500);
  end
  send_slot(4'b1111, 1'b1);
  wait_cycles(30);

  // Same key on two pipes beside two other keys
  first = sb.fresh_key(-1);
  sb.slot_key[0] = first;
  sb.slot_key[2] = first;
  sb.slot_key[1] = sb.fresh_key(-1);
  sb.slot_key[3] = sb.fresh_key(-1);
  for (int pipe = 0; pipe < PIPES; pipe++) begin
    sb.slot_len[pipe] = $urandom_range(3000, 700);
  end
  send_slot(4'b1111, 1'b1);
  wait_cycles(30);

  // Two keys meeting in one row, for every row
  for (row = 0; row < ROWS; row++) begin
    $display("core cycle %0d: two keys meet in row %0d", sb.cycle, row);
    first = sb.fresh_key(-1);
    second = sb.collider(first, row, 1'b0);
    preload_other_rows(first, row);
    preload_other_rows(second, row);
    wait_cycles(20);
    pipe_a = $urandom_range(PIPES - 1);
    pipe_b = (pipe_a + $urandom_range(PIPES - 1, 1)) % PIPES;
    sb.slot_key[pipe_a] = first;
    sb.slot_len[pipe_a] = $urandom_range(6000, 2000);
    sb.slot_key[pipe_b] = second;
    sb.slot_len[pipe_b] = $urandom_range(6000, 2000);
    send_slot((PIPES'(1) << pipe_a) | (PIPES'(1) << pipe_b), 1'b1);
    wait_cycles(30);
  end

  // Four keys on one counter
  row = $urandom_range(ROWS - 1);
  $display("core cycle %0d: four keys meet in row %0d", sb.cycle, row);
  keys[0] = sb.fresh_key(-1);
  for (int pipe = 1; pipe < PIPES; pipe++) begin
    keys[pipe] = sb.collider(keys[0], row, 1'b0);
  end
  for (int pipe = 0; pipe < PIPES; pipe++) begin
    preload_other_rows(keys[pipe], row);
  end
  wait_cycles(20);
  for (int pipe = 0; pipe < PIPES; pipe++) begin
    sb.slot_key[pipe] = keys[pipe];
    sb.slot_len[pipe] = $urandom_range(3500, 1000);
  end
  send_slot(4'b1111, 1'b1);
  wait_cycles(30);

  // Two pipes share a key and two others meet it in one row
  row = $urandom_range(ROWS - 1);
  keys[0] = sb.fresh_key(-1);
  keys[2] = sb.collider(keys[0], row, 1'b0);
  keys[3] = sb.collider(keys[0], row, 1'b0);
  preload_other_rows(keys[0], row);
  preload_other_rows(keys[2], row);
  preload_other_rows(keys[3], row);
  wait_cycles(20);
  sb.slot_key[0] = keys[0];
  sb.slot_key[1] = keys[0];
  sb.slot_key[2] = keys[2];
  sb.slot_key[3] = keys[3];
  for (int pipe = 0; pipe < PIPES; pipe++) begin
    sb.slot_len[pipe] = $urandom_range(3500, 1000);
  end
  send_slot(4'b1111, 1'b1);
  wait_cycles(30);

  // Four keys in one bank of a row, on different counters
  row = $urandom_range(ROWS - 1);
  $display("core cycle %0d: four counters of one bank in row %0d", sb.cycle, row);
  keys[0] = sb.fresh_key(-1);
  bank = (sb.global_counter(keys[0], sb.model_epoch, row) % COUNTERS) / 256;
  for (int pipe = 1; pipe < PIPES; pipe++) begin
    do begin
      keys[pipe] = random_key();
    end while ((sb.global_counter(keys[pipe], sb.model_epoch, row) % COUNTERS) / 256 != bank ||
               !sb.key_fresh(keys[pipe], sb.model_epoch));
    sb.mark_avoided(keys[pipe], sb.model_epoch);
  end
  for (int pipe = 0; pipe < PIPES; pipe++) begin
    sb.slot_key[pipe] = keys[pipe];
    sb.slot_len[pipe] = $urandom_range(4000, 700);
  end
  send_slot(4'b1111, 1'b1);
  wait_cycles(30);

  // Back to back on one counter and on the other half of its word
  row = $urandom_range(ROWS - 1);
  $display("core cycle %0d: back-to-back updates of one word in row %0d", sb.cycle, row);
  keys[0] = sb.fresh_key(-1);
  keys[1] = sb.collider(keys[0], row, 1'b0);
  keys[2] = sb.collider(keys[0], row, 1'b1);
  keys[3] = sb.collider(keys[0], row, 1'b0);
  for (int pipe = 1; pipe < PIPES; pipe++) begin
    preload_other_rows(keys[pipe], row);
  end
  preload_other_rows(keys[0], row);
  wait_cycles(20);
  send_one(0, keys[0], 3000);
  send_one(1, keys[1], 2000);
  send_one(2, keys[2], 2500);
  send_one(3, keys[3], 1500);
  send_one(0, keys[0], 1800);
  send_one(2, keys[2], 900);
  wait_cycles(40);

  // Twenty requests on one counter of every bank fill each queue position, then a probe that the row decides
  for (row = 0; row < ROWS; row++) begin
    $display("core cycle %0d: twenty updates of one counter in each bank of row %0d", sb.cycle, row);
    for (bank = 0; bank < BANKS; bank++) begin
      keys[0] = key_in_bank(row, bank);
      for (int n = 0; n < 20; n++) begin
        send_one(n % PIPES, sb.collider(keys[0], row, 1'b0), 64 * sb.core_floor);
      end
      preload_other_rows(keys[0], row);
      wait_cycles(10);
      send_one(bank % PIPES, keys[0], 2000);
      wait_cycles(20);
    end
  end

  drain();
  way = sb.find_way(first, set);
  if (way >= 0) begin
    check_way(set, way);
  end
  for (int pipe = 0; pipe < PIPES; pipe++) begin
    way = sb.find_way(keys[pipe], set);
    if (way >= 0) begin
      check_way(set, way);
    end
  end
  $display("core cycle %0d: %0d admits, %0d evicts", sb.cycle, sb.admits_total, sb.evicts_total);
endtask

// Wait until the report stream has brought a number of events in all
task automatic wait_events(input int total, input int limit);
  int guard;

  guard = 0;
  while (sb.events_total < total && guard < limit) begin
    @(posedge clk_core);
    guard++;
  end
endtask

// Fresh key whose bank in row r is (offset + r) mod 6, so six such keys visit every bank once
function automatic logic [KEY_W-1:0] bank_spread_key(input int offset);
  logic [KEY_W-1:0] key;
  bit usable;

  for (int tries = 0; tries < 200000; tries++) begin
    key = random_key();
    usable = sb.key_fresh(key, sb.model_epoch);
    for (int row = 0; row < ROWS; row++) begin
      if ((sb.global_counter(key, sb.model_epoch, row) % COUNTERS) / 256 != (offset + row) % BANKS) begin
        usable = 0;
      end
    end
    if (usable) begin
      sb.mark_avoided(key, sb.model_epoch);
      return key;
    end
  end
  sb.error("bench: no key for the bank spread found");
  return key;
endfunction

// Latency from the port cycle to the report stream
task automatic test_latency();
  logic [KEY_W-1:0] probes [BANKS];
  int probe_cycles [BANKS];
  int port_cycle;
  int seen;
  int latency;
  int idle_worst;
  int worst;
  int set;
  longint boundary;

  random_seeds();
  config_floor = 0;
  config_length = EPOCH_LENGTH_MIN;
  start_up();
  boundary = sb.next_boundary;
  idle_worst = 0;
  wait_cycles(100);

  // Idle block: the admit event comes at a fixed cycle
  for (int pipe = 0; pipe < PIPES; pipe++) begin
    seen = sb.events_total;
    send_one(pipe, sb.fresh_key(-1), 6400);
    port_cycle = sb.slot_sent_cycle;
    wait_events(seen + 1, 200);
    if (sb.events_total == seen) begin
      sb.error($sformatf("no admit event for the digest on pipe %0d", pipe));
    end else begin
      latency = sb.event_log_cycle[seen] - port_cycle;
      $display("core cycle %0d: pipe %0d digest reported %0d cycles after its port cycle", sb.cycle, pipe, latency);
      idle_worst = (latency > idle_worst) ? latency : idle_worst;
      if (latency != PORT_TO_WAY_WRITE + WAY_WRITE_TO_REPORT) begin
        sb.error($sformatf("admit event %0d cycles after the port cycle, expected %0d", latency,
                           PORT_TO_WAY_WRITE + WAY_WRITE_TO_REPORT));
      end
    end
    wait_cycles(60);
  end

  // A replacement: the evict event at the same cycle and its admit one cycle later
  set = $urandom_range(SETS - 1);
  for (int n = 0; n < WAYS; n++) begin
    send_one(n, sb.fresh_key(set), sb.len_for(10 + n));
    wait_cycles(4);
  end
  wait_quiet(40);
  if (sb.set_minimum(set) == 0) begin
    sb.error($sformatf("bench: set %0d is not full", set));
  end
  seen = sb.events_total;
  send_one(1, sb.fresh_key(set), sb.len_for(40));
  port_cycle = sb.slot_sent_cycle;
  wait_events(seen + 2, 200);
  if (sb.events_total < seen + 2 || sb.event_log[seen][127] || !sb.event_log[seen + 1][127]) begin
    sb.error("a replacing digest did not give an evict and an admit event");
  end else begin
    $display("core cycle %0d: evict and admit %0d and %0d cycles after the port cycle", sb.cycle,
             sb.event_log_cycle[seen] - port_cycle, sb.event_log_cycle[seen + 1] - port_cycle);
    if (sb.event_log_cycle[seen] - port_cycle != PORT_TO_WAY_WRITE + WAY_WRITE_TO_REPORT ||
        sb.event_log_cycle[seen + 1] - port_cycle != PORT_TO_WAY_WRITE + WAY_WRITE_TO_REPORT + 1) begin
      sb.error($sformatf("evict and admit events %0d and %0d cycles after the port cycle, expected %0d and %0d",
                         sb.event_log_cycle[seen] - port_cycle, sb.event_log_cycle[seen + 1] - port_cycle,
                         PORT_TO_WAY_WRITE + WAY_WRITE_TO_REPORT, PORT_TO_WAY_WRITE + WAY_WRITE_TO_REPORT + 1));
    end
  end
  drain();

  // One digest into every bank while the banks and the table sweep after the epoch change
  if (sb.cycle > boundary - 200) begin
    sb.error("bench: the latency checks ran into the epoch change");
  end
  wait_until_cycle(boundary + 40);
  $display("core cycle %0d: digests into every bank during the sweeps", sb.cycle);
  sb.slot_epoch_lo = sb.model_epoch;
  sb.slot_epoch_hi = sb.model_epoch;
  seen = sb.events_total;
  for (int n = 0; n < BANKS; n++) begin
    probes[n] = bank_spread_key(n);
    sb.slot_key[n % PIPES] = probes[n];
    sb.slot_len[n % PIPES] = 6400;
    send_slot(PIPES'(1) << (n % PIPES), 1'b1);
    probe_cycles[n] = sb.slot_sent_cycle;
    wait_cycles(3);
  end
  sb.slot_epoch_lo = -1;
  sb.slot_epoch_hi = -1;
  wait_quiet(40);
  worst = 0;
  for (int n = 0; n < BANKS; n++) begin
    latency = -1;
    for (int event_index = seen; event_index < sb.event_log.size(); event_index++) begin
      if (sb.event_log[event_index][127] && sb.event_log[event_index][KEY_W-1:0] == probes[n]) begin
        latency = sb.event_log_cycle[event_index] - probe_cycles[n];
      end
    end
    if (latency < 0) begin
      sb.error($sformatf("no admit event for sweep probe %0d", n));
    end else if (latency < PORT_TO_WAY_WRITE + WAY_WRITE_TO_REPORT ||
               latency > PORT_TO_WAY_WRITE + WAY_WRITE_TO_REPORT + SWEEP_DELAY_MAX) begin
      sb.error($sformatf("sweep probe %0d reported %0d cycles after its port cycle, expected %0d to %0d", n, latency,
                         PORT_TO_WAY_WRITE + WAY_WRITE_TO_REPORT,
                         PORT_TO_WAY_WRITE + WAY_WRITE_TO_REPORT + SWEEP_DELAY_MAX));
    end
    worst = (latency > worst) ? latency : worst;
  end
  $display("core cycle %0d: sweep probes reported at most %0d cycles after their port cycles", sb.cycle, worst);
  drain();
  $display("FIGURE latency_cycles %0d", idle_worst);
endtask

// Replacement rules and readout
function automatic bit set_all_empty(input int set);
  for (int way = 0; way < WAYS; way++) begin
    if (sb.way_current(set, way)) begin
      return 0;
    end
  end
  return 1;
endfunction

// Admissions to one set at one every two cycles, with floor 0: sixty rising estimates that fill the
// set and then evict, and sixty updates of a resident key. Neither phase may drop a candidate.
task automatic same_set_rate();
  logic [KEY_W-1:0] keys [60];
  logic [127:0] wanted[$];
  int rate_set;
  int first_event;
  int previous_sent;
  int admits;
  int evicts;
  int floor_before;

  do begin
    rate_set = $urandom_range(SETS - 1);
  end while (!set_all_empty(rate_set));
  foreach (keys[n]) begin
    keys[n] = sb.fresh_key(rate_set);
  end
  floor_before = sb.core_floor;
  set_floor(0);
  commit_config();
  wait_quiet(20);
  if (sb.cycle - sb.last_boundary < EPOCH_LENGTH_MIN / 2 + 256) begin
    sb.error("bench: the rate check starts while the sweeps after an epoch change may run");
  end

  // Rising estimates on pipes in turn
  $display("core cycle %0d: 60 rising estimates into set %0d, one every two cycles", sb.cycle, rate_set);
  first_event = sb.event_log.size();
  foreach (keys[n]) begin
    sb.slot_key[n % PIPES] = keys[n];
    sb.slot_len[n % PIPES] = 64 * (n + 1);
    send_slot(PIPES'(1) << (n % PIPES), 1'b0);
    if (n > 0 && sb.slot_sent_cycle != previous_sent + 2) begin
      sb.error($sformatf("bench: rate digest %0d left %0d cycles after the one before", n,
                         sb.slot_sent_cycle - previous_sent));
    end
    previous_sent = sb.slot_sent_cycle;
    wait_cycles(1);
  end
  wait_quiet(20);

  // Each key from the fifth on evicts the key four before it
  foreach (keys[n]) begin
    if (n >= WAYS) begin
      wanted.push_back(make_event(1'b0, n - WAYS + 1, keys[n - WAYS]));
    end
    wanted.push_back(make_event(1'b1, n + 1, keys[n]));
  end
  admits = 0;
  evicts = 0;
  for (int index = first_event; index < sb.event_log.size(); index++) begin
    if (sb.event_log[index][127]) begin
      admits++;
    end else begin
      evicts++;
    end
  end
  if (admits != 60 || evicts != 60 - WAYS) begin
    sb.error($sformatf("rising estimates into set %0d: %0d admit and %0d evict events, expected 60 and %0d", rate_set,
                       admits, evicts, 60 - WAYS));
  end
  foreach (wanted[n]) begin
    if (first_event + n >= sb.event_log.size() || sb.event_log[first_event + n] != wanted[n]) begin
      sb.error($sformatf("rising estimates into set %0d: event %0d is %s, expected %s", rate_set, n,
                         (first_event + n < sb.event_log.size()) ? event_text(sb.event_log[first_event + n]) : "missing",
                         event_text(wanted[n])));
      break;
    end
  end
  expect_no_drops("rising estimates into one set");

  // The last key again and again: each update changes its estimate without an event
  $display("core cycle %0d: 60 updates of a resident key in set %0d, one every two cycles", sb.cycle, rate_set);
  first_event = sb.event_log.size();
  for (int n = 0; n < 60; n++) begin
    send_one(n % PIPES, keys[59], 12800);
    if (n > 0 && sb.slot_sent_cycle != previous_sent + 2) begin
      sb.error($sformatf("bench: update %0d left %0d cycles after the one before", n, sb.slot_sent_cycle - previous_sent));
    end
    previous_sent = sb.slot_sent_cycle;
    wait_cycles(1);
  end
  wait_quiet(20);
  if (sb.event_log.size() != first_event) begin
    sb.error($sformatf("updates of a resident key gave %0d report events", sb.event_log.size() - first_event));
  end
  expect_no_drops("updates of a resident key");
  check_set(rate_set);
  set_floor(floor_before);
  commit_config();
endtask

task automatic test_table();
  logic [KEY_W-1:0] keys [8];
  int stale_estimates [WAYS];
  int stale_sets[$];
  int set;
  int tie_set;
  int pair_set;
  int same_set;
  longint boundary;

  random_seeds();
  config_floor = 8;
  config_length = EPOCH_LENGTH_MIN;
  start_up();
  boundary = sb.next_boundary;

  // Fill one set
  set = $urandom_range(SETS - 1);
  $display("core cycle %0d: fill set %0d", sb.cycle, set);
  for (int n = 0; n < 4; n++) begin
    keys[n] = sb.fresh_key(set);
    send_one(n, keys[n], sb.len_for(15 + 16 * n));
    wait_cycles(8);
  end
  wait_quiet(40);
  check_set(set);

  // A larger fifth key evicts the smallest, a smaller one does not
  keys[4] = sb.fresh_key(set);
  send_one(1, keys[4], sb.len_for(26));
  wait_cycles(10);
  send_one(2, sb.fresh_key(set), sb.len_for(10));
  wait_cycles(10);

  // A present key is updated without an event
  send_one(3, keys[1], sb.len_for(47));
  wait_quiet(40);
  check_set(set);

  // Two replacing admissions to one set back to back
  $display("core cycle %0d: back-to-back replacements in set %0d", sb.cycle, set);
  keys[5] = sb.fresh_key(set);
  keys[6] = sb.fresh_key(set);
  send_one(0, keys[5], sb.len_for(50));
  send_one(0, keys[6], sb.len_for(55));
  wait_quiet(40);
  check_set(set);

  // One key twice in a row, then two keys of one set in the same slot
  same_set = (set + 1 + $urandom_range(SETS - 2)) % SETS;
  keys[7] = sb.fresh_key(same_set);
  send_one(2, keys[7], sb.len_for(15));
  send_one(2, keys[7], sb.len_for(16));
  wait_cycles(10);
  pair_set = same_set;
  while (pair_set == same_set || pair_set == set) begin
    pair_set = $urandom_range(SETS - 1);
  end
  sb.slot_key[0] = sb.fresh_key(pair_set);
  sb.slot_len[0] = sb.len_for(20);
  sb.slot_key[1] = sb.fresh_key(pair_set);
  sb.slot_len[1] = sb.len_for(30);
  send_slot(4'b0011, 1'b1);
  wait_quiet(40);
  check_set(same_set);
  check_set(pair_set);

  // Equal smallest estimates: the lowest way goes
  tie_set = set;
  while (tie_set == set || tie_set == same_set || tie_set == pair_set) begin
    tie_set = $urandom_range(SETS - 1);
  end
  $display("core cycle %0d: tie in set %0d", sb.cycle, tie_set);
  send_one(0, sb.fresh_key(tie_set), sb.len_for(30));
  send_one(1, sb.fresh_key(tie_set), sb.len_for(10));
  send_one(2, sb.fresh_key(tie_set), sb.len_for(20));
  send_one(3, sb.fresh_key(tie_set), sb.len_for(10));
  wait_cycles(10);
  send_one(0, sb.fresh_key(tie_set), sb.len_for(15));
  wait_cycles(10);
  send_one(1, sb.fresh_key(tie_set), sb.len_for(10));
  wait_quiet(40);
  check_set(tie_set);

  // A commit written while another is in progress follows it
  ahb_lock();
  transfers.delete();
  transfers.push_back(make_transfer(1'b1, REG_FLOOR, 3'd2, 30));
  transfers.push_back(make_transfer(1'b1, REG_CONTROL, 3'd2, 32'h1 << CONTROL_COMMIT));
  transfers.push_back(make_transfer(1'b1, REG_FLOOR, 3'd2, 20));
  transfers.push_back(make_transfer(1'b1, REG_CONTROL, 3'd2, 32'h1 << CONTROL_COMMIT));
  transfers.push_back(make_transfer(1'b0, REG_STATUS, 3'd2, 0));
  ahb_pipelined = 1;
  ahb_run();
  ahb_pipelined = 0;
  foreach (transfers[n]) begin
    if (transfers[n].failed) begin
      sb.error("a transfer of the double commit was refused");
    end
  end
  $display("core cycle %0d: second commit written with STATUS %h", sb.cycle, transfers[4].rdata);
  ahb_unlock();
  sb.fabric_floor = 20;
  wait_commit();
  probe_floor(20);
  drain();
  same_set_rate();

  // Fill sets at both ends of the set range, the smallest estimate not in way 0
  stale_estimates = '{240, 200, 220, 230};
  for (int candidate = SETS - 1; candidate >= 0 && stale_sets.size() < 2; candidate--) begin
    if (set_all_empty(candidate)) begin
      stale_sets.push_back(candidate);
    end
  end
  for (int candidate = 0; candidate < SETS && stale_sets.size() < 4; candidate++) begin
    if (set_all_empty(candidate) && !sb.set_used(stale_sets, candidate)) begin
      stale_sets.push_back(candidate);
    end
  end
  $display("core cycle %0d: fill sets %0d, %0d, %0d and %0d before the epoch change", sb.cycle, stale_sets[0],
           stale_sets[1], stale_sets[2], stale_sets[3]);
  foreach (stale_sets[n]) begin
    for (int way = 0; way < WAYS; way++) begin
      send_one(way, sb.fresh_key(stale_sets[n]), sb.len_for(stale_estimates[way]));
      wait_cycles(2);
    end
  end
  wait_quiet(40);
  foreach (stale_sets[n]) begin
    if (sb.set_minimum(stale_sets[n]) != 200) begin
      sb.error($sformatf("bench: set %0d did not fill as planned", stale_sets[n]));
    end
  end
  if (sb.cycle > boundary - 200) begin
    sb.error("bench: the table checks ran into the epoch change");
  end

  // Ways of the old epoch are empty before the sweep reaches them, whatever their estimates
  wait_until_cycle(boundary + 40);
  $display("core cycle %0d: smaller estimates into the sets of the old epoch", sb.cycle);
  sb.slot_epoch_lo = sb.model_epoch;
  sb.slot_epoch_hi = sb.model_epoch;
  for (int round = 0; round <= WAYS; round++) begin
    foreach (stale_sets[n]) begin
      send_one(n % PIPES, sb.fresh_key(stale_sets[n]), sb.len_for(50 + 10 * round));
      wait_cycles(2);
    end
  end
  sb.slot_epoch_lo = -1;
  sb.slot_epoch_hi = -1;
  wait_quiet(40);
  foreach (stale_sets[n]) begin
    check_set(stale_sets[n]);
  end

  drain();
  $display("core cycle %0d: %0d admits, %0d evicts", sb.cycle, sb.admits_total, sb.evicts_total);
endtask

int backpressure_sets [8];

// Replacing admission into one of the prepared sets
task automatic send_replacing(input int pipe, input int index);
  int set;
  int estimate;
  int id;

  set = backpressure_sets[index % 8];
  estimate = sb.set_minimum(set) + $urandom_range(6, 1);
  foreach (sb.groups[n]) begin
    for (int member = 0; member < sb.groups[n].count; member++) begin
      id = int'(sb.groups[n].members[member*32 +: 32]);
      if (sb.digests[id].set == set) begin
        estimate += 8;
      end
    end
  end
  if (estimate > 250) begin
    estimate = 250;
  end
  send_one(pipe, sb.fresh_key(set), sb.len_for(estimate));
endtask

// Report back pressure
task automatic test_backpressure();
  random_seeds();
  config_floor = 8;
  start_up();
  sb.sender_delay_min = 1;
  sb.sender_delay_max = 3;

  // Fill eight sets
  for (int n = 0; n < 8; n++) begin
    bit repeated;

    do begin
      backpressure_sets[n] = $urandom_range(SETS - 1);
      repeated = 0;
      for (int other = 0; other < n; other++) begin
        if (backpressure_sets[other] == backpressure_sets[n]) begin
          repeated = 1;
        end
      end
    end while (repeated);
  end
  for (int n = 0; n < 32; n++) begin
    send_one(n % PIPES, sb.fresh_key(backpressure_sets[n % 8]), sb.len_for(10 + n));
    wait_cycles(2);
  end
  wait_quiet(40);

  // Replacements under random back pressure
  $display("core cycle %0d: replacements under random back pressure", sb.cycle);
  sb.ready_mode = READY_RANDOM;
  sb.ready_low_percent = 30;
  sb.ready_low_max = 6;
  for (int n = 0; n < 32; n++) begin
    send_replacing($urandom_range(PIPES - 1), n);
    wait_cycles(6);
  end
  wait_cycles(100);
  sb.ready_mode = READY_HIGH;
  wait_quiet(40);

  // Back-to-back replacing updates into a stalled report stream
  $display("core cycle %0d: back-to-back replacements with the report stream stalled", sb.cycle);
  for (int round = 0; round < 2; round++) begin
    sb.ready_mode = READY_LOW;
    for (int n = 0; n < 6; n++) begin
      send_replacing(n % PIPES, n + round);
      wait_cycles(1);
    end
    wait_cycles(60);
    sb.ready_mode = (round == 0) ? READY_HIGH : READY_RANDOM;
    wait_cycles(80);
    sb.ready_mode = READY_HIGH;
    wait_quiet(40);
  end
  check_drops();

  // Replacing admissions at the table's full rate
  $display("core cycle %0d: replacements at one per two cycles", sb.cycle);
  for (int n = 0; n < 32; n++) begin
    send_replacing(n % PIPES, n);
    wait_cycles(1);
  end
  wait_quiet(40);
  check_drops();
  for (int n = 0; n < 8; n++) begin
    check_set(backpressure_sets[n]);
  end

  // Background traffic under random back pressure
  $display("core cycle %0d: traffic under random back pressure", sb.cycle);
  sb.ready_mode = READY_RANDOM;
  sb.ready_low_percent = 20;
  sb.ready_low_max = 12;
  sb.traffic(4'b1111, 50, 0, 16383);
  wait_cycles(600);
  sb.traffic_off();
  wait_cycles(50);
  sb.ready_mode = READY_HIGH;
  drain();
  $display("core cycle %0d: %0d admits, %0d evicts", sb.cycle, sb.admits_total, sb.evicts_total);
endtask

// Registers, responses and wait states
task automatic ahb_manual_write(input bit select, input bit ready_low, input logic [1:0] kind);
  ahb_lock();
  @(negedge clk_fabric);
  ahb_hsel = select;
  ahb_haddr = REG_FLOOR;
  ahb_htrans = kind;
  ahb_hwrite = 1'b1;
  ahb_hsize = 3'd2;
  hready_blocked = ready_low;
  @(negedge clk_fabric);
  ahb_hsel = 1'b0;
  ahb_htrans = 2'b00;
  ahb_hwrite = 1'b0;
  ahb_hwdata = 32'h0000_0999;
  hready_blocked = 0;
  if (!ahb_hreadyout || ahb_hresp) begin
    sb.error("AHB slave answered a transfer it should have ignored");
  end
  @(negedge clk_fabric);
  if (!ahb_hreadyout || ahb_hresp) begin
    sb.error("AHB slave answered a transfer it should have ignored");
  end
  ahb_unlock();
endtask

task automatic test_ahb();
  logic [31:0] value;
  logic [KEY_W-1:0] seed;
  logic [11:0] address;
  logic [127:0] way;
  logic [11:0] read_only [9];
  logic [11:0] unmapped [8];
  logic [31:0] seed_words [16];
  int waits;
  int refused;

  start_up();

  // Reset values
  $display("core cycle %0d: reset values", sb.cycle);
  reg_expect(REG_ID, ID_VALUE, "ID");
  reg_expect(REG_CONTROL, 0, "CONTROL");
  reg_expect(REG_STATUS, 32'h1 << STATUS_CORE_READY, "STATUS");
  reg_expect(REG_FLOOR, FLOOR_RESET, "FLOOR");
  reg_expect(REG_EPOCH_LENGTH, EPOCH_LENGTH_RESET, "EPOCH_LENGTH");
  reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT");
  reg_expect(REG_EPOCH_COUNT, INIT_EPOCH_COUNT, "EPOCH_COUNT");
  reg_expect(REG_READOUT_SELECT, 0, "READOUT_SELECT");
  reg_expect(REG_BIST_FAIL, 0, "BIST_FAIL");
  for (int n = 0; n < 16; n++) begin
    reg_expect(REG_SEED + 12'(4 * n), 0, $sformatf("SEED_%0d_%0d", n / 4, n % 4));
  end

  // Write and read back
  $display("core cycle %0d: write and read back", sb.cycle);
  reg_write(REG_FLOOR, 32'hFFFF_FFFF);
  reg_expect(REG_FLOOR, 32'h007F_FFFF, "FLOOR");
  reg_write(REG_FLOOR, 32'h0001_2345);
  reg_expect(REG_FLOOR, 32'h0001_2345, "FLOOR");
  reg_write(REG_EPOCH_LENGTH, 32'hDEAD_BEEF);
  reg_expect(REG_EPOCH_LENGTH, 32'hDEAD_BEEF, "EPOCH_LENGTH");
  reg_write(REG_EPOCH_LENGTH, 32'd100);
  reg_expect(REG_EPOCH_LENGTH, 32'd100, "EPOCH_LENGTH");
  reg_write(REG_READOUT_SELECT, 32'hFFFF_FFFF);
  reg_expect(REG_READOUT_SELECT, 32'h0000_033F, "READOUT_SELECT");
  for (int row = 0; row < 4; row++) begin
    seed = random_key();
    for (int word = 0; word < 4; word++) begin
      address = REG_SEED + 12'(16 * row + 4 * word);
      value = $urandom;
      reg_write(address, value);
      seed_words[4 * row + word] = (word == 3) ? (value & 32'hFF) : value;
      reg_expect(address, seed_words[4 * row + word], $sformatf("SEED_%0d_%0d", row, word));
    end
  end
  reg_write(REG_CONTROL, 0);
  reg_expect(REG_CONTROL, 0, "CONTROL");

  // Reserved words read 0, and writes of ones and zeros complete with OKAY and change nothing
  $display("core cycle %0d: reserved words 0x034 to 0x03C", sb.cycle);
  reg_write(REG_READOUT_SELECT, 32'h0000_0215);
  for (int n = 0; n < 3; n++) begin
    address = REG_RESERVED + 12'(4 * n);
    reg_expect(address, 0, $sformatf("reserved word %h", address));
    reg_write(address, 32'hFFFF_FFFF);
    read_status(value);
    if (value[STATUS_EPOCH_BIT-1:0] != 6'(1 << STATUS_CORE_READY)) begin
      sb.error($sformatf("STATUS reads %h after a write to reserved word %h", value, address));
    end
    reg_expect(address, 0, $sformatf("reserved word %h after a write of ones", address));
    reg_write(address, 32'h0000_0000);
    reg_expect(address, 0, $sformatf("reserved word %h after a write of zeros", address));
  end
  reg_expect(REG_CONTROL, 0, "CONTROL after writes to reserved words");
  reg_expect(REG_FLOOR, 32'h0001_2345, "FLOOR after writes to reserved words");
  reg_expect(REG_EPOCH_LENGTH, 32'd100, "EPOCH_LENGTH after writes to reserved words");
  reg_expect(REG_READOUT_SELECT, 32'h0000_0215, "READOUT_SELECT after writes to reserved words");
  for (int n = 0; n < 16; n++) begin
    reg_expect(REG_SEED + 12'(4 * n), seed_words[n], $sformatf("SEED_%0d_%0d after writes to reserved words", n / 4,
                                                              n % 4));
  end

  // Refused transfers leave the registers alone
  $display("core cycle %0d: error responses", sb.cycle);
  read_only = '{REG_ID, REG_STATUS, REG_DROP_COUNT, REG_EPOCH_COUNT, REG_READOUT_DATA, REG_READOUT_DATA + 12'd4,
                REG_READOUT_DATA + 12'd8, REG_READOUT_DATA + 12'd12, REG_BIST_FAIL};
  foreach (read_only[n]) begin
    expect_error(1'b1, read_only[n], 3'd2, "write to a read-only register");
  end
  reg_expect(REG_ID, ID_VALUE, "ID");
  reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT");
  reg_expect(REG_BIST_FAIL, 0, "BIST_FAIL");
  unmapped = '{12'h080, 12'h084, 12'h0BC, 12'h0C0, 12'h100, 12'h400, 12'h800, 12'hFFC};
  foreach (unmapped[n]) begin
    expect_error(1'b0, unmapped[n], 3'd2, "unmapped read");
    expect_error(1'b1, unmapped[n], 3'd2, "unmapped write");
  end
  expect_error(1'b0, REG_RESERVED, 3'd0, "byte read of a reserved word");
  expect_error(1'b1, REG_RESERVED + 12'd4, 3'd1, "halfword write to a reserved word");
  expect_error(1'b1, REG_RESERVED + 12'd8, 3'd3, "doubleword write to a reserved word");
  expect_error(1'b0, REG_RESERVED + 12'd9, 3'd2, "misaligned read of a reserved word");
  expect_error(1'b1, REG_RESERVED + 12'd2, 3'd2, "misaligned write to a reserved word");
  reg_write(REG_FLOOR, 32'h0000_0321);
  for (int size = 0; size < 4; size++) begin
    if (size != 2) begin
      expect_error(1'b1, REG_FLOOR, 3'(size), "non-word write");
      expect_error(1'b0, REG_FLOOR, 3'(size), "non-word read");
    end
  end
  expect_error(1'b0, REG_ID, 3'd0, "byte read");
  expect_error(1'b1, REG_FLOOR + 12'd1, 3'd2, "misaligned write");
  expect_error(1'b0, REG_FLOOR + 12'd2, 3'd2, "misaligned read");
  reg_expect(REG_FLOOR, 32'h0000_0321, "FLOOR after refused writes");

  // Ignored address phases
  ahb_manual_write(1'b0, 1'b0, 2'b10);
  ahb_manual_write(1'b1, 1'b1, 2'b10);
  ahb_manual_write(1'b1, 1'b0, 2'b00);
  ahb_manual_write(1'b1, 1'b0, 2'b01);
  reg_expect(REG_FLOOR, 32'h0000_0321, "FLOOR after ignored address phases");

  // Back-to-back transfers with wait states and an error in between
  $display("core cycle %0d: pipelined transfers", sb.cycle);
  ahb_lock();
  transfers.delete();
  transfers.push_back(make_transfer(1'b0, REG_DROP_COUNT, 3'd2, 0));
  transfers.push_back(make_transfer(1'b0, REG_EPOCH_COUNT, 3'd2, 0));
  transfers.push_back(make_transfer(1'b1, REG_FLOOR, 3'd2, 32'h0000_0777));
  transfers.push_back(make_transfer(1'b0, REG_FLOOR, 3'd2, 0));
  transfers.push_back(make_transfer(1'b1, REG_ID, 3'd2, 32'h1234_5678));
  transfers.push_back(make_transfer(1'b0, REG_FLOOR, 3'd2, 0));
  transfers.push_back(make_transfer(1'b1, REG_EPOCH_LENGTH, 3'd2, 32'h0000_5000));
  transfers.push_back(make_transfer(1'b0, REG_EPOCH_COUNT, 3'd2, 0));
  transfers.push_back(make_transfer(1'b0, REG_ID, 3'd2, 0));
  ahb_pipelined = 1;
  ahb_run();
  ahb_pipelined = 0;
  if (transfers[0].failed || transfers[0].rdata != 0) begin
    sb.error($sformatf("pipelined DROP_COUNT read gave %h", transfers[0].rdata));
  end
  if (transfers[1].failed || transfers[1].rdata != INIT_EPOCH_COUNT) begin
    sb.error($sformatf("pipelined EPOCH_COUNT read gave %h", transfers[1].rdata));
  end
  if (transfers[2].failed || transfers[3].failed || transfers[3].rdata != 32'h777) begin
    sb.error($sformatf("pipelined FLOOR write and read gave %h", transfers[3].rdata));
  end
  if (!transfers[4].failed) begin
    sb.error("pipelined write to ID was not refused");
  end
  if (transfers[5].failed || transfers[5].rdata != 32'h777) begin
    sb.error($sformatf("FLOOR read after a refused transfer gave %h", transfers[5].rdata));
  end
  if (transfers[6].failed || transfers[7].failed || transfers[8].failed || transfers[8].rdata != ID_VALUE) begin
    sb.error("pipelined transfers after the error failed");
  end
  waits = 0;
  foreach (transfers[n]) begin
    waits += transfers[n].waits;
  end
  ahb_unlock();
  $display("core cycle %0d: %0d wait states in the pipelined transfers", sb.cycle, waits);
  reg_expect(REG_EPOCH_LENGTH, 32'h0000_5000, "EPOCH_LENGTH");

  // Commit and readout
  reg_write(REG_FLOOR, 32'h0000_0300);
  sb.fabric_floor = 32'h300;
  sb.fabric_epoch_length = 32'h5000;
  commit_config();
  readout(5, 2, way);
  if (way != 0) begin
    sb.error($sformatf("readout of an empty table gave %h", way));
  end
  read_status(value);
  if (!value[STATUS_READOUT_DONE] || value[STATUS_COMMIT_BUSY] || !value[STATUS_CORE_READY]) begin
    sb.error($sformatf("STATUS reads %h after commit and readout", value));
  end

  // Dump the map word by word in one burst
  $display("core cycle %0d: dump of 0x000 to 0x07C", sb.cycle);
  ahb_lock();
  transfers.delete();
  for (int n = 0; n < 32; n++) begin
    transfers.push_back(make_transfer(1'b0, 12'(4 * n), 3'd2, 0));
  end
  ahb_pipelined = 1;
  ahb_run();
  ahb_pipelined = 0;
  refused = 0;
  foreach (transfers[n]) begin
    if (transfers[n].failed) begin
      sb.error($sformatf("dump: read of %h gave an ERROR response", transfers[n].address));
      refused++;
    end else if (transfers[n].address == REG_ID && transfers[n].rdata != ID_VALUE) begin
      sb.error($sformatf("dump: ID reads %h, expected %h", transfers[n].rdata, ID_VALUE));
    end else if (transfers[n].address inside {[REG_RESERVED:REG_SEED - 12'd4]} && transfers[n].rdata != 0) begin
      sb.error($sformatf("dump: reserved word %h reads %h", transfers[n].address, transfers[n].rdata));
    end
  end
  ahb_unlock();
  $display("core cycle %0d: dump of %0d words, %0d ERROR responses", sb.cycle, transfers.size(), refused);
  drain();
endtask

// Epoch changes with traffic, back pressure and the sweep
task automatic test_epoch();
  logic [KEY_W-1:0] boundary_keys[$];
  logic [KEY_W-1:0] key;
  longint first_change;
  longint second_change;
  int window_sent;
  int window_pulses;
  int window_start;
  logic [31:0] value;
  int set;
  int way;

  random_seeds();
  config_floor = EST_MAX;
  config_length = EPOCH_LENGTH_MIN;
  start_up();
  first_change = sb.next_boundary;
  second_change = sb.next_boundary + EPOCH_LENGTH_MIN;

  // Pool traffic in the first epoch, then one probe of every pool key
  $display("core cycle %0d: pool traffic in epoch 0", sb.cycle);
  for (int n = 0; n < 32; n++) begin
    sb.pool.push_back(sb.fresh_key(-1));
  end
  sb.track_use_pool = 1;
  sb.traffic(4'b1111, 100, 0, 16383);
  wait_cycles(600);
  sb.traffic_off();
  drain();
  set_floor(16);
  commit_config();
  foreach (sb.pool[n]) begin
    send_one(n % PIPES, sb.pool[n], 64);
    wait_cycles(2);
  end
  wait_quiet(40);
  set_floor(EST_MAX);
  commit_config();
  for (int n = 0; n < 4; n++) begin
    way = sb.find_way(sb.pool[n], set);
    if (way >= 0) begin
      check_way(set, way);
    end
  end
  drain();

  // Single digests right around the first change, which may land in either epoch
  $display("core cycle %0d: digests across the first epoch change near %0d", sb.cycle, first_change);
  for (int n = 0; n < 25; n++) begin
    boundary_keys.push_back(sb.fresh_key(-1));
  end
  if (sb.cycle > first_change - 14) begin
    sb.error("bench: epoch 0 work ran past the epoch change");
  end
  wait_until_cycle(first_change - 14);
  sb.slot_epoch_lo = sb.model_epoch;
  sb.slot_epoch_hi = sb.model_epoch + 1;
  foreach (boundary_keys[n]) begin
    sb.slot_key[n % PIPES] = boundary_keys[n];
    sb.slot_len[n % PIPES] = $urandom_range(16383, 4000);
    send_slot(PIPES'(1) << (n % PIPES), 1'b0);
  end
  sb.slot_epoch_lo = -1;
  sb.slot_epoch_hi = -1;

  // Pool traffic while the sweep runs, then the probes again: counts restart
  wait_until_cycle(first_change + sb.boundary_guard + 2);
  $display("core cycle %0d: pool traffic in epoch 1 during the sweep", sb.cycle);
  sb.traffic(4'b1111, 100, 0, 16383);
  wait_cycles(1500);
  sb.traffic_off();
  drain();
  wait_until_cycle(first_change + 2100);
  set_floor(16);
  commit_config();
  foreach (sb.pool[n]) begin
    send_one(n % PIPES, sb.pool[n], 64);
    wait_cycles(2);
  end
  wait_quiet(40);
  for (int n = 0; n < 4; n++) begin
    way = sb.find_way(sb.pool[n], set);
    if (way >= 0) begin
      check_way(set, way);
    end
  end
  reg_expect(REG_EPOCH_COUNT, INIT_EPOCH_COUNT + 1, "EPOCH_COUNT");
  read_status(value);
  if (!value[STATUS_EPOCH_BIT]) begin
    sb.error("STATUS EPOCH_BIT is 0 in the second epoch");
  end
  sb.track_use_pool = 0;
  drain();

  // Report stream stalled across the second change while candidates keep coming
  set_floor(4);
  commit_config();
  sb.clear_avoided();
  foreach (boundary_keys[n]) begin
    sb.mark_avoided(boundary_keys[n], sb.model_epoch);
  end
  sb.track_avoid = 1;
  sb.track_cross = 1;
  wait_until_cycle(second_change - 400);
  $display("core cycle %0d: report stream stalled across the epoch change near %0d", sb.cycle, second_change);
  sb.ready_mode = READY_LOW;
  sb.traffic(4'b1111, 60, 0, 1023);
  wait_until_cycle(second_change - 300);
  window_start = sb.cycle;
  window_sent = sb.total_sent();
  window_pulses = sb.total_pulses();
  wait_until_cycle(second_change + 300);
  window_sent = sb.total_sent() - window_sent;
  window_pulses = sb.total_pulses() - window_pulses;
  $display("core cycle %0d: %0d digests sent and %0d credits returned while stalled", sb.cycle, window_sent,
           window_pulses);
  if (window_pulses < (sb.cycle - window_start) * PIPES * 60 / 200) begin
    sb.error("the pipes slowed down while the report stream was stalled");
  end
  sb.traffic_off();
  sb.ready_mode = READY_HIGH;
  sb.track_cross = 0;
  sb.track_avoid = 0;
  drain();
  if (sb.epoch_events_total != 3) begin
    sb.error($sformatf("%0d epoch events seen, expected 3", sb.epoch_events_total));
  end

  // Digests of the first change must not find their old counts two epochs later
  $display("core cycle %0d: probes of the keys sent at the first change", sb.cycle);
  sb.clear_avoided();
  foreach (boundary_keys[n]) begin
    send_one(n % PIPES, boundary_keys[n], 640);
    wait_cycles(2);
  end
  drain();
  reg_expect(REG_EPOCH_COUNT, INIT_EPOCH_COUNT + 2, "EPOCH_COUNT");
  $display("core cycle %0d: %0d admits, %0d evicts", sb.cycle, sb.admits_total, sb.evicts_total);

  commit_sweep();
endtask

// COMMIT close to an epoch change

// Sweep 28 to 26 cycles before the epoch events, around the offset that the phase below puts
// the block's one-cycle window at, since the sweep's every epoch costs minutes at gate level.
// +commit_sweep=38,21 runs the whole range.
int sweep_farthest = 28;
int sweep_nearest = 26;
localparam int SWEEP_EPOCHS_MAX = 24;
localparam int SWEEP_LENGTH_LOW = 5000;
localparam int SWEEP_LENGTH_HIGH = 5499;

// The address phase of every COMMIT falls at the same point of its core cycle, so any one-cycle
// window of the block's timing after the write holds exactly one offset. A first COMMIT far from the
// change picks the length that brings clk_fabric to that point. Later ones use lengths L whose L + 1
// cycles are nearly whole fabric cycles, so the next offset, one cycle nearer its epoch event, keeps
// the phase whether the core takes the new length or the old one.
localparam real SWEEP_PHASE = 0.45;
localparam real SWEEP_PHASE_LOW = 0.2;
localparam real SWEEP_PHASE_HIGH = 0.7;
localparam real EDGE_MARGIN_NS = 0.005;

real core_ref_time;
longint core_ref_cycle;
real fabric_ref_time;
real fabric_period_ns;

function automatic real core_cycle_start(input longint core_cycle);
  return core_ref_time + real'(core_cycle - core_ref_cycle) * core_period_ns - core_period_ns / 2.0;
endfunction

// Time of the rising edge of clk_fabric inside a core port cycle, or -1 when it holds none
function automatic real fabric_edge_in(input longint core_cycle);
  real start;
  real edge_time;

  start = core_cycle_start(core_cycle);
  edge_time = fabric_ref_time + $ceil((start + EDGE_MARGIN_NS - fabric_ref_time) / fabric_period_ns) *
              fabric_period_ns;
  return (edge_time < start + core_period_ns - EDGE_MARGIN_NS) ? edge_time : -1.0;
endfunction

// Where that edge sits in the cycle, 0 to 1, or -1
function automatic real fabric_phase_in(input longint core_cycle);
  real edge_time;

  edge_time = fabric_edge_in(core_cycle);
  return (edge_time < 0.0) ? -1.0 : (edge_time - core_cycle_start(core_cycle)) / core_period_ns;
endfunction

function automatic bit sweep_fits(input longint core_cycle);
  real phase;

  phase = fabric_phase_in(core_cycle);
  return phase > SWEEP_PHASE_LOW && phase < SWEEP_PHASE_HIGH;
endfunction

function automatic longint core_cycle_at(input real at);
  return core_ref_cycle + longint'($floor((at - core_ref_time + core_period_ns / 2.0) / core_period_ns));
endfunction

// Write CONTROL.COMMIT with its address phase at a given rising edge of clk_fabric, and return that
// edge as the bus saw it: the bench drives the address at the falling edge before, and the bus
// returns at the falling edge before the edge that completes the transfer.
task automatic commit_at_edge(input real edge_time, output real taken_time);
  logic [31:0] ignored;
  bit failed;

  while ($realtime < edge_time - 1.5 * fabric_period_ns - EDGE_MARGIN_NS) begin
    @(negedge clk_fabric);
  end
  ahb_access(1'b1, REG_CONTROL, 3'd2, 32'h1 << CONTROL_COMMIT, ignored, failed);
  if (failed) begin
    sb.error("COMMIT gave an ERROR response");
  end
  taken_time = $realtime - (0.5 + transfers[0].waits) * fabric_period_ns;
endtask

// Configurations of the sweep: index 0 is the one in use when it starts
logic [ROWS*KEY_W-1:0] sweep_seeds[$];
longint sweep_lengths[$];
longint sweep_offset_of[$];
int sweep_epoch_of[$];

function automatic string sweep_name(input int config_index);
  if (config_index == 0) begin
    return "the configuration before the sweep";
  end
  return $sformatf("the COMMIT %0d cycles before epoch event %0d", sweep_offset_of[config_index],
                   sweep_epoch_of[config_index] + 1);
endfunction

function automatic bit sweep_length_used(input longint length, input int first);
  for (int index = first; index < sweep_lengths.size(); index++) begin
    if (sweep_lengths[index] == length) begin
      return 1;
    end
  end
  return 0;
endfunction

// Length of the next epoch that brings an edge of clk_fabric to the sweep phase a given number of
// cycles before its event, among the lengths that no possible configuration has
function automatic longint sweep_steer(input longint next_start, input int offset, input int first);
  longint best;
  real best_error;
  real phase;
  real error;

  best = -1;
  best_error = 2.0;
  for (longint length = SWEEP_LENGTH_LOW; length <= SWEEP_LENGTH_HIGH; length++) begin
    if (!sweep_length_used(length, first)) begin
      phase = fabric_phase_in(next_start + length - offset);
      error = (phase > SWEEP_PHASE) ? phase - SWEEP_PHASE : SWEEP_PHASE - phase;
      if (phase >= 0.0 && error < best_error) begin
        best = length;
        best_error = error;
      end
    end
  end
  return best;
endfunction

// The three lengths L whose L + 1 cycles come closest to a whole number of fabric cycles
longint sweep_family [3];

function automatic void sweep_find_family();
  real error [3];
  real cycles;
  real distance;

  foreach (sweep_family[n]) begin
    sweep_family[n] = -1;
    error[n] = 1.0;
  end
  for (longint length = SWEEP_LENGTH_LOW; length <= SWEEP_LENGTH_HIGH; length++) begin
    cycles = real'(length + 1) * core_period_ns / fabric_period_ns;
    distance = cycles - $floor(cycles + 0.5);
    distance = (distance < 0.0) ? -distance : distance;
    for (int n = 0; n < 3; n++) begin
      if (distance < error[n]) begin
        for (int later = 2; later > n; later--) begin
          sweep_family[later] = sweep_family[later - 1];
          error[later] = error[later - 1];
        end
        sweep_family[n] = length;
        error[n] = distance;
        break;
      end
    end
  end
endfunction

// A length of the family that no possible configuration has
function automatic longint sweep_family_length(input int first);
  foreach (sweep_family[n]) begin
    if (!sweep_length_used(sweep_family[n], first)) begin
      return sweep_family[n];
    end
  end
  return -1;
endfunction

// Configuration that the running epoch hashes with: a probe lands in the row 0 set of its seeds
task automatic sweep_identify(input int first, input int last, input int pipe, output int found);
  logic [KEY_W-1:0] key;
  logic [127:0] value;
  bit distinct;
  int sets [$];

  do begin
    key = sb.fresh_key(-1);
    sets.delete();
    distinct = 1;
    for (int index = first; index <= last; index++) begin
      sets.push_back(table_set(key, sweep_seeds[index][KEY_W-1:0]));
      for (int other = 0; other < sets.size() - 1; other++) begin
        if (sets[other] == sets[$]) begin
          distinct = 0;
        end
      end
    end
  end while (!distinct);

  sb.slot_epoch_lo = sb.model_epoch;
  sb.slot_epoch_hi = sb.model_epoch;
  sb.slot_key[pipe] = key;
  sb.slot_len[pipe] = 3200;
  send_slot(PIPES'(1) << pipe, 1'b0);
  sb.slot_epoch_lo = -1;
  sb.slot_epoch_hi = -1;
  wait_quiet(16);

  found = -1;
  for (int index = last; index >= first && found < 0; index--) begin
    readout(sets[index - first], 0, value);
    if (value[KEY_W-1:0] == key && value[126:104] != 0) begin
      found = index;
    end
  end
endtask

// One COMMIT per epoch, 38 to 21 cycles before the epoch event is due, each with new seeds for every
// row and a new length. An epoch that cannot meet its offset at the sweep phase gets a COMMIT far
// from the change instead, which steers the next one. Every epoch must take the seeds and the length
// of one configuration: the probe's set shows the seeds and the spacing of epoch events the length.
task automatic commit_sweep();
  logic [KEY_W-1:0] seed [ROWS];
  longint epoch_start;
  longint due;
  longint hit;
  longint length;
  real taken_time;
  int offset;
  int in_force;
  int found;
  int epoch;
  int events_before;
  int changes;
  int guard;
  bit trial;
  bit committed;
  string sweep_range;

  // Take the sweep's range
  if ($value$plusargs("commit_sweep=%s", sweep_range)) begin
    if ($sscanf(sweep_range, "%d,%d", sweep_farthest, sweep_nearest) != 2 || sweep_nearest > sweep_farthest) begin
      sb.error($sformatf("bench: +commit_sweep=%s is not FARTHEST,NEAREST", sweep_range));
      return;
    end
  end

  // Clock references for the phase of clk_fabric in each core cycle
  @(posedge clk_fabric);
  fabric_ref_time = $realtime;
  @(posedge clk_fabric);
  fabric_period_ns = $realtime - fabric_ref_time;
  @(posedge clk_core);
  core_ref_time = $realtime - core_period_ns / 2.0;
  core_ref_cycle = sb.cycle;
  sweep_find_family();

  if (sb.core_epoch_length != EPOCH_LENGTH_MIN) begin
    sb.error("bench: the COMMIT sweep needs an epoch length of 4,096 in use");
    return;
  end
  sweep_seeds.delete();
  sweep_lengths.delete();
  sweep_offset_of.delete();
  sweep_epoch_of.delete();
  sweep_seeds.push_back(sb.pack_seeds(sb.core_seed));
  sweep_lengths.push_back(sb.core_epoch_length);
  sweep_offset_of.push_back(0);
  sweep_epoch_of.push_back(-1);
  in_force = 0;
  changes = 0;
  offset = sweep_farthest;

  // Start at an epoch event that no stalled report stream has delayed
  $display("core cycle %0d: COMMIT sweep from %0d to %0d cycles before the epoch events, lengths %0d, %0d and %0d",
           sb.cycle, sweep_farthest, sweep_nearest, sweep_family[0], sweep_family[1], sweep_family[2]);
  events_before = sb.epoch_events_total;
  wait_until_cycle(sb.next_boundary + 60);
  if (sb.epoch_events_total == events_before) begin
    sb.error("no epoch event before the COMMIT sweep");
    return;
  end
  changes++;
  epoch_start = sb.epoch_event_cycle[$];
  sb.next_boundary = epoch_start + EPOCH_LENGTH_MIN - 40;

  for (epoch = 0; epoch < SWEEP_EPOCHS_MAX; epoch++) begin
    due = epoch_start + sweep_lengths[in_force];
    events_before = sb.epoch_events_total;

    // A COMMIT at the next offset when this epoch meets the sweep phase there, else one that steers
    committed = 0;
    if (offset >= sweep_nearest) begin
      trial = epoch > 0 && sweep_fits(due - offset) && due - offset - 300 > sb.cycle;
      length = trial ? sweep_family_length(in_force) : sweep_steer(due, offset, in_force);
      if (length < 0) begin
        sb.error("bench: no epoch length left for the COMMIT sweep");
        return;
      end
      for (int row = 0; row < ROWS; row++) begin
        seed[row] = random_key();
        set_seed(row, seed[row]);
      end
      set_epoch_length(length);
      commit_at_edge(trial ? fabric_edge_in(due - offset) : $realtime, taken_time);
      hit = due - core_cycle_at(taken_time);
      wait_commit();
      sweep_seeds.push_back(sb.pack_seeds(seed));
      sweep_lengths.push_back(length);
      sweep_offset_of.push_back(hit);
      sweep_epoch_of.push_back(epoch);
      committed = 1;
      if (trial && hit == offset) begin
        $display("core cycle %0d: COMMIT of length %0d taken in core cycle %0d at %0.2f of the cycle, %0d cycles before the epoch event due in %0d",
                 sb.cycle, length, core_cycle_at(taken_time), fabric_phase_in(core_cycle_at(taken_time)), hit, due);
        offset--;
      end else begin
        $display("core cycle %0d: COMMIT of length %0d %0d cycles before the epoch event due in %0d, to steer the next epoch",
                 sb.cycle, length, hit, due);
      end
    end

    // Wait for the epoch event
    guard = 0;
    while (sb.epoch_events_total == events_before && guard < SWEEP_LENGTH_HIGH + 1000) begin
      @(posedge clk_core);
      guard++;
    end
    if (sb.epoch_events_total == events_before) begin
      sb.error("no epoch event in the COMMIT sweep");
      return;
    end
    changes++;

    // The epoch that ended ran for the length of the configuration whose seeds it used
    length = sb.epoch_event_cycle[$] - epoch_start;
    if (length != sweep_lengths[in_force]) begin
      found = -1;
      for (int index = sweep_lengths.size() - 1; index >= 0 && index >= in_force - 1; index--) begin
        if (sweep_lengths[index] == length) begin
          found = index;
        end
      end
      sb.error($sformatf("the epoch from epoch event %0d used the seeds of %s but ran %0d cycles, the length of %s",
                         epoch, sweep_name(in_force), length, (found < 0) ? "no configuration" : sweep_name(found)));
    end
    epoch_start = sb.epoch_event_cycle[$];

    // Start the model's next epoch before the shortest length ends, so the event never comes first
    sb.next_boundary = epoch_start + EPOCH_LENGTH_MIN - 40;

    // After the last COMMIT, its outcome needs one more epoch
    if (!committed) begin
      break;
    end

    // The new epoch takes the configuration in force or a later one, and a COMMIT written in an
    // earlier epoch by now
    wait_cycles(40);
    sweep_identify(in_force, sweep_seeds.size() - 1, epoch % PIPES, found);
    if (found < 0) begin
      sb.error($sformatf("the probe after epoch event %0d is in none of the sets of %0d possible seeds", epoch + 1,
                         sweep_seeds.size() - in_force));
    end else begin
      $display("core cycle %0d: the epoch from epoch event %0d uses %s", sb.cycle, epoch + 1, sweep_name(found));
      for (int index = found + 1; index < sweep_seeds.size(); index++) begin
        if (sweep_epoch_of[index] < epoch) begin
          sb.error($sformatf("the epoch from epoch event %0d does not use %s", epoch + 1, sweep_name(index)));
        end
      end
      in_force = found;
      sb.seeds_of[sb.model_epoch] = sweep_seeds[in_force];
    end
  end

  if (offset >= sweep_nearest) begin
    sb.error($sformatf("bench: the COMMIT sweep stopped at %0d cycles before an epoch event", offset));
  end
  drain();
  reg_expect(REG_EPOCH_COUNT, INIT_EPOCH_COUNT + 2 + changes, "EPOCH_COUNT after the COMMIT sweep");
endtask

// Core reset alone, in mid-traffic and in mid-handshake
task automatic reset_core_now(input int hold);
  logic [31:0] status;
  logic [31:0] value;
  bit failed;

  @(posedge clk_core);
  #(core_period_ns * ($urandom_range(90, 10) / 100.0));
  core_reset_assert();
  $display("core cycle %0d: core reset asserted", sb.cycle);
  wait_cycles(12);
  read_status(status);
  if (status[STATUS_CORE_READY]) begin
    sb.error("STATUS shows CORE_READY during a core reset");
  end
  ahb_access(1'b1, REG_CONTROL, 3'd2, 32'h1 << CONTROL_READOUT_START, value, failed);
  if (!failed) begin
    sb.error("READOUT_START during a core reset was not refused");
  end
  ahb_access(1'b1, REG_CONTROL, 3'd2, 32'h1 << CONTROL_BIST_START, value, failed);
  if (!failed) begin
    sb.error("BIST_START during a core reset was not refused");
  end
  reg_read(REG_FLOOR, value);
  if (value != sb.fabric_floor) begin
    sb.error($sformatf("FLOOR reads %h during a core reset, expected %h", value, sb.fabric_floor));
  end
  reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT during a core reset");
  reg_expect(REG_EPOCH_COUNT, 0, "EPOCH_COUNT during a core reset");
  wait_until_cycle(sb.reset_asserted_at + hold);
  release_core();

  // An access in the first fabric cycle after the release
  ahb_access(1'b1, REG_CONTROL, 3'd2, 32'h1 << CONTROL_READOUT_START, value, failed);
  if (!failed) begin
    sb.error("READOUT_START right after a core reset was not refused");
  end
  reg_read(REG_FLOOR, value);
  if (value != sb.fabric_floor) begin
    sb.error($sformatf("FLOOR reads %h after a core reset, expected %h", value, sb.fabric_floor));
  end
  check_initial_credits(1'b1);
  reg_read(REG_DROP_COUNT, value);
  if (value != 0) begin
    sb.error($sformatf("DROP_COUNT reads %0d after a core reset", value));
  end
  sb.drop_count_seen = int'(value);
endtask

task automatic check_fabric_values();
  logic [31:0] value;

  reg_expect(REG_FLOOR, sb.fabric_floor, "FLOOR");
  reg_expect(REG_EPOCH_LENGTH, 32'(sb.fabric_epoch_length), "EPOCH_LENGTH");
  for (int row = 0; row < ROWS; row++) begin
    for (int word = 0; word < 4; word++) begin
      reg_expect(REG_SEED + 12'(16 * row + 4 * word),
                 (word == 3) ? {24'd0, sb.fabric_seed[row][103:96]} : sb.fabric_seed[row][32*word +: 32],
                 $sformatf("SEED_%0d_%0d", row, word));
    end
  end
endtask

// Probe the floor in effect: one key just under it and one just above
task automatic probe_floor(input int floor);
  probe_estimate(0, floor);
  probe_estimate(1, floor + 1);
endtask

// Bring a fresh key to an estimate in steps that stay below it
task automatic probe_estimate(input int pipe, input int estimate);
  logic [KEY_W-1:0] key;
  int remaining;

  key = sb.fresh_key(-1);
  remaining = sb.len_for(estimate);
  while (remaining > 0) begin
    send_one(pipe, key, (remaining > 16383) ? 16383 : remaining);
    remaining -= 16383;
    wait_cycles(4);
  end
endtask

// Stall the report stream under traffic on every pipe, then drop rst_core_n in the middle of a cycle
// in which a credit is high
task automatic reset_under_load();
  int guard;

  sb.ready_mode = READY_LOW;
  sb.traffic(4'b1111, 50, 0, 16383);
  wait_cycles(40);
  guard = 0;
  do begin
    @(negedge clk_core);
    guard++;
  end while (!(rpt_valid && dig_credit != 0) && guard < 200);
  if (!rpt_valid) begin
    sb.error("bench: rpt_valid is low before the core reset");
  end
  #(core_period_ns * 0.2);
  core_reset_assert();
  $display("core cycle %0d: core reset under load, rpt_valid %b, credits %b, test_mode %b", sb.cycle, rpt_valid,
           dig_credit, test_mode);
  sb.ready_mode = READY_HIGH;
  sb.drop_count_seen = 0;
  sb.account_must_drop = 0;
  sb.account_possible = 0;
endtask

// A digest on pipe 0 in each of the first five cycles in which the initial credits allow one, a
// core reset for each, then every pipe sending from its first credit on. Each credit must come
// back, so every sender holds eight again once the block is at rest.
task automatic initial_credit_resets();
  logic [KEY_W-1:0] key;
  int first;
  bit home;

  set_floor(0);
  commit_config();
  for (int delay = 1; delay <= 6; delay++) begin
    reset_under_load();
    wait_cycles(16);
    sb.sender_delay_min = (delay <= 5) ? delay : 1;
    sb.sender_delay_max = sb.sender_delay_min;
    release_core();
    if (delay <= 5) begin
      key = sb.fresh_key(-1);
      send_one(0, key, 640);
      first = sb.pulse_time[0][0];
      $display("core cycle %0d: digest on pipe 0 in cycle %0d, %0d after the first initial credit", sb.cycle,
               sb.slot_sent_cycle, sb.slot_sent_cycle - first);
      if (sb.slot_sent_cycle != first + delay) begin
        sb.error($sformatf("bench: the digest left in cycle %0d, expected %0d", sb.slot_sent_cycle, first + delay));
      end
    end else begin
      $display("core cycle %0d: every pipe sends from its first credit on", sb.cycle);
      sb.traffic(4'b1111, 100, 0, 16383);
    end
    check_initial_credits(1'b1);
    if (delay > 5) begin
      wait_cycles(40);
      sb.traffic_off();
    end
    wait_credits_home(60, home);
    wait_cycles(20);

    // A digest on the first initial credit gives pipe 0 nine pulses in nine consecutive cycles
    if (delay == 1 && sb.pulse_time[0].size() > INITIAL_CREDITS &&
        sb.pulse_time[0][INITIAL_CREDITS] != first + INITIAL_CREDITS) begin
      sb.error($sformatf("pipe 0: the credit of a digest on the first initial credit came in cycle %0d, expected %0d",
                         sb.pulse_time[0][INITIAL_CREDITS], first + INITIAL_CREDITS));
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (sb.pulses[pipe] - sb.sent[pipe] != INITIAL_CREDITS) begin
        sb.error($sformatf("pipe %0d holds %0d credits at rest, expected %0d (pulses %0d, digests %0d, %s)", pipe,
                           sb.pulses[pipe] - sb.sent[pipe], INITIAL_CREDITS, sb.pulses[pipe], sb.sent[pipe],
                           (delay <= 5) ? $sformatf("one digest on pipe 0 at the first initial credit + %0d", delay) :
                           "every pipe sending from its first credit on"));
      end
    end
  end
  sb.sender_delay_min = 1;
  sb.sender_delay_max = 3;

  // Skip the drain after a lost credit, which it would wait for until its limit. The next reset
  // gives the credits back.
  if (home) begin
    drain();
  end
endtask

task automatic test_core_reset();
  logic [KEY_W-1:0] resident;
  logic [127:0] wanted;
  logic [127:0] value;
  logic [31:0] word;
  logic [31:0] status;
  int polls;
  int set;
  int way;

  random_seeds();
  config_floor = 100;
  start_up();

  // A resident key, then traffic
  resident = sb.fresh_key(-1);
  send_one(0, resident, 16383);
  send_one(0, resident, 16383);
  wait_quiet(40);
  way = sb.find_way(resident, set);
  if (way < 0) begin
    sb.error("bench: the resident key was not admitted");
    set = 0;
    way = 0;
  end
  sb.traffic(4'b1111, 50, 0, 16383);
  set_floor(150);
  for (int row = 0; row < ROWS; row++) begin
    set_seed(row, random_key());
  end
  wait_cycles(200);

  // Reset in mid-traffic: fabric values stay and the core takes them
  $display("core cycle %0d: core reset in mid-traffic", sb.cycle);
  reset_core_now(40);
  check_fabric_values();
  read_status(status);
  if (!status[STATUS_CORE_READY]) begin
    sb.error("STATUS lacks CORE_READY after initialization");
  end
  check_way(set, way);
  send_one(2, resident, 16383);
  wait_quiet(40);
  probe_floor(150);
  wait_quiet(40);
  way = sb.find_way(resident, set);
  if (way >= 0) begin
    check_way(set, way);
  end
  sb.traffic(4'b1111, 50, 0, 16383);
  wait_cycles(300);

  // Reset in the middle of a commit handshake
  $display("core cycle %0d: core reset during a commit", sb.cycle);
  set_floor(120);
  for (int row = 0; row < ROWS; row++) begin
    set_seed(row, random_key());
  end
  reg_write(REG_CONTROL, 32'h1 << CONTROL_COMMIT);
  wait_cycles($urandom_range(8, 0));
  reset_core_now(30);
  check_fabric_values();
  read_status(status);
  if (status[STATUS_COMMIT_BUSY]) begin
    wait_cycles(100);
    read_status(status);
    if (status[STATUS_COMMIT_BUSY]) begin
      sb.error("COMMIT_BUSY stays set after a core reset");
    end
  end
  probe_floor(120);
  resident = sb.fresh_key(-1);
  send_one(3, resident, 9000);
  wait_quiet(40);
  way = sb.find_way(resident, set);
  if (way >= 0) begin
    check_way(set, way);
  end else begin
    sb.error("bench: the probe key was not admitted");
  end

  // Reset in the middle of a readout
  $display("core cycle %0d: core reset during a readout", sb.cycle);
  wanted = {1'(sb.epoch_bit_of(sb.table_epoch)), 23'(sb.table_est[set][way]), sb.table_key[set][way]};
  reg_write(REG_READOUT_SELECT, {22'd0, 2'(way), 2'd0, 6'(set)});
  reg_write(REG_CONTROL, 32'h1 << CONTROL_READOUT_START);
  wait_cycles($urandom_range(6, 0));
  reset_core_now(30);
  polls = 0;
  do begin
    read_status(status);
    polls++;
  end while (!status[STATUS_READOUT_DONE] && polls < 100);
  if (!status[STATUS_READOUT_DONE]) begin
    sb.error("a readout cut by a core reset never completed");
  end
  for (int n = 0; n < 4; n++) begin
    reg_read(REG_READOUT_DATA + 12'(4 * n), word);
    value[32*n +: 32] = word;
  end
  if (value != 0 && value != wanted) begin
    sb.error($sformatf("a readout cut by a core reset gave %h", value));
  end
  check_way(set, way);

  // Reset while BIST runs: no result is left
  $display("core cycle %0d: core reset during BIST", sb.cycle);
  reg_write(REG_CONTROL, 32'h1 << CONTROL_BIST_START);
  wait_cycles(400);
  reset_core_now(30);
  read_status(status);
  if (status[STATUS_BIST_DONE] || status[STATUS_BIST_PASS] || status[STATUS_BIST_BUSY]) begin
    sb.error($sformatf("STATUS reads %h after a core reset during BIST", status));
  end
  reg_expect(REG_BIST_FAIL, 0, "BIST_FAIL");
  commit_config();
  probe_floor(120);
  drain();

  // The fabric in reset when initialization ends: the core waits for it and copies the reset values
  $display("core cycle %0d: core reset with the fabric held in reset", sb.cycle);
  @(posedge clk_core);
  #(core_period_ns * 0.4);
  core_reset_assert();
  #(($urandom_range(1900, 100)) / 1000.0);
  ahb_hresetn = 1'b0;
  sb.fabric_defaults();
  wait_cycles(30);
  release_core();
  wait_cycles(400);
  if (sb.total_pulses() != 0) begin
    sb.error("credits returned while the fabric was in reset");
  end
  @(negedge clk_fabric);
  ahb_hresetn = 1'b1;
  check_initial_credits(1'b0);
  check_fabric_values();
  probe_floor(FLOOR_RESET);
  drain();

  // Initial credits used at once, each reset falling under load
  $display("core cycle %0d: digests on the initial credits", sb.cycle);
  initial_credit_resets();

  // Test mode with scan off: rst_core_n resets the core without the synchronizer, and the block then
  // works. The floor written here is copied by the core after the reset.
  $display("core cycle %0d: core reset in test mode", sb.cycle);
  test_mode = 1'b1;
  set_floor(FLOOR_RESET);
  reset_under_load();
  wait_cycles(20);
  release_core();
  check_initial_credits(1'b1);
  read_status(status);
  if (!status[STATUS_CORE_READY]) begin
    sb.error("STATUS lacks CORE_READY after a reset in test mode");
  end
  check_fabric_values();
  probe_floor(FLOOR_RESET);
  resident = sb.fresh_key(-1);
  send_one(1, resident, 16383);
  send_one(2, resident, 16383);
  send_one(3, resident, 16383);
  send_one(0, resident, 16383);
  send_one(1, resident, 16383);
  wait_quiet(40);
  way = sb.find_way(resident, set);
  if (way >= 0) begin
    check_way(set, way);
  end else begin
    sb.error("bench: the test mode probe key was not admitted");
  end
  sb.traffic(4'b1111, 50, 0, 16383);
  wait_cycles(300);
  sb.traffic_off();
  drain();
endtask

// Fabric reset alone, in mid-traffic and in the middle of a commit
task automatic reset_fabric_now(input int hold_cycles);
  logic [31:0] value;
  bit failed;

  ahb_lock();
  #(($urandom_range(1900, 100)) / 1000.0);
  ahb_hresetn = 1'b0;
  $display("core cycle %0d: fabric reset asserted", sb.cycle);
  repeat (hold_cycles) @(negedge clk_fabric);
  ahb_hresetn = 1'b1;
  sb.fabric_defaults();

  // The first transfer starts in the cycle the reset ends
  transfers.delete();
  transfers.push_back(make_transfer(1'b0, REG_FLOOR, 3'd2, 0));
  transfers.push_back(make_transfer(1'b1, REG_READOUT_SELECT, 3'd2, 32'h0000_0105));
  transfers.push_back(make_transfer(1'b0, REG_READOUT_SELECT, 3'd2, 0));
  ahb_pipelined = 1;
  ahb_start_now = 1;
  ahb_run();
  ahb_pipelined = 0;
  if (transfers[0].failed || transfers[0].rdata != FLOOR_RESET) begin
    sb.error($sformatf("first read after a fabric reset gave %h", transfers[0].rdata));
  end
  if (transfers[1].failed || transfers[2].failed || transfers[2].rdata != 32'h105) begin
    sb.error($sformatf("write in the first cycles after a fabric reset reads back %h", transfers[2].rdata));
  end
  ahb_unlock();
  reg_write(REG_READOUT_SELECT, 0);
endtask

function automatic string seed_name(input int choice);
  case (choice)
    0: return "old";
    1: return "new";
    2: return "reset";
    default: return "unknown";
  endcase
endfunction

task automatic test_fabric_reset();
  logic [KEY_W-1:0] old_seed [ROWS];
  logic [KEY_W-1:0] new_seed [ROWS];
  logic [KEY_W-1:0] probes [4];
  logic [KEY_W-1:0] low_probe;
  logic [KEY_W-1:0] high_probe;
  logic [127:0] way_value;
  logic [31:0] status;
  bit low_admitted;
  bit high_admitted;
  bit new_taken;
  int candidate_sets [3];
  int used_sets[$];
  int probe_sets[$];
  int found;
  int set;
  int way;
  int id;

  random_seeds();
  for (int row = 0; row < ROWS; row++) begin
    old_seed[row] = config_seed[row];
    new_seed[row] = random_key();
  end
  config_floor = 100;
  config_length = EPOCH_LENGTH_MIN;
  start_up();

  // Keep single digests under the floor so the table keeps empty ways for the floor probes
  sb.traffic(4'b1111, 30, 0, 6399);
  wait_cycles(300);
  readout(7, 1, way_value);

  // Fabric reset with no transfer open: the core keeps its copy
  reset_fabric_now(5);
  check_fabric_values();
  read_status(status);
  if (!status[STATUS_CORE_READY] || status[STATUS_COMMIT_BUSY] || status[STATUS_READOUT_DONE]) begin
    sb.error($sformatf("STATUS reads %h after a fabric reset", status));
  end
  wait_cycles(300);

  // Fabric reset while a commit crosses to the core
  $display("core cycle %0d: fabric reset during a commit", sb.cycle);
  for (int row = 0; row < ROWS; row++) begin
    set_seed(row, new_seed[row]);
  end
  set_floor(150);
  set_epoch_length(EPOCH_LENGTH_MIN + 512);
  sb.core_floor = -1;
  reg_write(REG_CONTROL, 32'h1 << CONTROL_COMMIT);
  repeat ($urandom_range(3, 0)) @(negedge clk_fabric);
  reset_fabric_now(5);
  check_fabric_values();
  wait_cycles(200);
  sb.traffic_off();
  drain();

  // Which whole configuration the core holds: floor 100 admits both probes, floor 150 only the second.
  // Each probe goes to a set with an empty way, so only the floor decides its admission.
  probe_sets.delete();
  for (int candidate = 0; candidate < SETS && probe_sets.size() < 2; candidate++) begin
    if (sb.set_minimum(candidate) == 0) begin
      probe_sets.push_back(candidate);
    end
  end
  if (probe_sets.size() < 2) begin
    sb.error("bench: no two sets with an empty way for the floor probes");
    probe_sets = '{0, 1};
  end
  low_probe = sb.fresh_key(probe_sets[0]);
  high_probe = sb.fresh_key(probe_sets[1]);
  sb.slot_key[0] = low_probe;
  sb.slot_len[0] = sb.len_for(120);
  send_slot(4'b0001, 1'b0);
  wait_cycles(4);
  sb.slot_key[1] = high_probe;
  sb.slot_len[1] = sb.len_for(200);
  send_slot(4'b0010, 1'b0);
  wait_quiet(40);
  low_admitted = sb.digests[sb.key_digests[low_probe][0]].admitted;
  high_admitted = sb.digests[sb.key_digests[high_probe][0]].admitted;
  new_taken = !low_admitted && high_admitted;
  if (low_admitted && high_admitted) begin
    $display("core cycle %0d: the core kept the old configuration", sb.cycle);
    sb.core_floor = 100;
    sb.core_epoch_length = EPOCH_LENGTH_MIN;
  end else if (high_admitted) begin
    $display("core cycle %0d: the core took the new configuration", sb.cycle);
    sb.core_floor = 150;
    sb.core_epoch_length = EPOCH_LENGTH_MIN + 512;
    for (int row = 0; row < ROWS; row++) begin
      sb.core_seed[row] = new_seed[row];
    end
  end else begin
    sb.error("the core holds neither the old nor the new floor after a fabric reset during a commit");
    sb.core_floor = -1;
  end
  drain();

  // The row 0 seed in effect in the next epoch belongs to the same configuration: find the set each probe took
  wait_until_cycle(sb.next_boundary + sb.boundary_guard + 2);
  $display("core cycle %0d: seeds of the new epoch", sb.cycle);
  for (int n = 0; n < 4; n++) begin
    do begin
      probes[n] = sb.fresh_key(-1);
      candidate_sets[0] = table_set(probes[n], old_seed[0]);
      candidate_sets[1] = table_set(probes[n], new_seed[0]);
      candidate_sets[2] = table_set(probes[n], '0);
    end while (candidate_sets[0] == candidate_sets[1] || candidate_sets[0] == candidate_sets[2] ||
               candidate_sets[1] == candidate_sets[2] || sb.set_used(used_sets, candidate_sets[0]) ||
               sb.set_used(used_sets, candidate_sets[1]) || sb.set_used(used_sets, candidate_sets[2]));
    for (int choice = 0; choice < 3; choice++) begin
      used_sets.push_back(candidate_sets[choice]);
    end
    sb.slot_key[n] = probes[n];
    sb.slot_len[n] = 16383;
    send_slot(PIPES'(1) << n, 1'b0);
    wait_cycles(4);
  end
  wait_quiet(40);
  for (int n = 0; n < 4; n++) begin
    found = -1;
    for (int choice = 0; choice < 3; choice++) begin
      readout(table_set(probes[n], (choice == 0) ? old_seed[0] : (choice == 1) ? new_seed[0] : '0), 0, way_value);
      if (way_value[KEY_W-1:0] == probes[n] && way_value[126:104] != 0) begin
        found = choice;
      end
    end
    if (found != (new_taken ? 1 : 0)) begin
      sb.error($sformatf("seed probe %0d took the set of the %s row 0 seed, the floor shows the %s configuration", n,
                         seed_name(found), seed_name(new_taken ? 1 : 0)));
    end
  end

  // A plain commit still works
  set_floor(180);
  commit_config();
  probe_floor(180);
  drain();
endtask

// Memory BIST in mid-traffic and with the report stream stalled
task automatic run_bist(input int timeout, input int new_floor, input logic [31:0] expected_fails, output int started);
  logic [31:0] status;
  logic [31:0] fails;
  logic [31:0] value;
  bit busy_seen;
  bit failed;

  started = sb.cycle;
  reg_write(REG_CONTROL, 32'h1 << CONTROL_BIST_START);
  busy_seen = 0;
  read_status(status);
  if (status[STATUS_CORE_READY] || status[STATUS_BIST_DONE]) begin
    sb.error($sformatf("STATUS reads %h right after BIST_START", status));
  end

  // Commands while BIST runs: readout refused, commit carried out
  if (new_floor >= 0) begin
    ahb_access(1'b1, REG_CONTROL, 3'd2, 32'h1 << CONTROL_READOUT_START, value, failed);
    if (!failed) begin
      sb.error("READOUT_START during BIST was not refused");
    end
    set_floor(new_floor);
    ahb_access(1'b1, REG_CONTROL, 3'd2, (32'h1 << CONTROL_COMMIT) | (32'h1 << CONTROL_READOUT_START), value, failed);
    if (!failed) begin
      sb.error("COMMIT with READOUT_START during BIST was not refused");
    end
    read_status(status);
    if (status[STATUS_COMMIT_BUSY]) begin
      sb.error("a refused CONTROL write started a commit");
    end
    commit_config();
  end

  do begin
    read_status(status);
    if (status[STATUS_BIST_BUSY]) begin
      busy_seen = 1;
    end
    if (!status[STATUS_BIST_DONE]) begin
      wait_cycles(100);
    end
  end while (!status[STATUS_BIST_DONE] && sb.cycle - started < timeout);
  $display("core cycle %0d: BIST status %h after %0d cycles", sb.cycle, status, sb.cycle - started);
  if (!status[STATUS_BIST_DONE]) begin
    sb.error("BIST did not complete");
  end
  if (!busy_seen) begin
    sb.error("STATUS never showed BIST_BUSY");
  end
  if (status[STATUS_BIST_PASS] != (expected_fails == 0) || status[STATUS_BIST_BUSY]) begin
    sb.error($sformatf("STATUS reads %h after BIST", status));
  end
  reg_read(REG_BIST_FAIL, fails);
  if (fails != expected_fails) begin
    sb.error($sformatf("BIST_FAIL reads %h, expected %h", fails, expected_fails));
  end
endtask

// Digests that were still in the ingress buffers at the BIST start belong to the new session
task automatic settle_bist_session(input int old_epoch, input int started);
  int held_back [PIPES];
  int late;

  for (int pipe = 0; pipe < PIPES; pipe++) begin
    held_back[pipe] = 0;
    late = 0;
    foreach (sb.pulse_time[pipe][n]) begin
      if (sb.pulse_time[pipe][n] <= started + 300) begin
        held_back[pipe]++;
      end else if (sb.pulse_time[pipe][n] <= started + 1200) begin
        late++;
      end
    end
    if (late > 0) begin
      sb.error($sformatf("pipe %0d returned %0d credits while BIST held the dispatcher", pipe, late));
    end
    held_back[pipe] -= INITIAL_CREDITS;
  end
  foreach (sb.digests[id]) begin
    if (sb.digests[id].epoch_lo == old_epoch) begin
      if (sb.digests[id].index < held_back[sb.digests[id].pipe]) begin
        sb.digests[id].epoch_hi = old_epoch;
      end else begin
        sb.digests[id].epoch_lo = old_epoch + 1;
        sb.digests[id].epoch_hi = old_epoch + 1;
      end
    end
  end
  sb.force_epoch_lo = -1;
  sb.force_epoch_hi = -1;
endtask

// Groups of +macro_fault: the failing macros of each group and the end of its window in ns (0 for none)
logic [31:0] fault_masks[$];
real fault_ends[$];

function automatic void read_fault_groups();
  string list;
  logic [31:0] mask;
  int value;
  int digits;
  bit in_time;
  byte character;

  fault_masks.delete();
  fault_ends.delete();
  if (!$value$plusargs("macro_fault=%s", list)) begin
    return;
  end
  mask = '0;
  value = 0;
  digits = 0;
  in_time = 0;
  for (int i = 0; i <= list.len(); i++) begin
    character = (i < list.len()) ? list.getc(i) : ",";
    if (character >= "0" && character <= "9") begin
      value = value * 10 + int'(character - "0");
      digits++;
    end else if (character == "@" || character == ",") begin
      if (in_time) begin
        fault_masks.push_back(mask);
        fault_ends.push_back(real'(value));
        mask = '0;
        in_time = 0;
      end else if (digits > 0 && value < BIST_MACROS) begin
        mask[value] = 1'b1;
      end else if (digits > 0) begin
        sb.error($sformatf("bench: +macro_fault names macro %0d", value));
      end
      in_time = (character == "@");
      value = 0;
      digits = 0;
    end else begin
      sb.error($sformatf("bench: +macro_fault=%s is not a list of macro numbers", list));
      return;
    end
  end
  if (mask != 0) begin
    fault_masks.push_back(mask);
    fault_ends.push_back(0.0);
  end
endfunction

// Start the model's epoch count at the epoch event that ends a BIST
task automatic restart_epochs_after_bist(input int epoch_events_before);
  int guard;

  guard = 0;
  while (sb.epoch_events_total == epoch_events_before && guard < 200) begin
    @(posedge clk_core);
    guard++;
  end
  if (sb.epoch_events_total == epoch_events_before) begin
    sb.error("no epoch event after BIST");
    return;
  end
  sb.epoch_start_of[sb.model_epoch] = sb.epoch_event_cycle[$];
  sb.next_boundary = sb.epoch_event_cycle[$] + sb.core_epoch_length;
endtask

task automatic test_mbist();
  logic [KEY_W-1:0] key;
  logic [KEY_W-1:0] bank_keys [ROWS][BANKS];
  real group_start;
  int set;
  int started;
  int old_epoch;
  int sent_before;
  int seen;
  int tries;
  int used_sets[$];
  int length;

  random_seeds();
  config_floor = 100;
  start_up();

  // BIST with stuck cells in the macros that +macro_fault names, one run per group
  read_fault_groups();
  group_start = 0.0;
  foreach (fault_masks[n]) begin
    if ($realtime < group_start) begin
      #(group_start - $realtime);
    end
    $display("core cycle %0d: BIST with stuck cells in macros %h", sb.cycle, fault_masks[n]);
    sb.model_new_epoch(1'b1);
    run_bist(12000, -1, fault_masks[n], started);
    if (fault_ends[n] == 0.0) begin
      $display("core cycle %0d: the stuck cells stay, so the run ends here", sb.cycle);
      drain();
      return;
    end
    if ($realtime > fault_ends[n]) begin
      sb.error($sformatf("bench: BIST ran past the fault window that ends at %0.0f ns", fault_ends[n]));
    end
    group_start = fault_ends[n];
  end
  if ($realtime < group_start) begin
    #(group_start - $realtime);
  end
  drain();

  // A full set and traffic
  set = $urandom_range(SETS - 1);
  for (int n = 0; n < 4; n++) begin
    send_one(n, sb.fresh_key(set), sb.len_for(120 + 10 * n));
    wait_cycles(4);
  end
  wait_quiet(40);
  check_set(set);
  sb.traffic(4'b1111, 70, 0, 16383);
  wait_cycles(300);

  // BIST in mid-traffic; the senders keep sending on the credits they hold
  $display("core cycle %0d: BIST in mid-traffic", sb.cycle);
  old_epoch = sb.model_epoch;
  sb.force_epoch_lo = old_epoch;
  sb.force_epoch_hi = old_epoch + 1;
  sb.model_new_epoch(1'b1);
  sent_before = sb.total_sent();
  run_bist(12000, -1, 0, started);
  settle_bist_session(old_epoch, started);
  $display("core cycle %0d: %0d digests sent during BIST", sb.cycle, sb.total_sent() - sent_before);
  sb.traffic(4'b1111, 40, 0, 2047);
  wait_cycles(200);
  sb.traffic_off();
  drain();

  // Counts and table restart empty
  check_set(set);
  key = sb.fresh_key(set);
  send_one(1, key, sb.len_for(200));
  wait_quiet(40);
  check_set(set);

  // BIST with the report stream stalled and candidates queued
  $display("core cycle %0d: BIST with the report stream stalled", sb.cycle);
  sb.ready_mode = READY_LOW;
  for (int n = 0; n < 16; n++) begin
    tries = 0;
    do begin
      set = $urandom_range(SETS - 1);
      tries++;
    end while ((sb.set_used(used_sets, set) || sb.set_minimum(set) != 0) && tries < 1000);
    if (tries >= 1000) begin
      sb.error("bench: too few sets with an empty way");
      break;
    end
    used_sets.push_back(set);
    sb.slot_key[n % PIPES] = sb.fresh_key(set);
    sb.slot_len[n % PIPES] = sb.len_for(150);
    send_slot(PIPES'(1) << (n % PIPES), 1'b0);
    wait_cycles(1);
  end
  wait_cycles(60);
  old_epoch = sb.model_epoch;
  sb.model_new_epoch(1'b1);
  run_bist(12000, 60, 0, started);
  sb.ready_mode = READY_HIGH;
  drain();
  probe_floor(60);
  wait_quiet(40);

  // Traffic resumes
  sb.traffic(4'b1111, 50, 0, 16383);
  wait_cycles(200);
  sb.traffic_off();
  drain();

  // BIST while the table takes admissions from a full queue. The table takes one every two
  // cycles, and four starts at unrelated phases let the first drain cycle meet an admission.
  for (int start = 0; start < 4; start++) begin
    $display("core cycle %0d: BIST with the admission queue full, start %0d", sb.cycle, start);
    sb.traffic(4'b1111, 100, 8192, 16383);
    wait_cycles(40 + $urandom_range(7));
    old_epoch = sb.model_epoch;
    sb.force_epoch_lo = old_epoch;
    sb.force_epoch_hi = old_epoch + 1;
    sb.model_new_epoch(1'b1);
    run_bist(12000, -1, 0, started);
    settle_bist_session(old_epoch, started);
    sb.traffic_off();
    drain();
  end

  // Short epochs from the next BIST on, and an epoch change so that the banks run in epoch bit 1
  $display("core cycle %0d: BIST after an epoch change restarts the banks' epochs", sb.cycle);
  set_epoch_length(EPOCH_LENGTH_MIN);
  commit_config();
  seen = sb.epoch_events_total;
  sb.model_new_epoch(1'b1);
  run_bist(12000, -1, 0, started);
  restart_epochs_after_bist(seen);
  wait_until_cycle(sb.next_boundary + 40);
  seen = sb.epoch_events_total;
  sb.model_new_epoch(1'b1);
  run_bist(12000, -1, 0, started);
  restart_epochs_after_bist(seen);

  // One key into every bank of every row in the first epoch after BIST
  wait_until_cycle(sb.epoch_start_of[sb.model_epoch] + 40);
  length = sb.len_for(sb.core_floor + 40);
  for (int row = 0; row < ROWS; row++) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_keys[row][bank] = key_in_bank(row, bank);
      send_one((row * BANKS + bank) % PIPES, bank_keys[row][bank], length);
      wait_cycles(3);
    end
  end
  drain();

  // The same keys in the next epoch count from zero in the row that decides them
  wait_until_cycle(sb.next_boundary + 40);
  $display("core cycle %0d: the same keys in the second epoch after BIST", sb.cycle);
  for (int row = 0; row < ROWS; row++) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      preload_other_rows(bank_keys[row][bank], row);
      send_one((row * BANKS + bank) % PIPES, bank_keys[row][bank], length);
      wait_cycles(3);
    end
  end
  drain();
  $display("core cycle %0d: %0d admits, %0d evicts", sb.cycle, sb.admits_total, sb.evicts_total);
endtask

// Lane gates: each pipe alone after an idle spell, a one-lane slot behind a stalled row, an epoch
// marker with every lane idle, and BIST and a core reset under the traffic of one pipe
task automatic test_lanes();
  random_seeds();
  config_floor = 8;
  config_length = EPOCH_LENGTH_MIN;
  start_up();
  lanes_sequence();
endtask

// The lane gate cases on a running block, also appended to another run by +lanes
task automatic lanes_sequence();
  int bank;
  int started;
  int old_epoch;
  int seen;

  // First digest of each pipe after a spell in which the row and collector gates shut. The first
  // digest after reset release comes from pipe 0, and the traffic after BIST and after the core
  // reset below starts the same way.
  for (int pipe = 0; pipe < PIPES; pipe++) begin
    wait_quiet(40);
    $display("core cycle %0d: first digest on pipe %0d after an idle spell", sb.cycle, pipe);
    send_one(pipe, sb.fresh_key(-1), $urandom_range(3000, 500));
  end
  wait_quiet(40);

  // Three pipes into one bank of row 0 fill its queue, so the slot of pipe 3 alone waits in the
  // skid buffer and the row register while the row stalls.
  bank = $urandom_range(BANKS - 1);
  $display("core cycle %0d: a slot of pipe 3 alone behind slots that stall row 0 at bank %0d", sb.cycle, bank);
  for (int n = 0; n < 14; n++) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      sb.slot_key[pipe] = key_in_bank(0, bank);
      sb.slot_len[pipe] = $urandom_range(3000, 500);
    end
    send_slot((n == 8) ? 4'b1000 : 4'b0111, 1'b0);
  end
  drain();

  // an epoch marker passes with every lane idle, then each pipe sends again
  seen = sb.epoch_events_total;
  wait_until_cycle(sb.next_boundary + 60);
  if (sb.epoch_events_total == seen) begin
    sb.error("no epoch event while every lane was idle");
  end
  $display("core cycle %0d: digests after an epoch marker with every lane idle", sb.cycle);
  for (int pipe = PIPES - 1; pipe >= 0; pipe--) begin
    send_one(pipe, sb.fresh_key(-1), $urandom_range(3000, 500));
    wait_cycles(2);
  end
  drain();

  // BIST starts while pipe 2 alone sends at full rate
  $display("core cycle %0d: BIST under the traffic of pipe 2", sb.cycle);
  sb.sender_delay_min = 1;
  sb.sender_delay_max = 1;
  sb.traffic(4'b0100, 100, 0, 16383);
  wait_cycles(100);
  old_epoch = sb.model_epoch;
  sb.force_epoch_lo = old_epoch;
  sb.force_epoch_hi = old_epoch + 1;
  sb.model_new_epoch(1'b1);
  seen = sb.epoch_events_total;
  run_bist(12000, -1, 0, started);
  settle_bist_session(old_epoch, started);
  restart_epochs_after_bist(seen);
  sb.traffic_off();
  drain();
  sb.traffic(4'b0010, 100, 0, 16383);
  wait_cycles(200);
  sb.traffic_off();
  drain();

  // a core reset under the traffic of pipe 1, then pipe 3 alone
  $display("core cycle %0d: core reset under the traffic of pipe 1", sb.cycle);
  sb.traffic(4'b0010, 100, 0, 16383);
  wait_cycles(150);
  sb.traffic_off();
  reset_core_now(20);
  sb.traffic(4'b1000, 100, 0, 16383);
  wait_cycles(200);
  sb.traffic_off();
  drain();
  $display("core cycle %0d: %0d digests, %0d admits, %0d evicts", sb.cycle, sb.total_sent(), sb.admits_total,
           sb.evicts_total);
endtask

// Saturation of counters and estimates

localparam longint SATURATE_PAST_BIT_30 = 64'h5000_0000;
localparam longint SATURATE_PAST_MAX = 64'h8100_0000;
localparam longint SATURATE_EPOCH = 38000;
localparam int SATURATE_LEN = 16383;

// Key that hashes like another in rows 0 and 1 when both rows have the same seed. Flipping bits
// 0, 16, 22 and 38 of the substituted key, shifted by up to 38, cancels in both folds: 0 and 22
// meet in row 0, as do 16 and 38, and after row 1's rotation 22 meets 38 and 0 meets 16.
function automatic logic [KEY_W-1:0] hash_twin(input logic [KEY_W-1:0] key, input logic [KEY_W-1:0] seed,
                                               input int shift);
  logic [KEY_W-1:0] flips;
  logic [KEY_W-1:0] mixed;
  logic [3:0] wanted;

  flips = '0;
  flips[0 + shift] = 1'b1;
  flips[16 + shift] = 1'b1;
  flips[22 + shift] = 1'b1;
  flips[38 + shift] = 1'b1;
  mixed = key ^ seed;
  for (int n = 0; n < KEY_W / 4; n++) begin
    wanted = SBOX[mixed[4*n +: 4]] ^ flips[4*n +: 4];
    for (int entry = 0; entry < 16; entry++) begin
      if (SBOX[entry] == wanted) begin
        mixed[4*n +: 4] = 4'(entry);
      end
    end
  end
  return mixed ^ seed;
endfunction

// Send the flood until the hot counters hold a total, then let the block settle
task automatic flood_until(input logic [KEY_W-1:0] key, input longint total);
  int started;

  started = sb.cycle;
  sb.flood_start(key, SATURATE_LEN, total);
  while (sb.flood_on) begin
    @(posedge clk_core);
  end
  wait_quiet(40);
  sb.flood_record();
  $display("core cycle %0d: counters of the hot key at %0d bytes after %0d digests, %0d cycles for this part",
           sb.cycle, sb.flood_total, sb.flood_digests, sb.cycle - started);
endtask

task automatic set_floor_now(input int floor);
  set_floor(floor);
  commit_config();
endtask

task automatic test_saturate();
  logic [KEY_W-1:0] seed;
  logic [KEY_W-1:0] hot;
  logic [KEY_W-1:0] twins [WAYS];
  logic [KEY_W-1:0] cold;
  longint boundary;
  int set;
  int way;
  int found_set;

  // Both rows take one seed, so that twins of a key exist. After another test in the same run,
  // the core is reset and programmed while it is held.
  seed = random_key();
  if (ahb_hresetn) begin
    $display("core cycle %0d: core reset for the saturation test", sb.cycle);
    core_reset_assert();
    wait_cycles(16);
    for (int row = 0; row < ROWS; row++) begin
      set_seed(row, seed);
    end
    set_floor(8);
    set_epoch_length(SATURATE_EPOCH);
    release_core();
    check_initial_credits(1'b1);
    reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT after the core reset");
    sb.drop_count_seen = 0;
  end else begin
    for (int row = 0; row < ROWS; row++) begin
      config_seed[row] = seed;
    end
    config_floor = 8;
    config_length = SATURATE_EPOCH;
    start_up();
  end
  boundary = sb.next_boundary;
  sb.sender_delay_min = 1;
  sb.sender_delay_max = 1;

  // One hot key in bank 0 of row 0 and bank 1 of row 1, twins on its counters and in its set,
  // and a cold key in the same banks
  hot = bank_spread_key(0);
  cold = bank_spread_key(0);
  set = sb.set_for(hot, sb.model_epoch);
  for (int n = 0; n < WAYS; n++) begin
    twins[n] = hash_twin(hot, seed, n);
    for (int row = 0; row < ROWS; row++) begin
      if (twins[n] == hot || sb.global_counter(twins[n], sb.model_epoch, row) !=
                             sb.global_counter(hot, sb.model_epoch, row)) begin
        sb.error($sformatf("bench: twin %0d does not share the hot key's counter in row %0d", n, row));
      end
    end
    if (sb.set_for(twins[n], sb.model_epoch) != set) begin
      sb.error($sformatf("bench: twin %0d is not in set %0d", n, set));
    end
  end

  // Fill the hot key's set with small estimates
  $display("core cycle %0d: fill set %0d, then flood one key on four pipes", sb.cycle, set);
  for (int way = 0; way < WAYS; way++) begin
    send_one(way, sb.fresh_key(set), sb.len_for(20 + 10 * way));
    wait_cycles(4);
  end
  wait_quiet(40);
  check_set(set);

  // No candidates while the counters climb past bit 30, where bit 29 is still clear
  set_floor_now(EST_MAX);
  flood_until(hot, SATURATE_PAST_BIT_30);

  // The estimate has saturated and the hot key evicts the smallest way. Each probe is followed
  // in its banks by the cold key, whose result has bit 30 clear, and by three lone cold digests,
  // so over twelve probes the hot result is stored in every queue position of both banks. The
  // cold digests have length 0 and stay under the floor.
  set_floor_now(0);
  for (int probe = 0; probe < 12; probe++) begin
    sb.slot_key[0] = hot;
    sb.slot_len[0] = 0;
    sb.slot_key[1] = cold;
    sb.slot_len[1] = 0;
    send_slot(4'b0011, 1'b1);
    for (int n = 0; n < 3; n++) begin
      send_one(2 + n % 2, cold, 0);
    end
    wait_quiet(40);
    way = sb.find_way(hot, found_set);
    if (way < 0 || found_set != set) begin
      sb.error($sformatf("bench: the hot key is not in set %0d after probe %0d", set, probe));
    end else begin
      check_way(set, way);
    end
  end
  check_set(set);

  // Past 2^31 - 1, where the counters hold at the largest value
  set_floor_now(EST_MAX);
  flood_until(hot, SATURATE_PAST_MAX);
  set_floor_now(0);
  send_one(1, hot, SATURATE_LEN);
  wait_quiet(40);
  check_set(set);

  // Three twins in one slot merge on the saturated counters and replace the three small ways
  sb.slot_key[1] = twins[0];
  sb.slot_len[1] = SATURATE_LEN;
  sb.slot_key[2] = twins[1];
  sb.slot_len[2] = 1;
  sb.slot_key[3] = twins[2];
  sb.slot_len[3] = 0;
  send_slot(4'b1110, 1'b1);
  wait_quiet(40);
  check_set(set);

  // With every way at the largest estimate nothing is replaced
  send_one(2, twins[3], SATURATE_LEN);
  wait_cycles(4);
  send_one(3, sb.fresh_key(set), sb.len_for(250));
  wait_quiet(40);
  check_set(set);
  drain();

  // In the next epoch the saturated counters read as empty
  if (sb.cycle > boundary - 200) begin
    sb.error("bench: the saturation checks ran into the epoch change");
  end
  wait_until_cycle(boundary + 40);
  $display("core cycle %0d: the hot key and a twin in the new epoch", sb.cycle);
  sb.slot_epoch_lo = sb.model_epoch;
  sb.slot_epoch_hi = sb.model_epoch;
  send_one(0, hot, sb.len_for(30));
  wait_cycles(4);
  send_one(1, twins[3], sb.len_for(12));
  sb.slot_epoch_lo = -1;
  sb.slot_epoch_hi = -1;
  wait_quiet(40);
  check_set(set);
  drain();
endtask

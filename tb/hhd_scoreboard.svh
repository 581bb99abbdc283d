// Scoreboard and sender state

class hhd_scoreboard;

  // Digest records
  typedef struct {
    logic [KEY_W-1:0] key;
    int pipe;
    int index;
    int len;
    int sent;
    int epoch_lo;
    int epoch_hi;
    int floor;
    bit exact;
    int unsigned exact_est;
    bit grouped;
    bit admitted;
    logic [ROWS*16-1:0] counters;
    int set;
    logic [PIPES*32-1:0] departed;
  } digest_t;

  digest_t digests[$];
  int key_digests [logic [KEY_W-1:0]][$];
  int contributions [int][$];

  // Model epochs: ids grow by one at every epoch start and every initialization
  int model_epoch;
  int epoch_count_of [int];
  logic [ROWS*KEY_W-1:0] seeds_of [int];
  int epoch_start_of [int];
  longint next_boundary;
  longint last_boundary;
  int boundary_guard;

  // Configuration copies
  logic [KEY_W-1:0] fabric_seed [ROWS];
  int fabric_floor;
  longint fabric_epoch_length;
  int fabric_select;
  logic [KEY_W-1:0] core_seed [ROWS];
  int core_floor;
  longint core_epoch_length;

  // Candidate table
  logic [KEY_W-1:0] table_key [SETS][WAYS];
  int unsigned table_est [SETS][WAYS];
  int table_epoch_of_way [SETS][WAYS];
  int table_epoch;

  // Expected report events of directed slots
  typedef struct {
    logic [4*32-1:0] members;
    int count;
    int epoch;
    int slot;
  } group_t;

  // Slots since the core reset; the admission order starts at pipe slot mod 4
  int slot_count;
  bit slot_count_known;

  group_t groups[$];
  logic [127:0] expected_events[$];
  bit choice_active;
  int choice_count;
  logic [4*32-1:0] choice_order [4];
  bit choice_alive [4];
  logic [127:0] choice_events [4][$];
  int choice_prefix;
  int choice_group_count;

  // Receiver state
  int receive_epoch;
  int pending_evict_set;
  int pending_evict_way;
  int unsigned pending_evict_est;
  int last_admit_index [PIPES];
  int track_open[$];
  int account_must_drop;
  int account_possible;
  int events_total;
  int admits_total;
  int evicts_total;
  int epoch_events_total;
  int epoch_event_cycle[$];
  int last_event_cycle;
  logic [127:0] event_log[$];
  int event_log_cycle[$];

  int errors;

  function void error(input string message);
    errors++;
    $display("ERROR at core cycle %0d: %s", cycle, message);
    if (errors >= 25) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function logic [ROWS*KEY_W-1:0] pack_seeds(input logic [KEY_W-1:0] seed [ROWS]);
    logic [ROWS*KEY_W-1:0] packed_seeds;

    for (int row = 0; row < ROWS; row++) begin
      packed_seeds[row*KEY_W +: KEY_W] = seed[row];
    end
    return packed_seeds;
  endfunction

  function logic [KEY_W-1:0] seed_for(input int epoch, input int row);
    logic [ROWS*KEY_W-1:0] packed_seeds;

    if (seeds_of.exists(epoch)) begin
      packed_seeds = seeds_of[epoch];
    end else begin
      packed_seeds = pack_seeds(core_seed);
    end
    return packed_seeds[row*KEY_W +: KEY_W];
  endfunction

  // Counter of a key in a row under the seeds of an epoch, as a global index
  function int global_counter(input logic [KEY_W-1:0] key, input int epoch, input int row);
    return row * COUNTERS + row_counter(key, seed_for(epoch, row), row);
  endfunction

  function int set_for(input logic [KEY_W-1:0] key, input int epoch);
    return table_set(key, seed_for(epoch, 0));
  endfunction

  function int digest_counter(input int id, input int row);
    return row * COUNTERS + int'(digests[id].counters[row*16 +: 16]);
  endfunction

  // Start a new epoch in the model
  function void model_new_epoch(input bit initialization);
    int previous;

    previous = model_epoch;
    model_epoch++;
    if (initialization || !epoch_count_of.exists(previous)) begin
      epoch_count_of[model_epoch] = INIT_EPOCH_COUNT;
    end else begin
      epoch_count_of[model_epoch] = epoch_count_of[previous] + 1;
    end
    seeds_of[model_epoch] = pack_seeds(core_seed);
    epoch_start_of[model_epoch] = cycle;
    if (!initialization) begin
      last_boundary = cycle;
    end
    next_boundary = cycle + ((core_epoch_length < EPOCH_LENGTH_MIN) ? EPOCH_LENGTH_MIN : core_epoch_length);
  endfunction

  function int epoch_bit_of(input int epoch);
    return (epoch_count_of[epoch] - INIT_EPOCH_COUNT) & 1;
  endfunction

  // Digests near an epoch change have an uncertain epoch
  function bit near_boundary(input longint at);
    return (at >= next_boundary - boundary_guard) || (at <= last_boundary + boundary_guard);
  endfunction

  // Sum of one counter over the digests that a rule selects

  bit sum_uncertain;

  function longint unsigned counter_sum(input int counter, input int epoch, input int rule, input int id,
                                                 input int limit);
    longint unsigned total;
    digest_t other;
    digest_t self;
    bit certain_epoch;
    bit possible_epoch;
    int departed_count;
    int list[$];

    total = 0;
    self = digests[id];
    if (contributions.exists(counter)) begin
      list = contributions[counter];
    end
    foreach (list[n]) begin
      other = digests[list[n]];
      certain_epoch = (other.epoch_lo == epoch) && (other.epoch_hi == epoch);
      possible_epoch = (other.epoch_lo <= epoch) && (epoch <= other.epoch_hi);
      case (rule)
        SUM_EXACT: begin
          if (other.sent <= self.sent) begin
            if (certain_epoch) begin
              total += other.len;
            end else if (possible_epoch) begin
              sum_uncertain = 1;
            end
          end
        end
        SUM_LOWER: begin
          if (certain_epoch) begin
            departed_count = int'(self.departed[other.pipe*32 +: 32]);
            if (other.pipe == self.pipe) begin
              if (other.index <= self.index) begin
                total += other.len;
              end
            end else if (other.index < departed_count) begin
              total += other.len;
            end
          end
        end
        default: begin
          if (possible_epoch && other.sent <= limit) begin
            total += other.len;
          end
        end
      endcase
    end
    return total;
  endfunction

  function int unsigned digest_estimate(input int id, input int epoch, input int rule, input int limit);
    longint unsigned smallest;
    longint unsigned total;

    smallest = '1;
    for (int row = 0; row < ROWS; row++) begin
      total = counter_sum(digest_counter(id, row), epoch, rule, id, limit);
      if (total < smallest) begin
        smallest = total;
      end
    end
    return estimate_of(smallest);
  endfunction

  // Cycle by which a digest had surely left its ingress buffer
  function int departure_bound(input int id, input int fallback);
    int position;

    position = INITIAL_CREDITS + digests[id].index;
    if (position < pulse_time[digests[id].pipe].size()) begin
      return pulse_time[digests[id].pipe][position];
    end
    return fallback;
  endfunction

  // Record a digest as it is presented to the block
  function int record_digest(input int pipe, input logic [KEY_W-1:0] key, input int len, input int epoch_lo,
                                       input int epoch_hi, input bit exact);
    digest_t record;
    int id;

    record.key = key;
    record.pipe = pipe;
    record.index = sent[pipe];
    record.len = len;
    record.sent = cycle;
    record.epoch_lo = epoch_lo;
    record.epoch_hi = epoch_hi;
    record.floor = core_floor;
    record.exact = exact;
    record.exact_est = 0;
    record.grouped = 0;
    record.admitted = 0;
    for (int row = 0; row < ROWS; row++) begin
      record.counters[row*16 +: 16] = 16'(global_counter(key, epoch_lo, row) - row * COUNTERS);
      if (epoch_hi != epoch_lo && global_counter(key, epoch_hi, row) != global_counter(key, epoch_lo, row)) begin
        error("bench: a digest of uncertain epoch hashes differently in its two epochs");
      end
    end
    record.set = set_for(key, epoch_lo);
    for (int other = 0; other < PIPES; other++) begin
      record.departed[other*32 +: 32] = (pulses[other] > INITIAL_CREDITS) ? pulses[other] - INITIAL_CREDITS : 0;
    end
    id = digests.size();
    digests.push_back(record);
    key_digests[key].push_back(id);
    for (int row = 0; row < ROWS; row++) begin
      contributions[digest_counter(id, row)].push_back(id);
    end
    return id;
  endfunction

  // Exact estimate of a directed digest
  function int unsigned exact_estimate(input int id);
    int unsigned estimate;

    sum_uncertain = 0;
    estimate = digest_estimate(id, digests[id].epoch_lo, SUM_EXACT, 0);
    if (sum_uncertain || digests[id].epoch_lo != digests[id].epoch_hi) begin
      error($sformatf("bench: directed digest %0d shares a counter with a digest of uncertain epoch", id));
    end
    return estimate;
  endfunction

  // Table model
  function bit way_current(input int set, input int way);
    return table_est[set][way] != 0 && table_epoch_of_way[set][way] == table_epoch;
  endfunction

  function void table_clear();
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        table_key[set][way] = '0;
        table_est[set][way] = 0;
        table_epoch_of_way[set][way] = table_epoch;
      end
    end
  endfunction

  // Ways of the old epoch become empty but keep their keys, as the sweep leaves them
  function void table_enter_epoch(input int epoch);
    table_epoch = epoch;
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        table_est[set][way] = 0;
        table_epoch_of_way[set][way] = epoch;
      end
    end
  endfunction

  // Way for a key that is not valid in its set: an empty way holding the key, else the first empty way
  function int empty_way_for(input logic [KEY_W-1:0] key, input int set);
    for (int way = 0; way < WAYS; way++) begin
      if (!way_current(set, way) && table_key[set][way] == key) begin
        return way;
      end
    end
    for (int way = 0; way < WAYS; way++) begin
      if (!way_current(set, way)) begin
        return way;
      end
    end
    return -1;
  endfunction

  function int set_minimum(input int set);
    int unsigned smallest;

    smallest = '1;
    for (int way = 0; way < WAYS; way++) begin
      if (!way_current(set, way)) begin
        return 0;
      end
      if (table_est[set][way] < smallest) begin
        smallest = table_est[set][way];
      end
    end
    return int'(smallest);
  endfunction

  // One admission through the replacement rules; events are appended
  function void table_admit(input logic [KEY_W-1:0] key, input int unsigned estimate, input int set,
                                      ref logic [127:0] produced[$]);
    int victim;
    int unsigned smallest;

    for (int way = 0; way < WAYS; way++) begin
      if (way_current(set, way) && table_key[set][way] == key) begin
        table_est[set][way] = estimate;
        return;
      end
    end

    victim = empty_way_for(key, set);
    if (victim < 0) begin
      smallest = '1;
      for (int way = 0; way < WAYS; way++) begin
        if (table_est[set][way] < smallest) begin
          smallest = table_est[set][way];
          victim = way;
        end
      end
      if (estimate <= smallest) begin
        return;
      end
      produced.push_back(make_event(1'b0, table_est[set][victim], table_key[set][victim]));
    end

    table_key[set][victim] = key;
    table_est[set][victim] = estimate;
    table_epoch_of_way[set][victim] = table_epoch;
    produced.push_back(make_event(1'b1, estimate, key));
  endfunction

  // Run a group in one order; the table is restored unless the order is kept
  function void run_order(input logic [4*32-1:0] order, input int count, input bit keep,
                                    ref logic [127:0] produced[$]);
    logic [KEY_W-1:0] saved_key [4][WAYS];
    int unsigned saved_est [4][WAYS];
    int saved_epoch [4][WAYS];
    int saved_set [4];
    int id;

    for (int n = 0; n < count; n++) begin
      id = int'(order[n*32 +: 32]);
      saved_set[n] = digests[id].set;
      for (int way = 0; way < WAYS; way++) begin
        saved_key[n][way] = table_key[saved_set[n]][way];
        saved_est[n][way] = table_est[saved_set[n]][way];
        saved_epoch[n][way] = table_epoch_of_way[saved_set[n]][way];
      end
    end

    for (int n = 0; n < count; n++) begin
      id = int'(order[n*32 +: 32]);
      table_admit(digests[id].key, digests[id].exact_est, digests[id].set, produced);
    end

    if (!keep) begin
      for (int n = count - 1; n >= 0; n--) begin
        for (int way = 0; way < WAYS; way++) begin
          table_key[saved_set[n]][way] = saved_key[n][way];
          table_est[saved_set[n]][way] = saved_est[n][way];
          table_epoch_of_way[saved_set[n]][way] = saved_epoch[n][way];
        end
      end
    end
  endfunction

  // Expand a directed slot into expected events; the admission order rotates over the pipes by slot
  function void expand_group(input group_t group);
    logic [4*32-1:0] order;
    logic [127:0] produced[$];
    logic [127:0] first[$];
    bit duplicate;
    bit all_same;
    int position;
    int id;

    choice_count = 0;
    for (int start = 0; start < PIPES; start++) begin
      if (group.slot >= 0 && start != group.slot % PIPES) begin
        continue;
      end
      position = 0;
      order = '0;
      for (int step = 0; step < PIPES; step++) begin
        for (int n = 0; n < group.count; n++) begin
          id = int'(group.members[n*32 +: 32]);
          if (digests[id].pipe == (start + step) % PIPES) begin
            order[position*32 +: 32] = id;
            position++;
          end
        end
      end
      duplicate = 0;
      for (int other = 0; other < choice_count; other++) begin
        if (choice_order[other] == order) begin
          duplicate = 1;
        end
      end
      if (!duplicate) begin
        choice_order[choice_count] = order;
        choice_events[choice_count].delete();
        produced.delete();
        run_order(order, group.count, 1'b0, produced);
        foreach (produced[n]) begin
          choice_events[choice_count].push_back(produced[n]);
        end
        choice_alive[choice_count] = 1;
        choice_count++;
      end
    end

    all_same = 1;
    for (int other = 1; other < choice_count; other++) begin
      if (choice_events[other].size() != choice_events[0].size()) begin
        all_same = 0;
      end else begin
        foreach (choice_events[other][n]) begin
          if (choice_events[other][n] != choice_events[0][n]) begin
            all_same = 0;
          end
        end
      end
    end

    if (all_same) begin
      first.delete();
      run_order(choice_order[0], group.count, 1'b1, first);
      foreach (first[n]) begin
        expected_events.push_back(first[n]);
      end
    end else begin
      choice_active = 1;
      choice_prefix = 0;
      choice_group_count = group.count;
    end
  endfunction

  function void commit_choice(input int choice);
    logic [127:0] produced[$];

    run_order(choice_order[choice], choice_group_count, 1'b1, produced);
    choice_active = 0;
  endfunction

  function void ensure_expected();
    while (!choice_active && expected_events.size() == 0 && groups.size() > 0 && groups[0].epoch == receive_epoch) begin
      expand_group(groups.pop_front());
    end
  endfunction

  // Settle a pending choice whose every surviving order is complete
  function bit settle_choice();
    for (int choice = 0; choice < choice_count; choice++) begin
      if (choice_alive[choice] && choice_events[choice].size() == choice_prefix) begin
        commit_choice(choice);
        return 1;
      end
    end
    return 0;
  endfunction

  function bit exact_pending();
    ensure_expected();
    return choice_active || expected_events.size() > 0;
  endfunction

  function void exact_event(input logic [127:0] data);
    logic [127:0] wanted;
    int alive;
    int last;

    if (expected_events.size() > 0) begin
      wanted = expected_events.pop_front();
      if (wanted != data) begin
        error($sformatf("report event %s, expected %s", event_text(data), event_text(wanted)));
      end
      return;
    end

    alive = 0;
    last = -1;
    for (int choice = 0; choice < choice_count; choice++) begin
      if (choice_alive[choice]) begin
        if (choice_prefix < choice_events[choice].size() && choice_events[choice][choice_prefix] == data) begin
          alive++;
          last = choice;
        end else begin
          choice_alive[choice] = 0;
        end
      end
    end
    choice_prefix++;
    if (alive == 0) begin
      error($sformatf("report event %s fits no admission order of its slot", event_text(data)));
      choice_active = 0;
      return;
    end
    if (alive == 1 && choice_events[last].size() == choice_prefix) begin
      commit_choice(last);
    end else begin
      void'(settle_choice_if_all_complete());
    end
  endfunction

  function bit settle_choice_if_all_complete();
    for (int choice = 0; choice < choice_count; choice++) begin
      if (choice_alive[choice] && choice_events[choice].size() != choice_prefix) begin
        return 0;
      end
    end
    return settle_choice();
  endfunction

  // Bounds of an estimate whose slot grouping is not known
  function void estimate_bounds(input int id, input int epoch, input int at, output int unsigned lower,
                                          output int unsigned upper);
    int limit;

    limit = departure_bound(id, at);
    if (at < limit) begin
      limit = at;
    end
    if (digests[id].exact && digests[id].epoch_lo == digests[id].epoch_hi) begin
      lower = digests[id].exact_est;
      upper = digests[id].exact_est;
    end else begin
      lower = (digests[id].epoch_lo == digests[id].epoch_hi) ? digest_estimate(id, epoch, SUM_LOWER, 0) : 0;
      upper = digest_estimate(id, epoch, SUM_UPPER, limit);
    end
  endfunction

  function int find_way(input logic [KEY_W-1:0] key, output int found_set);
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (way_current(set, way) && table_key[set][way] == key) begin
          found_set = set;
          return way;
        end
      end
    end
    found_set = -1;
    return -1;
  endfunction

  function void track_event(input logic [127:0] data);
    logic [KEY_W-1:0] key;
    int unsigned estimate;
    int unsigned lower;
    int unsigned upper;
    int unsigned smallest;
    int id;
    int set;
    int way;
    int chosen;
    int same_key[$];

    key = data[KEY_W-1:0];
    estimate = data[126:104];

    if (!data[127]) begin
      if (pending_evict_set >= 0) begin
        error($sformatf("evict event %s follows an evict without its admit", event_text(data)));
      end
      way = find_way(key, set);
      if (way < 0) begin
        error($sformatf("evict event %s for a key that is not resident", event_text(data)));
        return;
      end
      if (estimate != table_est[set][way]) begin
        error($sformatf("evict event %s, the way holds estimate %0d", event_text(data), table_est[set][way]));
      end
      smallest = '1;
      chosen = -1;
      for (int other = 0; other < WAYS; other++) begin
        if (!way_current(set, other)) begin
          error($sformatf("evict event %s from set %0d, which has an empty way", event_text(data), set));
        end else if (table_est[set][other] < smallest) begin
          smallest = table_est[set][other];
          chosen = other;
        end
      end
      if (chosen != way) begin
        error($sformatf("evict event %s takes way %0d of set %0d, the smallest is way %0d", event_text(data), way,
                        set, chosen));
      end
      pending_evict_set = set;
      pending_evict_way = way;
      pending_evict_est = table_est[set][way];
      table_est[set][way] = 0;
      evicts_total++;
      return;
    end

    if (!key_digests.exists(key)) begin
      error($sformatf("admit event %s for a key never sent", event_text(data)));
      return;
    end
    id = -1;
    same_key = key_digests[key];
    foreach (same_key[n]) begin
      if (id < 0 && !digests[same_key[n]].grouped && !digests[same_key[n]].admitted &&
          digests[same_key[n]].epoch_lo <= receive_epoch && receive_epoch <= digests[same_key[n]].epoch_hi) begin
        id = same_key[n];
      end
    end
    if (id < 0) begin
      error($sformatf("admit event %s matches no candidate of epoch %0d", event_text(data), receive_epoch));
      return;
    end

    estimate_bounds(id, receive_epoch, cycle, lower, upper);
    if (estimate < lower || estimate > upper) begin
      error($sformatf("admit event %s of pipe %0d digest %0d: estimate outside [%0d, %0d]", event_text(data),
                      digests[id].pipe, digests[id].index, lower, upper));
    end
    if (digests[id].floor >= 0 && estimate <= digests[id].floor) begin
      error($sformatf("admit event %s with an estimate not above the floor %0d", event_text(data), digests[id].floor));
    end
    if (digests[id].index <= last_admit_index[digests[id].pipe]) begin
      error($sformatf("admit event %s of pipe %0d digest %0d out of order", event_text(data), digests[id].pipe,
                      digests[id].index));
    end
    last_admit_index[digests[id].pipe] = digests[id].index;

    set = set_for(key, receive_epoch);
    for (int other = 0; other < WAYS; other++) begin
      if (way_current(set, other) && table_key[set][other] == key) begin
        error($sformatf("admit event %s for a key already resident in set %0d", event_text(data), set));
      end
    end
    if (pending_evict_set >= 0) begin
      if (pending_evict_set != set) begin
        error($sformatf("admit event %s in set %0d follows an evict in set %0d", event_text(data), set,
                        pending_evict_set));
      end
      if (estimate <= pending_evict_est) begin
        error($sformatf("admit event %s replaced a way of estimate %0d", event_text(data), pending_evict_est));
      end
      way = pending_evict_way;
      pending_evict_set = -1;
    end else begin
      way = empty_way_for(key, set);
      if (way < 0) begin
        error($sformatf("admit event %s into the full set %0d without an evict", event_text(data), set));
        return;
      end
    end
    table_key[set][way] = key;
    table_est[set][way] = estimate;
    table_epoch_of_way[set][way] = table_epoch;
    digests[id].admitted = 1;
  endfunction

  // Close the candidates of finished epochs: count the drops that must have happened and those that may have
  function void track_close(input int through_epoch);
    int remaining[$];
    int id;
    int unsigned lower;
    int unsigned upper;
    int unsigned other_upper;
    bit possible;
    bit certain;

    foreach (track_open[n]) begin
      id = track_open[n];
      if (digests[id].epoch_hi > through_epoch) begin
        remaining.push_back(id);
      end else begin
        estimate_bounds(id, digests[id].epoch_hi, cycle, lower, upper);
        if (digests[id].epoch_lo != digests[id].epoch_hi) begin
          estimate_bounds(id, digests[id].epoch_lo, cycle, lower, other_upper);
          if (other_upper > upper) begin
            upper = other_upper;
          end
          lower = 0;
        end
        possible = upper > ((digests[id].floor >= 0) ? digests[id].floor : 0);
        certain = digests[id].floor >= 0 && digests[id].epoch_lo == digests[id].epoch_hi && lower > digests[id].floor;
        if (possible && !digests[id].admitted) begin
          account_possible++;
        end
        if (certain && !digests[id].admitted && int'(lower) > set_minimum(digests[id].set) &&
            digests[id].epoch_hi == table_epoch) begin
          account_must_drop++;
        end
      end
    end
    track_open = remaining;
  endfunction

  function void epoch_event(input logic [127:0] data);
    int count;

    count = int'(data[31:0]);
    if (data[KEY_W-1:32] != 0) begin
      error($sformatf("epoch event with key bits above the count: %h", data[KEY_W-1:0]));
    end
    ensure_expected();
    if (choice_active || expected_events.size() > 0) begin
      error($sformatf("epoch event %0d arrived before %0d expected events", count,
                      expected_events.size() + (choice_active ? 1 : 0)));
      expected_events.delete();
      choice_active = 0;
    end
    if (pending_evict_set >= 0) begin
      error("epoch event follows an evict without its admit");
      pending_evict_set = -1;
    end
    if (!epoch_count_of.exists(receive_epoch + 1)) begin
      error($sformatf("epoch event %0d arrived before the model started a new epoch", count));
      return;
    end
    if (count != epoch_count_of[receive_epoch + 1]) begin
      error($sformatf("epoch event carries count %0d, expected %0d", count, epoch_count_of[receive_epoch + 1]));
    end
    track_close(receive_epoch);
    receive_epoch++;
    table_enter_epoch(receive_epoch);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      last_admit_index[pipe] = -1;
    end
    epoch_events_total++;
    epoch_event_cycle.push_back(cycle);
    while (groups.size() > 0 && groups[0].epoch < receive_epoch) begin
      error("events of a directed slot never arrived before the epoch event");
      void'(groups.pop_front());
    end
  endfunction

  function void handle_event(input logic [127:0] data);
    events_total++;
    last_event_cycle = cycle;
    event_log.push_back(data);
    event_log_cycle.push_back(cycle);
    if (verbose) begin
      $display("  core cycle %0d: report %s", cycle, event_text(data));
    end
    if (!data[127] && data[126:104] == 0) begin
      epoch_event(data);
      return;
    end
    if (data[127]) begin
      admits_total++;
    end
    if (exact_pending()) begin
      exact_event(data);
    end else begin
      track_event(data);
    end
  endfunction

  // Forget what a core reset loses
  function void model_core_reset();
    groups.delete();
    expected_events.delete();
    choice_active = 0;
    pending_evict_set = -1;
    track_open.delete();
    receive_epoch = model_epoch;
    table_epoch = model_epoch;
    table_clear();
  endfunction

  function void model_clear();
    model_epoch = 0;
    receive_epoch = 0;
    table_epoch = 0;
    next_boundary = 64'h7FFF_FFFF_FFFF;
    last_boundary = -1000000;
    boundary_guard = 150;
    pending_evict_set = -1;
    choice_active = 0;
    choice_count = 0;
    account_must_drop = 0;
    account_possible = 0;
    events_total = 0;
    admits_total = 0;
    evicts_total = 0;
    epoch_events_total = 0;
    last_event_cycle = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      last_admit_index[pipe] = -1;
    end
    for (int row = 0; row < ROWS; row++) begin
      fabric_seed[row] = '0;
      core_seed[row] = '0;
    end
    fabric_floor = FLOOR_RESET;
    fabric_epoch_length = EPOCH_LENGTH_RESET;
    fabric_select = 0;
    core_floor = FLOOR_RESET;
    core_epoch_length = EPOCH_LENGTH_RESET;
    table_clear();
  endfunction

  // Core side state
  int cycle;
  bit core_in_reset;
  int reset_asserted_at;
  int reset_released_at;
  bit core_initializing;
  int init_done_at;
  int pulses [PIPES];
  int sent [PIPES];
  int pulse_time [PIPES][$];
  int credit_usable [PIPES][$];
  int sender_delay_min;
  int sender_delay_max;

  // Background traffic of unique or pooled keys
  bit track_on [PIPES];
  int track_rate;
  int track_len_min;
  int track_len_max;
  bit track_use_pool;
  bit track_cross;
  bit track_avoid;
  int force_epoch_lo;
  int force_epoch_hi;
  logic [KEY_W-1:0] pool[$];
  bit avoid_counter [ROWS*COUNTERS];

  // Directed slot: digests on several pipes in one cycle
  bit slot_request;
  logic [PIPES-1:0] slot_mask;
  logic [KEY_W-1:0] slot_key [PIPES];
  int slot_len [PIPES];
  bit slot_grouped;
  int slot_epoch_lo;
  int slot_epoch_hi;
  int slot_sent_cycle;
  int slot_ids [PIPES];

  // Report receiver
  int ready_mode;
  int ready_low_percent;
  int ready_low_max;
  int ready_low_left;
  bit ready_now;
  bit previous_valid;
  bit previous_ready;
  logic [127:0] previous_data;
  bit verbose;
  int last_ready_low_cycle;

  // Values the senders drive this cycle
  bit drive_valid [PIPES];
  logic [KEY_W-1:0] drive_key [PIPES];
  logic [LEN_W-1:0] drive_len [PIPES];
  int drop_count_seen;

  function bit outputs_must_be_quiet();
    if (core_in_reset) begin
      return cycle - reset_asserted_at >= 8;
    end
    return core_initializing && cycle - reset_released_at < 128;
  endfunction

  // Initialization has ended when the first credit or report event appears
  function void initialization_seen();
    if (!core_initializing) begin
      return;
    end
    core_initializing = 0;
    init_done_at = cycle;
    for (int row = 0; row < ROWS; row++) begin
      core_seed[row] = fabric_seed[row];
    end
    core_floor = fabric_floor;
    core_epoch_length = fabric_epoch_length;
    model_new_epoch(1'b1);
    $display("core cycle %0d: initialization done, %0d cycles after reset release", cycle, cycle - reset_released_at);
  endfunction

  function bit take_credit(input int pipe);
    foreach (credit_usable[pipe][n]) begin
      if (credit_usable[pipe][n] <= cycle) begin
        credit_usable[pipe].delete(n);
        return 1;
      end
    end
    return 0;
  endfunction

  function bit has_credit(input int pipe);
    foreach (credit_usable[pipe][n]) begin
      if (credit_usable[pipe][n] <= cycle) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function bit key_avoided(input logic [KEY_W-1:0] key, input int epoch);
    for (int row = 0; row < ROWS; row++) begin
      if (avoid_counter[global_counter(key, epoch, row)]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function void mark_avoided(input logic [KEY_W-1:0] key, input int epoch);
    for (int row = 0; row < ROWS; row++) begin
      avoid_counter[global_counter(key, epoch, row)] = 1;
    end
  endfunction

  function void clear_avoided();
    foreach (avoid_counter[n]) begin
      avoid_counter[n] = 0;
    end
  endfunction

  function void present(input int pipe, input logic [KEY_W-1:0] key, input int len);
    drive_valid[pipe] = 1'b1;
    drive_key[pipe] = key;
    drive_len[pipe] = LEN_W'(len);
    sent[pipe]++;
  endfunction

  function void send_directed_slot();
    int id;
    group_t group;
    int lo;
    int hi;

    lo = (slot_epoch_lo >= 0) ? slot_epoch_lo : model_epoch;
    hi = (slot_epoch_hi >= 0) ? slot_epoch_hi : model_epoch;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (slot_mask[pipe]) begin
        void'(take_credit(pipe));
        id = record_digest(pipe, slot_key[pipe], slot_len[pipe], lo, hi, lo == hi);
        slot_ids[pipe] = id;
        present(pipe, slot_key[pipe], slot_len[pipe]);
      end
    end

    group.members = '0;
    group.count = 0;
    group.epoch = lo;
    group.slot = slot_count_known ? slot_count : -1;
    slot_count++;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (slot_mask[pipe]) begin
        id = slot_ids[pipe];
        if (lo == hi) begin
          digests[id].exact_est = exact_estimate(id);
        end
        if (slot_grouped && lo == hi && core_floor >= 0) begin
          digests[id].grouped = 1;
          if (digests[id].exact_est > core_floor) begin
            group.members[group.count*32 +: 32] = id;
            group.count++;
          end
        end else begin
          track_open.push_back(id);
        end
      end
    end
    if (group.count > 0) begin
      groups.push_back(group);
    end
    slot_sent_cycle = cycle;
    slot_request = 0;
  endfunction

  function void send_background(input int pipe);
    logic [KEY_W-1:0] key;
    int len;
    int lo;
    int hi;
    int id;
    int tries;

    lo = model_epoch;
    hi = model_epoch;
    if (force_epoch_lo >= 0) begin
      lo = force_epoch_lo;
      hi = force_epoch_hi;
    end else if (cycle >= next_boundary - boundary_guard) begin
      hi = model_epoch + 1;
    end else if (cycle <= last_boundary + boundary_guard) begin
      lo = model_epoch - 1;
    end

    if (track_use_pool) begin
      key = pool[$urandom_range(pool.size() - 1)];
    end else begin
      tries = 0;
      do begin
        key = random_key();
        tries++;
      end while (track_avoid && key_avoided(key, lo) && tries < 1000);
    end
    len = $urandom_range(track_len_max, track_len_min);

    slot_count_known = 0;
    void'(take_credit(pipe));
    id = record_digest(pipe, key, len, lo, hi, 1'b0);
    track_open.push_back(id);
    present(pipe, key, len);
  endfunction

  // One core cycle, seen at the falling edge: credits, report stream and senders
  function void core_tick(input logic [PIPES-1:0] dig_credit, input logic rpt_valid, input logic [127:0] rpt_data);
    cycle++;

    if (!core_in_reset && !core_initializing && cycle == next_boundary) begin
      model_new_epoch(1'b0);
      slot_count++;
      if (verbose) begin
        $display("core cycle %0d: model epoch %0d starts", cycle, model_epoch);
      end
    end

    // Collect credits
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (dig_credit[pipe]) begin
        if (outputs_must_be_quiet()) begin
          error($sformatf("credit on pipe %0d during reset or before initialization", pipe));
        end else if (!core_in_reset) begin
          initialization_seen();
          pulses[pipe]++;
          pulse_time[pipe].push_back(cycle);
          credit_usable[pipe].push_back(cycle + $urandom_range(sender_delay_max, sender_delay_min));
          if (pulses[pipe] > INITIAL_CREDITS + sent[pipe]) begin
            error($sformatf("pipe %0d received %0d credits for %0d digests", pipe, pulses[pipe], sent[pipe]));
          end
        end
      end
    end

    // Report stream
    case (ready_mode)
      READY_LOW: ready_now = 0;
      READY_RANDOM: begin
        if (ready_low_left > 0) begin
          ready_now = 0;
          ready_low_left--;
        end else if ($urandom_range(99) < ready_low_percent) begin
          ready_now = 0;
          ready_low_left = $urandom_range(ready_low_max - 1, 0);
        end else begin
          ready_now = 1;
        end
      end
      default: ready_now = 1;
    endcase
    if (!ready_now) begin
      last_ready_low_cycle = cycle;
    end

    if (core_in_reset || (core_initializing && cycle - reset_released_at < 128)) begin
      if (outputs_must_be_quiet() && rpt_valid) begin
        error("report valid during reset or before initialization");
      end
      previous_valid = 0;
    end else begin
      if (previous_valid && !previous_ready) begin
        if (!rpt_valid) begin
          error("report valid withdrawn before it was accepted");
        end else if (rpt_data != previous_data) begin
          error($sformatf("report data changed while waiting: %s became %s", event_text(previous_data),
                          event_text(rpt_data)));
        end
      end
      if (rpt_valid && ready_now) begin
        initialization_seen();
        handle_event(rpt_data);
      end
      previous_valid = rpt_valid;
      previous_ready = ready_now;
      previous_data = rpt_data;
    end

    // Senders
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      drive_valid[pipe] = 1'b0;
    end
    if (core_in_reset || core_initializing) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        credit_usable[pipe].delete();
      end
    end else begin
      if (slot_request && (slot_epoch_lo >= 0 || !near_boundary(cycle))) begin
        if ((slot_mask[0] ? has_credit(0) : 1'b1) && (slot_mask[1] ? has_credit(1) : 1'b1) &&
            (slot_mask[2] ? has_credit(2) : 1'b1) && (slot_mask[3] ? has_credit(3) : 1'b1)) begin
          send_directed_slot();
        end
      end
      if (flood_on) begin
        flood_tick();
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (!drive_valid[pipe] && !(slot_request && slot_mask[pipe]) && track_on[pipe] && has_credit(pipe) &&
            $urandom_range(99) < track_rate && (track_cross || force_epoch_lo >= 0 || !near_boundary(cycle))) begin
          send_background(pipe);
        end
      end
    end
  endfunction

  function int total_sent();
    return sent[0] + sent[1] + sent[2] + sent[3];
  endfunction

  function int total_pulses();
    return pulses[0] + pulses[1] + pulses[2] + pulses[3];
  endfunction

  function void traffic(input logic [PIPES-1:0] pipes, input int rate, input int len_min, input int len_max);
    track_rate = rate;
    track_len_min = len_min;
    track_len_max = len_max;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      track_on[pipe] = pipes[pipe];
    end
  endfunction

  function void traffic_off();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      track_on[pipe] = 0;
    end
  endfunction

  // A counter is fresh when no digest of the epoch has touched it
  function bit counter_fresh(input int counter, input int epoch);
    int list[$];

    if (contributions.exists(counter)) begin
      list = contributions[counter];
    end
    foreach (list[n]) begin
      if (digests[list[n]].epoch_lo <= epoch && epoch <= digests[list[n]].epoch_hi) begin
        return 0;
      end
    end
    return !avoid_counter[counter];
  endfunction

  function bit key_fresh(input logic [KEY_W-1:0] key, input int epoch);
    for (int row = 0; row < ROWS; row++) begin
      if (!counter_fresh(global_counter(key, epoch, row), epoch)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Key on fresh counters, optionally in a given set; its counters are then reserved
  function logic [KEY_W-1:0] fresh_key(input int set);
    logic [KEY_W-1:0] key;

    for (int tries = 0; tries < 200000; tries++) begin
      key = random_key();
      if ((set < 0 || set_for(key, model_epoch) == set) && key_fresh(key, model_epoch)) begin
        mark_avoided(key, model_epoch);
        return key;
      end
    end
    error("bench: no fresh key found");
    return key;
  endfunction

  // Key that meets another key's counter in one row and fresh counters elsewhere
  function logic [KEY_W-1:0] collider(input logic [KEY_W-1:0] key, input int row, input bit other_half);
    logic [KEY_W-1:0] candidate;
    int target;
    bit usable;

    target = global_counter(key, model_epoch, row);
    if (other_half) begin
      target = target ^ 1;
    end
    for (int tries = 0; tries < 400000; tries++) begin
      candidate = random_key();
      if (global_counter(candidate, model_epoch, row) == target) begin
        usable = 1;
        for (int other = 0; other < ROWS; other++) begin
          if (other != row && !counter_fresh(global_counter(candidate, model_epoch, other), model_epoch)) begin
            usable = 0;
          end
        end
        if (usable) begin
          for (int other = 0; other < ROWS; other++) begin
            if (other != row) begin
              avoid_counter[global_counter(candidate, model_epoch, other)] = 1;
            end
          end
          return candidate;
        end
      end
    end
    error("bench: no colliding key found");
    return candidate;
  endfunction

  // Raise the other rows of a key so that the given row decides its estimate
  function int len_for(input int estimate);
    return estimate * 64 + 32;
  endfunction

  function bit set_used(input int used_sets[$], input int set);
    foreach (used_sets[n]) begin
      if (used_sets[n] == set) begin
        return 1;
      end
    end
    return 0;
  endfunction


  function void fabric_defaults();
    for (int row = 0; row < ROWS; row++) begin
      fabric_seed[row] = '0;
    end
    fabric_floor = FLOOR_RESET;
    fabric_epoch_length = EPOCH_LENGTH_RESET;
    fabric_select = 0;
  endfunction

  // Core reset bookkeeping
  function void note_core_reset();
    core_in_reset = 1;
    slot_count = 0;
    slot_count_known = 1;
    reset_asserted_at = cycle;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      track_on[pipe] = 0;
      credit_usable[pipe].delete();
      pulse_time[pipe].delete();
      pulses[pipe] = 0;
      sent[pipe] = 0;
    end
    slot_request = 0;
    next_boundary = 64'h7FFF_FFFF_FFFF;
    last_boundary = -1000000;
    model_core_reset();
  endfunction

  function void note_core_release();
    core_in_reset = 0;
    core_initializing = 1;
    reset_released_at = cycle;
  endfunction

  // Flood: one key on every pipe whenever a credit is usable, kept as one byte total per pipe.
  // A record for each digest would make the counter sums quadratic over the 131,000 digests
  // that saturate a counter, so flood_record enters each pipe's total as one digest that the
  // block never sees.
  bit flood_on;
  logic [KEY_W-1:0] flood_key;
  int flood_len;
  longint flood_limit;
  longint flood_total;
  longint flood_bytes [PIPES];
  int flood_digests;

  function void flood_start(input logic [KEY_W-1:0] key, input int len, input longint limit);
    flood_key = key;
    flood_len = len;
    flood_limit = limit;
    slot_count_known = 0;
    flood_on = 1;
  endfunction

  function void flood_tick();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (!drive_valid[pipe] && flood_total < flood_limit && has_credit(pipe)) begin
        void'(take_credit(pipe));
        present(pipe, flood_key, flood_len);
        flood_bytes[pipe] += flood_len;
        flood_total += flood_len;
        flood_digests++;
      end
    end
    if (flood_total >= flood_limit) begin
      flood_on = 0;
    end
  endfunction

  // Enter the flood so far as one digest per pipe; call it once the block is quiet
  function void flood_record();
    int id;

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (flood_bytes[pipe] > 0) begin
        if (flood_bytes[pipe] > 64'h7FFF_FFFF) begin
          error("bench: a flood total does not fit one digest record");
        end
        id = record_digest(pipe, flood_key, int'(flood_bytes[pipe]), model_epoch, model_epoch, 1'b1);
        digests[id].grouped = 1;
        digests[id].admitted = 1;
        flood_bytes[pipe] = 0;
      end
    end
  endfunction

  function new();
    flood_on = 0;
    flood_total = 0;
    flood_digests = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      flood_bytes[pipe] = 0;
      pulses[pipe] = 0;
      sent[pipe] = 0;
      track_on[pipe] = 0;
      drive_valid[pipe] = 0;
      drive_key[pipe] = '0;
      drive_len[pipe] = '0;
    end
    cycle = 0;
    errors = 0;
    core_in_reset = 1;
    reset_asserted_at = 0;
    reset_released_at = 0;
    core_initializing = 0;
    init_done_at = 0;
    sender_delay_min = 1;
    sender_delay_max = 3;
    track_rate = 0;
    track_len_min = 0;
    track_len_max = 16383;
    track_use_pool = 0;
    track_cross = 0;
    track_avoid = 0;
    force_epoch_lo = -1;
    force_epoch_hi = -1;
    slot_request = 0;
    slot_mask = '0;
    slot_grouped = 1;
    slot_epoch_lo = -1;
    slot_epoch_hi = -1;
    slot_sent_cycle = 0;
    ready_mode = READY_HIGH;
    ready_low_percent = 0;
    ready_low_max = 1;
    ready_low_left = 0;
    ready_now = 1;
    previous_valid = 0;
    previous_ready = 1;
    previous_data = '0;
    verbose = 0;
    drop_count_seen = 0;
    last_ready_low_cycle = 0;
    slot_count = 0;
    slot_count_known = 1;
    clear_avoided();
    model_clear();
  endfunction

endclass

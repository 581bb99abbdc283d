// Front end unit testbench

module hhd_front_tb #(
  parameter int ROWS = 4
);

  import hhd_pkg::*;

  localparam int HIST = 32;
  localparam int EPOCH_LEN_MIN = 4096;

  localparam bit [3:0] SBOX [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                                     4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};
  localparam int ROTATION [4] = '{0, 27, 53, 79};

  typedef struct {
    bit [KEY_W-1:0] key;
    bit [LEN_W-1:0] len;
    int             sent;
  } digest_t;

  typedef struct {
    bit                          marker;
    bit [PIPES-1:0]              lanes;
    bit [PIPES-1:0][KEY_W-1:0]   keys;
    bit [PIPES-1:0][SET_W-1:0]   sets;
  } key_slot_t;

  // clock and stimulus
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic init_credits = 1'b0;
  logic mem_ready = 1'b0;
  logic dispatch_hold = 1'b0;
  logic [ROWS-1:0][KEY_W-1:0] cfg_seed = '0;
  logic [31:0] cfg_epoch_len = 32'd100;
  logic [ROWS-1:0] row_stall = '0;
  logic slot_retired = 1'b0;
  logic [PIPES-1:0] dig_valid = '0;
  logic [PIPES-1:0][KEY_W-1:0] dig_key = '0;
  logic [PIPES-1:0][LEN_W-1:0] dig_len = '0;

  // design outputs
  logic [PIPES-1:0] credit;
  logic [PIPES-1:0] head_valid;
  logic [PIPES-1:0][KEY_W-1:0] head_key;
  logic [PIPES-1:0][LEN_W-1:0] head_len;
  logic [PIPES-1:0] lane_wake;
  logic [PIPES-1:0] take;
  logic front_idle;
  logic epoch_bit;
  logic [ROWS-1:0] slot_valid;
  logic [ROWS-1:0] slot_marker;
  logic [ROWS-1:0] slot_epoch;
  logic [ROWS-1:0][PIPES-1:0] lane_valid;
  logic [ROWS-1:0][PIPES-1:0][2:0] lane_bank;
  logic [ROWS-1:0][PIPES-1:0][CTR_IDX_W-1:0] lane_counter;
  logic [ROWS-1:0][PIPES-1:0][LEN_W-1:0] lane_len;
  logic [ROWS-1:0] row_wake;
  logic kb_write;
  logic kb_marker;
  logic [PIPES-1:0] kb_lane_valid;
  logic [PIPES-1:0][KEY_W-1:0] kb_key;
  logic [PIPES-1:0][SET_W-1:0] kb_set;
  logic kb_wake;
  logic [PIPES-1:0] ingress_gate_open;
  logic [PIPES-1:0] lane_gate_open;

  always #5 clk = !clk;

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    hhd_ingress #(
      .PIPE(p)
    ) u_ingress (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .in_valid    (dig_valid[p]),
      .in_key      (dig_key[p]),
      .in_len      (dig_len[p]),
      .credit      (credit[p]),
      .init_credits(init_credits),
      .head_valid  (head_valid[p]),
      .head_key    (head_key[p]),
      .head_len    (head_len[p]),
      .take        (take[p]),
      .lane_wake   (lane_wake[p])
    );

    assign ingress_gate_open[p] = u_ingress.gate_enable;
    assign lane_gate_open[p] = u_dispatch.g_lane[p].gate_enable;
  end

  hhd_dispatch #(
    .ROWS(ROWS)
  ) u_dispatch (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_key     (head_key),
    .head_len     (head_len),
    .lane_wake    (lane_wake),
    .take         (take),
    .mem_ready    (mem_ready),
    .dispatch_hold(dispatch_hold),
    .cfg_seed     (cfg_seed),
    .cfg_epoch_len(cfg_epoch_len),
    .front_idle   (front_idle),
    .epoch_bit    (epoch_bit),
    .row_stall    (row_stall),
    .slot_valid   (slot_valid),
    .slot_marker  (slot_marker),
    .slot_epoch   (slot_epoch),
    .lane_valid   (lane_valid),
    .lane_bank    (lane_bank),
    .lane_counter (lane_counter),
    .lane_len     (lane_len),
    .row_wake     (row_wake),
    .kb_write     (kb_write),
    .kb_marker    (kb_marker),
    .kb_lane_valid(kb_lane_valid),
    .kb_key       (kb_key),
    .kb_set       (kb_set),
    .kb_wake      (kb_wake),
    .slot_retired (slot_retired)
  );

  // reference hash, built per output bit
  function automatic bit [21:0] reference_hash(int row, bit [KEY_W-1:0] key_in, bit [KEY_W-1:0] seed_in);
    int width;
    bit [21:0] result;
    width = (row == 0) ? 22 : 16;
    result = '0;
    for (int j = 0; j < width; j++) begin
      bit parity;
      parity = 1'b0;
      for (int i = j; i < KEY_W; i += width) begin
        int source;
        int nibble;
        bit [3:0] plain;
        bit [3:0] substituted;
        source = (i - ROTATION[row] + KEY_W) % KEY_W;
        nibble = source / 4;
        plain = key_in[4*nibble +: 4] ^ seed_in[4*nibble +: 4];
        substituted = SBOX[plain];
        parity = parity ^ substituted[source % 4];
      end
      result[j] = parity;
    end
    return result;
  endfunction

  function automatic bit [KEY_W-1:0] random_word();
    bit [KEY_W-1:0] word;
    for (int i = 0; i < KEY_W; i += 32) begin
      word = (word << 32) | KEY_W'($urandom);
    end
    return word;
  endfunction

  function automatic int raised_length(bit [31:0] length);
    return (length < EPOCH_LEN_MIN) ? EPOCH_LEN_MIN : int'(length);
  endfunction

  // scenario knobs, changed by the phases below
  int  send_percent [PIPES];
  int  stall_percent = 0;
  int  stall_release_percent = 30;
  int  retire_percent = 100;
  int  retire_latency = 4;
  int  hold_percent = 0;
  bit  phase_hold = 1'b0;
  bit  senders_on = 1'b0;

  // input history by cycle
  bit                        hist_mem_ready [HIST];
  bit                        hist_hold [HIST];
  bit [ROWS-1:0]             hist_stall [HIST];
  bit                        hist_retired [HIST];
  bit [ROWS-1:0][KEY_W-1:0]  hist_seed [HIST];
  bit [31:0]                 hist_epoch_len [HIST];
  bit                        hist_epoch_bit [HIST];
  bit                        hist_front_idle [HIST];
  bit [ROWS-1:0]             hist_row_wake [HIST];
  bit                        hist_kb_wake [HIST];

  // scoreboard state
  digest_t   waiting [PIPES][$];
  key_slot_t key_slots [$];
  int        retire_queue [$];
  int        cycle = 0;
  int        errors = 0;
  int        held [PIPES];
  int        credits_seen [PIPES];
  int        digests_sent [PIPES];
  int        digests_slotted [PIPES];
  int        slots = 0;
  int        markers = 0;
  int        window = 0;
  int        window_peak = 0;
  int        stall_blocks = 0;
  int        full_blocks = 0;
  int        hold_blocks = 0;
  bit        model_pending = 1'b0;
  bit        model_epoch_bit = 1'b0;
  int        model_epoch_start = 0;
  int        model_epoch_len = EPOCH_LEN_MIN;
  bit [ROWS-1:0][KEY_W-1:0] model_seed = '0;
  bit [ROWS-1:0][KEY_W-1:0] model_seed_next = '0;
  bit        last_cycle;
  int        epoch_starts [$];
  int        boundary_slots = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // check the slot decided in cycle c, seen at the hash register two cycles later
  task automatic check_decision(int c);
    int  index;
    bit  allowed;
    bit  launched;
    bit  marker;
    bit  available [PIPES];
    bit  any_available;
    key_slot_t expected;

    index = c % HIST;
    launched = slot_valid[0];
    marker = slot_marker[0];

    // the memories became ready, so a new count starts
    if (hist_mem_ready[index] && !hist_mem_ready[(c + HIST - 1) % HIST]) begin
      model_epoch_start = c;
      model_epoch_len = raised_length(hist_epoch_len[(c + HIST - 1) % HIST]);
      model_pending = 1'b0;
      model_epoch_bit = 1'b0;
    end else if (hist_mem_ready[index] && c == model_epoch_start + model_epoch_len) begin
      model_epoch_start = c;
      model_epoch_len = raised_length(hist_epoch_len[(c + HIST - 1) % HIST]);
      model_seed_next = hist_seed[(c + HIST - 1) % HIST];
      model_pending = 1'b1;
      epoch_starts.push_back(c);
    end

    // the length and the seeds of the next epoch are taken together in the epoch's last cycle,
    // which launches no digest
    last_cycle = hist_mem_ready[index] && !model_pending && (c + 1 == model_epoch_start + model_epoch_len);

    // every row sees the same slot
    for (int r = 1; r < ROWS; r++) begin
      if (slot_valid[r] != slot_valid[0] || (launched && (slot_marker[r] != marker
          || slot_epoch[r] != slot_epoch[0] || lane_valid[r] != lane_valid[0]))) begin
        fail($sformatf("row %0d slot differs from row 0", r));
      end
    end

    // launch rules
    allowed = hist_mem_ready[index] && !hist_hold[index] && (hist_stall[index] == '0) && (window < WINDOW);
    if (last_cycle && allowed && (waiting[0].size() + waiting[1].size() + waiting[2].size() + waiting[3].size() > 0)) begin
      boundary_slots++;
    end
    if (hist_mem_ready[index] && !hist_hold[index] && window < WINDOW && hist_stall[index] != '0) begin
      stall_blocks++;
    end
    if (hist_mem_ready[index] && hist_hold[index]) begin
      hold_blocks++;
    end
    if (window == WINDOW) begin
      full_blocks++;
    end
    if (launched && !allowed) begin
      fail($sformatf("slot launched while blocked (ready %0d hold %0d stall %b window %0d)",
                     hist_mem_ready[index], hist_hold[index], hist_stall[index], window));
    end

    any_available = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      available[p] = (waiting[p].size() > 0) && (waiting[p][0].sent + 1 <= c);
      any_available = any_available | available[p];
    end

    expected.marker = 1'b0;
    expected.lanes = '0;
    expected.keys = '0;
    expected.sets = '0;

    if (model_pending) begin
      if (allowed && !launched) begin
        fail("pending marker not launched");
      end
      if (launched && !marker) begin
        fail("digest slot launched ahead of a pending marker");
      end
    end else begin
      if (launched && marker) begin
        fail("marker without an epoch end");
      end
      if (allowed && any_available && !launched && !last_cycle) begin
        fail("digest waiting but no slot launched");
      end
      if (launched && last_cycle) begin
        fail("digest slot launched in the last cycle of an epoch");
      end
      if (launched && !any_available) begin
        fail("slot launched with no digest waiting");
      end
    end

    if (launched) begin
      slots++;
      retire_queue.push_back(c + 2);
      if (marker) begin
        markers++;
        model_epoch_bit = !model_epoch_bit;
        model_seed = model_seed_next;
        model_pending = 1'b0;
        if (lane_valid[0] != '0) begin
          fail("marker with valid lanes");
        end
        if (slot_epoch[0] != model_epoch_bit) begin
          fail("marker does not carry the new epoch bit");
        end
        expected.marker = 1'b1;
      end else begin
        if (slot_epoch[0] != model_epoch_bit) begin
          fail($sformatf("digest slot epoch %0d, expected %0d", slot_epoch[0], model_epoch_bit));
        end
        for (int p = 0; p < PIPES; p++) begin
          if (lane_valid[0][p] != available[p]) begin
            fail($sformatf("pipe %0d lane valid %0d, expected %0d", p, lane_valid[0][p], available[p]));
          end
          if (available[p]) begin
            digest_t digest;
            digest = waiting[p].pop_front();
            digests_slotted[p]++;
            expected.lanes[p] = 1'b1;
            expected.keys[p] = digest.key;
            for (int r = 0; r < ROWS; r++) begin
              bit [21:0] hash;
              hash = reference_hash(r, digest.key, model_seed[r]);
              if (r == 0) begin
                expected.sets[p] = hash[21:16];
              end
              if (lane_len[r][p] != digest.len) begin
                fail($sformatf("row %0d pipe %0d length %0d, expected %0d", r, p, lane_len[r][p], digest.len));
              end
              if (lane_counter[r][p] != hash[7:0] || int'(lane_bank[r][p]) != (int'(hash[15:8]) * 6) / 256) begin
                fail($sformatf("row %0d pipe %0d bank %0d counter %0d, expected hash %h", r, p,
                               lane_bank[r][p], lane_counter[r][p], hash));
              end
            end
          end
        end
      end
      key_slots.push_back(expected);
    end else if (lane_valid != '0) begin
      fail("lane valid without a slot");
    end

    // memories not ready: seeds follow the configuration and the epoch restarts
    if (!hist_mem_ready[index]) begin
      model_seed = hist_seed[index];
      model_pending = 1'b0;
      model_epoch_bit = 1'b0;
    end

    // window after this cycle, and the idle flag that follows from it
    window = window + int'(launched) - int'(hist_retired[index]);
    if (window > window_peak) begin
      window_peak = window;
    end
    if (window < 0 || window > WINDOW) begin
      fail($sformatf("window count %0d out of range", window));
    end
    if (hist_front_idle[(c + 1) % HIST] != (window == 0)) begin
      fail($sformatf("front_idle %0d with window %0d", hist_front_idle[(c + 1) % HIST], window));
    end
    if (hist_epoch_bit[(c + 1) % HIST] != model_epoch_bit) begin
      fail("epoch_bit output differs from the slot epoch");
    end

    // wake signals lead their slot by exactly one cycle
    if (hist_row_wake[(c + 1) % HIST] != {ROWS{launched}}) begin
      fail("row_wake does not lead slot_valid");
    end
    if (hist_kb_wake[(c + 1) % HIST] != launched) begin
      fail("kb_wake does not lead the key buffer write");
    end
  endtask

  // check one key buffer write against the expected slot order
  task automatic check_key_buffer();
    key_slot_t expected;
    if (!kb_write) begin
      return;
    end
    if (key_slots.size() == 0) begin
      fail("key buffer write with no slot launched");
      return;
    end
    expected = key_slots.pop_front();
    if (kb_marker != expected.marker) begin
      fail("key buffer marker out of order");
    end
    if (!expected.marker) begin
      if (kb_lane_valid != expected.lanes) begin
        fail($sformatf("key buffer lanes %b, expected %b", kb_lane_valid, expected.lanes));
      end
      for (int p = 0; p < PIPES; p++) begin
        if (expected.lanes[p] && (kb_key[p] != expected.keys[p] || kb_set[p] != expected.sets[p])) begin
          fail($sformatf("key buffer pipe %0d key or set differs", p));
        end
      end
    end
  endtask

  // per-cycle driver and checker, on the falling edge
  always @(negedge clk) begin
    int index;
    index = cycle % HIST;

    // record outputs of this cycle
    hist_epoch_bit[index] = epoch_bit;
    hist_front_idle[index] = front_idle;
    hist_row_wake[index] = row_wake;
    hist_kb_wake[index] = kb_wake;

    if (cycle >= 2 && !rst) begin
      check_decision(cycle - 2);
    end
    check_key_buffer();

    // senders: spend held credits, then capture this cycle's credit pulses
    for (int p = 0; p < PIPES; p++) begin
      dig_valid[p] = 1'b0;
      if (senders_on && held[p] > 0 && ($urandom % 100) < send_percent[p]) begin
        digest_t digest;
        digest.key = (($urandom % 8) == 0) ? KEY_W'(p) : random_word();
        digest.len = LEN_W'($urandom);
        digest.sent = cycle;
        waiting[p].push_back(digest);
        dig_valid[p] = 1'b1;
        dig_key[p] = digest.key;
        dig_len[p] = digest.len;
        held[p]--;
        digests_sent[p]++;
      end else begin
        dig_key[p] = random_word();
      end
      if (credit[p]) begin
        held[p]++;
        credits_seen[p]++;
        if (held[p] > 8) begin
          fail($sformatf("pipe %0d holds %0d credits", p, held[p]));
        end
      end
    end

    // retirement pulses
    slot_retired = 1'b0;
    if (retire_queue.size() > 0 && retire_queue[0] + retire_latency <= cycle
        && ($urandom % 100) < retire_percent) begin
      void'(retire_queue.pop_front());
      slot_retired = 1'b1;
    end

    // row stalls and holds
    for (int r = 0; r < ROWS; r++) begin
      if (stall_percent == 0) begin
        row_stall[r] = 1'b0;
      end else if (row_stall[r]) begin
        row_stall[r] = ($urandom % 100) >= stall_release_percent;
      end else begin
        row_stall[r] = ($urandom % 100) < stall_percent;
      end
    end
    if (phase_hold) begin
      dispatch_hold = 1'b1;
    end else if (($urandom % 1000) < hold_percent) begin
      dispatch_hold = !dispatch_hold;
    end else if (hold_percent == 0) begin
      dispatch_hold = 1'b0;
    end

    hist_mem_ready[index] = mem_ready;
    hist_hold[index] = dispatch_hold;
    hist_stall[index] = row_stall;
    hist_retired[index] = slot_retired;
    hist_seed[index] = cfg_seed;
    hist_epoch_len[index] = cfg_epoch_len;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stop a run that hangs
  always @(posedge clk) begin
    if (cycle > 80000) begin
      $fatal(1, "FAIL hhd_front_tb: timed out at cycle %0d with %0d errors", cycle, errors);
    end
  end

  // Change stimulus just after the rising edge, so the falling-edge recorder sees it.
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic new_seeds();
    wait_cycles(1);
    for (int r = 0; r < ROWS; r++) begin
      cfg_seed[r] = random_word();
    end
  endtask

  // run until the front has drained and every sender holds all its credits
  task automatic drain(string phase);
    int limit;
    senders_on = 1'b0;
    stall_percent = 0;
    hold_percent = 0;
    retire_percent = 100;
    limit = 0;
    while (limit < 2000 && !(front_idle && held[0] == 8 && held[1] == 8 && held[2] == 8 && held[3] == 8
                             && !lane_gate_open[0] && !ingress_gate_open[0])) begin
      wait_cycles(1);
      limit++;
    end
    wait_cycles(4);
    for (int p = 0; p < PIPES; p++) begin
      if (held[p] != 8) begin
        fail($sformatf("%s: pipe %0d holds %0d credits after draining", phase, p, held[p]));
      end
      if (waiting[p].size() != 0) begin
        fail($sformatf("%s: pipe %0d still has %0d digests", phase, p, waiting[p].size()));
      end
      if (ingress_gate_open[p] || lane_gate_open[p]) begin
        fail($sformatf("%s: pipe %0d clock gates still open when idle", phase, p));
      end
    end
    if (!front_idle || window != 0) begin
      fail($sformatf("%s: front not idle after draining (window %0d)", phase, window));
    end
    $display("%s: drained at cycle %0d, %0d slots, %0d markers", phase, cycle, slots, markers);
  endtask

  initial begin
    int first_credit [PIPES];
    int last_credit [PIPES];
    int start_cycle;
    int start_slotted;
    real rate;

    for (int p = 0; p < PIPES; p++) begin
      send_percent[p] = 100;
      held[p] = 0;
      credits_seen[p] = 0;
      digests_sent[p] = 0;
      digests_slotted[p] = 0;
      first_credit[p] = -1;
      last_credit[p] = -1;
    end

    // reset, then initialization with the memories not ready
    $display("front: reset and initialization, ROWS=%0d", ROWS);
    new_seeds();
    wait_cycles(5);
    if (ingress_gate_open != '1 || lane_gate_open != '1) begin
      fail($sformatf("clock gates not open in reset (ingress %b, lanes %b)", ingress_gate_open, lane_gate_open));
    end
    wait_cycles(15);
    rst = 1'b0;
    wait_cycles(140);
    for (int p = 0; p < PIPES; p++) begin
      if (credits_seen[p] != 0) begin
        fail($sformatf("pipe %0d returned credits before initialization", p));
      end
    end
    mem_ready = 1'b1;
    init_credits = 1'b1;
    wait_cycles(1);
    init_credits = 1'b0;
    for (int n = 0; n < 16; n++) begin
      @(posedge clk);
      #1;
      for (int p = 0; p < PIPES; p++) begin
        if (credit[p]) begin
          if (first_credit[p] < 0) begin
            first_credit[p] = cycle;
          end
          last_credit[p] = cycle;
        end
      end
    end
    wait_cycles(2);
    for (int p = 0; p < PIPES; p++) begin
      if (held[p] != 8 || last_credit[p] - first_credit[p] != 7) begin
        fail($sformatf("pipe %0d initial credits: %0d over cycles %0d to %0d", p, held[p], first_credit[p],
                       last_credit[p]));
      end
    end

    // full rate on every pipe
    $display("front: full rate");
    senders_on = 1'b1;
    retire_latency = 6;
    wait_cycles(100);
    start_cycle = cycle;
    start_slotted = digests_slotted[0] + digests_slotted[1] + digests_slotted[2] + digests_slotted[3];
    wait_cycles(2000);
    rate = real'(digests_slotted[0] + digests_slotted[1] + digests_slotted[2] + digests_slotted[3]
                 - start_slotted) / real'(cycle - start_cycle);
    $display("front: %0.3f digests per cycle at full rate", rate);
    if (rate < 3.95) begin
      fail($sformatf("full rate gave %0.3f digests per cycle", rate));
    end
    drain("full rate");

    // random traffic, stalls, slow retirement and short holds across epochs
    $display("front: random traffic across epochs");
    for (int p = 0; p < PIPES; p++) begin
      send_percent[p] = 20 + 25 * p;
    end
    senders_on = 1'b1;
    stall_percent = 8;
    retire_percent = 45;
    retire_latency = 10;
    hold_percent = 6;
    cfg_epoch_len = 32'd100;
    for (int n = 0; n < 6; n++) begin
      wait_cycles(1500);
      new_seeds();
    end
    cfg_epoch_len = 32'd5000;
    wait_cycles(6000);
    drain("random traffic");

    // hold for a test, with senders spending the credits they hold
    $display("front: dispatch hold with held credits, then memory test");
    retire_percent = 60;
    senders_on = 1'b1;
    for (int p = 0; p < PIPES; p++) begin
      send_percent[p] = 50;
    end
    wait_cycles(300);
    phase_hold = 1'b1;
    wait_cycles(8);
    for (int n = 0; n < 200; n++) begin
      wait_cycles(1);
      if (credit != '0) begin
        fail("credit returned while dispatch is held");
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      if (held[p] != 0 || waiting[p].size() != 8) begin
        fail($sformatf("pipe %0d holds %0d credits with %0d digests buffered", p, held[p], waiting[p].size()));
      end
    end
    for (int n = 0; n < 200 && !front_idle; n++) begin
      wait_cycles(1);
    end
    if (!front_idle) begin
      fail("front not idle under dispatch hold");
    end
    mem_ready = 1'b0;
    new_seeds();
    cfg_epoch_len = 32'd4097;
    wait_cycles(300);
    mem_ready = 1'b1;
    wait_cycles(20);
    phase_hold = 1'b0;
    wait_cycles(3000);
    for (int p = 0; p < PIPES; p++) begin
      send_percent[p] = 100;
    end
    stall_percent = 3;
    for (int n = 0; n < 30; n++) begin
      wait_cycles(300);
      new_seeds();
    end
    drain("after test");

    // long row stalls and slow retirement
    $display("front: long stalls and a full window");
    senders_on = 1'b1;
    cfg_epoch_len = 32'd4095;
    stall_percent = 1;
    stall_release_percent = 3;
    retire_percent = 20;
    retire_latency = 3;
    wait_cycles(9000);
    drain("long stalls");

    // shortest epochs at full rate, with a length just below the minimum
    $display("front: shortest epochs");
    senders_on = 1'b1;
    retire_latency = 6;
    for (int n = 0; n < 9; n++) begin
      wait_cycles(1000);
      new_seeds();
    end
    drain("shortest epochs");

    // check that no epoch is shorter than the minimum
    foreach (epoch_starts[i]) begin
      if (i > 0 && epoch_starts[i] - epoch_starts[i - 1] < EPOCH_LEN_MIN) begin
        fail($sformatf("epoch of %0d cycles", epoch_starts[i] - epoch_starts[i - 1]));
      end
    end

    // summary
    for (int p = 0; p < PIPES; p++) begin
      if (credits_seen[p] != 8 + digests_slotted[p]) begin
        fail($sformatf("pipe %0d: %0d credits for %0d digests", p, credits_seen[p], digests_slotted[p]));
      end
      $display("front: pipe %0d sent %0d digests", p, digests_sent[p]);
    end
    if (key_slots.size() != 0) begin
      fail($sformatf("%0d slots never reached the key buffer", key_slots.size()));
    end
    if (markers < 4 || full_blocks == 0 || stall_blocks == 0 || hold_blocks == 0 || boundary_slots == 0) begin
      fail($sformatf("coverage: %0d markers, %0d full, %0d stalled, %0d held cycles, %0d boundary slots",
                     markers, full_blocks, stall_blocks, hold_blocks, boundary_slots));
    end
    $display("front: %0d slots, %0d markers, window peak %0d, %0d cycles blocked by a full window",
             slots, markers, window_peak, full_blocks);
    $display("front: %0d last cycles of an epoch with a digest waiting", boundary_slots);
    $display("front: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS hhd_front_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL hhd_front_tb");
    end
  end

endmodule

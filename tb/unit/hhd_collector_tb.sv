// Collector unit testbench

module hhd_collector_tb #(
  parameter int ROWS = 4
);
  import hhd_pkg::*;

  localparam int ADMIT_DEPTH = 8;
  localparam int FLOOR = 1000;
  localparam int SLOTS_MAX = 6000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic mem_ready = 1'b0;

  logic [ROWS-1:0]                       ret_valid = '0;
  logic [ROWS-1:0]                       ret_marker = '0;
  logic [ROWS-1:0]                       ret_epoch = '0;
  logic [ROWS-1:0][PIPES-1:0]            ret_lane_valid = '0;
  logic [ROWS-1:0][PIPES-1:0][EST_W-1:0] ret_value = '0;
  logic [ROWS-1:0][PIPES-1:0]            ret_above = '0;
  logic [ROWS-1:0]                       ret_wake = '0;

  logic                                  kb_write = 1'b0;
  logic                                  kb_marker = 1'b0;
  logic [PIPES-1:0]                      kb_lane_valid = '0;
  logic [PIPES-1:0][KEY_W-1:0]           kb_key = '0;
  logic [PIPES-1:0][SET_W-1:0]           kb_set = '0;
  logic                                  kb_wake = 1'b0;
  logic [PIPES-1:0]                      kb_lane_wake = '0;
  logic                                  slot_retired;

  logic                                  bist_drain = 1'b0;
  logic [31:0]                           drop_count;

  logic                                  adm_valid;
  logic [KEY_W-1:0]                      adm_key;
  logic [EST_W-1:0]                      adm_estimate;
  logic [SET_W-1:0]                      adm_set;
  logic                                  adm_epoch;
  logic                                  adm_conflict;
  logic                                  adm_take;
  logic                                  admit_wake;
  logic                                  epoch_pending;
  logic                                  epoch_take = 1'b0;
  logic                                  table_epoch = 1'b0;
  logic                                  collector_idle;

  always #5 clk = ~clk;

  hhd_collector #(.ROWS(ROWS)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .mem_ready     (mem_ready),
    .ret_valid     (ret_valid),
    .ret_marker    (ret_marker),
    .ret_epoch     (ret_epoch),
    .ret_lane_valid(ret_lane_valid),
    .ret_value     (ret_value),
    .ret_above     (ret_above),
    .ret_wake      (ret_wake),
    .kb_write      (kb_write),
    .kb_marker     (kb_marker),
    .kb_lane_valid (kb_lane_valid),
    .kb_key        (kb_key),
    .kb_set        (kb_set),
    .kb_wake       (kb_wake),
    .kb_lane_wake  (kb_lane_wake),
    .slot_retired  (slot_retired),
    .bist_drain    (bist_drain),
    .drop_count    (drop_count),
    .adm_valid     (adm_valid),
    .adm_key       (adm_key),
    .adm_estimate  (adm_estimate),
    .adm_set       (adm_set),
    .adm_epoch     (adm_epoch),
    .adm_conflict  (adm_conflict),
    .adm_take      (adm_take),
    .writing       (1'b0),
    .writing_set   ('0),
    .admit_wake    (admit_wake),
    .epoch_pending (epoch_pending),
    .epoch_take    (epoch_take),
    .table_epoch   (table_epoch),
    .collector_idle(collector_idle)
  );

  // slots as the front and rows see them
  logic                                  slot_marker [SLOTS_MAX];
  logic                                  slot_epoch [SLOTS_MAX];
  logic [PIPES-1:0]                      slot_lanes [SLOTS_MAX];
  logic [PIPES-1:0][KEY_W-1:0]           slot_keys [SLOTS_MAX];
  logic [PIPES-1:0][SET_W-1:0]           slot_sets [SLOTS_MAX];
  logic [ROWS-1:0][PIPES-1:0][EST_W-1:0] slot_values [SLOTS_MAX];
  int                                    slot_launch [SLOTS_MAX];
  int                                    slots_made = 0;

  int  cycle = 0;
  int  errors = 0;
  int  launched = 0;
  int  retired = 0;
  logic front_epoch = 1'b0;
  int  slots_wanted = 0;
  int  marker_every = 0;
  int  take_percent = 100;
  int  epoch_delay_max = 4;
  logic traffic_quiet = 1'b0;

  // make one slot
  task automatic make_slot(input logic marker);
    int n;
    n = slots_made;
    if (marker) begin
      front_epoch = !front_epoch;
    end
    slot_marker[n] = marker;
    slot_epoch[n] = front_epoch;
    slot_lanes[n] = marker ? '0 : PIPES'($urandom_range(1, 2**PIPES - 1));
    for (int p = 0; p < PIPES; p++) begin
      logic hot;
      hot = ($urandom_range(0, 99) < 55);
      slot_keys[n][p] = {$urandom(), $urandom(), $urandom(), 8'(n)};
      slot_sets[n][p] = SET_W'($urandom_range(0, 63));
      for (int r = 0; r < ROWS; r++) begin
        if (hot) begin
          slot_values[n][r][p] = EST_W'($urandom_range(FLOOR + 1, FLOOR + 4000));
        end else begin
          slot_values[n][r][p] = EST_W'($urandom_range(FLOOR - 40, FLOOR + 40));
        end
      end
    end
    slots_made++;
  endtask

  // launch within the window, key buffer write one cycle after the wake
  logic kb_plan = 1'b0;
  int   kb_next = 0;

  always @(negedge clk) begin
    kb_write <= kb_plan;
    if (kb_plan) begin
      kb_marker <= slot_marker[kb_next];
      kb_lane_valid <= slot_lanes[kb_next];
      kb_key <= slot_keys[kb_next];
      kb_set <= slot_sets[kb_next];
      slot_launch[kb_next] = cycle;
      kb_next++;
    end
    kb_plan = 1'b0;
    if (!rst && mem_ready && kb_next < slots_made && launched < WINDOW && !traffic_quiet &&
        $urandom_range(0, 99) < 85) begin
      kb_plan = 1'b1;
      launched++;
    end
    kb_wake <= kb_plan;
    kb_lane_wake <= kb_plan ? slot_lanes[kb_next] : '0;
  end

  // each row returns its slots in order after its own delay
  int   row_next [ROWS];
  logic row_plan [ROWS];

  initial begin
    for (int r = 0; r < ROWS; r++) begin
      row_next[r] = 0;
      row_plan[r] = 1'b0;
    end
  end

  always @(negedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      ret_valid[r] <= row_plan[r];
      if (row_plan[r]) begin
        int n;
        n = row_next[r];
        ret_marker[r] <= slot_marker[n];
        ret_epoch[r] <= slot_epoch[n];
        ret_lane_valid[r] <= slot_lanes[n];
        for (int p = 0; p < PIPES; p++) begin
          ret_value[r][p] <= slot_values[n][r][p];
          ret_above[r][p] <= slot_values[n][r][p] > EST_W'(FLOOR);
        end
        row_next[r]++;
      end
      row_plan[r] = 1'b0;
      if (row_next[r] < kb_next && cycle >= slot_launch[row_next[r]] + 6 && $urandom_range(0, 99) < 70) begin
        row_plan[r] = 1'b1;
      end
      ret_wake[r] <= row_plan[r];
    end
  end

  // table side: take admissions at a set rate, change epoch after a delay
  int epoch_wait = 0;

  always @(negedge clk) begin
    logic change;
    change = 1'b0;
    if (epoch_pending) begin
      if (epoch_wait == 0) begin
        change = 1'b1;
      end else begin
        epoch_wait--;
      end
    end else begin
      epoch_wait = $urandom_range(0, epoch_delay_max);
    end
    epoch_take <= change;
  end

  logic take_enable = 1'b0;

  always @(negedge clk) begin
    take_enable <= ($urandom_range(0, 99) < take_percent);
  end

  assign adm_take = adm_valid && take_enable && !epoch_pending;

  always @(posedge clk) begin
    if (epoch_take) begin
      table_epoch <= !table_epoch;
    end
  end

  // cycle model of retirement, ordering, queue and drops
  typedef struct packed {
    logic             epoch;
    logic [SET_W-1:0] set;
    logic [EST_W-1:0] estimate;
    logic [KEY_W-1:0] key;
  } admission_t;

  admission_t model_queue [$];
  int         model_row_count [ROWS];
  int         model_kb_count = 0;
  int         model_head = 0;
  int         model_rotation = 0;
  logic       model_pending = 1'b0;
  int         model_drops = 0;
  int         model_drops_before = 0;
  logic       model_retired = 1'b0;
  logic       wake_before = 1'b0;
  int         candidates = 0;
  int         admitted = 0;

  initial begin
    for (int r = 0; r < ROWS; r++) begin
      model_row_count[r] = 0;
    end
  end

  always @(posedge clk) begin
    admission_t ordered [$];
    admission_t offered;
    logic       offered_valid;
    logic       pop;
    logic       slot_old;
    logic       bypass;
    int         space;
    int         discards;

    cycle++;
    if (!rst) begin
      // registered outputs reflect the previous cycle
      // the counter adds each cycle's drops one cycle later
      if (drop_count != 32'(model_drops_before)) begin
        $display("ERROR cycle %0d: drop count %0d, model %0d", cycle, drop_count, model_drops_before);
        errors++;
      end
      model_drops_before = model_drops;
      if (slot_retired != model_retired) begin
        $display("ERROR cycle %0d: slot_retired %0d, model %0d", cycle, slot_retired, model_retired);
        errors++;
      end
      if (epoch_pending != model_pending) begin
        $display("ERROR cycle %0d: epoch_pending %0d, model %0d", cycle, epoch_pending, model_pending);
        errors++;
      end
      if (((|ret_valid) || kb_write) && !dut.gate_enable) begin
        $display("ERROR cycle %0d: input arrived while the collector clock was shut", cycle);
        errors++;
      end
      if (adm_valid && !wake_before) begin
        $display("ERROR cycle %0d: admission offered without a wake the cycle before", cycle);
        errors++;
      end
      wake_before = admit_wake;
      if (slot_retired) begin
        retired++;
        launched--;
      end

      // arrivals this cycle
      for (int r = 0; r < ROWS; r++) begin
        model_row_count[r] += int'(ret_valid[r]);
      end
      model_kb_count += int'(kb_write);
      pop = (model_kb_count > 0);
      for (int r = 0; r < ROWS; r++) begin
        pop = pop && (model_row_count[r] > 0);
      end

      // candidates in rotated order
      ordered = {};
      slot_old = 1'b0;
      if (pop) begin
        int n;
        n = model_head;
        if (epoch_take) begin
          slot_old = (slot_epoch[n] == table_epoch);
        end else begin
          slot_old = (slot_epoch[n] != table_epoch) && !model_pending;
        end
        for (int k = 0; k < PIPES; k++) begin
          int p;
          logic above;
          admission_t entry;
          p = (model_rotation + k) % PIPES;
          above = slot_lanes[n][p] && !slot_marker[n];
          entry.estimate = slot_values[n][0][p];
          for (int r = 0; r < ROWS; r++) begin
            above = above && (slot_values[n][r][p] > EST_W'(FLOOR));
            if (slot_values[n][r][p] < entry.estimate) begin
              entry.estimate = slot_values[n][r][p];
            end
          end
          entry.key = slot_keys[n][p];
          entry.set = slot_sets[n][p];
          entry.epoch = slot_epoch[n];
          if (above) begin
            candidates++;
            if (bist_drain || slot_old) begin
              model_drops++;
            end else begin
              ordered.push_back(entry);
            end
          end
        end
      end

      // what the collector must offer
      offered_valid = 1'b0;
      offered = '0;
      bypass = 1'b0;
      if (!bist_drain) begin
        if (model_queue.size() > 0) begin
          offered_valid = 1'b1;
          offered = model_queue[0];
        end else if (ordered.size() > 0) begin
          offered_valid = 1'b1;
          offered = ordered[0];
          bypass = 1'b1;
        end
      end
      if (adm_valid != offered_valid) begin
        $display("ERROR cycle %0d: adm_valid %0d, model %0d", cycle, adm_valid, offered_valid);
        errors++;
      end else if (adm_valid && {adm_epoch, adm_set, adm_estimate, adm_key} != offered) begin
        $display("ERROR cycle %0d: offered %h %0d %0d, model %h %0d %0d", cycle, adm_key, adm_estimate, adm_set,
                 offered.key, offered.estimate, offered.set);
        errors++;
      end

      // queue update: take, discard, then enqueue against the space at the start of the cycle
      space = ADMIT_DEPTH - model_queue.size();
      discards = 0;
      if (bist_drain) begin
        discards = model_queue.size();
        model_queue = {};
      end else if (epoch_take) begin
        while (model_queue.size() > 0 && model_queue[0].epoch == table_epoch) begin
          void'(model_queue.pop_front());
          discards++;
        end
        foreach (model_queue[i]) begin
          if (model_queue[i].epoch == table_epoch) begin
            $display("ERROR cycle %0d: old entry behind a new one in the queue model", cycle);
            errors++;
          end
        end
      end
      model_drops += discards;
      if (adm_take) begin
        admitted++;
        if (bypass) begin
          void'(ordered.pop_front());
        end else begin
          void'(model_queue.pop_front());
        end
      end
      for (int k = 0; k < ordered.size(); k++) begin
        if (k < space) begin
          model_queue.push_back(ordered[k]);
        end else begin
          model_drops++;
        end
      end

      // retire and pass the marker
      model_pending = (model_pending && !epoch_take && mem_ready) || (pop && slot_marker[model_head]);
      model_retired = pop;
      if (pop) begin
        for (int r = 0; r < ROWS; r++) begin
          model_row_count[r]--;
        end
        model_kb_count--;
        model_head++;
        model_rotation = (model_rotation + 1) % PIPES;
      end
    end
  end

  task automatic run_slots(input int count, input int markers_every);
    for (int n = 0; n < count; n++) begin
      make_slot(markers_every > 0 && (slots_made % markers_every) == markers_every - 1);
    end
    while (retired < slots_made) begin
      @(negedge clk);
    end
  endtask

  task automatic drain();
    repeat (4) @(negedge clk);
    take_percent = 100;
    while (!collector_idle) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    repeat (10) @(negedge clk);
    rst <= 1'b0;
    repeat (5) @(negedge clk);
    mem_ready <= 1'b1;
    repeat (5) @(negedge clk);

    $display("hhd_collector_tb: ROWS=%0d, full table rate", ROWS);
    take_percent = 100;
    run_slots(800, 0);
    drain();

    $display("hhd_collector_tb: slow table, queue overflow");
    take_percent = 25;
    run_slots(1000, 0);
    drain();

    $display("hhd_collector_tb: epoch markers with a slow table");
    take_percent = 40;
    epoch_delay_max = 12;
    run_slots(1500, 97);
    drain();

    $display("hhd_collector_tb: BIST drain");
    take_percent = 30;
    fork
      run_slots(800, 211);
      begin
        for (int n = 0; n < 6; n++) begin
          repeat ($urandom_range(60, 200)) @(negedge clk);
          bist_drain <= 1'b1;
          repeat ($urandom_range(2, 30)) @(negedge clk);
          bist_drain <= 1'b0;
        end
      end
    join
    drain();

    if (drop_count != 32'(model_drops)) begin
      $display("ERROR: final drop count %0d, model %0d", drop_count, model_drops);
      errors++;
    end
    if (retired != slots_made) begin
      $display("ERROR: %0d slots retired of %0d", retired, slots_made);
      errors++;
    end
    if (admitted + model_drops != candidates) begin
      $display("ERROR: %0d admitted and %0d dropped of %0d candidates", admitted, model_drops, candidates);
      errors++;
    end
    $display("hhd_collector_tb: %0d slots, %0d candidates, %0d admitted, %0d dropped", slots_made, candidates,
             admitted, drop_count);
    if (errors == 0) begin
      $display("PASS hhd_collector_tb ROWS=%0d", ROWS);
    end else begin
      $display("FAIL hhd_collector_tb ROWS=%0d: %0d errors", ROWS, errors);
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL hhd_collector_tb: timeout");
    $finish;
  end

endmodule

// Candidate table engine

module hhd_table
  import hhd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         mem_ready,

  input  logic                         adm_valid,
  input  logic [KEY_W-1:0]             adm_key,
  input  logic [EST_W-1:0]             adm_estimate,
  input  logic [SET_W-1:0]             adm_set,
  input  logic                         adm_epoch,
  input  logic                         adm_conflict,
  output logic                         adm_take,
  output logic                         writing,
  output logic [SET_W-1:0]             writing_set,
  input  logic                         admit_wake,
  input  logic                         epoch_pending,
  output logic                         epoch_take,
  output logic                         table_epoch,
  input  logic                         collector_idle,

  output logic [1:0]                   event_valid,
  output logic [1:0][127:0]            event_data,
  output logic                         update_reserve,
  output logic                         update_commit,
  input  logic                         update_ready,
  output logic                         epoch_event,
  output logic [EPOCH_CNT_W-1:0]       epoch_event_count,

  output logic [31:0]                  table_epoch_count,
  input  logic                         readout_req,
  input  logic [SET_W-1:0]             readout_set,
  input  logic [1:0]                   readout_way,
  output logic [127:0]                 readout_data,
  output logic                         readout_ack,
  output logic                         back_idle,

  input  logic                         test_active,
  input  logic                         test_write,
  input  logic                         test_read,
  input  logic                         test_check,
  input  logic                         test_data,
  input  logic                         test_clear,
  input  logic [6:0]                   test_addr,
  output logic [1:0]                   test_fail
);

  localparam int WAY_W = 128;
  localparam int PAIRS = WAYS * (WAYS - 1) / 2;
  localparam int SWEEP_WAIT_MAX = 15;
  localparam int EST_LEAVES = 2 ** $clog2(EST_W);

  typedef enum logic [1:0] {
    OP_ADMIT   = 2'd0,
    OP_SWEEP   = 2'd1,
    OP_READOUT = 2'd2
  } op_t;

  logic gate_enable;
  logic engine_clk;

  // engine state
  logic                   mem_ready_q;
  logic                   init_start;
  logic                   engine_run;
  logic                   epoch_q;
  logic [31:0]            epoch_count_q;
  logic                   sweep_active;
  logic [SET_W-1:0]       sweep_set;
  logic [3:0]             sweep_wait;
  logic                   sweep_forced;
  logic                   readout_ack_q;
  logic                   readout_wanted;

  // issue
  logic                   can_issue;
  logic                   readout_issue;
  logic                   sweep_issue;
  logic                   any_issue;
  logic                   sweep_conflict;
  logic                   readout_conflict;
  logic [SET_W-1:0]       issue_set;

  // read stage
  logic                   s1_valid;
  op_t                    s1_op;
  logic [SET_W-1:0]       s1_set;
  logic [KEY_W-1:0]       s1_key;
  logic [EST_W-1:0]       s1_estimate;
  logic [1:0]             s1_way;
  logic                   s1_writes;
  logic [1:0][255:0]      ram_read_data;
  logic [WAYS-1:0][WAY_W-1:0] read_way;
  logic                   forward;
  logic [WAYS-1:0]        forward_way;
  logic [WAYS-1:0]        above_forward;
  logic [WAYS-1:0]        below_forward;

  // registered read and compare results
  logic [WAYS-1:0][WAY_W-1:0] read_q;
  logic [WAYS-1:0]        key_equal_q;
  logic [WAYS-1:0]        zero_q;
  logic [WAYS-1:0]        newer_q;
  logic [PAIRS-1:0]       not_above_q;

  // decide and write stage
  logic                   s2_valid;
  op_t                    s2_op;
  logic [SET_W-1:0]       s2_set;
  logic [KEY_W-1:0]       s2_key;
  logic [EST_W-1:0]       s2_estimate;
  logic [WAYS-1:0]        way_current;
  logic [WAYS-1:0]        way_valid;
  logic [WAYS-1:0]        way_hit;
  logic [WAYS-1:0]        way_same_key;
  logic [WAYS-1:0]        way_sweep;
  logic [WAYS-1:0]        way_smallest;
  logic [1:0]             victim;
  logic [1:0]             smallest;
  logic                   any_hit;
  logic                   any_same_key;
  logic                   any_empty;
  logic                   replace;
  logic                   admit_write;
  logic [WAY_W-1:0]       new_way;
  logic [1:0][255:0]      write_way_data;
  logic [1:0]             write_enable;

  // macro ports
  logic [1:0]             ram_enable;
  logic [1:0]             ram_write;
  logic [SET_W-1:0]       ram_addr;

  // gate the engine clock
  always_ff @(posedge clk) begin
    gate_enable <= rst || admit_wake || any_issue || s1_valid || sweep_active || readout_req || readout_ack_q ||
                   epoch_pending || !mem_ready_q || (mem_ready != mem_ready_q);
  end

  hhd_clock_gate unit_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (engine_clk)
  );

  // start each initialized table in epoch 0
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      mem_ready_q <= 1'b0;
    end else begin
      mem_ready_q <= mem_ready;
    end
  end

  assign init_start = mem_ready && !mem_ready_q;
  assign engine_run = mem_ready && mem_ready_q && gate_enable;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      epoch_q <= 1'b0;
      epoch_count_q <= '0;
    end else if (init_start) begin
      epoch_q <= 1'b0;
      epoch_count_q <= '0;
    end else if (epoch_take) begin
      epoch_q <= !epoch_q;
      epoch_count_q <= epoch_count_q + 1'b1;
    end
  end

  assign table_epoch = epoch_q;
  assign table_epoch_count = epoch_count_q;

  // change epoch between updates
  assign epoch_take = engine_run && epoch_pending && !s1_valid && !s2_valid;
  assign epoch_event = epoch_take || init_start;
  assign epoch_event_count = init_start ? '0 : EPOCH_CNT_W'(epoch_count_q + 1'b1);

  // choose the operation that reads this cycle
  assign s1_writes = s1_valid && (s1_op != OP_READOUT);

  // Only a sweep step holds back an admission to its set. An admission right behind another one
  // to the same set takes that one's written way from the write stage.
  assign writing = s1_valid && (s1_op == OP_SWEEP);
  assign writing_set = s1_set;
  assign sweep_conflict = s1_writes && (s1_set == sweep_set);
  assign readout_conflict = s1_writes && (s1_set == readout_set);

  assign sweep_forced = sweep_active && (sweep_wait == 4'(SWEEP_WAIT_MAX));
  assign readout_wanted = readout_req && !readout_ack_q && !(s1_valid && s1_op == OP_READOUT);

  // a read never shares a cycle with the write of the operation two ahead
  assign can_issue = engine_run && !epoch_pending && !s2_valid;
  assign readout_issue = can_issue && readout_wanted && !sweep_forced && !readout_conflict;
  assign adm_take = can_issue && adm_valid && update_ready && !sweep_forced && !readout_wanted && !adm_conflict;
  assign sweep_issue = can_issue && sweep_active && !sweep_conflict &&
                       (sweep_forced || (!readout_wanted && !adm_valid));
  assign any_issue = adm_take || sweep_issue || readout_issue;
  assign update_reserve = adm_take;

  always_comb begin
    if (sweep_forced) begin
      issue_set = sweep_set;
    end else if (readout_wanted) begin
      issue_set = readout_set;
    end else if (adm_valid) begin
      issue_set = adm_set;
    end else begin
      issue_set = sweep_set;
    end
  end

  // step the sweep through every set
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_set <= '0;
      sweep_wait <= '0;
    end else if (init_start || !mem_ready) begin
      sweep_active <= 1'b0;
      sweep_set <= '0;
      sweep_wait <= '0;
    end else if (epoch_take) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
      sweep_wait <= '0;
    end else if (sweep_issue) begin
      sweep_active <= (sweep_set != SET_W'(2**SET_W - 1));
      sweep_set <= sweep_set + 1'b1;
      sweep_wait <= '0;
    end else if (sweep_active && !sweep_forced) begin
      sweep_wait <= sweep_wait + 1'b1;
    end
  end

  // read stage register
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= any_issue;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (any_issue) begin
      s1_set <= issue_set;
      s1_way <= readout_way;
      if (adm_take) begin
        s1_op <= OP_ADMIT;
      end else if (sweep_issue) begin
        s1_op <= OP_SWEEP;
      end else begin
        s1_op <= OP_READOUT;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (adm_take) begin
      s1_key <= adm_key;
      s1_estimate <= adm_estimate;
    end
  end

  // macros: way 0 and 1 in macro 0, way 2 and 3 in macro 1
  for (genvar m = 0; m < 2; m++) begin : g_ram
    assign read_way[2*m] = ram_read_data[m][127:0];
    assign read_way[2*m+1] = ram_read_data[m][255:128];

    hhd_table_ram ram (
      .clk        (clk),
      .rst        (rst),
      .enable     (ram_enable[m]),
      .write      (ram_write[m]),
      .addr       (ram_addr),
      .write_data (write_way_data[m]),
      .read_data  (ram_read_data[m]),
      .test_active(test_active),
      .test_write (test_write),
      .test_read  (test_read),
      .test_check (test_check),
      .test_data  (test_data),
      .test_clear (test_clear),
      .test_addr  (test_addr),
      .test_fail  (test_fail[m])
    );
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (s2_valid) begin
        ram_enable[m] = write_enable[m];
        ram_write[m] = 1'b1;
      end else begin
        ram_enable[m] = adm_take || sweep_issue || (readout_issue && readout_way[1] == 1'(m));
        ram_write[m] = 1'b0;
      end
    end
    ram_addr = s2_valid ? s2_set : issue_set;
  end

  // The two reads of a pair come before either write. When both are admissions to one set, the
  // second read misses the first one's way, so that way is taken from the write stage.
  assign forward = s1_valid && (s1_op == OP_ADMIT) && s2_valid && (s2_op == OP_ADMIT) &&
                   (s1_set == s2_set) && admit_write;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      forward_way[w] = forward && (victim == 2'(w));
      above_forward[w] = estimate_greater(read_way[w][KEY_W +: EST_W], s2_estimate);
      below_forward[w] = estimate_greater(s2_estimate, read_way[w][KEY_W +: EST_W]);
    end
  end

  // compare on the macro outputs and register the whole set
  always_ff @(posedge engine_clk) begin
    if (s1_writes) begin
      for (int w = 0; w < WAYS; w++) begin
        if (forward_way[w]) begin
          read_q[w] <= new_way;
          key_equal_q[w] <= (s2_key == s1_key);
          zero_q[w] <= (s2_estimate == '0);
          newer_q[w] <= estimate_greater(s1_estimate, s2_estimate);
        end else begin
          read_q[w] <= read_way[w];
          key_equal_q[w] <= (read_way[w][KEY_W-1:0] == s1_key);
          zero_q[w] <= (read_way[w][KEY_W +: EST_W] == '0);
          newer_q[w] <= estimate_greater(s1_estimate, read_way[w][KEY_W +: EST_W]);
        end
      end
      not_above_q <= pair_order(read_way, forward_way, above_forward, below_forward);
    end
  end

  // Compare estimates as a tree of bit pairs, from the low bits up. These compares follow the
  // macro outputs in the read cycle, and synthesis left the plain operator as a ripple of nine
  // gates.
  function automatic logic estimate_greater(input logic [EST_W-1:0] a, input logic [EST_W-1:0] b);
    logic [EST_LEAVES-1:0] greater;
    logic [EST_LEAVES-1:0] equal;
    for (int i = 0; i < EST_LEAVES; i++) begin
      if (i < EST_W) begin
        greater[i] = a[i] && !b[i];
        equal[i] = (a[i] == b[i]);
      end else begin
        greater[i] = 1'b0;
        equal[i] = 1'b1;
      end
    end
    for (int width = EST_LEAVES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        greater[i] = greater[2*i+1] || (equal[2*i+1] && greater[2*i]);
        equal[i] = equal[2*i+1] && equal[2*i];
      end
    end
    return greater[0];
  endfunction

  // Pair bit (i, j), i < j, is set when way i's estimate is at most way j's. A forwarded way
  // takes its compares with the forwarded estimate, selected last to keep the macro path short.
  function automatic logic [PAIRS-1:0] pair_order(input logic [WAYS-1:0][WAY_W-1:0] ways,
                                                  input logic [WAYS-1:0] forwarded,
                                                  input logic [WAYS-1:0] above,
                                                  input logic [WAYS-1:0] below);
    logic [PAIRS-1:0] order;
    int n;
    n = 0;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        if (forwarded[i]) begin
          order[n] = !below[j];
        end else if (forwarded[j]) begin
          order[n] = !above[i];
        end else begin
          order[n] = !estimate_greater(ways[i][KEY_W +: EST_W], ways[j][KEY_W +: EST_W]);
        end
        n++;
      end
    end
    return order;
  endfunction

  // return a readout, empty ways as zero
  always_ff @(posedge engine_clk) begin
    if (s1_valid && s1_op == OP_READOUT) begin
      if (read_way[s1_way][WAY_W-1] == epoch_q && read_way[s1_way][KEY_W +: EST_W] != '0) begin
        readout_data <= read_way[s1_way];
      end else begin
        readout_data <= '0;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      readout_ack_q <= 1'b0;
    end else if (!readout_req) begin
      readout_ack_q <= 1'b0;
    end else if (s1_valid && s1_op == OP_READOUT) begin
      readout_ack_q <= 1'b1;
    end
  end

  assign readout_ack = readout_ack_q;

  // decide and write stage register
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_writes;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (s1_writes) begin
      s2_op <= s1_op;
      s2_set <= s1_set;
      s2_key <= s1_key;
      s2_estimate <= s1_estimate;
    end
  end

  // classify the ways
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_current[w] = (read_q[w][WAY_W-1] == epoch_q);
      way_valid[w] = way_current[w] && !zero_q[w];
      way_hit[w] = way_valid[w] && key_equal_q[w];
      way_same_key[w] = !way_valid[w] && key_equal_q[w];
      way_sweep[w] = !way_current[w] && !zero_q[w];
    end
    any_hit = |way_hit;
    any_same_key = |way_same_key;
    any_empty = !(&way_valid);
  end

  // smallest estimate, lowest way on a tie
  always_comb begin
    int n;
    way_smallest = '1;
    n = 0;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        if (not_above_q[n]) begin
          way_smallest[j] = 1'b0;
        end else begin
          way_smallest[i] = 1'b0;
        end
        n++;
      end
    end
    smallest = first_way(way_smallest);
  end

  function automatic logic [1:0] first_way(input logic [WAYS-1:0] ways);
    logic [1:0] index;
    index = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (ways[w]) begin
        index = 2'(w);
      end
    end
    return index;
  endfunction

  // hit, then empty way of the same key, then first empty, then the smallest
  always_comb begin
    if (any_hit) begin
      victim = first_way(way_hit);
    end else if (any_same_key) begin
      victim = first_way(way_same_key);
    end else if (any_empty) begin
      victim = first_way(~way_valid);
    end else begin
      victim = smallest;
    end
  end

  assign replace = !any_hit && !any_empty && newer_q[smallest];
  assign admit_write = any_hit || any_empty || replace;
  assign new_way = {epoch_q, s2_estimate, s2_key};

  // write one way and put back the other from the registered set
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int h = 0; h < 2; h++) begin
        logic [WAY_W-1:0] way;
        way = read_q[2*m+h];
        if (s2_op == OP_SWEEP) begin
          if (way_sweep[2*m+h]) begin
            way = {epoch_q, {EST_W{1'b0}}, read_q[2*m+h][KEY_W-1:0]};
          end
        end else if (victim == 2'(2*m+h)) begin
          way = new_way;
        end
        write_way_data[m][h*WAY_W +: WAY_W] = way;
      end
      if (s2_op == OP_SWEEP) begin
        write_enable[m] = way_sweep[2*m] || way_sweep[2*m+1];
      end else begin
        write_enable[m] = admit_write && (victim[1] == 1'(m));
      end
    end
  end

  // report the change
  assign update_commit = s2_valid && (s2_op == OP_ADMIT);

  always_comb begin
    event_valid = '0;
    event_data[0] = {1'b1, s2_estimate, s2_key};
    event_data[1] = {1'b1, s2_estimate, s2_key};
    if (update_commit && !any_hit && admit_write) begin
      event_valid[0] = 1'b1;
      if (replace) begin
        event_valid[1] = 1'b1;
        event_data[0] = {1'b0, read_q[smallest][KEY_W +: EST_W], read_q[smallest][KEY_W-1:0]};
      end
    end
  end

  assign back_idle = collector_idle && !s1_valid && !s2_valid && !sweep_active && !readout_req && !readout_ack_q;

`ifndef SYNTHESIS
  // macros are enabled only for an operation
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int m = 0; m < 2; m++) begin
        if (ram_enable[m] && !ram_write[m]) begin
          assert (adm_take || sweep_issue || readout_issue)
            else $error("table macro %0d read without an operation", m);
        end
        if (ram_enable[m] && ram_write[m]) begin
          assert (s2_valid && (s2_op == OP_SWEEP ? (way_sweep[2*m] || way_sweep[2*m+1]) :
                               (admit_write && victim[1] == 1'(m))))
            else $error("table macro %0d written without an update", m);
        end
      end
      assert (!(adm_take && adm_epoch != epoch_q))
        else $error("admission of another epoch reached the table");
      assert (!(s2_valid && s2_op == OP_ADMIT && $countones(way_hit) > 1))
        else $error("key present in two ways");
    end
  end
`endif

endmodule

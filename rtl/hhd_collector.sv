// Estimate collector and admission queue

module hhd_collector
  import hhd_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                mem_ready,

  input  logic [ROWS-1:0]                     ret_valid,
  input  logic [ROWS-1:0]                     ret_marker,
  input  logic [ROWS-1:0]                     ret_epoch,
  input  logic [ROWS-1:0][PIPES-1:0]          ret_lane_valid,
  input  logic [ROWS-1:0][PIPES-1:0][EST_W-1:0] ret_value,
  input  logic [ROWS-1:0][PIPES-1:0]          ret_above,
  input  logic [ROWS-1:0]                     ret_wake,

  input  logic                                kb_write,
  input  logic                                kb_marker,
  input  logic [PIPES-1:0]                    kb_lane_valid,
  input  logic [PIPES-1:0][KEY_W-1:0]         kb_key,
  input  logic [PIPES-1:0][SET_W-1:0]         kb_set,
  input  logic                                kb_wake,
  input  logic [PIPES-1:0]                    kb_lane_wake,
  output logic                                slot_retired,

  input  logic                                bist_drain,
  output logic [31:0]                         drop_count,

  output logic                                adm_valid,
  output logic [KEY_W-1:0]                    adm_key,
  output logic [EST_W-1:0]                    adm_estimate,
  output logic [SET_W-1:0]                    adm_set,
  output logic                                adm_epoch,
  output logic                                adm_conflict,
  input  logic                                adm_take,
  input  logic                                writing,
  input  logic [SET_W-1:0]                    writing_set,
  output logic                                admit_wake,
  output logic                                epoch_pending,
  input  logic                                epoch_take,
  input  logic                                table_epoch,
  output logic                                collector_idle
);

  localparam int ADMIT_DEPTH = 8;
  localparam int ADMIT_PTR_W = $clog2(ADMIT_DEPTH);
  localparam int ADMIT_COUNT_W = $clog2(ADMIT_DEPTH + 1);
  localparam int PIPE_W = $clog2(PIPES);
  localparam int VALUE_W = EST_W + 1;
  localparam int KEY_ENTRY_W = KEY_W + SET_W;

  typedef struct packed {
    logic             epoch;
    logic [SET_W-1:0] set;
    logic [EST_W-1:0] estimate;
    logic [KEY_W-1:0] key;
  } admission_t;

  logic gate_enable;
  logic gated_clk;

  // row FIFOs
  logic [ROWS-1:0]                     row_available;
  logic [ROWS-1:0]                     row_occupied;
  logic [ROWS-1:0][PIPES-1:0][EST_W-1:0] head_value;
  logic [ROWS-1:0][PIPES-1:0]          head_above;
  logic                                head_epoch;

  // key buffer
  logic                                kb_available;
  logic                                kb_occupied;
  logic [PIPES-1:0][KEY_W-1:0]         slot_key;
  logic [PIPES-1:0][SET_W-1:0]         slot_set;
  logic [PIPES-1:0]                    slot_lane_valid;
  logic                                slot_marker;

  // retirement
  logic                                pop;
  logic [PIPE_W-1:0]                   rotation;
  logic [PIPES-1:0][EST_W-1:0]         estimate;
  logic [PIPES-1:0]                    candidate;
  logic                                slot_old;
  logic                                slot_accept;
  admission_t [PIPES-1:0]              pipe_entry;
  logic [PIPES-1:0][PIPES-1:0]         ahead;
  logic [PIPES-1:0]                    pipe_ok;
  logic [PIPES-1:0][PIPE_W:0]          pipe_rank;
  logic [PIPES-1:0]                    pipe_enqueue;
  logic [PIPES-1:0][ADMIT_PTR_W-1:0]   pipe_index;
  logic [PIPES-1:0]                    pipe_first;
  logic [ADMIT_DEPTH-1:0]              entry_write;
  logic [ADMIT_DEPTH-1:0]              entry_writing;
  logic [PIPES-1:0]                    pipe_writing;
  admission_t [ADMIT_DEPTH-1:0]        entry_data;
  logic [PIPE_W:0]                     candidate_total;
  logic [PIPE_W:0]                     enqueue_count;
  admission_t                          bypass_entry;
  logic                                bypass_valid;

  // admission queue
  admission_t                          queue [ADMIT_DEPTH];
  logic [ADMIT_PTR_W-1:0]              queue_head;
  logic [ADMIT_PTR_W-1:0]              queue_tail;
  logic [ADMIT_COUNT_W-1:0]            queue_count;
  logic                                queue_empty;
  logic [ADMIT_COUNT_W-1:0]            queue_space;
  logic [ADMIT_COUNT_W-1:0]            discard_count;
  logic [ADMIT_COUNT_W-1:0]            old_count;
  admission_t                          queue_head_entry;
  admission_t                          admission;
  logic [4:0]                          drops;
  logic [4:0]                          drops_q;
  logic                                pending_q;

  // gate the collector clock
  always_ff @(posedge clk) begin
    gate_enable <= rst || !mem_ready || (|ret_wake) || kb_wake || pop || !queue_empty || pending_q;
  end

  hhd_clock_gate unit_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // slot control in dispatch order: marker and lane valid bits
  logic [PIPES:0] control_head;

  hhd_slot_fifo #(
    .WIDTH(PIPES + 1),
    .DEPTH(WINDOW)
  ) slot_buffer (
    .clk      (gated_clk),
    .rst      (rst),
    .push     (kb_write),
    .push_data({kb_marker, kb_lane_valid}),
    .pop      (pop),
    .available(kb_available),
    .head     (control_head),
    .occupied (kb_occupied)
  );

  assign slot_marker = control_head[PIPES];
  assign slot_lane_valid = control_head[PIPES-1:0];

  // returned slots of each row, with the epoch bit of which row 0's is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROWS-1:0] row_epoch;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    hhd_slot_fifo #(
      .WIDTH(1),
      .DEPTH(WINDOW)
    ) fifo (
      .clk      (gated_clk),
      .rst      (rst),
      .push     (ret_valid[r]),
      .push_data(ret_epoch[r]),
      .pop      (pop),
      .available(row_available[r]),
      .head     (row_epoch[r]),
      .occupied (row_occupied[r])
    );
  end

  assign head_epoch = row_epoch[0];

  // Keep each pipe's keys and row values in buffers of its own, behind a lane gate. They take
  // only that pipe's digests, so a slot without one moves nothing in them.
  for (genvar p = 0; p < PIPES; p++) begin : g_lane
    logic                   lane_enable;
    logic                   lane_clk;
    logic                   key_push;
    logic                   lane_pop;
    logic [KEY_ENTRY_W-1:0] key_head;
    logic                   key_available;
    logic                   key_occupied;
    logic [ROWS-1:0]        value_push;
    logic [ROWS-1:0]        value_available;
    logic [ROWS-1:0]        value_occupied;

    assign key_push = kb_write && kb_lane_valid[p];
    assign lane_pop = pop && slot_lane_valid[p];

    // open a cycle ahead of the key write, and while either buffer holds an entry
    always_ff @(posedge clk) begin
      lane_enable <= rst || kb_lane_wake[p] || key_push || key_occupied || (|value_occupied);
    end

    hhd_clock_gate lane_gate (
      .clk        (gated_clk),
      .enable     (lane_enable),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    hhd_slot_fifo #(
      .WIDTH(KEY_ENTRY_W),
      .DEPTH(WINDOW)
    ) key_buffer (
      .clk      (lane_clk),
      .rst      (rst),
      .push     (key_push),
      .push_data({kb_set[p], kb_key[p]}),
      .pop      (lane_pop),
      .available(key_available),
      .head     (key_head),
      .occupied (key_occupied)
    );

    assign slot_key[p] = key_head[KEY_W-1:0];
    assign slot_set[p] = key_head[KEY_W +: SET_W];

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign value_push[r] = ret_valid[r] && ret_lane_valid[r][p];

      hhd_slot_fifo #(
        .WIDTH(VALUE_W),
        .DEPTH(WINDOW)
      ) value_buffer (
        .clk      (lane_clk),
        .rst      (rst),
        .push     (value_push[r]),
        .push_data({ret_above[r][p], ret_value[r][p]}),
        .pop      (lane_pop),
        .available(value_available[r]),
        .head     ({head_above[r][p], head_value[r][p]}),
        .occupied (value_occupied[r])
      );
    end

`ifndef SYNTHESIS
    // the unit and lane gates are both open at every edge that moves an entry of the pipe
    lane_gate_open : assert property (@(posedge clk) disable iff (rst)
      (key_push || lane_pop || (|value_push)) |-> (gate_enable && lane_enable))
      else $error("pipe %0d: collector lane gate shut while its buffers move", p);

    // every row has returned the pipe's value when its slot retires
    lane_complete : assert property (@(posedge clk) disable iff (rst)
      lane_pop |-> (key_available && (&value_available)))
      else $error("pipe %0d: slot retired before its key and values arrived", p);
`endif
  end

  // retire a slot once every row has returned it
  assign pop = (&row_available) && kb_available;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_retired <= 1'b0;
    end else begin
      slot_retired <= pop;
    end
  end

  // take the minimum over the rows per pipe
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      estimate[p] = head_value[0][p];
      candidate[p] = head_above[0][p];
      for (int r = 1; r < ROWS; r++) begin
        if (head_value[r][p] < estimate[p]) begin
          estimate[p] = head_value[r][p];
        end
        candidate[p] = candidate[p] && head_above[r][p];
      end
      candidate[p] = candidate[p] && slot_lane_valid[p] && !slot_marker && pop;
    end
  end

  // drop estimates of an epoch the table has left
  always_comb begin
    if (epoch_take) begin
      slot_old = (head_epoch == table_epoch);
    end else begin
      slot_old = (head_epoch != table_epoch) && !pending_q;
    end
  end

  assign slot_accept = !bist_drain && !slot_old;

  // Each pipe's admission stays in that pipe's lane: only the queue's control bits follow the
  // rotating order, so the estimate and key of a pipe move no other pipe's logic.
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      pipe_entry[p].epoch = head_epoch;
      pipe_entry[p].set = slot_set[p];
      pipe_entry[p].estimate = estimate[p];
      pipe_entry[p].key = slot_key[p];
    end
  end

  // Candidates enter in an order that starts at the rotation. Which pipes come ahead of which
  // depends on the rotation register alone, so each pipe's rank is a count of the candidates
  // ahead of it.
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int q = 0; q < PIPES; q++) begin
        ahead[p][q] = (PIPE_W'(q) - rotation) < (PIPE_W'(p) - rotation);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      pipe_ok[p] = candidate[p] && slot_accept;
    end
    for (int p = 0; p < PIPES; p++) begin
      logic [PIPE_W:0] rank;
      rank = '0;
      for (int q = 0; q < PIPES; q++) begin
        rank = rank + {{PIPE_W{1'b0}}, pipe_ok[q] && ahead[p][q]};
      end
      pipe_rank[p] = rank;
    end
  end

  // Offer the first candidate straight to the table when the queue is empty. The bypass is read
  // only then, so it sees zeros while the queue holds entries.
  always_comb begin
    bypass_entry = '0;
    for (int p = 0; p < PIPES; p++) begin
      if (pipe_first[p]) begin
        bypass_entry = bypass_entry | pipe_entry[p];
      end
    end
  end

  assign bypass_valid = (|candidate) && slot_accept;
  assign queue_empty = (queue_count == '0);
  assign queue_head_entry = queue[queue_head];
  assign admission = queue_empty ? bypass_entry : queue_head_entry;

  assign adm_valid = !bist_drain && (queue_empty ? bypass_valid : 1'b1);
  assign adm_key = admission.key;
  assign adm_estimate = admission.estimate;
  assign adm_set = admission.set;
  assign adm_epoch = admission.epoch;

  // Compare every entry's and every lane's set with the set that the table's read stage will
  // write, and select the result with the admission. The table's path from the queue head to
  // its memory enables then carries one bit.
  always_comb begin
    for (int i = 0; i < ADMIT_DEPTH; i++) begin
      entry_writing[i] = (queue[i].set == writing_set);
    end
    for (int p = 0; p < PIPES; p++) begin
      pipe_writing[p] = (slot_set[p] == writing_set);
    end
  end

  assign adm_conflict = writing && (queue_empty ? (|(pipe_first & pipe_writing)) : entry_writing[queue_head]);

  // Every accepted candidate is written at the tail and a bypassed one is
  // popped again in the same cycle, so the entry enables do not wait for
  // adm_take.
  assign queue_space = ADMIT_COUNT_W'(ADMIT_DEPTH) - queue_count;

  always_comb begin
    logic [PIPE_W:0] count;
    count = '0;
    for (int p = 0; p < PIPES; p++) begin
      pipe_enqueue[p] = pipe_ok[p] && (ADMIT_COUNT_W'(pipe_rank[p]) < queue_space);
      pipe_index[p] = queue_tail + ADMIT_PTR_W'(pipe_rank[p]);
      pipe_first[p] = pipe_ok[p] && !(|(pipe_ok & ahead[p])) && queue_empty;
      count = count + {{PIPE_W{1'b0}}, pipe_enqueue[p]};
    end
    enqueue_count = count;
  end

  // An entry takes the OR of the pipes that write it, at most one, so an entry that no pipe
  // writes sees zeros and not the estimates passing by.
  always_comb begin
    for (int i = 0; i < ADMIT_DEPTH; i++) begin
      entry_write[i] = 1'b0;
      entry_data[i] = '0;
      for (int p = 0; p < PIPES; p++) begin
        if (pipe_enqueue[p] && pipe_index[p] == ADMIT_PTR_W'(i)) begin
          entry_write[i] = 1'b1;
          entry_data[i] = entry_data[i] | pipe_entry[p];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < ADMIT_DEPTH; i++) begin
      if (entry_write[i]) begin
        queue[i] <= entry_data[i];
      end
    end
  end

  // count queued estimates of the old epoch
  always_comb begin
    logic [ADMIT_COUNT_W-1:0] count;
    count = '0;
    for (int i = 0; i < ADMIT_DEPTH; i++) begin
      logic [ADMIT_PTR_W-1:0] position;
      position = ADMIT_PTR_W'(i) - queue_head;
      if (ADMIT_COUNT_W'(position) < queue_count && queue[i].epoch == table_epoch) begin
        count = count + 1'b1;
      end
    end
    old_count = count;
  end

  // discard on BIST drain or at the table's epoch change
  always_comb begin
    if (bist_drain) begin
      discard_count = queue_count;
    end else if (epoch_take) begin
      discard_count = old_count;
    end else begin
      discard_count = '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + ADMIT_PTR_W'(discard_count) + ADMIT_PTR_W'(adm_take);
      queue_tail <= queue_tail + ADMIT_PTR_W'(enqueue_count);
      queue_count <= queue_count - discard_count - ADMIT_COUNT_W'(adm_take) + ADMIT_COUNT_W'(enqueue_count);
    end
  end

  // count dropped estimates
  always_comb begin
    logic [PIPE_W:0] count;
    count = '0;
    for (int p = 0; p < PIPES; p++) begin
      count = count + {{PIPE_W{1'b0}}, candidate[p]};
    end
    candidate_total = count;
  end

  assign drops = 5'(candidate_total) - 5'(enqueue_count) + 5'(discard_count);

  // add the drops a cycle later to keep the queue logic off the counter's carry chain
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      drops_q <= '0;
    end else begin
      drops_q <= drops;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      drop_count <= '0;
    end else if (drops_q != '0) begin
      drop_count <= drop_count + 32'(drops_q);
    end
  end

  // rotate the starting pipe every retired slot
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rotation <= '0;
    end else if (pop) begin
      rotation <= rotation + 1'b1;
    end
  end

  // pass the epoch marker beside the queue
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= (pending_q && !epoch_take && mem_ready) || (pop && slot_marker);
    end
  end

  assign epoch_pending = pending_q;
  assign collector_idle = queue_empty && !pending_q;
  assign admit_wake = (|ret_wake) || kb_wake || pop || !queue_empty || pending_q;

`ifndef SYNTHESIS
  // rows agree on every retired slot
  always_ff @(posedge gated_clk) begin
    if (!rst && pop) begin
      for (int r = 0; r < ROWS; r++) begin
        if (ret_valid[r] && !row_occupied[r]) begin
          assert (ret_marker[r] == slot_marker && ret_epoch[r] == head_epoch &&
                  (slot_marker || ret_lane_valid[r] == slot_lane_valid))
            else $error("row %0d returned a slot that differs from the key buffer", r);
        end
      end
    end
  end

  // the table takes only current estimates, one thing per cycle
  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      for (int i = 0; i < ADMIT_DEPTH; i++) begin
        assert ($countones({pipe_enqueue[3] && pipe_index[3] == ADMIT_PTR_W'(i),
                            pipe_enqueue[2] && pipe_index[2] == ADMIT_PTR_W'(i),
                            pipe_enqueue[1] && pipe_index[1] == ADMIT_PTR_W'(i),
                            pipe_enqueue[0] && pipe_index[0] == ADMIT_PTR_W'(i)}) <= 1)
          else $error("two pipes wrote admission queue entry %0d in one cycle", i);
      end
      assert (!(pop && !kb_occupied))
        else $error("slot retired before its keys were buffered");
      assert (!(adm_take && !adm_valid))
        else $error("admission taken while none offered");
      assert (!(adm_take && epoch_take))
        else $error("admission and epoch change in one cycle");
      assert (!(epoch_take && !pending_q))
        else $error("epoch change without a marker");
      assert (!(pop && slot_marker && pending_q && !epoch_take))
        else $error("second epoch marker before the table took the first");
    end
  end
`endif

endmodule

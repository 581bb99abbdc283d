// Row crossbar: same-counter compare, skid buffer and queue writes

module hhd_row_xbar
  import hhd_pkg::*;
#(
  parameter int SKID_DEPTH = 7,
  localparam int COLUMNS = PIPES,
  localparam int COLUMN_W = $clog2(COLUMNS),
  localparam int QCOUNT_W = $clog2(QDEPTH + 1),
  localparam int COUNT_W = $clog2(PIPES + 1)
) (
  input  logic                                         clk,
  input  logic [PIPES-1:0]                             lane_clk,
  input  logic                                         rst,

  // slots from the front
  input  logic                                         slot_valid,
  input  logic                                         slot_marker,
  input  logic                                         slot_epoch,
  input  logic [PIPES-1:0]                             lane_valid,
  input  logic [PIPES-1:0][2:0]                        lane_bank,
  input  logic [PIPES-1:0][CTR_IDX_W-1:0]              lane_counter,
  input  logic [PIPES-1:0][LEN_W-1:0]                  lane_len,
  output logic                                         row_stall,

  // bank queue writes, one port per column
  input  logic [BANKS-1:0][COUNT_W-1:0]                release_count,
  output logic [BANKS-1:0][COLUMNS-1:0]                write_valid,
  output logic [BANKS-1:0][COLUMNS-1:0][CTR_IDX_W-1:0] write_counter,
  output logic                                         write_marker,
  output logic [BANKS-1:0][COUNT_W-1:0]                write_count,
  output logic                                         write_commit,
  output logic [BANKS-1:0][COLUMNS-1:0]                length_valid,
  output logic [BANKS-1:0][COLUMNS-1:0][MLEN_W-1:0]    length_value,
  output logic [BANKS-1:0]                             bank_wake,

  // slot records for the return
  input  logic                                         record_ready,
  output logic                                         record_write,
  output logic                                         record_marker,
  output logic                                         record_epoch,
  output logic [PIPES-1:0]                             record_lane_valid,
  output logic [PIPES-1:0]                             record_lane_leader,
  output logic [PIPES-1:0][2:0]                        record_lane_bank,
  output logic [PIPES-1:0][COLUMN_W-1:0]               record_lane_column,

  output logic                                         busy
);

  localparam int PAIRS = PIPES * (PIPES - 1) / 2;
  localparam int SKID_PTR_W = $clog2(SKID_DEPTH);
  localparam int SKID_SPAN = 2 ** SKID_PTR_W;
  localparam int SKID_COUNT_W = $clog2(SKID_DEPTH + 1);
  localparam int OFFSET_W = $clog2(PIPES);

  // Slots that can still arrive after the stall rises: one decided in the
  // cycle it rises and two between the dispatch and the row.
  localparam int LATE_SLOTS = 3;

  typedef struct packed {
    logic                            marker;
    logic                            epoch;
    logic [PIPES-1:0]                valid;
    logic [PIPES-1:0][2:0]           bank;
    logic [PIPES-1:0][CTR_IDX_W-1:0] counter;
    logic [PIPES-1:0][LEN_W-1:0]     len;
    logic [PAIRS-1:0]                same;
  } slot_t;

  // the part of a slot behind the row gate
  typedef struct packed {
    logic                            marker;
    logic                            epoch;
    logic [PIPES-1:0]                valid;
    logic [PAIRS-1:0]                same;
  } control_t;

  // the part of a slot behind a lane gate
  typedef struct packed {
    logic [2:0]                      bank;
    logic [CTR_IDX_W-1:0]            counter;
    logic [LEN_W-1:0]                len;
  } lane_t;

  // index the same-counter flag of a lane and a lower lane
  function automatic int pair_index(int lane, int lower);
    return lane * (lane - 1) / 2 + lower;
  endfunction

  function automatic logic [SKID_PTR_W-1:0] skid_advance(logic [SKID_PTR_W-1:0] position);
    return (int'(position) == SKID_DEPTH - 1) ? '0 : position + 1'b1;
  endfunction

  slot_t                               arriving;
  control_t                            skid_control [SKID_DEPTH];
  control_t                            skid_control_read [SKID_SPAN];
  slot_t                               skid_head;
  logic [SKID_PTR_W-1:0]               skid_read;
  logic [SKID_PTR_W-1:0]               skid_write;
  logic [SKID_COUNT_W-1:0]             skid_count;
  logic [SKID_COUNT_W-1:0]             skid_count_next;
  logic                                skid_push;
  logic                                skid_pull;

  control_t                            head_control;
  slot_t                               head;
  logic                                head_valid;
  logic                                head_free;
  logic                                head_load;

  logic [PIPES-1:0]                    leader;
  logic [PIPES-1:0][OFFSET_W-1:0]      lead;
  logic [BANKS-1:0][PIPES-1:0]         route;
  logic [PIPES-1:0][OFFSET_W-1:0]      offset;
  logic [PIPES-1:0][COLUMN_W-1:0]      column;
  logic [BANKS-1:0][COUNT_W-1:0]       count;
  slot_t                               next_head;
  logic [BANKS-1:0][COUNT_W-1:0]       next_demand;
  logic [BANKS-1:0][COUNT_W-1:0]       demand;
  logic [BANKS-1:0]                    fits;
  logic [BANKS-1:0][QCOUNT_W-1:0]      queue_free;
  logic [BANKS-1:0][COLUMN_W-1:0]      queue_tail;
  logic [PIPES-1:0][MLEN_W-1:0]        merged_len;
  logic                                pop;

  logic [PIPES-1:0]                    length_lane_valid;
  logic [PIPES-1:0][2:0]               length_lane_bank;
  logic [PIPES-1:0][COLUMN_W-1:0]      length_lane_column;
  logic [PIPES-1:0][MLEN_W-1:0]        length_lane_sum;

  // compare every lane pair at the end of the route
  always_comb begin
    arriving.marker = slot_marker;
    arriving.epoch = slot_epoch;
    arriving.valid = lane_valid;
    arriving.bank = lane_bank;
    arriving.counter = lane_counter;
    arriving.len = lane_len;
    arriving.same = '0;
    for (int lane = 1; lane < PIPES; lane++) begin
      for (int lower = 0; lower < lane; lower++) begin
        arriving.same[pair_index(lane, lower)] = lane_valid[lane] && lane_valid[lower] &&
                                                 (lane_bank[lane] == lane_bank[lower]) &&
                                                 (lane_counter[lane] == lane_counter[lower]);
      end
    end
  end

  // fill the row register from the skid buffer or the arrival
  assign head_free = !head_valid || pop;
  assign skid_pull = head_free && (skid_count != '0);
  assign skid_push = slot_valid && !(head_free && (skid_count == '0));
  assign skid_count_next = skid_count + SKID_COUNT_W'(skid_push) - SKID_COUNT_W'(skid_pull);

  // take the next slot and count its lanes in every bank
  assign next_head = skid_pull ? skid_head : arriving;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      next_demand[bank] = COUNT_W'(next_head.marker);
      for (int lane = 0; lane < PIPES; lane++) begin
        if (next_head.valid[lane] && (next_head.bank[lane] == 3'(bank))) begin
          next_demand[bank] = next_demand[bank] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_read <= '0;
      skid_write <= '0;
      skid_count <= '0;
      head_valid <= 1'b0;
      row_stall <= 1'b0;
    end else begin
      if (skid_pull) begin
        skid_read <= skid_advance(skid_read);
      end
      if (skid_push) begin
        skid_write <= skid_advance(skid_write);
      end
      skid_count <= skid_count_next;
      if (head_free) begin
        head_valid <= (skid_count != '0) || slot_valid;
      end
      row_stall <= (int'(skid_count_next) >= SKID_DEPTH - LATE_SLOTS);
    end
  end

  assign head_load = head_free && ((skid_count != '0) || slot_valid);

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_control[skid_write] <= '{arriving.marker, arriving.epoch, arriving.valid, arriving.same};
    end
    if (head_load) begin
      head_control <= '{next_head.marker, next_head.epoch, next_head.valid, next_head.same};
      demand <= next_demand;
    end
  end

  // Keep each lane's fields behind its lane gate. A lane without a digest may hold stale
  // fields, which nothing reads.
  for (genvar lane = 0; lane < PIPES; lane++) begin : g_lane
    lane_t               skid_lane [SKID_DEPTH];
    lane_t               head_lane;
    logic [2:0]          length_bank;
    logic [COLUMN_W-1:0] length_column;
    logic [MLEN_W-1:0]   length_sum;

    always_ff @(posedge lane_clk[lane]) begin
      if (skid_push) begin
        skid_lane[skid_write] <= '{arriving.bank[lane], arriving.counter[lane], arriving.len[lane]};
      end
      if (head_load) begin
        head_lane <= '{next_head.bank[lane], next_head.counter[lane], next_head.len[lane]};
      end
    end

    // read past the last entry as zeros
    lane_t               skid_lane_read [SKID_SPAN];

    for (genvar entry = 0; entry < SKID_SPAN; entry++) begin : g_read
      if (entry < SKID_DEPTH) begin : g_entry
        assign skid_lane_read[entry] = skid_lane[entry];
      end else begin : g_pad
        assign skid_lane_read[entry] = '0;
      end
    end

    assign skid_head.bank[lane] = skid_lane_read[skid_read].bank;
    assign skid_head.counter[lane] = skid_lane_read[skid_read].counter;
    assign skid_head.len[lane] = skid_lane_read[skid_read].len;
    assign head.bank[lane] = head_lane.bank;
    assign head.counter[lane] = head_lane.counter;
    assign head.len[lane] = head_lane.len;

    // hold the sums for the length write in the next cycle
    always_ff @(posedge lane_clk[lane]) begin
      if (pop) begin
        length_bank <= head_lane.bank;
        length_column <= column[lane];
        length_sum <= merged_len[lane];
      end
    end

    assign length_lane_bank[lane] = length_bank;
    assign length_lane_column[lane] = length_column;
    assign length_lane_sum[lane] = length_sum;
  end

  // Read past the last entry as zeros. The pointer never goes there, but an
  // undefined value would leave the equivalence proof without an answer.
  for (genvar entry = 0; entry < SKID_SPAN; entry++) begin : g_control_read
    if (entry < SKID_DEPTH) begin : g_entry
      assign skid_control_read[entry] = skid_control[entry];
    end else begin : g_pad
      assign skid_control_read[entry] = '0;
    end
  end

  assign skid_head.marker = skid_control_read[skid_read].marker;
  assign skid_head.epoch = skid_control_read[skid_read].epoch;
  assign skid_head.valid = skid_control_read[skid_read].valid;
  assign skid_head.same = skid_control_read[skid_read].same;
  assign head.marker = head_control.marker;
  assign head.epoch = head_control.epoch;
  assign head.valid = head_control.valid;
  assign head.same = head_control.same;

  // find the lowest lane of each same-counter group
  always_comb begin
    for (int lane = 0; lane < PIPES; lane++) begin
      leader[lane] = head.valid[lane];
      lead[lane] = OFFSET_W'(lane);
      for (int lower = lane - 1; lower >= 0; lower--) begin
        if (head.same[pair_index(lane, lower)]) begin
          leader[lane] = 1'b0;
          lead[lane] = OFFSET_W'(lower);
        end
      end
    end
  end

  // route the leaders to their banks in lane order
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < PIPES; lane++) begin
        route[bank][lane] = leader[lane] && (head.bank[lane] == 3'(bank));
      end
    end
    for (int lane = 0; lane < PIPES; lane++) begin
      offset[lane] = '0;
      for (int lower = 0; lower < lane; lower++) begin
        if (leader[lower] && (head.bank[lower] == head.bank[lane])) begin
          offset[lane] = offset[lane] + 1'b1;
        end
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      count[bank] = COUNT_W'(head.marker);
      for (int lane = 0; lane < PIPES; lane++) begin
        count[bank] = count[bank] + COUNT_W'(route[bank][lane]);
      end
    end
  end

  // Place each leader in the column of its queue position. A marker takes
  // one entry in every bank and carries its epoch in the counter field.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < COLUMNS; port++) begin
        write_valid[bank][port] = head_valid && head.marker && (queue_tail[bank] == COLUMN_W'(port));
        write_counter[bank][port] = CTR_IDX_W'(head.epoch);
        for (int lane = 0; lane < PIPES; lane++) begin
          if (route[bank][lane] &&
              (COLUMN_W'(queue_tail[bank] + offset[lane]) == COLUMN_W'(port))) begin
            write_valid[bank][port] = head_valid;
            write_counter[bank][port] = head.counter[lane];
          end
        end
      end
    end
  end

  // give a merged lane the column of its leader
  always_comb begin
    for (int lane = 0; lane < PIPES; lane++) begin
      column[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (head.bank[lane] == 3'(bank)) begin
          column[lane] = COLUMN_W'(queue_tail[bank] + offset[lead[lane]]);
        end
      end
    end
  end

  assign write_marker = head.marker;
  assign write_count = count;

  // Commit the slot when every bank has room. The room test counts every
  // valid lane, merged or not, as the slot enters the row register, which
  // keeps the merge off the commit path and costs a cycle only when a merge
  // meets a nearly full queue.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      fits[bank] = (QCOUNT_W'(demand[bank]) <= queue_free[bank]);
    end
  end

  assign pop = head_valid && record_ready && (&fits);
  assign write_commit = pop;

  // Keep a copy of every bank's free entries and tail column here, so that
  // the commit decision needs nothing from the banks in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_free <= {BANKS{QCOUNT_W'(QDEPTH)}};
      queue_tail <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (pop || (release_count[bank] != '0)) begin
          queue_free[bank] <= queue_free[bank] - (pop ? QCOUNT_W'(count[bank]) : '0) + QCOUNT_W'(release_count[bank]);
        end
        if (pop) begin
          queue_tail[bank] <= COLUMN_W'(queue_tail[bank] + count[bank]);
        end
      end
    end
  end

  // record the slot for the return, merged lanes pointing at their leader
  assign record_write = pop;
  assign record_marker = head.marker;
  assign record_epoch = head.epoch;
  assign record_lane_valid = head.valid;
  assign record_lane_leader = leader;
  assign record_lane_bank = head.bank;
  assign record_lane_column = column;

  // sum the lengths of each group into its leader
  always_comb begin
    for (int lane = 0; lane < PIPES; lane++) begin
      merged_len[lane] = MLEN_W'(head.len[lane]);
      for (int upper = lane + 1; upper < PIPES; upper++) begin
        if (head.same[pair_index(upper, lane)]) begin
          merged_len[lane] = merged_len[lane] + MLEN_W'(head.len[upper]);
        end
      end
    end
  end

  // mark the lanes of the length write in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      length_lane_valid <= '0;
    end else begin
      length_lane_valid <= pop ? leader : '0;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < COLUMNS; port++) begin
        length_valid[bank][port] = 1'b0;
        length_value[bank][port] = '0;
        for (int lane = 0; lane < PIPES; lane++) begin
          if (length_lane_valid[lane] && (length_lane_bank[lane] == 3'(bank)) &&
              (length_lane_column[lane] == COLUMN_W'(port))) begin
            length_valid[bank][port] = 1'b1;
            length_value[bank][port] = length_lane_sum[lane];
          end
        end
      end
    end
  end

  // open a bank gate a cycle before the row register writes its queue
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_wake[bank] = (skid_count != '0) ||
                        (slot_valid && slot_marker) ||
                        (head_valid && head.marker);
      for (int lane = 0; lane < PIPES; lane++) begin
        if ((slot_valid && lane_valid[lane] && (lane_bank[lane] == 3'(bank))) ||
            (head_valid && head.valid[lane] && (head.bank[lane] == 3'(bank)))) begin
          bank_wake[bank] = 1'b1;
        end
      end
    end
  end

  assign busy = head_valid || (skid_count != '0) || (length_lane_valid != '0);

`ifndef SYNTHESIS
  skid_overflow: assert property (@(posedge clk) disable iff (rst)
    !(skid_push && (int'(skid_count) == SKID_DEPTH)));
`endif

endmodule

// Row return: in-order retirement and transport to the collector

module hhd_row_return
  import hhd_pkg::*;
#(
  localparam int COLUMNS = PIPES,
  localparam int COLUMN_W = $clog2(COLUMNS),
  localparam int QCOUNT_W = $clog2(QDEPTH + 1),
  localparam int COUNT_W = $clog2(PIPES + 1),
  localparam int RESULT_W = CNT_W - 6
) (
  input  logic                                        clk,
  input  logic [PIPES-1:0]                            lane_clk,
  input  logic                                        rst,

  // slot records from the crossbar
  input  logic                                        record_write,
  input  logic                                        record_marker,
  input  logic                                        record_epoch,
  input  logic [PIPES-1:0]                            record_lane_valid,
  input  logic [PIPES-1:0]                            record_lane_leader,
  input  logic [PIPES-1:0][2:0]                       record_lane_bank,
  input  logic [PIPES-1:0][COLUMN_W-1:0]              record_lane_column,
  output logic                                        record_ready,

  // oldest bank results
  input  logic [BANKS-1:0]                            bank_complete,
  input  logic [BANKS-1:0][COLUMNS-1:0][RESULT_W-1:0] bank_window,
  output logic [BANKS-1:0][COUNT_W-1:0]               release_count,

  // to the collector
  input  logic [EST_W-1:0]                            cfg_floor,
  output logic                                        ret_valid,
  output logic                                        ret_marker,
  output logic                                        ret_epoch,
  output logic [PIPES-1:0]                            ret_lane_valid,
  output logic [PIPES-1:0][EST_W-1:0]                 ret_value,
  output logic [PIPES-1:0]                            ret_above,
  output logic                                        ret_wake,

  output logic                                        busy
);

  // hold the oldest record in its own register, the others in the body
  localparam int BODY = WINDOW - 1;
  localparam int BODY_PTR_W = $clog2(BODY);
  localparam int BODY_SPAN = 2 ** BODY_PTR_W;
  localparam int RECORD_COUNT_W = $clog2(WINDOW + 1);

  typedef struct packed {
    logic                             marker;
    logic                             epoch;
    logic [PIPES-1:0]                 lane_valid;
    logic [PIPES-1:0]                 lane_leader;
    logic [PIPES-1:0][2:0]            lane_bank;
    logic [PIPES-1:0][COLUMN_W-1:0]   lane_column;
  } record_t;

  function automatic logic [BODY_PTR_W-1:0] body_advance(logic [BODY_PTR_W-1:0] position);
    return (int'(position) == BODY - 1) ? '0 : position + 1'b1;
  endfunction

  record_t                          incoming;
  record_t                          records [BODY];
  record_t                          records_read [BODY_SPAN];
  record_t                          next_oldest;
  logic                             oldest_valid;
  logic                             oldest_marker;
  logic                             oldest_epoch;
  logic [PIPES-1:0]                 oldest_lane_valid;
  logic [PIPES-1:0][2:0]            oldest_lane_bank;
  logic [PIPES-1:0][COLUMN_W-1:0]   oldest_lane_column;
  logic                             oldest_free;
  logic [BANKS-1:0][COUNT_W-1:0]    next_count;
  logic [BANKS-1:0][COUNT_W-1:0]    oldest_count;
  logic [BODY_PTR_W-1:0]            body_read;
  logic [BODY_PTR_W-1:0]            body_write;
  logic [RECORD_COUNT_W-1:0]        body_total;
  logic                             body_push;
  logic                             body_pull;
  logic [RECORD_COUNT_W-1:0]        record_total;
  logic [BANKS-1:0][QCOUNT_W-1:0]   finished;
  logic [BANKS-1:0]                 bank_finished;
  logic                             retire;
  logic [PIPES-1:0][RESULT_W-1:0]   lane_result;

  logic                             retire_valid;
  logic                             retire_marker;
  logic                             retire_epoch;
  logic [PIPES-1:0]                 retire_lane_valid;
  logic [PIPES-1:0][RESULT_W-1:0]   retire_result;
  logic [PIPES-1:0][EST_W-1:0]      estimate;
  logic [EST_W-1:0]                 floor_held;

  // keep slot records in dispatch order
  assign incoming = '{
    marker: record_marker,
    epoch: record_epoch,
    lane_valid: record_lane_valid,
    lane_leader: record_lane_leader,
    lane_bank: record_lane_bank,
    lane_column: record_lane_column
  };

  assign record_total = body_total + RECORD_COUNT_W'(oldest_valid);
  assign record_ready = (int'(record_total) < WINDOW);
  assign oldest_free = !oldest_valid || retire;
  assign body_pull = oldest_free && (body_total != '0);
  assign body_push = record_write && !(oldest_free && (body_total == '0));
  // Read past the last record as zeros. The pointer never goes there, but an
  // undefined value would leave the equivalence proof without an answer.
  for (genvar entry = 0; entry < BODY_SPAN; entry++) begin : g_read
    if (entry < BODY) begin : g_entry
      assign records_read[entry] = records[entry];
    end else begin : g_pad
      assign records_read[entry] = '0;
    end
  end

  assign next_oldest = body_pull ? records_read[body_read] : incoming;

  always_ff @(posedge clk) begin
    if (rst) begin
      body_read <= '0;
      body_write <= '0;
      body_total <= '0;
      oldest_valid <= 1'b0;
    end else begin
      if (body_pull) begin
        body_read <= body_advance(body_read);
      end
      if (body_push) begin
        body_write <= body_advance(body_write);
      end
      body_total <= body_total + RECORD_COUNT_W'(body_push) - RECORD_COUNT_W'(body_pull);
      if (oldest_free) begin
        oldest_valid <= (body_total != '0) || record_write;
      end
    end
  end

  // Count the entries of a slot as it becomes the oldest: one per leader,
  // and one in every bank for a marker.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      next_count[bank] = COUNT_W'(next_oldest.marker);
      for (int lane = 0; lane < PIPES; lane++) begin
        if (next_oldest.lane_leader[lane] && (next_oldest.lane_bank[lane] == 3'(bank))) begin
          next_count[bank] = next_count[bank] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (body_push) begin
      records[body_write] <= incoming;
    end
    if (oldest_free && ((body_total != '0) || record_write)) begin
      oldest_marker <= next_oldest.marker;
      oldest_epoch <= next_oldest.epoch;
      oldest_lane_valid <= next_oldest.lane_valid;
      oldest_lane_bank <= next_oldest.lane_bank;
      oldest_lane_column <= next_oldest.lane_column;
      oldest_count <= next_count;
    end
  end

  // Count finished entries of every bank here, so that retirement needs
  // nothing from the banks but their completion pulses.
  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_complete[bank] || (release_count[bank] != '0)) begin
          finished[bank] <= finished[bank] + QCOUNT_W'(bank_complete[bank]) - QCOUNT_W'(release_count[bank]);
        end
      end
    end
  end

  // retire the oldest slot once every bank has finished its last entry
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_finished[bank] = (QCOUNT_W'(oldest_count[bank]) <= finished[bank]);
    end
  end

  assign retire = oldest_valid && (&bank_finished);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      release_count[bank] = retire ? oldest_count[bank] : '0;
    end
  end

  // pick each lane's entry among the oldest of its bank, up to four from one bank
  always_comb begin
    for (int lane = 0; lane < PIPES; lane++) begin
      lane_result[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (oldest_lane_bank[lane] == 3'(bank)) begin
          lane_result[lane] = bank_window[bank][oldest_lane_column[lane]];
        end
      end
    end
  end

  // register the retired slot
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      retire_marker <= oldest_marker;
      retire_epoch <= oldest_epoch;
      retire_lane_valid <= oldest_lane_valid;
    end
  end

  // results and values behind each lane gate
  for (genvar lane = 0; lane < PIPES; lane++) begin : g_lane
    logic [RESULT_W-1:0] result;
    logic [EST_W-1:0]    value;

    always_ff @(posedge lane_clk[lane]) begin
      if (retire) begin
        result <= lane_result[lane];
      end
      if (retire_valid) begin
        value <= estimate[lane];
      end
    end

    assign retire_result[lane] = result;
    assign ret_value[lane] = value;
  end

  // saturate to the estimate width and test against the floor
  always_comb begin
    for (int lane = 0; lane < PIPES; lane++) begin
      estimate[lane] = (retire_result[lane][RESULT_W-1:EST_W] != '0) ? {EST_W{1'b1}}
                                                                       : retire_result[lane][EST_W-1:0];
    end
  end

  // load the floor only when it changes, so that its flops stay behind a gate
  always_ff @(posedge clk) begin
    if (rst || (floor_held != cfg_floor)) begin
      floor_held <= cfg_floor;
    end
  end

  // send the slot toward the collector
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
      ret_marker <= 1'b0;
      ret_epoch <= 1'b0;
      ret_lane_valid <= '0;
      ret_above <= '0;
    end else begin
      ret_valid <= retire_valid;
      if (retire_valid) begin
        ret_marker <= retire_marker;
        ret_epoch <= retire_epoch;
        ret_lane_valid <= retire_lane_valid;
        for (int lane = 0; lane < PIPES; lane++) begin
          ret_above[lane] <= retire_lane_valid[lane] && (estimate[lane] > floor_held);
        end
      end
    end
  end

  assign ret_wake = retire_valid;
  assign busy = (record_total != '0) || retire_valid || ret_valid;

`ifndef SYNTHESIS
  record_overflow: assert property (@(posedge clk) disable iff (rst)
    record_write |-> record_ready);
`endif

endmodule

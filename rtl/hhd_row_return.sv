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
  input  logic [BANKS-1:0][QCOUNT_W-1:0]              bank_done,
  input  logic [BANKS-1:0][COLUMNS-1:0][RESULT_W-1:0] bank_window,
  output logic [BANKS-1:0][COUNT_W-1:0]               release_count,

  // to the collector
  input  logic [EST_W-1:0]                           cfg_floor,
  output logic                                       ret_valid,
  output logic                                       ret_marker,
  output logic                                       ret_epoch,
  output logic [PIPES-1:0]                           ret_lane_valid,
  output logic [PIPES-1:0][EST_W-1:0]                ret_value,
  output logic [PIPES-1:0]                           ret_above,
  output logic                                       ret_wake,

  output logic                                       busy
);

  localparam int RECORD_PTR_W = $clog2(WINDOW);
  localparam int RECORD_COUNT_W = $clog2(WINDOW + 1);

  typedef struct packed {
    logic                             marker;
    logic                             epoch;
    logic [PIPES-1:0]                 lane_valid;
    logic [PIPES-1:0]                 lane_leader;
    logic [PIPES-1:0][2:0]            lane_bank;
    logic [PIPES-1:0][COLUMN_W-1:0]   lane_column;
  } record_t;

  function automatic logic [RECORD_PTR_W-1:0] record_advance(logic [RECORD_PTR_W-1:0] position);
    return (int'(position) == WINDOW - 1) ? '0 : position + 1'b1;
  endfunction

  record_t                          records [WINDOW];
  record_t                          oldest;
  logic [RECORD_PTR_W-1:0]          record_read;
  logic [RECORD_PTR_W-1:0]          record_write_position;
  logic [RECORD_COUNT_W-1:0]        record_total;
  logic [BANKS-1:0][COUNT_W-1:0]    oldest_count;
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

  // slot records in dispatch order
  assign record_ready = (int'(record_total) < WINDOW);
  assign oldest = records[record_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      record_read <= '0;
      record_write_position <= '0;
      record_total <= '0;
    end else begin
      if (record_write) begin
        record_write_position <= record_advance(record_write_position);
      end
      if (retire) begin
        record_read <= record_advance(record_read);
      end
      record_total <= record_total + RECORD_COUNT_W'(record_write) - RECORD_COUNT_W'(retire);
    end
  end

  always_ff @(posedge clk) begin
    if (record_write) begin
      records[record_write_position] <= '{
        marker: record_marker,
        epoch: record_epoch,
        lane_valid: record_lane_valid,
        lane_leader: record_lane_leader,
        lane_bank: record_lane_bank,
        lane_column: record_lane_column
      };
    end
  end

  // count the entries of the oldest slot, one per leader and one per bank for a marker
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      oldest_count[bank] = COUNT_W'(oldest.marker);
      for (int lane = 0; lane < PIPES; lane++) begin
        if (oldest.lane_leader[lane] && (oldest.lane_bank[lane] == 3'(bank))) begin
          oldest_count[bank] = oldest_count[bank] + 1'b1;
        end
      end
    end
  end

  // retire the oldest slot once every bank has finished its last entry
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_finished[bank] = (QCOUNT_W'(oldest_count[bank]) <= bank_done[bank]);
    end
  end

  assign retire = (record_total != '0) && (&bank_finished);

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
        if (oldest.lane_bank[lane] == 3'(bank)) begin
          lane_result[lane] = bank_window[bank][oldest.lane_column[lane]];
        end
      end
    end
  end

  // retirement stage
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      retire_marker <= oldest.marker;
      retire_epoch <= oldest.epoch;
      retire_lane_valid <= oldest.lane_valid;
      retire_result <= lane_result;
    end
  end

  // saturate to the estimate width and test against the floor
  always_comb begin
    for (int lane = 0; lane < PIPES; lane++) begin
      estimate[lane] = (retire_result[lane][RESULT_W-1:EST_W] != '0) ? {EST_W{1'b1}}
                                                                       : retire_result[lane][EST_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    floor_held <= cfg_floor;
  end

  // transport stage toward the collector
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

  always_ff @(posedge clk) begin
    if (retire_valid) begin
      ret_value <= estimate;
    end
  end

  assign ret_wake = retire_valid;
  assign busy = (record_total != '0) || retire_valid || ret_valid;

`ifndef SYNTHESIS
  record_overflow: assert property (@(posedge clk) disable iff (rst)
    record_write |-> record_ready);
`endif

endmodule

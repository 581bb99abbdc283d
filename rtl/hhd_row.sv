// Sketch row

module hhd_row
  import hhd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // slots from the front
  input  logic                             slot_valid,
  input  logic                             slot_marker,
  input  logic                             slot_epoch,
  input  logic [PIPES-1:0]                 lane_valid,
  input  logic [PIPES-1:0][2:0]            lane_bank,
  input  logic [PIPES-1:0][CTR_IDX_W-1:0]  lane_counter,
  input  logic [PIPES-1:0][LEN_W-1:0]      lane_len,
  input  logic                             row_wake,
  input  logic [PIPES-1:0]                 lane_wake,
  output logic                             row_stall,

  // to the collector
  output logic                             ret_valid,
  output logic                             ret_marker,
  output logic                             ret_epoch,
  output logic [PIPES-1:0]                 ret_lane_valid,
  output logic [PIPES-1:0][EST_W-1:0]      ret_value,
  output logic [PIPES-1:0]                 ret_above,
  output logic                             ret_wake,

  // control and test
  input  logic [EST_W-1:0]                 cfg_floor,
  input  logic                             mem_ready,
  input  logic                             test_active,
  input  logic                             test_write,
  input  logic                             test_read,
  input  logic                             test_check,
  input  logic                             test_data,
  input  logic                             test_clear,
  input  logic [6:0]                       test_addr,
  output logic [BANKS-1:0]                 test_fail,
  output logic                             row_idle
);

  localparam int COLUMNS = PIPES;
  localparam int COLUMN_W = $clog2(COLUMNS);
  localparam int COUNT_W = $clog2(PIPES + 1);
  localparam int RESULT_W = CNT_W - 6;

  logic                                          gate_enable;
  logic                                          row_clk;

  logic [BANKS-1:0][COLUMNS-1:0]                 write_valid;
  logic [BANKS-1:0][COLUMNS-1:0][CTR_IDX_W-1:0]  write_counter;
  logic                                          write_marker;
  logic [BANKS-1:0][COUNT_W-1:0]                 write_count;
  logic                                          write_commit;
  logic [BANKS-1:0][COLUMNS-1:0]                 length_valid;
  logic [BANKS-1:0][COLUMNS-1:0][MLEN_W-1:0]     length_value;
  logic [BANKS-1:0]                              bank_wake;

  logic                                          record_ready;
  logic                                          record_write;
  logic                                          record_marker;
  logic                                          record_epoch;
  logic [PIPES-1:0]                              record_lane_valid;
  logic [PIPES-1:0]                              record_lane_leader;
  logic [PIPES-1:0][2:0]                         record_lane_bank;
  logic [PIPES-1:0][COLUMN_W-1:0]                record_lane_column;

  logic [BANKS-1:0]                              bank_complete;
  logic [BANKS-1:0][COLUMNS-1:0][RESULT_W-1:0]   bank_window;
  logic [BANKS-1:0][COUNT_W-1:0]                 release_count;

  logic                                        xbar_busy;
  logic                                        return_busy;
  logic [BANKS-1:0]                            bank_busy;
  logic [BANKS-1:0]                            bank_active;
  logic                                        row_busy;

  // open the row gate a cycle ahead
  assign row_busy = slot_valid || xbar_busy || return_busy || (bank_busy != '0);

  always_ff @(posedge clk) begin
    gate_enable <= rst || row_wake || row_busy || (bank_active != '0) || test_active || !mem_ready;
  end

  hhd_clock_gate gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst) begin
      row_idle <= 1'b0;
    end else begin
      row_idle <= !row_busy;
    end
  end

  // Gate each pipe's lane registers below the row gate. A count of the pipe's digests from the
  // row input to the return holds the gate open, and the dispatcher opens it a cycle ahead.
  localparam int LANE_COUNT_W = $clog2(WINDOW + 1);

  logic [PIPES-1:0] lane_clk;

  for (genvar lane = 0; lane < PIPES; lane++) begin : g_lane
    logic                    lane_arrive;
    logic                    lane_leave;
    logic [LANE_COUNT_W-1:0] lane_count;
    logic                    lane_enable;

    assign lane_arrive = slot_valid && lane_valid[lane];
    assign lane_leave = ret_valid && ret_lane_valid[lane];

    always_ff @(posedge row_clk) begin
      if (rst) begin
        lane_count <= '0;
      end else if (lane_arrive || lane_leave) begin
        lane_count <= lane_count + LANE_COUNT_W'(lane_arrive) - LANE_COUNT_W'(lane_leave);
      end
    end

    always_ff @(posedge clk) begin
      lane_enable <= rst || lane_wake[lane] || lane_arrive || (lane_count != '0);
    end

    hhd_clock_gate lane_gate (
      .clk        (row_clk),
      .enable     (lane_enable),
      .test_enable(scan_en),
      .gated_clk  (lane_clk[lane])
    );

`ifndef SYNTHESIS
    // the row and lane gates are both open while the row holds a digest of the pipe or takes one
    lane_gate_open : assert property (@(posedge clk) disable iff (rst)
      (lane_arrive || (lane_count != '0)) |-> (gate_enable && lane_enable))
      else $error("lane %0d: lane gate shut while the row holds a digest of its pipe", lane);

    // the row gate passes every edge that changes the count
    lane_count_clocked : assert property (@(posedge clk) disable iff (rst)
      (lane_arrive || lane_leave) |-> gate_enable)
      else $error("lane %0d: digest count changes behind a shut row gate", lane);

    lane_count_range : assert property (@(posedge row_clk) disable iff (rst)
      !(lane_leave && !lane_arrive && (lane_count == '0)) && (int'(lane_count) <= WINDOW))
      else $error("lane %0d: digest count out of range", lane);
`endif
  end

  hhd_row_xbar xbar (
    .clk                 (row_clk),
    .lane_clk            (lane_clk),
    .rst                 (rst),
    .slot_valid          (slot_valid),
    .slot_marker         (slot_marker),
    .slot_epoch          (slot_epoch),
    .lane_valid          (lane_valid),
    .lane_bank           (lane_bank),
    .lane_counter        (lane_counter),
    .lane_len            (lane_len),
    .row_stall           (row_stall),
    .release_count       (release_count),
    .write_valid         (write_valid),
    .write_counter       (write_counter),
    .write_marker        (write_marker),
    .write_count         (write_count),
    .write_commit        (write_commit),
    .length_valid        (length_valid),
    .length_value        (length_value),
    .bank_wake           (bank_wake),
    .record_ready        (record_ready),
    .record_write        (record_write),
    .record_marker       (record_marker),
    .record_epoch        (record_epoch),
    .record_lane_valid   (record_lane_valid),
    .record_lane_leader  (record_lane_leader),
    .record_lane_bank    (record_lane_bank),
    .record_lane_column  (record_lane_column),
    .busy                (xbar_busy)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    hhd_bank bank_unit (
      .clk          (clk),
      .row_clk      (row_clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .write_valid  (write_valid[bank]),
      .write_counter(write_counter[bank]),
      .write_marker (write_marker),
      .write_count  (write_count[bank]),
      .write_commit (write_commit),
      .length_valid (length_valid[bank]),
      .length_value (length_value[bank]),
      .wake         (bank_wake[bank]),
      .complete     (bank_complete[bank]),
      .window       (bank_window[bank]),
      .release_count(release_count[bank]),
      .mem_ready    (mem_ready),
      .test_active  (test_active),
      .test_write   (test_write),
      .test_read    (test_read),
      .test_check   (test_check),
      .test_data    (test_data),
      .test_clear   (test_clear),
      .test_addr    (test_addr),
      .test_fail    (test_fail[bank]),
      .busy         (bank_busy[bank]),
      .active       (bank_active[bank])
    );
  end

  hhd_row_return row_return (
    .clk                 (row_clk),
    .lane_clk            (lane_clk),
    .rst                 (rst),
    .record_write        (record_write),
    .record_marker       (record_marker),
    .record_epoch        (record_epoch),
    .record_lane_valid   (record_lane_valid),
    .record_lane_leader  (record_lane_leader),
    .record_lane_bank    (record_lane_bank),
    .record_lane_column  (record_lane_column),
    .record_ready        (record_ready),
    .bank_complete       (bank_complete),
    .bank_window         (bank_window),
    .release_count       (release_count),
    .cfg_floor           (cfg_floor),
    .ret_valid           (ret_valid),
    .ret_marker          (ret_marker),
    .ret_epoch           (ret_epoch),
    .ret_lane_valid      (ret_lane_valid),
    .ret_value           (ret_value),
    .ret_above           (ret_above),
    .ret_wake            (ret_wake),
    .busy                (return_busy)
  );

endmodule

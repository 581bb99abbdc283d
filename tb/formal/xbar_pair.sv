// The crossbar against its copy with the queue write change

// Both copies take the same inputs on one clock. Every output must agree, and the queue writes
// must agree in every cycle that commits a slot. The invariants let induction close the proof.
module xbar_pair
  import hhd_pkg::*;
(
  input logic clk, input logic rst,
  input logic slot_valid, input logic slot_marker, input logic slot_epoch,
  input logic [PIPES-1:0] lane_valid, input logic [PIPES-1:0][2:0] lane_bank,
  input logic [PIPES-1:0][CTR_IDX_W-1:0] lane_counter, input logic [PIPES-1:0][LEN_W-1:0] lane_len,
  input logic [BANKS-1:0][2:0] release_count, input logic record_ready
);
  localparam int COLUMNS = PIPES;

  typedef struct packed {
    logic                                         row_stall;
    logic [BANKS-1:0][COLUMNS-1:0][CTR_IDX_W-1:0] write_counter;
    logic                                         write_marker;
    logic [BANKS-1:0][2:0]                        write_count;
    logic                                         write_commit;
    logic [BANKS-1:0][COLUMNS-1:0]                length_valid;
    logic [BANKS-1:0][COLUMNS-1:0][MLEN_W-1:0]    length_value;
    logic [BANKS-1:0]                             bank_wake;
    logic                                         record_write;
    logic                                         record_marker;
    logic                                         record_epoch;
    logic [PIPES-1:0]                             record_lane_valid;
    logic [PIPES-1:0]                             record_lane_leader;
    logic [PIPES-1:0][2:0]                        record_lane_bank;
    logic [PIPES-1:0][1:0]                        record_lane_column;
    logic                                         busy;
  } outputs_t;

  outputs_t gold_out, gate_out;
  logic [BANKS-1:0][COLUMNS-1:0] gold_write_valid, gate_write_valid;

  hhd_row_xbar gold (
    .clk(clk), .lane_clk({PIPES{clk}}), .rst(rst), .slot_valid(slot_valid), .slot_marker(slot_marker),
    .slot_epoch(slot_epoch), .lane_valid(lane_valid), .lane_bank(lane_bank), .lane_counter(lane_counter),
    .lane_len(lane_len), .row_stall(gold_out.row_stall), .release_count(release_count),
    .write_valid(gold_write_valid), .write_counter(gold_out.write_counter), .write_marker(gold_out.write_marker),
    .write_count(gold_out.write_count), .write_commit(gold_out.write_commit), .length_valid(gold_out.length_valid),
    .length_value(gold_out.length_value), .bank_wake(gold_out.bank_wake), .record_ready(record_ready),
    .record_write(gold_out.record_write), .record_marker(gold_out.record_marker),
    .record_epoch(gold_out.record_epoch), .record_lane_valid(gold_out.record_lane_valid),
    .record_lane_leader(gold_out.record_lane_leader), .record_lane_bank(gold_out.record_lane_bank),
    .record_lane_column(gold_out.record_lane_column), .busy(gold_out.busy)
  );

  hhd_row_xbar_gate gate (
    .clk(clk), .lane_clk({PIPES{clk}}), .rst(rst), .slot_valid(slot_valid), .slot_marker(slot_marker),
    .slot_epoch(slot_epoch), .lane_valid(lane_valid), .lane_bank(lane_bank), .lane_counter(lane_counter),
    .lane_len(lane_len), .row_stall(gate_out.row_stall), .release_count(release_count),
    .write_valid(gate_write_valid), .write_counter(gate_out.write_counter), .write_marker(gate_out.write_marker),
    .write_count(gate_out.write_count), .write_commit(gate_out.write_commit), .length_valid(gate_out.length_valid),
    .length_value(gate_out.length_value), .bank_wake(gate_out.bank_wake), .record_ready(record_ready),
    .record_write(gate_out.record_write), .record_marker(gate_out.record_marker),
    .record_epoch(gate_out.record_epoch), .record_lane_valid(gate_out.record_lane_valid),
    .record_lane_leader(gate_out.record_lane_leader), .record_lane_bank(gate_out.record_lane_bank),
    .record_lane_column(gate_out.record_lane_column), .busy(gate_out.busy)
  );

  always_comb begin
    assert (gold_out == gate_out);
    if (gold_out.write_commit) begin
      assert (gold_write_valid == gate_write_valid);
    end
`ifndef OUTPUTS_ONLY
    `include "xbar_pair_state.svh"
`endif
  end

endmodule

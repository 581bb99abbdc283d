// Collector with the admission's data shown only while it is valid

// With COLLECTOR_BASE the wrapper holds release 1.2's collector, which left the compare of the
// admission's set with the table's read-stage set to the table, so the wrapper makes it.

module collector_masked
  import hhd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                mem_ready,
  input  logic [3:0]                          ret_valid,
  input  logic [3:0]                          ret_marker,
  input  logic [3:0]                          ret_epoch,
  input  logic [3:0][PIPES-1:0]               ret_lane_valid,
  input  logic [3:0][PIPES-1:0][EST_W-1:0]    ret_value,
  input  logic [3:0][PIPES-1:0]               ret_above,
  input  logic [3:0]                          ret_wake,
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
  logic [KEY_W-1:0] key;
  logic [EST_W-1:0] estimate;
  logic [SET_W-1:0] set;
  logic             epoch;
  logic             conflict;

  hhd_collector #(.ROWS(4)) collector (
    .clk, .rst, .scan_en, .mem_ready, .ret_valid, .ret_marker, .ret_epoch, .ret_lane_valid, .ret_value,
    .ret_above, .ret_wake, .kb_write, .kb_marker, .kb_lane_valid, .kb_key, .kb_set, .kb_wake, .kb_lane_wake,
    .slot_retired, .bist_drain, .drop_count, .adm_valid, .adm_key(key), .adm_estimate(estimate), .adm_set(set),
`ifdef COLLECTOR_BASE
    .adm_epoch(epoch), .adm_take, .admit_wake, .epoch_pending, .epoch_take, .table_epoch, .collector_idle
  );

  assign conflict = writing && (writing_set == set);
`else
    .adm_epoch(epoch), .adm_conflict(conflict), .adm_take, .writing, .writing_set, .admit_wake, .epoch_pending, .epoch_take, .table_epoch, .collector_idle
  );
`endif

  assign adm_key = adm_valid ? key : '0;
  assign adm_estimate = adm_valid ? estimate : '0;
  assign adm_set = adm_valid ? set : '0;
  assign adm_epoch = adm_valid ? epoch : 1'b0;
  assign adm_conflict = adm_valid ? conflict : 1'b0;
endmodule

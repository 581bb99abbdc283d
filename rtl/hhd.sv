// HHD top level

module hhd
  import hhd_pkg::*;
#(
  parameter int ROWS = 2
) (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,

  input  logic         dig0_valid,
  input  logic [103:0] dig0_key,
  input  logic [13:0]  dig0_len,
  output logic         dig0_credit,
  input  logic         dig1_valid,
  input  logic [103:0] dig1_key,
  input  logic [13:0]  dig1_len,
  output logic         dig1_credit,
  input  logic         dig2_valid,
  input  logic [103:0] dig2_key,
  input  logic [13:0]  dig2_len,
  output logic         dig2_credit,
  input  logic         dig3_valid,
  input  logic [103:0] dig3_key,
  input  logic [13:0]  dig3_len,
  output logic         dig3_credit,

  output logic         rpt_valid,
  output logic [127:0] rpt_data,
  input  logic         rpt_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  input  logic         ahb_hresetn,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  // Scan inputs are wired to the chains after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Core reset tree
  localparam int RESET_COPIES = PIPES + ROWS + 6;

  logic rst_core_sync;
  logic rst_core_stage;
  logic [RESET_COPIES-1:0] rst_core_unit;

  hhd_reset_sync reset_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .test_mode(test_mode),
    .rst      (rst_core_sync)
  );

  // Take the immediate assertion through a two-flop synchronizer, so that every flop of the tree
  // changes on a clock edge and all copies take the reset in the same cycle.
  hhd_sync #(.WIDTH(1)) reset_assert_sync (
    .clk     (clk_core),
    .async_in(rst_core_sync),
    .sync_out(rst_core_stage)
  );

  // Give each unit its own copy of the last stage, placed beside it.
  always_ff @(posedge clk_core) begin
    rst_core_unit <= {RESET_COPIES{rst_core_stage}};
  end

  logic rst_ingress [PIPES];
  logic rst_row [ROWS];
  logic rst_dispatch;
  logic rst_collector;
  logic rst_table;
  logic rst_report;
  logic rst_config;
  logic rst_mbist;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_rst_ingress
    assign rst_ingress[pipe] = rst_core_unit[pipe];
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_rst_row
    assign rst_row[row] = rst_core_unit[PIPES + row];
  end

  assign rst_dispatch = rst_core_unit[PIPES + ROWS];
  assign rst_collector = rst_core_unit[PIPES + ROWS + 1];
  assign rst_table = rst_core_unit[PIPES + ROWS + 2];
  assign rst_report = rst_core_unit[PIPES + ROWS + 3];
  assign rst_config = rst_core_unit[PIPES + ROWS + 4];
  assign rst_mbist = rst_core_unit[PIPES + ROWS + 5];

  // Fabric reset, used directly so the slave takes a transfer in the first cycle after release
  logic rst_fabric;

  assign rst_fabric = !ahb_hresetn;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Digest ports as arrays
  logic [PIPES-1:0]            dig_valid;
  logic [PIPES-1:0][KEY_W-1:0] dig_key;
  logic [PIPES-1:0][LEN_W-1:0] dig_len;
  logic [PIPES-1:0]            dig_credit;

  assign dig_valid = {dig3_valid, dig2_valid, dig1_valid, dig0_valid};
  assign dig_key = {dig3_key, dig2_key, dig1_key, dig0_key};
  assign dig_len = {dig3_len, dig2_len, dig1_len, dig0_len};
  // The units reset on clock edges, a few cycles after rst_core_n falls, so the credit and
  // rpt_valid ports are held low by the synchronizer's immediate assertion.
  assign dig0_credit = dig_credit[0] && !rst_core_sync;
  assign dig1_credit = dig_credit[1] && !rst_core_sync;
  assign dig2_credit = dig_credit[2] && !rst_core_sync;
  assign dig3_credit = dig_credit[3] && !rst_core_sync;

  // Control and test signals
  logic              mem_ready;
  logic              init_credits;
  logic              dispatch_hold;
  logic              bist_drain;
  logic              front_idle;
  logic [ROWS-1:0]   row_idle;
  logic              back_idle;
  logic              test_active;
  logic              test_write;
  logic              test_read;
  logic              test_check;
  logic              test_data;
  logic              test_clear;
  logic [6:0]        test_addr;
  logic [ROWS-1:0][BANKS-1:0] row_test_fail;
  logic [1:0]        table_test_fail;

  logic [ROWS-1:0][KEY_W-1:0] cfg_seed;
  logic [EST_W-1:0]           cfg_floor;
  logic [31:0]                cfg_epoch_len;
  logic                       epoch_bit;

  // Ingress
  logic [PIPES-1:0]            head_valid;
  logic [PIPES-1:0][KEY_W-1:0] head_key;
  logic [PIPES-1:0][LEN_W-1:0] head_len;
  logic [PIPES-1:0]            take;
  logic [PIPES-1:0]            lane_wake;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_ingress
    hhd_ingress #(
      .PIPE(pipe)
    ) ingress (
      .clk         (clk_core),
      .rst         (rst_ingress[pipe]),
      .scan_en     (scan_en),
      .in_valid    (dig_valid[pipe]),
      .in_key      (dig_key[pipe]),
      .in_len      (dig_len[pipe]),
      .credit      (dig_credit[pipe]),
      .init_credits(init_credits),
      .head_valid  (head_valid[pipe]),
      .head_key    (head_key[pipe]),
      .head_len    (head_len[pipe]),
      .take        (take[pipe]),
      .lane_wake   (lane_wake[pipe])
    );
  end

  // Dispatch and hash
  logic [ROWS-1:0]                        row_stall;
  logic [ROWS-1:0]                        slot_valid;
  logic [ROWS-1:0]                        slot_marker;
  logic [ROWS-1:0]                        slot_epoch;
  logic [ROWS-1:0][PIPES-1:0]             lane_valid;
  logic [ROWS-1:0][PIPES-1:0][2:0]        lane_bank;
  logic [ROWS-1:0][PIPES-1:0][CTR_IDX_W-1:0] lane_counter;
  logic [ROWS-1:0][PIPES-1:0][LEN_W-1:0]  lane_len;
  logic [ROWS-1:0]                        row_wake;
  logic [ROWS-1:0][PIPES-1:0]             row_lane_wake;

  logic                        kb_write;
  logic                        kb_marker;
  logic [PIPES-1:0]            kb_lane_valid;
  logic [PIPES-1:0][KEY_W-1:0] kb_key;
  logic [PIPES-1:0][SET_W-1:0] kb_set;
  logic                        kb_wake;
  logic [PIPES-1:0]            kb_lane_wake;
  logic                        slot_retired;

  hhd_dispatch #(
    .ROWS(ROWS)
  ) dispatch (
    .clk          (clk_core),
    .rst          (rst_dispatch),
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
    .row_lane_wake(row_lane_wake),
    .kb_write     (kb_write),
    .kb_marker    (kb_marker),
    .kb_lane_valid(kb_lane_valid),
    .kb_key       (kb_key),
    .kb_set       (kb_set),
    .kb_wake      (kb_wake),
    .kb_lane_wake (kb_lane_wake),
    .slot_retired (slot_retired)
  );

  // Sketch rows
  logic [ROWS-1:0]                        ret_valid;
  logic [ROWS-1:0]                        ret_marker;
  logic [ROWS-1:0]                        ret_epoch;
  logic [ROWS-1:0][PIPES-1:0]             ret_lane_valid;
  logic [ROWS-1:0][PIPES-1:0][EST_W-1:0]  ret_value;
  logic [ROWS-1:0][PIPES-1:0]             ret_above;
  logic [ROWS-1:0]                        ret_wake;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    hhd_row sketch_row (
      .clk           (clk_core),
      .rst           (rst_row[row]),
      .scan_en       (scan_en),
      .slot_valid    (slot_valid[row]),
      .slot_marker   (slot_marker[row]),
      .slot_epoch    (slot_epoch[row]),
      .lane_valid    (lane_valid[row]),
      .lane_bank     (lane_bank[row]),
      .lane_counter  (lane_counter[row]),
      .lane_len      (lane_len[row]),
      .row_wake      (row_wake[row]),
      .lane_wake     (row_lane_wake[row]),
      .row_stall     (row_stall[row]),
      .ret_valid     (ret_valid[row]),
      .ret_marker    (ret_marker[row]),
      .ret_epoch     (ret_epoch[row]),
      .ret_lane_valid(ret_lane_valid[row]),
      .ret_value     (ret_value[row]),
      .ret_above     (ret_above[row]),
      .ret_wake      (ret_wake[row]),
      .cfg_floor     (cfg_floor),
      .mem_ready     (mem_ready),
      .test_active   (test_active),
      .test_write    (test_write),
      .test_read     (test_read),
      .test_check    (test_check),
      .test_data     (test_data),
      .test_clear    (test_clear),
      .test_addr     (test_addr),
      .test_fail     (row_test_fail[row]),
      .row_idle      (row_idle[row])
    );
  end

  // Collector
  logic                        adm_valid;
  logic [KEY_W-1:0]            adm_key;
  logic [EST_W-1:0]            adm_estimate;
  logic [SET_W-1:0]            adm_set;
  logic                        adm_epoch;
  logic                        adm_conflict;
  logic                        adm_take;
  logic                        writing;
  logic [SET_W-1:0]            writing_set;
  logic                        admit_wake;
  logic                        epoch_pending;
  logic                        epoch_take;
  logic                        table_epoch;
  logic                        collector_idle;
  logic [31:0]                 drop_count;

  hhd_collector #(
    .ROWS(ROWS)
  ) collector (
    .clk           (clk_core),
    .rst           (rst_collector),
    .scan_en       (scan_en),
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
    .writing       (writing),
    .writing_set   (writing_set),
    .admit_wake    (admit_wake),
    .epoch_pending (epoch_pending),
    .epoch_take    (epoch_take),
    .table_epoch   (table_epoch),
    .collector_idle(collector_idle)
  );

  // Candidate table
  logic [1:0]                  event_valid;
  logic [1:0][127:0]           event_data;
  logic                        update_reserve;
  logic                        update_commit;
  logic                        update_ready;
  logic                        epoch_event;
  logic [EPOCH_CNT_W-1:0]      epoch_event_count;
  logic [31:0]                 table_epoch_count;
  logic                        readout_req;
  logic [SET_W-1:0]            readout_set;
  logic [1:0]                  readout_way;
  logic [127:0]                readout_data;
  logic                        readout_ack;

  hhd_table candidate_table (
    .clk              (clk_core),
    .rst              (rst_table),
    .scan_en          (scan_en),
    .mem_ready        (mem_ready),
    .adm_valid        (adm_valid),
    .adm_key          (adm_key),
    .adm_estimate     (adm_estimate),
    .adm_set          (adm_set),
    .adm_epoch        (adm_epoch),
    .adm_conflict     (adm_conflict),
    .adm_take         (adm_take),
    .writing          (writing),
    .writing_set      (writing_set),
    .admit_wake       (admit_wake),
    .epoch_pending    (epoch_pending),
    .epoch_take       (epoch_take),
    .table_epoch      (table_epoch),
    .collector_idle   (collector_idle),
    .event_valid      (event_valid),
    .event_data       (event_data),
    .update_reserve   (update_reserve),
    .update_commit    (update_commit),
    .update_ready     (update_ready),
    .epoch_event      (epoch_event),
    .epoch_event_count(epoch_event_count),
    .table_epoch_count(table_epoch_count),
    .readout_req      (readout_req),
    .readout_set      (readout_set),
    .readout_way      (readout_way),
    .readout_data     (readout_data),
    .readout_ack      (readout_ack),
    .back_idle        (back_idle),
    .test_active      (test_active),
    .test_write       (test_write),
    .test_read        (test_read),
    .test_check       (test_check),
    .test_data        (test_data),
    .test_clear       (test_clear),
    .test_addr        (test_addr),
    .test_fail        (table_test_fail)
  );

  // Report stream
  logic report_valid;

  assign rpt_valid = report_valid && !rst_core_sync;

  hhd_report report (
    .clk              (clk_core),
    .rst              (rst_report),
    .event_valid      (event_valid),
    .event_data       (event_data),
    .update_reserve   (update_reserve),
    .update_commit    (update_commit),
    .update_ready     (update_ready),
    .epoch_event      (epoch_event),
    .epoch_event_count(epoch_event_count),
    .rpt_valid        (report_valid),
    .rpt_data         (rpt_data),
    .rpt_ready        (rpt_ready)
  );

  // Fabric to core crossings
  logic                        commit_req;
  logic [ROWS-1:0][KEY_W-1:0]  commit_seed;
  logic [EST_W-1:0]            commit_floor;
  logic [31:0]                 commit_epoch_len;
  logic                        commit_ack;
  logic                        config_fetch;
  logic                        table_read_req;
  logic [5:0]                  table_read_set;
  logic [1:0]                  table_read_way;
  logic                        table_read_ack;
  logic [127:0]                table_read_data;
  logic                        count_req;
  logic                        count_ack;
  logic [31:0]                 count_drops;
  logic [31:0]                 count_epochs;
  logic                        bist_req;
  logic                        bist_ack;
  logic                        status_epoch_bit;
  logic                        config_request;
  logic                        config_loaded;
  logic                        bist_start;
  logic                        bist_busy;
  logic                        bist_done;
  logic                        bist_pass;
  logic [MACROS_MAX-1:0]       bist_fail;

  // Register file
  hhd_regs #(
    .ROWS(ROWS)
  ) regs (
    .clk             (clk_fabric),
    .rst             (rst_fabric),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .commit_req      (commit_req),
    .commit_seed     (commit_seed),
    .commit_floor    (commit_floor),
    .commit_epoch_len(commit_epoch_len),
    .commit_ack      (commit_ack),
    .config_fetch    (config_fetch),
    .table_read_req  (table_read_req),
    .table_read_set  (table_read_set),
    .table_read_way  (table_read_way),
    .table_read_ack  (table_read_ack),
    .table_read_data (table_read_data),
    .count_req       (count_req),
    .count_ack       (count_ack),
    .count_drops     (count_drops),
    .count_epochs    (count_epochs),
    .bist_req        (bist_req),
    .bist_ack        (bist_ack),
    .mem_ready       (mem_ready),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail),
    .status_epoch_bit(status_epoch_bit)
  );

  // Core copy of the configuration
  hhd_core_config #(
    .ROWS(ROWS)
  ) core_config (
    .clk              (clk_core),
    .rst              (rst_config),
    .scan_en          (scan_en),
    .commit_req       (commit_req),
    .commit_seed      (commit_seed),
    .commit_floor     (commit_floor),
    .commit_epoch_len (commit_epoch_len),
    .commit_ack       (commit_ack),
    .config_fetch     (config_fetch),
    .table_read_req   (table_read_req),
    .table_read_set   (table_read_set),
    .table_read_way   (table_read_way),
    .table_read_ack   (table_read_ack),
    .table_read_data  (table_read_data),
    .count_req        (count_req),
    .count_ack        (count_ack),
    .count_drops      (count_drops),
    .count_epochs     (count_epochs),
    .bist_req         (bist_req),
    .bist_ack         (bist_ack),
    .cfg_seed         (cfg_seed),
    .cfg_floor        (cfg_floor),
    .cfg_epoch_len    (cfg_epoch_len),
    .readout_req      (readout_req),
    .readout_set      (readout_set),
    .readout_way      (readout_way),
    .readout_ack      (readout_ack),
    .readout_data     (readout_data),
    .drop_count       (drop_count),
    .table_epoch_count(table_epoch_count),
    .epoch_bit        (epoch_bit),
    .status_epoch_bit (status_epoch_bit),
    .config_request   (config_request),
    .config_loaded    (config_loaded),
    .mem_ready        (mem_ready),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_start       (bist_start)
  );

  // Memory BIST and initialization
  hhd_mbist #(
    .ROWS(ROWS)
  ) mbist (
    .clk            (clk_core),
    .rst            (rst_mbist),
    .scan_en        (scan_en),
    .bist_start     (bist_start),
    .config_loaded  (config_loaded),
    .config_request (config_request),
    .front_idle     (front_idle),
    .row_idle       (row_idle),
    .back_idle      (back_idle),
    .row_test_fail  (row_test_fail),
    .table_test_fail(table_test_fail),
    .test_active    (test_active),
    .test_write     (test_write),
    .test_read      (test_read),
    .test_check     (test_check),
    .test_data      (test_data),
    .test_clear     (test_clear),
    .test_addr      (test_addr),
    .mem_ready      (mem_ready),
    .init_credits   (init_credits),
    .dispatch_hold  (dispatch_hold),
    .bist_drain     (bist_drain),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail      (bist_fail)
  );

endmodule

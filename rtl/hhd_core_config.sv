// Core side of the register crossings

module hhd_core_config #(
  parameter int ROWS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // configuration commit from the fabric side
  input  logic                                commit_req,
  input  logic [ROWS-1:0][hhd_pkg::KEY_W-1:0] commit_seed,
  input  logic [hhd_pkg::EST_W-1:0]           commit_floor,
  input  logic [31:0]                         commit_epoch_len,
  output logic                                commit_ack,
  output logic                                config_fetch,

  // table readout from the fabric side
  input  logic         table_read_req,
  input  logic [5:0]   table_read_set,
  input  logic [1:0]   table_read_way,
  output logic         table_read_ack,
  output logic [127:0] table_read_data,

  // counter fetch from the fabric side
  input  logic        count_req,
  output logic        count_ack,
  output logic [31:0] count_drops,
  output logic [31:0] count_epochs,

  // memory test request from the fabric side
  input  logic bist_req,
  output logic bist_ack,

  // configuration copy
  output logic [ROWS-1:0][hhd_pkg::KEY_W-1:0] cfg_seed,
  output logic [hhd_pkg::EST_W-1:0]           cfg_floor,
  output logic [31:0]                         cfg_epoch_len,

  // table readout port
  output logic         readout_req,
  output logic [5:0]   readout_set,
  output logic [1:0]   readout_way,
  input  logic         readout_ack,
  input  logic [127:0] readout_data,

  // counters and epoch
  input  logic [31:0] drop_count,
  input  logic [31:0] table_epoch_count,
  input  logic        epoch_bit,
  output logic        status_epoch_bit,

  // memory test sequencer
  input  logic config_request,
  output logic config_loaded,
  input  logic mem_ready,
  input  logic bist_busy,
  input  logic bist_done,
  output logic bist_start
);

  import hhd_pkg::EST_W;

  localparam logic [EST_W-1:0] FLOOR_RESET = 23'h000400;
  localparam logic [31:0] EPOCH_LEN_RESET = 32'd65536;

  // The unit has no clock gate of its own. Its wide registers are plain enabled registers.
  logic unused_scan_en;

  assign unused_scan_en = scan_en;

  logic commit_req_sync;
  logic table_read_req_sync;
  logic count_req_sync;
  logic bist_req_sync;

  // synchronize requests from the fabric
  hhd_sync #(.WIDTH(1)) sync_commit_req (.clk(clk), .async_in(commit_req), .sync_out(commit_req_sync));
  hhd_sync #(.WIDTH(1)) sync_table_read_req (.clk(clk), .async_in(table_read_req), .sync_out(table_read_req_sync));
  hhd_sync #(.WIDTH(1)) sync_count_req (.clk(clk), .async_in(count_req), .sync_out(count_req_sync));
  hhd_sync #(.WIDTH(1)) sync_bist_req (.clk(clk), .async_in(bist_req), .sync_out(bist_req_sync));

  // Commit capture. The acknowledge follows the request in every state, reset included, so
  // a reset never leaves the fabric side with a half-finished transfer. A capture during
  // reset is dropped, and the copy is fetched again after the reset initialization.
  logic commit_capture;

  assign commit_capture = commit_req_sync && !commit_ack;

  always_ff @(posedge clk) begin
    commit_ack <= commit_req_sync;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_seed <= '0;
      cfg_floor <= FLOOR_RESET;
      cfg_epoch_len <= EPOCH_LEN_RESET;
    end else if (commit_capture) begin
      cfg_seed <= commit_seed;
      cfg_floor <= commit_floor;
      cfg_epoch_len <= commit_epoch_len;
    end
  end

  // fetch a fresh copy when the reset initialization asks for it
  always_ff @(posedge clk) begin
    if (rst) begin
      config_loaded <= 1'b0;
    end else if (commit_capture && config_fetch) begin
      config_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    config_fetch <= !rst && config_request && !config_loaded && !(commit_capture && config_fetch);
  end

  // Table readout. The fabric request waits while the memories are not ready, and is served
  // after the reset initialization when a core reset interrupts it.
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ISSUE,
    READ_LOADED,
    READ_CLOSE
  } read_state_t;

  read_state_t read_state;
  logic memory_free;
  logic read_start;

  assign memory_free = mem_ready && !bist_start && (!bist_busy || bist_done);
  assign read_start = table_read_req_sync && !table_read_ack && memory_free && !readout_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_state <= READ_IDLE;
      readout_req <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_start) begin
            readout_req <= 1'b1;
            read_state <= READ_ISSUE;
          end
        end
        READ_ISSUE: begin
          if (readout_ack) begin
            readout_req <= 1'b0;
            read_state <= READ_LOADED;
          end
        end
        READ_LOADED: begin
          read_state <= READ_CLOSE;
        end
        default: begin
          if (!table_read_req_sync && !readout_ack) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_IDLE && read_start) begin
      readout_set <= table_read_set;
      readout_way <= table_read_way;
    end
  end

  // hold the way one cycle before the acknowledge rises
  always_ff @(posedge clk) begin
    if (read_state == READ_ISSUE && readout_ack) begin
      table_read_data <= readout_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_LOADED) begin
      table_read_ack <= 1'b1;
    end else if (!table_read_req_sync) begin
      table_read_ack <= 1'b0;
    end
  end

  // counter sample, held one cycle before the acknowledge rises
  logic count_load;
  logic count_loaded;

  assign count_load = count_req_sync && !count_ack && !count_loaded;

  always_ff @(posedge clk) begin
    if (count_load) begin
      count_drops <= drop_count;
      count_epochs <= table_epoch_count;
    end
  end

  always_ff @(posedge clk) begin
    count_loaded <= count_load;
    count_ack <= count_loaded || (count_ack && count_req_sync);
  end

  // Memory test start. The acknowledge waits until the sequencer has taken the start, so
  // the fabric never sees the previous run's BIST_DONE after it. A request that finds the
  // core in reset or initializing is answered at once and dropped.
  logic bist_begun;
  logic bist_refused;

  assign bist_begun = bist_start && bist_busy && !bist_done;
  assign bist_refused = bist_req_sync && !bist_ack && !bist_start && (rst || !mem_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start <= 1'b0;
    end else if (bist_begun) begin
      bist_start <= 1'b0;
    end else if (bist_req_sync && !bist_ack && mem_ready) begin
      bist_start <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    bist_ack <= bist_req_sync && (bist_ack || bist_begun || bist_refused);
  end

  // register the epoch bit for its synchronizer
  always_ff @(posedge clk) begin
    status_epoch_bit <= epoch_bit;
  end

endmodule

// AHB-Lite register slave

module hhd_regs #(
  parameter int ROWS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // configuration commit
  output logic                                commit_req,
  output logic [ROWS-1:0][hhd_pkg::KEY_W-1:0] commit_seed,
  output logic [hhd_pkg::EST_W-1:0]           commit_floor,
  output logic [31:0]                         commit_epoch_len,
  input  logic                                commit_ack,
  input  logic                                config_fetch,

  // table readout
  output logic         table_read_req,
  output logic [5:0]   table_read_set,
  output logic [1:0]   table_read_way,
  input  logic         table_read_ack,
  input  logic [127:0] table_read_data,

  // counter fetch
  output logic        count_req,
  input  logic        count_ack,
  input  logic [31:0] count_drops,
  input  logic [31:0] count_epochs,

  // memory test
  output logic bist_req,
  input  logic bist_ack,

  // core status
  input  logic                               mem_ready,
  input  logic                               bist_busy,
  input  logic                               bist_done,
  input  logic                               bist_pass,
  input  logic [hhd_pkg::MACROS_MAX-1:0]     bist_fail,
  input  logic                               status_epoch_bit
);

  import hhd_pkg::KEY_W;
  import hhd_pkg::EST_W;
  import hhd_pkg::MACROS_MAX;

  localparam logic [31:0] ID_VALUE = 32'h4848_4403;
  localparam logic [EST_W-1:0] FLOOR_RESET = 23'h000400;
  localparam logic [31:0] EPOCH_LEN_RESET = 32'd65536;

  // The map always holds four seed rows, and only the first ROWS are committed.
  localparam int SEED_ROWS = 4;

  // register word indexes (byte address / 4)
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CONTROL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_FLOOR = 10'd3;
  localparam logic [9:0] WORD_EPOCH_LEN = 10'd4;
  localparam logic [9:0] WORD_DROP_COUNT = 10'd5;
  localparam logic [9:0] WORD_EPOCH_COUNT = 10'd6;
  localparam logic [9:0] WORD_SELECT = 10'd7;
  localparam logic [9:0] WORD_BIST_FAIL = 10'd12;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_DECODE,
    PHASE_WRITE,
    PHASE_COUNT,
    PHASE_ERROR
  } phase_t;

  logic gated_clk;
  logic gate_enable;

  phase_t phase;
  logic [11:0] addr_q;
  logic write_q;
  logic [2:0] size_q;
  logic [31:0] wdata_q;
  logic hreadyout_q;
  logic hresp_q;
  logic [31:0] hrdata_q;

  logic [SEED_ROWS-1:0][KEY_W-1:0] seed;
  logic [EST_W-1:0] floor_value;
  logic [31:0] epoch_len;
  logic [5:0] select_set;
  logic [1:0] select_way;

  logic commit_pending;
  logic commit_launch;
  logic readout_pending;
  logic readout_launch;
  logic readout_expected;
  logic readout_done;
  logic [127:0] readout_data;
  logic count_own;
  logic count_done;
  logic [31:0] drops_value;
  logic [31:0] epochs_value;

  logic commit_ack_sync;
  logic fetch_sync;
  logic table_read_ack_sync;
  logic count_ack_sync;
  logic bist_ack_sync;
  logic ready_sync;
  logic busy_sync;
  logic done_sync;
  logic pass_sync;
  logic [MACROS_MAX-1:0] fail_sync;
  logic epoch_sync;

  // synchronize acknowledges and status from the core
  hhd_sync #(.WIDTH(1)) sync_commit_ack (.clk(clk), .async_in(commit_ack), .sync_out(commit_ack_sync));
  hhd_sync #(.WIDTH(1)) sync_config_fetch (.clk(clk), .async_in(config_fetch), .sync_out(fetch_sync));
  hhd_sync #(.WIDTH(1)) sync_table_read_ack (.clk(clk), .async_in(table_read_ack), .sync_out(table_read_ack_sync));
  hhd_sync #(.WIDTH(1)) sync_count_ack (.clk(clk), .async_in(count_ack), .sync_out(count_ack_sync));
  hhd_sync #(.WIDTH(1)) sync_bist_ack (.clk(clk), .async_in(bist_ack), .sync_out(bist_ack_sync));
  hhd_sync #(.WIDTH(1)) sync_mem_ready (.clk(clk), .async_in(mem_ready), .sync_out(ready_sync));
  hhd_sync #(.WIDTH(1)) sync_bist_busy (.clk(clk), .async_in(bist_busy), .sync_out(busy_sync));
  hhd_sync #(.WIDTH(1)) sync_bist_done (.clk(clk), .async_in(bist_done), .sync_out(done_sync));
  hhd_sync #(.WIDTH(1)) sync_bist_pass (.clk(clk), .async_in(bist_pass), .sync_out(pass_sync));
  hhd_sync #(.WIDTH(MACROS_MAX)) sync_bist_fail (.clk(clk), .async_in(bist_fail), .sync_out(fail_sync));
  hhd_sync #(.WIDTH(1)) sync_epoch_bit (.clk(clk), .async_in(status_epoch_bit), .sync_out(epoch_sync));

  // channel states
  logic commit_idle;
  logic commit_busy;
  logic commit_load;
  logic readout_idle;
  logic readout_load;
  logic readout_capture;
  logic count_idle;
  logic count_capture;
  logic bist_pending;
  logic bist_running;
  logic core_ready;

  assign commit_idle = !commit_launch && !commit_req && !commit_ack_sync;
  assign commit_busy = commit_pending || !commit_idle;
  assign commit_load = commit_pending && commit_idle;
  assign readout_idle = !readout_launch && !table_read_req && !table_read_ack_sync;
  assign readout_load = readout_pending && readout_idle;
  assign readout_capture = table_read_req && table_read_ack_sync;
  assign count_idle = !count_req && !count_ack_sync;
  assign count_capture = count_req && count_ack_sync;
  assign bist_pending = bist_req || bist_ack_sync;

  // The core raises BIST_DONE before it drops BIST_BUSY, so the pair reads as one change.
  assign bist_running = busy_sync && !done_sync;
  assign core_ready = ready_sync && !bist_pending && !bist_running;

  // address decode
  logic [9:0] word;
  logic [1:0] seed_row;
  logic [1:0] seed_word;
  logic is_seed;
  logic is_data;
  logic is_count;
  logic is_reserved;
  logic mapped;
  logic writable;
  logic access_error;
  logic start_refused;
  logic write_accept;
  logic write_control;

  assign word = addr_q[11:2];
  assign seed_row = word[3:2];
  assign seed_word = word[1:0];
  assign is_seed = word[9:4] == 6'd1;
  assign is_data = word[9:2] == 8'd2;
  assign is_count = word == WORD_DROP_COUNT || word == WORD_EPOCH_COUNT;

  // Words 13 to 15 read 0 and take writes without effect, so that a dump of the map completes.
  assign is_reserved = word[9:2] == 8'd3 && word[1:0] != 2'd0;

  always_comb begin
    mapped = is_seed || is_data || is_reserved;
    writable = is_seed || is_reserved;
    case (word)
      WORD_ID, WORD_STATUS, WORD_DROP_COUNT, WORD_EPOCH_COUNT, WORD_BIST_FAIL: begin
        mapped = 1'b1;
      end
      WORD_CONTROL, WORD_FLOOR, WORD_EPOCH_LEN, WORD_SELECT: begin
        mapped = 1'b1;
        writable = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign access_error = size_q != 3'b010 || addr_q[1:0] != 2'b00 || !mapped || (write_q && !writable);
  assign write_control = word == WORD_CONTROL;
  assign start_refused = write_control && (wdata_q[1] || wdata_q[2]) && !core_ready;
  assign write_accept = phase == PHASE_WRITE && !start_refused;

  // read data
  logic [31:0] status_word;
  logic [31:0] read_data;
  logic [KEY_W-1:0] seed_read;

  assign status_word = {25'd0,
                        epoch_sync,
                        pass_sync && done_sync && !bist_pending,
                        done_sync && !bist_pending,
                        bist_running || bist_pending,
                        readout_done,
                        commit_busy,
                        core_ready};

  assign seed_read = seed[seed_row];

  always_comb begin
    read_data = 32'd0;
    if (is_seed) begin
      case (seed_word)
        2'd0: read_data = seed_read[31:0];
        2'd1: read_data = seed_read[63:32];
        2'd2: read_data = seed_read[95:64];
        default: read_data = {24'd0, seed_read[103:96]};
      endcase
    end else if (is_data) begin
      read_data = readout_data[32*word[1:0] +: 32];
    end else begin
      case (word)
        WORD_ID: read_data = ID_VALUE;
        WORD_STATUS: read_data = status_word;
        WORD_FLOOR: read_data = {9'd0, floor_value};
        WORD_EPOCH_LEN: read_data = epoch_len;
        WORD_SELECT: read_data = {22'd0, select_way, 2'd0, select_set};
        WORD_BIST_FAIL: read_data = {6'd0, fail_sync & {MACROS_MAX{done_sync && !bist_pending}}};
        // counters read 0 without a fetch while the core is not ready
        default: read_data = 32'd0;
      endcase
    end
  end

  // capture the address phase and run the data phase
  logic take;

  assign take = ahb_hsel && ahb_hready && ahb_htrans[1];

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE && take) begin
      addr_q <= ahb_haddr;
      write_q <= ahb_hwrite;
      size_q <= ahb_hsize;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_DECODE && write_q) begin
      wdata_q <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= 32'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          hresp_q <= 1'b0;
          if (take) begin
            hreadyout_q <= 1'b0;
            phase <= PHASE_DECODE;
          end
        end
        PHASE_DECODE: begin
          if (access_error) begin
            hresp_q <= 1'b1;
            phase <= PHASE_ERROR;
          end else if (write_q) begin
            phase <= PHASE_WRITE;
          end else if (is_count && core_ready) begin
            phase <= PHASE_COUNT;
          end else begin
            hrdata_q <= read_data;
            hreadyout_q <= 1'b1;
            phase <= PHASE_IDLE;
          end
        end
        PHASE_WRITE: begin
          if (start_refused) begin
            hresp_q <= 1'b1;
            phase <= PHASE_ERROR;
          end else begin
            hreadyout_q <= 1'b1;
            phase <= PHASE_IDLE;
          end
        end
        PHASE_COUNT: begin
          if (count_done) begin
            hrdata_q <= word == WORD_DROP_COUNT ? drops_value : epochs_value;
            hreadyout_q <= 1'b1;
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          hreadyout_q <= 1'b1;
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign ahb_hrdata = hrdata_q;
  // The response flops reset on a clock edge, so HRESETn itself shows an idle bus from its fall.
  assign ahb_hreadyout = hreadyout_q || rst;
  assign ahb_hresp = hresp_q && !rst;

  // open the unit gate for accesses and open transfers
  logic channel_active;

  assign channel_active = commit_busy || fetch_sync || readout_pending || !readout_idle || !count_idle
                          || bist_pending;

  always_ff @(posedge clk) begin
    gate_enable <= rst || phase != PHASE_IDLE || channel_active;
  end

  hhd_clock_gate unit_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // configuration registers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      seed <= '0;
      floor_value <= FLOOR_RESET;
      epoch_len <= EPOCH_LEN_RESET;
      select_set <= 6'd0;
      select_way <= 2'd0;
    end else if (write_accept) begin
      if (is_seed) begin
        case (seed_word)
          2'd0: seed[seed_row][31:0] <= wdata_q;
          2'd1: seed[seed_row][63:32] <= wdata_q;
          2'd2: seed[seed_row][95:64] <= wdata_q;
          default: seed[seed_row][103:96] <= wdata_q[7:0];
        endcase
      end
      if (word == WORD_FLOOR) begin
        floor_value <= wdata_q[EST_W-1:0];
      end
      if (word == WORD_EPOCH_LEN) begin
        epoch_len <= wdata_q;
      end
      if (word == WORD_SELECT) begin
        select_set <= wdata_q[5:0];
        select_way <= wdata_q[9:8];
      end
    end
  end

  // Commit channel. The hold registers have no reset, sit on the ungated clock and load one
  // cycle before the request rises, so a request that escapes a reset assertion still carries
  // complete data. The request has no reset either: it falls only on the acknowledge, so an
  // open transfer always completes.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
    end else if (write_accept && write_control && wdata_q[0]) begin
      commit_pending <= 1'b1;
    end else if (fetch_sync && !commit_busy) begin
      commit_pending <= 1'b1;
    end else if (commit_load) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_load) begin
      commit_seed <= seed[ROWS-1:0];
      commit_floor <= floor_value;
      commit_epoch_len <= epoch_len;
    end
  end

  always_ff @(posedge gated_clk) begin
    commit_launch <= commit_load && !rst;
  end

  // Clear a request in reset: the core then completes or ignores it, and the hold register has
  // no reset, so either way the core sees whole data.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      commit_req <= 1'b0;
    end else if (commit_req && commit_ack_sync) begin
      commit_req <= 1'b0;
    end else if (commit_launch) begin
      commit_req <= 1'b1;
    end
  end

  // readout channel
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      readout_pending <= 1'b0;
    end else if (write_accept && write_control && wdata_q[2]) begin
      readout_pending <= 1'b1;
    end else if (readout_load) begin
      readout_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (readout_load) begin
      table_read_set <= select_set;
      table_read_way <= select_way;
    end
  end

  always_ff @(posedge gated_clk) begin
    readout_launch <= readout_load && !rst;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      table_read_req <= 1'b0;
    end else if (readout_capture) begin
      table_read_req <= 1'b0;
    end else if (readout_launch) begin
      table_read_req <= 1'b1;
    end
  end

  // Take the data only for a readout started since the last reset.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      readout_expected <= 1'b0;
    end else if (readout_load) begin
      readout_expected <= 1'b1;
    end else if (readout_capture) begin
      readout_expected <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (readout_capture && readout_expected) begin
      readout_data <= table_read_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      readout_done <= 1'b0;
    end else if (write_accept && write_control && wdata_q[2]) begin
      readout_done <= 1'b0;
    end else if (readout_capture && readout_expected && !readout_pending) begin
      readout_done <= 1'b1;
    end
  end

  // Counter fetch. A read answers only with a fetch it started itself, so a transfer left
  // open by a reset is completed but not reported.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count_req <= 1'b0;
    end else if (count_capture) begin
      count_req <= 1'b0;
    end else if (phase == PHASE_COUNT && !count_own && !count_done && count_idle) begin
      count_req <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count_own <= 1'b0;
      count_done <= 1'b0;
    end else if (count_capture) begin
      count_own <= 1'b0;
      count_done <= count_own;
    end else if (phase == PHASE_COUNT && count_done) begin
      count_done <= 1'b0;
    end else if (phase == PHASE_COUNT && !count_own && count_idle) begin
      count_own <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (count_capture) begin
      drops_value <= count_drops;
      epochs_value <= count_epochs;
    end
  end

  // memory test request
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bist_req <= 1'b0;
    end else if (bist_req && bist_ack_sync) begin
      bist_req <= 1'b0;
    end else if (write_accept && write_control && wdata_q[1]) begin
      bist_req <= 1'b1;
    end
  end

  // check the two-cycle error response
  error_second_cycle: assert property (@(posedge clk) disable iff (rst)
    ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout);
  error_first_cycle: assert property (@(posedge clk) disable iff (rst)
    ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout));

endmodule

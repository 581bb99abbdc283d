// Slot dispatch, epoch counter and row hashes

module hhd_dispatch
  import hhd_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // pipe heads
  input  logic [PIPES-1:0]                      head_valid,
  input  logic [PIPES-1:0][KEY_W-1:0]           head_key,
  input  logic [PIPES-1:0][LEN_W-1:0]           head_len,
  input  logic [PIPES-1:0]                      lane_wake,
  output logic [PIPES-1:0]                      take,

  // configuration and control
  input  logic                                  mem_ready,
  input  logic                                  dispatch_hold,
  input  logic [ROWS-1:0][KEY_W-1:0]            cfg_seed,
  input  logic [31:0]                           cfg_epoch_len,
  output logic                                  front_idle,
  output logic                                  epoch_bit,

  // slots to the rows
  input  logic [ROWS-1:0]                       row_stall,
  output logic [ROWS-1:0]                       slot_valid,
  output logic [ROWS-1:0]                       slot_marker,
  output logic [ROWS-1:0]                       slot_epoch,
  output logic [ROWS-1:0][PIPES-1:0]            lane_valid,
  output logic [ROWS-1:0][PIPES-1:0][2:0]       lane_bank,
  output logic [ROWS-1:0][PIPES-1:0][CTR_IDX_W-1:0] lane_counter,
  output logic [ROWS-1:0][PIPES-1:0][LEN_W-1:0] lane_len,
  output logic [ROWS-1:0]                       row_wake,
  output logic [ROWS-1:0][PIPES-1:0]            row_lane_wake,

  // key buffer writes and retirement
  output logic                                  kb_write,
  output logic                                  kb_marker,
  output logic [PIPES-1:0]                      kb_lane_valid,
  output logic [PIPES-1:0][KEY_W-1:0]           kb_key,
  output logic [PIPES-1:0][SET_W-1:0]           kb_set,
  output logic                                  kb_wake,
  output logic [PIPES-1:0]                      kb_lane_wake,
  input  logic                                  slot_retired
);

  localparam logic [31:0] EPOCH_LEN_MIN = 32'd4096;
  localparam int WINDOW_CNT_W = SLOT_W + 1;

  logic [31:0]              epoch_len_taken;
  logic [31:0]              epoch_remaining;
  logic                     epoch_end;
  logic                     marker_pending;
  logic [ROWS-1:0][KEY_W-1:0] active_seed;

  logic [WINDOW_CNT_W-1:0]  window_count;
  logic [WINDOW_CNT_W-1:0]  window_next;
  logic                     window_full;

  logic                     launch_ok;
  logic                     launch_marker;
  logic                     launch_digest;
  logic                     launch;

  logic                     dispatch_valid;
  logic                     dispatch_marker;
  logic                     dispatch_epoch;
  logic [PIPES-1:0]         dispatch_lane_valid;

  // raise short epoch lengths to the minimum
  assign epoch_len_taken = (cfg_epoch_len < EPOCH_LEN_MIN) ? EPOCH_LEN_MIN : cfg_epoch_len;

  // epoch counter, restarted whenever the memories become ready
  always_ff @(posedge clk) begin
    if (rst || !mem_ready) begin
      epoch_remaining <= epoch_len_taken;
    end else if (epoch_end) begin
      epoch_remaining <= epoch_len_taken;
    end else begin
      epoch_remaining <= epoch_remaining - 32'd1;
    end
  end

  // flag the last cycle of the epoch a cycle ahead
  always_ff @(posedge clk) begin
    if (rst || !mem_ready) begin
      epoch_end <= 1'b0;
    end else begin
      epoch_end <= (epoch_remaining == 32'd2);
    end
  end

  // marker request and epoch bit
  always_ff @(posedge clk) begin
    if (rst || !mem_ready) begin
      marker_pending <= 1'b0;
      epoch_bit <= 1'b0;
    end else begin
      if (epoch_end) begin
        marker_pending <= 1'b1;
      end else if (launch_marker) begin
        marker_pending <= 1'b0;
      end
      if (launch_marker) begin
        epoch_bit <= !epoch_bit;
      end
    end
  end

  // Take the seeds in the cycle that takes the next epoch's length, so that one configuration
  // copy gives both. No digest launches in that cycle, and none until the marker has launched, so
  // every slot ahead of the marker still hashes with the old seeds.
  always_ff @(posedge clk) begin
    if (!mem_ready || epoch_end) begin
      active_seed <= cfg_seed;
    end
  end

  // launch decision
  assign window_full = (window_count == WINDOW_CNT_W'(WINDOW));
  assign launch_ok = mem_ready & !dispatch_hold & !(|row_stall) & !window_full;
  assign launch_marker = launch_ok & marker_pending;
  assign launch_digest = launch_ok & !marker_pending & !epoch_end & (|head_valid);
  assign launch = launch_marker | launch_digest;
  assign take = {PIPES{launch_digest}} & head_valid;

  // retirement window
  assign window_next = window_count + WINDOW_CNT_W'(launch) - WINDOW_CNT_W'(slot_retired);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= '0;
      front_idle <= 1'b1;
    end else begin
      window_count <= window_next;
      front_idle <= (window_next == '0);
    end
  end

  // dispatch register, slot control
  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_valid <= 1'b0;
      dispatch_marker <= 1'b0;
      dispatch_lane_valid <= '0;
    end else begin
      dispatch_valid <= launch;
      dispatch_marker <= launch_marker;
      dispatch_lane_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      dispatch_epoch <= launch_marker ? !epoch_bit : epoch_bit;
    end
  end

  // hash register, slot control for every row and the key buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_marker <= '0;
      lane_valid <= '0;
      kb_write <= 1'b0;
      kb_marker <= 1'b0;
      kb_lane_valid <= '0;
    end else begin
      slot_valid <= {ROWS{dispatch_valid}};
      slot_marker <= {ROWS{dispatch_marker}};
      lane_valid <= {ROWS{dispatch_lane_valid}};
      kb_write <= dispatch_valid;
      kb_marker <= dispatch_marker;
      kb_lane_valid <= dispatch_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_valid) begin
      slot_epoch <= {ROWS{dispatch_epoch}};
    end
  end

  assign row_wake = {ROWS{dispatch_valid}};
  assign kb_wake = dispatch_valid;

  // lane gates downstream open a cycle before the slot's lanes arrive
  assign row_lane_wake = {ROWS{dispatch_lane_valid}};
  assign kb_lane_wake = dispatch_lane_valid;

  // hash lanes, one gated clock per pipe
  for (genvar p = 0; p < PIPES; p++) begin : g_lane
    logic               gate_enable;
    logic               lane_clk;
    logic [KEY_W-1:0]   key_q;
    logic [LEN_W-1:0]   len_q;
    logic [KEY_W-1:0]   kb_key_q;
    logic [SET_W-1:0]   kb_set_q;

    // Open the lane gate a cycle ahead from the ingress, which knows a head is coming.
    always_ff @(posedge clk) begin
      gate_enable <= rst | lane_wake[p];
    end

    hhd_clock_gate lane_gate (
      .clk        (clk),
      .enable     (gate_enable),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    // dispatch register, payload
    always_ff @(posedge lane_clk) begin
      if (take[p]) begin
        key_q <= head_key[p];
        len_q <= head_len[p];
      end
    end

    // hash register per row
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic [2:0]           bank;
      logic [CTR_IDX_W-1:0] counter;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [21:0]          hash;
      logic [SET_W-1:0]     set;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [2:0]           bank_q;
      logic [CTR_IDX_W-1:0] counter_q;
      logic [LEN_W-1:0]     len_row_q;

      hhd_hash #(
        .ROW(r)
      ) row_hash (
        .key    (key_q),
        .seed   (active_seed[r]),
        .hash   (hash),
        .bank   (bank),
        .counter(counter),
        .set    (set)
      );

      always_ff @(posedge lane_clk) begin
        if (dispatch_lane_valid[p]) begin
          bank_q <= bank;
          counter_q <= counter;
          len_row_q <= len_q;
        end
      end

      assign lane_bank[r][p] = bank_q;
      assign lane_counter[r][p] = counter_q;
      assign lane_len[r][p] = len_row_q;
    end

    // key buffer payload with the row 0 set
    always_ff @(posedge lane_clk) begin
      if (dispatch_lane_valid[p]) begin
        kb_key_q <= key_q;
        kb_set_q <= g_row[0].set;
      end
    end

    assign kb_key[p] = kb_key_q;
    assign kb_set[p] = kb_set_q;

`ifndef SYNTHESIS
    // the lane gate passes the dispatch register edge and the hash register edge of every digest
    lane_gate_open : assert property (@(posedge clk) disable iff (rst)
      (take[p] || dispatch_lane_valid[p]) |-> gate_enable)
      else $error("pipe %0d: dispatch lane gate shut while a digest of the pipe loads", p);
`endif
  end

endmodule

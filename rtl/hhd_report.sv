// Report buffer and output register

module hhd_report
  import hhd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic [1:0]             event_valid,
  input  logic [1:0][127:0]      event_data,
  input  logic                   update_reserve,
  input  logic                   update_commit,
  output logic                   update_ready,
  input  logic                   epoch_event,
  input  logic [EPOCH_CNT_W-1:0] epoch_event_count,

  output logic                   rpt_valid,
  output logic [127:0]           rpt_data,
  input  logic                   rpt_ready
);

  // Events written with a way write in cycle W reach rpt_valid in cycle W + 2
  // when the buffer is empty and rpt_ready is high; an admit after an evict
  // follows one cycle later.
  localparam int DEPTH = 8;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int UPDATE_ENTRIES = 2;

  logic [127:0]         buffer [DEPTH];
  logic [PTR_W-1:0]     head;
  logic [PTR_W-1:0]     tail;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   reserved;
  logic [COUNT_W-1:0]   write_count;
  logic [COUNT_W-1:0]   count_after_write;
  logic [COUNT_W-1:0]   reserved_next;
  logic                 epoch_waiting;
  logic                 epoch_waiting_next;
  logic [EPOCH_CNT_W-1:0] epoch_count;
  logic                 buffer_empty;
  logic                 output_load;
  logic                 buffer_pop;
  logic                 epoch_out;
  logic [127:0]         epoch_word;
  logic [127:0]         next_word;
  logic                 word_ready;

  assign buffer_empty = (count == '0);
  assign epoch_word = {1'b0, {EST_W{1'b0}}, {(KEY_W - EPOCH_CNT_W){1'b0}}, epoch_count};

  // load the output register whenever it is free or being taken
  assign output_load = rpt_ready || !rpt_valid;
  assign buffer_pop = output_load && !buffer_empty;
  assign epoch_out = output_load && buffer_empty && epoch_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_valid <= 1'b0;
    end else if (output_load) begin
      rpt_valid <= !buffer_empty || epoch_waiting;
    end
  end

  // Choose the next word from registers alone and let rpt_ready reach only the load
  // enable, since its input delay leaves about 320 ps and the word select took 240 ps of it.
  assign next_word = buffer_empty ? epoch_word : buffer[head];
  assign word_ready = !buffer_empty || epoch_waiting;

  always_ff @(posedge clk) begin
    if (output_load && word_ready) begin
      rpt_data <= next_word;
    end
  end

  // write up to two events per cycle
  assign write_count = COUNT_W'(event_valid[0]) + COUNT_W'(event_valid[1]);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (event_valid[0] && tail == PTR_W'(i)) begin
        buffer[i] <= event_data[0];
      end
      if (event_valid[1] && tail + 1'b1 == PTR_W'(i)) begin
        buffer[i] <= event_data[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + PTR_W'(buffer_pop);
      tail <= tail + PTR_W'(write_count);
      count <= count + write_count - COUNT_W'(buffer_pop);
    end
  end

  // hold two entries for each update from its read to its write
  always_comb begin
    reserved_next = reserved;
    if (update_reserve) begin
      reserved_next = reserved_next + COUNT_W'(UPDATE_ENTRIES);
    end
    if (update_commit) begin
      reserved_next = reserved_next - COUNT_W'(UPDATE_ENTRIES);
    end
  end

  assign count_after_write = count + write_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // keep one entry for the epoch event behind every update event
  assign epoch_waiting_next = epoch_event || (epoch_waiting && !epoch_out);

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_waiting <= 1'b0;
    end else begin
      epoch_waiting <= epoch_waiting_next;
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_event) begin
      epoch_count <= epoch_event_count;
    end
  end

  // Ready ignores this cycle's pop to keep rpt_ready off the path; an update
  // waits while an epoch event is still in the buffer so that it stays last.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_ready <= 1'b0;
    end else begin
      update_ready <= ({1'b0, count_after_write} + {1'b0, reserved_next} <= (COUNT_W + 1)'(DEPTH - UPDATE_ENTRIES)) &&
                      !epoch_waiting_next;
    end
  end

`ifndef SYNTHESIS
  // the buffer never overflows
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count_after_write <= COUNT_W'(DEPTH))
        else $error("report buffer overflow");
      assert (!(event_valid[1] && !event_valid[0]))
        else $error("second event without a first");
      assert (!(update_commit && reserved < COUNT_W'(UPDATE_ENTRIES)))
        else $error("update committed without a reservation");
      assert (!((event_valid[0] || update_reserve) && epoch_waiting))
        else $error("update event while an epoch event waits");
    end
  end
`endif

endmodule

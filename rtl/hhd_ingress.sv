// Digest ingress for one pipe

module hhd_ingress #(
  parameter int PIPE = 0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // digest link
  input  logic                        in_valid,
  input  logic [hhd_pkg::KEY_W-1:0]   in_key,
  input  logic [hhd_pkg::LEN_W-1:0]   in_len,
  output logic                        credit,
  input  logic                        init_credits,

  // head toward dispatch
  output logic                        head_valid,
  output logic [hhd_pkg::KEY_W-1:0]   head_key,
  output logic [hhd_pkg::LEN_W-1:0]   head_len,
  input  logic                        take,
  output logic                        lane_wake
);

  localparam int KEY_W = hhd_pkg::KEY_W;
  localparam int LEN_W = hhd_pkg::LEN_W;
  localparam int DEPTH = 8;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = PTR_W + 1;

  logic               port_valid;
  logic [KEY_W-1:0]   port_key;
  logic [LEN_W-1:0]   port_len;

  logic [COUNT_W-1:0] init_remaining;
  logic               init_active;
  logic               gate_enable;
  logic               unit_clk;

  logic [KEY_W-1:0]   buffer_key [DEPTH];
  logic [LEN_W-1:0]   buffer_len [DEPTH];
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] outstanding;

  logic               buffer_empty;
  logic               accept;
  logic               bypass;
  logic               pop;
  logic               push;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      port_key <= in_key;
      port_len <= in_len;
    end
  end

  // Send the initial credits one per cycle. A digest that leaves the buffer takes the cycle's
  // pulse, and the initial credit waits a cycle, so no two credits share one pulse.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_remaining <= '0;
    end else if (init_credits) begin
      init_remaining <= COUNT_W'(DEPTH);
    end else if (init_active && !take) begin
      init_remaining <= init_remaining - 1'b1;
    end
  end

  assign init_active = (init_remaining != '0);

  // credit pulse per digest leaving the buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= take | init_active;
    end
  end

  // unit gate, opened a cycle ahead of any buffer or counter change
  assign lane_wake = in_valid | port_valid | !buffer_empty;

  always_ff @(posedge clk) begin
    gate_enable <= rst | lane_wake | init_active;
  end

  hhd_clock_gate unit_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // head selection with bypass of an empty buffer
  assign buffer_empty = (count == '0);
  assign accept = port_valid & (outstanding != '0);
  assign head_valid = !buffer_empty | accept;
  assign head_key = buffer_empty ? port_key : buffer_key[read_ptr];
  assign head_len = buffer_empty ? port_len : buffer_len[read_ptr];
  assign bypass = buffer_empty & take;
  assign pop = !buffer_empty & take;
  assign push = accept & !bypass;

  // buffer storage
  always_ff @(posedge unit_clk) begin
    if (push) begin
      buffer_key[write_ptr] <= port_key;
      buffer_len[write_ptr] <= port_len;
    end
  end

  // buffer pointers
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // credits held by the sender
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + COUNT_W'(credit) - COUNT_W'(accept);
    end
  end

`ifndef SYNTHESIS
  // A digest without a credit is dropped above; the sender must never do it.
  credit_held : assert property (@(posedge clk) disable iff (rst !== 1'b0) port_valid |-> outstanding != '0)
    else $error("pipe %0d: digest presented without a credit", PIPE);

  buffer_room : assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> count < COUNT_W'(DEPTH))
    else $error("pipe %0d: ingress buffer overflow", PIPE);

  credit_limit : assert property (@(posedge clk) disable iff (rst !== 1'b0) outstanding <= COUNT_W'(DEPTH))
    else $error("pipe %0d: more than %0d credits outstanding", PIPE, DEPTH);
`endif

endmodule

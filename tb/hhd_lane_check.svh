// Lane gate checks on the RTL

// A pipe is quiet once every credit of it is back and its link has carried neither a digest nor
// a credit for LANE_QUIET core cycles with the core out of reset. Every gate of a quiet pipe must
// then be shut: its ingress unit gate, its dispatch lane gate, its lane gate in each row and in
// the collector. The last gate of a pipe closed at most 28 cycles after that in the idle, lanes
// and one_pipe runs (a slot of one pipe behind a stalled row), so 48 leaves a margin of 20.
localparam int LANE_QUIET = 48;

bit lane_check_on;
int lane_quiet [PIPES];
bit lane_valid_seen [PIPES];
int lane_shut_checks;
int lane_open_checks;
int lane_first_checks;
int lane_failures;
int lane_longest;
int row_shut_run [ROWS][PIPES];
logic [PIPES-1:0] lane_open_any;
logic [PIPES-1:0] lane_was_open;

logic [PIPES-1:0] ingress_enable;
logic [PIPES-1:0] dispatch_enable;
logic [PIPES-1:0] dispatch_take;
logic [ROWS-1:0][PIPES-1:0] row_lane_enable;
logic [ROWS-1:0][PIPES-1:0] row_lane_arrive;
logic [ROWS-1:0] row_enable;
logic [PIPES-1:0] collector_lane_enable;
logic [PIPES-1:0] collector_key_push;
logic collector_enable;

// Probe the gate enables
for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_lane_probe
  assign ingress_enable[pipe] = dut.g_ingress[pipe].ingress.gate_enable;
  assign dispatch_enable[pipe] = dut.dispatch.g_lane[pipe].gate_enable;
  assign dispatch_take[pipe] = dut.dispatch.take[pipe];
  assign collector_lane_enable[pipe] = dut.collector.g_lane[pipe].lane_enable;
  assign collector_key_push[pipe] = dut.collector.g_lane[pipe].key_push;
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign row_lane_enable[row][pipe] = dut.g_row[row].sketch_row.g_lane[pipe].lane_enable;
    assign row_lane_arrive[row][pipe] = dut.g_row[row].sketch_row.g_lane[pipe].lane_arrive;
  end
end

for (genvar row = 0; row < ROWS; row++) begin : g_row_probe
  assign row_enable[row] = dut.g_row[row].sketch_row.gate_enable;
end

assign collector_enable = dut.collector.gate_enable;

initial begin
  #0.2;
  lane_check_on = test_name inside {"idle", "lanes", "one_pipe"};
  if (lane_check_on) begin
    $display("lane gate checks on: every gate of a pipe shut after %0d quiet cycles, open at each capture",
             LANE_QUIET);
  end
end

function automatic void lane_fail(input string message);
  lane_failures++;
  if (lane_failures <= 8) begin
    sb.error(message);
  end
endfunction

// Note a digest offered on each link at the edge that takes it
always @(posedge clk_core) begin
  for (int pipe = 0; pipe < PIPES; pipe++) begin
    if (dig_valid[pipe] === 1'b1) begin
      lane_valid_seen[pipe] = 1;
    end
  end
end

// Judge the enables in mid-cycle, where they hold for the next edge
always @(negedge clk_core) begin
  if (lane_check_on && sb != null) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (rst_core_n !== 1'b1 || dig_credit[pipe] !== 1'b0 || lane_valid_seen[pipe] ||
          sb.pulses[pipe] != INITIAL_CREDITS + sb.sent[pipe]) begin
        lane_quiet[pipe] = 0;
      end else begin
        lane_quiet[pipe]++;
      end
      lane_valid_seen[pipe] = 0;

      // open at every capture of a digest of the pipe
      if (rst_core_n === 1'b1) begin
        if (dispatch_take[pipe] === 1'b1) begin
          lane_open_checks++;
          if (dispatch_enable[pipe] !== 1'b1) begin
            lane_fail($sformatf("dispatch lane gate of pipe %0d shut at a capture", pipe));
          end
        end
        for (int row = 0; row < ROWS; row++) begin
          if (row_lane_arrive[row][pipe] === 1'b1) begin
            lane_open_checks++;
            if (row_lane_enable[row][pipe] !== 1'b1 || row_enable[row] !== 1'b1) begin
              lane_fail($sformatf("row %0d: lane gate of pipe %0d (%b) or row gate (%b) shut at a capture", row,
                                  pipe, row_lane_enable[row][pipe], row_enable[row]));
            end
            if (row_shut_run[row][pipe] >= 8) begin
              lane_first_checks++;
            end
          end
        end
        if (collector_key_push[pipe] === 1'b1) begin
          lane_open_checks++;
          if (collector_lane_enable[pipe] !== 1'b1 || collector_enable !== 1'b1) begin
            lane_fail($sformatf("collector: lane gate of pipe %0d (%b) or unit gate (%b) shut at a capture",
                                pipe, collector_lane_enable[pipe], collector_enable));
          end
        end
      end

      // shut once the pipe is quiet
      lane_open_any[pipe] = ingress_enable[pipe] !== 1'b0 || dispatch_enable[pipe] !== 1'b0 ||
                            collector_lane_enable[pipe] !== 1'b0;
      for (int row = 0; row < ROWS; row++) begin
        if (row_lane_enable[row][pipe] !== 1'b0) begin
          lane_open_any[pipe] = 1'b1;
          row_shut_run[row][pipe] = 0;
        end else begin
          row_shut_run[row][pipe]++;
        end
      end

      // note the longest time from quiet to the last gate closing
      if (lane_was_open[pipe] && !lane_open_any[pipe] && rst_core_n === 1'b1) begin
        lane_longest = (lane_quiet[pipe] > lane_longest) ? lane_quiet[pipe] : lane_longest;
      end
      lane_was_open[pipe] = lane_open_any[pipe];
      if (lane_quiet[pipe] >= LANE_QUIET) begin
        lane_shut_checks++;
        if (lane_open_any[pipe]) begin
          lane_fail($sformatf("pipe %0d quiet for %0d cycles with a gate open: %s", pipe, lane_quiet[pipe],
                              $sformatf("ingress %b, dispatch %b, rows %b, collector %b", ingress_enable[pipe],
                                        dispatch_enable[pipe], row_lane_enable_of(pipe),
                                        collector_lane_enable[pipe])));
        end
      end
    end
  end
end

function automatic logic [ROWS-1:0] row_lane_enable_of(input int pipe);
  for (int row = 0; row < ROWS; row++) begin
    row_lane_enable_of[row] = row_lane_enable[row][pipe];
  end
endfunction

task automatic lane_check_report();
  if (!lane_check_on) begin
    return;
  end
  $write("lane gate checks: %0d quiet pipe-cycles judged shut, %0d captures judged open ", lane_shut_checks,
         lane_open_checks);
  $display("(%0d first after a quiet spell), longest closing %0d cycles after the last link activity, %0d failures",
           lane_first_checks, lane_longest, lane_failures);
  if (lane_failures > 0) begin
    sb.error($sformatf("%0d lane gate failures", lane_failures));
  end
  if (lane_shut_checks == 0 || lane_open_checks == 0) begin
    sb.error("the lane gate checks judged nothing");
  end
endtask

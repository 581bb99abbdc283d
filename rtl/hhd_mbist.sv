// Memory initialization and March C- test

module hhd_mbist #(
  parameter int ROWS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // start request, configuration copy and drain state
  input  logic            bist_start,
  input  logic            config_loaded,
  output logic            config_request,
  input  logic            front_idle,
  input  logic [ROWS-1:0] row_idle,
  input  logic            back_idle,

  // wrapper results
  input  logic [ROWS-1:0][hhd_pkg::BANKS-1:0] row_test_fail,
  input  logic [1:0]                          table_test_fail,

  // test bus
  output logic       test_active,
  output logic       test_write,
  output logic       test_read,
  output logic       test_check,
  output logic       test_data,
  output logic       test_clear,
  output logic [6:0] test_addr,

  // pipeline control
  output logic mem_ready,
  output logic init_credits,
  output logic dispatch_hold,
  output logic bist_drain,

  // status
  output logic                           bist_busy,
  output logic                           bist_done,
  output logic                           bist_pass,
  output logic [hhd_pkg::MACROS_MAX-1:0] bist_fail
);

  import hhd_pkg::BANKS;
  import hhd_pkg::MACROS_MAX;

  localparam int LAST_WORD = 127;
  localparam int DRAIN_CYCLES = 8;
  localparam int FLUSH_CYCLES = 4;
  localparam int SETTLE_CYCLES = 8;
  localparam int STATUS_SPACING = 8;

  typedef enum logic [3:0] {
    STEP_INIT,
    STEP_FLUSH,
    STEP_FETCH,
    STEP_FINISH,
    STEP_IDLE,
    STEP_DRAIN,
    STEP_STOP,
    STEP_MARCH,
    STEP_SETTLE
  } step_t;

  step_t step;
  logic [6:0] address;
  logic [2:0] element;
  logic operation;
  logic [4:0] count;
  logic after_test;

  logic gated_clk;
  logic gate_enable;

  // open the unit gate while a sequence runs or a start waits
  always_ff @(posedge clk) begin
    gate_enable <= rst || step != STEP_IDLE || bist_start;
  end

  hhd_clock_gate unit_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic march_down;
  logic march_two_ops;
  logic march_read;
  logic march_value;
  logic last_address;
  logic last_operation;
  logic [6:0] next_address;
  logic [6:0] element_start;

  assign march_down = element == 3'd3 || element == 3'd4;
  assign march_two_ops = element != 3'd0 && element != 3'd5;
  assign march_read = element != 3'd0 && !operation;
  assign march_value = operation ? (element == 3'd1 || element == 3'd3)
                                 : (element == 3'd2 || element == 3'd4);
  assign last_address = march_down ? address == 7'd0 : address == 7'(LAST_WORD);
  assign last_operation = !march_two_ops || operation;
  assign next_address = march_down ? address - 7'd1 : address + 7'd1;
  assign element_start = element == 3'd2 || element == 3'd3 ? 7'(LAST_WORD) : 7'd0;

  // The report buffer is left out of the drain, so a stalled report stream cannot block the test.
  logic pipeline_idle;

  assign pipeline_idle = front_idle && &row_idle && back_idle;

  // collect the wrapper flags in macro order
  logic [MACROS_MAX-1:0] fail_flags;

  always_comb begin
    fail_flags = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        fail_flags[r * BANKS + b] = row_test_fail[r][b];
      end
    end
    fail_flags[MACROS_MAX-2] = table_test_fail[0];
    fail_flags[MACROS_MAX-1] = table_test_fail[1];
  end

  // sequence
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      step <= STEP_INIT;
      address <= 7'd0;
      element <= 3'd0;
      operation <= 1'b0;
      count <= 5'd0;
      after_test <= 1'b0;
      test_active <= 1'b0;
      test_write <= 1'b0;
      test_read <= 1'b0;
      test_check <= 1'b0;
      test_data <= 1'b0;
      test_clear <= 1'b0;
      test_addr <= 7'd0;
      config_request <= 1'b0;
      mem_ready <= 1'b0;
      init_credits <= 1'b0;
      dispatch_hold <= 1'b1;
      bist_drain <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail <= '0;
    end else begin
      init_credits <= 1'b0;
      test_clear <= 1'b0;
      case (step)
        // write zeros to every word
        STEP_INIT: begin
          test_active <= 1'b1;
          test_write <= 1'b1;
          test_read <= 1'b0;
          test_check <= 1'b0;
          test_data <= 1'b0;
          test_addr <= address;
          address <= address + 7'd1;
          if (address == 7'(LAST_WORD)) begin
            count <= 5'd0;
            step <= STEP_FLUSH;
          end
        end

        // release the wrappers, then the pipeline
        STEP_FLUSH: begin
          test_active <= 1'b0;
          test_write <= 1'b0;
          count <= count + 5'd1;
          if (count == 5'(FLUSH_CYCLES - 1)) begin
            count <= 5'd0;
            if (after_test) begin
              mem_ready <= 1'b1;
              dispatch_hold <= 1'b0;
              bist_drain <= 1'b0;
              step <= STEP_FINISH;
            end else begin
              config_request <= 1'b1;
              step <= STEP_FETCH;
            end
          end
        end

        // After a reset the core copies the fabric registers before it returns credits, so the
        // first epoch already runs on the committed seeds.
        STEP_FETCH: begin
          if (config_loaded) begin
            config_request <= 1'b0;
            mem_ready <= 1'b1;
            dispatch_hold <= 1'b0;
            init_credits <= 1'b1;
            step <= STEP_IDLE;
          end
        end

        // Raise BIST_DONE, then drop BIST_BUSY, each more than a fabric period after the
        // previous change, so the synchronized status never shows them out of order.
        STEP_FINISH: begin
          count <= count + 5'd1;
          if (count == 5'(STATUS_SPACING - 1)) begin
            bist_done <= 1'b1;
          end
          if (count == 5'(2 * STATUS_SPACING - 1)) begin
            bist_busy <= 1'b0;
            after_test <= 1'b0;
            step <= STEP_IDLE;
          end
        end

        STEP_IDLE: begin
          if (bist_start) begin
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            bist_pass <= 1'b0;
            bist_fail <= '0;
            dispatch_hold <= 1'b1;
            bist_drain <= 1'b1;
            after_test <= 1'b1;
            count <= 5'd0;
            step <= STEP_DRAIN;
          end
        end

        // wait for an empty pipeline over several cycles
        STEP_DRAIN: begin
          if (!pipeline_idle) begin
            count <= 5'd0;
          end else if (count == 5'(DRAIN_CYCLES - 1)) begin
            mem_ready <= 1'b0;
            count <= 5'd0;
            step <= STEP_STOP;
          end else begin
            count <= count + 5'd1;
          end
        end

        // take the macros and clear the wrapper flags
        STEP_STOP: begin
          count <= count + 5'd1;
          if (count == 5'd1) begin
            test_active <= 1'b1;
            test_clear <= 1'b1;
            address <= 7'd0;
            element <= 3'd0;
            operation <= 1'b0;
            step <= STEP_MARCH;
          end
        end

        // one read or write per cycle
        STEP_MARCH: begin
          test_write <= !march_read;
          test_read <= march_read;
          test_check <= march_read;
          test_data <= march_value;
          test_addr <= address;
          if (!last_operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (!last_address) begin
              address <= next_address;
            end else if (element == 3'd5) begin
              count <= 5'd0;
              step <= STEP_SETTLE;
            end else begin
              address <= element_start;
              element <= element + 3'd1;
            end
          end
        end

        // let the last compares reach the sticky flags
        STEP_SETTLE: begin
          test_write <= 1'b0;
          test_read <= 1'b0;
          test_check <= 1'b0;
          count <= count + 5'd1;
          if (count == 5'(SETTLE_CYCLES - 1)) begin
            bist_fail <= fail_flags;
            bist_pass <= !(|fail_flags);
            address <= 7'd0;
            step <= STEP_INIT;
          end
        end

        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

endmodule

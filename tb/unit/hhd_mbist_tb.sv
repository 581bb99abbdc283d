// Memory test sequencer testbench

// Behavioural wrapper: registers the test bus, reads with the macro's one-cycle latency,
// compares a registered copy of the read data and keeps a sticky fail flag.
module hhd_mbist_tb_ram #(
  parameter int WORDS = 128,
  parameter int WIDTH = 64,
  parameter bit TABLE = 1'b0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_active,
  input  logic       test_write,
  input  logic       test_read,
  input  logic       test_check,
  input  logic       test_data,
  input  logic       test_clear,
  input  logic [6:0] test_addr,
  output logic       test_fail,
  output logic       zero,
  input  int         stuck_word,
  input  int         stuck_bit,
  input  logic       stuck_value
);

  logic active_q;
  logic write_q;
  logic read_q;
  logic check_q;
  logic data_q;
  logic clear_q;
  logic [6:0] addr_q;
  logic [WIDTH-1:0] memory [WORDS];
  logic [WIDTH-1:0] read_data;
  logic [WIDTH-1:0] read_data_q;
  logic check_read;
  logic expect_read;
  logic check_compare;
  logic expect_compare;
  logic acts;
  int index;

  // fill with random content before the first initialization
  initial begin
    for (int w = 0; w < WORDS; w++) begin
      for (int b = 0; b < WIDTH; b += 32) begin
        memory[w][b +: 32] = $urandom;
      end
    end
  end

  always_ff @(posedge clk) begin
    active_q <= test_active;
    write_q <= test_write;
    read_q <= test_read;
    check_q <= test_check;
    data_q <= test_data;
    clear_q <= test_clear;
    addr_q <= test_addr;
  end

  assign acts = active_q && (!TABLE || !addr_q[6]);
  assign index = TABLE ? int'(addr_q[5:0]) : int'(addr_q);

  // macro write and read
  always_ff @(posedge clk) begin
    if (acts && write_q) begin
      memory[index] <= {WIDTH{data_q}};
      if (stuck_word == index) begin
        memory[index][stuck_bit] <= stuck_value;
      end
    end
    check_read <= acts && read_q && check_q;
    expect_read <= data_q;
    if (acts && read_q) begin
      read_data <= memory[index];
      if (stuck_word == index) begin
        read_data[stuck_bit] <= stuck_value;
      end
    end
  end

  // compare the registered read data
  always_ff @(posedge clk) begin
    read_data_q <= read_data;
    check_compare <= check_read;
    expect_compare <= expect_read;
  end

  always_ff @(posedge clk) begin
    if (rst || clear_q) begin
      test_fail <= 1'b0;
    end else if (check_compare && read_data_q != {WIDTH{expect_compare}}) begin
      test_fail <= 1'b1;
    end
  end

  // report whether every word but a stuck cell holds zero
  always_ff @(posedge clk) begin
    logic all_zero;
    all_zero = 1'b1;
    for (int w = 0; w < WORDS; w++) begin
      logic [WIDTH-1:0] value;
      value = memory[w];
      if (w == stuck_word) begin
        value[stuck_bit] = 1'b0;
      end
      if (value != '0) begin
        all_zero = 1'b0;
      end
    end
    zero <= all_zero;
  end

endmodule

module hhd_mbist_tb;

  parameter int ROWS = 4;

  localparam int BANKS = 6;
  localparam int MACROS = 26;
  localparam int PERIOD = 678;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic bist_start = 1'b0;
  logic config_loaded = 1'b0;
  logic config_request;
  logic front_idle = 1'b1;
  logic [ROWS-1:0] row_idle = '1;
  logic back_idle = 1'b1;
  logic [ROWS-1:0][BANKS-1:0] row_test_fail;
  logic [1:0] table_test_fail;
  logic test_active;
  logic test_write;
  logic test_read;
  logic test_check;
  logic test_data;
  logic test_clear;
  logic [6:0] test_addr;
  logic mem_ready;
  logic init_credits;
  logic dispatch_hold;
  logic bist_drain;
  logic bist_busy;
  logic bist_done;
  logic bist_pass;
  logic [MACROS-1:0] bist_fail;

  logic [ROWS*BANKS-1:0] row_zero;
  logic [1:0] table_zero;
  int stuck_word [MACROS];
  int stuck_bit [MACROS];
  logic stuck_value [MACROS];
  int errors = 0;
  int fetch_delay = 0;
  int fetch_requests = 0;

  always #(PERIOD / 2) clk = !clk;

  // configuration copy: answers a request after 25 cycles
  always @(posedge clk) begin
    if (rst) begin
      config_loaded <= 1'b0;
      fetch_delay <= 0;
    end else if (config_request && !config_loaded) begin
      fetch_delay <= fetch_delay + 1;
      if (fetch_delay == 0) begin
        fetch_requests++;
      end
      if (fetch_delay == 24) begin
        config_loaded <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && mem_ready && !config_loaded) begin
      fail("memories ready before the configuration copy");
    end
  end

  hhd_mbist #(.ROWS(ROWS)) dut (.*);

  // wrappers: banks first in macro order, then the two table macros
  for (genvar r = 0; r < ROWS; r++) begin : row
    for (genvar b = 0; b < BANKS; b++) begin : bank
      hhd_mbist_tb_ram #(.WORDS(128), .WIDTH(64), .TABLE(1'b0)) ram (
        .clk, .rst, .test_active, .test_write, .test_read, .test_check, .test_data, .test_clear, .test_addr,
        .test_fail  (row_test_fail[r][b]),
        .zero       (row_zero[r * BANKS + b]),
        .stuck_word (stuck_word[r * BANKS + b]),
        .stuck_bit  (stuck_bit[r * BANKS + b]),
        .stuck_value(stuck_value[r * BANKS + b])
      );
    end
  end

  for (genvar t = 0; t < 2; t++) begin : table_ram
    hhd_mbist_tb_ram #(.WORDS(64), .WIDTH(256), .TABLE(1'b1)) ram (
      .clk, .rst, .test_active, .test_write, .test_read, .test_check, .test_data, .test_clear, .test_addr,
      .test_fail  (table_test_fail[t]),
      .zero       (table_zero[t]),
      .stuck_word (stuck_word[24 + t]),
      .stuck_bit  (stuck_bit[24 + t]),
      .stuck_value(stuck_value[24 + t])
    );
  end

  task automatic fail(input string message);
    $display("FAIL: %s (time %0t)", message, $time);
    errors++;
  endtask

  // expected March C- command list followed by the initialization writes
  typedef struct packed {
    logic read;
    logic data;
    logic [6:0] addr;
  } command_t;

  command_t expected [$];

  function automatic void push(input logic read, input logic data, input int addr);
    command_t command;
    command.read = read;
    command.data = data;
    command.addr = 7'(addr);
    expected.push_back(command);
  endfunction

  function automatic void expect_march();
    for (int a = 0; a < 128; a++) begin
      push(1'b0, 1'b0, a);
    end
    for (int a = 0; a < 128; a++) begin
      push(1'b1, 1'b0, a);
      push(1'b0, 1'b1, a);
    end
    for (int a = 0; a < 128; a++) begin
      push(1'b1, 1'b1, a);
      push(1'b0, 1'b0, a);
    end
    for (int a = 127; a >= 0; a--) begin
      push(1'b1, 1'b0, a);
      push(1'b0, 1'b1, a);
    end
    for (int a = 127; a >= 0; a--) begin
      push(1'b1, 1'b1, a);
      push(1'b0, 1'b0, a);
    end
    for (int a = 0; a < 128; a++) begin
      push(1'b1, 1'b0, a);
    end
  endfunction

  function automatic void expect_init();
    for (int a = 0; a < 128; a++) begin
      push(1'b0, 1'b0, a);
    end
  endfunction

  // check every command on the bus against the expected list
  int credit_pulses = 0;
  int clear_pulses = 0;
  int cycle = 0;
  int last_read_cycle = 0;
  int result_cycle = 0;
  logic pass_last = 1'b0;

  always @(posedge clk) begin
    cycle++;
    pass_last <= bist_pass;
    if (bist_pass && !pass_last) begin
      result_cycle = cycle;
    end
    if (test_active && test_read) begin
      last_read_cycle = cycle;
    end
    if (!rst) begin
      if (test_active && (test_read || test_write)) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected command read=%0d addr=%0d", test_read, test_addr));
        end else begin
          command_t want;
          want = expected.pop_front();
          if (test_read !== want.read || test_write !== !want.read || test_data !== want.data
              || test_addr !== want.addr || test_check !== want.read) begin
            fail($sformatf("command read=%0d data=%0d addr=%0d, expected read=%0d data=%0d addr=%0d",
                           test_read, test_data, test_addr, want.read, want.data, want.addr));
          end
        end
      end
      if (test_active && mem_ready) begin
        fail("test bus active while the memories are ready");
      end
      if (test_active && !dispatch_hold) begin
        fail("test bus active while dispatch is allowed");
      end
      if (init_credits) begin
        credit_pulses++;
      end
      if (test_clear) begin
        clear_pulses++;
      end
    end
  end

  function automatic void clear_faults();
    for (int m = 0; m < MACROS; m++) begin
      stuck_word[m] = -1;
      stuck_bit[m] = 0;
      stuck_value[m] = 1'b0;
    end
  endfunction

  function automatic bit memories_zero();
    return &{row_zero, table_zero};
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // reset, then check the initialization
  task automatic reset_and_init(input string label);
    int cycles;
    @(negedge clk);
    rst = 1'b1;
    expected.delete();
    wait_cycles(4);
    credit_pulses = 0;
    fetch_requests = 0;
    expect_init();
    @(negedge clk);
    rst = 1'b0;
    cycles = 0;
    while (!mem_ready && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    $display("%s: memories ready %0d cycles after reset", label, cycles);
    if (!mem_ready) begin
      fail("initialization did not finish");
    end
    if (cycles < 128 + 25 || cycles > 170) begin
      fail($sformatf("initialization took %0d cycles", cycles));
    end
    if (fetch_requests != 1) begin
      fail("no configuration copy requested after the initialization");
    end
    wait_cycles(4);
    if (expected.size() != 0) begin
      fail($sformatf("%0d initialization writes missing", expected.size()));
    end
    if (credit_pulses != 1) begin
      fail($sformatf("%0d initial credit pulses after reset", credit_pulses));
    end
    if (dispatch_hold || bist_drain || bist_busy || bist_done) begin
      fail("control levels wrong after initialization");
    end
    if (!memories_zero()) begin
      fail("memories not zero after initialization");
    end
  endtask

  // Start a test, hold the drain inputs busy for a while and check the sequence. Returns
  // the fail vector.
  task automatic run_bist(input string label, input int front_busy, input int row_busy, input int back_busy,
                          output logic [MACROS-1:0] fail_vector, output logic pass);
    int cycles;
    int ready_drop;
    @(negedge clk);
    expected.delete();
    expect_march();
    expect_init();
    credit_pulses = 0;
    clear_pulses = 0;
    fetch_requests = 0;
    bist_start = 1'b1;
    front_idle = front_busy == 0;
    row_idle[ROWS-1] = row_busy == 0;
    back_idle = back_busy == 0;
    cycles = 0;
    ready_drop = -1;
    while (!(bist_busy && !bist_done) && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    bist_start = 1'b0;
    if (!dispatch_hold || !bist_drain) begin
      fail("dispatch hold or drain not raised at start");
    end
    cycles = 0;
    while (!(bist_done && !bist_busy) && cycles < 4000) begin
      @(negedge clk);
      cycles++;
      if (cycles == front_busy) begin
        front_idle = 1'b1;
      end
      if (cycles == row_busy) begin
        row_idle[ROWS-1] = 1'b1;
      end
      // the back goes idle, then busy once more for a cycle
      if (cycles == back_busy) begin
        back_idle = 1'b1;
      end
      if (back_busy > 0 && cycles == back_busy + 3) begin
        back_idle = 1'b0;
      end
      if (back_busy > 0 && cycles == back_busy + 4) begin
        back_idle = 1'b1;
      end
      if (ready_drop < 0 && !mem_ready) begin
        ready_drop = cycles;
      end
    end
    $display("%s: memories taken at cycle %0d, test done after %0d cycles", label, ready_drop, cycles);
    if (!bist_done) begin
      fail("test did not finish");
    end
    if (ready_drop < front_busy || ready_drop < row_busy || ready_drop < back_busy + 4) begin
      fail("memories taken before the pipeline drained");
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d test commands missing", expected.size()));
    end
    if (clear_pulses != 1) begin
      fail($sformatf("%0d fail-flag clears", clear_pulses));
    end
    if (credit_pulses != 0) begin
      fail("initial credits sent after the test");
    end
    if (fetch_requests != 0 || config_request) begin
      fail("configuration copy requested after the test");
    end
    if (!mem_ready || dispatch_hold || bist_drain) begin
      fail("pipeline not released after the test");
    end
    if (!memories_zero()) begin
      fail("memories not zero after the test");
    end
    wait_cycles(3);
    if (dut.gate_enable) begin
      fail("unit clock gate still open while idle");
    end
    if (bist_pass && result_cycle - last_read_cycle < 5) begin
      fail($sformatf("result taken %0d cycles after the last read", result_cycle - last_read_cycle));
    end
    fail_vector = bist_fail;
    pass = bist_pass;
  endtask

  logic [MACROS-1:0] fail_vector;
  logic pass;
  logic [MACROS-1:0] want;

  initial begin
    $display("mbist testbench, ROWS=%0d", ROWS);
    clear_faults();

    reset_and_init("power-up");

    // fault-free memories
    run_bist("good memories", 0, 0, 0, fail_vector, pass);
    if (fail_vector != '0 || pass !== 1'b1) begin
      fail($sformatf("good memories reported fail=%h pass=%0d", fail_vector, pass));
    end

    // drain with each part of the pipeline busy last
    run_bist("busy pipeline", 40, 25, 60, fail_vector, pass);
    if (fail_vector != '0 || pass !== 1'b1) begin
      fail($sformatf("busy pipeline run reported fail=%h pass=%0d", fail_vector, pass));
    end
    run_bist("busy row", 10, 50, 0, fail_vector, pass);
    run_bist("busy front", 70, 5, 3, fail_vector, pass);

    // stuck-at-1 in the last bank of the last row, stuck-at-0 in table macro 1
    stuck_word[ROWS * BANKS - 1] = 77;
    stuck_bit[ROWS * BANKS - 1] = 17;
    stuck_value[ROWS * BANKS - 1] = 1'b1;
    stuck_word[25] = 40;
    stuck_bit[25] = 200;
    stuck_value[25] = 1'b0;
    run_bist("stuck bits", 0, 0, 0, fail_vector, pass);
    want = '0;
    want[ROWS * BANKS - 1] = 1'b1;
    want[25] = 1'b1;
    $display("stuck bits: fail vector %h, pass %0d", fail_vector, pass);
    if (fail_vector != want || pass !== 1'b0) begin
      fail($sformatf("stuck bits reported fail=%h pass=%0d, expected fail=%h", fail_vector, pass, want));
    end

    // a stuck bit in the upper half of the table's address range is invisible to it
    clear_faults();
    stuck_word[0] = 0;
    stuck_bit[0] = 63;
    stuck_value[0] = 1'b0;
    stuck_word[24] = 63;
    stuck_bit[24] = 0;
    stuck_value[24] = 1'b1;
    run_bist("first bank, table macro 0", 0, 0, 0, fail_vector, pass);
    want = '0;
    want[0] = 1'b1;
    want[24] = 1'b1;
    if (fail_vector != want || pass !== 1'b0) begin
      fail($sformatf("reported fail=%h pass=%0d, expected fail=%h", fail_vector, pass, want));
    end

    // a good run clears the previous result
    clear_faults();
    run_bist("repaired memories", 0, 0, 0, fail_vector, pass);
    if (fail_vector != '0 || pass !== 1'b1) begin
      fail($sformatf("result not cleared: fail=%h pass=%0d", fail_vector, pass));
    end

    // core reset in the middle of the March
    @(negedge clk);
    expected.delete();
    expect_march();
    bist_start = 1'b1;
    wait (bist_busy && !bist_done);
    @(negedge clk);
    bist_start = 1'b0;
    wait (!mem_ready);
    wait_cycles(500);
    reset_and_init("reset during test");
    if (bist_done || bist_busy || bist_fail != '0) begin
      fail("test status not cleared by reset");
    end

    // gate closes while idle
    wait_cycles(10);
    if (dut.gate_enable) begin
      fail("unit clock gate open while idle");
    end

    if (errors == 0) begin
      $display("PASS hhd_mbist_tb ROWS=%0d", ROWS);
    end else begin
      $display("FAIL hhd_mbist_tb ROWS=%0d: %0d errors", ROWS, errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 20000);
    $display("FAIL hhd_mbist_tb: time-out");
    $finish;
  end

endmodule

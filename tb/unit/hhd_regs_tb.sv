// Register slave and crossing testbench

module hhd_regs_tb #(
  parameter int FABRIC_PERIOD = 2000,
  parameter int ROWS = 4
);

  localparam int KEY_W = 104;
  localparam int MACROS = 26;
  localparam int CORE_PERIOD = 678;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FLOOR = 12'h00C;
  localparam logic [11:0] ADDR_EPOCH_LEN = 12'h010;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h014;
  localparam logic [11:0] ADDR_EPOCH_COUNT = 12'h018;
  localparam logic [11:0] ADDR_SELECT = 12'h01C;
  localparam logic [11:0] ADDR_DATA = 12'h020;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h030;
  localparam logic [11:0] ADDR_RESERVED = 12'h034;
  localparam logic [11:0] ADDR_SEED = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4848_4403;

  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_COMMIT_BUSY = 1;
  localparam int STATUS_READOUT_DONE = 2;
  localparam int STATUS_BIST_BUSY = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_PASS = 5;
  localparam int STATUS_EPOCH_BIT = 6;

  // clocks with unrelated periods and phase
  logic fclk = 1'b0;
  logic cclk = 1'b0;

  initial begin
    #313;
    forever #(FABRIC_PERIOD / 2) fclk = !fclk;
  end

  always #(CORE_PERIOD / 2) cclk = !cclk;

  logic frst = 1'b1;
  logic crst = 1'b1;
  logic scan_en = 1'b0;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  // crossing
  logic commit_req;
  logic [ROWS-1:0][KEY_W-1:0] commit_seed;
  logic [22:0] commit_floor;
  logic [31:0] commit_epoch_len;
  logic commit_ack;
  logic config_fetch;
  logic table_read_req;
  logic [5:0] table_read_set;
  logic [1:0] table_read_way;
  logic table_read_ack;
  logic [127:0] table_read_data;
  logic count_req;
  logic count_ack;
  logic [31:0] count_drops;
  logic [31:0] count_epochs;
  logic bist_req;
  logic bist_ack;
  logic status_epoch_bit;

  // core
  logic [ROWS-1:0][KEY_W-1:0] cfg_seed;
  logic [22:0] cfg_floor;
  logic [31:0] cfg_epoch_len;
  logic readout_req;
  logic [5:0] readout_set;
  logic [1:0] readout_way;
  logic readout_ack = 1'b0;
  logic [127:0] readout_data = '0;
  logic [31:0] drop_count = '0;
  logic [31:0] table_epoch_count = '0;
  logic epoch_bit = 1'b0;
  logic bist_start;
  logic config_request;
  logic config_loaded;
  logic mem_ready;
  logic init_credits;
  logic dispatch_hold;
  logic bist_drain;
  logic bist_busy;
  logic bist_done;
  logic bist_pass;
  logic [MACROS-1:0] bist_fail;
  logic test_active;
  logic test_write;
  logic test_read;
  logic test_check;
  logic test_data;
  logic test_clear;
  logic [6:0] test_addr;
  logic [ROWS-1:0][5:0] row_test_fail;
  logic [1:0] table_test_fail;

  hhd_regs #(.ROWS(ROWS)) regs (
    .clk(fclk), .rst(frst), .scan_en,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hrdata, .ahb_hreadyout, .ahb_hresp,
    .commit_req, .commit_seed, .commit_floor, .commit_epoch_len, .commit_ack, .config_fetch,
    .table_read_req, .table_read_set, .table_read_way, .table_read_ack, .table_read_data,
    .count_req, .count_ack, .count_drops, .count_epochs,
    .bist_req, .bist_ack,
    .mem_ready, .bist_busy, .bist_done, .bist_pass, .bist_fail, .status_epoch_bit
  );

  hhd_core_config #(.ROWS(ROWS)) core_config (
    .clk(cclk), .rst(crst), .scan_en,
    .commit_req, .commit_seed, .commit_floor, .commit_epoch_len, .commit_ack, .config_fetch,
    .table_read_req, .table_read_set, .table_read_way, .table_read_ack, .table_read_data,
    .count_req, .count_ack, .count_drops, .count_epochs,
    .bist_req, .bist_ack,
    .cfg_seed, .cfg_floor, .cfg_epoch_len,
    .readout_req, .readout_set, .readout_way, .readout_ack, .readout_data,
    .drop_count, .table_epoch_count, .epoch_bit, .status_epoch_bit,
    .config_request, .config_loaded, .mem_ready, .bist_busy, .bist_done, .bist_start
  );

  hhd_mbist #(.ROWS(ROWS)) mbist (
    .clk(cclk), .rst(crst), .scan_en,
    .bist_start, .config_loaded, .config_request, .front_idle(1'b1), .row_idle({ROWS{1'b1}}), .back_idle(!readout_req && !readout_ack),
    .row_test_fail, .table_test_fail,
    .test_active, .test_write, .test_read, .test_check, .test_data, .test_clear, .test_addr,
    .mem_ready, .init_credits, .dispatch_hold, .bist_drain,
    .bist_busy, .bist_done, .bist_pass, .bist_fail
  );

  int errors = 0;

  // count the initial credit starts
  int credit_starts = 0;

  always @(posedge cclk) begin
    if (init_credits) begin
      credit_starts++;
    end
  end

  task automatic fail(input string message);
    $display("FAIL: %s (time %0t)", message, $time);
    errors++;
  endtask

  // sticky wrapper flags: a macro marked faulty fails its first checked read
  logic [MACROS-1:0] faulty = '0;
  logic [MACROS-1:0] sticky = '0;

  always @(posedge cclk) begin
    if (crst || test_clear) begin
      sticky <= '0;
    end else if (test_active && test_read && test_check) begin
      sticky <= sticky | faulty;
    end
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_test_fail[r] = sticky[r * 6 +: 6];
    end
    table_test_fail = sticky[25:24];
  end

  // Table model: answers a readout after a few cycles with a way that names its set, way
  // and the number of core resets seen, in every 32-bit word.
  logic [7:0] generation = '0;

  function automatic logic [127:0] way_pattern(input logic [7:0] gen, input logic [5:0] set, input logic [1:0] way);
    logic [127:0] value;
    for (int w = 0; w < 4; w++) begin
      value[32 * w +: 32] = {gen, 8'(w), 2'd0, set, 6'd0, way};
    end
    return value;
  endfunction

  int readout_delay = 0;

  always @(posedge cclk) begin
    if (crst) begin
      readout_ack <= 1'b0;
      readout_delay <= 0;
    end else if (readout_req && !readout_ack) begin
      readout_delay <= readout_delay + 1;
      if (readout_delay == 3) begin
        readout_ack <= 1'b1;
        readout_data <= way_pattern(generation, readout_set, readout_way);
      end
    end else if (!readout_req) begin
      readout_ack <= 1'b0;
      readout_delay <= 0;
    end
  end

  always @(posedge cclk) begin
    if (crst) begin
      drop_count <= '0;
      table_epoch_count <= '0;
    end else begin
      drop_count <= drop_count + 1;
      if (drop_count % 7 == 0) begin
        table_epoch_count <= table_epoch_count + 1;
      end
    end
  end

  logic crst_last = 1'b1;

  always @(posedge cclk) begin
    crst_last <= crst;
    if (crst && !crst_last) begin
      generation <= generation + 1;
    end
  end

  // the core must never read the table while the memories are not ready
  always @(posedge cclk) begin
    if (!crst && readout_req && !mem_ready) begin
      fail("readout issued while the memories are not ready");
    end
  end

  // hold registers stay still while their transfer is open
  logic [ROWS*KEY_W+55-1:0] commit_hold_last;
  logic [7:0] select_hold_last;
  logic [127:0] readout_hold_last;
  logic [63:0] count_hold_last;
  logic powered_up = 1'b0;

  // judge the hold registers only once the first resets have acted
  always @(negedge frst) begin
    powered_up = 1'b1;
  end

  always @(negedge fclk) begin
    if (powered_up && commit_req && {commit_seed, commit_floor, commit_epoch_len} != commit_hold_last) begin
      fail("commit hold register changed during its transfer");
    end
    if (powered_up && table_read_req && {table_read_set, table_read_way} != select_hold_last) begin
      fail("readout select hold register changed during its transfer");
    end
    commit_hold_last = {commit_seed, commit_floor, commit_epoch_len};
    select_hold_last = {table_read_set, table_read_way};
  end

  always @(negedge cclk) begin
    if (powered_up && table_read_ack && table_read_data != readout_hold_last) begin
      fail("readout data hold register changed during its transfer");
    end
    if (powered_up && count_ack && {count_drops, count_epochs} != count_hold_last) begin
      fail("counter hold register changed during its transfer");
    end
    readout_hold_last = table_read_data;
    count_hold_last = {count_drops, count_epochs};
  end

  // AHB-Lite master. Signals change at the falling edge; a transfer is abandoned if the
  // fabric reset is asserted during it.
  logic [31:0] last_rdata;
  logic last_error;
  logic last_aborted;
  int last_waits;
  int max_waits = 0;

  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata);
    logic first_error_cycle;
    last_aborted = 1'b0;
    last_error = 1'b0;
    last_waits = 0;
    @(negedge fclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hready) begin
      @(negedge fclk);
    end
    @(negedge fclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'hxxxx_xxxx;
    first_error_cycle = 1'b0;
    forever begin
      if (frst) begin
        last_aborted = 1'b1;
        break;
      end
      if (ahb_hresp && !ahb_hreadyout) begin
        first_error_cycle = 1'b1;
      end
      if (ahb_hreadyout) begin
        last_rdata = ahb_hrdata;
        last_error = ahb_hresp;
        if (ahb_hresp && !first_error_cycle) begin
          fail("ERROR response without a first cycle");
        end
        if (addr == ADDR_DROP_COUNT || addr == ADDR_EPOCH_COUNT) begin
          if (last_waits > 16) begin
            fail($sformatf("counter read took %0d wait states", last_waits));
          end
        end else if (last_waits > 4) begin
          fail($sformatf("access to %h took %0d wait states", addr, last_waits));
        end
        if (last_waits > max_waits) begin
          max_waits = last_waits;
        end
        break;
      end
      if (!ahb_hresp && first_error_cycle) begin
        fail("ERROR response withdrawn");
      end
      last_waits++;
      if (last_waits > 400) begin
        fail($sformatf("transfer to %h never completed", addr));
        break;
      end
      @(negedge fclk);
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    ahb_access(1'b1, addr, 3'd2, data);
    if (last_error) begin
      fail($sformatf("write to %h answered ERROR", addr));
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    ahb_access(1'b0, addr, 3'd2, 32'd0);
    if (last_error) begin
      fail($sformatf("read of %h answered ERROR", addr));
    end
    data = last_rdata;
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== want) begin
      fail($sformatf("register %h reads %h, expected %h", addr, data, want));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] data, input string what);
    ahb_access(write, addr, size, data);
    if (!last_error) begin
      fail($sformatf("%s at %h answered OKAY", what, addr));
    end
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_reg(ADDR_STATUS, status);
      if (status[bit_index] === value) begin
        break;
      end
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS bit %0d never became %0d", bit_index, value));
        break;
      end
    end
  endtask

  // fabric register image and core copy checks
  logic [ROWS-1:0][KEY_W-1:0] seed_image;
  logic [22:0] floor_image;
  logic [31:0] epoch_image;

  task automatic write_config(input logic [ROWS-1:0][KEY_W-1:0] seeds, input logic [22:0] floor_value,
                              input logic [31:0] epoch_len);
    for (int r = 0; r < ROWS; r++) begin
      for (int w = 0; w < 4; w++) begin
        write_reg(ADDR_SEED + 12'(16 * r + 4 * w), w == 3 ? {24'd0, seeds[r][103:96]} : seeds[r][32 * w +: 32]);
      end
    end
    write_reg(ADDR_FLOOR, {9'd0, floor_value});
    write_reg(ADDR_EPOCH_LEN, epoch_len);
    seed_image = seeds;
    floor_image = floor_value;
    epoch_image = epoch_len;
  endtask

  task automatic check_fabric_config(input logic [ROWS-1:0][KEY_W-1:0] seeds, input logic [22:0] floor_value,
                                     input logic [31:0] epoch_len);
    for (int r = 0; r < ROWS; r++) begin
      for (int w = 0; w < 4; w++) begin
        check_reg(ADDR_SEED + 12'(16 * r + 4 * w), w == 3 ? {24'd0, seeds[r][103:96]} : seeds[r][32 * w +: 32]);
      end
    end
    check_reg(ADDR_FLOOR, {9'd0, floor_value});
    check_reg(ADDR_EPOCH_LEN, epoch_len);
  endtask

  function automatic logic core_copy_is(input logic [ROWS-1:0][KEY_W-1:0] seeds, input logic [22:0] floor_value,
                                        input logic [31:0] epoch_len);
    return cfg_seed == seeds && cfg_floor == floor_value && cfg_epoch_len == epoch_len;
  endfunction

  function automatic logic [ROWS-1:0][KEY_W-1:0] random_seeds();
    logic [ROWS-1:0][KEY_W-1:0] seeds;
    for (int r = 0; r < ROWS; r++) begin
      for (int w = 0; w < 4; w++) begin
        seeds[r][32 * w +: 32] = $urandom;
      end
    end
    return seeds;
  endfunction

  task automatic commit_and_wait();
    write_reg(ADDR_CONTROL, 32'd1);
    wait_status(STATUS_COMMIT_BUSY, 1'b0, 50);
  endtask

  task automatic check_readout(input logic [5:0] set, input logic [1:0] way, input logic [7:0] gen);
    logic [31:0] data;
    write_reg(ADDR_SELECT, {22'd0, way, 2'd0, set});
    write_reg(ADDR_CONTROL, 32'd4);
    wait_status(STATUS_READOUT_DONE, 1'b1, 50);
    for (int w = 0; w < 4; w++) begin
      check_reg(ADDR_DATA + 12'(4 * w), way_pattern(gen, set, way)[32 * w +: 32]);
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge cclk);
    #10;
    crst = 1'b1;
    repeat (cycles) @(posedge cclk);
    #10;
    crst = 1'b0;
  endtask

  logic commit_open;

  // assert the fabric reset at an arbitrary moment and release it just after a rising edge
  task automatic fabric_reset(input int cycles);
    repeat ($urandom_range(1, FABRIC_PERIOD - 1)) #1;
    frst = 1'b1;
    commit_open = commit_req;
    repeat (cycles) @(posedge fclk);
    #10;
    frst = 1'b0;
  endtask

  task automatic wait_core_ready();
    wait_status(STATUS_CORE_READY, 1'b1, 200);
  endtask

  logic [31:0] data;
  logic [31:0] before_count;
  logic [31:0] after_count;
  logic [ROWS-1:0][KEY_W-1:0] seeds_a;
  logic [ROWS-1:0][KEY_W-1:0] seeds_b;
  logic [ROWS-1:0][KEY_W-1:0] default_seeds;
  logic ready_dropped;
  int outcome_old;
  int outcome_new;

  always @(posedge cclk) begin
    if (!mem_ready) begin
      ready_dropped <= 1'b1;
    end
  end

  initial begin
    $display("regs testbench: fabric %0d ps, core %0d ps, ROWS=%0d", FABRIC_PERIOD, CORE_PERIOD, ROWS);
    default_seeds = '0;

    // power-up: both resets, fabric released first
    repeat (6) @(posedge fclk);
    if (!ahb_hreadyout || ahb_hresp) begin
      fail("HREADYOUT low or HRESP high during reset");
    end
    @(posedge fclk);
    #10;
    frst = 1'b0;

    // a transfer in the first cycle after the fabric reset
    $display("first access after fabric reset");
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_ID;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge fclk);
    #10;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge fclk);
    if (ahb_hreadyout) begin
      fail("first access after reset not taken");
    end
    while (!ahb_hreadyout) begin
      @(negedge fclk);
    end
    if (ahb_hresp || ahb_hrdata !== ID_VALUE) begin
      fail($sformatf("first access after reset read %h", ahb_hrdata));
    end

    // registers written while the core is in reset reach it through its own fetch
    $display("core fetch after reset");
    check_reg(ADDR_STATUS, 32'd0);
    expect_error(1'b1, ADDR_CONTROL, 3'd2, 32'd4, "READOUT_START during core reset");
    expect_error(1'b1, ADDR_CONTROL, 3'd2, 32'd2, "BIST_START during core reset");
    seeds_a = random_seeds();
    write_config(seeds_a, 23'h12345, 32'd9000);
    core_reset(2);
    @(negedge fclk);
    expect_error(1'b1, ADDR_CONTROL, 3'd2, 32'd4, "READOUT_START while initializing");
    wait_core_ready();
    if (!core_copy_is(seeds_a, 23'h12345, 32'd9000)) begin
      fail("core did not fetch the configuration after reset");
    end

    // identification and defaults after a fabric reset
    $display("defaults");
    fabric_reset(4);
    check_reg(ADDR_ID, ID_VALUE);
    check_reg(ADDR_CONTROL, 32'd0);
    check_reg(ADDR_FLOOR, 32'h0000_0400);
    check_reg(ADDR_EPOCH_LEN, 32'd65536);
    check_reg(ADDR_SELECT, 32'd0);
    check_reg(ADDR_BIST_FAIL, 32'd0);
    check_fabric_config(default_seeds, 23'h400, 32'd65536);
    read_reg(ADDR_STATUS, data);
    if (data !== 32'h0000_0001) begin
      fail($sformatf("STATUS after reset reads %h", data));
    end
    if (!core_copy_is(seeds_a, 23'h12345, 32'd9000)) begin
      fail("fabric reset changed the core copy");
    end

    // every read-write register
    $display("read-write registers");
    seeds_b = random_seeds();
    write_config(seeds_b, 23'h7FFFFF, 32'hFFFF_FFFF);
    check_fabric_config(seeds_b, 23'h7FFFFF, 32'hFFFF_FFFF);
    write_reg(ADDR_FLOOR, 32'hFFFF_FFFF);
    check_reg(ADDR_FLOOR, 32'h007F_FFFF);
    write_reg(ADDR_SELECT, 32'hFFFF_FFFF);
    check_reg(ADDR_SELECT, 32'h0000_033F);
    write_reg(ADDR_SEED + 12'h00C, 32'hFFFF_FFA5);
    check_reg(ADDR_SEED + 12'h00C, 32'h0000_00A5);
    write_reg(ADDR_CONTROL, 32'd0);
    check_reg(ADDR_CONTROL, 32'd0);
    for (int r = ROWS; r < 4; r++) begin
      write_reg(ADDR_SEED + 12'(16 * r), 32'h5A5A_0000 + r);
      check_reg(ADDR_SEED + 12'(16 * r), 32'h5A5A_0000 + r);
    end
    write_config(seeds_b, 23'h000777, 32'd5000);
    if (!core_copy_is(seeds_a, 23'h12345, 32'd9000)) begin
      fail("register writes reached the core without a commit");
    end

    // error responses
    $display("error responses");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b0, ADDR_ID, 3'(size), 32'd0, "read of another size");
        expect_error(1'b1, ADDR_FLOOR, 3'(size), 32'h1, "write of another size");
      end
    end
    expect_error(1'b0, 12'h00D, 3'd2, 32'd0, "unaligned read");
    expect_error(1'b1, 12'h00E, 3'd2, 32'd0, "unaligned write");
    expect_error(1'b0, ADDR_RESERVED, 3'd0, 32'd0, "byte read of a reserved word");
    expect_error(1'b1, ADDR_RESERVED + 12'h006, 3'd2, 32'd0, "unaligned write to a reserved word");
    expect_error(1'b0, 12'h080, 3'd2, 32'd0, "unmapped read");
    expect_error(1'b1, 12'h0C0, 3'd2, 32'd0, "unmapped write");
    expect_error(1'b0, 12'hFFC, 3'd2, 32'd0, "unmapped read");
    expect_error(1'b1, ADDR_ID, 3'd2, 32'd0, "write to ID");
    expect_error(1'b1, ADDR_STATUS, 3'd2, 32'd0, "write to STATUS");
    expect_error(1'b1, ADDR_DROP_COUNT, 3'd2, 32'd0, "write to DROP_COUNT");
    expect_error(1'b1, ADDR_EPOCH_COUNT, 3'd2, 32'd0, "write to EPOCH_COUNT");
    for (int w = 0; w < 4; w++) begin
      expect_error(1'b1, ADDR_DATA + 12'(4 * w), 3'd2, 32'd0, "write to READOUT_DATA");
    end
    expect_error(1'b1, ADDR_BIST_FAIL, 3'd2, 32'd0, "write to BIST_FAIL");
    check_reg(ADDR_FLOOR, 32'h0000_0777);

    // reserved words read 0 and ignore writes
    $display("reserved words");
    for (int w = 0; w < 3; w++) begin
      check_reg(ADDR_RESERVED + 12'(4 * w), 32'd0);
      write_reg(ADDR_RESERVED + 12'(4 * w), 32'hFFFF_FFFF);
      check_reg(ADDR_RESERVED + 12'(4 * w), 32'd0);
      write_reg(ADDR_RESERVED + 12'(4 * w), 32'd0);
    end
    check_fabric_config(seeds_b, 23'h000777, 32'd5000);
    check_reg(ADDR_SELECT, 32'h0000_033F);
    check_reg(ADDR_STATUS, 32'h0000_0001);
    if (!core_copy_is(seeds_a, 23'h12345, 32'd9000)) begin
      fail("a write to a reserved word reached the core");
    end

    // commit
    $display("commit");
    commit_and_wait();
    if (!core_copy_is(seeds_b, 23'h000777, 32'd5000)) begin
      fail("commit did not reach the core");
    end

    // readout
    $display("table readout");
    check_readout(6'd0, 2'd0, generation);
    check_readout(6'd63, 2'd3, generation);
    check_readout(6'd21, 2'd2, generation);
    check_readout(6'd42, 2'd1, generation);

    // counters
    $display("counters");
    for (int i = 0; i < 4; i++) begin
      logic [11:0] addr;
      addr = i % 2 == 0 ? ADDR_DROP_COUNT : ADDR_EPOCH_COUNT;
      before_count = i % 2 == 0 ? drop_count : table_epoch_count;
      read_reg(addr, data);
      after_count = i % 2 == 0 ? drop_count : table_epoch_count;
      if (data < before_count || data > after_count) begin
        fail($sformatf("counter %h read %0d outside %0d..%0d", addr, data, before_count, after_count));
      end
      if (last_waits < 3) begin
        fail("counter read without fetch wait states");
      end
    end
    $display("counter read took %0d wait states", last_waits);
    max_waits = 0;
    for (int i = 0; i < 8; i++) begin
      ahb_access(1'b0, i % 2 == 0 ? ADDR_DROP_COUNT : ADDR_EPOCH_COUNT, 3'd2, 32'd0);
    end
    $display("back-to-back counter reads took up to %0d wait states", max_waits);

    // epoch bit status
    epoch_bit = 1'b1;
    repeat (4) @(posedge fclk);
    read_reg(ADDR_STATUS, data);
    if (!data[STATUS_EPOCH_BIT]) begin
      fail("EPOCH_BIT does not follow the core");
    end
    epoch_bit = 1'b0;
    repeat (4) @(posedge fclk);
    read_reg(ADDR_STATUS, data);
    if (data[STATUS_EPOCH_BIT]) begin
      fail("EPOCH_BIT does not follow the core");
    end

    // memory test, passing
    $display("memory test");
    write_reg(ADDR_CONTROL, 32'd2);
    read_reg(ADDR_STATUS, data);
    if (!data[STATUS_BIST_BUSY] || data[STATUS_BIST_DONE] || data[STATUS_CORE_READY]) begin
      fail($sformatf("STATUS right after BIST_START reads %h", data));
    end
    expect_error(1'b1, ADDR_CONTROL, 3'd2, 32'd2, "BIST_START during a test");
    expect_error(1'b1, ADDR_CONTROL, 3'd2, 32'd4, "READOUT_START during a test");
    write_reg(ADDR_FLOOR, 32'h0000_0555);
    expect_error(1'b1, ADDR_CONTROL, 3'd2, 32'd5, "COMMIT with READOUT_START during a test");
    repeat (20) @(posedge fclk);
    if (cfg_floor != 23'h000777) begin
      fail("COMMIT of a refused write was carried out");
    end
    check_reg(ADDR_DROP_COUNT, 32'd0);
    if (last_waits > 4) begin
      fail("counter read waited while the core was not ready");
    end
    write_reg(ADDR_FLOOR, 32'h0000_0777);
    forever begin
      read_reg(ADDR_STATUS, data);
      if (data[STATUS_BIST_DONE]) begin
        break;
      end
      if (!data[STATUS_BIST_BUSY]) begin
        fail($sformatf("STATUS reads neither busy nor done: %h", data));
        break;
      end
    end
    if (!data[STATUS_BIST_PASS] || !data[STATUS_CORE_READY] || data[STATUS_BIST_BUSY]) begin
      fail($sformatf("STATUS after a passing test reads %h", data));
    end
    check_reg(ADDR_BIST_FAIL, 32'd0);

    // memory test, failing: BIST_FAIL stays 0 until BIST_DONE shows the result
    faulty = 26'h200_0008;
    write_reg(ADDR_CONTROL, 32'd2);
    for (int reads = 0; reads < 1000; reads++) begin
      logic [31:0] failed;
      read_reg(ADDR_BIST_FAIL, failed);
      read_reg(ADDR_STATUS, data);
      if (failed != 32'd0 && !data[STATUS_BIST_DONE]) begin
        fail($sformatf("BIST_FAIL reads %h while STATUS reads %h", failed, data));
      end
      if (data[STATUS_BIST_DONE]) begin
        break;
      end
    end
    read_reg(ADDR_STATUS, data);
    if (data[STATUS_BIST_PASS] || !data[STATUS_CORE_READY]) begin
      fail($sformatf("STATUS after a failing test reads %h", data));
    end
    check_reg(ADDR_BIST_FAIL, 32'h0200_0008);
    faulty = '0;
    check_readout(6'd5, 2'd1, generation);

    // a write during the core's initialization reaches its copy
    $display("write during core initialization");
    core_reset(16);
    repeat (60) @(posedge cclk);
    write_reg(ADDR_FLOOR, 32'h0000_4321);
    check_reg(ADDR_DROP_COUNT, 32'd0);
    wait_core_ready();
    if (cfg_floor != 23'h004321) begin
      fail("core copy misses a write made during its initialization");
    end

    // fabric held in reset while the core initializes: no credits until the copy arrives
    $display("fabric reset across the core initialization");
    fork
      core_reset(16);
      fabric_reset(150);
    join
    if (mem_ready) begin
      fail("core became ready while the fabric was in reset");
    end
    wait_core_ready();
    if (!core_copy_is(default_seeds, 23'h400, 32'd65536)) begin
      fail("core copy after the fabric reset is not the default set");
    end

    // time from core reset release to ready
    begin
      int cycles;
      core_reset(16);
      cycles = 0;
      while (!mem_ready) begin
        @(posedge cclk);
        cycles++;
      end
      $display("core ready %0d cycles after its reset", cycles);
      if (cycles > 240) begin
        fail("core initialization with its configuration copy too slow");
      end
    end

    // core reset in the middle of a commit
    $display("core reset during commit");
    for (int delay = 0; delay < 24; delay += 2) begin
      seeds_a = random_seeds();
      write_config(seeds_a, 23'(delay + 100), 32'(delay + 7000));
      write_reg(ADDR_CONTROL, 32'd1);
      repeat (delay) @(posedge cclk);
      core_reset(16);
      wait_core_ready();
      wait_status(STATUS_COMMIT_BUSY, 1'b0, 50);
      if (!core_copy_is(seeds_a, 23'(delay + 100), 32'(delay + 7000))) begin
        fail($sformatf("core copy differs from the registers after a reset %0d cycles into a commit", delay));
      end
    end

    // core reset in the middle of a readout
    $display("core reset during readout");
    outcome_old = 0;
    outcome_new = 0;
    for (int delay = 0; delay < 40; delay += 3) begin
      logic [7:0] old_generation;
      logic [31:0] words [4];
      old_generation = generation;
      write_reg(ADDR_SELECT, {22'd0, 2'(delay), 2'd0, 6'(delay)});
      write_reg(ADDR_CONTROL, 32'd4);
      repeat (delay) @(posedge cclk);
      core_reset(16);
      wait_status(STATUS_READOUT_DONE, 1'b1, 300);
      for (int w = 0; w < 4; w++) begin
        read_reg(ADDR_DATA + 12'(4 * w), words[w]);
      end
      if ({words[3], words[2], words[1], words[0]} == way_pattern(old_generation, 6'(delay), 2'(delay))) begin
        outcome_old++;
      end else if ({words[3], words[2], words[1], words[0]} == way_pattern(generation, 6'(delay), 2'(delay))) begin
        outcome_new++;
      end else begin
        fail($sformatf("readout after a core reset %0d cycles in reads %h %h %h %h", delay,
                       words[3], words[2], words[1], words[0]));
      end
      wait_core_ready();
    end
    $display("core reset during readout: %0d before the reset, %0d after", outcome_old, outcome_new);

    // fabric reset in the middle of a commit
    $display("fabric reset during commit");
    outcome_old = 0;
    outcome_new = 0;
    seeds_b = cfg_seed;
    for (int delay = 0; delay < 30; delay++) begin
      logic [22:0] old_floor;
      logic [31:0] old_epoch;
      old_floor = cfg_floor;
      old_epoch = cfg_epoch_len;
      seeds_a = random_seeds();
      write_config(seeds_a, 23'($urandom), $urandom);
      ready_dropped = 1'b0;
      write_reg(ADDR_CONTROL, 32'd1);
      repeat (delay / 2) @(posedge fclk);
      fabric_reset(4 + delay % 3);
      check_reg(ADDR_ID, ID_VALUE);
      repeat (30) @(posedge fclk);
      if (core_copy_is(seeds_b, old_floor, old_epoch)) begin
        outcome_old++;
        if (commit_open) begin
          fail("a commit request open at the fabric reset did not complete");
        end
      end else if (core_copy_is(seeds_a, floor_image, epoch_image)) begin
        outcome_new++;
        seeds_b = seeds_a;
      end else begin
        fail($sformatf("core copy mixed after a fabric reset %0d cycles into a commit", delay / 2));
        seeds_b = cfg_seed;
      end
      if (ready_dropped) begin
        fail("fabric reset disturbed the core");
      end
      check_fabric_config(default_seeds, 23'h400, 32'd65536);
    end
    $display("fabric reset during commit: %0d kept the old copy, %0d took the new one", outcome_old, outcome_new);
    if (outcome_old == 0 || outcome_new == 0) begin
      fail("fabric reset sweep did not reach both outcomes");
    end

    // fabric reset during a counter fetch and during a readout
    $display("fabric reset during counter read and readout");
    for (int delay = 0; delay < 12; delay++) begin
      fork
        ahb_access(1'b0, ADDR_DROP_COUNT, 3'd2, 32'd0);
        begin
          repeat (2 + delay) @(posedge fclk);
          fabric_reset(4);
        end
      join
      ahb_access(1'b0, ADDR_DROP_COUNT, 3'd2, 32'd0);
      before_count = drop_count;
      if (last_error || last_aborted) begin
        fail("counter read after a fabric reset failed");
      end
      if (last_rdata > before_count || last_rdata + 200 < before_count) begin
        fail($sformatf("counter read after a fabric reset returned %0d near %0d", last_rdata, before_count));
      end
      write_reg(ADDR_SELECT, 32'h0000_0105);
      write_reg(ADDR_CONTROL, 32'd4);
      repeat (delay) @(posedge fclk);
      fabric_reset(4);
      read_reg(ADDR_STATUS, data);
      if (data[STATUS_READOUT_DONE]) begin
        fail("READOUT_DONE set after a fabric reset");
      end
      check_readout(6'(delay), 2'(delay), generation);
    end

    // a fabric reset in the first cycle of an ERROR response shows an idle bus from its fall
    $display("fabric reset in an error response");
    for (int delay = 100; delay < FABRIC_PERIOD; delay += 400) begin
      int waits;
      @(negedge fclk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = ADDR_ID;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      @(negedge fclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = 32'd0;
      waits = 0;
      while (!(ahb_hresp && !ahb_hreadyout) && waits < 8) begin
        @(negedge fclk);
        waits++;
      end
      if (waits == 8) begin
        fail("no ERROR response to a write of ID");
      end
      @(posedge fclk);
      #(delay);
      frst = 1'b1;
      #1;
      if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("HREADYOUT %0d HRESP %0d right after HRESETn fell", ahb_hreadyout, ahb_hresp));
      end
      repeat (4) begin
        @(posedge fclk);
        if (!ahb_hreadyout || ahb_hresp) begin
          fail($sformatf("HREADYOUT %0d HRESP %0d at an edge in fabric reset", ahb_hreadyout, ahb_hresp));
        end
      end
      #10;
      frst = 1'b0;
    end
    check_reg(ADDR_ID, ID_VALUE);

    // counter reads that start as a core reset begins complete without waiting for the core
    $display("counter read at the start of a core reset");
    for (int delay = 0; delay < 8; delay++) begin
      fork
        core_reset(200);
        begin
          repeat (delay) @(posedge fclk);
          ahb_access(1'b0, ADDR_DROP_COUNT, 3'd2, 32'd0);
          if (last_error || last_aborted) begin
            fail($sformatf("counter read %0d fabric cycles into a core reset failed", delay));
          end
        end
      join
      wait_core_ready();
    end

    // a memory test start that meets a core reset never keeps back the initial credits
    $display("memory test start at the start of a core reset");
    for (int delay = 0; delay < 4; delay++) begin
      int starts;
      starts = credit_starts;
      fork
        core_reset(16);
        begin
          repeat (delay) @(posedge fclk);
          ahb_access(1'b1, ADDR_CONTROL, 3'd2, 32'd2);
        end
      join
      wait_core_ready();
      wait_status(STATUS_BIST_BUSY, 1'b0, 2000);
      if (credit_starts != starts + 1) begin
        fail($sformatf("%0d initial credit starts after a core reset with BIST_START %0d cycles in",
                       credit_starts - starts, delay));
      end
    end

    // a fabric reset leaves the result of a failing memory test readable
    $display("fabric reset after a failing memory test");
    faulty = 26'h000_0100;
    write_reg(ADDR_CONTROL, 32'd2);
    wait_status(STATUS_BIST_DONE, 1'b1, 2000);
    faulty = '0;
    fabric_reset(4);
    read_reg(ADDR_STATUS, data);
    if (!data[STATUS_BIST_DONE] || data[STATUS_BIST_PASS]) begin
      fail($sformatf("STATUS after a failing test and a fabric reset reads %h", data));
    end
    check_reg(ADDR_BIST_FAIL, 32'h0000_0100);

    // the unit gates close once everything settles
    check_reg(ADDR_ID, ID_VALUE);
    repeat (4) @(posedge fclk);
    if (mbist.gate_enable || regs.gate_enable) begin
      fail("unit clock gate open while idle");
    end

    if (errors == 0) begin
      $display("PASS hhd_regs_tb");
    end else begin
      $display("FAIL hhd_regs_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL hhd_regs_tb: time-out");
    $finish;
  end

endmodule

// Reset control, AHB-Lite master and register access

// Core reset control
bit core_released_once;

task automatic core_reset_assert();
  rst_core_n = 1'b0;
  sb.note_core_reset();
endtask

task automatic core_reset_release();
  rst_core_n = 1'b1;
  core_released_once = 1;
  sb.note_core_release();
endtask

// Credits and rpt_valid go low with rst_core_n. They are sampled shortly after the fall and at
// every rising edge of clk_core while the reset is held, and each fall gives at most one error.
bit reset_high_at_fall [PIPES + 1];
string reset_high_edges [PIPES + 1];

always @(negedge rst_core_n) begin
  if (core_released_once) begin
    check_reset_outputs();
  end
end

function automatic logic [PIPES:0] reset_outputs_high();
  logic [PIPES:0] high;

  for (int pipe = 0; pipe < PIPES; pipe++) begin
    high[pipe] = dig_credit[pipe] !== 1'b0;
  end
  high[PIPES] = rpt_valid !== 1'b0;
  return high;
endfunction

task automatic check_reset_outputs();
  logic [PIPES:0] high;
  string found;
  string text;
  int fall_cycle;
  int edges;

  fall_cycle = sb.cycle + (clk_core ? 1 : 0);
  #(core_period_ns * 0.05);
  high = reset_outputs_high();
  foreach (reset_high_edges[n]) begin
    reset_high_at_fall[n] = high[n];
    reset_high_edges[n] = "";
  end
  edges = 0;
  while (!rst_core_n) begin
    @(posedge clk_core or posedge rst_core_n);
    if (!rst_core_n) begin
      edges++;
      high = reset_outputs_high();
      foreach (reset_high_edges[n]) begin
        if (high[n]) begin
          reset_high_edges[n] = {reset_high_edges[n], (reset_high_edges[n] == "") ? "" : ", ", $sformatf("%0d", edges)};
        end
      end
    end
  end

  // One line for every output that was high
  found = "";
  foreach (reset_high_edges[n]) begin
    if (reset_high_at_fall[n] || reset_high_edges[n] != "") begin
      text = (n < PIPES) ? $sformatf("dig%0d_credit", n) : "rpt_valid";
      if (reset_high_at_fall[n]) begin
        text = {text, " right after the fall"};
      end
      if (reset_high_edges[n] != "") begin
        text = {text, reset_high_at_fall[n] ? " and" : "", " at rising edges ", reset_high_edges[n]};
      end
      found = {found, (found == "") ? "" : "; ", text};
    end
  end
  if (found != "") begin
    sb.error($sformatf("outputs high while rst_core_n was low (fell in core cycle %0d, test_mode %b): %s", fall_cycle,
                       test_mode, found));
  end
endtask

task automatic wait_cycles(input int count);
  repeat (count) @(posedge clk_core);
endtask

task automatic wait_until_cycle(input longint target);
  while (sb.cycle < target) begin
    @(posedge clk_core);
  end
endtask

// Send one directed slot and wait until it has left the bench
task automatic send_slot(input logic [PIPES-1:0] mask, input bit grouped);
  int guard;

  sb.slot_mask = mask;
  sb.slot_grouped = grouped;
  sb.slot_request = 1;
  guard = 0;
  while (sb.slot_request) begin
    @(posedge clk_core);
    guard++;
    if (guard > 20000) begin
      sb.error("directed slot found no credits");
      sb.slot_request = 0;
    end
  end
endtask

task automatic send_one(input int pipe, input logic [KEY_W-1:0] key, input int len);
  sb.slot_key[pipe] = key;
  sb.slot_len[pipe] = len;
  send_slot(PIPES'(1) << pipe, 1'b1);
endtask

// Wait until every credit is back and the report stream has been quiet for a while
task automatic wait_quiet(input int quiet);
  int guard;
  bit settled;

  guard = 0;
  do begin
    @(posedge clk_core);
    guard++;
    settled = !sb.slot_request && sb.cycle - sb.last_event_cycle >= quiet && sb.cycle - sb.slot_sent_cycle >= quiet &&
              sb.cycle - sb.last_ready_low_cycle >= quiet;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (sb.pulses[pipe] != INITIAL_CREDITS + sb.sent[pipe] || sb.track_on[pipe]) begin
        settled = 0;
      end
    end
  end while (!settled && guard < 20000);
  if (!settled) begin
    sb.error($sformatf("block did not settle: credits %0d/%0d/%0d/%0d for %0d/%0d/%0d/%0d digests", sb.pulses[0],
                       sb.pulses[1], sb.pulses[2], sb.pulses[3], sb.sent[0], sb.sent[1], sb.sent[2], sb.sent[3]));
  end
endtask

// Fabric side
int fabric_cycle;
int fabric_reset_cycles;

always @(negedge clk_fabric) begin
  fabric_cycle++;
  if (sb == null) begin
    fabric_reset_cycles = 0;
  end else if (!ahb_hresetn) begin
    fabric_reset_cycles++;
    if (!ahb_hreadyout || ahb_hresp) begin
      sb.error($sformatf("AHB slave not ready with OKAY in fabric cycle %0d of its reset", fabric_reset_cycles));
    end
  end else begin
    fabric_reset_cycles = 0;
  end
end

// The slave shows OKAY and ready from the fall of HRESETn, ahead of the next clk_fabric edge
always @(negedge ahb_hresetn) begin
  if (sb != null) begin
    #0.1;
    if (!ahb_hresetn && (!ahb_hreadyout || ahb_hresp)) begin
      sb.error("AHB slave not ready with OKAY right after HRESETn fell");
    end
  end
end

typedef struct {
  bit write;
  logic [11:0] address;
  logic [2:0] size;
  logic [31:0] wdata;
  logic [31:0] rdata;
  bit failed;
  int waits;
} transfer_t;

transfer_t transfers[$];
bit ahb_busy;
bit ahb_start_now;
bit ahb_pipelined;

// Run the queued transfers; address and data phases overlap when pipelined
task automatic ahb_execute();
  int address_slot;
  int data_slot;
  int next;
  int guard;
  bit error_first;
  bit data_pending;
  logic [31:0] data_next;

  address_slot = -1;
  data_slot = -1;
  next = 0;
  guard = 0;
  error_first = 0;
  data_pending = 0;
  while (next < transfers.size() || address_slot >= 0 || data_slot >= 0) begin
    if (ahb_start_now) begin
      ahb_start_now = 0;
    end else begin
      @(negedge clk_fabric);
    end
    guard++;
    if (guard > 400) begin
      sb.error("AHB transfer never completed");
      break;
    end
    if (data_pending) begin
      ahb_hwdata = data_next;
      data_pending = 0;
    end

    // Data phase response of this cycle
    if (data_slot >= 0) begin
      if (ahb_hresp && !ahb_hreadyout) begin
        if (error_first) begin
          sb.error("AHB ERROR response longer than two cycles");
        end
        error_first = 1;
      end else if (ahb_hreadyout) begin
        if (ahb_hresp && !error_first) begin
          sb.error($sformatf("AHB ERROR response to %h without its first cycle", transfers[data_slot].address));
        end
        if (!ahb_hresp && error_first) begin
          sb.error($sformatf("AHB ERROR response to %h ended with OKAY", transfers[data_slot].address));
        end
        transfers[data_slot].rdata = ahb_hrdata;
        transfers[data_slot].failed = ahb_hresp;
        error_first = 0;
        if (transfers[data_slot].waits > wait_limit(transfers[data_slot])) begin
          sb.error($sformatf("AHB access to %h took %0d wait states", transfers[data_slot].address,
                             transfers[data_slot].waits));
        end
      end else begin
        if (error_first) begin
          sb.error("AHB ERROR response broken by a wait state");
        end
        transfers[data_slot].waits++;
      end
    end else if (!ahb_hreadyout) begin
      sb.error("AHB slave inserted a wait state with no transfer in its data phase");
    end

    // Address phase for the next edge
    if (address_slot < 0) begin
      if (next < transfers.size() && (ahb_pipelined || data_slot < 0)) begin
        address_slot = next;
        next++;
        ahb_hsel = 1'b1;
        ahb_haddr = transfers[address_slot].address;
        ahb_htrans = 2'b10;
        ahb_hwrite = transfers[address_slot].write;
        ahb_hsize = transfers[address_slot].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
    end
    if (ahb_hreadyout) begin
      data_slot = address_slot;
      if (address_slot >= 0) begin
        data_next = transfers[address_slot].wdata;
        data_pending = 1;
      end
      address_slot = -1;
    end
  end
  ahb_hsel = 1'b0;
  ahb_htrans = 2'b00;
  ahb_hwrite = 1'b0;
endtask

// Reads of the core's counters may wait longer while the value is fetched
function automatic int wait_limit(input transfer_t transfer);
  if (!transfer.write && (transfer.address == REG_DROP_COUNT || transfer.address == REG_EPOCH_COUNT)) begin
    return 16;
  end
  return 4;
endfunction

// One process runs the bus; callers queue transfers and wait
bit ahb_go;
bit ahb_finished;

initial begin
  ahb_go = 0;
  ahb_finished = 0;
  forever begin
    wait (ahb_go);
    ahb_execute();
    ahb_go = 0;
    ahb_finished = 1;
  end
end

task automatic ahb_run();
  ahb_finished = 0;
  ahb_go = 1;
  wait (ahb_finished);
endtask

task automatic ahb_lock();
  while (ahb_busy) begin
    @(negedge clk_fabric);
  end
  ahb_busy = 1;
endtask

task automatic ahb_unlock();
  ahb_busy = 0;
endtask

function automatic transfer_t make_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                                            input logic [31:0] wdata);
  transfer_t transfer;

  transfer.write = write;
  transfer.address = address;
  transfer.size = size;
  transfer.wdata = wdata;
  transfer.rdata = '0;
  transfer.failed = 0;
  transfer.waits = 0;
  return transfer;
endfunction

task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit failed);
  ahb_lock();
  transfers.delete();
  transfers.push_back(make_transfer(write, address, size, wdata));
  ahb_pipelined = 0;
  ahb_run();
  rdata = transfers[0].rdata;
  failed = transfers[0].failed;
  ahb_unlock();
endtask

task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
  bit failed;

  ahb_access(1'b0, address, 3'd2, '0, data, failed);
  if (failed) begin
    sb.error($sformatf("AHB read of %h gave an ERROR response", address));
  end
endtask

task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] ignored;
  bit failed;

  ahb_access(1'b1, address, 3'd2, data, ignored, failed);
  if (failed) begin
    sb.error($sformatf("AHB write of %h gave an ERROR response", address));
  end
endtask

task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
  logic [31:0] data;

  reg_read(address, data);
  if (data !== expected) begin
    sb.error($sformatf("%s reads %h, expected %h", name, data, expected));
  end
endtask

task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string name);
  logic [31:0] data;
  bit failed;

  ahb_access(write, address, size, 32'hA5A5_5A5A, data, failed);
  if (!failed) begin
    sb.error($sformatf("%s: %s of %h with size %0d was not refused", name, write ? "write" : "read", address, size));
  end
endtask

// Configuration registers
task automatic set_floor(input int value);
  reg_write(REG_FLOOR, value);
  sb.fabric_floor = value & EST_MAX;
endtask

task automatic set_epoch_length(input longint value);
  reg_write(REG_EPOCH_LENGTH, 32'(value));
  sb.fabric_epoch_length = value;
endtask

task automatic set_seed(input int row, input logic [KEY_W-1:0] value);
  for (int word = 0; word < 4; word++) begin
    reg_write(REG_SEED + 12'(16 * row + 4 * word), (word == 3) ? {24'd0, value[103:96]} : value[32*word +: 32]);
  end
  sb.fabric_seed[row] = value;
endtask

task automatic read_status(output logic [31:0] status);
  reg_read(REG_STATUS, status);
endtask

// Copy the fabric registers to the core and wait until the copy is done
task automatic commit_config();
  reg_write(REG_CONTROL, 32'h1 << CONTROL_COMMIT);
  wait_commit();
endtask

task automatic wait_commit();
  logic [31:0] status;
  int polls;

  polls = 0;
  do begin
    read_status(status);
    polls++;
  end while (status[STATUS_COMMIT_BUSY] && polls < 100);
  if (status[STATUS_COMMIT_BUSY]) begin
    sb.error("COMMIT_BUSY never cleared");
  end
  for (int row = 0; row < ROWS; row++) begin
    sb.core_seed[row] = sb.fabric_seed[row];
  end
  sb.core_floor = sb.fabric_floor;
  sb.core_epoch_length = sb.fabric_epoch_length;
endtask

task automatic readout(input int set, input int way, output logic [127:0] value);
  logic [31:0] status;
  logic [31:0] word;
  int polls;

  reg_write(REG_READOUT_SELECT, {22'd0, 2'(way), 2'd0, 6'(set)});
  sb.fabric_select = (way << 8) | set;
  reg_write(REG_CONTROL, 32'h1 << CONTROL_READOUT_START);
  polls = 0;
  do begin
    read_status(status);
    polls++;
  end while (!status[STATUS_READOUT_DONE] && polls < 100);
  if (!status[STATUS_READOUT_DONE]) begin
    sb.error($sformatf("readout of set %0d way %0d never completed", set, way));
  end
  for (int n = 0; n < 4; n++) begin
    reg_read(REG_READOUT_DATA + 12'(4 * n), word);
    value[32*n +: 32] = word;
  end
endtask

// Compare one way with the model
task automatic check_way(input int set, input int way);
  logic [127:0] value;
  logic [127:0] wanted;

  sb.ensure_expected();
  if (sb.choice_active || sb.expected_events.size() > 0) begin
    sb.error("bench: readout while report events are still expected");
  end
  readout(set, way, value);
  if (sb.way_current(set, way)) begin
    wanted = {1'(sb.epoch_bit_of(sb.table_epoch)), 23'(sb.table_est[set][way]), sb.table_key[set][way]};
    if (value !== wanted) begin
      sb.error($sformatf("set %0d way %0d reads %h, expected %h", set, way, value, wanted));
    end
  end else if (value != 0) begin
    sb.error($sformatf("set %0d way %0d reads %h, expected an empty way, which reads 0", set, way, value));
  end
endtask

task automatic check_set(input int set);
  for (int way = 0; way < WAYS; way++) begin
    check_way(set, way);
  end
endtask

// Read DROP_COUNT and compare its growth with the candidates that found no place
task automatic check_drops();
  logic [31:0] value;
  int growth;

  sb.track_close(sb.model_epoch);
  reg_read(REG_DROP_COUNT, value);
  growth = int'(value) - sb.drop_count_seen;
  if (growth < sb.account_must_drop || growth > sb.account_possible) begin
    sb.error($sformatf("DROP_COUNT grew by %0d, the candidates allow %0d to %0d", growth, sb.account_must_drop,
                       sb.account_possible));
  end
  $display("core cycle %0d: DROP_COUNT %0d (grew by %0d, allowed %0d to %0d)", sb.cycle, value, growth,
           sb.account_must_drop, sb.account_possible);
  sb.drop_count_seen = int'(value);
  sb.account_must_drop = 0;
  sb.account_possible = 0;
endtask

// Wait until every sender holds its eight credits again, at most a number of cycles
task automatic wait_credits_home(input int limit, output bit home);
  int guard;

  guard = 0;
  do begin
    @(posedge clk_core);
    guard++;
    home = 1;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (sb.pulses[pipe] != INITIAL_CREDITS + sb.sent[pipe]) begin
        home = 0;
      end
    end
  end while (!home && guard < limit);
endtask

// Read DROP_COUNT where no candidate may have been dropped
task automatic expect_no_drops(input string step);
  logic [31:0] value;

  sb.track_close(sb.model_epoch);
  reg_read(REG_DROP_COUNT, value);
  if (int'(value) != sb.drop_count_seen) begin
    sb.error($sformatf("%s: DROP_COUNT grew by %0d, expected no drop", step, int'(value) - sb.drop_count_seen));
  end
  $display("core cycle %0d: DROP_COUNT %0d after %s", sb.cycle, value, step);
  sb.drop_count_seen = int'(value);
  sb.account_must_drop = 0;
  sb.account_possible = 0;
endtask

// Settle the block and check that every expected event arrived
task automatic drain();
  for (int pipe = 0; pipe < PIPES; pipe++) begin
    sb.track_on[pipe] = 0;
  end
  wait_quiet(64);
  sb.ensure_expected();
  if (sb.choice_active) begin
    if (!sb.settle_choice()) begin
      sb.error("events of a directed slot are missing");
      sb.choice_active = 0;
    end
    sb.ensure_expected();
  end
  if (sb.expected_events.size() > 0) begin
    sb.error($sformatf("%0d expected report events are missing, first %s", sb.expected_events.size(),
                       event_text(sb.expected_events[0])));
    sb.expected_events.delete();
  end
  if (sb.groups.size() > 0) begin
    sb.error($sformatf("%0d directed slots wait for an epoch event that never came", sb.groups.size()));
    sb.groups.delete();
  end
  if (sb.pending_evict_set >= 0) begin
    sb.error("an evict event was never followed by its admit");
    sb.pending_evict_set = -1;
  end
  check_drops();
endtask

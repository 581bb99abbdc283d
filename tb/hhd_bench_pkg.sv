// Testbench reference model

`timescale 1ns/1ps

package hhd_bench_pkg;

  import hhd_pkg::*;

  // Sketch rows of the design as built (the top's default)
  localparam int ROWS = 2;

  localparam int COUNTERS = BANKS * 256;
  localparam int SETS = 1 << SET_W;
  localparam longint unsigned COUNT_MAX = 64'h7FFF_FFFF;
  localparam int unsigned EST_MAX = (1 << EST_W) - 1;
  localparam int INITIAL_CREDITS = 8;

  // Epoch count carried by the epoch event after an initialization
  localparam int INIT_EPOCH_COUNT = 0;

  // Latency of an idle block in cycles: port cycle to way write, way write to the report stream
  localparam int PORT_TO_WAY_WRITE = 12;
  localparam int WAY_WRITE_TO_REPORT = 2;

  // Further delay that the sweeps after an epoch change may add
  localparam int SWEEP_DELAY_MAX = 4;

  // BIST macro numbers
  localparam int BIST_MACROS = 26;

  // Report ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Rules for summing a counter over digests
  localparam int SUM_EXACT = 0;
  localparam int SUM_LOWER = 1;
  localparam int SUM_UPPER = 2;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FLOOR = 12'h00C;
  localparam logic [11:0] REG_EPOCH_LENGTH = 12'h010;
  localparam logic [11:0] REG_DROP_COUNT = 12'h014;
  localparam logic [11:0] REG_EPOCH_COUNT = 12'h018;
  localparam logic [11:0] REG_READOUT_SELECT = 12'h01C;
  localparam logic [11:0] REG_READOUT_DATA = 12'h020;
  localparam logic [11:0] REG_BIST_FAIL = 12'h030;
  localparam logic [11:0] REG_RESERVED = 12'h034;
  localparam logic [11:0] REG_SEED = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4848_4403;
  localparam logic [31:0] FLOOR_RESET = 32'h0000_0400;
  localparam logic [31:0] EPOCH_LENGTH_RESET = 32'd65536;
  localparam int EPOCH_LENGTH_MIN = 4096;

  // Control and status bits
  localparam int CONTROL_COMMIT = 0;
  localparam int CONTROL_BIST_START = 1;
  localparam int CONTROL_READOUT_START = 2;
  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_COMMIT_BUSY = 1;
  localparam int STATUS_READOUT_DONE = 2;
  localparam int STATUS_BIST_BUSY = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_PASS = 5;
  localparam int STATUS_EPOCH_BIT = 6;

  // PRESENT S-box, index 0 first
  localparam logic [3:0] SBOX [16] = '{
    4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
    4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2
  };

  localparam int ROTATION [4] = '{0, 27, 53, 79};

  // Seeded row hash, 22 bits for row 0 and 16 bits for the others
  function automatic logic [21:0] row_hash(input logic [KEY_W-1:0] key, input logic [KEY_W-1:0] seed,
                                           input int row);
    logic [KEY_W-1:0] mixed;
    logic [KEY_W-1:0] substituted;
    logic [KEY_W-1:0] rotated;
    logic [KEY_W-1:0] chunk;
    logic [21:0] folded;
    int width;
    int rotation;

    mixed = key ^ seed;
    for (int n = 0; n < KEY_W / 4; n++) begin
      substituted[4*n +: 4] = SBOX[mixed[4*n +: 4]];
    end

    rotation = ROTATION[row];
    if (rotation == 0) begin
      rotated = substituted;
    end else begin
      rotated = (substituted << rotation) | (substituted >> (KEY_W - rotation));
    end

    width = (row == 0) ? 22 : 16;
    folded = '0;
    chunk = rotated;
    for (int base = 0; base < KEY_W; base += width) begin
      if (width == 22) begin
        folded ^= chunk[21:0];
      end else begin
        folded ^= {6'd0, chunk[15:0]};
      end
      chunk = chunk >> width;
    end
    return folded;
  endfunction

  // Bank and counter of a key in one row, as bank * 256 + counter
  function automatic int row_counter(input logic [KEY_W-1:0] key, input logic [KEY_W-1:0] seed, input int row);
    logic [21:0] hash;
    int bank;

    hash = row_hash(key, seed, row);
    bank = (int'(hash[15:8]) * 6) >> 8;
    return bank * 256 + int'(hash[7:0]);
  endfunction

  function automatic int table_set(input logic [KEY_W-1:0] key, input logic [KEY_W-1:0] seed);
    logic [21:0] hash;

    hash = row_hash(key, seed, 0);
    return int'(hash[21:16]);
  endfunction

  // Estimate of a counter value: saturate to 31 bits, 64-byte units, saturate to 23 bits
  function automatic int unsigned estimate_of(input longint unsigned count);
    longint unsigned value;

    value = (count > COUNT_MAX) ? COUNT_MAX : count;
    value = value >> 6;
    return (value > EST_MAX) ? EST_MAX : int'(value);
  endfunction

  function automatic logic [KEY_W-1:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] make_event(input bit admit, input int unsigned estimate,
                                              input logic [KEY_W-1:0] key);
    return {admit, estimate[EST_W-1:0], key};
  endfunction

  function automatic string event_text(input logic [127:0] data);
    if (!data[127] && data[126:104] == 0) begin
      return $sformatf("epoch %0d", data[31:0]);
    end
    return $sformatf("%s est %0d key %h", data[127] ? "admit" : "evict", data[126:104], data[103:0]);
  endfunction

  `include "hhd_scoreboard.svh"

endpackage

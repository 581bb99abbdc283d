// Macro accesses against wrapper requests, cycle by cycle

`timescale 1ns/1ps

// Every signal is sampled at the falling core edge, half a cycle away from any register
// update, so the checks do not race the cell models. A pulse of a macro clock pin is
// judged at the falling edge after it, against the enables sampled half a cycle before it.
module hhd_check_bank_cycles #(
  parameter string NAME = ""
) (
  input logic core_clk,
  input logic counting,
  input logic wrapper_clk,
  input logic rclk,
  input logic wclk,
  input logic ren,
  input logic wen,
  input logic read_issued,
  input logic write_issued,
  input logic test_read,
  input logic test_write
);

  logic read_pulse;
  logic write_pulse;
  logic wrapper_pulse;
  logic ren_q;
  logic wen_q;
  logic write_issued_q;
  logic test_read_q;
  logic test_write_q;
  logic read_request;
  logic write_request;
  longint cycle;
  longint reads;
  longint writes;
  longint unrequested_reads;
  longint unrequested_writes;
  longint read_pulses;
  longint write_pulses;
  longint idle_read_pulses;
  longint idle_write_pulses;
  longint wrapper_pulses;
  longint read_gaps;
  longint write_gaps;
  longint unknown;
  longint first_miss;

  initial begin
    read_pulse = 1'b0;
    write_pulse = 1'b0;
    wrapper_pulse = 1'b0;
    {ren_q, wen_q, write_issued_q, test_read_q, test_write_q} = '0;
    cycle = 0;
    {reads, writes, unrequested_reads, unrequested_writes} = '0;
    {read_pulses, write_pulses, idle_read_pulses, idle_write_pulses} = '0;
    {wrapper_pulses, read_gaps, write_gaps, unknown} = '0;
    first_miss = -1;
  end

  // note each clock pulse
  always @(posedge rclk) read_pulse = 1'b1;
  always @(posedge wclk) write_pulse = 1'b1;
  always @(posedge wrapper_clk) wrapper_pulse = 1'b1;

  // judge the edge just passed
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (counting) begin
      // A read shows one cycle later in the read stage, a write in the add stage of that cycle.
      read_request = (read_issued === 1'b1) || (test_read_q === 1'b1);
      write_request = (write_issued_q === 1'b1) || (test_write_q === 1'b1);
      if (wrapper_pulse) begin
        wrapper_pulses = wrapper_pulses + 1;
        read_gaps = read_gaps + !read_pulse;
        write_gaps = write_gaps + !write_pulse;
      end
      if (read_pulse) begin
        read_pulses = read_pulses + 1;
        idle_read_pulses = idle_read_pulses + !read_request;
        if (ren_q === 1'b1) begin
          reads = reads + 1;
          if (!read_request) begin
            unrequested_reads = unrequested_reads + 1;
            if (first_miss < 0) first_miss = cycle;
          end
        end else if (ren_q !== 1'b0) begin
          unknown = unknown + 1;
        end
      end
      if (write_pulse) begin
        write_pulses = write_pulses + 1;
        idle_write_pulses = idle_write_pulses + !write_request;
        if (wen_q === 1'b1) begin
          writes = writes + 1;
          if (!write_request) begin
            unrequested_writes = unrequested_writes + 1;
            if (first_miss < 0) first_miss = cycle;
          end
        end else if (wen_q !== 1'b0) begin
          unknown = unknown + 1;
        end
      end
    end
    read_pulse = 1'b0;
    write_pulse = 1'b0;
    wrapper_pulse = 1'b0;
    ren_q = ren;
    wen_q = wen;
    write_issued_q = write_issued;
    test_read_q = test_read;
    test_write_q = test_write;
  end

  final begin
    hhd_check_cycle_record($sformatf("C bank %s %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", NAME,
                                     reads, unrequested_reads, writes, unrequested_writes, read_pulses,
                                     idle_read_pulses, write_pulses, idle_write_pulses, wrapper_pulses,
                                     read_gaps, write_gaps, unknown, first_miss));
  end

endmodule

module hhd_check_table_cycles #(
  parameter string NAME = "",
  parameter int INDEX = 0,
  parameter logic [1:0] READOUT = 2'd2
) (
  input logic       core_clk,
  input logic       counting,
  input logic       wrapper_clk,
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic       issued,
  input logic [1:0] issued_op,
  input logic       issued_way,
  input logic       writing,
  input logic       test_active,
  input logic       test_read,
  input logic       test_write,
  input logic       test_high
);

  logic pulse;
  logic wrapper_pulse;
  logic ce_q;
  logic we_q;
  logic writing_q;
  logic test_q;
  logic read_request;
  logic write_request;
  longint cycle;
  longint reads;
  longint writes;
  longint unrequested_reads;
  longint unrequested_writes;
  longint pulses;
  longint idle_pulses;
  longint wrapper_pulses;
  longint gaps;
  longint unknown;
  longint first_miss;

  initial begin
    pulse = 1'b0;
    wrapper_pulse = 1'b0;
    {ce_q, we_q, writing_q, test_q} = '0;
    cycle = 0;
    {reads, writes, unrequested_reads, unrequested_writes, pulses, idle_pulses} = '0;
    {wrapper_pulses, gaps, unknown} = '0;
    first_miss = -1;
  end

  always @(posedge clk) pulse = 1'b1;
  always @(posedge wrapper_clk) wrapper_pulse = 1'b1;

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (counting) begin
      // An issue shows one cycle later in the read stage, which names the way of a readout;
      // a write is the update held in the write stage of that cycle.
      read_request = (test_q === 1'b1) ||
                     (issued === 1'b1 && (issued_op !== READOUT || issued_way === 1'(INDEX)));
      write_request = (test_q === 1'b1) || (writing_q === 1'b1);
      if (wrapper_pulse) begin
        wrapper_pulses = wrapper_pulses + 1;
        gaps = gaps + !pulse;
      end
      if (pulse) begin
        pulses = pulses + 1;
        idle_pulses = idle_pulses + !(read_request || write_request);
        if (ce_q === 1'b1 && we_q === 1'b1) begin
          writes = writes + 1;
          if (!write_request) begin
            unrequested_writes = unrequested_writes + 1;
            if (first_miss < 0) first_miss = cycle;
          end
        end else if (ce_q === 1'b1 && we_q === 1'b0) begin
          reads = reads + 1;
          if (!read_request) begin
            unrequested_reads = unrequested_reads + 1;
            if (first_miss < 0) first_miss = cycle;
          end
        end else if (ce_q !== 1'b0) begin
          unknown = unknown + 1;
        end
      end
    end
    pulse = 1'b0;
    wrapper_pulse = 1'b0;
    ce_q = ce;
    we_q = we;
    writing_q = writing;
    test_q = test_active && (test_read || test_write) && !test_high;
  end

  final begin
    hhd_check_cycle_record($sformatf("C table %s %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", NAME, reads,
                                     unrequested_reads, writes, unrequested_writes, pulses, idle_pulses,
                                     wrapper_pulses, gaps, unknown, first_miss));
  end

endmodule

// Append one line to the file named by +cycle_trace=FILE
function automatic void hhd_check_cycle_record(string line);
  string path;
  int handle;

  if (!$value$plusargs("cycle_trace=%s", path)) begin
    return;
  end
  handle = $fopen(path, "a");
  if (handle == 0) begin
    $display("ERROR: cannot write the cycle trace %s", path);
    return;
  end
  $fwrite(handle, "%s\n", line);
  $fclose(handle);
endfunction

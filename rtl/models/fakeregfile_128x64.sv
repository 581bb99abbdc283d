// Bank macro simulation model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] mem [128];

  // Memory test runs may give this macro a stuck cell with
  // +macro_fault=LIST, where LIST holds macro numbers as BIST_FAIL counts
  // them (bank b of row r is r*6+b). A number followed by @T closes a group,
  // whose macros are faulty from the end of the previous group until T ns.
  // Bit n of word n of macro n then reads 1 for even n and 0 for odd n.
  // Without the plusarg the model is exact.
  int      fault_macro;
  bit      fault_set;
  realtime fault_from;
  realtime fault_until;

  function automatic int index_after(input string path, input string tag);
    for (int i = 0; i + tag.len() <= path.len(); i++) begin
      if (path.substr(i, i + tag.len() - 1) == tag) begin
        return path.substr(i + tag.len(), path.len() - 1).atoi();
      end
    end
    return -1;
  endfunction

  initial begin : fault_setup
    string list;
    string path;
    realtime group_start;
    int value;
    int digits;
    bit in_time;
    bit member;

    fault_set = 0;
    fault_macro = -1;
    if ($value$plusargs("macro_fault=%s", list)) begin
      path = $sformatf("%m");
      if (index_after(path, "g_row[") >= 0 && index_after(path, "banks[") >= 0) begin
        fault_macro = index_after(path, "g_row[") * 6 + index_after(path, "banks[");
      end else begin
        $error("bank macro %s cannot tell its number for +macro_fault", path);
      end

      // read the groups
      group_start = 0;
      value = 0;
      digits = 0;
      in_time = 0;
      member = 0;
      for (int i = 0; i <= list.len(); i++) begin
        byte character;
        character = (i < list.len()) ? list.getc(i) : ",";
        if (character >= "0" && character <= "9") begin
          value = value * 10 + int'(character - "0");
          digits++;
        end else if (character == "@") begin
          if (digits > 0 && value == fault_macro) begin
            member = 1;
          end
          value = 0;
          digits = 0;
          in_time = 1;
        end else begin
          if (in_time) begin
            if (member && !fault_set) begin
              fault_set = 1;
              fault_from = group_start;
              fault_until = realtime'(value);
            end
            group_start = realtime'(value);
            member = 0;
            in_time = 0;
          end else if (digits > 0 && value == fault_macro) begin
            member = 1;
          end
          value = 0;
          digits = 0;
        end
      end
      if (member && !fault_set) begin
        fault_set = 1;
        fault_from = group_start;
        fault_until = 1.0e18;
      end
      if (fault_set) begin
        $display("macro %0d (%s): word %0d bit %0d stuck at %0d from %0.0f ns until %0.0f ns", fault_macro, path,
                 fault_macro, fault_macro, !fault_macro[0], fault_from, fault_until);
      end
    end
  end

  function automatic logic [63:0] stored(input logic [6:0] address);
    logic [63:0] word;

    word = mem[address];
    if (fault_set && int'(address) == fault_macro && $realtime >= fault_from && $realtime < fault_until) begin
      word[fault_macro] = !fault_macro[0];
    end
    return word;
  endfunction

  // read, holding the output while idle
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= stored(raddr_in);
    end
  end

  // Write port with a bit mask. A read at the same edge returns the old word,
  // because both ports update through nonblocking assignments.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule

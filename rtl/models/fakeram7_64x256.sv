// Table macro simulation model

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [255:0] mem [64];

  // Memory test runs may give this macro a stuck cell with
  // +macro_fault=LIST, where LIST holds macro numbers as BIST_FAIL counts
  // them (table macros 24 and 25). A number followed by @T closes a group,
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
      if (index_after(path, "g_ram[") >= 0) begin
        fault_macro = 24 + index_after(path, "g_ram[");
      end else begin
        $error("table macro %s cannot tell its number for +macro_fault", path);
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

  function automatic logic [255:0] stored(input logic [5:0] address);
    logic [255:0] word;

    word = mem[address];
    if (fault_set && int'(address) == fault_macro && $realtime >= fault_from && $realtime < fault_until) begin
      word[fault_macro] = !fault_macro[0];
    end
    return word;
  endfunction

  // write or read one word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= stored(addr_in);
    end
  end

endmodule

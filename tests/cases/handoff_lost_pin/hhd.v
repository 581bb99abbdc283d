module hhd (clk_core,
    rpt_ready,
    VDD,
    VSS,
    rpt_data);
 input clk_core;
 input rpt_ready;
 inout VDD;
 inout VSS;
 output [1:0] rpt_data;

 wire read_enable;

 BUFx2_ASAP7_75t_L input1 (.A(rpt_ready),
    .Y(read_enable),
    .VDD(VDD),
    .VSS(VSS));
 fakeregfile_128x64 \bank.ram.macro  (.rclk(clk_core),
    .ren_in(read_enable),
    .rdata_out({rpt_data[1],
    rpt_data[0]}),
    .VSS(VSS),
    .VDD(VDD));
endmodule

# ECO 1 gates on spare cells
#
# Each line is one gate: name, cell, output, then input pins and their signals. A signal is the
# net on a pin of the base (net:INST/PIN), the net that a cut pin had (old:INST/PIN) or a net of
# the patch (new:NAME). The output drives a new net (new:NAME), takes over a load pin
# (load:INST/PIN) or takes over the net of a driver pin (driver:INST/PIN). An input left out
# stays on the cluster's tie net, so an OAI21 with A2 low or an OAI22 with A2 and B2 low acts as a
# NAND2, and an AOI22 with its inputs joined in pairs acts as a NOR2. That keeps the patch on two
# clusters, which hold one NAND2 and one NOR2 each.
#
# Base nets that the patch reads, from the synthesized register block:
#   regs._2072_/Y   address bits 9 to 6 all zero
#   regs._2074_/Y   address bits 11 and 10 both zero
#   regs._2078_/Y   phase is DECODE
#   regs._2160_/Y   word size and alignment right
#   regs._2176_/Y   no access error (size, alignment, mapped, writable)
#   _2863_/Y        fabric reset (ahb_hresetn inverted)
#   addr_q[n]/QN    address bit n inverted

# address decode
word_high   NAND2x1_ASAP7_75t_L  new:word_high_n  A=net:regs._2072_/Y  B=net:regs._2074_/Y
low_any     OAI21x1_ASAP7_75t_L  new:low_any      A1=net:regs.addr_q[2]$_DFFE_PP_/QN  B=net:regs.addr_q[3]$_DFFE_PP_/QN
mid_any     OAI22x1_ASAP7_75t_L  new:mid_any      A1=net:regs.addr_q[4]$_DFFE_PP_/QN  B1=net:regs.addr_q[5]$_DFFE_PP_/QN

# ID read in the decode phase
id_addr     NOR2x1_ASAP7_75t_L   new:id_addr      A=new:word_high_n  B=new:mid_any
id_decode   NAND2x1_ASAP7_75t_L  new:id_decode_n  A=new:id_addr  B=net:regs._2078_/Y
id_select   OR2x2_ASAP7_75t_L    new:id_select_n  A=new:id_decode_n  B=new:low_any

# Read data bits 0 and 1: the ID's revision goes from 1 to 2. Bit 1 is set only out of reset,
# so the register's synchronous reset stays in its input logic.
read_bit0   AND2x2_ASAP7_75t_L   load:regs.hrdata_q[0]$_DFFE_PP_/D  A=old:regs.hrdata_q[0]$_DFFE_PP_/D  B=new:id_select_n
id_live     NOR2x1_ASAP7_75t_L   new:id_live      A=new:id_select_n  B=net:_2863_/Y
read_bit1   OR2x2_ASAP7_75t_L    load:regs.hrdata_q[1]$_DFFE_PP_/D  A=old:regs.hrdata_q[1]$_DFFE_PP_/D  B=new:id_live

# words 13 to 15 mapped and writable, with the size and alignment of any other word
hole_mid    AOI22x1_ASAP7_75t_L  new:hole_mid     A1=net:regs.addr_q[4]$_DFFE_PP_/QN  A2=net:regs.addr_q[4]$_DFFE_PP_/QN  B1=net:regs.addr_q[5]$_DFFE_PP_/QN  B2=net:regs.addr_q[5]$_DFFE_PP_/QN
hole_word   OAI21x1_ASAP7_75t_L  new:hole_word_n  A1=new:hole_mid  B=new:low_any
hole        AOI22x1_ASAP7_75t_L  new:hole         A1=new:word_high_n  A2=new:word_high_n  B1=new:hole_word_n  B2=new:hole_word_n
access_ok_n AOI21x1_ASAP7_75t_L  new:access_ok_n  A1=new:hole  A2=net:regs._2160_/Y  B=old:regs._2176_/Y
access_ok   INVx2_ASAP7_75t_L    driver:regs._2176_/Y  A=new:access_ok_n

# Deliberate bad input for the SLVT check: 4 of 10 standard cells are SLVT
VERSION 5.8 ;
DESIGN hhd ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 12 ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
- macro_0 fakeregfile_128x64 + FIXED ( 10000 10000 ) N ;
- u0 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
- u1 INVx1_ASAP7_75t_SL + PLACED ( 1500 0 ) N ;
- u2 NAND2xp33_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
- u3 BUFx2_ASAP7_75t_SL + PLACED ( 2500 0 ) N ;
- u4 INVx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
- u5 INVx1_ASAP7_75t_L + PLACED ( 3500 0 ) N ;
- u6 AND2x2_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
- u7 DFFHQNx1_ASAP7_75t_L + PLACED ( 4500 0 ) N ;
- u8 SDFHx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
- u9 ICGx1_ASAP7_75t_L + PLACED ( 5500 0 ) N ;
END COMPONENTS
END DESIGN

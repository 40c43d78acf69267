# Bad input for scripts/hold_buffers.py: a chain of three hold buffers
# between two flops takes about a fifth of the cell area. A third flop,
# named hold[0] as a register of the RTL may be, is no hold buffer.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN too_many_hold_buffers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5400 ) ;
COMPONENTS 6 ;
- launch DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
- capture DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
- hold\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 3240 ) N ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
- hold2 BUFx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
- hold3 BUFx2_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 2700 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1080 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 10000 1080 ) N ;
END PINS
NETS 7 ;
- clk ( PIN clk ) ( launch CLK ) ( capture CLK ) ( hold\[0\] CLK ) ;
- data_in ( PIN data_in ) ( launch D ) ;
- launched ( launch QN ) ( hold1 A ) ( hold\[0\] D ) ;
- delayed1 ( hold1 Y ) ( hold2 A ) ;
- delayed2 ( hold2 Y ) ( hold3 A ) ;
- delayed3 ( hold3 Y ) ( capture D ) ;
- data_out ( PIN data_out ) ( capture QN ) ;
END NETS
END DESIGN

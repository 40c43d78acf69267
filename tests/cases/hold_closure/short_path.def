# Bad input for scripts/hold_corners.py and scripts/hold_risks.py: one
# register feeds the next straight, and the constraints give 60 ps of hold
# uncertainty, so hold misses at every corner and its repair takes a large
# share of the few cells.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN short_path ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- launch DFFHQNx1_ASAP7_75t_L + PLACED ( 1026 1080 ) N ;
- capture DFFHQNx1_ASAP7_75t_L + PLACED ( 2052 1080 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 2700 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1080 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 10000 1080 ) N ;
END PINS
NETS 4 ;
- clk ( PIN clk ) ( launch CLK ) ( capture CLK ) ;
- data_in ( PIN data_in ) ( launch D ) ;
- launched ( launch QN ) ( capture D ) ;
- data_out ( PIN data_out ) ( capture QN ) ;
END NETS
END DESIGN

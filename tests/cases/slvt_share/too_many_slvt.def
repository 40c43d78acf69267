# Bad input for scripts/slvt_share.py: three SLVT cells among ten logic
# cells (30%). Counted with the two taps, the share would be 25% and pass.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN too_many_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
- slow0 INVx1_ASAP7_75t_SL ;
- slow1 INVx1_ASAP7_75t_SL ;
- slow2 BUFx2_ASAP7_75t_SL ;
- cell0 INVx1_ASAP7_75t_L ;
- cell1 INVx1_ASAP7_75t_L ;
- cell2 INVx1_ASAP7_75t_L ;
- cell3 BUFx2_ASAP7_75t_L ;
- cell4 BUFx2_ASAP7_75t_L ;
- cell5 NAND2xp33_ASAP7_75t_L ;
- cell6 NAND2xp33_ASAP7_75t_L ;
- tap0 TAPCELL_ASAP7_75t_L ;
- tap1 TAPCELL_ASAP7_75t_L ;
END COMPONENTS
END DESIGN

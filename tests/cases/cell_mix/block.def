VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 8 ;
- hold1 BUFx2_ASAP7_75t_L ;
- hold2 BUFx2_ASAP7_75t_L ;
- hold3 BUFx2_ASAP7_75t_L ;
- logic1 NAND2x1_ASAP7_75t_SL ;
- logic2 NAND2x1_ASAP7_75t_SL ;
- logic3 INVx1_ASAP7_75t_SL ;
- flop1 SDFHx1_ASAP7_75t_L ;
- tap1 TAPCELL_ASAP7_75t_L ;
END COMPONENTS
END DESIGN

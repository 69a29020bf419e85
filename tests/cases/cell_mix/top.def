VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 4 ;
- u_slice0 tiny_block ;
- u_slice1 tiny_block ;
- hold1 BUFx2_ASAP7_75t_L ;
- station1 SDFHx1_ASAP7_75t_SL ;
END COMPONENTS
END DESIGN

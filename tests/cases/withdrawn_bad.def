# ==============================================================================
# withdrawn_bad.def -- placed store bank with the withdrawn SRAM shape
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN store_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;

COMPONENTS 2 ;
    - u_macro fakeram_256x128 + FIXED ( 5000 5000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 30000 5000 ) N ;
END COMPONENTS

END DESIGN

# ==============================================================================
# withdrawn_good.def -- placed store bank with two 256x64 SRAMs
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN store_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;

COMPONENTS 2 ;
    - u_low fakeram_256x64 + FIXED ( 5000 5000 ) N ;
    - u_high fakeram_256x64 + FIXED ( 5000 50000 ) N ;
END COMPONENTS

END DESIGN

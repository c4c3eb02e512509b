VERSION 5.8 ;
DESIGN leakage_case ;
UNITS DISTANCE MICRONS 4000 ;
COMPONENTS 5 ;
    - u_reg SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - rebuffer1 INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN

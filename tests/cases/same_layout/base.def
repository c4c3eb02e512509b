VERSION 5.8 ;
DESIGN same_layout_case ;
UNITS DISTANCE MICRONS 4000 ;
COMPONENTS 4 ;
    - u_reg SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - u_inv INVx2_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( u_reg QN ) ( u_and A )
      + ROUTED M2 ( 1000 540 ) ( 4500 * ) ;
    - n2 ( u_and Y ) ( u_inv A )
      + ROUTED M2 ( 4800 540 ) ( 6300 * ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN agu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 55080 25920 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1000 BY 92 STEP 54 270 ;
COMPONENTS 6 ;
    - u_desc.u_desc_hi.u_macro fakeram7_128x64 + FIXED ( 540 540 ) N ;
    - u_desc.u_desc_lo.u_macro fakeram7_128x64 + FIXED ( 27260 540 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 50004 540 ) N ;
    - u_walk.count_q SDFHx1_ASAP7_75t_R + PLACED ( 46008 10260 ) N ;
    - _1_ INVx2_ASAP7_75t_R
      + PLACED ( 46008 10530 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 46008 20250 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN agu_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 55080 35100 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1000 BY 126 STEP 54 270 ;
COMPONENTS 5 ;
    - u_tile0 agu_tile + FIXED ( 5540 22560 ) N ;
    - u_tile1 agu_tile + FIXED ( 29540 22560 ) N ;
    - u_tile2 agu_tile + FIXED ( 5540 2560 ) FS ;
    - u_tile3 agu_tile + FIXED ( 29540 2560 ) FS ;
    - u_station0.xin_q SDFHx1_ASAP7_75t_R + PLACED ( 26000 16200 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 352640 226800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 6450 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 84240 N DO 6450 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 224370 N DO 6450 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_slice0 rob_slice + FIXED ( 2160 142560 ) FS ;
    - u_slice1 rob_slice + FIXED ( 186320 142560 ) S ;
    - u_slice2 rob_slice + FIXED ( 2160 2160 ) N ;
    - u_slice3 rob_slice + FIXED ( 186320 2160 ) FN ;
    - u_fifo0.u_sram0.u_macro fakeram_256x64 + FIXED ( 250000 99456 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 84240 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 84240 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 110000 84240 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 164160 82080 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2960 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 79650 N DO 2960 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - g_bank\[0\].u_bank.u_sram.u_macro fakeram7_128x64 + FIXED ( 5000 5000 ) FN ;
    - g_bank\[1\].u_bank.u_sram.u_macro fakeram7_128x64 + FIXED ( 31764 5000 ) N ;
    - g_bank\[2\].u_bank.u_sram.u_macro fakeram7_128x64 + FIXED ( 53528 5000 ) FN ;
    - g_bank\[3\].u_bank.u_sram.u_macro fakeram7_128x64 + FIXED ( 80292 5000 ) N ;
    - g_bank\[4\].u_bank.u_sram.u_macro fakeram7_128x64 + FIXED ( 5000 40000 ) FN ;
    - g_bank\[5\].u_bank.u_sram.u_macro fakeram7_128x64 + FIXED ( 31764 40000 ) N ;
    - g_bank\[6\].u_bank.u_sram.u_macro fakeram7_128x64 + FIXED ( 53528 40000 ) FN ;
    - g_bank\[7\].u_bank.u_sram.u_macro fakeram7_128x64 + FIXED ( 80292 40000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R ;
    - u_inv INVx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN

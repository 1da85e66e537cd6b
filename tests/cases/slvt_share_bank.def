# expect: FAIL hiu_bank:
# A bank with 4 SLVT cells of 10 (40%); the SRAM and the tap are left out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hiu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 149400 118800 ) ;
COMPONENTS 12 ;
    - u_sram0 fakeram_256x128 + FIXED ( 0 0 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 54 0 ) N ;
    - count_0 SDFHx1_ASAP7_75t_SL + PLACED ( 20000 100000 ) N ;
    - count_1 SDFHx1_ASAP7_75t_SL + PLACED ( 21000 100000 ) N ;
    - count_2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 100000 ) N ;
    - add_0 FAx1_ASAP7_75t_SL + PLACED ( 20000 101080 ) FS ;
    - add_1 FAx1_ASAP7_75t_L + PLACED ( 21000 101080 ) FS ;
    - compare_0 XNOR2x1_ASAP7_75t_SL
      + SOURCE TIMING + PLACED ( 22000 101080 ) FS ;
    - compare_1 XNOR2x1_ASAP7_75t_R + PLACED ( 23000 101080 ) FS ;
    - buffer_0 BUFx4f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 24000 101080 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 25000 101080 ) FS ;
    - buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 26000 101080 ) FS ;
END COMPONENTS
END DESIGN

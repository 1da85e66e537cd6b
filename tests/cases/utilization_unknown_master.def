# expect: which no LEF file gives
# Cells and taps take 56.0% of the rows, but one flip-flop is of the SRAM threshold voltage, whose LEF is not read
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hiu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 540 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 810 ) FS ;
    - count_0 SDFHx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - count_1 SDFHx1_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
    - count_2 SDFHx1_ASAP7_75t_L + PLACED ( 2808 0 ) N ;
    - count_3 SDFHx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - count_4 SDFHx1_ASAP7_75t_SRAM + PLACED ( 1458 270 ) FS ;
    - count_5 SDFHx1_ASAP7_75t_R + PLACED ( 108 540 ) N ;
    - count_6 SDFHx1_ASAP7_75t_L + PLACED ( 1458 540 ) N ;
    - count_7 SDFHx1_ASAP7_75t_R + PLACED ( 108 810 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2808 270 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2808 540 ) N ;
    - invert_0 INVx1_ASAP7_75t_R + PLACED ( 3078 270 ) FS ;
    - invert_1 INVx1_ASAP7_75t_R + PLACED ( 3078 540 ) N ;
END COMPONENTS
END DESIGN

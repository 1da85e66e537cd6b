# expect: FAIL channel:
# Column 3 moved 6 um east on a die 6 um wider, so the channel west of them is 12 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hiu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 633600 315360 ) ;
COMPONENTS 10 ;
    - u_bank0 hiu_bank + FIXED ( 6000 6880 ) N ;
    - u_bank1 hiu_bank + FIXED ( 161400 6880 ) N ;
    - u_bank2 hiu_bank + FIXED ( 316800 6880 ) N ;
    - u_bank3 hiu_bank + FIXED ( 478200 6880 ) N ;
    - u_bank4 hiu_bank + FIXED ( 6000 189680 ) FS ;
    - u_bank5 hiu_bank + FIXED ( 161400 189680 ) FS ;
    - u_bank6 hiu_bank + FIXED ( 316800 189680 ) FS ;
    - u_bank7 hiu_bank
      + FIXED ( 478200 189680 ) FS ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 54 0 ) N ;
    - release_valid SDFHx1_ASAP7_75t_R + PLACED ( 424818 158760 ) N ;
END COMPONENTS
END DESIGN

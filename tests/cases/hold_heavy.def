VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 5400 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_first DFFHQNx1_ASAP7_75t_R + PLACED ( 0 5400 ) N ;
    - u_second DFFHQNx1_ASAP7_75t_R + PLACED ( 1500 5400 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3000 5400 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 3500 5400 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 5000 5400 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN notch_rows ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 5400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_first BUFx2_ASAP7_75t_R + PLACED ( 1000 5400 ) N ;
    - u_second BUFx2_ASAP7_75t_R + PLACED ( 2000 5400 ) N ;
END COMPONENTS
END DESIGN

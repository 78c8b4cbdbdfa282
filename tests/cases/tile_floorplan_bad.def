VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 11340 N DO 380 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_inside_notch BUFx2_ASAP7_75t_R + PLACED ( 2000 600 ) N ;
    - u_in_the_l BUFx2_ASAP7_75t_R + PLACED ( 12000 11340 ) N ;
END COMPONENTS
PINS 4 ;
    - mesh_n_rx_valid + NET mesh_n_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 15012 ) N ;
    - mesh_s_tx_valid + NET mesh_s_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 16020 100 ) N ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -100 ) ( 12 100 )
        + FIXED ( 10812 21500 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -5000 -144 ) ( 5000 144 )
        + FIXED ( 5540 3000 ) N ;
END PINS
END DESIGN

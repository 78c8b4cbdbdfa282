VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 11340 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 11340 N DO 380 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 2 ;
    - wire_end_north
      + ROUTED M2 ( 9000 10755 ) ( 11500 * )
      NEW M3 ( 9000 10755 ) ( * 11500 )
      NEW M2 ( 9000 10755 ) VIA23 ;
    - wire_end_east
      + ROUTED M3 ( 10773 9500 ) ( * 11500 )
      NEW M2 ( 10773 9500 ) ( 10845 * )
      NEW M2 ( 10773 9500 ) VIA23 ;
END NETS
END DESIGN

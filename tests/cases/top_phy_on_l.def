VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 525120 294432 ) ;
COMPONENTS 16 ;
    - u_phy_x0_y0 d2d_phy + FIXED ( 21360 21360 ) N ;
    - u_phy_x0_y1 d2d_phy + FIXED ( 21360 150144 ) N ;
    - u_phy_x1_y0 d2d_phy + FIXED ( 150144 21360 ) N ;
    - u_phy_x1_y1 d2d_phy + FIXED ( 150144 150144 ) N ;
    - u_phy_x2_y0 d2d_phy + FIXED ( 278928 21360 ) N ;
    - u_phy_x2_y1 d2d_phy + FIXED ( 308928 150144 ) N ;
    - u_phy_x3_y0 d2d_phy + FIXED ( 407712 21360 ) N ;
    - u_phy_x3_y1 d2d_phy + FIXED ( 407712 150144 ) N ;
    - u_tile_x0_y0 noc_tile + FIXED ( 9984 9984 ) N ;
    - u_tile_x0_y1 noc_tile + FIXED ( 9984 138768 ) N ;
    - u_tile_x1_y0 noc_tile + FIXED ( 138768 9984 ) N ;
    - u_tile_x1_y1 noc_tile + FIXED ( 138768 138768 ) N ;
    - u_tile_x2_y0 noc_tile + FIXED ( 267552 9984 ) N ;
    - u_tile_x2_y1 noc_tile + FIXED ( 267552 138768 ) N ;
    - u_tile_x3_y0 noc_tile + FIXED ( 396336 9984 ) N ;
    - u_tile_x3_y1 noc_tile + FIXED ( 396336 138768 ) N ;
END COMPONENTS
END DESIGN

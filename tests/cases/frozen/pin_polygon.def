VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 2 ;
    - u_ram fakeram7_256x32 + FIXED ( 2000 2000 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 15000 2000 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 1260 144 ) N ;
    - b + NET b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + POLYGON M4 ( -500 -144 ) ( 500 -144 ) ( 500 144 ) ( -500 144 )
        + FIXED ( 3060 144 ) N ;
END PINS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txffe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
COMPONENTS 3 ;
    - u_pll txffe_pll + FIXED ( 40000 30000 ) N ;
    - u_west_drv BUFx2_ASAP7_75t_R + PLACED ( 10000 60000 ) N ;
    - u_east_load BUFx2_ASAP7_75t_R + PLACED ( 100000 60000 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 2 ;
    - VDD + USE POWER ;
    - VSS + USE GROUND ;
END SPECIALNETS
NETS 1 ;
    - across ( u_west_drv Y ) ( u_east_load A ) + USE POWER ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txffe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
COMPONENTS 3 ;
    - u_pll txffe_pll + FIXED ( 40000 30000 ) N ;
    - u_west_drv BUFx2_ASAP7_75t_R + PLACED ( 10000 60000 ) N ;
    - u_east_sink BUFx2_ASAP7_75t_R + PLACED ( 110000 50000 ) N ;
END COMPONENTS
PINS 1 ;
    - cfg_in + NET cfg_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD + USE POWER ;
    - VSS + USE GROUND ;
END SPECIALNETS
NETS 1 ;
    - cfg_in ( PIN cfg_in ) ( u_west_drv A ) ( u_east_sink A ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txffe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
COMPONENTS 8 ;
    - u_pll txffe_pll + FIXED ( 40000 30000 ) N ;
    - u_west_drv BUFx2_ASAP7_75t_R + PLACED ( 10000 60000 ) N ;
    - u_east_load BUFx2_ASAP7_75t_R + PLACED ( 100000 60000 ) FS ;
    - u_east_sink BUFx2_ASAP7_75t_R + PLACED ( 110000 50000 ) N ;
    - u_low_west BUFx2_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_low_east BUFx2_ASAP7_75t_R + PLACED ( 100000 10000 ) N ;
    - u_west_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 80000 ) N ;
    - u_east_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 105000 80000 ) FN ;
END COMPONENTS
PINS 2 ;
    - clk_in + NET clk_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 240 12 )
        + FIXED ( 0 70000 ) N ;
    - cfg_in + NET cfg_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 240 12 )
        + FIXED ( 0 50000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + USE POWER ;
    - VSS + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - across ( u_west_drv Y ) ( u_east_load A ) + USE SIGNAL ;
    - cfg_in ( PIN cfg_in ) ( u_east_sink A ) + USE SIGNAL ;
    - clk_in ( PIN clk_in ) ( u_west_reg CLK ) ( u_east_reg CLK ) + USE SIGNAL ;

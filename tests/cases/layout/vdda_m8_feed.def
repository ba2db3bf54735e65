VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txffe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560520 216810 ) ;
COMPONENTS 1 ;
    - u_pll txffe_pll + FIXED ( 254448 151730 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 2 ;
    - VDDA ( u_pll VDDA ) + USE POWER
      + ROUTED M8 1800 + SHAPE STRIPE ( 230548 171730 ) ( 271448 * )
      NEW M9 1800 + SHAPE STRIPE ( 231448 166730 ) ( * 176730 )
      NEW M8 0 + SHAPE STRIPE ( 230728 171010 ) VIA89 DO 10 BY 10 STEP 160 160 ;
    - VSSA ( u_pll VSSA ) + USE GROUND ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN

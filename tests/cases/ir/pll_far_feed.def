VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txffe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560520 216810 ) ;
COMPONENTS 5 ;
    - u_pair0 txffe_pair + FIXED ( 150000 175730 ) N ;
    - u_pair1 txffe_pair + FIXED ( 172000 175730 ) N ;
    - u_pair2 txffe_pair + FIXED ( 194000 175730 ) N ;
    - u_pair3 txffe_pair + FIXED ( 216000 175730 ) N ;
    - u_pll txffe_pll + FIXED ( 254448 151730 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 148000 181330 ) ( 306448 * )
      NEW M9 1800 + SHAPE STRIPE ( 240448 176330 ) ( * 186330 )
      NEW M8 0 + SHAPE STRIPE ( 239728 180610 ) VIA89 DO 10 BY 9 STEP 160 160 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 148000 186130 ) ( 306448 * )
      NEW M9 1800 + SHAPE STRIPE ( 244448 181130 ) ( * 191130 )
      NEW M8 0 + SHAPE STRIPE ( 243728 185410 ) VIA89 DO 10 BY 9 STEP 160 160 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN

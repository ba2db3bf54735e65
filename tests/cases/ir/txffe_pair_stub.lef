VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO txffe_pair
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 12.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.000 4.800 20.000 6.400 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.000 9.600 20.000 11.200 ;
    END
  END VSS
END txffe_pair

END LIBRARY

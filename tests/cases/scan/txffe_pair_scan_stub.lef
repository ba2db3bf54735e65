VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO txffe_pair
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 114.912 BY 190.080 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 57.000 189.792 57.024 190.080 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.256 189.792 50.280 190.080 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 53.520 189.792 53.544 190.080 ;
    END
  END scan_out[0]
END txffe_pair

END LIBRARY

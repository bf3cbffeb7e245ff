VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tiny
  CLASS BLOCK ;
  SIZE 20 BY 16 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 7.0 0.4 7.024 ;
    END
  END clk
  PIN d
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 8.0 0.4 8.024 ;
    END
  END d
  PIN en[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 9.0 0.4 9.024 ;
    END
  END en[0]
  PIN en[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 10.0 0.4 10.024 ;
    END
  END en[1]
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.6 7.0 20 7.024 ;
    END
  END q
  PIN test_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 11.0 0.4 11.024 ;
    END
  END test_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 9.2 0 10.8 15 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 20 15 ;
  END
END tiny

END LIBRARY

# A block whose output pin lies in its middle, on no edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pin_case
  FOREIGN pin_case 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.004 0 2.028 0.384 ;
    END
  END clk
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.884 0 4.908 0.384 ;
    END
  END d[0]
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.068 5.208 10.092 5.592 ;
    END
  END q
END pin_case

END LIBRARY

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rra_channel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 85.05 BY 88.02 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.968 0 1.992 0.084 ;
    END
  END scan_in[0]
END rra_channel

END LIBRARY

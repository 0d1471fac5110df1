# Macro of the antenna_views cases, hand-written to match make_gds.py (both of its GDS)
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tm__mem
  CLASS BLOCK ;
  SIZE 210 BY 30 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER met3 ;
        RECT 0 10 1 10.3 ;
    END
  END a
  PIN q
    DIRECTION OUTPUT ;
    PORT
      LAYER met4 ;
        RECT 0 20 1 20.3 ;
    END
  END q
END tm__mem

END LIBRARY

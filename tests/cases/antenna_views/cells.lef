# Cells of the antenna_views cases, hand-written to match make_gds.py
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tc__diode
  CLASS CORE ANTENNACELL ;
  SIZE 0.46 BY 2.72 ;
  PIN DIODE
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.250000 ;
    ANTENNADIFFAREA 0.250000 ;
    PORT
      LAYER li1 ;
        RECT 0.1 0.1 0.4 0.4 ;
    END
  END DIODE
END tc__diode

MACRO tc__inv
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.150000 ;
    PORT
      LAYER li1 ;
        RECT 0.3 1.2 0.65 1.6 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.500000 ;
    PORT
      LAYER li1 ;
        RECT 0.05 0.35 0.32 0.62 ;
    END
  END Y
END tc__inv

END LIBRARY

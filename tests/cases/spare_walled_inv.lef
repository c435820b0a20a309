# Inverter whose signal pins are shut in by its own obstructions on Metal1 and Metal2
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO walled_inv_1
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.44 BY 3.78 ;
  SYMMETRY X Y ;
  SITE CoreSite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.35 1.6 0.55 1.8 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.9 1.6 1.1 1.8 ;
    END
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    SHAPE ABUTMENT ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.56 1.44 4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    SHAPE ABUTMENT ;
    PORT
      LAYER Metal1 ;
        RECT 0 -0.22 1.44 0.22 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0.1 0.5 1.34 1.45 ;
      RECT 0.1 1.95 1.34 3.3 ;
      RECT 0.1 1.45 0.2 1.95 ;
      RECT 0.7 1.45 0.75 1.95 ;
      RECT 1.24 1.45 1.34 1.95 ;
    LAYER Metal2 ;
      RECT 0 0 1.44 3.78 ;
  END
END walled_inv_1

END LIBRARY

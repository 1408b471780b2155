# Bad input for scripts/lef_keepout.py (make lef-keepout-fails): an obstruction drawn as a
# polygon, which the script does not split and so must refuse
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hawfinch
  FOREIGN hawfinch 0 0 ;
  CLASS BLOCK ;
  SIZE 1000 BY 800 ;
  PIN clamp_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  100.1 0 100.3 1 ;
    END
  END clamp_en
  OBS
    LAYER Metal1 ;
     POLYGON  0 0 1000 0 1000 800 0 800 ;
  END
END hawfinch
END LIBRARY

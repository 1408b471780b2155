# Bad input for scripts/lef_keepout.py (make lef-keepout-fails): a block of 1000 x 800 um whose
# pin lies in the south-east keep-out of 200 um, so the keep-out cannot be opened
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
        RECT  900.1 0 900.3 1 ;
    END
  END clamp_en
  OBS
    LAYER Metal1 ;
     RECT  0 0 1000 800 ;
  END
END hawfinch
END LIBRARY

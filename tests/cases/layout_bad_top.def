# Top excerpt with a 60 um channel, a cell in the keep-out, four VDD taps, a VSS tap on the east edge and clk_core on the north edge, which both layout checks must reject
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hawfinch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2703360 2252880 ) ;
COMPONENTS 5 ;
    - u_fold2 fold_part + FIXED ( 0 0 ) N ;
    - u_fold3 fold_part + FIXED ( 1198560 0 ) FN ;
    - u_fold0 fold_part + FIXED ( 0 1304100 ) FS ;
    - u_fold1 fold_part + FIXED ( 1168560 1304100 ) S ;
    - u_clamp_keep sg13g2_buf_1 + PLACED ( 2600160 52920 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -15000 0 ) ( 15000 30000 )
        + FIXED ( 300000 2222880 ) N
      + PORT
        + LAYER TopMetal2 ( -15000 0 ) ( 15000 30000 )
        + FIXED ( 800000 2222880 ) N
      + PORT
        + LAYER TopMetal2 ( -15000 0 ) ( 15000 30000 )
        + FIXED ( 1300000 2222880 ) N
      + PORT
        + LAYER TopMetal2 ( -15000 0 ) ( 15000 30000 )
        + FIXED ( 1800000 2222880 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -15000 0 ) ( 15000 30000 )
        + FIXED ( 400000 2222880 ) N
      + PORT
        + LAYER TopMetal2 ( -15000 0 ) ( 15000 30000 )
        + FIXED ( 900000 2222880 ) N
      + PORT
        + LAYER TopMetal2 ( -15000 0 ) ( 15000 30000 )
        + FIXED ( 1400000 2222880 ) N
      + PORT
        + LAYER TopMetal2 ( -15000 0 ) ( 15000 30000 )
        + FIXED ( 1900000 2222880 ) N
      + PORT
        + LAYER TopMetal2 ( 0 -15000 ) ( 30000 15000 )
        + FIXED ( 2673360 1100000 ) N ;
    - VDD_ACQ + NET VDD_ACQ + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -15000 0 ) ( 15000 30000 )
        + FIXED ( 250000 0 ) N
      + PORT
        + LAYER TopMetal2 ( -15000 0 ) ( 15000 30000 )
        + FIXED ( 750000 0 ) N
      + PORT
        + LAYER TopMetal2 ( -15000 0 ) ( 15000 30000 )
        + FIXED ( 1250000 0 ) N
      + PORT
        + LAYER TopMetal2 ( -15000 0 ) ( 15000 30000 )
        + FIXED ( 1750000 0 ) N
      + PORT
        + LAYER TopMetal2 ( -15000 0 ) ( 15000 30000 )
        + FIXED ( 2250000 0 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 1168560 2252380 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD + USE POWER ;
    - VSS + USE GROUND ;
    - VDD_ACQ + USE POWER ;
END SPECIALNETS
NETS 1 ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
END NETS
END DESIGN

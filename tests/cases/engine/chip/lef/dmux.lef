VERSION 5.8 ;
MACRO dmux
  CLASS BLOCK ;
  SIZE 60 BY 40 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 39.9 39.8 40.1 40 ;
    END
  END clk
  OBS
    LAYER M4 ;
      RECT 0 0 60 40 ;
    LAYER M5 ;
      RECT 0 0 60 40 ;
  END
END dmux
END LIBRARY

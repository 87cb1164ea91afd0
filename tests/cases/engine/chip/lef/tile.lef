VERSION 5.8 ;
MACRO tile
  CLASS BLOCK ;
  SIZE 80 BY 40 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 19.9 0 20.1 0.2 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5 0.2 5.1 ;
    END
  END rst_n
  OBS
    LAYER M4 ;
      RECT 0 0 80 40 ;
    LAYER M5 ;
      RECT 0 0 80 40 ;
    LAYER M6 ;
      RECT 0 30 12 40 ;
  END
END tile
END LIBRARY

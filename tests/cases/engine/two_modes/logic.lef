VERSION 5.8 ;
MACRO CKMUX2
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN A1
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M1 ;
        RECT 0.018 0.063 0.036 0.207 ;
    END
  END A1
  PIN B1
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M1 ;
        RECT 0.126 0.063 0.144 0.207 ;
    END
  END B1
  PIN Y
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M1 ;
        RECT 0.396 0.063 0.414 0.207 ;
    END
  END Y
END CKMUX2
MACRO CKDIV2
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M1 ;
        RECT 0.072 0.07 0.09 0.2 ;
    END
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M1 ;
        RECT 1.008 0.063 1.026 0.207 ;
    END
  END QN
END CKDIV2
END LIBRARY

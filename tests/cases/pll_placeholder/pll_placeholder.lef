VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pll_placeholder
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 35.044 BY 35.044 ;
  SYMMETRY X Y ;
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.084 1.024 ;
    END
  END clk_out
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 35.044 35.044 ;
    LAYER M2 ;
      RECT 0.000 0.000 35.044 35.044 ;
    LAYER M3 ;
      RECT 0.000 0.000 35.044 35.044 ;
    LAYER M4 ;
      RECT 0.200 0.000 35.044 35.044 ;
      RECT 0.000 1.200 0.200 35.044 ;
    LAYER M5 ;
      RECT 0.000 0.000 35.044 35.044 ;
    LAYER M6 ;
      RECT 0.000 0.000 35.044 35.044 ;
    LAYER M7 ;
      RECT 0.000 0.000 35.044 35.044 ;
    LAYER M8 ;
      RECT 0.000 0.000 35.044 35.044 ;
    LAYER M9 ;
      RECT 0.000 0.000 35.044 35.044 ;
  END
END pll_placeholder

END LIBRARY

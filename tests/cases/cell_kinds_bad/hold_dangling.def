VERSION 5.8 ;
DESIGN cell_kinds_bad ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
COMPONENTS 7 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1728 0 ) N ;
    - _000001_ BUFx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - r_reg SDFHx1_ASAP7_75t_R + PLACED ( 3024 0 ) N ;
    - _000002_ INVx1_ASAP7_75t_R + PLACED ( 6048 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 5184 2160 ) FS ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - a ( PIN a ) ( _000001_ A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( r_reg CLK ) + USE CLOCK ;
    - n1 ( _000001_ Y ) ( hold1 A )
      ( hold2 A ) + USE SIGNAL ;
    - n1_hold ( hold1 Y ) ( r_reg D ) + USE SIGNAL ;
    - n2 ( r_reg QN ) ( _000002_ A ) + USE SIGNAL ;
    - y ( _000002_ Y ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DESIGN cell_kinds_bad ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
COMPONENTS 6 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1728 0 ) N ;
    - _000001_ BUFx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - r_reg SDFHx1_ASAP7_75t_R + PLACED ( 3024 0 ) N ;
    - split12 BUFx4_ASAP7_75t_R + PLACED ( 5184 2160 ) FS ;
    - _000002_ INVx1_ASAP7_75t_R + PLACED ( 6048 0 ) N ;
END COMPONENTS
END DESIGN

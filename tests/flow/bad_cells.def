VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 15000 ) ;
COMPONENTS 4 ;
    - u_lane_0.sum_0 NAND2x1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_lane_0.sum_1 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_lane_0.sum_2 NAND2x1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_lane_0.st11_inter\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + FIXED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 15000 ) ;
REGIONS 1 ;
    - lane_0 ( 10000 0 ) ( 20000 7560 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 3 ;
    - u_lane_0.st11_inter\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + FIXED ( 10800 1080 ) N ;
    - u_lane_0.st11_inter\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10854 1350 ) FS ;
    - u_lane_0.sum_0 NAND2x1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN

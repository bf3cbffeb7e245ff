# Bad input for the spare check: a group taken out, a floating input, a spare on a design net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
COMPONENTS 11 ;
    - u_core.count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 9000 10800 ) N ;
    - u_core.count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 49000 10800 ) N ;
    - u_core.last_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 110000 50000 ) N ;
    - u_core.sum_0 NAND2x1_ASAP7_75t_L + PLACED ( 30000 10800 ) N ;
    - spare_band0_sdfhx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 12150 ) N ;
    - spare_band0_nand2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 11512 12150 ) N ;
    - spare_band0_tielox1_0 TIELOx1_ASAP7_75t_L + PLACED ( 11000 12420 ) FS ;
    - spare_band1_sdfhx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 50000 12150 ) N ;
    - spare_band1_nand2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 51512 12150 ) N ;
    - spare_band1_invx2_0 INVx2_ASAP7_75t_L + PLACED ( 51836 12150 ) N ;
    - spare_band1_tielox1_0 TIELOx1_ASAP7_75t_L + PLACED ( 51000 12420 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 30000 ) E ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_core.count_q\[0\]$_DFF_P_ CLK ) ( u_core.count_q\[1\]$_DFF_P_ CLK )
      ( u_core.last_q$_DFF_P_ CLK ) + USE SIGNAL ;
    - u_core.count ( u_core.count_q\[0\]$_DFF_P_ QN ) ( u_core.count_q\[1\]$_DFF_P_ D ) ( u_core.sum_0 A )
      ( spare_band1_invx2_0 A ) + USE SIGNAL ;
    - u_core.sum ( u_core.sum_0 Y ) ( u_core.last_q$_DFF_P_ D ) + USE SIGNAL ;
    - spare_band0_tie_0 ( spare_band0_tielox1_0 L ) ( spare_band0_sdfhx1_0 CLK ) ( spare_band0_sdfhx1_0 D )
      ( spare_band0_sdfhx1_0 SE ) ( spare_band0_sdfhx1_0 SI ) ( spare_band0_nand2x1_0 A )
      ( spare_band0_nand2x1_0 B ) + USE SIGNAL ;
    - spare_band1_tie_0 ( spare_band1_tielox1_0 L ) ( spare_band1_sdfhx1_0 CLK ) ( spare_band1_sdfhx1_0 D )
      ( spare_band1_sdfhx1_0 SE ) ( spare_band1_sdfhx1_0 SI ) ( spare_band1_nand2x1_0 A ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_packer.skid_0 NAND2x1_ASAP7_75t_L + PLACED ( 33480 20000 ) N ;
END COMPONENTS
PINS 1 ;
    - bl_tvalid + NET bl_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 400 12 )
        + FIXED ( 0 50000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 130000 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 130000 * )
      NEW M9 1600 + SHAPE STRIPE ( 10000 0 ) ( * 100000 ) ;
END SPECIALNETS
NETS 1 ;
    - bl_tvalid ( PIN bl_tvalid ) ( u_packer.skid_0 A ) + USE SIGNAL
      + ROUTED M4 ( 400 50000 ) ( 20000 * ) M4_M3
      NEW M8 ( 20000 50000 ) ( * 20000 )
      NEW M2 ( 20000 20000 ) ( 33600 * ) ;
END NETS
END DESIGN

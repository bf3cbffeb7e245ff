VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 40000 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_linebuf.u_bank_0.u_ram fakeram7_256x256 + FIXED ( 0 16000 ) S ;
    - u_packer.skid_0 NAND2x1_ASAP7_75t_L + PLACED ( 33500 20000 ) N ;
END COMPONENTS
PINS 1 ;
    - bl_tvalid + NET bl_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + FIXED ( 50000 0 ) N ;
END PINS
END DESIGN

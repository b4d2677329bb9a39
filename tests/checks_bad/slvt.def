VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - inv0 INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - inv1 INVx1_ASAP7_75t_SL + PLACED ( 2322 2160 ) N ;
    - buf0 BUFx2_ASAP7_75t_L + PLACED ( 2484 2160 ) N ;
    - nand0 NAND2xp5_ASAP7_75t_R + PLACED ( 2754 2160 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN

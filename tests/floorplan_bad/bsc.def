VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 core 2000 2000 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 core 2000 2270 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 core 2000 57730 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_ram0 ram + FIXED ( 5000 5000 ) N ;
    - u_ram1 ram + FIXED ( 15000 5000 ) N ;
    - u_ram2 ram + FIXED ( 30000 5000 ) S ;
    - inv0 INVx1_ASAP7_75t_SL + PLACED ( 2000 2000 ) N ;
    - inv1 INVx1_ASAP7_75t_SL + PLACED ( 2162 2000 ) N ;
    - buf0 BUFx2_ASAP7_75t_R + PLACED ( 2324 2000 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + PLACED ( 40000 60000 ) S ;
    - b + NET b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -150 ) ( 12 150 )
        + PLACED ( 20000 60000 ) S ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + PLACED ( 30000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1000 + SHAPE STRIPE ( 0 30000 ) ( 60000 * ) ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( inv0 A ) + USE SIGNAL ;
    - b ( PIN b ) ( buf0 Y ) + USE SIGNAL ;
    - c ( PIN c ) ( inv1 A ) + USE SIGNAL ;
END NETS
END DESIGN

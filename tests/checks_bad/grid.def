VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 2000 0 ) ( 2000 20000 )
      NEW M7 544 + SHAPE STRIPE ( 6000 0 ) ( 6000 20000 )
      NEW M7 544 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW M7 544 + SHAPE STRIPE ( 14000 0 ) ( 14000 20000 )
      NEW M7 544 + SHAPE STRIPE ( 18000 0 ) ( 18000 20000 )
      NEW M6 288 + SHAPE STRIPE ( 0 4000 ) ( 20000 4000 )
      NEW M6 288 + SHAPE STRIPE ( 0 16000 ) ( 20000 16000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 1000 0 ) ( 1000 20000 )
      NEW M7 544 + SHAPE STRIPE ( 4000 0 ) ( 4000 20000 )
      NEW M7 544 + SHAPE STRIPE ( 8000 0 ) ( 8000 20000 )
      NEW M7 544 + SHAPE STRIPE ( 12000 0 ) ( 12000 20000 )
      NEW M7 544 + SHAPE STRIPE ( 16000 0 ) ( 16000 20000 )
      NEW M6 288 + SHAPE STRIPE ( 0 10000 ) ( 20000 10000 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN

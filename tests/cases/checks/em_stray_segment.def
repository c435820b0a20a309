VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_stray_segment_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 41000 ) ( 100000 41000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 41000 0 ) ( 41000 60000 )
      NEW Metal1 0 + SHAPE STRIPE ( 41000 41000 ) Via1_XX ;
END SPECIALNETS
END DESIGN

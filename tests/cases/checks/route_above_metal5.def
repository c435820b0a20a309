VERSION 5.8 ;
DESIGN broken ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - low ( a A ) ( b B ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 )
      NEW Metal3 ( 1000 5000 ) ( 4000 5000 ) ;
    - high ( c A ) ( d B ) + USE SIGNAL
      + ROUTED Metal4 ( 2000 1000 ) ( 2000 5000 )
      NEW TopMetal1 ( 2000 5000 ) ( 9000 5000 ) ;
END NETS
END DESIGN

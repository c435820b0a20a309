VERSION 5.8 ;
DESIGN dsirx_chip ;
UNITS DISTANCE MICRONS 2000 ;
COMPONENTS 2 ;
    - hold1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - hold2 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 960 0 ) N ;
END COMPONENTS
NETS 1 ;
    - net1 ( hold1 X ) ( hold2 A ) + USE SIGNAL ;
    - net2 ( hold2 X ( hold1 A ) + USE SIGNAL ;
END NETS
END DESIGN

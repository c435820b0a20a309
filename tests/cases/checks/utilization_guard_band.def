VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN guard_band_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW row_0 CoreSite 0 0 N DO 1666 BY 1 STEP 480 0 ;
ROW row_200 CoreSite 0 756000 N DO 1666 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_dphy dphy_fe + FIXED ( 0 459780 ) N ;
    - in_guard_band sg13g2_inv_1 + PLACED ( 310080 419580 ) N ;
    - outside sg13g2_inv_1 + PLACED ( 600000 102060 ) N ;
END COMPONENTS
END DESIGN

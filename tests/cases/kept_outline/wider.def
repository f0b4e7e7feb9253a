VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 6480 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 220 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
- tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 540 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN

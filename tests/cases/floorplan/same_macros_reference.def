# The lanes and SRAMs of release 1.1's routed top, copied from its DEF: the places
# that the floorplan check holds a later layout to with --same-macros.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN agung_tcr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 281070 140400 ) ;

COMPONENTS 8 ;
    - g_line\[0\].u_deskew/u_ring/u_array fakeregfile_128x64 + FIXED ( 9936 106224 ) FN ;
    - g_line\[1\].u_deskew/u_ring/u_array fakeregfile_128x64 + FIXED ( 77760 106224 ) FN ;
    - g_line\[2\].u_deskew/u_ring/u_array fakeregfile_128x64 + FIXED ( 194976 106224 ) N ;
    - g_line\[3\].u_deskew/u_ring/u_array fakeregfile_128x64 + FIXED ( 262800 106224 ) N ;
    - u_lane0 tcr_lane + FIXED ( 9936 5940 ) N ;
    - u_lane1 tcr_lane + FIXED ( 77760 5940 ) N ;
    - u_lane2 tcr_lane + FIXED ( 145584 5940 ) N ;
    - u_lane3 tcr_lane + FIXED ( 213408 5940 ) N ;
END COMPONENTS

END DESIGN

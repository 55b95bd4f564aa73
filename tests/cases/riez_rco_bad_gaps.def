# Top whose slices from slice 4 on stand too far apart (gaps up to 43.7 um)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN riez_rco ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1540000 160000 ) ;
COMPONENTS 8 ;
    - u_slice0 rco_slice + FIXED ( 1104 23760 ) N ;
    - u_slice1 rco_slice + FIXED ( 183840 23760 ) N ;
    - u_slice2 rco_slice + FIXED ( 366576 23760 ) N ;
    - u_slice3 rco_slice + FIXED ( 549312 23760 ) N ;
    - u_slice4 rco_slice + FIXED ( 764048 23760 ) N ;
    - u_slice5 rco_slice + FIXED ( 954784 23760 ) N ;
    - u_slice6 rco_slice + FIXED ( 1145520 23760 ) N ;
    - u_slice7 rco_slice + FIXED ( 1336256 23760 ) N ;
END COMPONENTS
END DESIGN

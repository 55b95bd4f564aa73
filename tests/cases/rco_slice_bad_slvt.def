VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rco_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_a BUFx2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_b NAND2x1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_c INVx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_d SDFHx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_e AND2x2_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 8000 0 ) N ;
END COMPONENTS
END DESIGN

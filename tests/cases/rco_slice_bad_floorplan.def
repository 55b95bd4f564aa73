# Slice floorplan that breaks the targets: an arrival SRAM turned the wrong way, a sorted SRAM among the
# arrival columns, a record pin on the east edge, a wave pin on the north edge, no scan chain, a third of the size
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rco_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 168048 110160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3072 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 108810 N DO 3072 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_arrival.a00 fakeram_256x64 + FIXED ( 1296 57120 ) N ;
- u_arrival.a01 fakeram_256x64 + FIXED ( 1296 15120 ) FN ;
- u_arrival.a10 fakeram_256x64 + FIXED ( 30240 57120 ) N ;
- u_sorted.s11 fakeram_256x64 + FIXED ( 30240 15120 ) N ;
- u_arrival.a11 fakeram_256x64 + FIXED ( 123120 57120 ) FN ;
- u_sorted.s01 fakeram_256x64 + FIXED ( 123120 15120 ) FN ;
- u_sorted.s10 fakeram_256x64 + FIXED ( 151200 57120 ) N ;
- u_sorted.s00 fakeram_256x64 + FIXED ( 151200 15120 ) N ;
END COMPONENTS
PINS 4 ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 168036 60000 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 84012 110120 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 84060 110120 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 84108 110120 ) N ;
END PINS
NETS 4 ;
- in_valid ( PIN in_valid ) ;
- out_valid ( PIN out_valid ) ;
- core_clk ( PIN core_clk ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN

# Final slice layout that the floorplan check must fail on as it reads a routed database: its flops,
# taps and tie cells take 58.6% of the core, and fill the rest, the net of scan_out[0] is routed on M7,
# and spare_sdfh_used is clocked but left out of every chain. The other spare flop has its clock tied and
# is exempt. The slice has no SRAMs, so their items fail too.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rco_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4860 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 70 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 70 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 70 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 70 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
- chain0 SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- chain1 SDFHx1_ASAP7_75t_R + PLACED ( 1890 540 ) N ;
- tap0 TAPCELL_ASAP7_75t_R + FIXED ( 3240 540 ) N ;
- tie_low TIELOx1_ASAP7_75t_R + PLACED ( 3348 540 ) N ;
- fill0 DECAPx6_ASAP7_75t_R + PLACED ( 3510 540 ) N ;
- fill1 FILLERxp5_ASAP7_75t_R + PLACED ( 4266 540 ) N ;
- chain2 SDFHx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
- chain3 SDFHx1_ASAP7_75t_R + PLACED ( 1890 810 ) FS ;
- tap1 TAPCELL_ASAP7_75t_R + FIXED ( 3240 810 ) FS ;
- fill2 DECAPx6_ASAP7_75t_R + PLACED ( 3348 810 ) FS ;
- fill3 DECAPx1_ASAP7_75t_R + PLACED ( 4104 810 ) FS ;
- spare_sdfh_used SDFHx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
- spare_sdfh_unused SDFHx1_ASAP7_75t_R + PLACED ( 1890 1080 ) N ;
- tap2 TAPCELL_ASAP7_75t_R + FIXED ( 3240 1080 ) N ;
- spare_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
- fill4 DECAPx6_ASAP7_75t_R + PLACED ( 3510 1080 ) N ;
- fill5 FILLERxp5_ASAP7_75t_R + PLACED ( 4266 1080 ) N ;
- tap3 TAPCELL_ASAP7_75t_R + FIXED ( 540 1350 ) FS ;
- fill6 DECAPx10_ASAP7_75t_R + PLACED ( 648 1350 ) FS ;
- fill7 DECAPx10_ASAP7_75t_R + PLACED ( 1836 1350 ) FS ;
- fill8 DECAPx10_ASAP7_75t_R + PLACED ( 3024 1350 ) FS ;
- fill9 FILLER_ASAP7_75t_R + PLACED ( 4212 1350 ) FS ;
END COMPONENTS
PINS 12 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 2430 2120 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 2286 2120 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 1710 2120 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 1854 2120 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 1998 2120 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 2142 2120 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 2718 2120 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 2862 2120 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 3006 2120 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -40 ) ( 12 40 ) + FIXED ( 3150 2120 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
  + LAYER M6 ( -100 -100 ) ( 100 100 ) + FIXED ( 1000 1000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
  + LAYER M6 ( -100 -100 ) ( 100 100 ) + FIXED ( 3800 1000 ) N ;
END PINS
NETS 13 ;
- core_clk ( PIN core_clk ) ( chain0 CLK ) ( chain1 CLK ) ( chain2 CLK ) ( chain3 CLK ) ( spare_sdfh_used CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( chain0 SE ) ( chain1 SE ) ( chain2 SE ) ( chain3 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0 SI ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain1 SI ) ;
- scan_in[2] ( PIN scan_in[2] ) ( chain2 SI ) ;
- scan_in[3] ( PIN scan_in[3] ) ( chain3 SI ) ;
- scan_out[0] ( chain0 QN ) ( PIN scan_out[0] )
  + ROUTED M5 ( 2718 2000 ) ( * 1400 )
  NEW M7 ( 1000 1400 ) ( 2718 * ) ;
- scan_out[1] ( chain1 QN ) ( PIN scan_out[1] )
  + ROUTED M5 ( 2862 2000 ) ( * 700 ) ;
- scan_out[2] ( chain2 QN ) ( PIN scan_out[2] ) ;
- scan_out[3] ( chain3 QN ) ( PIN scan_out[3] ) ;
- data_low ( tie_low L ) ( chain0 D ) ( chain1 D ) ( chain2 D ) ( chain3 D ) ;
- spare_low ( spare_tie_low L ) ( spare_sdfh_used D ) ( spare_sdfh_used SE ) ( spare_sdfh_used SI )
  ( spare_sdfh_unused D ) ( spare_sdfh_unused SE ) ( spare_sdfh_unused SI ) ( spare_sdfh_unused CLK ) ;
- spare_out ( spare_sdfh_used QN ) ;
END NETS
END DESIGN

# ============================================================================
# tm_tile.def - placed tile that breaks the floorplan rules
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;

ROW ROW_0 asap7sc7p5t 540 540 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 380 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
  - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
  - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
  - buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 4320 810 ) FS ;
END COMPONENTS

PINS 4 ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
    + LAYER M5 ( -24 0 ) ( 24 100 ) + PLACED ( 2000 0 ) N ;
  - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
    + LAYER M7 ( -32 -32 ) ( 32 32 ) + PLACED ( 10800 10768 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -24 ) ( 100 24 ) + PLACED ( 0 5400 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -24 -100 ) ( 24 0 ) + PLACED ( 15000 10800 ) N ;
END PINS

NETS 4 ;
  - core_clk ( PIN core_clk ) ( flop_0 CLK ) ( flop_1 CLK ) ;
  - rst_n ( PIN rst_n ) ( buffer_0 A ) ;
  - scan_in[0] ( PIN scan_in[0] ) ;
  - scan_out[0] ( PIN scan_out[0] ) ( flop_1 QN ) ;
END NETS

END DESIGN

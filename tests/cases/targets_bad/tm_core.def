# ============================================================================
# tm_core.def - unrouted top that misses the layout targets
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 90000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
  - u_tile_0 tm_tile + FIXED ( 10032 9024 ) N ;
  - u_tile_1 tm_tile + FIXED ( 50064 9024 ) N ;
  - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
  - chain_0_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS

PINS 2 ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -24 ) ( 100 24 ) + PLACED ( 0 1200 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 -24 ) ( 100 24 ) + PLACED ( 0 3000 ) N ;
END PINS

NETS 4 ;
  - scan_in[0] ( PIN scan_in[0] ) ( rebuffer1 A ) ;
  - scan_0 ( rebuffer1 Y ) ( chain_0_lockup_0 D ) ;
  - scan_1 ( chain_0_lockup_0 Q ) ( u_tile_0 scan_in[0] ) ;
  - scan_out[0] ( PIN scan_out[0] ) ( u_tile_0 scan_out[0] ) ;
END NETS

END DESIGN

# ============================================================================
# tm_tile.def - routed tile that misses the layout targets
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;

ROW ROW_0 asap7sc7p5t 540 540 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 380 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
  - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
  - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 10800 540 ) N ;
  - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 5400 810 ) FS ;
  - hold1 BUFx2_ASAP7_75t_R + PLACED ( 7020 810 ) FS ;
  - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
END COMPONENTS

PINS 3 ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
    + LAYER M5 ( -24 -100 ) ( 24 0 ) + PLACED ( 10800 21600 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -24 -100 ) ( 24 0 ) + PLACED ( 5000 21600 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -24 -100 ) ( 24 0 ) + PLACED ( 15000 21600 ) N ;
END PINS

NETS 6 ;
  - core_clk ( PIN core_clk ) ( flop_0 CLK ) ( flop_1 CLK ) ;
  - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI )
    + ROUTED M4 ( 1000 20000 ) ( 15000 * ) ;
  - flop_0_qn ( flop_0 QN ) ( inverter_0 A ) ( hold1 A )
    + ROUTED M2 ( 2000 700 ) ( 5000 * ) ;
  - hold_0 ( hold1 Y ) ( flop_1 SI )
    + ROUTED M3 ( 7200 900 ) ( * 8900 ) ;
  - flop_1_d ( inverter_0 Y ) ( flop_1 D )
    + ROUTED M2 ( 9000 700 ) ( 11000 * ) ;
  - scan_out[0] ( PIN scan_out[0] ) ( flop_1 QN )
    + ROUTED M5 ( 12000 10000 ) ( * 20000 ) ;
END NETS

END DESIGN

# ============================================================================
# tm_tile_slvt.def - tile that misses only SLVT share and scan wire
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 12960 ) ;

# 136 of the row's 200 sites hold cells (68 %), and four of the ten cells
# are SLVT (40 %)
ROW ROW_0 asap7sc7p5t 0 6480 N DO 200 BY 1 STEP 54 0 ;

COMPONENTS 10 ;
  - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 0 6480 ) N ;
  - flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 6480 ) N ;
  - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 2700 6480 ) N ;
  - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 4050 6480 ) N ;
  - hold1 BUFx2_ASAP7_75t_R + PLACED ( 5400 6480 ) N ;
  - buffer_0 BUFx4_ASAP7_75t_SL + PLACED ( 5670 6480 ) N ;
  - buffer_1 BUFx4_ASAP7_75t_SL + PLACED ( 6048 6480 ) N ;
  - buffer_2 BUFx4_ASAP7_75t_R + PLACED ( 6426 6480 ) N ;
  - buffer_3 BUFx4_ASAP7_75t_R + PLACED ( 6804 6480 ) N ;
  - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 7182 6480 ) N ;
END COMPONENTS

PINS 3 ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
    + LAYER M5 ( -24 -100 ) ( 24 0 ) + PLACED ( 5400 12960 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -24 -100 ) ( 24 0 ) + PLACED ( 2000 12960 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -24 -100 ) ( 24 0 ) + PLACED ( 8000 12960 ) N ;
END PINS

# The chain runs flop_0 to flop_3, with a hold buffer on one link, and the
# flops' D inputs come from a functional buffer string
NETS 11 ;
  - core_clk ( PIN core_clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ;
  - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI )
    + ROUTED M4 ( 2000 6600 ) ( * 12900 ) ;
  - chain_0 ( flop_0 QN ) ( flop_1 SI )
    + ROUTED M2 ( 1000 6600 ) ( 2000 * ) ;
  - chain_1 ( flop_1 QN ) ( hold1 A )
    + ROUTED M2 ( 2300 6600 ) ( 5500 * ) ;
  - hold_0 ( hold1 Y ) ( flop_2 SI )
    + ROUTED M2 ( 5500 6600 ) ( 3000 * ) ;
  - chain_2 ( flop_2 QN ) ( flop_3 SI )
    + ROUTED M2 ( 3500 6600 ) ( 4500 * ) ;
  - scan_out[0] ( PIN scan_out[0] ) ( flop_3 QN ) ( inverter_0 A )
    + ROUTED M4 ( 5000 6600 ) ( * 12900 ) ;
  - data_0 ( inverter_0 Y ) ( buffer_0 A ) ( flop_0 D )
    + ROUTED M3 ( 7200 6600 ) ( * 9000 ) ( 500 * ) ;
  - data_1 ( buffer_0 Y ) ( buffer_1 A ) ( flop_1 D )
    + ROUTED M3 ( 5700 6600 ) ( * 9500 ) ( 1800 * ) ;
  - data_2 ( buffer_1 Y ) ( buffer_2 A ) ( flop_2 D )
    + ROUTED M3 ( 6100 6600 ) ( * 10000 ) ( 3100 * ) ;
  - data_3 ( buffer_2 Y ) ( buffer_3 A ) ( flop_3 D )
    + ROUTED M3 ( 6500 6600 ) ( * 10500 ) ( 4400 * ) ;
END NETS

END DESIGN

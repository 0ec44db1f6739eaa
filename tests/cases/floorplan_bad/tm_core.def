# ============================================================================
# tm_core.def - placed top that breaks the floorplan rules
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3600 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
  - u_sram fakeram_256x128 + PLACED ( 60000 40000 ) E ;
  - pll_neighbour BUFx4_ASAP7_75t_R + PLACED ( 190000 190000 ) N ;
END COMPONENTS

PINS 3 ;
  - seed_valid + NET seed_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -100 -24 ) ( 0 24 ) + PLACED ( 200000 100000 ) N ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
    + LAYER M5 ( -24 -100 ) ( 24 0 ) + PLACED ( 150000 200000 ) N ;
  - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M8 ( -40 0 ) ( 40 100 ) + PLACED ( 100000 0 ) N ;
END PINS

BLOCKAGES 3 ;
  - LAYER M1 RECT ( 140000 140000 ) ( 200000 200000 ) ;
  - LAYER M2 RECT ( 140000 140000 ) ( 200000 200000 ) ;
  - LAYER M3 RECT ( 150000 150000 ) ( 200000 200000 ) ;
END BLOCKAGES

NETS 3 ;
  - seed_valid ( PIN seed_valid ) ;
  - core_clk ( PIN core_clk ) ;
  - tdo ( PIN tdo ) ;
END NETS

END DESIGN

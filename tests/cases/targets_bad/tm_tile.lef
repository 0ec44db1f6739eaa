# ============================================================================
# tm_tile.lef - small tile abstract for the top's bad layout
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tm_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tm_tile 0 0 ;
  SIZE 20.016 BY 24.03 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.976 23.93 5.024 24.03 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.976 23.93 15.024 24.03 ;
    END
  END scan_out[0]
END tm_tile

END LIBRARY

# ============================================================================
# lane_dense.def        Lane outline overfilled with SLVT cells
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adcbe_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1620 270 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 30 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- dense0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- dense1 BUFx2_ASAP7_75t_SL + PLACED ( 270 0 ) N ;
- dense2 BUFx2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- dense3 BUFx2_ASAP7_75t_SL + PLACED ( 810 0 ) N ;
- dense4 BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN

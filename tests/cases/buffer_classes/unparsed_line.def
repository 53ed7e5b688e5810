# ============================================================================
# unparsed_line.def     Net line that the buffer count must refuse
# ============================================================================

# The connection of d_held to the flop lacks its closing parenthesis.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_output_stage.q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - hold10 BUFx2_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - rebuffer11 BUFx2_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 1000 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 3000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 3000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_output_stage.q_reg CLK ) + USE CLOCK ;
    - d ( PIN d ) ( hold10 A ) + USE SIGNAL ;
    - d_held ( hold10 Y ) ( u_output_stage.q_reg D + USE SIGNAL ;
    - n1 ( u_output_stage.q_reg QN ) ( _1_ A ) + USE SIGNAL ;
    - q_buffered ( _1_ Y ) ( rebuffer11 A ) + USE SIGNAL ;
    - q ( PIN q ) ( rebuffer11 Y ) + USE SIGNAL
      + ROUTED M2 ( 10000 2200 ) ( 20000 * )
      NEW M2 ( 20000 2200 ) VIA23 ;
END NETS
END DESIGN

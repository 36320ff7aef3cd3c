VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2160 ) ;
ROW ROW_0 asap7sc7p5t 216 270 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
    - gate0 ICGx1_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 4000 270 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 7000 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 10000 270 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 11000 270 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 12000 270 ) N ;
    - hold4 BUFx4_ASAP7_75t_R + PLACED ( 13000 270 ) N ;
    - and0 AND2x2_ASAP7_75t_R + PLACED ( 14000 270 ) N ;
    - rebuffer0 BUFx2_ASAP7_75t_R + PLACED ( 15000 270 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 16000 270 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 17000 270 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1000 200 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 2000 200 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 3000 200 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 4000 200 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clk_root ( clkbuf_0 Y ) ( gate0 CLK ) ( flop0 CLK ) + USE CLOCK ;
    - clk_gated ( gate0 GCLK ) ( flop1 CLK ) + USE CLOCK ;
    - d_in ( PIN d_in ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( hold2 A ) ( and0 A ) + USE SIGNAL ;
    - net2 ( hold2 Y ) ( flop0 D ) + USE SIGNAL ;
    - state0 ( flop0 QN ) ( hold3 A ) + USE SIGNAL ;
    - net3 ( hold3 Y ) ( flop1 SI ) + USE SIGNAL ;
    - en ( PIN en ) ( and0 B ) ( flop0 SE ) ( flop1 SE ) ( gate0 SE ) + USE SIGNAL ;
    - enable ( and0 Y ) ( rebuffer0 A ) ( hold4 A ) + USE SIGNAL ;
    - net4 ( hold4 Y ) ( gate0 ENA ) ( flop1 D ) ( PIN q_out ) + USE SIGNAL ;
END NETS
END DESIGN

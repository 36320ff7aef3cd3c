VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mma_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 278000 15660 ) ;
ROW ROW_0 asap7sc7p5t 216 270 N DO 5917 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 270 ) N ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 3000 270 ) N ;
    - flop2 SDFHx1_ASAP7_75t_L + PLACED ( 5000 270 ) N ;
    - flop3 SDFHx1_ASAP7_75t_L + PLACED ( 7000 270 ) N ;
    - flop4 SDFHx1_ASAP7_75t_L + PLACED ( 9000 270 ) N ;
    - spare_lane0_0_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 11000 270 ) N ;
    - spare_lane0_0_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 11162 270 ) N ;
END COMPONENTS
PINS 8 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 130000 200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 130500 200 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 131000 200 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 131500 200 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 132000 200 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 132500 200 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 133000 200 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 133500 200 ) N ;
END PINS
NETS 10 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - chain0 ( flop0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop1 SI ) + USE SIGNAL ;
    - chain1 ( flop1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop2 SI ) + USE SIGNAL ;
    - chain2 ( flop2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop3 SI ) + USE SIGNAL ;
    - chain3 ( flop3 QN ) ( flop4 SI ) + USE SIGNAL ;
    - chain3_end ( flop4 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - spare_lane0_0_tie_0_lo ( spare_lane0_0_tie_0 L ) ( spare_lane0_0_SDFHx1_0 D ) ( spare_lane0_0_SDFHx1_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mma_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 278000 15660 ) ;
ROW ROW_0 asap7sc7p5t 216 270 N DO 5917 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 1000 270 ) N ;
END COMPONENTS
PINS 4 ;
    - bc_col[0] + NET bc_col[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1020 200 ) N ;
    - bc_col[1] + NET bc_col[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 2020 200 ) N ;
    - rd_data[0] + NET rd_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 3020 200 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 137020 200 ) N ;
END PINS
NETS 4 ;
    - bc_col[0] ( PIN bc_col[0] ) ( u_buffer A ) + USE SIGNAL ;
    - bc_col[1] ( PIN bc_col[1] ) + USE SIGNAL ;
    - rd_data[0] ( PIN rd_data[0] ) ( u_buffer Y ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE CLOCK ;
END NETS
END DESIGN

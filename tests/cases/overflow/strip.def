VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mma_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - spare_r0c0_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 10000 270 ) FS ;
    - spare_r0c0_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 10162 270 ) FS ;
    - spare_r0c0_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 10324 270 ) FS ;
    - spare_r0c1_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 80000 270 ) FS ;
    - spare_r0c1_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 80162 270 ) FS ;
    - spare_r0c1_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 80324 270 ) FS ;
    - spare_r0c2_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 100000 270 ) FS ;
    - spare_r0c2_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 100162 270 ) FS ;
    - spare_r0c2_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 100324 270 ) FS ;
    - u_op_queue.input_col\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 270 ) FS ;
    - u_store_stage.ro_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 90000 540 ) N ;
    - u_reset_tree.sync$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 62000 270 ) FS ;
    - u_issue.state$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 66000 810 ) FS ;
    - input_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 19000 540 ) N ;
    - output_inv_0 INVx1_ASAP7_75t_R + PLACED ( 92000 540 ) N ;
    - issue_nand NAND2x1_ASAP7_75t_R + PLACED ( 64000 810 ) FS ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 50000 200 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 51000 200 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 52000 200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 53000 200 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 61000 200 ) N ;
    - op_col[0] + NET op_col[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 18000 200 ) N ;
    - op_col[1] + NET op_col[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 63000 200 ) N ;
    - ro_data[0] + NET ro_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 93000 200 ) N ;
END PINS
NETS 19 ;
    - spare_r0c0_tie_0_lo ( spare_r0c0_tie_0 L ) ( spare_r0c0_NAND2x1_0 A ) + USE SIGNAL ;
    - spare_r0c0_tie_1_lo ( spare_r0c0_tie_1 L ) ( spare_r0c0_NAND2x1_0 B ) + USE SIGNAL ;
    - spare_r0c1_tie_0_lo ( spare_r0c1_tie_0 L ) ( spare_r0c1_NAND2x1_0 A ) + USE SIGNAL ;
    - spare_r0c1_tie_1_lo ( spare_r0c1_tie_1 L ) ( spare_r0c1_NAND2x1_0 B ) + USE SIGNAL ;
    - spare_r0c2_tie_0_lo ( spare_r0c2_tie_0 L ) ( spare_r0c2_NAND2x1_0 A ) + USE SIGNAL ;
    - spare_r0c2_tie_1_lo ( spare_r0c2_tie_1 L ) ( spare_r0c2_NAND2x1_0 B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_op_queue.input_col\[0\]$_DFF_P_ CLK ) ( u_store_stage.ro_data\[0\]$_DFF_P_ CLK )
      ( u_reset_tree.sync$_DFF_P_ CLK ) ( u_issue.state$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_op_queue.input_col\[0\]$_DFF_P_ SE ) ( u_store_stage.ro_data\[0\]$_DFF_P_ SE )
      ( u_reset_tree.sync$_DFF_P_ SE ) ( u_issue.state$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_reset_tree.sync$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_0_1 ( u_reset_tree.sync$_DFF_P_ QN ) ( u_issue.state$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_0_2 ( u_issue.state$_DFF_P_ QN ) ( u_op_queue.input_col\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_0_3 ( u_op_queue.input_col\[0\]$_DFF_P_ QN ) ( u_store_stage.ro_data\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( u_store_stage.ro_data\[0\]$_DFF_P_ QN ) ( output_inv_0 A ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - ro_data[0] ( output_inv_0 Y ) ( PIN ro_data[0] ) + USE SIGNAL ;
    - op_col[0] ( PIN op_col[0] ) ( input_buf_0 A ) + USE SIGNAL ;
    - input_col_0 ( input_buf_0 Y ) ( u_op_queue.input_col\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_reset_tree.sync$_DFF_P_ D ) + USE SIGNAL ;
    - op_col[1] ( PIN op_col[1] ) ( issue_nand A ) ( issue_nand B ) + USE SIGNAL ;
    - issue_next ( issue_nand Y ) ( u_issue.state$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN

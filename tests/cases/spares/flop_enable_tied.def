VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mma_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 278000 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 5148 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 5148 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 5148 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 5148 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 5148 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 5148 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 5148 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 5148 BY 1 STEP 54 0 ;
COMPONENTS 38 ;
    - spare_lane0_0_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 14040 270 ) N ;
    - spare_lane0_0_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 14202 270 ) N ;
    - spare_lane0_0_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 14364 270 ) N ;
    - spare_lane0_0_NAND2x1_1 NAND2x1_ASAP7_75t_L + PLACED ( 14688 270 ) N ;
    - spare_lane0_0_NOR2x1_0 NOR2x1_ASAP7_75t_L + PLACED ( 15012 270 ) N ;
    - spare_lane0_0_NOR2x1_1 NOR2x1_ASAP7_75t_L + PLACED ( 15336 270 ) N ;
    - spare_lane0_0_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 15660 270 ) N ;
    - spare_lane0_0_BUFx2_0 BUFx2_ASAP7_75t_L + PLACED ( 15822 270 ) N ;
    - spare_lane0_0_AOI21x1_0 AOI21x1_ASAP7_75t_L + PLACED ( 16092 270 ) N ;
    - spare_lane0_0_OAI21x1_0 OAI21x1_ASAP7_75t_L + PLACED ( 16524 270 ) N ;
    - spare_lane0_0_XOR2x1_0 XOR2x1_ASAP7_75t_L + PLACED ( 14040 540 ) FS ;
    - spare_lane0_0_AO22x1_0 AO22x1_ASAP7_75t_L + PLACED ( 14688 540 ) FS ;
    - spare_lane0_0_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 15174 540 ) FS ;
    - spare_lane0_0_SDFHx1_1 SDFHx1_ASAP7_75t_L + PLACED ( 14040 810 ) N ;
    - spare_control_0_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 137970 540 ) N ;
    - spare_control_0_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 138132 540 ) N ;
    - spare_control_0_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 138294 540 ) N ;
    - spare_control_0_NAND2x1_1 NAND2x1_ASAP7_75t_L + PLACED ( 138618 540 ) N ;
    - spare_control_0_NOR2x1_0 NOR2x1_ASAP7_75t_L + PLACED ( 138942 540 ) N ;
    - spare_control_0_NOR2x1_1 NOR2x1_ASAP7_75t_L + PLACED ( 139266 540 ) N ;
    - spare_control_0_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 139590 540 ) N ;
    - spare_control_0_BUFx2_0 BUFx2_ASAP7_75t_L + PLACED ( 139752 540 ) N ;
    - spare_control_0_AOI21x1_0 AOI21x1_ASAP7_75t_L + PLACED ( 140022 540 ) N ;
    - spare_control_0_OAI21x1_0 OAI21x1_ASAP7_75t_L + PLACED ( 140454 540 ) N ;
    - spare_control_0_XOR2x1_0 XOR2x1_ASAP7_75t_L + PLACED ( 137970 810 ) FS ;
    - spare_control_0_AO22x1_0 AO22x1_ASAP7_75t_L + PLACED ( 138618 810 ) FS ;
    - spare_control_0_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 139104 810 ) FS ;
    - spare_control_0_SDFHx1_1 SDFHx1_ASAP7_75t_L + PLACED ( 137970 1080 ) N ;
    - u_lane0.acc\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9000 270 ) N ;
    - lane0_nand NAND2x1_ASAP7_75t_R + PLACED ( 26000 810 ) FS ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 128000 1350 ) FS ;
    - scan_en_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 129000 1350 ) FS ;
    - hold_0 HB1xp67_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
    - control_and AND2x2_ASAP7_75t_L + PLACED ( 150000 540 ) N ;
    - control_tie TIEHIx1_ASAP7_75t_R + PLACED ( 141000 1620 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 250000 270 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 260000 270 ) N ;
    - decap0 DECAPx2_ASAP7_75t_R + PLACED ( 270000 270 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 120000 200 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 121000 200 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 122000 200 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 123000 200 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 124000 200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 125000 200 ) N ;
END PINS
NETS 18 ;
    - spare_lane0_0_tie_0_lo ( spare_lane0_0_tie_0 L ) ( spare_lane0_0_NAND2x1_0 A ) ( spare_lane0_0_NAND2x1_1 A ) ( spare_lane0_0_NOR2x1_0 A ) ( spare_lane0_0_NOR2x1_1 A ) ( spare_lane0_0_INVx1_0 A ) ( spare_lane0_0_AOI21x1_0 A1 )
      ( spare_lane0_0_AOI21x1_0 B ) ( spare_lane0_0_OAI21x1_0 A2 ) ( spare_lane0_0_XOR2x1_0 A ) ( spare_lane0_0_AO22x1_0 A1 ) ( spare_lane0_0_AO22x1_0 B1 ) ( spare_lane0_0_SDFHx1_0 D ) + USE SIGNAL ;
    - spare_lane0_0_tie_1_lo ( spare_lane0_0_tie_1 L ) ( spare_lane0_0_NAND2x1_0 B ) ( spare_lane0_0_NAND2x1_1 B ) ( spare_lane0_0_NOR2x1_0 B ) ( spare_lane0_0_NOR2x1_1 B ) ( spare_lane0_0_BUFx2_0 A ) ( spare_lane0_0_AOI21x1_0 A2 )
      ( spare_lane0_0_OAI21x1_0 A1 ) ( spare_lane0_0_OAI21x1_0 B ) ( spare_lane0_0_XOR2x1_0 B ) ( spare_lane0_0_AO22x1_0 A2 ) ( spare_lane0_0_AO22x1_0 B2 ) ( spare_lane0_0_SDFHx1_1 D ) + USE SIGNAL ;
    - spare_control_0_tie_0_lo ( spare_control_0_tie_0 L ) ( spare_control_0_NAND2x1_0 A ) ( spare_control_0_NAND2x1_1 A ) ( spare_control_0_NOR2x1_0 A ) ( spare_control_0_NOR2x1_1 A ) ( spare_control_0_INVx1_0 A ) ( spare_control_0_AOI21x1_0 A1 )
      ( spare_control_0_AOI21x1_0 B ) ( spare_control_0_OAI21x1_0 A2 ) ( spare_control_0_XOR2x1_0 A ) ( spare_control_0_AO22x1_0 A1 ) ( spare_control_0_AO22x1_0 B1 ) ( spare_control_0_SDFHx1_0 D ) + USE SIGNAL ;
    - spare_control_0_tie_1_lo ( spare_control_0_tie_1 L ) ( spare_control_0_SDFHx1_0 SE ) ( spare_control_0_NAND2x1_0 B ) ( spare_control_0_NAND2x1_1 B ) ( spare_control_0_NOR2x1_0 B ) ( spare_control_0_NOR2x1_1 B ) ( spare_control_0_BUFx2_0 A ) ( spare_control_0_AOI21x1_0 A2 )
      ( spare_control_0_OAI21x1_0 A1 ) ( spare_control_0_OAI21x1_0 B ) ( spare_control_0_XOR2x1_0 B ) ( spare_control_0_AO22x1_0 A2 ) ( spare_control_0_AO22x1_0 B2 ) ( spare_control_0_SDFHx1_1 D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clk_root ( clkbuf_0 Y ) ( u_lane0.acc\[3\]$_DFF_P_ CLK ) ( spare_lane0_0_SDFHx1_0 CLK ) ( spare_lane0_0_SDFHx1_1 CLK )
      ( spare_control_0_SDFHx1_0 CLK ) ( spare_control_0_SDFHx1_1 CLK ) + USE CLOCK ;
    - d ( PIN d ) ( lane0_nand A ) ( control_and A ) + USE SIGNAL ;
    - enable ( control_tie H ) ( lane0_nand B ) ( control_and B ) + USE SIGNAL ;
    - next ( lane0_nand Y ) ( u_lane0.acc\[3\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buf_0 A ) ( u_lane0.acc\[3\]$_DFF_P_ SE ) ( spare_lane0_0_SDFHx1_0 SE ) ( spare_lane0_0_SDFHx1_1 SE ) + USE SIGNAL ;
    - scan_en_0 ( scan_en_buf_0 Y ) ( spare_control_0_SDFHx1_1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_lane0_0_SDFHx1_0 SI ) + USE SIGNAL ;
    - scan_0_1 ( spare_lane0_0_SDFHx1_0 QN ) ( hold_0 A ) + USE SIGNAL ;
    - scan_0_1_hold ( hold_0 Y ) ( spare_lane0_0_SDFHx1_1 SI ) + USE SIGNAL ;
    - scan_0_2 ( spare_lane0_0_SDFHx1_1 QN ) ( u_lane0.acc\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - q ( u_lane0.acc\[3\]$_DFF_P_ QN ) ( PIN q ) ( spare_control_0_SDFHx1_0 SI ) + USE SIGNAL ;
    - scan_0_4 ( spare_control_0_SDFHx1_0 QN ) ( spare_control_0_SDFHx1_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( spare_control_0_SDFHx1_1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN

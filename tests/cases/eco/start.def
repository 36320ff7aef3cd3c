VERSION 5.8 ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1200 ) ( 5500 * )
      NEW M2 ( 5500 1200 ) VIA23 ;
    - n2 ( u2 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED M5 ( 1000 3000 ) ( 6000 * )
      NEW M4 ( 6000 3000 ) VIA45 ;
END NETS
END DESIGN

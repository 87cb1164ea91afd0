VERSION 5.8 ;
DESIGN held ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
SPECIALWIRES 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 20000 540 ) ;
    - phase_en + USE SIGNAL
      + ROUTED M4 0 ( 2412 1028 ) VIA45
      NEW M2 18 ( 1240 1043 ) ( 2046 1043 )
      NEW M5 24 ( 2412 1020 ) ( 2412 3008 ) ;
END SPECIALWIRES
NETS 2 ;
    - phase_en ( u_phase_tap0 A ) ( u_phase_buf Y ) + USE SIGNAL ;
    - data_0 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 0 ( 500 1043 ) ( 900 1043 ) ;
END NETS
END DESIGN

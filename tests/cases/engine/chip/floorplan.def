VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 51300 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 51570 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 51840 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 52110 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 52380 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 52650 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 52920 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 53190 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 53460 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 53730 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 54000 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 54270 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 54540 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 54810 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 55080 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 55350 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 55620 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 55890 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 56160 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 56430 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 56700 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 56970 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 57240 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 57510 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 57780 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 58050 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 58320 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 58590 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 58860 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 59130 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 59400 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 59670 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 59940 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 60210 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 60480 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 60750 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 61020 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 61290 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 61560 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 61830 FS DO 4400 BY 1 STEP 54 0 ;
TRACKS Y 24 DO 2500 STEP 48 LAYER M4 ;
TRACKS X 24 DO 5000 STEP 48 LAYER M5 ;
TRACKS Y 32 DO 1875 STEP 64 LAYER M6 ;
TRACKS X 32 DO 3750 STEP 64 LAYER M7 ;
COMPONENTS 6 ;
    - u_tile0 tile + FIXED ( 10000 70000 ) N ;
    - u_tile1 tile + FIXED ( 130000 70000 ) FN ;
    - u_tile2 tile + FIXED ( 130000 10000 ) S ;
    - u_dmux dmux + FIXED ( 10000 10000 ) N ;
    - u_reg0 DFFHQNx1_ASAP7_75t_R + PLACED ( 100980 51300 ) N ;
    - u_reg1 DFFHQNx1_ASAP7_75t_R + PLACED ( 109080 51840 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_in + NET clk_in + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 100000 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 96000 54000 ) ( 126000 66000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 576 + SHAPE STRIPE ( 60000 0 ) ( * 120000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk_in ( PIN clk_in ) ( u_tile0 clk ) ( u_tile1 clk ) ( u_tile2 clk ) ( u_dmux clk )
      ( u_reg0 CLK ) ( u_reg1 CLK ) + USE CLOCK ;
    - scan_bus ( u_tile0 rst_n ) ( u_tile1 rst_n ) + USE SIGNAL
      + ROUTED M4 ( 140000 57000 ) ( 170000 * ) ;
    - shield ( u_tile2 rst_n ) + USE SIGNAL
      + ROUTED M5 ( 150000 54000 ) RECT ( 0 0 6000 12000 ) ;
END NETS
END DESIGN

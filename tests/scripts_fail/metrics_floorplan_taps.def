VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3240 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1350 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1620 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 1890 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 1620 1080 ) FS ;
    - buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
    - buffer_3 BUFx2_ASAP7_75t_SL + PLACED ( 2700 1080 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - TAP_TAPCELL_ROW_1_0 TAPCELL_ASAP7_75t_L + FIXED ( 11772 1080 ) FS ;
    - TAP_TAPCELL_ROW_2_1 TAPCELL_ASAP7_75t_L + FIXED ( 11772 1350 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 12918 1620 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( flop_0 CLK ) + USE SIGNAL ;
END NETS
END DESIGN

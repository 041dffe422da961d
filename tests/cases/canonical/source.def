VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 12000 ) ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 100 BY 1 STEP 54 0 ;
NONDEFAULTRULES 1 ;
    - NDR_2W_2S
      + LAYER M1 WIDTH 36 SPACING 36
      + LAYER M2 WIDTH 36 SPACING 36
      + LAYER M3 WIDTH 36 SPACING 36
      + LAYER M4 WIDTH 48 SPACING 48
      + LAYER M5 WIDTH 48 SPACING 48
      + LAYER M6 WIDTH 64 SPACING 64
      + LAYER M7 WIDTH 64 SPACING 64
      + LAYER M8 WIDTH 80 SPACING 80
      + LAYER M9 WIDTH 80 SPACING 80
    ;
END NONDEFAULTRULES
REGIONS 1 ;
    - queue ( 2160 2970 ) ( 5400 3510 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 4 ;
    - spare_0_inv INVx1_ASAP7_75t_R + PLACED ( 7020 2430 ) FS ;
    - clock_buffer BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 2430 ) FS ;
    - flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 2970 ) FS ;
    - driver BUFx2_ASAP7_75t_R + PLACED ( 5940 2700 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 6000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 11988 6000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 8000 3000 ) ( 9000 3500 ) ;
END BLOCKAGES
NETS 4 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
    - clk_leaf ( clock_buffer Y ) ( flop CLK ) + USE CLOCK + NONDEFAULTRULE NDR_2W_2S ;
    - d ( flop QN ) ( driver A ) + USE SIGNAL ;
    - q ( driver Y ) ( PIN q ) ( flop D ) + USE SIGNAL ;
END NETS
GROUPS 1 ;
    - queue flop + REGION queue ;
END GROUPS
END DESIGN

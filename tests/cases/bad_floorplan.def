VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN are_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 154710 153180 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2825 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2825 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 35000 95000 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 151740 FS DO 2825 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - stage_lo_0 fakeram7_64x256 + FIXED ( 1080 94320 ) FN ;
    - stage_lo_1 fakeram7_64x256 + FIXED ( 1080 47520 ) FN ;
    - stage_hi_0 fakeram7_64x256 + FIXED ( 120380 94320 ) N ;
    - stage_hi_1 fakeram7_64x256 + FIXED ( 120380 47520 ) N ;
    - slot_0 fakeram7_128x64 + FIXED ( 50635 6480 ) FN ;
    - slot_1 fakeram7_128x64 + FIXED ( 50635 28080 ) FN ;
    - slot_2 fakeram7_128x64 + FIXED ( 50635 49680 ) FN ;
    - slot_3 fakeram7_128x64 + FIXED ( 50635 71280 ) S ;
    - slot_4 fakeram7_128x64 + FIXED ( 87355 6480 ) N ;
    - slot_5 fakeram7_128x64 + FIXED ( 87355 28080 ) N ;
    - slot_6 fakeram7_128x64 + FIXED ( 87355 49680 ) FN ;
    - slot_7 fakeram7_128x64 + FIXED ( 87355 71280 ) N ;
    - rank fakeram7_256x34 + FIXED ( 41705 6000 ) N ;
END COMPONENTS
PINS 4 ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 22668 152930 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 22764 250 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + FIXED ( 10000 250 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -500 -500 ) ( 500 500 )
        + FIXED ( 77000 77000 ) N ;
END PINS
NETS 3 ;
    - in_data[0] ( PIN in_data[0] ) + USE SIGNAL ;
    - out_data[0] ( PIN out_data[0] ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN

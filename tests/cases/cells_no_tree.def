VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - input_buffer BUFx2_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - first DFFHQNx1_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - second DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - output_inverter INVx1_ASAP7_75t_R + PLACED ( 3456 0 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE CLOCK ;
    - data ( PIN data ) ( input_buffer A ) + USE SIGNAL ;
    - buffered ( input_buffer Y ) ( first D ) + USE SIGNAL ;
    - first_qn ( first QN ) ( second D ) + USE SIGNAL ;
    - second_qn ( second QN ) ( output_inverter A ) + USE SIGNAL ;
    - result ( output_inverter Y ) ( PIN result ) + USE SIGNAL ;
END NETS
END DESIGN

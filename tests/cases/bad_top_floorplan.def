VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN are_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 697680 348840 ) ;
COMPONENTS 8 ;
    - u_slice0 are_slice + FIXED ( 12000 180360 ) N ;
    - u_slice1 are_slice + FIXED ( 185808 180360 ) N ;
    - u_slice2 are_slice + FIXED ( 364616 180360 ) N ;
    - u_slice3 are_slice + FIXED ( 533424 180360 ) N ;
    - u_slice4 are_slice + FIXED ( 12000 8100 ) FS ;
    - u_slice5 are_slice + FIXED ( 185808 8100 ) N ;
    - u_slice6 are_slice + FIXED ( 364616 8100 ) FS ;
    - u_slice7 are_slice + FIXED ( 533424 8100 ) FS ;
END COMPONENTS
PINS 3 ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 100000 348590 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 300000 ) N ;
    - s1_in_valid + NET s1_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 50000 348590 ) N ;
END PINS
NETS 3 ;
    - cfg_valid ( PIN cfg_valid ) ;
    - clk ( PIN clk ) ;
    - s1_in_valid ( PIN s1_in_valid ) ;
END NETS
END DESIGN

# are_top of eight ports and a clock, whose s0_in_valid asks 700 ps of setup
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO are_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.500 0.2 0.524 ;
    END
  END clk
  PIN s0_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.500 0.2 1.524 ;
    END
  END s0_in_valid
  PIN s0_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.500 0.2 2.524 ;
    END
  END s0_in_ready
  PIN s0_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.500 0.2 3.524 ;
    END
  END s0_out_valid
  PIN s0_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.500 0.2 4.524 ;
    END
  END s0_out_ready
  PIN cfg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.500 0.2 5.524 ;
    END
  END cfg_valid
  PIN cfg_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 6.500 0.2 6.524 ;
    END
  END cfg_ready
  PIN nack_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 7.500 0.2 7.524 ;
    END
  END nack_valid
  PIN nack_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 8.500 0.2 8.524 ;
    END
  END nack_ready
  OBS
    LAYER M4 ;
      RECT 0.5 0.5 19.5 9.5 ;
  END
END are_top

END LIBRARY

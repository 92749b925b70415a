VERSION 5.8 ;
DESIGN dpd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 198720 99360 ) ;
COMPONENTS 1 ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_L + SOURCE TIMING + PLACED ( 35478 53190 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -16 ) ( 150 16 )
        + FIXED ( 150 53200 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
END NETS
END DESIGN

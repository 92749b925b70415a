VERSION 5.8 ;
DESIGN dpd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 6 ;
    - _3_ INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_reg.value$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6480 1080 ) N ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
END DESIGN

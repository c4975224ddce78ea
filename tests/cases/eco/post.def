# -----------------------------------------------------------------------------
# post.def  Small rri layout after a passing ECO
# -----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rri ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20000 ) ( 12000 20000 ) ( 12000 12000 ) ( 20000 12000 ) ( 20000 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 10800 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 11070 FS DO 300 BY 1 STEP 54 0 ;
TRACKS X 9 DO 555 STEP 36 LAYER M1 ;
GCELLGRID X 0 DO 35 STEP 570 ;
VIAS 1 ;
    - VIA12_test + RECT M1 ( -9 -9 ) ( 9 9 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 27 ;
    - u_ram.u_macro fakeram_32x46 + FIXED ( 1080 1080 ) N ;
    - u_regfile\[0\].u_macro fakeregfile_64x64 + SOURCE DIST + FIXED ( 1080 5400 ) FN ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 10800 ) N ;
    - PHY_EDGE_ROW_1_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 11070 ) FS ;
    - TAP_TAPCELL_ROW_0_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 6480 10800 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_R + PLACED ( 1188 10800 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_R + PLACED ( 1404 10800 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6588 11070 ) FS ;
    - u_buf_1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1836 10800 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 2052 10800 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 2160 10800 ) N ;
    - u_nor_0 NOR2xp33_ASAP7_75t_R + PLACED ( 2430 10800 ) N ;
    - u_or_0 AND2x2_ASAP7_75t_R + PLACED ( 2592 10800 ) N ;
    - u_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 11070 ) FS ;
    - u_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 11070 ) FS ;
    - u_reg_2 SDFHx1_ASAP7_75t_R + PLACED ( 3348 11070 ) FS ;
    - u_gate.u_icg ICGx1_ASAP7_75t_SL + PLACED ( 4860 11070 ) S ;
    - u_xor_0 XOR2xp5_ASAP7_75t_R + PLACED ( 2808 10800 ) FN ;
    - u_ao_0 AO21x1_ASAP7_75t_R + PLACED ( 3078 10800 ) N ;
    - u_oa_0 OA211x2_ASAP7_75t_L + PLACED ( 3348 10800 ) N ;
    - u_tie_0 TIEHIx1_ASAP7_75t_R + PLACED ( 3672 10800 ) N ;
    - FILLER_0_11 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3942 10800 ) N ;
    - FILLER_0_12 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4050 10800 ) N ;
    - FILLER_1_20 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 5832 11070 ) FS ;
    - FILLER_0_13 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1620 10800 ) N ;
    - FILLER_0_14 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2268 10800 ) N ;
    - eco_buf_0 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2322 10800 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -5000 ) ( 1000 5000 )
        + LAYER M9 ( -6000 -5000 ) ( -4000 5000 )
        + FIXED ( 15000 6000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 6012 120 ) N ;
    - dec_valid + NET dec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 120 9012 ) N ;
    - rob_ready + NET rob_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 3012 19880 ) S
      + PORT
        + LAYER M6 ( -12 -120 ) ( 12 120 )
        + FIXED ( 3060 19880 ) S ;
END PINS
BLOCKAGES 1 ;
    - LAYER M1 RECT ( 12100 12100 ) ( 20000 20000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M9 2000 + SHAPE STRIPE ( 15000 1000 ) ( 15000 11000 ) ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( u_reg_0 CLK ) ( u_reg_1 CLK )
      + ROUTED M2 ( 6012 120 ) ( * 10800 ) ;
    - n1 ( u_inv_0 Y ) ( eco_buf_0 A ) ;
END NETS
END DESIGN

# Spare check case: good.def without any spare or tie cell
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 1091 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 1091 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 1091 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - FILLER_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 56160 10800 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 56700 10800 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 55080 10800 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2160 ) N ;
    - clkbuf BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 15120 6480 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 34020 11070 ) FS ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 12960 17280 ) N ;
    - u_chain\[0\].u_ff SDFHx1_ASAP7_75t_R + PLACED ( 20088 6480 ) N ;
    - u_chain\[1\].u_ff SDFHx1_ASAP7_75t_R + PLACED ( 20088 6750 ) FS ;
    - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 18036 6750 ) FS ;
    - u_inv2 INVx1_ASAP7_75t_R + PLACED ( 30024 10800 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 25056 10800 ) N ;
    - u_ram fakeram_256x128 + FIXED ( 48000 1080 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 6624 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 10944 ) N ;
    - q_n + NET q_n + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 10944 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 17424 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 6912 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 7200 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 7200 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 59994 2430 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 59994 2160 ) ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( clkbuf A ) + USE CLOCK
      + ROUTED M4 ( 0 6624 ) ( 15165 * )
      NEW M2 ( 15165 6624 ) VIA23 ;
    - clk_buf ( clkbuf Y ) ( u_chain\[0\].u_ff CLK ) ( u_chain\[1\].u_ff CLK ) + USE CLOCK
      + ROUTED M2 ( 15435 6615 ) ( 20205 * ) ;
    - d_in ( PIN d_in ) ( u_inv1 A ) ( u_nand B ) + USE SIGNAL
      + ROUTED M4 ( 0 10944 ) ( 25155 * ) ;
    - n1 ( u_inv1 Y ) ( u_chain\[0\].u_ff D ) + USE SIGNAL
      + ROUTED M2 ( 18117 6687 ) ( 20295 * ) ;
    - n2 ( u_nand Y ) ( u_chain\[1\].u_ff D ) ( u_and A ) + USE SIGNAL
      + ROUTED M3 ( 25137 10872 ) ( * 6885 )
      NEW M2 ( 20295 6885 ) ( 25137 * )
      NEW M2 ( 25137 10872 ) ( 34101 * ) ;
    - n3 ( u_and Y ) ( u_buf A ) + USE SIGNAL
      + ROUTED M4 ( 13041 17352 ) ( 34263 * ) ;
    - q1 ( u_chain\[0\].u_ff QN ) ( u_chain\[1\].u_ff SI ) ( u_nand A ) + USE SIGNAL
      + ROUTED M2 ( 21411 6615 ) ( 25083 * ) ;
    - q2 ( u_chain\[1\].u_ff QN ) ( PIN scan_out ) ( u_inv2 A )
      ( u_and B ) + USE SIGNAL
      + ROUTED M4 ( 21411 7200 ) ( 60000 * ) ;
    - q_n ( u_inv2 Y ) ( PIN q_n ) + USE SIGNAL
      + ROUTED M4 ( 30105 10944 ) ( 60000 * ) ;
    - q_out ( u_buf Y ) ( PIN q_out ) + USE SIGNAL
      + ROUTED M4 ( 13185 17424 ) ( 60000 * ) ;
    - scan_en ( PIN scan_en ) ( u_chain\[0\].u_ff SE ) ( u_chain\[1\].u_ff SE ) + USE SIGNAL
      + ROUTED M4 ( 0 6912 ) ( 20403 * ) ;
    - scan_in ( PIN scan_in ) ( u_chain\[0\].u_ff SI ) + USE SIGNAL
      + ROUTED M4 ( 0 7200 ) ( 20457 * ) ;
END NETS
END DESIGN

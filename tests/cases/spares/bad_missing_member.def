# Spare check case: good.def without eco_spare_c02_xor2_1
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
COMPONENTS 64 ;
    - FILLER_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 56160 10800 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 56700 10800 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 55080 10800 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2160 ) N ;
    - clkbuf BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 15120 6480 ) N ;
    - eco_spare_c01_ao22_1 AO22x1_ASAP7_75t_L + FIXED ( 7344 2430 ) FS ;
    - eco_spare_c01_aoi21_1 AOI21x1_ASAP7_75t_L + FIXED ( 4104 2430 ) FS ;
    - eco_spare_c01_aoi22_1 AOI22x1_ASAP7_75t_L + FIXED ( 4968 2430 ) FS ;
    - eco_spare_c01_and2_1 AND2x2_ASAP7_75t_L + FIXED ( 7776 2160 ) N ;
    - eco_spare_c01_buf2_1 BUFx2_ASAP7_75t_L + FIXED ( 5832 2160 ) N ;
    - eco_spare_c01_buf4_1 BUFx4_ASAP7_75t_L + FIXED ( 6102 2160 ) N ;
    - eco_spare_c01_flop_1 SDFHx1_ASAP7_75t_R + FIXED ( 8208 2430 ) FS ;
    - eco_spare_c01_hold_1 HB4xp67_ASAP7_75t_R + FIXED ( 7830 2430 ) FS ;
    - eco_spare_c01_inv2_1 INVx2_ASAP7_75t_L + FIXED ( 5076 2160 ) N ;
    - eco_spare_c01_inv2_2 INVx2_ASAP7_75t_L + FIXED ( 5292 2160 ) N ;
    - eco_spare_c01_inv4_1 INVx4_ASAP7_75t_L + FIXED ( 5508 2160 ) N ;
    - eco_spare_c01_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 6480 2160 ) N ;
    - eco_spare_c01_nand2_2 NAND2x1_ASAP7_75t_L + FIXED ( 6804 2160 ) N ;
    - eco_spare_c01_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 7128 2160 ) N ;
    - eco_spare_c01_nor2_2 NOR2x1_ASAP7_75t_L + FIXED ( 7452 2160 ) N ;
    - eco_spare_c01_oai21_1 OAI21x1_ASAP7_75t_L + FIXED ( 4536 2430 ) FS ;
    - eco_spare_c01_oai22_1 OAI22x1_ASAP7_75t_L + FIXED ( 5508 2430 ) FS ;
    - eco_spare_c01_or2_1 OR2x2_ASAP7_75t_L + FIXED ( 8100 2160 ) N ;
    - eco_spare_c01_tie_1 TIELOx1_ASAP7_75t_R + FIXED ( 4104 2160 ) N ;
    - eco_spare_c01_tie_2 TIELOx1_ASAP7_75t_R + FIXED ( 4266 2160 ) N ;
    - eco_spare_c01_tie_3 TIELOx1_ASAP7_75t_R + FIXED ( 4428 2160 ) N ;
    - eco_spare_c01_tie_4 TIELOx1_ASAP7_75t_R + FIXED ( 4590 2160 ) N ;
    - eco_spare_c01_tie_5 TIELOx1_ASAP7_75t_R + FIXED ( 4752 2160 ) N ;
    - eco_spare_c01_tie_6 TIELOx1_ASAP7_75t_R + FIXED ( 4914 2160 ) N ;
    - eco_spare_c01_xnor2_1 XNOR2x1_ASAP7_75t_L + FIXED ( 6696 2430 ) FS ;
    - eco_spare_c01_xor2_1 XOR2x1_ASAP7_75t_L + FIXED ( 6048 2430 ) FS ;
    - eco_spare_c02_ao22_1 AO22x1_ASAP7_75t_L + FIXED ( 8424 14310 ) FS ;
    - eco_spare_c02_aoi21_1 AOI21x1_ASAP7_75t_L + FIXED ( 5184 14310 ) FS ;
    - eco_spare_c02_aoi22_1 AOI22x1_ASAP7_75t_L + FIXED ( 6048 14310 ) FS ;
    - eco_spare_c02_and2_1 AND2x2_ASAP7_75t_L + FIXED ( 8856 14040 ) N ;
    - eco_spare_c02_buf2_1 BUFx2_ASAP7_75t_L + FIXED ( 6912 14040 ) N ;
    - eco_spare_c02_buf4_1 BUFx4_ASAP7_75t_L + FIXED ( 7182 14040 ) N ;
    - eco_spare_c02_flop_1 SDFHx1_ASAP7_75t_R + FIXED ( 9288 14310 ) FS ;
    - eco_spare_c02_hold_1 HB4xp67_ASAP7_75t_R + FIXED ( 8910 14310 ) FS ;
    - eco_spare_c02_inv2_1 INVx2_ASAP7_75t_L + FIXED ( 6156 14040 ) N ;
    - eco_spare_c02_inv2_2 INVx2_ASAP7_75t_L + FIXED ( 6372 14040 ) N ;
    - eco_spare_c02_inv4_1 INVx4_ASAP7_75t_L + FIXED ( 6588 14040 ) N ;
    - eco_spare_c02_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 7560 14040 ) N ;
    - eco_spare_c02_nand2_2 NAND2x1_ASAP7_75t_L + FIXED ( 7884 14040 ) N ;
    - eco_spare_c02_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 8208 14040 ) N ;
    - eco_spare_c02_nor2_2 NOR2x1_ASAP7_75t_L + FIXED ( 8532 14040 ) N ;
    - eco_spare_c02_oai21_1 OAI21x1_ASAP7_75t_L + FIXED ( 5616 14310 ) FS ;
    - eco_spare_c02_oai22_1 OAI22x1_ASAP7_75t_L + FIXED ( 6588 14310 ) FS ;
    - eco_spare_c02_or2_1 OR2x2_ASAP7_75t_L + FIXED ( 9180 14040 ) N ;
    - eco_spare_c02_tie_1 TIELOx1_ASAP7_75t_R + FIXED ( 5184 14040 ) N ;
    - eco_spare_c02_tie_2 TIELOx1_ASAP7_75t_R + FIXED ( 5346 14040 ) N ;
    - eco_spare_c02_tie_3 TIELOx1_ASAP7_75t_R + FIXED ( 5508 14040 ) N ;
    - eco_spare_c02_tie_4 TIELOx1_ASAP7_75t_R + FIXED ( 5670 14040 ) N ;
    - eco_spare_c02_tie_5 TIELOx1_ASAP7_75t_R + FIXED ( 5832 14040 ) N ;
    - eco_spare_c02_tie_6 TIELOx1_ASAP7_75t_R + FIXED ( 5994 14040 ) N ;
    - eco_spare_c02_xnor2_1 XNOR2x1_ASAP7_75t_L + FIXED ( 7776 14310 ) FS ;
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
NETS 25 ;
    - clk ( PIN clk ) ( clkbuf A ) + USE CLOCK
      + ROUTED M4 ( 0 6624 ) ( 15165 * )
      NEW M2 ( 15165 6624 ) VIA23 ;
    - clk_buf ( clkbuf Y ) ( u_chain\[0\].u_ff CLK ) ( u_chain\[1\].u_ff CLK ) + USE CLOCK
      + ROUTED M2 ( 15435 6615 ) ( 20205 * ) ;
    - d_in ( PIN d_in ) ( u_inv1 A ) ( u_nand B ) + USE SIGNAL
      + ROUTED M4 ( 0 10944 ) ( 25155 * ) ;
    - eco_spare_c01_tie_1_net ( eco_spare_c01_tie_1 L ) ( eco_spare_c01_inv2_1 A ) ( eco_spare_c01_inv2_2 A )
      ( eco_spare_c01_inv4_1 A ) ( eco_spare_c01_buf2_1 A ) ( eco_spare_c01_buf4_1 A ) ( eco_spare_c01_nand2_1 A )
      ( eco_spare_c01_nand2_1 B ) ( eco_spare_c01_nand2_2 A ) + USE SIGNAL
      + ROUTED M2 ( 4185 2232 ) ( 6885 * ) ;
    - eco_spare_c01_tie_2_net ( eco_spare_c01_tie_2 L ) ( eco_spare_c01_nand2_2 B ) ( eco_spare_c01_nor2_1 A )
      ( eco_spare_c01_nor2_1 B ) ( eco_spare_c01_nor2_2 A ) ( eco_spare_c01_nor2_2 B ) ( eco_spare_c01_and2_1 A )
      ( eco_spare_c01_and2_1 B ) ( eco_spare_c01_or2_1 A ) + USE SIGNAL
      + ROUTED M2 ( 4347 2304 ) ( 8181 * ) ;
    - eco_spare_c01_tie_3_net ( eco_spare_c01_tie_3 L ) ( eco_spare_c01_or2_1 B ) ( eco_spare_c01_aoi21_1 A1 )
      ( eco_spare_c01_aoi21_1 A2 ) ( eco_spare_c01_aoi21_1 B ) ( eco_spare_c01_oai21_1 A1 ) ( eco_spare_c01_oai21_1 A2 )
      ( eco_spare_c01_oai21_1 B ) ( eco_spare_c01_aoi22_1 A1 ) + USE SIGNAL
      + ROUTED M3 ( 4509 2304 ) ( * 2556 ) ;
    - eco_spare_c01_tie_4_net ( eco_spare_c01_tie_4 L ) ( eco_spare_c01_aoi22_1 A2 ) ( eco_spare_c01_aoi22_1 B1 )
      ( eco_spare_c01_aoi22_1 B2 ) ( eco_spare_c01_oai22_1 A1 ) ( eco_spare_c01_oai22_1 A2 ) ( eco_spare_c01_oai22_1 B1 )
      ( eco_spare_c01_oai22_1 B2 ) ( eco_spare_c01_xor2_1 A ) + USE SIGNAL
      + ROUTED M3 ( 4671 2304 ) ( * 2556 ) ;
    - eco_spare_c01_tie_5_net ( eco_spare_c01_tie_5 L ) ( eco_spare_c01_xor2_1 B ) ( eco_spare_c01_xnor2_1 A )
      ( eco_spare_c01_xnor2_1 B ) ( eco_spare_c01_ao22_1 A1 ) ( eco_spare_c01_ao22_1 A2 ) ( eco_spare_c01_ao22_1 B1 )
      ( eco_spare_c01_ao22_1 B2 ) ( eco_spare_c01_hold_1 A ) + USE SIGNAL
      + ROUTED M3 ( 4833 2304 ) ( * 2556 ) ;
    - eco_spare_c01_tie_6_net ( eco_spare_c01_tie_6 L ) ( eco_spare_c01_flop_1 CLK ) ( eco_spare_c01_flop_1 D )
      ( eco_spare_c01_flop_1 SE ) ( eco_spare_c01_flop_1 SI ) + USE SIGNAL
      + ROUTED M3 ( 4995 2304 ) ( * 2556 ) ;
    - eco_spare_c02_ao22_1_Y ( eco_spare_c02_ao22_1 Y ) + USE SIGNAL ;
    - eco_spare_c02_tie_1_net ( eco_spare_c02_tie_1 L ) ( eco_spare_c02_inv2_1 A ) ( eco_spare_c02_inv2_2 A )
      ( eco_spare_c02_inv4_1 A ) ( eco_spare_c02_buf2_1 A ) ( eco_spare_c02_buf4_1 A ) ( eco_spare_c02_nand2_1 A )
      ( eco_spare_c02_nand2_1 B ) ( eco_spare_c02_nand2_2 A ) + USE SIGNAL
      + ROUTED M2 ( 5265 14112 ) ( 7965 * ) ;
    - eco_spare_c02_tie_2_net ( eco_spare_c02_tie_2 L ) ( eco_spare_c02_nand2_2 B ) ( eco_spare_c02_nor2_1 A )
      ( eco_spare_c02_nor2_1 B ) ( eco_spare_c02_nor2_2 A ) ( eco_spare_c02_nor2_2 B ) ( eco_spare_c02_and2_1 A )
      ( eco_spare_c02_and2_1 B ) ( eco_spare_c02_or2_1 A ) + USE SIGNAL
      + ROUTED M2 ( 5427 14184 ) ( 9261 * ) ;
    - eco_spare_c02_tie_3_net ( eco_spare_c02_tie_3 L ) ( eco_spare_c02_or2_1 B ) ( eco_spare_c02_aoi21_1 A1 )
      ( eco_spare_c02_aoi21_1 A2 ) ( eco_spare_c02_aoi21_1 B ) ( eco_spare_c02_oai21_1 A1 ) ( eco_spare_c02_oai21_1 A2 )
      ( eco_spare_c02_oai21_1 B ) ( eco_spare_c02_aoi22_1 A1 ) + USE SIGNAL
      + ROUTED M3 ( 5589 14184 ) ( * 14436 ) ;
    - eco_spare_c02_tie_4_net ( eco_spare_c02_tie_4 L ) ( eco_spare_c02_aoi22_1 A2 ) ( eco_spare_c02_aoi22_1 B1 )
      ( eco_spare_c02_aoi22_1 B2 ) ( eco_spare_c02_oai22_1 A1 ) ( eco_spare_c02_oai22_1 A2 ) ( eco_spare_c02_oai22_1 B1 )
      ( eco_spare_c02_oai22_1 B2 ) + USE SIGNAL
      + ROUTED M3 ( 5751 14184 ) ( * 14436 ) ;
    - eco_spare_c02_tie_5_net ( eco_spare_c02_tie_5 L ) ( eco_spare_c02_xnor2_1 A )
      ( eco_spare_c02_xnor2_1 B ) ( eco_spare_c02_ao22_1 A1 ) ( eco_spare_c02_ao22_1 A2 ) ( eco_spare_c02_ao22_1 B1 )
      ( eco_spare_c02_ao22_1 B2 ) ( eco_spare_c02_hold_1 A ) + USE SIGNAL
      + ROUTED M3 ( 5913 14184 ) ( * 14436 ) ;
    - eco_spare_c02_tie_6_net ( eco_spare_c02_tie_6 L ) ( eco_spare_c02_flop_1 CLK ) ( eco_spare_c02_flop_1 D )
      ( eco_spare_c02_flop_1 SE ) ( eco_spare_c02_flop_1 SI ) + USE SIGNAL
      + ROUTED M3 ( 6075 14184 ) ( * 14436 ) ;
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

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 45000 ) ;
ROW ROW_36 asap7sc7p5t 1080 9720 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 9990 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 10260 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 10530 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 36450 FS DO 886 BY 1 STEP 54 0 ;
COMPONENTS 39 ;
    - spare_g01_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 8640 9720 ) N ;
    - spare_g01_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 10098 9720 ) N ;
    - spare_g01_inv1 INVx2_ASAP7_75t_R + PLACED ( 11556 9720 ) N ;
    - spare_g01_inv2 INVx2_ASAP7_75t_R + PLACED ( 11880 9720 ) N ;
    - spare_g01_inv3 INVx2_ASAP7_75t_R + PLACED ( 12204 9720 ) N ;
    - spare_g01_inv4 INVx2_ASAP7_75t_R + PLACED ( 12528 9720 ) N ;
    - spare_g01_buf1 BUFx2_ASAP7_75t_R + PLACED ( 8640 9990 ) FS ;
    - spare_g01_buf2 BUFx2_ASAP7_75t_R + PLACED ( 9018 9990 ) FS ;
    - spare_g01_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 9396 9990 ) FS ;
    - spare_g01_nand2_2 NAND2x1_ASAP7_75t_R + PLACED ( 9828 9990 ) FS ;
    - spare_g01_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 10260 9990 ) FS ;
    - spare_g01_nor2_2 NOR2x1_ASAP7_75t_R + PLACED ( 17766 9990 ) FS ;
    - spare_g01_aoi22_1 AOI22x1_ASAP7_75t_R + PLACED ( 8640 10260 ) N ;
    - spare_g01_oai22_1 OAI22x1_ASAP7_75t_R + PLACED ( 9288 10260 ) N ;
    - spare_g01_xor2_1 XOR2x2_ASAP7_75t_R + PLACED ( 9936 10260 ) N ;
    - spare_g01_tie1 TIELOx1_ASAP7_75t_R + PLACED ( 10638 10260 ) N ;
    - spare_g02_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 38880 9720 ) N ;
    - spare_g02_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 40338 9720 ) N ;
    - spare_g02_inv1 INVx2_ASAP7_75t_R + PLACED ( 41796 9720 ) N ;
    - spare_g02_inv2 INVx2_ASAP7_75t_R + PLACED ( 42120 9720 ) N ;
    - spare_g02_inv3 INVx2_ASAP7_75t_R + PLACED ( 42444 9720 ) N ;
    - spare_g02_buf1 BUFx2_ASAP7_75t_R + PLACED ( 38880 9990 ) FS ;
    - spare_g02_buf2 BUFx2_ASAP7_75t_R + PLACED ( 39258 9990 ) FS ;
    - spare_g02_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 39636 9990 ) FS ;
    - spare_g02_nand2_2 NAND2x1_ASAP7_75t_R + PLACED ( 40068 9990 ) FS ;
    - spare_g02_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 40500 9990 ) FS ;
    - spare_g02_nor2_2 NOR2x1_ASAP7_75t_R + PLACED ( 38880 10260 ) N ;
    - spare_g02_aoi22_1 AOI22x1_ASAP7_75t_R + PLACED ( 39312 10260 ) N ;
    - spare_g02_oai22_1 OAI22x1_ASAP7_75t_R + PLACED ( 39960 10260 ) N ;
    - spare_g02_xor2_1 XOR2x2_ASAP7_75t_R + PLACED ( 40608 10260 ) N ;
    - spare_g02_tie1 TIELOx1_ASAP7_75t_R + PLACED ( 41310 10260 ) N ;
    - u_core.count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12960 9720 ) N ;
    - u_core.valid_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 10530 ) FS ;
    - u_core.hold_l$_DLATCH_N_ DHLx1_ASAP7_75t_R + PLACED ( 42120 10530 ) FS ;
    - u_core.flag_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 25380 36450 ) FS ;
    - u_core._101_ INVx1_ASAP7_75t_R + PLACED ( 14580 9720 ) N ;
    - clkbuf_1 BUFx4_ASAP7_75t_R + PLACED ( 12960 10530 ) FS ;
    - clkbuf_2 BUFx4_ASAP7_75t_R + PLACED ( 43200 9990 ) FS ;
    - clkbuf_3 BUFx4_ASAP7_75t_R + PLACED ( 43200 9720 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20016 ) N ;
    - evt_valid + NET evt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 24048 ) N ;
    - evt_ready + NET evt_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 28032 ) N ;
END PINS
NETS 12 ;
    - core_clk ( PIN core_clk ) ( clkbuf_1 A ) ( clkbuf_2 A ) ( clkbuf_3 A ) + USE CLOCK ;
    - clknet_1 ( clkbuf_1 Y ) ( u_core.count_q\[0\]$_DFF_P_ CLK ) ( u_core.flag_q$_DFF_P_ CLK )
      ( spare_g01_flop1 CLK ) ( spare_g01_flop2 CLK ) + USE CLOCK ;
    - clknet_2 ( clkbuf_2 Y ) ( u_core.valid_q$_DFF_P_ CLK ) ( u_core.hold_l$_DLATCH_N_ CLK )
      ( spare_g02_flop1 CLK ) + USE CLOCK ;
    - clknet_3 ( clkbuf_3 Y ) ( spare_g02_flop2 CLK ) + USE CLOCK ;
    - evt_valid ( PIN evt_valid ) ( u_core.flag_q$_DFF_P_ D ) ( u_core.hold_l$_DLATCH_N_ D )
      ( u_core.count_q\[0\]$_DFF_P_ SE ) ( u_core.count_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - evt_ready ( PIN evt_ready ) ( u_core.flag_q$_DFF_P_ QN ) + USE SIGNAL ;
    - u_core._000_ ( u_core._101_ Y ) ( u_core.count_q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 14715 9855 ) ( 13311 * )
      NEW M1 ( 14715 9855 ) VIA12
      NEW M1 ( 13311 9855 ) VIA12 ;
    - u_core.count_q\[0\] ( u_core.count_q\[0\]$_DFF_P_ QN ) ( u_core._101_ A ) + USE SIGNAL ;
    - spare_g01_tie ( spare_g01_tie1 L ) ( spare_g01_flop1 D ) ( spare_g01_flop1 SE )
      ( spare_g01_flop1 SI ) ( spare_g01_flop2 D ) ( spare_g01_flop2 SE ) ( spare_g01_flop2 SI )
      ( spare_g01_inv1 A ) ( spare_g01_inv2 A ) ( spare_g01_inv3 A ) ( spare_g01_inv4 A )
      ( spare_g01_buf1 A ) ( spare_g01_buf2 A ) ( spare_g01_nand2_1 A ) ( spare_g01_nand2_1 B )
      ( spare_g01_nand2_2 A ) ( spare_g01_nand2_2 B ) ( spare_g01_nor2_1 A ) ( spare_g01_nor2_1 B )
      ( spare_g01_nor2_2 A ) ( spare_g01_nor2_2 B ) ( spare_g01_aoi22_1 A1 )
      ( spare_g01_aoi22_1 A2 ) ( spare_g01_aoi22_1 B1 ) ( spare_g01_aoi22_1 B2 )
      ( spare_g01_oai22_1 A1 ) ( spare_g01_oai22_1 A2 ) ( spare_g01_oai22_1 B1 )
      ( spare_g01_oai22_1 B2 ) ( spare_g01_xor2_1 A ) ( spare_g02_nand2_1 A ) + USE SIGNAL ;
    - spare_g01_inv1_y ( spare_g01_inv1 Y ) + USE SIGNAL ;
    - spare_g02_tie ( spare_g02_tie1 L ) ( spare_g02_flop1 D ) ( spare_g02_flop1 SE )
      ( spare_g02_flop1 SI ) ( spare_g02_flop2 D ) ( spare_g02_flop2 SE ) ( spare_g02_flop2 SI )
      ( spare_g02_inv1 A ) ( spare_g02_inv2 A ) ( spare_g02_inv3 A ) ( spare_g02_buf1 A )
      ( spare_g02_buf2 A ) ( spare_g02_nand2_1 B ) ( spare_g02_nand2_2 A ) ( spare_g02_nand2_2 B )
      ( spare_g02_nor2_1 A ) ( spare_g02_nor2_1 B ) ( spare_g02_nor2_2 A ) ( spare_g02_nor2_2 B )
      ( spare_g02_aoi22_1 A1 ) ( spare_g02_aoi22_1 A2 ) ( spare_g02_aoi22_1 B1 )
      ( spare_g02_aoi22_1 B2 ) ( spare_g02_oai22_1 A1 ) ( spare_g02_oai22_1 A2 )
      ( spare_g02_oai22_1 B1 ) ( spare_g02_oai22_1 B2 ) ( spare_g02_xor2_1 A )
      ( spare_g02_xor2_1 B ) + USE SIGNAL ;
    - u_core._002_ ( spare_g02_buf1 Y ) ( u_core.valid_q$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 38871 10071 ) ( 40023 * )
      NEW M3 ( 38871 10071 ) ( * 10665 )
      NEW M2 ( 38871 10071 ) VIA23 ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_reach_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 10800 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 21600 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 27000 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 34 ;
    - u_ram fakeram7_128x64 + FIXED ( 40000 2000 ) N ;
    - u_logic INVx1_ASAP7_75t_R + PLACED ( 20034 10800 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
    - FILLER_1_0 FILLERxp5_ASAP7_75t_R
      + SOURCE DIST + PLACED ( 1080 10800 ) N ;
    - spare_00_flop SDFHx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - spare_00_inv_0 INVx1_ASAP7_75t_R + PLACED ( 6210 1080 ) N ;
    - spare_00_inv_1 INVx1_ASAP7_75t_L + PLACED ( 6372 1080 ) N ;
    - spare_00_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 6534 1080 ) N ;
    - spare_00_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 6804 1080 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 7074 1080 ) N ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 7398 1080 ) N ;
    - spare_00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 7722 1080 ) N ;
    - spare_00_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 8046 1080 ) N ;
    - spare_00_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 8370 1080 ) N ;
    - spare_00_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 8910 1080 ) N ;
    - spare_00_ao22 AO22x1_ASAP7_75t_R + PLACED ( 9450 1080 ) N ;
    - spare_00_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 9936 1080 ) N ;
    - spare_00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 10584 1080 ) N ;
    - spare_00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 10746 1080 ) N ;
    - spare_01_flop SDFHx1_ASAP7_75t_R + PLACED ( 90180 10800 ) N ;
    - spare_01_inv_0 INVx1_ASAP7_75t_R + PLACED ( 91530 10800 ) N ;
    - spare_01_inv_1 INVx1_ASAP7_75t_R + PLACED ( 91692 10800 ) N ;
    - spare_01_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 91854 10800 ) N ;
    - spare_01_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 92124 10800 ) N ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 92394 10800 ) N ;
    - spare_01_nand2_1 NOR2x1_ASAP7_75t_R + PLACED ( 92718 10800 ) N ;
    - spare_01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 93042 10800 ) N ;
    - spare_01_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 93366 10800 ) N ;
    - spare_01_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 93690 10800 ) N ;
    - spare_01_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 94230 10800 ) N ;
    - spare_01_ao22 AO22x1_ASAP7_75t_R + PLACED ( 94770 10800 ) N ;
    - spare_01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 95256 10800 ) N ;
    - spare_01_tiehi TIEHIx1_ASAP7_75t_R + UNPLACED ;
    - spare_1_flop SDFHx1_ASAP7_75t_R + PLACED ( 19980 27000 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_00_lo ( spare_00_tielo L ) ( spare_00_flop D ) ( spare_00_inv_0 A ) ( spare_00_inv_1 A )
      ( spare_00_buf_0 A ) ( spare_00_buf_1 A ) ( spare_00_nor2_0 A ) ( spare_00_nor2_0 B ) ( spare_00_nor2_1 A )
      ( spare_00_nor2_1 B ) ( spare_00_oai22 A1 ) ( spare_00_oai22 A2 ) ( spare_00_oai22 B1 ) ( spare_00_oai22 B2 )
      ( spare_00_ao22 A1 ) ( spare_00_ao22 A2 ) ( spare_00_ao22 B1 ) ( spare_00_ao22 B2 ) ( spare_00_xor2 A )
      ( spare_00_xor2 B ) + USE SIGNAL ;
    - spare_00_hi ( spare_00_tiehi H ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) ( spare_00_nand2_1 A )
      ( spare_00_nand2_1 B ) ( spare_00_aoi22 A1 ) ( spare_00_aoi22 A2 ) ( spare_00_aoi22 B1 ) ( spare_00_aoi22 B2 )
      + USE SIGNAL
      + ROUTED M2 ( 7200 1200 ) ( 10800 1200 ) ;
    - n_used ( spare_00_buf_1 Y ) ( u_logic A ) + USE SIGNAL ;
    - n_free ( u_logic Y ) ;
END NETS
END DESIGN

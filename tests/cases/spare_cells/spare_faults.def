# Generated from the repository root by tclsh tests/cases/spare_cells/spare_faults.tcl, the failing input of spare_cells_test.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ufs_tracer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 58590 FS DO 1800 BY 1 STEP 54 0 ;
REGIONS 4 ;
    - lane_h0 ( 10000 1080 ) ( 30000 9720 ) ;
    - lane_h1 ( 35000 1080 ) ( 55000 9720 ) ;
    - lane_d0 ( 60000 1080 ) ( 75000 9720 ) ;
    - lane_d1 ( 80000 1080 ) ( 95000 9720 ) ;
END REGIONS
COMPONENTS 69 ;
    - spare_0_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 6000 30000 ) N ;
    - spare_0_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 7500 30000 ) N ;
    - spare_0_g0 INVx2_ASAP7_75t_R + FIXED ( 9000 30000 ) N ;
    - spare_0_g1 INVx2_ASAP7_75t_SL + FIXED ( 10500 30000 ) N ;
    - spare_0_g2 BUFx2_ASAP7_75t_R + FIXED ( 12000 30000 ) N ;
    - spare_0_g3 BUFx2_ASAP7_75t_SL + FIXED ( 13500 30000 ) N ;
    - spare_0_g4 NAND2x2_ASAP7_75t_R + FIXED ( 15000 30000 ) N ;
    - spare_0_g5 NAND2x2_ASAP7_75t_SL + FIXED ( 16500 30000 ) N ;
    - spare_0_g6 NOR2x2_ASAP7_75t_R + FIXED ( 18000 30000 ) N ;
    - spare_0_g7 NOR2x2_ASAP7_75t_SL + FIXED ( 19500 30000 ) N ;
    - spare_0_g8 AND2x2_ASAP7_75t_R + FIXED ( 6000 30270 ) FS ;
    - spare_0_g9 OR2x2_ASAP7_75t_R + FIXED ( 7500 30270 ) FS ;
    - spare_0_g10 AO32x1_ASAP7_75t_R + FIXED ( 9000 30270 ) FS ;
    - spare_0_g11 OAI22x1_ASAP7_75t_R + FIXED ( 10500 30270 ) FS ;
    - spare_0_g12 XOR2x2_ASAP7_75t_R + FIXED ( 12000 30270 ) FS ;
    - spare_0_g13 XNOR2x2_ASAP7_75t_R + FIXED ( 13500 30270 ) FS ;
    - spare_0_g14 AO32x1_ASAP7_75t_R + FIXED ( 15000 30270 ) FS ;
    - spare_0_flop DFFHQNx1_ASAP7_75t_L + FIXED ( 16500 30270 ) FS ;
    - spare_0_flop_set_clear DFFASRHQNx1_ASAP7_75t_L + FIXED ( 18000 30270 ) FS ;
    - spare_1_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 12000 4000 ) N ;
    - spare_1_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 12216 4000 ) N ;
    - spare_1_g0 INVx2_ASAP7_75t_R + FIXED ( 12432 4000 ) N ;
    - spare_1_flop SDFHx1_ASAP7_75t_L + FIXED ( 12000 4270 ) FS ;
    - spare_1_flop_set_clear DFFASRHQNx1_ASAP7_75t_L + PLACED ( 13500 4270 ) FS ;
    - spare_2_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 60000 57240 ) N ;
    - spare_2_g0 INVx2_ASAP7_75t_R + FIXED ( 60800 57240 ) N ;
    - spare_2_g1 INVx2_ASAP7_75t_SL + FIXED ( 61600 57240 ) N ;
    - spare_2_g2 BUFx2_ASAP7_75t_R + FIXED ( 62400 57240 ) N ;
    - spare_2_g3 BUFx2_ASAP7_75t_SL + FIXED ( 63200 57240 ) N ;
    - spare_2_g4 NAND2x2_ASAP7_75t_R + FIXED ( 60000 57510 ) FS ;
    - spare_2_g5 NAND2x2_ASAP7_75t_SL + FIXED ( 60800 57510 ) FS ;
    - spare_2_g6 NOR2x2_ASAP7_75t_R + FIXED ( 61600 57510 ) FS ;
    - spare_2_g7 NOR2x2_ASAP7_75t_SL + FIXED ( 62400 57510 ) FS ;
    - spare_3_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 75000 58050 ) N ;
    - spare_3_g0 INVx2_ASAP7_75t_R + FIXED ( 75800 58050 ) N ;
    - spare_3_g1 INVx2_ASAP7_75t_SL + FIXED ( 76600 58050 ) N ;
    - spare_3_g2 BUFx2_ASAP7_75t_R + FIXED ( 77400 58050 ) N ;
    - spare_3_g3 BUFx2_ASAP7_75t_SL + FIXED ( 75000 58320 ) FS ;
    - spare_3_g4 NAND2x2_ASAP7_75t_R + FIXED ( 75800 58320 ) FS ;
    - spare_3_g5 NAND2x2_ASAP7_75t_SL + FIXED ( 76600 58320 ) FS ;
    - spare_4_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 59500 58050 ) N ;
    - spare_4_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 60500 58050 ) N ;
    - spare_4_g0 INVx2_ASAP7_75t_R + FIXED ( 61500 58050 ) N ;
    - spare_4_g1 INVx2_ASAP7_75t_SL + FIXED ( 62500 58050 ) N ;
    - spare_4_g2 BUFx2_ASAP7_75t_R + FIXED ( 63500 58050 ) N ;
    - spare_4_g3 BUFx2_ASAP7_75t_SL + FIXED ( 64500 58050 ) N ;
    - spare_4_g4 NAND2x2_ASAP7_75t_R + FIXED ( 65500 58050 ) N ;
    - spare_4_g5 NAND2x2_ASAP7_75t_SL + FIXED ( 66500 58050 ) N ;
    - spare_4_g6 NOR2x2_ASAP7_75t_R + FIXED ( 67500 58050 ) N ;
    - spare_4_g7 NOR2x2_ASAP7_75t_SL + FIXED ( 68500 58050 ) N ;
    - spare_4_g8 AND2x2_ASAP7_75t_R + FIXED ( 59500 58320 ) FS ;
    - spare_4_g9 OR2x2_ASAP7_75t_R + FIXED ( 60500 58320 ) FS ;
    - spare_4_g10 AO32x1_ASAP7_75t_R + FIXED ( 61500 58320 ) FS ;
    - spare_4_g11 OAI22x1_ASAP7_75t_R + FIXED ( 62500 58320 ) FS ;
    - spare_4_g12 XOR2x2_ASAP7_75t_R + FIXED ( 63500 58320 ) FS ;
    - spare_4_g13 XNOR2x2_ASAP7_75t_R + FIXED ( 64500 58320 ) FS ;
    - spare_4_g14 AO32x1_ASAP7_75t_R + FIXED ( 65500 58320 ) FS ;
    - spare_4_flop DFFHQNx1_ASAP7_75t_L + FIXED ( 66500 58320 ) FS ;
    - spare_4_flop_set_clear DFFASRHQNx1_ASAP7_75t_L + FIXED ( 67500 58320 ) FS ;
    - u_near INVx1_ASAP7_75t_L + PLACED ( 10000 31080 ) N ;
    - u_clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 16000 31350 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 22000 31350 ) N ;
    - u_scan_flop SDFHx1_ASAP7_75t_L + PLACED ( 20000 31620 ) N ;
    - u_far BUFx2_ASAP7_75t_L + PLACED ( 44000 30000 ) N ;
    - u_strip BUFx2_ASAP7_75t_L + PLACED ( 66000 57240 ) N ;
    - u_strip_far BUFx2_ASAP7_75t_L + PLACED ( 97300 58050 ) N ;
    - u_wide BUFx2_ASAP7_75t_L + PLACED ( 52000 58050 ) N ;
    - u_sram fakeram7_256x32 + FIXED ( 60000 14000 ) N ;
    - u_sram_east fakeram7_256x32 + FIXED ( 84000 14000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 30000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 31000 ) N ;
END PINS
NETS 14 ;
    - spare_0_low ( spare_0_g0 A ) ( spare_0_g1 A ) ( spare_0_g2 A ) ( spare_0_g3 A ) ( spare_0_g4 A ) ( spare_0_g4 B ) ( spare_0_g5 A ) ( spare_0_g6 A ) ( spare_0_g6 B ) ( spare_0_g7 A ) ( spare_0_g7 B ) ( spare_0_g8 A ) ( spare_0_g8 B ) ( spare_0_g9 A ) ( spare_0_g9 B ) ( spare_0_g10 A1 ) ( spare_0_g10 A2 ) ( spare_0_g10 A3 ) ( spare_0_g10 B1 ) ( spare_0_g10 B2 ) ( spare_0_g11 A1 ) ( spare_0_g11 A2 ) ( spare_0_g11 B1 ) ( spare_0_g11 B2 ) ( spare_0_g12 A ) ( spare_0_g12 B ) ( spare_0_g13 A ) ( spare_0_g13 B ) ( spare_0_g14 A1 ) ( spare_0_g14 A2 ) ( spare_0_g14 A3 ) ( spare_0_g14 B1 ) ( spare_0_g14 B2 ) ( spare_0_tie_low L ) ( spare_0_flop D ) ( spare_0_flop_set_clear D ) ;
    - near_out ( spare_0_g5 B ) ( u_near Y ) ;
    - spare_0_high ( spare_0_tie_high H ) ( spare_0_flop_set_clear SETN ) ( spare_0_flop_set_clear RESETN ) ;
    - core_leaf ( spare_0_flop CLK ) ( u_clock_buffer Y ) ;
    - scan_link ( spare_0_flop QN ) ( u_scan_flop SI ) ;
    - gated_clock ( spare_0_flop_set_clear CLK ) ( spare_4_flop CLK ) ( spare_4_flop_set_clear CLK ) ( u_gate GCLK ) ;
    - spare_1_low ( spare_1_tie_low L ) ( spare_1_g0 A ) ( spare_1_flop D ) ( spare_1_flop_set_clear D ) ;
    - spare_1_high ( spare_1_tie_high H ) ( spare_1_flop_set_clear SETN ) ( spare_1_flop_set_clear RESETN ) ;
    - clk_core ( PIN clk_core ) ( spare_1_flop CLK ) ( spare_1_flop_set_clear CLK ) ( u_clock_buffer A ) ( u_gate CLK ) ( u_scan_flop CLK ) ;
    - spare_2_low ( spare_2_tie_low L ) ( spare_2_g0 A ) ( spare_2_g1 A ) ( spare_2_g2 A ) ( spare_2_g3 A ) ( spare_2_g4 A ) ( spare_2_g4 B ) ( spare_2_g5 A ) ( spare_2_g5 B ) ( spare_2_g6 A ) ( spare_2_g6 B ) ( spare_2_g7 A ) ( spare_2_g7 B ) ;
    - spare_3_low ( spare_3_tie_low L ) ( spare_3_g0 A ) ( spare_3_g1 A ) ( spare_3_g2 A ) ( spare_3_g3 A ) ( spare_3_g4 A ) ( spare_3_g4 B ) ( spare_3_g5 A ) ( spare_3_g5 B ) ;
    - spare_4_low ( spare_4_tie_low L ) ( spare_4_g0 A ) ( spare_4_g1 A ) ( spare_4_g2 A ) ( spare_4_g3 A ) ( spare_4_g4 A ) ( spare_4_g4 B ) ( spare_4_g5 A ) ( spare_4_g5 B ) ( spare_4_g6 A ) ( spare_4_g6 B ) ( spare_4_g7 A ) ( spare_4_g7 B ) ( spare_4_g8 A ) ( spare_4_g8 B ) ( spare_4_g9 A ) ( spare_4_g9 B ) ( spare_4_g10 A1 ) ( spare_4_g10 A2 ) ( spare_4_g10 A3 ) ( spare_4_g10 B1 ) ( spare_4_g10 B2 ) ( spare_4_g11 A1 ) ( spare_4_g11 A2 ) ( spare_4_g11 B1 ) ( spare_4_g11 B2 ) ( spare_4_g12 A ) ( spare_4_g12 B ) ( spare_4_g13 A ) ( spare_4_g13 B ) ( spare_4_g14 A1 ) ( spare_4_g14 A2 ) ( spare_4_g14 A3 ) ( spare_4_g14 B1 ) ( spare_4_g14 B2 ) ( spare_4_flop D ) ( spare_4_flop_set_clear D ) ;
    - spare_4_high ( spare_4_tie_high H ) ( spare_4_flop_set_clear SETN ) ( spare_4_flop_set_clear RESETN ) ;
    - scan_en ( PIN scan_en ) ( u_gate SE ) ( u_scan_flop SE ) ;
END NETS
END DESIGN

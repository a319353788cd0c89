# Generated from the repository root by tclsh tests/cases/spare_cells/eco_spares.tcl, a failing input of spare_cells_test.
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
COMPONENTS 48 ;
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
    - spare_1_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 60000 30000 ) N ;
    - spare_1_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 61500 30000 ) N ;
    - spare_1_g0 INVx2_ASAP7_75t_R + FIXED ( 63000 30000 ) N ;
    - spare_1_g1 INVx2_ASAP7_75t_SL + FIXED ( 64500 30000 ) N ;
    - spare_1_g2 BUFx2_ASAP7_75t_R + FIXED ( 66000 30000 ) N ;
    - spare_1_g3 BUFx2_ASAP7_75t_SL + FIXED ( 67500 30000 ) N ;
    - spare_1_g4 NAND2x2_ASAP7_75t_R + FIXED ( 69000 30000 ) N ;
    - spare_1_g5 NAND2x2_ASAP7_75t_SL + FIXED ( 70500 30000 ) N ;
    - spare_1_g6 NOR2x2_ASAP7_75t_R + FIXED ( 72000 30000 ) N ;
    - spare_1_g7 NOR2x2_ASAP7_75t_SL + FIXED ( 73500 30000 ) N ;
    - spare_1_g8 AND2x2_ASAP7_75t_R + FIXED ( 60000 30270 ) FS ;
    - spare_1_g9 OR2x2_ASAP7_75t_R + FIXED ( 61500 30270 ) FS ;
    - spare_1_g10 AO32x1_ASAP7_75t_R + FIXED ( 63000 30270 ) FS ;
    - spare_1_g11 OAI22x1_ASAP7_75t_R + FIXED ( 64500 30270 ) FS ;
    - spare_1_g12 XOR2x2_ASAP7_75t_R + FIXED ( 66000 30270 ) FS ;
    - spare_1_g13 XNOR2x2_ASAP7_75t_R + FIXED ( 67500 30270 ) FS ;
    - spare_1_g14 AO32x1_ASAP7_75t_R + FIXED ( 69000 30270 ) FS ;
    - spare_1_flop DFFHQNx1_ASAP7_75t_L + FIXED ( 70500 30270 ) FS ;
    - spare_1_flop_set_clear DFFASRHQNx1_ASAP7_75t_L + FIXED ( 72000 30270 ) FS ;
    - u_clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 16000 31350 ) N ;
    - u_scan_a SDFHx1_ASAP7_75t_L + PLACED ( 8000 31620 ) N ;
    - u_scan_b SDFHx1_ASAP7_75t_L + PLACED ( 12000 31620 ) N ;
    - u_scan_c SDFHx1_ASAP7_75t_L + PLACED ( 20000 31620 ) N ;
    - u_near INVx1_ASAP7_75t_L + PLACED ( 10000 31080 ) N ;
    - u_load BUFx2_ASAP7_75t_L + PLACED ( 20000 31080 ) N ;
    - u_tied_load BUFx2_ASAP7_75t_L + PLACED ( 22000 31080 ) N ;
    - u_tied BUFx2_ASAP7_75t_L + PLACED ( 24000 31080 ) N ;
    - u_far_load BUFx2_ASAP7_75t_L + PLACED ( 62000 31080 ) N ;
    - u_stray INVx1_ASAP7_75t_L + PLACED ( 64000 31080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 30000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 31000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 32000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 33000 ) N ;
END PINS
NETS 17 ;
    - spare_0_low ( spare_0_tie_low L ) ( spare_0_g0 A ) ( spare_0_g1 A ) ( spare_0_g5 A ) ( spare_0_g5 B ) ( spare_0_g6 A ) ( spare_0_g6 B ) ( spare_0_g7 A ) ( spare_0_g7 B ) ( spare_0_g8 A ) ( spare_0_g8 B ) ( spare_0_g9 A ) ( spare_0_g9 B ) ( spare_0_g10 A1 ) ( spare_0_g10 A2 ) ( spare_0_g10 A3 ) ( spare_0_g10 B1 ) ( spare_0_g10 B2 ) ( spare_0_g11 A1 ) ( spare_0_g11 A2 ) ( spare_0_g11 B1 ) ( spare_0_g11 B2 ) ( spare_0_g12 A ) ( spare_0_g12 B ) ( spare_0_g13 A ) ( spare_0_g13 B ) ( spare_0_g14 A1 ) ( spare_0_g14 A2 ) ( spare_0_g14 A3 ) ( spare_0_g14 B1 ) ( spare_0_g14 B2 ) ( spare_0_flop D ) ( spare_0_flop_set_clear D ) ( u_tied A ) ;
    - spare_0_high ( spare_0_tie_high H ) ( spare_0_g4 B ) ( spare_0_flop_set_clear SETN ) ( spare_0_flop_set_clear RESETN ) ;
    - scan_hop_a ( spare_0_g2 A ) ( u_scan_a QN ) ;
    - scan_hop_b ( spare_0_g2 Y ) ( u_scan_b SI ) ;
    - chain_c ( spare_0_g3 A ) ( u_scan_b QN ) ( u_scan_c SI ) ;
    - near_out ( spare_0_g4 A ) ( spare_1_g4 B ) ( u_near Y ) ;
    - near_fix ( spare_0_g4 Y ) ( u_load A ) ;
    - tied_fix ( spare_0_g5 Y ) ( u_tied_load A ) ;
    - core_leaf ( spare_0_flop CLK ) ( spare_0_flop_set_clear CLK ) ( spare_1_flop CLK ) ( spare_1_flop_set_clear CLK ) ( u_clock_buffer Y ) ( u_scan_a CLK ) ( u_scan_b CLK ) ( u_scan_c CLK ) ;
    - spare_1_low ( spare_1_tie_low L ) ( spare_1_g0 A ) ( spare_1_g1 A ) ( spare_1_g2 A ) ( spare_1_g3 A ) ( spare_1_g5 A ) ( spare_1_g5 B ) ( spare_1_g6 A ) ( spare_1_g6 B ) ( spare_1_g7 A ) ( spare_1_g7 B ) ( spare_1_g8 A ) ( spare_1_g8 B ) ( spare_1_g9 A ) ( spare_1_g9 B ) ( spare_1_g10 A1 ) ( spare_1_g10 A2 ) ( spare_1_g10 A3 ) ( spare_1_g10 B1 ) ( spare_1_g10 B2 ) ( spare_1_g11 A1 ) ( spare_1_g11 A2 ) ( spare_1_g11 B1 ) ( spare_1_g11 B2 ) ( spare_1_g12 A ) ( spare_1_g12 B ) ( spare_1_g13 A ) ( spare_1_g13 B ) ( spare_1_g14 A1 ) ( spare_1_g14 A2 ) ( spare_1_g14 A3 ) ( spare_1_g14 B1 ) ( spare_1_g14 B2 ) ( spare_1_flop D ) ( spare_1_flop_set_clear D ) ;
    - spare_1_high ( spare_1_tie_high H ) ( spare_1_flop_set_clear SETN ) ( spare_1_flop_set_clear RESETN ) ;
    - far_fix ( spare_1_g4 Y ) ( u_far_load A ) ;
    - stray_out ( spare_1_g6 Y ) ( u_stray Y ) ;
    - clk_core ( PIN clk_core ) ( u_clock_buffer A ) ;
    - scan_en ( PIN scan_en ) ( u_scan_a SE ) ( u_scan_b SE ) ( u_scan_c SE ) ;
    - scan_in ( PIN scan_in ) ( u_scan_a SI ) ;
    - scan_out ( PIN scan_out ) ( u_scan_c QN ) ;
END NETS
END DESIGN

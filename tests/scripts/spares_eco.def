VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kasai_msg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 73710 351270 ) ;
COMPONENTS 31 ;
    - clock_trunk_0 BUFx16f_ASAP7_75t_R + FIXED ( 36882 324810 ) FS ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 36450 260280 ) N ;
    - clkinv_0 INVx4_ASAP7_75t_R + PLACED ( 20034 340200 ) N ;
    - clkinv_1 INVx4_ASAP7_75t_R + PLACED ( 20034 150120 ) N ;
    - clkgate_0 ICGx1_ASAP7_75t_R + PLACED ( 28998 60210 ) N ;
    - u_framer.sop_buffer BUFx2_ASAP7_75t_R + PLACED ( 33480 52920 ) N ;
    - u_framer.sop_load INVx1_ASAP7_75t_R + PLACED ( 34020 52920 ) N ;
    - u_ring.round_load INVx1_ASAP7_75t_R + PLACED ( 33480 199530 ) N ;
    - u_injector.u_h_memory.u_macro fakeram7_128x64 + FIXED ( 54810 139056 ) N ;
    - spare.A_00.tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 30024 330480 ) N ;
    - spare.A_00.inv_0 INVx1_ASAP7_75t_R + PLACED ( 30240 330480 ) N ;
    - spare.A_00.inv_1 INVx1_ASAP7_75t_R + PLACED ( 30456 330480 ) N ;
    - spare.A_00.buf_0 BUFx2_ASAP7_75t_R + PLACED ( 30672 330480 ) N ;
    - spare.A_00.nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 31050 330480 ) N ;
    - spare.A_00.nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 31374 330480 ) N ;
    - spare.A_00.nor3_0 NOR3x1_ASAP7_75t_R + PLACED ( 31698 330480 ) N ;
    - spare.A_00.flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 32346 330480 ) N ;
    - spare.C_02.tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 30024 199260 ) N ;
    - spare.C_02.and2_0 AND2x2_ASAP7_75t_R + PLACED ( 30240 199260 ) N ;
    - spare.C_02.and3_0 AND3x1_ASAP7_75t_R + PLACED ( 30618 199260 ) N ;
    - spare.C_02.and4_0 AND4x1_ASAP7_75t_R + PLACED ( 30996 199260 ) N ;
    - spare.C_02.or4_0 OR4x1_ASAP7_75t_R + PLACED ( 31428 199260 ) N ;
    - spare.C_02.ao21_0 AO21x1_ASAP7_75t_R + PLACED ( 31860 199260 ) N ;
    - spare.C_02.flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 32238 199260 ) N ;
    - spare.D2_01.tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 30024 50760 ) N ;
    - spare.D2_01.ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 30240 50760 ) N ;
    - spare.D2_01.aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 30780 50760 ) N ;
    - spare.D2_01.xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 31374 50760 ) N ;
    - spare.D2_01.inv_0 INVx1_ASAP7_75t_R + PLACED ( 32076 50760 ) N ;
    - spare.D2_01.buf_0 BUFx2_ASAP7_75t_R + PLACED ( 32292 50760 ) N ;
    - spare.D2_01.flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 32670 50760 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 33900 351200 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 39300 351200 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 70 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 31000 70 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 32000 70 ) N ;
END PINS
NETS 19 ;
    - core_clk ( PIN core_clk ) ( clock_trunk_0 A ) + USE CLOCK ;
    - clock_trunk_0_out ( clock_trunk_0 Y ) ( clkbuf_0 A ) + USE CLOCK ;
    - clkbuf_0_out ( clkbuf_0 Y ) ( spare.A_00.flop_0 CLK ) ( spare.C_02.flop_0 CLK ) + USE CLOCK ;
    - fabric_clk ( PIN fabric_clk ) ( clkinv_0 A ) + USE CLOCK ;
    - clkinv_0_out ( clkinv_0 Y ) ( clkinv_1 A ) + USE CLOCK ;
    - clkinv_1_out ( clkinv_1 Y ) ( clkgate_0 CLK ) + USE CLOCK ;
    - clkgate_0_out ( clkgate_0 GCLK ) ( spare.D2_01.flop_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( clkgate_0 SE ) ( spare.A_00.flop_0 SE ) ( spare.C_02.flop_0 SE )
      ( spare.D2_01.flop_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare.A_00.flop_0 SI ) + USE SIGNAL ;
    - spare_chain_0 ( spare.A_00.flop_0 QN ) ( spare.C_02.flop_0 SI ) + USE SIGNAL ;
    - spare_chain_1 ( spare.C_02.flop_0 QN ) ( spare.D2_01.flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare.D2_01.flop_0 QN ) + USE SIGNAL ;
    - u_framer.sop ( u_framer.sop_buffer Y ) ( u_framer.sop_load A ) ( spare.A_00.nand2_0 A )
      ( spare.D2_01.flop_0 D ) + USE SIGNAL ;
    - u_ring.round_fix ( spare.C_02.ao21_0 Y ) ( u_ring.round_load A ) + USE SIGNAL ;
    - u_framer.sop_fix ( spare.D2_01.inv_0 Y ) ( spare.D2_01.buf_0 A ) + USE SIGNAL ;
    - spare_A_00_tie ( spare.A_00.tie_lo L ) ( spare.A_00.inv_0 A ) ( spare.A_00.inv_1 A ) ( spare.A_00.buf_0 A )
      ( spare.A_00.nand2_0 B ) ( spare.A_00.nor2_0 A ) ( spare.A_00.nor2_0 B )
      ( spare.A_00.nor3_0 A ) ( spare.A_00.nor3_0 B ) ( spare.A_00.nor3_0 C ) ( spare.A_00.flop_0 D ) + USE SIGNAL ;
    - spare_C_02_tie ( spare.C_02.tie_lo L ) ( spare.C_02.and2_0 A ) ( spare.C_02.and2_0 B ) ( spare.C_02.and3_0 A )
      ( spare.C_02.and3_0 B ) ( spare.C_02.and3_0 C ) ( spare.C_02.and4_0 A ) ( spare.C_02.and4_0 B )
      ( spare.C_02.and4_0 C ) ( spare.C_02.and4_0 D ) ( spare.C_02.or4_0 A ) ( spare.C_02.or4_0 B )
      ( spare.C_02.or4_0 C ) ( spare.C_02.or4_0 D ) ( spare.C_02.ao21_0 A1 ) ( spare.C_02.ao21_0 A2 )
      ( spare.C_02.ao21_0 B ) ( spare.C_02.flop_0 D ) + USE SIGNAL ;
    - spare_D2_01_tie ( spare.D2_01.tie_lo L ) ( spare.D2_01.ao22_0 A1 ) ( spare.D2_01.ao22_0 A2 )
      ( spare.D2_01.ao22_0 B1 ) ( spare.D2_01.ao22_0 B2 ) ( spare.D2_01.aoi22_0 A1 ) ( spare.D2_01.aoi22_0 A2 )
      ( spare.D2_01.aoi22_0 B1 ) ( spare.D2_01.aoi22_0 B2 ) ( spare.D2_01.xor2_0 A ) ( spare.D2_01.xor2_0 B )
      ( spare.D2_01.inv_0 A ) + USE SIGNAL ;
    - spare.D2_01.xor2_0_Y ( spare.D2_01.xor2_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN racc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 17 ;
    - u_state SDFHx1_ASAP7_75t_L + PLACED ( 4000 4050 ) N ;
    - u_invert INVx1_ASAP7_75t_L + PLACED ( 6000 4050 ) N ;
    - spare_000_tie TIELOx1_ASAP7_75t_L + PLACED ( 7000 9460 ) N ;
    - spare_000_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 8500 9460 ) N ;
    - spare_000_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 10000 9460 ) N ;
    - spare_000_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 11500 9460 ) N ;
    - spare_000_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 7000 9730 ) N ;
    - spare_000_inv_0 INVx1_ASAP7_75t_L + PLACED ( 8500 9730 ) N ;
    - spare_000_inv_1 INVx1_ASAP7_75t_L + PLACED ( 10000 9730 ) N ;
    - spare_000_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 11500 9730 ) N ;
    - spare_000_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 7000 10000 ) N ;
    - spare_000_hb_0 HB4xp67_ASAP7_75t_L + PLACED ( 8500 10000 ) N ;
    - spare_000_hb_1 HB4xp67_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - spare_000_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 11500 10000 ) N ;
    - spare_000_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 7000 10270 ) N ;
    - spare_000_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 8500 10270 ) N ;
    - spare_000_sdff SDFHx1_ASAP7_75t_L + PLACED ( 10000 10270 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 10000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 12000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 14000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 14000 ) N ;
END PINS
BLOCKAGES 0 ;
END BLOCKAGES
SPECIALNETS 0 ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( u_state CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_state SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_state SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( u_state QN ) ( u_invert A ) + USE SIGNAL ;
    - spare_000_lo ( spare_000_tie L ) ( spare_000_nand2_0 A ) ( spare_000_nand2_0 B ) ( spare_000_nand2_1 A ) ( spare_000_nand2_1 B ) ( spare_000_nor2_0 A ) ( spare_000_nor2_0 B ) ( spare_000_nor2_1 A ) ( spare_000_nor2_1 B ) ( spare_000_inv_0 A ) ( spare_000_inv_1 A ) ( spare_000_buf_0 A ) ( spare_000_buf_1 A ) ( spare_000_hb_0 A ) ( spare_000_hb_1 A ) ( spare_000_aoi22 A1 ) ( spare_000_aoi22 A2 ) ( spare_000_aoi22 B1 ) ( spare_000_aoi22 B2 ) ( spare_000_oai22 A1 ) ( spare_000_oai22 A2 ) ( spare_000_oai22 B1 ) ( spare_000_oai22 B2 ) ( spare_000_xor2 A ) ( spare_000_xor2 B ) ( spare_000_sdff CLK ) ( spare_000_sdff D ) ( spare_000_sdff SE ) ( spare_000_sdff SI ) + USE SIGNAL ;
    - state_d ( u_state D ) ( u_invert Y ) + USE SIGNAL ;
END NETS
END DESIGN

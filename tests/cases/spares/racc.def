VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN racc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 19 ;
    - u_lane0 racc_lane + FIXED ( 5000 5000 ) N ;
    - u_lane1 racc_lane + FIXED ( 35000 5000 ) N ;
    - u_config SDFHx1_ASAP7_75t_L + PLACED ( 28000 27000 ) N ;
    - u_config_invert INVx1_ASAP7_75t_L + PLACED ( 30000 27000 ) N ;
    - spare_000_tie TIELOx1_ASAP7_75t_L + PLACED ( 27000 27460 ) N ;
    - spare_000_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 28500 27460 ) N ;
    - spare_000_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 30000 27460 ) N ;
    - spare_000_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 31500 27460 ) N ;
    - spare_000_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 27000 27730 ) N ;
    - spare_000_inv_0 INVx1_ASAP7_75t_L + PLACED ( 28500 27730 ) N ;
    - spare_000_inv_1 INVx1_ASAP7_75t_L + PLACED ( 30000 27730 ) N ;
    - spare_000_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 31500 27730 ) N ;
    - spare_000_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 27000 28000 ) N ;
    - spare_000_hb_0 HB4xp67_ASAP7_75t_L + PLACED ( 28500 28000 ) N ;
    - spare_000_hb_1 HB4xp67_ASAP7_75t_L + PLACED ( 30000 28000 ) N ;
    - spare_000_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 31500 28000 ) N ;
    - spare_000_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 27000 28270 ) N ;
    - spare_000_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 28500 28270 ) N ;
    - spare_000_sdff SDFHx1_ASAP7_75t_L + PLACED ( 30000 28270 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 3000 0 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 5000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 60000 10000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 60000 12000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 60000 14000 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 60000 16000 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 60000 18000 ) N ;
END PINS
BLOCKAGES 0 ;
END BLOCKAGES
SPECIALNETS 0 ;
END SPECIALNETS
NETS 10 ;
    - cfg_clk ( PIN cfg_clk ) ( u_config CLK ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_lane0 clk ) ( u_lane1 clk ) + USE SIGNAL ;
    - config_d ( u_config D ) ( u_config_invert Y ) + USE SIGNAL ;
    - lane_link ( u_lane0 scan_out ) ( u_lane1 scan_in ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_lane0 scan_en ) ( u_lane1 scan_en ) ( u_config SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane0 scan_in ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( u_config SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_lane1 scan_out ) + USE SIGNAL ;
    - scan_out[32] ( PIN scan_out[32] ) ( u_config QN ) ( u_config_invert A ) + USE SIGNAL ;
    - spare_000_lo ( spare_000_tie L ) ( spare_000_nand2_0 A ) ( spare_000_nand2_0 B ) ( spare_000_nand2_1 A ) ( spare_000_nand2_1 B ) ( spare_000_nor2_0 A ) ( spare_000_nor2_0 B ) ( spare_000_nor2_1 A ) ( spare_000_nor2_1 B ) ( spare_000_inv_0 A ) ( spare_000_inv_1 A ) ( spare_000_buf_0 A ) ( spare_000_buf_1 A ) ( spare_000_hb_0 A ) ( spare_000_hb_1 A ) ( spare_000_aoi22 A1 ) ( spare_000_aoi22 A2 ) ( spare_000_aoi22 B1 ) ( spare_000_aoi22 B2 ) ( spare_000_oai22 A1 ) ( spare_000_oai22 A2 ) ( spare_000_oai22 B1 ) ( spare_000_oai22 B2 ) ( spare_000_xor2 A ) ( spare_000_xor2 B ) ( spare_000_sdff CLK ) ( spare_000_sdff D ) ( spare_000_sdff SE ) ( spare_000_sdff SI ) + USE SIGNAL ;
END NETS
END DESIGN

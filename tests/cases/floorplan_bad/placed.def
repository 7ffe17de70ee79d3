VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN otx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 420000 280000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 7702 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 FS DO 7702 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 40772 100000 N DO 148 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2052 277020 FS DO 7702 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - g_lane\[0\].u_lane.u_desc_sram.u_mem fakeram_256x128 + FIXED ( 22052 56000 ) FN ;
    - g_lane\[0\].u_lane.u_ingress_sram.u_mem fakeram7_64x256 + FIXED ( 171752 93200 ) N ;
    - g_lane\[0\].u_lane.u_asm_sram.u_mem fakeram7_64x256 + FIXED ( 171752 46400 ) N ;
    - g_lane\[1\].u_lane.u_desc_sram.u_mem fakeram_256x128 + FIXED ( 205002 56000 ) N ;
    - g_lane\[1\].u_lane.u_ingress_sram.u_mem fakeram7_64x256 + FIXED ( 354702 93200 ) N ;
    - g_lane\[1\].u_lane.u_asm_sram.u_mem fakeram7_64x256 + FIXED ( 354702 46400 ) N ;
    - g_lane\[2\].u_lane.u_desc_sram.u_mem fakeram_256x128 + FIXED ( 22052 140000 ) S ;
    - g_lane\[2\].u_lane.u_ingress_sram.u_mem fakeram7_64x256 + FIXED ( 171752 140000 ) FS ;
    - g_lane\[2\].u_lane.u_asm_sram.u_mem fakeram7_64x256 + FIXED ( 171752 186800 ) FS ;
    - g_lane\[3\].u_lane.u_desc_sram.u_mem fakeram_256x128 + FIXED ( 205002 140000 ) S ;
    - g_lane\[3\].u_lane.u_ingress_sram.u_mem fakeram7_64x256 + FIXED ( 354702 140000 ) FS ;
    - g_lane\[3\].u_lane.u_asm_sram.u_mem fakeram7_64x256 + FIXED ( 354702 186800 ) FS ;
    - g_lane\[2\].u_lane._1_ INVx1_ASAP7_75t_L + PLACED ( 100000 200070 ) N ;
    - g_lane\[3\].u_lane._2_ INVx1_ASAP7_75t_L + PLACED ( 100000 20250 ) N ;
    - g_upper\[2\].u_clamp_west_slot_free.g_bit\[0\].g_low.u_clamp AND2x2_ASAP7_75t_L + PLACED ( 19500 150120 ) N ;
    - g_upper\[2\].u_clamp_east_message.g_bit\[0\].g_low.u_clamp AND2x2_ASAP7_75t_L + PLACED ( 390200 150120 ) N ;
    - _5_ INVx1_ASAP7_75t_L + PLACED ( 300000 200070 ) N ;
    - _6_ INVx1_ASAP7_75t_L + PLACED ( 10000 20250 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 2052 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 419958 150000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 419958 140000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 200000 42 ) N ;
END PINS
REGIONS 1 ;
    - VDD_SW ( 22052 140000 ) ( 387960 277290 ) + TYPE FENCE ;
END REGIONS
GROUPS 1 ;
    - VDD_SW g_lane\[2\].u_lane._1_ g_lane\[3\].u_lane._2_ + REGION VDD_SW ;
END GROUPS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN otx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 17 ;
    - u_region_clock_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 10000 15000 ) N ;
    - a0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - a1 SDFHx1_ASAP7_75t_L + PLACED ( 8000 2160 ) N ;
    - a2 SDFHx1_ASAP7_75t_L + PLACED ( 14000 2160 ) N ;
    - u_control.u_sync_request.stage1$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;
    - u_control.u_sync_request.q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 26000 2160 ) N ;
    - u_control.u_power.clamp_open$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 32000 2160 ) N ;
    - u_control.u_power.clamp_open$_DFF_P__hold INVx1_ASAP7_75t_L + PLACED ( 36000 2160 ) N ;
    - g_lane\[2\].u_lane.w0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 30000 ) N ;
    - g_lane\[2\].u_lane.w1 SDFHx1_ASAP7_75t_L + PLACED ( 26000 30000 ) N ;
    - g_upper\[2\].u_clamp_east_message.g_bit\[0\].g_low.u_clamp AND2x2_ASAP7_75t_L + PLACED ( 50000 30000 ) N ;
    - f0 SDFHx1_ASAP7_75t_L + PLACED ( 40000 2160 ) N ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 46000 2160 ) N ;
    - scan_out_driver_0 BUFx2_ASAP7_75t_L + PLACED ( 24000 4320 ) N ;
    - scan_out_driver_1 BUFx2_ASAP7_75t_L + PLACED ( 30000 30000 ) N ;
    - scan_out_driver_2 BUFx2_ASAP7_75t_L + PLACED ( 48000 4320 ) N ;
    - _1_ INVx1_ASAP7_75t_L + PLACED ( 40000 30000 ) N ;
END COMPONENTS
PINS 12 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
GROUPS 1 ;
    - VDD_SW g_lane\[2\].u_lane.w0 g_lane\[2\].u_lane.w1 ;
END GROUPS
NETS 25 ;
    - clk ( PIN clk ) ( u_region_clock_gate.u_icg CLK ) ( a0 CLK ) ( a1 CLK ) ( a2 CLK )
      ( u_control.u_sync_request.stage1$_DFF_P_ CLK ) ( u_control.u_sync_request.q$_DFF_P_ CLK )
      ( u_control.u_power.clamp_open$_DFF_P_ CLK ) + USE CLOCK ;
    - region_clk ( u_region_clock_gate.u_icg GCLK ) ( g_lane\[2\].u_lane.w0 CLK ) ( g_lane\[2\].u_lane.w1 CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( f0 CLK ) ( f1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( a0 SE ) ( a1 SE ) ( a2 SE ) ( u_control.u_sync_request.stage1$_DFF_P_ SE )
      ( u_control.u_sync_request.q$_DFF_P_ SE ) ( u_control.u_power.clamp_open$_DFF_P_ SE )
      ( g_lane\[2\].u_lane.w0 SE ) ( g_lane\[2\].u_lane.w1 SE ) ( f0 SE ) ( f1 SE ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( u_region_clock_gate.u_icg SE ) + USE SIGNAL ;
    - region_clk_en ( u_region_clock_gate.u_icg ENA ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( a0 SI ) + USE SIGNAL ;
    - a0_qn ( a0 QN ) ( a1 SI ) + USE SIGNAL ;
    - a1_qn ( a1 QN ) ( u_control.u_sync_request.stage1$_DFF_P_ SI ) + USE SIGNAL ;
    - sync_first ( u_control.u_sync_request.stage1$_DFF_P_ QN ) ( u_control.u_sync_request.q$_DFF_P_ D )
      ( scan_out_driver_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_driver_0 Y ) + USE SIGNAL ;
    - sync_second ( u_control.u_sync_request.q$_DFF_P_ QN ) ( u_control.u_sync_request.q$_DFF_P_ SI ) + USE SIGNAL ;
    - clamp_open_n ( u_control.u_power.clamp_open$_DFF_P_ QN ) ( u_control.u_power.clamp_open$_DFF_P__hold A )
      ( _1_ A ) + USE SIGNAL ;
    - clamp_open_held ( u_control.u_power.clamp_open$_DFF_P__hold Y ) ( u_control.u_power.clamp_open$_DFF_P_ SI ) + USE SIGNAL ;
    - clamp_open ( _1_ Y ) ( g_upper\[2\].u_clamp_east_message.g_bit\[0\].g_low.u_clamp B ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( g_lane\[2\].u_lane.w0 SI ) + USE SIGNAL ;
    - w0_qn ( g_lane\[2\].u_lane.w0 QN ) ( a2 SI ) + USE SIGNAL ;
    - a2_qn ( a2 QN ) ( g_lane\[2\].u_lane.w1 SI ) + USE SIGNAL ;
    - w1_qn ( g_lane\[2\].u_lane.w1 QN ) ( scan_out_driver_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_driver_1 Y ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f0 SI ) + USE SIGNAL ;
    - f0_qn ( f0 QN ) ( f1 SI ) + USE SIGNAL ;
    - f1_qn ( f1 QN ) ( scan_out_driver_2 A ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_out_driver_2 Y ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
